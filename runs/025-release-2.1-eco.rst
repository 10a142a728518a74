Release 2.1: metal-only ECO, not released
=========================================

Release 2.1 is to change one behaviour of release 2.0 (commit 9525872) in
the metal and via layers alone: in test mode, an ``rst_n`` pulse between
two tck edges while an AXI access waits is answered OKAY, where the
specification's reset table gives SLVERR. This record gives what ran on
the ECO and what keeps it from release. Its runs are:

* the build of commit 0458a75 (earlier work: fix, bench cases, first ECO
  layout, frozen check, extra DRC rules);
* the closing run ``make signoff THREADS=8 SIGNOFF_JOBS=8
  SIGNOFF_RECORD=--record`` on a clean clone of commit 27af472, which
  builds release 2.0's layout, applies the ECO and signs it off (the
  "closing run" below);
* runs in the working build of commit 5eb6a89, after the two fixes that
  the closing run called for.

Cause and fix
-------------

The specification (section "Release 2.1") gives the cause: the slave
judges a lost core by ``core_ready`` alone, and in test mode a pulse of
``rst_n`` between two tck edges rises and falls with no edge in between,
so the access in flight is answered OKAY. The fix (``eco/core_reset_fix.patch``)
adds a flop on aclk, cleared in test mode while the core is in reset, and
treats the core as lost while either is low. The bench change
(``eco/core_reset_test.patch``) adds 22 cases to ``reset_phases``.

* ``make eco-reproduce``: the cases fail on release 2.0's RTL in both
  simulators, with the access in flight answered OKAY (closing run: passed,
  that is, the cases failed as they must).
* ``make eco-test``: all 12 bench runs pass on the patched copy in both
  simulators (closing run: passed in 318 s).
* The ECO configuration's design, bench (17 of 17), coverage and mutant
  checks pass on the patched copy in the closing run; the one survivor is
  mutant 15, which ``make eco-check-mutant-proof`` proved equivalent on the
  patched copy in the closing run. Mutant 19 is killed.

Gate-level plan and ECO
-----------------------

The plan in the specification takes four spare cells of cluster 3:
``spare_3_flop_0``, ``spare_3_nand_0``, ``spare_3_nand_1`` and
``spare_3_mux_0``, with the spare flop on aclk's leaf
``clknet_leaf_9__000662_`` and on no scan chain. The design review's rows
RV-01 to RV-10 hold the independent review's findings. The ECO script
(``flow/spare_eco.tcl``, ``make eco-layout``) rewires the plan's pins and
routes the 11 nets again: ``_015160_`` (the complement of ``core_ready``),
``net13504`` (``core_ready``), ``net35642`` (``test_mode``),
``u_axi.request_q``, ``clknet_leaf_9__000662_``, the tie nets
``spare_3_tielo_1_net`` and ``spare_3_tiehi_0_net``, and the four spare
outputs. Its summary, in the closing run and at 5eb6a89 alike: 0 cells
changed, 0 added, 11 nets routed again, 0 router markers, 0 antenna nets.
Release 2.0's final DEF of the closing run equals the working build's to
the byte, and so does the ECO's DEF of the two builds of 27af472.

Equivalence
-----------

The reference netlist is now release 2.0's synthesis netlist with the same
change (``flow/eco_netlist.py``; the specification's "Reference netlist"
gives why a new synthesis of the patched RTL cannot serve).

* Sign-off command, closing run: equiv PASS, 6 of 6 (the ECO's netlist
  against that reference); rtl PASS, 7 of 7 (the ECO's netlist against the
  patched RTL), with its note that 1,470 of 39,412 compare points rest on
  20,000 random cycles, not on a proof (release 2.0's closing run: 677).
* The project's proof of the ECO's netlist against the reference
  (``make eco-equiv``'s second job) passed in 21 s in the working build of
  5c6085a.
* The project's proof of the reference against the patched RTL (its first
  job) ends without an answer: in the closing run after 576 s of its 600 s
  budget, so the step ``equivalence`` failed and the second job did not
  run. Tried by hand in the working build, each without an answer: release
  2.0's synthesis stages as hints (600 s); the same with the new register
  added to their register ladder (``EQ_KEPT_REGISTERS``, now in the make
  rules), which leaves 40 points undecided, all of them ``u_axi.rdata_q``
  and further points that the report cuts off (600 s and 2,400 s); no
  hints (3,000 s budget, stopped with no relation found at 937 s); the
  stages of a new synthesis of the patched RTL (600 s); the registers'
  cell names of release 2.0's reference (600 s); the new nets named as the
  RTL names them (900 s); ``unset_registers: fixed`` (900 s). Keys that
  would settle the flop's power-up state are refused beside ``mode:
  replace`` and ``golden_x: dont_care``, which the array reads need. A
  trace of ``u_axi.rdata_q[0]`` through the reference shows the read data
  select on ``~core_lost & answer``, as the RTL has it; this is reading,
  not a proof. So the netlist after the ECO is not proved equal to the
  patched RTL in full.

Frozen check and goals
----------------------

Closing run: frozen PASS, 9 of 9 (ports, pins, pin order, outline, base
layers and the clock tree with the one named exception; TopVia1 and
TopMetal1 unchanged). Goals: cells added, removed, resized and moved 0
each, but nets rerouted 16 against the plan's 11, so goals FAIL and the
verdict was SIGNOFF FAIL. The five nets over the plan (``net5697``,
``net12588``, ``net28779``, ``net38209``, ``net39759``) lost only Metal1
patches of release 2.0's route, one to three each: the router cleans up
metal patches around the nets that it routes. A write before extraction
did not change that (tried at 27af472's script: the same 16 nets). The ECO
script of 5eb6a89 marks every other signal net dont_touch for the route
and releases it after: exactly the plan's 11 nets then differ from 2.0's
DEF, with 0 markers and 0 antenna nets. Four of the 11 took other wires
than in the closing run, so the new arcs' slacks moved by up to 10 ps (the
specification's table is from 5eb6a89's layout).

The whole sign-off command on 5eb6a89's ECO layout, in the working build
(not a clean clone; ``signoff run signoff/dawsonite_vpc_eco.toml -j 12``
with its own --out): 30 checks passed, lock, frozen and goals among them
(nets rerouted 11, at most 11), rtl with the same 1,470 points on random
cycles; record ERROR, since ``runs/signoff.csv`` has no row of the ECO's
configuration yet: SIGNOFF FAIL on that alone. Against the closing run's
layout, worst slacks moved by at most 4 ps (removal, ``u_tap``'s reset
synchronizer), power 39.49 mW. The project's steps were not run on this
layout.

Slack before and after
----------------------

Worst slack of each mode and corner, generated by ``scripts/slack_table.py``
from release 2.0's sign-off slack check (``--only slack,clocks`` on the
working build of 2.0's layout, equal to the closing run's) and the closing
run's report of the ECO's layout (the layout before the dont_touch fix).
The path column names the worst path after.

=====  ===============  ========  ===========  ==========  ======  ====================================================================================================
mode   corner           kind      before (ns)  after (ns)  change  worst path after
=====  ===============  ========  ===========  ==========  ======  ====================================================================================================
func   fast_1p32V_m40C  setup     3.305        3.305       +0.000  mat_tlast to u_stream_in.main_last$_DFF_PP0_/D
func   fast_1p32V_m40C  hold      0.071        0.071       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
func   fast_1p32V_m40C  recovery  5.691        5.690       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
func   fast_1p32V_m40C  removal   0.191        0.191       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
func   slow_1p08V_125C  setup     0.295        0.295       +0.000  u_seq.u_pivot.hist_valid[6]$_DFF_PP0_/Q to u_seq.u_pivot.part_mid[39]$_DFF_P_/D
func   slow_1p08V_125C  hold      0.236        0.236       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
func   slow_1p08V_125C  recovery  1.519        1.519       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
func   slow_1p08V_125C  removal   0.580        0.578       -0.002  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
func   typ_1p20V_25C    setup     2.731        2.731       +0.000  coef_tready to u_stream_out.main_data[54]$_DFFE_PP0P_/D
func   typ_1p20V_25C    hold      0.132        0.132       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
func   typ_1p20V_25C    recovery  4.176        4.176       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
func   typ_1p20V_25C    removal   0.331        0.330       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
mbist  fast_1p32V_m40C  setup     3.305        3.305       +0.000  mat_tlast to u_stream_in.main_last$_DFF_PP0_/D
mbist  fast_1p32V_m40C  hold      0.071        0.071       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
mbist  fast_1p32V_m40C  recovery  5.691        5.690       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
mbist  fast_1p32V_m40C  removal   0.191        0.191       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
mbist  slow_1p08V_125C  setup     0.295        0.295       +0.000  u_seq.u_pivot.hist_valid[6]$_DFF_PP0_/Q to u_seq.u_pivot.part_mid[39]$_DFF_P_/D
mbist  slow_1p08V_125C  hold      0.236        0.236       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
mbist  slow_1p08V_125C  recovery  1.519        1.519       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
mbist  slow_1p08V_125C  removal   0.580        0.578       -0.002  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
mbist  typ_1p20V_25C    setup     2.731        2.731       +0.000  coef_tready to u_stream_out.main_data[54]$_DFFE_PP0P_/D
mbist  typ_1p20V_25C    hold      0.132        0.132       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
mbist  typ_1p20V_25C    recovery  4.176        4.176       -0.000  u_core_reset_sync.stage2$_DFF_PN0_/Q to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
mbist  typ_1p20V_25C    removal   0.331        0.330       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
shift  fast_1p32V_m40C  setup     17.970       17.969      -0.001  u_tap.state[3]$_DFF_PN0_/Q to u_tap.tdo_q$_DFF_NN0_/D
shift  fast_1p32V_m40C  hold      0.071        0.071       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
shift  fast_1p32V_m40C  recovery  6.004        6.003       -0.001  rst_n to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
shift  fast_1p32V_m40C  removal   0.191        0.191       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
shift  slow_1p08V_125C  setup     11.149       11.149      +0.000  scan_en to u_store.g_bank[9].staged_q[62]$_DFF_P_/SCE
shift  slow_1p08V_125C  hold      0.236        0.236       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
shift  slow_1p08V_125C  recovery  1.917        1.916       -0.002  rst_n to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
shift  slow_1p08V_125C  removal   0.580        0.578       -0.002  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
shift  typ_1p20V_25C    setup     15.939       15.939      +0.000  scan_en to u_store.g_bank[9].staged_q[62]$_DFF_P_/SCE
shift  typ_1p20V_25C    hold      0.132        0.132       +0.000  u_axi.u_core_ready_reset_sync.stage1$_DFF_PN0_/Q to u_axi.u_core_ready_reset_sync.stage2$_DFF_PN0_/D
shift  typ_1p20V_25C    recovery  4.519        4.518       -0.001  rst_n to u_seq.pass_cycles[31]$_DFFE_PP0P_/RESET_B
shift  typ_1p20V_25C    removal   0.331        0.330       -0.001  u_tap_reset_sync.stage2$_DFF_PN0_/Q to u_tap.state[3]$_DFF_PN0_/RESET_B
=====  ===============  ========  ===========  ==========  ======  ====================================================================================================

Power, clocks and the rest
--------------------------

* Power over the update pass, closing run: 39.49 mW (2.0: 39.49 mW),
  clock network 8.50 mW; solve window 41.76 mW and BIST 34.89 mW, as
  release 2.0's.
* ``make check-clocks`` after the ECO passed in every mode and corner.
  aclk's sinks go from 66 to 67; its skew from 5 to 15 ps at the fast
  corner and from 8 to 33 ps at the slow one, the new flop being the
  latest sink; aclk against clk from +0.038 to +0.040 ns fast (10 ps of
  the 0.05 ns match left, 12 ps in 2.0) and from -0.022 to -0.018 ns slow.
* Passed in the closing run on the ECO's netlist and layout: scan shift and
  capture and their bad case, memory BIST and its bad case, the four-state
  reset checks on the RTL and the netlist with their bad cases, floorplan,
  outline, views, ``make check-abstract-r11`` and its bad case, spares with
  the list of taken spares and both bad cases, chip trial and its bad case,
  model table, power table, grid checks, note figures and the power
  breakdown. 45 of 48 project steps passed.
* Failed in the closing run: ``equivalence`` (above), ``signoff`` (goals,
  above) and ``cell-counts``, which read release 2.0's power run, which a
  2.1 run does not make; the step now reads the judged release's final
  netlist and power run, and passed on the closing run's files by hand.
* The lock check was N/A in the closing run, because the clone stood where
  the locked limits are not beside it; ``signoff run --only lock`` on the
  ECO configuration in the working tree passed, 1 of 1.
* ``runs/signoff.csv`` keeps release 2.0's rows: the closing run's figures
  come from a run that failed and a layout that the fix replaced, so they
  are not committed.

Extra DRC rules
---------------

``signoff run signoff/dawsonite_vpc_drc.toml -j 4 --only drc`` with its
own --out, on the ECO's GDS of 0458a75: drc PASS, 3 of 3 items, 2,086 s,
no marker. Density was not checked, since the block carries no fill. Not
run again on 5eb6a89's layout.

Not run
-------

A closing run of 5eb6a89's ECO layout on a clean clone (with the project's
steps and ``--record``), ``make release``, and the renewed
``runs/signoff.csv``. Release 2.1 is not
released: the proof of its netlist against the patched RTL is not decided,
and its closing run has to be repeated with the dont_touch fix.
