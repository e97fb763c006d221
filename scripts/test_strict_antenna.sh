#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_strict_antenna.sh
# Bad and good cases of scripts/strict_antenna.sh
# ----------------------------------------------------------------------------
# A missing GDS and an unreadable one must give exit status 2, and a GDS of
# one unconnected inverter of the kit (no metal on any gate) must pass.
set -u
cd "$(dirname "$0")/.."
out=${1:?cases folder}
rm -rf "$out"
mkdir -p "$out"
failed=0

expect() {
  local want=$1 name=$2 gds=$3
  bash scripts/strict_antenna.sh "$gds" "$out/$name" 1 > "$out/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    echo "PASS case $name: exit $got"
  else
    echo "FAIL case $name: exit $got, expected $want (log $out/$name.log)"
    failed=$((failed + 1))
  fi
}

expect 2 missing "$out/none.gds"
echo "not a layout" > "$out/garbage.gds"
expect 2 garbage "$out/garbage.gds"

# One kit inverter alone under a top cell
python3 - "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds" "$out/tiny.gds" <<'PY'
import sys
import klayout.db as db
source = db.Layout()
source.read(sys.argv[1])
layout = db.Layout()
layout.dbu = source.dbu
top = layout.create_cell("tiny")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(source.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
layout.write(sys.argv[2])
PY
expect 0 tiny "$out/tiny.gds"

if [ "$failed" -eq 0 ]; then
  echo "STRICT ANTENNA CASES PASS: 3 of 3"
else
  echo "STRICT ANTENNA CASES FAIL: $failed of 3"
  exit 1
fi
