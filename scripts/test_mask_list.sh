#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_mask_list.sh
# Bad and good cases of scripts/mask_list.py
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
out=${1:?cases folder}
script=${MASK_LIST:-scripts/mask_list.py}
rm -rf "$out"
mkdir -p "$out"
failed=0
total=0

if ! command -v klayout > /dev/null; then
  echo "MASK LIST CASES FAIL: klayout not found"
  exit 1
fi
if [ ! -f "$script" ]; then
  echo "MASK LIST CASES FAIL: $script not found"
  exit 1
fi

# Case layouts
# A unit cell placed 10 x 5 times under a 42 um die, with straps, fill and
# labels at the top. The check runs on 15 um tiles, and the added Metal2
# shape crosses four of them, so its XOR area shows whether a tile border
# counts area twice.
cat > "$out/make_cases.py" <<'PY'
import os

import pya


def build(path, top_name="chip", extra=(), label="Y", title="chip"):
    layout = pya.Layout()
    layout.dbu = 0.001
    top  = layout.create_cell(top_name)
    unit = layout.create_cell("unit")

    def box(cell, key, x0, y0, x1, y1):
        cell.shapes(layout.layer(*key)).insert(pya.DBox(x0, y0, x1, y1))

    box(unit, (31, 0),  0.0, 4.0, 4.0, 8.0)
    box(unit, (1, 0),   0.5, 1.0, 3.5, 2.0)
    box(unit, (5, 0),   1.8, 0.5, 2.0, 2.5)
    box(unit, (6, 0),   0.8, 1.3, 0.96, 1.46)
    box(unit, (6, 0),   3.0, 1.3, 3.16, 1.46)
    box(unit, (8, 0),   0.6, 1.2, 3.4, 1.6)
    box(unit, (19, 0),  1.0, 1.3, 1.19, 1.49)
    box(unit, (189, 4), 0.0, 0.0, 4.0, 8.0)
    unit.shapes(layout.layer(8, 25)).insert(pya.DText(label, pya.DTrans(2.0, 1.4)))
    top.insert(pya.DCellInstArray(unit.cell_index(), pya.DTrans(1.0, 1.0),
                                  pya.DVector(4.0, 0.0), pya.DVector(0.0, 8.0), 10, 5))

    box(top, (189, 4), 0.0, 0.0, 42.0, 42.0)
    box(top, (10, 0),  1.0, 0.2, 41.0, 0.6)
    box(top, (10, 22), 5.0, 41.0, 7.0, 41.5)
    box(top, (1, 22),  20.0, 41.0, 21.0, 41.5)
    box(top, (5, 22),  20.0, 41.1, 21.0, 41.4)
    top.shapes(layout.layer(63, 0)).insert(pya.DText(title, pya.DTrans(2.0, 41.0)))
    for key, coordinates in extra:
        box(top, key, *coordinates)
    layout.write(path)


folder = globals()["folder"]
build(os.path.join(folder, "base.gds"))
build(os.path.join(folder, "same.gds"))
build(os.path.join(folder, "metal2.gds"),     extra=[((10, 0), (14.0, 14.9, 16.0, 15.1))])
build(os.path.join(folder, "label.gds"),      label="Z")
build(os.path.join(folder, "marker.gds"),     title="chip 1.3")
build(os.path.join(folder, "cont.gds"),       extra=[((6, 0), (20.0, 41.6, 20.16, 41.76))])
build(os.path.join(folder, "activ.gds"),      extra=[((1, 0), (22.0, 41.0, 23.0, 41.5))])
build(os.path.join(folder, "activ_fill.gds"), extra=[((1, 22), (24.0, 41.0, 25.0, 41.5))])
build(os.path.join(folder, "unknown.gds"),    extra=[((200, 3), (26.0, 41.0, 27.0, 41.5))])
build(os.path.join(folder, "bbox.gds"),       extra=[((10, 0), (41.0, 0.2, 43.0, 0.6))])
build(os.path.join(folder, "name.gds"),       top_name="chip_b")
PY
if ! klayout -b -r "$out/make_cases.py" -rd folder="$out" > "$out/make_cases.log" 2>&1 \
   || [ ! -f "$out/name.gds" ]; then
  echo "MASK LIST CASES FAIL: case layouts not made (log $out/make_cases.log)"
  exit 1
fi
echo "not a layout" > "$out/garbage.gds"

# Case runs
run() {
  local name=$1 new=$2
  klayout -b -r "$script" -rd old="$out/base.gds" -rd new="$new" -rd out="$out/$name" \
    -rd threads=2 -rd tile=15 > "$out/$name.log" 2>&1
}

verdict() {
  local name=$1 log=${4:-$out/$1.log}
  if [ "$2" = ok ]; then
    echo "PASS case $name: $3"
  else
    echo "FAIL case $name: $3 (log $log)"
    failed=$((failed + 1))
  fi
  total=$((total + 1))
}

# A case without a table gives "missing".
changed_layers() {
  if [ -f "$1" ]; then
    awk -F '\t' 'NR > 1 && $6 == "yes" { printf "%s%s", sep, $1; sep = " " }' "$1"
  else
    echo missing
  fi
}

# Verdict line and changed layers
expect_pass() {
  local name=$1 new=$2 want_line=$3 want_layers=$4
  run "$name" "$new"
  local got=$?
  local line layers
  line=$(grep '^MASK-' "$out/$name.log" | tail -1)
  layers=$(changed_layers "$out/$name/mask_list.tsv")
  if [ "$got" -eq 0 ] && [ "$line" = "$want_line" ] && [ "$layers" = "$want_layers" ]; then
    verdict "$name" ok "exit 0, $line"
  else
    verdict "$name" bad "exit $got, '$line', changed '$layers'; expected exit 0, '$want_line', changed '$want_layers'"
  fi
}

# A failure must exit non-zero with a MASK-FAIL line that holds the given
# text, so that a crash or a missing script does not count as a caught case.
expect_fail() {
  local name=$1 new=$2 want_text=$3 want_layers=$4
  run "$name" "$new"
  local got=$?
  local layers
  layers=$(changed_layers "$out/$name/mask_list.tsv")
  if [ "$got" -ne 0 ] && [ "$layers" = "$want_layers" ] \
     && grep '^MASK-FAIL ' "$out/$name.log" | grep -qF -- "$want_text"; then
    verdict "$name" ok "exit $got, $(grep '^MASK-FAIL ' "$out/$name.log" | grep -F -- "$want_text" | head -1)"
  else
    verdict "$name" bad "exit $got, changed '$layers'; expected non-zero, a MASK-FAIL line with '$want_text', changed '$want_layers'"
  fi
}

expect_pass same   "$out/same.gds"   "MASK-PASS no layer changed" ""
expect_pass metal2 "$out/metal2.gds" "MASK-PASS changed back-end layers: 10/0 Metal2.drawing" "10/0"
expect_pass label  "$out/label.gds"  "MASK-PASS changed back-end layers: 8/25 Metal1.text" "8/25"
expect_pass marker "$out/marker.gds" "MASK-PASS no mask changed, markers changed: 63/0 TEXT.drawing" "63/0"

area=$(awk -F '\t' '$1 == "10/0" { print $5 }' "$out/metal2/mask_list.tsv" 2> /dev/null)
if [ "$area" = "0.400000" ]; then
  verdict metal2_area ok "XOR area of the added 2.0 x 0.2 um shape across four tiles is $area um2"
else
  verdict metal2_area bad "XOR area '$area' um2, expected 0.400000" "$out/metal2.log"
fi

expect_fail cont       "$out/cont.gds"       "front-end layers differ: 6/0 Cont.drawing"   "6/0"
expect_fail activ      "$out/activ.gds"      "front-end layers differ: 1/0 Activ.drawing"  "1/0"
expect_fail activ_fill "$out/activ_fill.gds" "front-end layers differ: 1/22 Activ.filler"  "1/22"
expect_fail unknown    "$out/unknown.gds"    "front-end layers differ: 200/3 unnamed"      "200/3"
expect_fail bbox       "$out/bbox.gds"       "top cells differ in bounding box"            "10/0"
expect_fail name       "$out/name.gds"       "top cells differ in name"                    ""
expect_fail missing    "$out/none.gds"       "is missing"                                  "missing"
expect_fail garbage    "$out/garbage.gds"    "cannot be read"                              "missing"

if [ "$failed" -eq 0 ]; then
  echo "MASK LIST CASES PASS: $total of $total"
else
  echo "MASK LIST CASES FAIL: $failed of $total"
  exit 1
fi
