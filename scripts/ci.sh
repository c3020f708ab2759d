#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

placed_def=build/flow/results/sky130hd/antigua_rsmp/base/3_place.def
compact_def=build/flow/results/sky130hd/antigua_rsmp/compact/3_place.def
fast_def=build/flow/results/sky130hd/antigua_rsmp/fast/3_place.def
lowpower_def=build/flow/results/sky130hd/antigua_rsmp/lowpower/3_place.def
altmem_def=build/flow/results/sky130hd/antigua_rsmp/altmem/3_place.def
events_def=build/flow/results/sky130hd/antigua_rsmp/events/3_place.def

# A step logs to build/ci/NAME.log and leaves its verdict in NAME.result,
# so that steps in groups side by side are counted at the end
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.result"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# A check that must fail on a bad input
step_fails() {
  local name=$1
  shift
  step "$name" bash -c '! "$@"' -- "$@"
}

rm -rf build/ci
mkdir -p build/ci

# The patched sources and the run-time SRAM views, which the groups below
# share
step switched-src make switched-src
step sram-views make "$PWD/build/flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ----------------------------------------------------------------------------
# Function of release 1.0 and of the patched sources
# ----------------------------------------------------------------------------

function_group() {
  step model     python3 model/test_model.py
  step function  signoff run signoff/antigua_rsmp.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci
  step function-switched signoff run signoff/antigua_rsmp_switched.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-ci-switched
}

# ----------------------------------------------------------------------------
# Release 1.0: synthesis, placement and the checks on them
# ----------------------------------------------------------------------------

release_group() {
  step synth     make synth
  step equivalence make equivalence
  step place     make place place-check
  step equivalence-placed make equivalence-placed
  step early     signoff run signoff/antigua_rsmp.toml --early "$placed_def" -j 4 --out build/signoff-early
  step floorplan python3 scripts/check_floorplan.py --def "$placed_def"
}

# ----------------------------------------------------------------------------
# Release 2.0: the compact derivative
# ----------------------------------------------------------------------------

compact_group() {
  step compact-place make compact-place
  step compact-equivalence-placed make compact-equivalence-placed
  step compact-early make compact-early
  step compact-floorplan make compact-floorplan FLOORPLAN_DEF="$compact_def"
  step_fails compact-floorplan-release-bounds python3 scripts/check_floorplan.py --level release --def "$compact_def"
}

# ----------------------------------------------------------------------------
# Release 3.0: the 100 MHz grade
# ----------------------------------------------------------------------------

fast_group() {
  step fast-src  make fast-src
  step fast-function signoff run signoff/antigua_rsmp_fast.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-ci-fast
  step fast-synth make fast-synth
  # The grade takes its pins from release 2.0's placed DEF, which the
  # compact group makes
  while [ ! -f build/ci/compact-place.result ]; do
    sleep 5
  done
  step fast-place make fast-place
  step fast-equivalence-placed make fast-equivalence-placed
  step fast-early make fast-early
  step fast-floorplan make fast-floorplan FLOORPLAN_DEF="$fast_def"
}

# ----------------------------------------------------------------------------
# Release 4.0: the power grade
# ----------------------------------------------------------------------------

lowpower_group() {
  # Release 3.0's sources are patched, so the fast group makes them first
  while [ ! -f build/ci/fast-src.result ]; do
    sleep 5
  done
  step lowpower-src make lowpower-src
  step lowpower-function signoff run signoff/antigua_rsmp_lowpower.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff-ci-lowpower
  step lowpower-synth make lowpower-synth
  step lowpower-equivalence make lowpower-equivalence
  while [ ! -f build/ci/compact-place.result ]; do
    sleep 5
  done
  step lowpower-place make lowpower-place
  step lowpower-equivalence-placed make lowpower-equivalence-placed
  step lowpower-early make lowpower-early
  step lowpower-floorplan make lowpower-floorplan FLOORPLAN_DEF="$lowpower_def"
}

# ----------------------------------------------------------------------------
# Release 5.0: the power grade on the second SRAM
# ----------------------------------------------------------------------------

altmem_group() {
  step altmem-views-check make altmem-views-check
  # Release 4.0's sources are patched, so the lowpower group makes them first
  while [ ! -f build/ci/lowpower-src.result ]; do
    sleep 5
  done
  step altmem-src make altmem-src
  step altmem-function signoff run signoff/antigua_rsmp_altmem.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff-ci-altmem
  step altmem-gate-fault make altmem-gate-fault
  step altmem-synth make altmem-synth
  step altmem-equivalence make altmem-equivalence
  while [ ! -f build/ci/compact-place.result ]; do
    sleep 5
  done
  step altmem-place make altmem-place
  step altmem-equivalence-placed make altmem-equivalence-placed
  step altmem-early make altmem-early
  step altmem-floorplan make altmem-floorplan FLOORPLAN_DEF="$altmem_def"
  step_fails altmem-floorplan-other-outline python3 scripts/check_floorplan.py --level altmem --def "$compact_def"
}

# ----------------------------------------------------------------------------
# Release 5.2: close events and the output stage
# ----------------------------------------------------------------------------

events_group() {
  # Release 5.0's sources are patched, so the altmem group makes them first
  while [ ! -f build/ci/altmem-src.result ]; do
    sleep 5
  done
  step events-src make events-src
  step events-function signoff run signoff/antigua_rsmp_events.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff-ci-events
  step events-bench-released make events-bench-released
  step events-synth make events-synth
  step events-equivalence make events-equivalence
  while [ ! -f build/ci/compact-place.result ]; do
    sleep 5
  done
  step events-place make events-place
  step events-equivalence-placed make events-equivalence-placed
  step events-early make events-early
  step events-floorplan make events-floorplan FLOORPLAN_DEF="$events_def"
}

function_group > build/ci/function_group.out 2>&1 &
function_pid=$!
release_group > build/ci/release_group.out 2>&1 &
release_pid=$!
compact_group > build/ci/compact_group.out 2>&1 &
compact_pid=$!
fast_group > build/ci/fast_group.out 2>&1 &
fast_pid=$!
lowpower_group > build/ci/lowpower_group.out 2>&1 &
lowpower_pid=$!
altmem_group > build/ci/altmem_group.out 2>&1 &
altmem_pid=$!
events_group > build/ci/events_group.out 2>&1 &
events_pid=$!
wait $function_pid $release_pid $compact_pid $fast_pid $lowpower_pid $altmem_pid $events_pid
cat build/ci/function_group.out build/ci/release_group.out build/ci/compact_group.out build/ci/fast_group.out \
  build/ci/lowpower_group.out build/ci/altmem_group.out build/ci/events_group.out

# The grade's outline check must fail on release 1.0's outline
step_fails fast-floorplan-other-outline python3 scripts/check_floorplan.py --level fast --def "$placed_def"

grep -h -E "^(PASS|FAIL|SIGNOFF)" build/ci/function.log build/ci/function-switched.log build/ci/early.log \
  build/ci/compact-early.log build/ci/fast-function.log build/ci/fast-early.log \
  build/ci/lowpower-function.log build/ci/lowpower-early.log build/ci/altmem-function.log build/ci/altmem-early.log \
  build/ci/events-function.log build/ci/events-early.log 2>/dev/null || true
grep -h -E "^FAIL" build/ci/compact-floorplan-release-bounds.log build/ci/fast-floorplan-other-outline.log \
  build/ci/altmem-floorplan-other-outline.log 2>/dev/null || true
passed=$(grep -l '^pass$' build/ci/*.result | wc -l)
failed=$(grep -l '^fail$' build/ci/*.result | wc -l)
echo "failed steps: $(grep -l '^fail$' build/ci/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 52 ]
