#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of every chain on the netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

netlist=${1:-${SCAN_NETLIST:-build/pnr/zlin_l2vc.v}}
chains=${2:-${SCAN_CHAINS:-build/pnr/reports/5_1_stitch_chains.rpt}}
out=${SCAN_OUT:-build/scan/run}

fail() {
  [ $# -eq 0 ] || echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

mkdir -p "$out"
rm -f "$out"/zl_scan_chains.svh "$out"/sg13g2_stdcell_q.v "$out"/models.f "$out"/zl_scan_tb.vvp "$out"/*.log
start=$(date +%s)

# ============================================================================
# Chains, cells and models
# ============================================================================

tclsh scripts/scan_shift/prepare.tcl "$netlist" "$chains" "$out" 2>&1 | tee "$out/prepare.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail

# ============================================================================
# Compile
# ============================================================================

# Icarus says that it skips the edge-sensitive ifnone paths in the kit's
# specify blocks. They carry no delay here. Any other message stops the run.
iverilog -g2012 -o "$out/zl_scan_tb.vvp" -I "$out" -f "$out/models.f" \
  tb/scan/zl_scan_tb.sv "$netlist" > "$out/compile.log" 2>&1
status=$?
messages=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported\.$' "$out/compile.log")
if [ "$status" -ne 0 ] || [ -n "$messages" ]; then
  echo "$messages" | head -20
  fail "compile failed (log $out/compile.log)"
fi

# ============================================================================
# Simulate
# ============================================================================

timeout "${SCAN_TIMEOUT:-1200}" vvp -n "$out/zl_scan_tb.vvp" > "$out/simulate.log" 2>&1
status=$?
finish='^[^ ]*zl_scan_tb\.sv:[0-9]+: \$finish called at [0-9]+ \(10ps\)$'
grep -v -E "$finish" "$out/simulate.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status (log $out/simulate.log)"

# Every line must be one the testbench writes
unknown=$(grep -v -E "$finish" "$out/simulate.log" | grep -v -E '^(chain [0-7][ :]|scan_tb: )')
[ -z "$unknown" ] || fail "unexpected simulator output: $(echo "$unknown" | head -1)"

passed=$(grep -c -E '^chain [0-7] .* pass$' "$out/simulate.log")
grep -q '^scan_tb: 0 of 8 chains failed$' "$out/simulate.log" && [ "$passed" -eq 8 ] \
  || fail "$((8 - passed)) of 8 chains failed, $(( $(date +%s) - start )) s"

echo "scan_shift: 8 chains, $(( $(date +%s) - start )) s"
echo "scan_shift: PASS"
