{
  "top": "dawsonite_vpc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/tap_ctrl.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/factor_store.sv",
    "rtl/reciprocal.sv",
    "rtl/pivot_unit.sv",
    "rtl/cmac_lane.sv",
    "rtl/mac_lanes.sv",
    "rtl/working_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/dawsonite_vpc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "aclk", "period_ns": 17.392, "target_ns": 17.392},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dawsonite_vpc_tb",
    "files": ["tb/dawsonite_vpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=masks", "+test=stalls +seed=1", "+test=stalls +seed=2",
                 "+test=resets", "+test=errors", "+test=bist", "+test=axi", "+test=solve",
                 "+test=axi_reset_test_mode", "+test=reset_phases",
                 "+test=held_responses"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vpc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
