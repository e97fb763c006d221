#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh
# Full sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}

pnr=${PNR:-build/pnr}
signoff_out=${SIGNOFF_OUT:-build/signoff/zlin_l2vc}
bist_out=${BIST_OUT:-build/signoff/zlin_l2vc-bist}
logs=build/signoff/logs
mkdir -p "$logs"

passed=0
open=0
failed=0
summary=build/signoff/summary.txt
: > "$summary"

# A failing own check that stands in tb/pending under its key is open,
# not failed, as the command treats its own rows.
listed() {
  grep -q "^$1[[:space:]]" tb/pending 2>/dev/null
}

step() {
  local key=$1
  shift
  echo "== $key: $*"
  if "$@" > "$logs/$key.log" 2>&1; then
    echo "PASS $key" | tee -a "$summary"
    passed=$((passed + 1))
  elif listed "$key"; then
    tail -n 5 "$logs/$key.log"
    echo "OPEN $key (listed in tb/pending, log $logs/$key.log)" | tee -a "$summary"
    open=$((open + 1))
  else
    tail -n 20 "$logs/$key.log"
    echo "FAIL $key (log $logs/$key.log)" | tee -a "$summary"
    failed=$((failed + 1))
  fi
}

# The command's last line starts with its verdict and goes on with the run's
# name and counts. PASS, and OPEN (all that failed stands in the pending
# list), are accepted; PARTIAL, FAIL, ERROR or a missing line are not. The
# judgement is tried on known lines first, so that a wrong pattern stops the
# run before the layout is built.
verdict_ok() {
  case "$1" in
    "SIGNOFF PASS "*|"SIGNOFF OPEN "*) return 0 ;;
    *) return 1 ;;
  esac
}
# The BIST run checks the bench, placement, power, drop and its goals
# alone, so its verdict is PARTIAL; a failed or open item in it fails. Its
# goals need the bench's castout figures and the placement's die area.
bist_ok() {
  case "$1" in
    *failed*|*"open:"*) return 1 ;;
    "SIGNOFF PARTIAL "*) return 0 ;;
    *) return 1 ;;
  esac
}
for line in "SIGNOFF PASS x: 30 passed" "SIGNOFF OPEN x: 26 passed; open: sdc"; do
  verdict_ok "$line" || { echo "FAIL verdict judgement rejects: $line"; exit 1; }
done
for line in "SIGNOFF FAIL x: 24 passed" "SIGNOFF PARTIAL x: 2 passed" "SIGNOFF ERROR x" "" "SIGNOFF OPENED"; do
  verdict_ok "$line" && { echo "FAIL verdict judgement accepts: $line"; exit 1; }
done
bist_ok "SIGNOFF PARTIAL x: 2 passed; not run: lock" || { echo "FAIL BIST judgement rejects a pass"; exit 1; }
for line in "SIGNOFF PARTIAL x: 1 passed; failed: ir; not run: lock" "SIGNOFF FAIL x: 1 passed; failed: ir" ""; do
  bist_ok "$line" && { echo "FAIL BIST judgement accepts: $line"; exit 1; }
done

# Layout from a clean build, then the command on the final GDS. The BIST run
# is the second power-virus workload.
make gds picture-final PNR="$pnr" THREADS="$threads" || { echo "FAIL layout"; exit 1; }

signoff run signoff/zlin_l2vc.toml -D pnr="$pnr" -j "$threads" --out "$signoff_out" \
  2>&1 | tee "$logs/signoff.log"
verdict=$(tail -n 1 "$logs/signoff.log")
echo "signoff: $verdict" | tee -a "$summary"
signoff run signoff/zlin_l2vc-bist.toml -D pnr="$pnr" --only bench,placement,power,ir,goals \
  -j "$threads" --out "$bist_out" 2>&1 | tee "$logs/signoff_bist.log"
bist_verdict=$(tail -n 1 "$logs/signoff_bist.log")
echo "signoff bist: $bist_verdict" | tee -a "$summary"

# Own checks of the final layout and netlist
export PNR="$pnr" SIGNOFF_OUT="$signoff_out" BIST_OUT="$bist_out" THREADS="$threads"
step utilization          make check-layout
step layout_cases         make test-check-layout
step clock_tree           make clock-tree
step clock_tree_cases     make test-clock-tree
step clock_cell_drop      make clock-cell-drop
step clock_cell_drop_cases make test-clock-cell-drop
step clock_power          make clock-power CLOCK_POWER_OUT="$signoff_out"
step clock_power_bist     make clock-power CLOCK_POWER_OUT="$bist_out"
step clock_power_cases    make test-clock-power
step ir_maps              make ir-maps
step bus_transition       make bus-transition
step bus_transition_cases make test-bus-transition
step scan_shift           make scan-shift
step scan_shift_cases     make test-scan-shift
step reset_x              make reset-x
step reset_x_cases        make test-reset-x
step spare_distance       make spare-distance
step spare_distance_cases make test-spare-distance
step partner_reset        make partner-reset
step partner_reset_cases  make test-partner-reset
step count_proof          make count-proof
step count_saturate       make count-saturate

make worst-paths PNR="$pnr" SIGNOFF_OUT="$signoff_out" > "$logs/worst_paths.log" 2>&1 \
  || { echo "FAIL worst paths (log $logs/worst_paths.log)" | tee -a "$summary"; failed=$((failed + 1)); }
verdict_ok "$verdict" || failed=$((failed + 1))
bist_ok "$bist_verdict" || failed=$((failed + 1))

echo "own checks: $passed passed, $open open, $failed failed" | tee -a "$summary"
if [ "$failed" -eq 0 ]; then
  echo "make signoff: done, the command's verdict and the own checks as above" | tee -a "$summary"
else
  echo "make signoff: failed, $failed failed item(s) above" | tee -a "$summary"
fi
[ "$failed" -eq 0 ]
