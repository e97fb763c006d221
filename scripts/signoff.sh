#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh
# Full sign-off run and the project's own checks
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}

# Every release is built; RELEASES names those that are judged.
releases=${RELEASES:-1.0 1.1 1.2 1.3}
judged() {
  case " $releases " in
    *" $1 "*) return 0 ;;
    *) return 1 ;;
  esac
}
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

# A failing own check that stands in signoff/pending under its key is open,
# not failed, as the command treats its own rows.
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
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
    echo "OPEN $key (listed in signoff/pending, log $logs/$key.log)" | tee -a "$summary"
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
# The BIST run checks power and ir alone, so its verdict is PARTIAL; a
# failed or open item in it fails.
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
# is the second power-virus workload, judged for power and drop alone.
make gds picture-final PNR="$pnr" THREADS="$threads" || { echo "FAIL layout"; exit 1; }

# The release 1.1 ECO needs only the 1.0 layout, and the 1.2 spare ECO only
# the 1.1 layout, so both are built while the command judges 1.0.
make eco-count PNR="$pnr" THREADS="$threads" > "$logs/eco_count.log" 2>&1 &
eco_job=$!

if judged 1.0; then
  signoff run signoff/zlin_l2vc.toml -D pnr="$pnr" -j "$threads" --out "$signoff_out" \
    2>&1 | tee "$logs/signoff.log"
  verdict=$(tail -n 1 "$logs/signoff.log")
  echo "signoff: $verdict" | tee -a "$summary"
  signoff run signoff/zlin_l2vc.toml -D pnr="$pnr" -D workload=bist --only power,ir \
    -j "$threads" --out "$bist_out" 2>&1 | tee "$logs/signoff_bist.log"
  bist_verdict=$(tail -n 1 "$logs/signoff_bist.log")
  echo "signoff bist: $bist_verdict" | tee -a "$summary"
fi

# The command judges the 1.1 ECO while the own checks of 1.0 run.
eco_pnr=build/eco_count/pnr
eco_out=build/signoff/zlin_l2vc-count-workload
eco_bist=build/signoff/zlin_l2vc-count-bist
eco_layout=0
spare_layout=0
if wait "$eco_job"; then
  eco_layout=1
  echo "PASS eco_count layout" | tee -a "$summary"
  if judged 1.1; then
    { signoff run signoff/zlin_l2vc-count.toml -j "$threads" --out "$eco_out" > "$logs/signoff_count.log" 2>&1
      signoff run signoff/zlin_l2vc-count.toml -D workload=bist --only power,ir -j "$threads" --out "$eco_bist" \
        > "$logs/signoff_count_bist.log" 2>&1; } &
    eco_signoff_job=$!
  fi
  make eco-spare PNR="$pnr" THREADS="$threads" > "$logs/eco_spare.log" 2>&1 &
  spare_job=$!
else
  tail -n 20 "$logs/eco_count.log"
  echo "FAIL eco_count layout (log $logs/eco_count.log)" | tee -a "$summary"
  failed=$((failed + 1))
fi

# Own checks of the final layout and netlist
if judged 1.0; then
  export PNR="$pnr" SIGNOFF_OUT="$signoff_out" BIST_OUT="$bist_out" THREADS="$threads"
  step utilization     make check-layout
  step layout_cases    make test-check-layout
  step clock_tree      make clock-tree
  step clock_tree_cases make test-clock-tree
  step clock_cell_drop make clock-cell-drop
  step clock_cell_drop_cases make test-clock-cell-drop
  step ir_maps         make ir-maps
  step bus_transition  make bus-transition
  step bus_transition_cases make test-bus-transition
  step scan_shift      make scan-shift
  step scan_shift_cases make test-scan-shift
  step reset_x         make reset-x
  step reset_x_cases   make test-reset-x

  make worst-paths PNR="$pnr" SIGNOFF_OUT="$signoff_out" > "$logs/worst_paths.log" 2>&1 \
    || { echo "FAIL worst paths of 1.0 (log $logs/worst_paths.log)" | tee -a "$summary"; failed=$((failed + 1)); }
  verdict_ok "$verdict" || failed=$((failed + 1))
  bist_ok "$bist_verdict" || failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Release 1.1: the counter ECO on the 1.0 database
# ----------------------------------------------------------------------------

if [ "$eco_layout" -eq 1 ] && judged 1.1; then
  wait "$eco_signoff_job"
  cat "$logs/signoff_count.log" "$logs/signoff_count_bist.log"
  eco_verdict=$(tail -n 1 "$logs/signoff_count.log")
  echo "signoff count: $eco_verdict" | tee -a "$summary"
  eco_bist_verdict=$(tail -n 1 "$logs/signoff_count_bist.log")
  echo "signoff count bist: $eco_bist_verdict" | tee -a "$summary"
  verdict_ok "$eco_verdict" || failed=$((failed + 1))
  bist_ok "$eco_bist_verdict" || failed=$((failed + 1))

  # Own checks of the ECO's layout, with the 1.0 chains
  export PNR="$eco_pnr" SIGNOFF_OUT="$eco_out" BIST_OUT="$eco_bist" CHAINS="$pnr/reports/5_1_stitch_chains.rpt"
  step eco_utilization      make eco-count-check-layout
  step eco_clock_tree       make clock-tree
  step eco_clock_cell_drop  make clock-cell-drop
  step eco_ir_maps          make ir-maps IR_PREFIX=count_
  step eco_bus_transition   make bus-transition BUS_SDC_DIR=eco/count/constraints BUS_EDGES=bounded
  step eco_scan_shift       make scan-shift
  step eco_reset_x          make reset-x
  step eco_count_proof      make eco-count-proof
  step eco_count_saturate   make eco-count-saturate
  make worst-paths > "$logs/eco_worst_paths.log" 2>&1 \
    || { echo "FAIL worst paths of the ECO (log $logs/eco_worst_paths.log)" | tee -a "$summary"; failed=$((failed + 1)); }
fi

# ----------------------------------------------------------------------------
# Release 1.2: spare clusters on the 1.1 database
# ----------------------------------------------------------------------------

irq_layout=0
if [ "$eco_layout" -eq 1 ]; then
  if wait "$spare_job"; then
    spare_layout=1
    echo "PASS eco_spare layout" | tee -a "$summary"
    # The 1.3 fix needs only the 1.2 layout, so it is built while the
    # command judges 1.2.
    make eco-irq PNR="$pnr" THREADS="$threads" > "$logs/eco_irq.log" 2>&1 &
    irq_job=$!
  else
    tail -n 20 "$logs/eco_spare.log"
    echo "FAIL eco_spare layout (log $logs/eco_spare.log)" | tee -a "$summary"
    failed=$((failed + 1))
  fi
fi
if [ "$spare_layout" -eq 1 ] && judged 1.2; then
  spare_pnr=build/eco_spare/pnr
  spare_out=build/signoff/zlin_l2vc-spare-workload
  spare_bist=build/signoff/zlin_l2vc-spare-bist
  signoff run signoff/zlin_l2vc-spare.toml -j "$threads" --out "$spare_out" 2>&1 | tee "$logs/signoff_spare.log"
  signoff run signoff/zlin_l2vc-spare.toml -D workload=bist --only power,ir -j "$threads" --out "$spare_bist" \
    2>&1 | tee "$logs/signoff_spare_bist.log"
  spare_verdict=$(tail -n 1 "$logs/signoff_spare.log")
  echo "signoff spare: $spare_verdict" | tee -a "$summary"
  spare_bist_verdict=$(tail -n 1 "$logs/signoff_spare_bist.log")
  echo "signoff spare bist: $spare_bist_verdict" | tee -a "$summary"
  verdict_ok "$spare_verdict" || failed=$((failed + 1))
  bist_ok "$spare_bist_verdict" || failed=$((failed + 1))

  # Own checks of the spare layout, with the 1.0 chains
  export PNR="$spare_pnr" SIGNOFF_OUT="$spare_out" BIST_OUT="$spare_bist" CHAINS="$pnr/reports/5_1_stitch_chains.rpt"
  step spare_utilization      make eco-spare-check-layout
  step spare_distance         make eco-spare-distance
  step spare_distance_cases   make test-eco-spare-distance
  step spare_clock_tree       make clock-tree
  step spare_clock_cell_drop  make clock-cell-drop
  step spare_ir_maps          make ir-maps IR_PREFIX=spare_
  step spare_bus_transition   make bus-transition BUS_SDC_DIR=eco/count/constraints BUS_EDGES=bounded
  step spare_scan_shift       make scan-shift
  step spare_reset_x          make reset-x
  make worst-paths > "$logs/spare_worst_paths.log" 2>&1 \
    || { echo "FAIL worst paths of the spare layout (log $logs/spare_worst_paths.log)" | tee -a "$summary"; failed=$((failed + 1)); }
fi

# ----------------------------------------------------------------------------
# Release 1.3: the interrupt polarity fix on the 1.2 spares
# ----------------------------------------------------------------------------

if [ "$spare_layout" -eq 1 ]; then
  if wait "$irq_job"; then
    irq_layout=1
    echo "PASS eco_irq layout" | tee -a "$summary"
  else
    tail -n 20 "$logs/eco_irq.log"
    echo "FAIL eco_irq layout (log $logs/eco_irq.log)" | tee -a "$summary"
    failed=$((failed + 1))
  fi
fi
if [ "$irq_layout" -eq 1 ] && judged 1.3; then
  irq_pnr=build/eco_irq/pnr
  irq_out=build/signoff/zlin_l2vc-irq-workload
  irq_bist=build/signoff/zlin_l2vc-irq-bist
  signoff run signoff/zlin_l2vc-irq.toml -j "$threads" --out "$irq_out" 2>&1 | tee "$logs/signoff_irq.log"
  signoff run signoff/zlin_l2vc-irq.toml -D workload=bist --only power,ir -j "$threads" --out "$irq_bist" \
    2>&1 | tee "$logs/signoff_irq_bist.log"
  irq_verdict=$(tail -n 1 "$logs/signoff_irq.log")
  echo "signoff irq: $irq_verdict" | tee -a "$summary"
  irq_bist_verdict=$(tail -n 1 "$logs/signoff_irq_bist.log")
  echo "signoff irq bist: $irq_bist_verdict" | tee -a "$summary"
  verdict_ok "$irq_verdict" || failed=$((failed + 1))
  bist_ok "$irq_bist_verdict" || failed=$((failed + 1))

  # Own checks of the 1.3 layout, with its own chain table
  export PNR="$irq_pnr" SIGNOFF_OUT="$irq_out" BIST_OUT="$irq_bist" CHAINS="$irq_pnr/reports/chains.rpt"
  step irq_utilization      make eco-irq-check-layout
  step irq_distance         make eco-irq-distance
  step irq_distance_cases   make test-eco-irq-distance
  step irq_clock_tree       make clock-tree
  step irq_clock_cell_drop  make clock-cell-drop
  step irq_ir_maps          make ir-maps IR_PREFIX=irq_
  step irq_bus_transition   make bus-transition BUS_SDC_DIR=eco/count/constraints BUS_EDGES=bounded
  step irq_scan_shift       make scan-shift
  step irq_scan_shift_stale make eco-irq-stale-chains
  step irq_reset_x          make reset-x
  step irq_mask_list        make eco-irq-mask-list
  step irq_mask_list_cases  make test-mask-list
  step irq_paths            make eco-irq-paths
  make worst-paths > "$logs/irq_worst_paths.log" 2>&1 \
    || { echo "FAIL worst paths of the 1.3 layout (log $logs/irq_worst_paths.log)" | tee -a "$summary"; failed=$((failed + 1)); }
fi

echo "own checks: $passed passed, $open open, $failed failed" | tee -a "$summary"
if [ "$failed" -eq 0 ]; then
  echo "make signoff: done, the command's verdict and the own checks as above" | tee -a "$summary"
else
  echo "make signoff: failed, $failed failed item(s) above" | tee -a "$summary"
fi
[ "$failed" -eq 0 ]
