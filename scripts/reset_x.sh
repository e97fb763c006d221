#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_x.sh
# Four-state reset simulation of a chip netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/reset_x
start=$(date +%s)

mode=check
if [ "${1:-}" = "--cases" ]; then
  mode=cases
  shift
fi
netlist=${1:-${RESET_X_NETLIST:-build/pnr/zlin_l2vc.v}}

# ============================================================================
# Simulation models
# ============================================================================

# The kit's flops, latches and SRAMs switch with zero delay, so in Icarus a
# flop behind more clock buffers can take the data its neighbour launched in
# the same edge. Copies in the build folder give every Q and A_DOUT 100 ps.
prepare_models() {
  local models=$out/models
  mkdir -p "$models"

  sed -e 's/^\(\s*\)buf (Q, /\1buf #(0.1) (Q, /' \
      -e 's/^\(\s*\)buf (Q_N, /\1buf #(0.1) (Q_N, /' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models/sg13g2_stdcell.v"
  { echo '`timescale 1ns/10ps'
    sed 's/^assign A_DOUT=  dr_r;/assign #(0.1) A_DOUT = dr_r;/' \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  } > "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

  # A kit update that moves these lines would silently drop the delays.
  local flops
  local memories
  flops=$(grep -c 'buf #(0.1) (Q' "$models/sg13g2_stdcell.v")
  memories=$(grep -c 'assign #(0.1) A_DOUT' "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  if [ "$flops" -ne 21 ] || [ "$memories" -ne 1 ]; then
    echo "reset_x: output delays not applied to the kit models ($flops of 21 flop outputs, $memories of 1 SRAM output)"
    return 1
  fi
}

model_files() {
  echo "tb/reset_x/zl_reset_x_stubs.v"
  echo "$out/models/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$out/models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
}

# ============================================================================
# Cells of the netlist
# ============================================================================

# Every instantiated cell must have a model. Layout-only cells are counted
# so that they are seen to be handled.
check_modules() {
  local netlist=$1
  local known
  local used
  local unknown
  local layout

  if ! grep -qE '^\s*module\s+zlin_l2vc\b' "$netlist"; then
    echo "reset_x: $netlist has no module zlin_l2vc"
    return 1
  fi

  known=$(model_files | xargs cat "$netlist" \
    | grep -oE '^\s*module\s+[A-Za-z_][A-Za-z0-9_$]*' | awk '{print $2}' | sort -u)
  used=$(LC_ALL=C awk '
    $1 ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ && $1 != "module" && /^[ \t]*[^ \t]+[ \t]+[^ \t]+[ \t]*\(/ {
      count[$1]++
    }
    END { for (type in count) print count[type], type }' "$netlist" | sort -k2)

  unknown=$(echo "$used" | awk '{print $2}' | grep -vxF -f <(echo "$known") || true)
  if [ -n "$unknown" ]; then
    for type in $unknown; do
      echo "reset_x: unknown module $type"
    done
    return 1
  fi

  layout=$(echo "$used" | awk '
    $2 ~ /^sg13g2_(fill|decap)_[0-9]+$|^sg13g2_antennanp$|^sg13g2_Filler[0-9]+$|^sg13g2_Corner$|^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$|^bondpad_70x70$/ {
      count += $1; list = list sprintf(" %s %d", $2, $1)
    }
    END { printf "%d,%s", count, list }')
  echo "reset_x: $(echo "$used" | awk '{sum += $1} END {print sum + 0}') instances of $(echo "$used" | grep -c .) cell types, all modelled"
  echo "reset_x: layout-only cells ${layout%%,*}:${layout#*,}"
}

# ============================================================================
# Simulation
# ============================================================================

# A variant passes only with exit code 0, a PASS line and no line that the
# testbench did not print.
run_variant() {
  local image=$1
  local log=$2
  shift 2
  timeout 300 vvp -n "$image" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "reset_x: simulator exit code $status" >> "$log"
    return 1
  fi
  if grep -vE '^reset_x: |^\S+: \$finish called at [0-9]+ ' "$log" | grep -q .; then
    echo "reset_x: unexpected simulator output" >> "$log"
    return 1
  fi
  grep -qE '^reset_x: spi_sck .*, PASS$' "$log"
}

# simulate NETLIST FOLDER VARIANT... where a variant is "running" or "idle"
simulate() {
  local netlist=$1
  local folder=$2
  shift 2
  mkdir -p "$folder"
  rm -f "$folder"/*.vvp "$folder"/*.log

  if [ ! -s "$netlist" ]; then
    echo "reset_x: no netlist $netlist"
    return 1
  fi
  check_modules "$netlist" > "$folder/modules.log"
  local status=$?
  cat "$folder/modules.log"
  [ $status -eq 0 ] || return 1

  local defines="-DFUNCTIONAL"
  if grep -q 'u_core\.core_ready ' "$netlist"; then
    defines="$defines -DREADY_PROBE"
  fi

  # The kit's cell models give one known message per edge-sensitive
  # conditional path; any other compiler output fails the run.
  timeout 300 iverilog -g2012 $defines -s zl_reset_x_tb -o "$folder/reset_x.vvp" \
    tb/reset_x/zl_reset_x_tb.sv $(model_files) "$netlist" > "$folder/compile.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$folder/compile.log" | grep -q .; then
    grep -v 'sorry: ifnone' "$folder/compile.log" | head -20
    echo "reset_x: compile failed, log $folder/compile.log"
    return 1
  fi

  local pids=()
  for variant in "$@"; do
    local plusargs=()
    [ "$variant" = idle ] && plusargs=(+spi_idle)
    run_variant "$folder/reset_x.vvp" "$folder/$variant.log" "${plusargs[@]}" &
    pids+=($!)
  done

  local failed=0
  local index=0
  for variant in "$@"; do
    wait "${pids[$index]}" || failed=1
    index=$((index + 1))
  done

  # The first variant shows every row, later ones their failing rows only.
  local first=1
  for variant in "$@"; do
    if [ $first -eq 1 ]; then
      grep -v '\$finish called' "$folder/$variant.log"
    else
      grep -vE ' ok$|\$finish called|^reset_x: note:' "$folder/$variant.log"
    fi
    first=0
  done
  return $failed
}

# ============================================================================
# Modes
# ============================================================================

prepare_models || { echo "reset_x: FAIL"; exit 1; }

if [ "$mode" = check ]; then
  echo "reset_x: netlist $netlist"
  name=$(basename "$netlist" .v)
  simulate "$netlist" "$out/$name" running idle
  status=$?
  echo "reset_x: $(( $(date +%s) - start )) s, logs in $out/$name"
  if [ $status -eq 0 ]; then
    echo "reset_x: PASS"
    exit 0
  fi
  echo "reset_x: FAIL"
  exit 1
fi

# Bad cases: each must fail, on the line that its case names, and the good
# netlist must pass. Two run at a time.
passed=0
failed=0
mkdir -p "$out/cases"

run_case() {
  local case=$1
  local name
  name=$(basename "$case" .tcl)
  local folder=$out/cases/$name
  mkdir -p "$folder"
  local start_case
  start_case=$(date +%s)
  {
    if tclsh scripts/reset_x/edit_netlist.tcl "$netlist" "$folder/netlist.v" "$case"; then
      simulate "$folder/netlist.v" "$folder" running
      echo "case exit $?"
    else
      echo "case not applied"
    fi
    echo "case time $(( $(date +%s) - start_case )) s"
  } > "$out/cases/$name.log" 2>&1
}

echo "reset_x cases: good netlist $netlist"
simulate "$netlist" "$out/cases/good" running idle > "$out/cases/good.log" 2>&1
if [ $? -eq 0 ]; then
  echo "reset_x case good netlist: PASS as expected"
  passed=$((passed + 1))
else
  echo "reset_x case good netlist: FAIL, log $out/cases/good.log"
  grep 'FAIL\|unknown module\|no netlist' "$out/cases/good.log" | head -5
  failed=$((failed + 1))
fi

cases=(tests/cases/reset_x_*.tcl)
for case in "${cases[@]}"; do
  run_case "$case" &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
wait

for case in "${cases[@]}"; do
  name=$(basename "$case" .tcl)
  log=$out/cases/$name.log
  expected=$(sed -n 's/^set expected_line {\(.*\)}$/\1/p' "$case")
  if [ -z "$expected" ]; then
    echo "reset_x case $name: no expected_line in the case"
    failed=$((failed + 1))
  elif ! grep -qx 'case exit 1' "$log"; then
    echo "reset_x case $name: not caught, log $log"
    failed=$((failed + 1))
  elif ! found=$(grep -m1 -E "$expected" "$log"); then
    echo "reset_x case $name: failed without the line /$expected/, log $log"
    failed=$((failed + 1))
  else
    echo "reset_x case $name: FAIL as expected: $(echo "${found#reset_x: }" | tr -s " ")"
    passed=$((passed + 1))
  fi
done

echo "reset_x cases: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
