#!/bin/bash
# Engine unit tests

set -u
cd "$(dirname "$0")/../../.."
build=${BUILD:-build}/unit_engine
threads=${THREADS:-4}
mkdir -p "$build"
failed=0

# Build one testbench with Verilator
compile() {
  local name=$1
  shift
  echo "engine tests: building $name"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-LATCH -Wno-MULTIDRIVEN -j "$threads" \
      -Mdir "$build/$name" "$@" > "$build/$name.log" 2>&1; then
    echo "engine tests: FAIL, $name does not build (see $build/$name.log)"
    exit 1
  fi
}

# Run one case and keep its verdict
run() {
  local label=$1
  shift
  echo "engine tests: running $label"
  if "$@" > "$build/run.log" 2>&1 && grep -q "^PASS" "$build/run.log" && ! grep -q "FAIL\|%Error\|Assertion" "$build/run.log"; then
    grep "^PASS\|update: PASS_CYCLES\|update: MAX_GROUP\|: MAX_PIVOT" "$build/run.log" | grep -v "case" | sed "s/^/  /"
  else
    echo "engine tests: FAIL in $label"
    grep "FAIL\|rror" "$build/run.log" | head -10 | sed 's/^/  /'
    failed=1
  fi
}

engine_files="rtl/sequencer.sv rtl/working_buffer.sv rtl/mac_lanes.sv rtl/cmac_lane.sv rtl/pivot_unit.sv
              rtl/reciprocal.sv rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.v"

# Reciprocal against the model's vectors
compile reciprocal --top-module reciprocal_tb tests/unit/engine/reciprocal_tb.sv rtl/reciprocal.sv rtl/clock_gate.sv \
  tb/cells/sg13g2_slgcp_1.v
run "reciprocal" "$build/reciprocal/Vreciprocal_tb"

# Pivot unit against the deletion columns of the group dumps
compile pivot --top-module pivot_unit_tb tests/unit/engine/pivot_unit_tb.sv rtl/pivot_unit.sv rtl/reciprocal.sv \
  rtl/clock_gate.sv tb/cells/sg13g2_slgcp_1.v
for dump in tests/cases/units/group_workload0.txt tests/cases/units/group_mask07.txt \
            tests/cases/units/group_mask04.txt tests/cases/units/group_mask5a.txt; do
  vectors="$build/$(basename "$dump" .txt).columns"
  python3 tests/unit/engine/unit_vectors.py "$dump" "$vectors" > /dev/null || failed=1
  run "pivot unit, $(basename "$dump")" "$build/pivot/Vpivot_unit_tb" "+vectors=$vectors"
done

# Update passes with nothing leaving and with the top line leaving
python3 tests/unit/engine/edge_vectors.py "$build/edge" || failed=1

# Sequencer with a behavioural store, at both lane counts
for lanes in 3 4; do
  # shellcheck disable=SC2086
  compile "sequencer$lanes" --top-module sequencer_tb -GLANES="$lanes" tests/unit/engine/sequencer_tb.sv $engine_files
  run "sequencer, $lanes lanes, workload" "$build/sequencer$lanes/Vsequencer_tb" +scenario=workload +groups=256
  run "sequencer, $lanes lanes, leave masks" "$build/sequencer$lanes/Vsequencer_tb" +scenario=masks
  run "sequencer, $lanes lanes, leave masks with output stalls" "$build/sequencer$lanes/Vsequencer_tb" +scenario=masks +stall
  for edge in none:00 top:80; do
    run "sequencer, $lanes lanes, LEAVE_MASK 0x${edge#*:}" "$build/sequencer$lanes/Vsequencer_tb" +scenario=files +groups=6 \
      +gram=tests/cases/workload_gram.hex +chan=tests/cases/workload_chan.hex \
      "+coef=$build/edge/${edge%%:*}_coef.hex" +active=ff "+leave=${edge#*:}"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "engine tests: FAIL"
  exit 1
fi
echo "engine tests: PASS"
