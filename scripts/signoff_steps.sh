#!/usr/bin/env bash
# Full sign-off: every stage to GDS, the sign-off command, the project's own checks
set -uo pipefail

BUILD="${BUILD:-build}"
RUN_NAME="${RUN_NAME:-the build of commit $(git rev-parse --short HEAD)}"
STEP_DIR="${BUILD}/steps"
mkdir -p "${STEP_DIR}"
passed=0
failed=0
failures=()

count_step() {
  local name="$1" status="$2" seconds="$3"
  if [ "${status}" = 0 ]; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in ${seconds} s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in ${seconds} s"
  fi
}

run_step() {
  local name="$1"
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  "$@"
  count_step "${name}" $? $((SECONDS - start))
}

# Start a step in the background, its log in the step folder
start_step() {
  local name="$1"
  shift
  echo "=== ${name}: $* (in the background, log ${STEP_DIR}/${name}.log)"
  rm -f "${STEP_DIR}/${name}.status"
  ( start=$SECONDS; "$@" > "${STEP_DIR}/${name}.log" 2>&1; status=$?
    echo "${status} $((SECONDS - start))" > "${STEP_DIR}/${name}.status" ) &
}

# Wait for a background step and count it
finish_step() {
  local name="$1" pid="$2"
  wait "${pid}"
  tail -n 3 "${STEP_DIR}/${name}.log"
  if [ -f "${STEP_DIR}/${name}.status" ]; then
    read -r status seconds < "${STEP_DIR}/${name}.status"
  else
    status=missing
    seconds=0
  fi
  count_step "${name}" "${status}" "${seconds}"
}

# Release 2.1 is judged on the ECO's layout, release 2.0 on its own
# LEVEL=2.0 runs release 2.0's sign-off; the checks then take its build folder.
LEVEL="${LEVEL:-2.1}"
if [ "${LEVEL}" = 2.1 ]; then
  CHECK=eco-check-
  CHECK_BUILD="${ECO_BUILD:-${BUILD}/r21}"
  FLOORPLAN=eco-check-floorplan
  EQUIVALENCE=eco-equiv
else
  CHECK=
  CHECK_BUILD="${BUILD}"
  FLOORPLAN=check-floorplan
  EQUIVALENCE=equiv
fi
echo "=== sign-off of release ${LEVEL}"

# Build every stage of 2.0's layout to GDS and its hand-off views, then the ECO
run_step layout       make final gds views-20
if [ "${LEVEL}" = 2.1 ]; then
  run_step eco-design   make eco-signoff-design
  run_step eco-repro    make eco-reproduce
  run_step eco-test     make eco-test
  run_step eco-layout   make eco-layout
  run_step eco-timing   make eco-timing
fi

# Run the three sign-off windows side by side
# The whole run has the long checks, so it gets most of the jobs.
start_step signoff    make ${CHECK}signoff-run SIGNOFF_JOBS=8
signoff_pid=$!
start_step solve      make ${CHECK}signoff-solve SIGNOFF_JOBS=2
solve_pid=$!
start_step bist-power make ${CHECK}signoff-bist SIGNOFF_JOBS=2
bist_pid=$!

# Run the project's own checks on the final netlist and layout meanwhile
# The bad AXI slaves are patches of 2.0's slave, so they run on the tree's sources.
run_step scan         make ${CHECK}check-scan
run_step scan-bad     make ${CHECK}check-scan-bad
run_step bist         make ${CHECK}check-bist-netlist
run_step bist-bad     make ${CHECK}check-bist-netlist-bad
run_step axi-faults   make test-axi-faults
run_step bench-mutant make test-bench-mutant
run_step reset-x      make ${CHECK}check-reset-x
run_step reset-x-bad  make ${CHECK}check-reset-x-bad
run_step reset-x-netlist make ${CHECK}check-reset-x-netlist
run_step reset-x-netlist-bad make ${CHECK}check-reset-x-netlist-bad
run_step floorplan    make ${FLOORPLAN}
run_step chains-bad   make check-chains-fails
run_step clocks       make ${CHECK}check-clocks
run_step clocks-bad   make ${CHECK}check-clocks-bad
run_step outline      make ${CHECK}check-outline
run_step outline-bad  make ${CHECK}check-outline-fails
run_step equivalence  make ${EQUIVALENCE}
run_step equiv-bad    make equiv-fails
run_step undecided-bad make equiv-undecided-fails EQ_DIR="${CHECK_BUILD}/equiv"
run_step mutant-proof make ${CHECK}mutant-proof
run_step mutant-bad   make ${CHECK}mutant-proof-fails
run_step views        make ${CHECK}check-views
run_step views-bad    make ${CHECK}check-views-fails
run_step abstract     make ${CHECK}check-abstract-r11
run_step abstract-bad make ${CHECK}check-abstract-r11-fails
run_step spares       make ${CHECK}check-spares
run_step spares-bad   make ${CHECK}check-spares-fails
if [ "${LEVEL}" = 2.1 ]; then
  run_step spares-20-bad make check-spares-fails
fi
run_step chip-trial   make ${CHECK}chip-trial
run_step chip-trial-bad make ${CHECK}chip-trial-fails
run_step model-table  make ${CHECK}model-table MODEL_RUN="${RUN_NAME}"

# Collect the sign-off windows
finish_step solve      "${solve_pid}"
finish_step bist-power "${bist_pid}"
finish_step signoff    "${signoff_pid}"

# Check power and the grid on the sign-off results
# The ECO adds no cell, so the cell counts by stage are 2.0's build's.
run_step power-table  make ${CHECK}power-table
run_step power-bad    make ${CHECK}power-table-bad
run_step grid         make ${CHECK}grid-check
run_step grid-solve   make ${CHECK}grid-check GRID_OUT=${CHECK_BUILD}/signoff_solve GRID_DIR=${CHECK_BUILD}/grid_solve
run_step grid-bad     make ${CHECK}grid-check-fails
run_step note-figures make ${CHECK}note-figures NOTE_RUN_NAME="${RUN_NAME}"
run_step breakdown    make ${CHECK}power-breakdown
# The stages' counts are 2.0's build's; the final netlist and the power are the judged release's
run_step cell-counts  make cell-counts COUNT_FINAL="${CHECK_BUILD}/final/dawsonite_vpc.v" \
  POWER_RUN="${CHECK_BUILD}/signoff/dawsonite_vpc"

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
