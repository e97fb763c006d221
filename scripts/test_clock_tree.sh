#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_clock_tree.sh
# Clock tree check against its bad cases
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/clock_tree/cases
case_scenes=${CASE_SCENES:-func:slow_1p08V_125C}
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

measure() {
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/clock_tree.tcl
}

faults() {
  grep '^clock_tree: FAIL ' "$1" | grep -Ev '^clock_tree: FAIL [0-9]+ faults$' | sort -u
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
REPORT=$out/good/clock_tree.rpt measure > "$out/good.log" 2>&1
status=$?
faults "$out/good.log" > "$out/good.faults"
if [ "$status" -eq 0 ] && grep -qx 'clock_tree: PASS' "$out/good.log"; then
  result pass "good database: PASS"
else
  result fail "good database: expected PASS, exit $status with $(wc -l < "$out/good.faults") faults (log $out/good.log)"
fi

# Each bad case must fail with a fault that the good database does not show.
for case in tests/cases/clock_tree_*.tcl; do
  name=$(basename "$case" .tcl)
  CLOCK_CASE=$case CLOCK_SCENES=$case_scenes REPORT=$out/$name/clock_tree.rpt measure > "$out/$name.log" 2>&1
  status=$?
  faults "$out/$name.log" > "$out/$name.faults"
  found=$(comm -13 "$out/good.faults" "$out/$name.faults" | head -1)
  if [ "$status" -eq 1 ] && [ -n "$found" ]; then
    result pass "$name: ${found:0:160}"
  else
    result fail "$name: no new fault, exit $status, the check missed a bad input (log $out/$name.log)"
  fi
done

echo "clock_tree cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
