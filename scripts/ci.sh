#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

placed_def=build/flow/results/sky130hd/antigua_rsmp/base/3_place.def
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

mkdir -p build/ci

# Reference model and function
step model     python3 model/test_model.py
step function  signoff run signoff/antigua_rsmp.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci

# Release 1.1 on the patched copy of the sources
step switched-src make switched-src
step function-switched signoff run signoff/antigua_rsmp_switched.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff-ci-switched

# Synthesis and equivalence
step synth     make synth
step equivalence make equivalence

# Placement, its checks and the constraints on it
step place     make place place-check
step equivalence-placed make equivalence-placed
step early     signoff run signoff/antigua_rsmp.toml --early "$placed_def" -j 8 --out build/signoff-early
step floorplan python3 scripts/check_floorplan.py --def "$placed_def"

grep -h -E "^(PASS|FAIL|SIGNOFF)" build/ci/function.log build/ci/function-switched.log build/ci/early.log 2>/dev/null || true
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
