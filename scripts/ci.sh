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

mkdir -p build/ci

# ---------------------------------------------------------------- model
step model_selftest   make model-check
step cases_current    make cases-check

# ---------------------------------------------------------------- function
step function_slice   verdict build/ci/function_slice.log signoff/pdsc_slice.toml \
                        --only lock,design,bench,mutants --out build/ci/function_slice
step function_top     verdict build/ci/function_top.log signoff/pdsc_top.toml \
                        --only lock,design,bench,mutants --out build/ci/function_top

# ---------------------------------------------------------------- layout
step layout           make layout abstract-slice
step floorplan        make check-floorplan
step floorplan_fails  make check-floorplan-fails
step early_slice      verdict build/ci/early_slice.log signoff/pdsc_slice.toml \
                        --early build/pdsc_slice/2_place.def --out build/ci/early_slice
step early_top        verdict build/ci/early_top.log signoff/pdsc_top.toml \
                        --early build/pdsc_top/2_place.def --out build/ci/early_top
step placed_slice     verdict build/ci/placed_slice.log signoff/pdsc_slice.toml \
                        --only placement,macros,grid -D layout=2_place --out build/ci/placed_slice
step placed_top       verdict build/ci/placed_top.log signoff/pdsc_top.toml \
                        --only placement,macros,grid -D layout=2_place --out build/ci/placed_top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
