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

# Build every stage to GDS and the hand-off views
run_step layout       make final gds views

# Run the three sign-off windows side by side
# The whole run has the long checks, so it gets most of the jobs.
start_step signoff    make signoff-run SIGNOFF_JOBS=8
signoff_pid=$!
start_step solve      make signoff-solve SIGNOFF_JOBS=2
solve_pid=$!
start_step bist-power make signoff-bist SIGNOFF_JOBS=2
bist_pid=$!

# Run the project's own checks on the sources, the final netlist and the layout meanwhile
run_step units        make test-units
run_step design-faults make -j3 -O test-design-faults
run_step scan         make check-scan
run_step scan-bad     make check-scan-bad
run_step bist         make check-bist-netlist
run_step bist-bad     make check-bist-netlist-bad
run_step axi-faults   make -j3 -O test-axi-faults
run_step bench-mutant make test-bench-mutant
run_step reset-x      make check-reset-x
run_step reset-x-bad  make check-reset-x-bad
run_step reset-x-netlist make check-reset-x-netlist
run_step reset-x-netlist-bad make check-reset-x-netlist-bad
run_step floorplan    make check-floorplan
run_step chains-bad   make check-chains-fails
run_step clocks       make check-clocks
run_step clocks-bad   make check-clocks-bad
run_step outline      make check-outline
run_step outline-bad  make check-outline-fails
run_step equivalence  make equiv
run_step equiv-bad    make equiv-fails
run_step undecided-bad make equiv-undecided-fails EQ_DIR="${BUILD}/equiv"
run_step mutant-proof make mutant-proof
run_step mutant-bad   make mutant-proof-fails
run_step views        make check-views
run_step views-bad    make check-views-fails
run_step abstract     make check-abstract-r11
run_step abstract-bad make check-abstract-r11-fails
run_step spares       make check-spares
run_step spares-bad   make check-spares-fails
run_step chip-trial   make chip-trial
run_step chip-trial-bad make chip-trial-fails
run_step model-table  make model-table MODEL_RUN="${RUN_NAME}"

# Collect the sign-off windows
finish_step solve      "${solve_pid}"
finish_step bist-power "${bist_pid}"
finish_step signoff    "${signoff_pid}"

# Check power and the grid on the sign-off results
run_step power-table  make power-table
run_step power-bad    make power-table-bad
run_step grid         make grid-check
run_step grid-solve   make grid-check GRID_OUT=${BUILD}/signoff_solve GRID_DIR=${BUILD}/grid_solve
run_step grid-bad     make grid-check-fails
run_step note-figures make note-figures NOTE_RUN_NAME="${RUN_NAME}"
run_step breakdown    make power-breakdown
run_step cell-counts  make cell-counts

if [ "${failed}" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
