#!/usr/bin/env bash
# The checks of every landing, each with its log under build/ci; exits 1 if any fails
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
: "${CI_CORES:=4}"

passed=0
failed=0

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-16s PASS %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf '%-16s FAIL %5d s (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# Sign-off's function checks on both levels
run_step signoff-top signoff run signoff/sbm_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_top -j "$CI_CORES"
run_step signoff-bank signoff run signoff/sbm_bank.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_bank -j "$CI_CORES"

# Bank flow through placement, with its stage checks, equivalence, floorplan check and early sign-off
run_step flow-bank make ci-bank

# Top: synthesis against the views of the placed bank (no tree, no routing), then early sign-off
run_step synth-top make synth-top BANK_VIEW_STAGE=8_detail_place
run_step early-top signoff run signoff/sbm_top.toml --early build/sbm_top/synth/sbm_top.v \
  --out build/signoff/ci_top_early -j "$CI_CORES"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
