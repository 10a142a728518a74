#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

passed=0
failed=0
failures=()

run_step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

run_step model        make model-test
run_step units        make test-units
run_step vectors      make check-vectors
run_step signoff      make signoff-ci
run_step place        make place
run_step size         make signoff-size
run_step floorplan    make check-floorplan
run_step spares       make check-spares SPARE_DEF=build/place/dawsonite_vpc.def
run_step spares-bad   make check-spares-fails SPARE_DEF=build/place/dawsonite_vpc.def
run_step equivalence  make equiv
run_step early        make early
run_step reset-x      make check-reset-x
run_step bad-reset-x  make check-reset-x-bad
run_step bench-mutant make test-bench-mutant
run_step design-faults make test-design-faults
run_step breakdown-bad make power-breakdown-fails cell-counts-fails

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
