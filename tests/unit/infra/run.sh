#!/bin/bash
# Infrastructure unit tests

set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
TESTS=$ROOT/tests/unit/infra
BUILD=${BUILD:-build}
case $BUILD in
  /*) ;;
  *) BUILD=$ROOT/$BUILD ;;
esac
WORK=$BUILD/unit_infra
THREADS=${THREADS:-4}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE="$ROOT/tb/cells/sg13g2_slgcp_1.v $RTL/clock_gate.sv"
MUX="$ROOT/tb/cells/sg13g2_mux2_1.v"

# Name each test with its sources
declare -A SOURCES=(
  [stream_tb]="$GATE $RTL/stream_in.sv $RTL/stream_out.sv"
  [axi_lite_slave_tb]="$MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/axi_lite_slave.sv"
  [axi_core_reset_tb]="$MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/axi_lite_slave.sv"
  [axi_reset_edge_tb]="$MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/axi_lite_slave.sv"
  [axi_response_split_tb]="$MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/axi_lite_slave.sv"
  [tap_ctrl_tb]="$MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/tap_ctrl.sv"
  [factor_store_tb]="+define+FUNCTIONAL $GATE $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $MUX $RTL/reset_sync.sv $RTL/sram_512x64.sv $RTL/mbist_ctrl.sv $RTL/factor_store.sv"
  [bist_reset_edge_tb]="+define+FUNCTIONAL $GATE $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $MUX $RTL/reset_sync.sv $RTL/sync_2ff.sv $RTL/sram_512x64.sv $RTL/mbist_ctrl.sv $RTL/factor_store.sv $RTL/tap_ctrl.sv"
)
ORDER=${ORDER:-"stream_tb axi_lite_slave_tb axi_core_reset_tb axi_reset_edge_tb axi_response_split_tb tap_ctrl_tb factor_store_tb bist_reset_edge_tb"}

passed=0
failed=0
mkdir -p "$WORK"

# A missing simulator or macro model is a failure, never a skip
if ! command -v verilator > /dev/null; then
  echo "run.sh: verilator not found"
  echo "0 passed, $(echo $ORDER | wc -w) failed"
  exit 1
fi
if [ ! -f "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" ]; then
  echo "run.sh: SRAM model not found in $SRAM"
  echo "0 passed, $(echo $ORDER | wc -w) failed"
  exit 1
fi

for name in $ORDER; do
  echo "run.sh: building $name"
  rm -rf "$WORK/$name"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$name" -Mdir "$WORK/$name" -j "$THREADS" \
       ${SOURCES[$name]} "$TESTS/$name.sv" > "$WORK/$name.build.log" 2>&1; then
    echo "run.sh: $name did not build, see $WORK/$name.build.log"
    failed=$((failed + 1))
    continue
  fi

  echo "run.sh: running $name"
  "$WORK/$name/V$name" > "$WORK/$name.log" 2>&1
  status=$?
  grep -E "^$name|ERROR|%Error" "$WORK/$name.log"
  if [ $status -eq 0 ] && grep -q "^1 passed, 0 failed" "$WORK/$name.log" && ! grep -q "%Error" "$WORK/$name.log"; then
    passed=$((passed + 1))
  else
    echo "run.sh: $name failed, see $WORK/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
