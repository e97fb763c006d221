#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# cases.sh
# Scan shift check on the netlist and bad cases
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

netlist=${1:-${SCAN_NETLIST:-build/pnr/zlin_l2vc.v}}
chains=${2:-${SCAN_CHAINS:-build/pnr/reports/5_1_stitch_chains.rpt}}
jobs=${SCAN_JOBS:-2}
out=build/scan/cases
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# The good netlist must pass, and every case must fail. A case writes its
# own copies, which are removed once it has run.
run_case() {
  local name=$1
  local case_file=$2
  local dir=$out/$name
  mkdir -p "$dir"
  if [ "$name" = good ]; then
    SCAN_OUT=$dir/run scripts/scan_shift.sh "$netlist" "$chains" > "$dir/scan_shift.log" 2>&1
  else
    if ! tclsh scripts/scan_shift/mutate.tcl "$case_file" "$netlist" "$chains" "$dir" > "$dir/mutate.log" 2>&1; then
      echo "could not be applied: $(tail -1 "$dir/mutate.log")" > "$dir/result"
      return
    fi
    SCAN_OUT=$dir/run scripts/scan_shift.sh "$dir/zlin_l2vc.v" "$dir/5_1_stitch_chains.rpt" > "$dir/scan_shift.log" 2>&1
    rm -f "$dir/zlin_l2vc.v" "$dir/run/zl_scan_tb.vvp"
  fi
  tail -1 "$dir/scan_shift.log" > "$dir/verdict"
}

names=(good)
files=("")
for case_file in tests/cases/scan_*.tcl; do
  names+=("$(basename "$case_file" .tcl)")
  files+=("$case_file")
done

for index in "${!names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "${names[$index]}" "${files[$index]}" &
done
wait

# ============================================================================
# Results
# ============================================================================

passed=0
failed=0
for name in "${names[@]}"; do
  dir=$out/$name
  log=$dir/scan_shift.log
  if [ -f "$dir/result" ]; then
    printf '%-24s FAIL, case %s\n' "$name" "$(cat "$dir/result")"
    failed=$((failed + 1))
    continue
  fi
  verdict=$(cat "$dir/verdict" 2>/dev/null)
  if [ "$name" = good ]; then
    expected="scan_shift: PASS"
    reason=$(grep -E '^scan_shift: [0-9]+ chains' "$log" | head -1)
  else
    expected="scan_shift: FAIL"
    reason=$(grep -E '^chain [0-7] .*FAIL$' "$log" | awk '{
      misses = ""
      if ($7 != $5) misses = misses ", latency " $7
      if ($12)      misses = misses ", " $12 " out wrong"
      if ($14)      misses = misses ", " $14 " out x"
      if ($19)      misses = misses ", " $19 " flop reads wrong"
      if ($23)      misses = misses ", " $23 " held wrong"
      print "chain " $2 " of length " $5 misses
    }' | paste -sd ';' -)
    [ -n "$reason" ] || reason=$(grep '^scan_shift: ' "$log" | grep -v -e 'FAIL$' -e ' scan flops on ' | head -1)
  fi
  if [ "$verdict" = "$expected" ]; then
    printf '%-24s pass, %s (%s)\n' "$name" "$verdict" "$reason"
    passed=$((passed + 1))
  else
    printf '%-24s FAIL, expected "%s" and got "%s" (log %s)\n' "$name" "$expected" "$verdict" "$log"
    failed=$((failed + 1))
  fi
done

echo "scan_shift cases: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
