#!/usr/bin/env bash
# Full sign-off: every stage to GDS, the sign-off command, the project's own checks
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

# Build every stage to GDS and the hand-off views
run_step layout       make final gds views
run_step signoff      make signoff-run
run_step solve        make signoff-solve
run_step bist-power   make signoff-bist
run_step power-table  make power-table
run_step power-bad    make power-table-bad

# Run the project's own checks on the final netlist and layout
run_step scan         make check-scan
run_step scan-bad     make check-scan-bad
run_step bist         make check-bist-netlist
run_step bist-bad     make check-bist-netlist-bad
run_step reset-x      make check-reset-x
run_step reset-x-bad  make check-reset-x-bad
run_step floorplan    make check-floorplan
run_step clocks       make check-clocks
run_step clocks-bad   make check-clocks-bad
run_step grid         make grid-check
run_step grid-solve   make grid-check GRID_WINDOW=$BUILD/signoff_solve GRID_DIR=$BUILD/grid_solve
run_step grid-bad     make grid-check-fails
run_step outline      make check-outline
run_step outline-bad  make check-outline-fails

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
