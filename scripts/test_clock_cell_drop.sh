#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_clock_cell_drop.sh
# Clock cell drop check on good data and bad cases
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

export ODB=${ODB:-build/pnr/6_final.odb}
good=${IR_DIR:-}
work=${CASES_DIR:-build/ir/cases}
passed=0
failed=0

run_check() {
  local name=$1 ir_dir=$2 case_tcl=${3:-}
  mkdir -p "$work/$name"
  IR_DIR=$ir_dir REPORT=$work/$name/clock_cell_drop.rpt CLOCK_CASE=$case_tcl \
    QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/clock_cell_drop.tcl \
    > "$work/$name/check.log" 2>&1
}

verdict_of() {
  tail -n 1 "$work/$1/clock_cell_drop.rpt" 2>/dev/null
}

record() {
  local result=$1 name=$2 detail=$3
  echo "$result $name: $detail"
  if [ "$result" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Good data
# ----------------------------------------------------------------------------

if [ -z "$good" ] || [ ! -d "$good" ]; then
  record FAIL good "no ir folder (IR_DIR '$good')"
else
  run_check good "$good"
  status=$?
  if [ $status -eq 0 ] && [ "$(verdict_of good)" = "clock_cell_drop: PASS" ]; then
    record PASS good "$(grep '^clock cells' "$work/good/clock_cell_drop.rpt" | cut -d, -f1)"
  else
    record FAIL good "expected PASS, got exit $status and '$(verdict_of good)' (log $work/good/check.log)"
  fi
fi
cells=$work/good/clock_cell_drop.tsv

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# A case passes when the check fails with its expected cell or message.
for case in tests/cases/clock_cell_drop_*.py tests/cases/clock_cell_drop_*.tcl; do
  [ -e "$case" ] || continue
  name=$(basename "${case%.*}")
  mkdir -p "$work/$name"
  if [ "${case##*.}" = py ]; then
    if [ ! -f "$cells" ] || ! python3 "$case" "$good" "$cells" "$work/$name/ir" > "$work/$name/make.log" 2>&1; then
      record FAIL "$name" "could not make the bad input (log $work/$name/make.log)"
      continue
    fi
    expect=$(grep '^expect-' "$work/$name/make.log" | tail -n 1)
    run_check "$name" "$work/$name/ir"
  else
    expect=$(grep -o 'expect-[a-z]*: .*' "$case" | head -n 1)
    run_check "$name" "$good" "$(pwd)/$case"
  fi
  status=$?
  report=$work/$name/clock_cell_drop.rpt
  found=no
  case $expect in
    expect-cell:*)
      grep '^FAIL ' "$report" 2>/dev/null | awk '{print $NF}' | grep -qxF -- "${expect#expect-cell: }" && found=yes ;;
    expect-text:*)
      grep -qF -- "${expect#expect-text: }" "$report" 2>/dev/null && found=yes ;;
  esac
  if [ $status -ne 0 ] && [ "$(verdict_of "$name")" = "clock_cell_drop: FAIL" ] && [ $found = yes ]; then
    record PASS "$name" "failed as expected (${expect#expect-})"
  else
    record FAIL "$name" "expected FAIL with '${expect#expect-}', got exit $status and '$(verdict_of "$name")' (report $report)"
  fi
done

echo "clock_cell_drop cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
