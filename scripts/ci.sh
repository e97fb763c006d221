#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh
# Landing checks, one line of result each
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    tail -n 30 "build/ci/$name.log"
    echo "FAIL $name (log build/ci/$name.log)"
    failed=$((failed + 1))
  fi
}

# Function: lock, design, bench, coverage (from RTL freeze on) and mutants
step function signoff run signoff/zlin_l2vc.toml --only "${CI_FUNCTION:-lock,design,bench,coverage,mutants}" -j "$threads" --out build/signoff/ci_function

# The counter rules proved on the register file and failed on the 1.0 one.
# The saturation run, whose own bench build takes most of its time, runs in
# make signoff.
step count_proof make count-proof

# Partner reset status registered in each receiving domain, and the
# check's cases
step partner_reset make partner-reset
step partner_reset_cases make test-partner-reset

# Flow through global placement, with its own stop conditions
step flow make ci-flow THREADS="$threads"

# Constraints and taps on the placed database
step early signoff run signoff/zlin_l2vc.toml --early build/pnr/4_place.odb -j "$threads" --out build/signoff/ci_early


echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
