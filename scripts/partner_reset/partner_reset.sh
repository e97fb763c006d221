#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# partner_reset.sh
# Partner reset status reaches registers only as specified
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

out=${PARTNER_RESET_OUT:-build/partner_reset}
mode=check
if [ "${1:-}" = "--cases" ]; then
  mode=cases
fi
rm -rf "$out"
mkdir -p "$out"
root=$(pwd)

# One run on a copy of the sources, with an optional patch applied
judge() {
  local name=$1 patch_args=$2
  local work=$out/$name
  mkdir -p "$work"
  cp -r rtl design.json "$work/"
  if [ -n "$patch_args" ]; then
    # shellcheck disable=SC2086
    if ! (cd "$work" && patch -s -p1 $patch_args); then
      echo "partner_reset: FAIL case $name does not apply"
      return 2
    fi
  fi
  if ! RTL_ROOT="$work" OUT="$work" timeout 600 yosys -q -c scripts/partner_reset/netlist.tcl > "$work/yosys.log" 2>&1; then
    tail -n 20 "$work/yosys.log"
    echo "partner_reset: FAIL netlist of $name not built (log $work/yosys.log)"
    return 2
  fi
  python3 scripts/partner_reset/partner_reset.py "$work/netlist.json" | tee "$work/report.txt"
  return "${PIPESTATUS[0]}"
}

if [ "$mode" = check ]; then
  judge current ""
  exit $?
fi

# Each case must fail with its expected line. A case that cannot be built
# fails the test as well.
failed=0
run_case() {
  local name=$1 patch_args=$2 expect=$3
  judge "$name" "$patch_args" > /dev/null
  local status=$?
  if [ "$status" -eq 1 ] && grep -q "^FAIL $expect" "$out/$name/report.txt"; then
    echo "PASS case $name: caught ($expect)"
  else
    echo "FAIL case $name: exit $status, expected a FAIL line for '$expect'"
    failed=$((failed + 1))
  fi
}

# The 2.0 RTL is made by taking this release's change back out of a copy
# (its diff is kept as a case for that use alone).
run_case release_2_0_bus "-R -i $root/tests/cases/partner_reset_registered.patch" "core reset in the bus domain"
run_case release_2_0_core "-R -i $root/tests/cases/partner_reset_registered.patch" "bus reset in the core domain"
run_case release_2_0_spi "-R -i $root/tests/cases/partner_reset_spi_fields.patch" "reset pad u_core.rst_spi_n"
run_case second_register "-i $root/tests/cases/partner_reset_second_register.patch" "bus reset in the core domain"
run_case spi_new_use "-i $root/tests/cases/partner_reset_spi_use.patch" "core reset in the SPI domain"
run_case raw_pad "-i $root/tests/cases/partner_reset_raw_pad.patch" "reset pad u_core.rst_bus_n"
run_case own_reset "-i $root/tests/cases/partner_reset_own_reset.patch" "bus reset in the bus domain"

echo "partner_reset cases: $failed failed"
[ "$failed" -eq 0 ]
