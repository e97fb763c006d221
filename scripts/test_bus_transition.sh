#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_bus_transition.sh
# Bus pin edge check against its bad cases
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=${CASES_DIR:-build/bus_transition/cases}
case_scenes=${CASE_SCENES:-func:slow_1p08V_125C}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

measure() {
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/bus_transition.tcl
}

faults() {
  grep '^bus_transition: FAIL ' "$1" | grep -Ev '^bus_transition: FAIL [0-9]+ faults$' | sort -u
}

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$2"
}

# Good database, every mode and corner
REPORT=$out/good/bus_transition.rpt measure > "$out/good.log" 2>&1
status=$?
faults "$out/good.log" > "$out/good.faults"
if [ "$status" -eq 0 ] && grep -qx 'bus_transition: PASS' "$out/good.log"; then
  result pass "good database: PASS"
else
  result fail "good database: expected PASS, exit $status with $(wc -l < "$out/good.faults") faults (log $out/good.log)"
fi

# Each bad case must fail with a new fault that holds the text its file names.
for case in tests/cases/bus_transition_*.tcl; do
  name=$(basename "$case" .tcl)
  names=$(sed -n 's/^# Fault names: //p' "$case")
  BUS_CASE=$case BUS_SCENES=$case_scenes REPORT=$out/$name/bus_transition.rpt measure > "$out/$name.log" 2>&1
  status=$?
  faults "$out/$name.log" > "$out/$name.faults"
  found=$(comm -13 "$out/good.faults" "$out/$name.faults" | grep -F -- "$names" | head -1)
  if [ "$status" -eq 1 ] && [ -n "$names" ] && [ -n "$found" ]; then
    result pass "$name: ${found:0:160}"
  else
    result fail "$name: no new fault naming '$names', exit $status, the check missed a bad input (log $out/$name.log)"
  fi
done

echo "bus_transition cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
