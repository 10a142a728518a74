# Layout settings by stage

# Design and kit
set design      dawsonite_vpc
set build_dir   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set kit_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef    $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef    $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef    $kit_dir/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_func  [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "constraints/func.sdc"}]
set sdc_mbist [expr {[info exists ::env(SDC_MBIST)] ? $::env(SDC_MBIST) : "constraints/mbist.sdc"}]
set sdc_shift [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "constraints/shift.sdc"}]

# Stage folders
proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

# Floorplan: outline
# The outline is a 3:2 rectangle without its northeast quarter. Its size
# follows from the utilization over the L, so the notch is left out of the area.
set outline_utilization 0.52
set outline_aspect      [expr {2.0 / 3.0}]
# Frozen at RTL freeze (commit 0a074b4): the cell area that the floorplan measured on
# that netlist, which gives 3,208.32 x 2,139.48 um
set outline_cell_area   1175947
set utilization_tolerance 0.005
set site_width          0.48
set row_height          3.78

proc outline_size {cell_area macro_area} {
  set l_area [expr {($cell_area + $macro_area) / $::outline_utilization}]
  set width  [expr {sqrt($l_area / (0.75 * $::outline_aspect))}]
  set height [expr {$width * $::outline_aspect}]
  set x_step [expr {2 * $::site_width}]
  set y_step [expr {2 * $::row_height}]
  set width  [expr {round($width / $x_step) * $x_step}]
  set height [expr {round($height / $y_step) * $y_step}]
  return [list $width $height]
}

# Floorplan: macros
# Macro k holds store bits 64k+63:64k. Pairs are (0,1) to (8,9), lower macro
# mirrored so that both face the channel between them.
set macro_channel     120.0
set macro_halo        2.0
# Stacked pairs stand three rows apart: abutting macros left their edge
# obstructions 60 nm apart, and the router could not space Metal2 and Metal4
# wires there
set pair_gap          11.34
set macro_pairs {
  A {southwest 0}
  B {northwest 1}
  C {northwest 0}
  D {southeast 0}
  E {southeast 1}
}
set channel_max_density 10
set staging_rows        2
# Rows beside each macro that hold only its own cells: the staging
# registers, a row of tie cells under the pins, and a row left free for the
# tree's leaves and the hold cells at the SRAM inputs
set pin_rows            4
set channel_mouth_depth 80.0
# A strip along each pair's open edge, reaching past its corners, holds
# cells to a third of its area: the wires between the channel and the logic
# beside the pair crowd the vertical tracks there
set edge_strip_width   60.0
set edge_strip_density 30

# Floorplan: pins
# Release 1.1's pins, written from its abstract; the rules below are those
# that placed them and that the floorplan check holds them to
set pin_table_file   flow/pins_r11.tsv
set pin_pitch        4.0
set pin_min_distance 2.0
set pin_corner_gap   20.0
set south_pin_span   {0.38 0.62}
set pin_layers_vertical_edge   {Metal3}
set pin_layers_horizontal_edge {Metal2 Metal4}
# Clearance of the south pins from a VSS strap's via stack on the edge rail
set pin_strap_clearance 2.0

# Routing layers
set signal_layers  Metal1-Metal5
set clock_layers   Metal2-Metal5
set wire_rc_signal {Metal2 Metal3}
set wire_rc_clock  {Metal4 Metal5}
set grid_layers    {Metal1 Metal5 TopMetal1}
set notch_clearance 0.5
set notch_pin_margin 0.5
set notch_layers   {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Power grid
# Metal5 straps take 2 x 3 um in 30.24 um, 20% of the layer, under the 25%
# that the Metal5 density rule leaves to the grid over macros and hub. The
# pitch also puts a VDD strap across every macro's short VDD! pin (38.8 um).
# Pitch and offsets are whole rows, so that each strap lies over a rail of
# its own net (VSS rails at even multiples of the row height).
set rail_width       0.44
set metal5_width     3.0
set metal5_pitch     [expr {8 * $row_height}]
set metal5_offset    $row_height
set metal5_gap       [expr {3 * $row_height}]
set topmetal1_width  6.0
set topmetal1_pitch  60.0
set rail_via_columns 4
set tap_size         20.0
set metal5_share_limit 0.25
set hub_size         600.0
set tap_widening     {20.0 120.0}
set corner_widening  {14.0 200.0}

# Scan
set scan_chains     8
set scan_shift_period 40.0
set scan_swap {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
# TAP registers, reset synchronizers and synchronizer first stages stay plain
set scan_exclude {
  {^u_tap[./]}
  {reset_sync[^./]*[./]}
  {sync[^./]*[./]stage1[^./]*$}
}
set scan_lockup     sg13g2_dllrq_1
set scan_tie_high   sg13g2_tiehi
set scan_buffer     sg13g2_buf_4
set scan_buffer_out sg13g2_buf_1
set scan_fanout     8
set scan_strip_height 40.0

# Placement
set place_density     0.55
set place_options     {-timing_driven}
set place_seed        1
set place_modes       {func mbist}
# Every port that switches gets a buffer of its own
set port_buffer       sg13g2_buf_4

# Placement: spare cells
# Clusters stand on a square grid over the rows, and in a line along the
# middle of each macro channel at the grid's columns, since the grid's
# rows can miss a channel.
set spare_prefix      spare
set spare_pitch       250.0
# Kind: master, count, inputs tied high (every other input is tied low)
# The NAND inputs are tied high so that three tie cells of eight loads
# serve the whole cluster.
set spare_cells {
  inv  {sg13g2_inv_1    2 {}}
  nand {sg13g2_nand2_1  2 {A B}}
  nor  {sg13g2_nor2_1   2 {}}
  aoi  {sg13g2_a21oi_1  1 {}}
  mux  {sg13g2_mux2_1   1 {}}
  buf  {sg13g2_buf_2    1 {}}
  flop {sg13g2_dfrbpq_1 1 {RESET_B}}
}
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
set spare_tie_fanout  8
# Rules of the spare check: the farthest a point of the rows may lie from
# a cluster, and the spare cells' share of the logic cells
set spare_reach       200.0
set spare_share       {0.01 0.02}

# Corners
# Hold is repaired at the fast corner too, with the SRAM's fast view.
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set corners    {slow fast}
set rcx_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most eight sinks. At about 45% utilization the flops stand far
# apart: clusters of 60 um took 2.6 sinks a leaf buffer (4,644 leaves),
# and 250 um fill them to about six (2,016 leaves), with 17% less clock wire.
set cts_cluster_size  8
set cts_cluster_diameter 250.0
set cts_max_skew      0.15
set cts_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_muxes        {u_core_clock_mux.u_mux u_axi_clock_mux.u_mux}
# aclk's trunk copies clk's way to a register within this window of clk's
# mean latency
set aclk_trunk_window 0.02
set aclk_late_limit  0.06
set aclk_size_rounds  6
set staging_delay_cell sg13g2_buf_4
set staging_rounds    3
set staging_lead      0.08

# Timing repair
set repair_modes      {func mbist shift}
# The SRAM inputs keep a larger hold margin, as their hold time grows
# with the slew at the pin and the macro views are coarse there.
set hold_margin       0.03
set sram_hold_margin  0.1
set setup_margin      0.0
# Repair on the routed design keeps slew and load this far (percent) under
# the limits
set slew_margin       15
set cap_margin        15

# Clock slew on the routed design, worst over the flow's scenes
# Sign-off holds clock pins to 150 ps at the typical corner. On release
# 3.0's closing run the flow's slow-corner extraction read 1.40 times
# sign-off's typical slew at the worst pin (0.228 ns against 162.35 ps), so
# 0.19 ns here stands for about 136 ps there.
set clock_slew_limit  0.19

# Routing
# Global routing gets every track: with the usual reserve for pin access
# the channel mouths and the hub overflow on this die.
set route_adjustments {Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set antenna_diode     sg13g2_antennanp
set antenna_margin    30
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit  3600
set route_mend_time_limit 1800
# Rounds in which the ECO routes afresh the nets that markers name
set reroute_rounds    3

# aclk trim on the routed design
# The trunk copy should need none. The trim runs only where the routed
# match is worse than aclk_retrim_above, with the tree's own buffer sizes.
set aclk_trim_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set aclk_trim_rounds  3
set aclk_trim_step    0.002
set aclk_trim_pairs   4
# Passes of trim and route again while the routed match is worse than this.
# Routing the trimmed cells again moved the match by 35 to 60 ps more than
# the sizes foretold, so a match that leaves 5 ps or more of the 0.05 ns
# limit is kept as routed.
set aclk_retrim_passes 3
set aclk_retrim_above 0.045

# Steps that a stage hook may replace
# These are the plain OpenROAD forms. A file named by PNR_HOOKS, read last,
# may define them again with the router's own commands.

# Wire values for estimates before routing
# Plain OpenROAD takes them from the LEF's layers.
proc set_estimate_wires {} {
  set_wire_rc -signal -layers $::wire_rc_signal
  set_wire_rc -clock -layers $::wire_rc_clock
}

# Extract the routed wires for timing in this session
proc extract_routed {} {
  extract_parasitics -ext_model_file $::rcx_rules
}

# Extract the routed wires for a SPEF file
proc extract_for_spef {} {
  extract_parasitics -ext_model_file $::rcx_rules
}

# Route again where the detailed route left violations; returns the count left
proc mend_route {out_dir} {
  detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -droute_time_limit $::route_mend_time_limit -verbose 1
  return -1
}

# Repair setup, hold, slew and load on extracted wires, and route the changes
proc repair_routed {out_dir setup_slack hold_slack} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -droute_time_limit $::route_mend_time_limit -verbose 1
  filler_placement $::fill_cells
  global_connect
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
