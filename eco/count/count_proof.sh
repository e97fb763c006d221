#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# count_proof.sh
# Counter rules proved on the patched register file
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/../.."

patched=${1:-build/eco_count/src/rtl}
out=${PROOF_OUT:-build/eco_count/proof}
rm -rf "$out"
mkdir -p "$out"

# One proof run: the register file of a source folder, and the verdict that
# sby must print for it
prove() {
  local name=$1 rtl=$2 expect=$3
  local work=$out/$name
  mkdir -p "$work"
  cp "$rtl/zl_csr.sv" rtl/zl_sync.sv eco/count/count_proof.sv eco/count/count_proof.sby "$work/"
  (cd "$work" && timeout 1200 sby -f count_proof.sby > sby.log 2>&1)
  local status=$?
  local prove_result cover_result
  prove_result=$(sed -n 's/.*summary: *\(DONE\|Elapsed\).*//; s/^.*DONE (\([A-Z]*\), rc=.*$/\1/p' "$work/count_proof_prove/logfile.txt" 2>/dev/null | tail -1)
  cover_result=$(sed -n 's/^.*DONE (\([A-Z]*\), rc=.*$/\1/p' "$work/count_proof_cover/logfile.txt" 2>/dev/null | tail -1)
  echo "count_proof: $name prove ${prove_result:-none}, cover ${cover_result:-none} (sby exit $status)"
  case "$expect" in
    pass) [ "$prove_result" = PASS ] && [ "$cover_result" = PASS ] ;;
    fail) [ "$prove_result" = FAIL ] ;;
  esac
}

failed=0
prove patched "$patched" pass || { echo "count_proof: FAIL the patched register file breaks a counter rule (logs in $out/patched)"; failed=1; }

# The 1.0 register file wraps and ignores the clear, so the same rules must
# fail on it.
prove release_1_0 rtl fail || { echo "count_proof: FAIL the rules did not fail on the 1.0 register file"; failed=1; }

if [ "$failed" -eq 0 ]; then
  echo "count_proof: PASS"
fi
exit "$failed"
