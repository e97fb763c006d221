#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# test_released_gds.sh
# Bad and good cases of scripts/released_gds.sh, on small files made here
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
out=${1:?cases folder}
rm -rf "$out"
mkdir -p "$out/build/a" "$out/build/b"
printf 'one\n' > "$out/build/a/x.gds"
printf 'two\n' > "$out/build/b/x.gds"
good="$(md5sum "$out/build/a/x.gds" | cut -d' ' -f1)  a/x.gds
$(md5sum "$out/build/b/x.gds" | cut -d' ' -f1)  b/x.gds"
failed=0
total=0

# expect NAME WANT(0 pass, 1 fail) LIST-TEXT [BUILD]
expect() {
  local name=$1 want=$2 text=$3 build=${4:-$out/build}
  total=$((total + 1))
  printf '%s\n' "$text" > "$out/$name.md5"
  bash scripts/released_gds.sh "$build" "$out/$name.md5" > "$out/$name.log" 2>&1
  local rc=$?
  if { [ "$want" -eq 0 ] && [ "$rc" -eq 0 ]; } || { [ "$want" -ne 0 ] && [ "$rc" -ne 0 ]; }; then
    echo "caught $name (exit $rc)"
  else
    echo "MISSED $name (exit $rc)"
    failed=$((failed + 1))
  fi
}

expect good 0 "$good"
expect changed_sum 1 "$(md5sum "$out/build/a/x.gds" | cut -d' ' -f1)  a/x.gds
$(md5sum "$out/build/a/x.gds" | cut -d' ' -f1)  b/x.gds"
expect missing_file 1 "$good
$(md5sum "$out/build/a/x.gds" | cut -d' ' -f1)  c/x.gds"
expect malformed_line 1 "$good
not a sum line"
expect empty_list 1 ""
expect comments_only 1 "# nothing"
expect no_build 1 "$good" "$out/none"
if [ "$failed" -ne 0 ]; then
  echo "RELEASED GDS CASES FAIL: $failed of $total missed"
  exit 1
fi
echo "RELEASED GDS CASES PASS: $total of $total as expected"
