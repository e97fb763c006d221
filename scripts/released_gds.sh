#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# released_gds.sh
# Compares the GDS of each release in a build folder with the MD5 of its
# release (signoff/released_gds.md5: 1.0, 1.1, 1.2 and 1.3 in that order).
# Every listed GDS must be present and equal; a missing file, a missing or
# malformed list line or a different sum fails.
# ----------------------------------------------------------------------------
set -u
build=${1:?build folder}
list=${2:-$(cd "$(dirname "$0")/.." && pwd)/signoff/released_gds.md5}
if [ ! -s "$list" ]; then
  echo "RELEASED GDS FAIL: list $list missing or empty"
  exit 1
fi
if [ ! -d "$build" ]; then
  echo "RELEASED GDS FAIL: build folder $build not found"
  exit 1
fi
rows=0
bad=0
while IFS= read -r line || [ -n "$line" ]; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  if ! [[ "$line" =~ ^([0-9a-f]{32})\ \ ([^[:space:]]+)$ ]]; then
    echo "FAIL unparsed line: $line"
    bad=$((bad + 1))
    continue
  fi
  want=${BASH_REMATCH[1]}
  file=${BASH_REMATCH[2]}
  rows=$((rows + 1))
  if [ ! -f "$build/$file" ]; then
    echo "FAIL $file: not found"
    bad=$((bad + 1))
    continue
  fi
  have=$(md5sum "$build/$file" | cut -d' ' -f1)
  if [ "$have" = "$want" ]; then
    echo "same $file $have"
  else
    echo "FAIL $file: $have, released $want"
    bad=$((bad + 1))
  fi
done < "$list"
if [ "$rows" -eq 0 ]; then
  echo "RELEASED GDS FAIL: no rows in $list"
  exit 1
fi
if [ "$bad" -ne 0 ]; then
  echo "RELEASED GDS FAIL: $bad of $rows rows"
  exit 1
fi
echo "RELEASED GDS PASS: $rows of $rows equal to their release"
