#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# A sign-off verdict passes only as PASS, OPEN (every miss listed in
# signoff/pending) or PARTIAL (a run restricted by --only or --early).
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# The same, in a copy of the project that a metal-only change made
verdict_in() {
  local dir=$1
  shift
  (cd "$dir" && verdict "$@")
}

mkdir -p build/ci

# ---------------------------------------------------------------- model
step model_selftest   make model-check
step cases_current    make cases-check

# ---------------------------------------------------------------- function
step function_slice   verdict build/ci/function_slice.log signoff/pdsc_slice.toml \
                        --only lock,design,bench,coverage,mutants --out build/ci/function_slice
step function_top     verdict build/ci/function_top.log signoff/pdsc_top.toml \
                        --only lock,design,bench,coverage,mutants --out build/ci/function_top
step xcheck           make xcheck
step xcheck_fails     make xcheck-fails
step eco_cases        make eco-cases
step eco_case_fails   make eco-case-fails
step eco_reach_fails  tests/eco/bad_reach/run.sh build/ci/bad_reach

# ---------------------------------------------------------------- layout
# Both levels at full size through detailed routing, fill and GDS, each
# placed level's constraints and taps held to its limits early. On each
# final layout the macros and grid checks fail on an illegal macro or a
# supply pin that no supply net feeds, and the routing and slack checks on
# an unrouted net, a router violation or a negative slack that
# signoff/pending does not list.
step layout           make gds
step early_slice      verdict build/ci/early_slice.log signoff/pdsc_slice.toml \
                        --early build/pdsc_slice/2_place.def --out build/ci/early_slice
step early_top        verdict build/ci/early_top.log signoff/pdsc_top.toml \
                        --early build/pdsc_top/2_place.def --out build/ci/early_top
step bumps           make bumps-check
step bumps_fails      make bumps-check-fails
step floorplan        make check-floorplan
step floorplan_fails  make check-floorplan-fails
step routed_slice     verdict build/ci/routed_slice.log signoff/pdsc_slice.toml \
                        --only macros,grid,routing,slack --out build/ci/routed_slice
step routed_top       verdict build/ci/routed_top.log signoff/pdsc_top.toml \
                        --only macros,grid,routing,slack --out build/ci/routed_top

# The slice's rehearsal change, mapped onto the spares of the routed slice
# and held to the release's base layers and kept wires
step eco_slice        make eco CHANGE=tests/eco/fallback_hold
step eco_slice_checks verdict_in build/metal_eco/fallback_hold/project ../eco_slice.log \
                        signoff/pdsc_slice.toml --only frozen,routing,slack --out ../signoff_ci

# ---------------------------------------------------------------- netlists
step equiv            make equiv
step equiv_fails      make equiv-fails
step scan_sim         make scan-sim
step scan_sim_fails   make scan-sim-fails

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
