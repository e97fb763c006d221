#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# strict_antenna.sh
# The kit's antenna deck with only real diodes counted as protection
# ----------------------------------------------------------------------------
# The kit's antenna.drc counts any diffusion on a net as protection, a
# driver's drain included, even where only a higher metal joins it to the
# gate. This writes a copy of the deck into the output folder in which only
# a diode larger than 0.16 um2 protects (the edit given in the sign-off
# command's help on closing, section ihp-sg13g2), runs it on one GDS and
# counts its markers by rule and cell. The kit's file is read, never changed.
#
#   scripts/strict_antenna.sh GDS OUT_DIR [THREADS]
#
# Exit status 0 with no marker, 1 with markers, 2 when the deck could not
# be made or run, or its report could not be read.
set -u
gds=${1:?GDS}
out=${2:?output folder}
threads=${3:-2}
deck_dir=${PDK_ROOT:?PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
cd "$(dirname "$0")/.."
[ -f "$gds" ] || { echo "STRICT ANTENNA FAIL: no GDS $gds"; exit 2; }
[ -f "$deck" ] || { echo "STRICT ANTENNA FAIL: no kit deck $deck"; exit 2; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc"
# The four changed lines must all be there, or the copy is not the deck
# described above.
edits=$(diff "$deck" "$out/strict.drc" | grep -c '^>')
if [ "$edits" -ne 4 ]; then
  echo "STRICT ANTENNA FAIL: $edits changed lines in the copy of the deck, 4 expected"
  exit 2
fi

md5sum "$gds" > "$out/gds.md5"
top=$(basename "$gds" .gds)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
     -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/run.log" 2>&1; then
  tail -n 5 "$out/run.log"
  echo "STRICT ANTENNA FAIL: the deck stopped (log $out/run.log)"
  exit 2
fi
[ -s "$out/antenna.lyrdb" ] || { echo "STRICT ANTENNA FAIL: no report"; exit 2; }
python3 scripts/drc_markers.py "$out/antenna.lyrdb" | tee "$out/markers.txt"
status=${PIPESTATUS[0]}
[ "$status" -eq 0 ] || { echo "STRICT ANTENNA FAIL: report not read"; exit 2; }
markers=$(awk '$1 == "total" && NF == 2 {print $2}' "$out/markers.txt")
[ -n "$markers" ] || { echo "STRICT ANTENNA FAIL: no total in the marker table"; exit 2; }
if [ "$markers" -eq 0 ]; then
  echo "STRICT ANTENNA PASS: no marker on $gds"
  exit 0
fi
echo "STRICT ANTENNA FAIL: $markers markers on $gds (table in $out/markers.txt)"
exit 1
