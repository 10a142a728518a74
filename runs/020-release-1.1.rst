Release 1.1: the layout ECO on release 1.0
==========================================

Release 1.1 carries the fix of record "AXI reset in test mode, the
functional ECO of release 1.1" into release 1.0's routed layout as an ECO.
The frozen RTL, testbench, constraints and layout scripts of 1.0 are
unchanged, so ``make final`` still builds 1.0's database, and ``make
signoff-10`` still runs 1.0's own sign-off. The ECO is a placement ECO:
1.0 has no spare cells, so the new gates are placed in the rows beside the
changed flops, with every other cell held where it was.

The stage
---------

``make eco-layout`` applies the two patches of ``eco/`` to a copy of the
sources and synthesizes the copy as 1.0's RTL is synthesized. The
equivalence checker then compares that netlist with 1.0's synthesis
netlist. It must differ at the fix's three flop inputs alone
(``request_q``, ``write_ready_q`` and ``read_ready_q`` of the AXI slave),
and did::

  eco compare: verdict NOT-EQUIVALENT, 39831 of 39831 points compared, 3 differ, 0 undecided
  eco compare: PASS, the netlists differ at u_axi.read_ready_q, u_axi.request_q, u_axi.write_ready_q alone

``scripts/eco_cone.py`` takes the logic of those three inputs from the new
netlist, cut at registers and ports. A net of that logic that has a net of
1.0's final netlist with the same structure, or with the same values over
4,096 random patterns of the same leaves, is taken from the layout. The
rest becomes new cells. Two of the new netlist's nets were found in the
layout by their values, and six gates were left to add. A match by values
is not a proof, so the ECO's netlist is proved against the patched RTL
afterwards.

``flow/fix.tcl`` then works on 1.0's final database. It adds the six
gates, moves the three flop inputs to them, and removes the cells that only
the old inputs read: eight, two of them hold buffers. It clears the fill
from a 16 um window around the new cells' start point, legalizes the new
cells with every other cell locked, fills the gaps, and routes again the
20 nets whose pins changed. Last it runs the router's checker and the
antenna check, times the layout on extracted wires, and writes the
database, the netlist and the SPEF. ``make eco-layout`` merges the GDS and
writes the views from that database.

==========================================  ==================
ECO stage (build of commit 00c53d5)         figure
==========================================  ==================
cells added                                 6
cells removed                               8
fill cells cleared and refilled             63
nets routed again by the stage              20
router's checker markers                    0
nets over an antenna rule                   0
setup, slow corner (flow's extraction)      +0.211 ns, as 1.0
hold, fast corner (flow's extraction)       +0.060 ns func, +0.038 ns shift
stage time at ``THREADS=8``                 71 s
==========================================  ==================

The equivalence checker proved the patched RTL equal to its synthesis
netlist (3,567 points) and that netlist equal to the ECO's final netlist
(39,831 points), none open. It compared the ECO's final netlist with 1.0's
(63,899 points), which differ at the three flop inputs alone.

The table gives the stage as it ran on the build folder of commit 00c53d5.
The stage of the closing run, after the fanout fix below, took net21408 in
place of net14782, cleared 59 fill cells and placed 69, and took 35 s; the
other figures of the table were the same.

The first sign-off
------------------

The first whole run was ``scripts/signoff_steps.sh`` (the steps of ``make
signoff``) on the build folder that held release 1.0's layout, built in
this session from the frozen sources, with the working tree of commit
00c53d5 and the next commit's target of 48 rerouted nets. Its sign-off
verdict was SIGNOFF FAIL, with 29 checks passed and one failed::

  FAIL  electrical   19 of 28 items passed, 1490 s
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer14782/Y 9 (at most 8)
  SIGNOFF FAIL dawsonite_vpc-eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The cone had taken net14782, the output of a repair buffer with eight loads,
for one of its nets, and the new gate made nine, over Liberty's fanout
limit. ``scripts/eco_cone.py`` now reuses a net only while it has a load
to spare, counting the loads that the ECO itself adds, and took net21408
(seven loads) for the same function. Every other check passed, among them
frozen (9 of 9, figures 6 added, 8 removed, 0 resized, 0 moved, 39 nets
rerouted), goals (10 of 10), equiv, rtl, slack (setup +0.337 ns, hold
+0.064 ns at the fast corner), clocks, drc, lvs and mutants.

Of the project's steps, all but one passed. The note figures failed
because the notes' test-time table read the scan chain report from the
ECO's build folder, which has no placement stage. The ECO keeps release
1.0's chains, so the table now reads 1.0's report.

On the way
----------

* A second ``make`` call after the clean build of 1.0's layout rebuilt
  every stage. The content stamps of a clean build were taken before their
  inputs existed, so the next call saw them change. Each layout stage now
  builds its inputs before it takes the stamp. The rebuilt stages gave
  stamps equal to the first build's, so release 1.0's layout rebuilds
  byte for byte.
* The first cone walk took a net that two gates share for a loop and
  stopped. It now tells a loop from a shared input.
* The fix first changed ``request_q`` alone, and the ECO was tried with
  that. The testbench then showed the stale answers at phase 0, and the fix
  grew the offer term, so the ECO changes three flop inputs.

The closing run
---------------

``RUN_NAME="release run 1.1 (make signoff on a clean clone of aac6b0e)"
make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean
clone of commit aac6b0e, with ``build/`` a link to an empty folder
(2026-12-21 22:10 to 23:13 UTC). It built release 1.0's layout from the
frozen sources (667 s), checked the ECO configuration's design and bench on
the patched copy (93 s), reproduced the defect on 1.0's RTL (84 s), ran the
ECO stage with its GDS and views (119 s) and the comparison with 1.0's
netlist (10 s), then the sign-off command whole on the ECO's configuration
(1,835 s) beside the power runs over the solve (595 s) and the BIST
(414 s), and the project's checks on the ECO's layout.

Verdict: SIGNOFF PASS, 30 checks passed, and rebuilt, levels, faults and
record not applicable (``--record`` wrote the configuration's 23 figures to
``runs/signoff.csv``). The project's steps: 37 passed, none failed. The
sign-off command's output, shortened, is
``runs/excerpts/release-1.1-closing-signoff.txt``.

Before and after. "Before" is release 1.0's layout: its figures are the
record "Release 1.0", and its worst path of each mode and corner comes from
the sign-off command's slack check alone (``signoff run
signoff/dawsonite_vpc.toml --only slack``) on the 1.0 layout that the
closing run built, which repeated 1.0's setup and hold figures. "After" is
the closing run's sign-off on the ECO's layout.

==========================================  ====================  ====================
figure                                      1.0                   1.1 (closing run)
==========================================  ====================  ====================
cells added, removed, resized, moved        --                    6, 8, 0, 0
nets rerouted (frozen check)                --                    32 (at most 48)
placed cells, cell area                     97,812, 1,572,751     97,810, 1,572,746
                                            um2                   um2
logic cells without buffers and ties        69,587                69,515
router's checker (routing rules)            0                     0
DRC, kit's main rules                       0                     0
antenna                                     0 nets                0 nets
power, update pass (typical)                68.36 mW              68.37 mW
static drop at the update pass's power      0.56% VDD, 0.61% VSS  0.56% VDD, 0.61% VSS
drop at 1.25 times the solve's power        0.74% VDD, 0.81% VSS  0.74% VDD, 0.81% VSS
worst share of the 70% current limit        56% (VSS TopVia1 at   56% (VSS TopVia1 at
                                            south W/2, solve)     south W/2, solve)
clock skew, port skew, clock slew           0.435 ns, 0.308 ns,   0.436 ns, 0.308 ns,
                                            67 ps                 67 ps
aclk minus clk, slow / fast (limit 0.05)    +0.037 / -0.039 ns    +0.041 / -0.038 ns
==========================================  ====================  ====================

No clock cell or clock wire changed: of the 32 nets whose wiring differs
between the two layouts (the frozen check's count; a one-off comparison of the two DEFs' routed
nets, not kept as a script, found the same 32), none is a clock net. aclk arrives 4 ps
later at the slow corner all the same, at every one of its 66 registers.
The flow's extraction gives aclk's port net and the nets of its tree near
the south ports more capacitance in 1.1 (the port net 45.6 to 46.5 fF,
``clknet_0__000661_`` 52.0 to 53.3 fF, ``clknet_leaf_3__000661_`` 6.6 to
8.5 fF). The ECO's new and rerouted wires lie in the same south region,
and their coupling is taken as the cause; the wires' positions were not
compared net by net. The margin to
the specification's 0.05 ns is 9 ps at the slow corner and 12 ps at the
fast one.

The drop and current figures of 1.1 are the grid check's at 1.25 times each
window's power (the grid check that ``make eco-check-note-figures`` runs, in the
notes' tables) and the
sign-off ir check's at the update pass's own power.

Worst setup and hold path of each mode and corner, from the slack check's
items (start to end; slack in ns). The ECO changed no worst path. Hold
moved by 0.2 ps at most, on the TAP reset synchronizer, and the output
setup at ``tdo`` by 1.3 ps, though the ECO touched neither; the cause was
not traced.

=====  ======  =====  ==============================  ===========  ===========
mode   corner  check  worst path                      1.0          1.1
=====  ======  =====  ==============================  ===========  ===========
func   slow    setup  coef_tready to                  +0.33708     +0.33708
                      u_stream_out.main_data[72]/D
func   slow    hold   u_tap_reset_sync.stage1/Q to    +0.2193      +0.21909
                      stage2/D
func   typ     setup  as at slow                      +2.2404      +2.2404
func   typ     hold   as at slow                      +0.12092     +0.1208
func   fast    setup  as at slow                      +3.3137      +3.3137
func   fast    hold   as at slow                      +0.063521    +0.063453
mbist  slow    setup  as in func                      +0.33708     +0.33708
mbist  slow    hold   as in func                      +0.2193      +0.21909
mbist  typ     setup  as in func                      +2.2404      +2.2404
mbist  typ     hold   as in func                      +0.12092     +0.1208
mbist  fast    setup  as in func                      +3.3137      +3.3137
mbist  fast    hold   as in func                      +0.063521    +0.063453
shift  slow    setup  scan_en to                      +13.629      +13.629
                      u_store.staged[6][31]/SCE
shift  slow    hold   u_tap_reset_sync.stage1/Q to    +0.2193      +0.21909
                      stage2/D
shift  typ     setup  u_tap.state[3]/Q to             +16.938      +16.937
                      u_tap.tdo_q/D
shift  typ     hold   as at slow                      +0.12092     +0.1208
shift  fast    setup  as at typ                       +17.665      +17.665
shift  fast    hold   as at slow                      +0.063521    +0.063453
=====  ======  =====  ==============================  ===========  ===========

The report's setup figure for shift is the worse of the setup item and
the output setup item, whose worst path in shift is ``u_tap.tdo_q`` to
``tdo`` at every corner: +2.4134 ns in 1.0 and +2.4147 ns in 1.1 at the
slow corner. That is the README's shift figure.

Release 1.0's own sign-off after the changes
--------------------------------------------

``make signoff-10 THREADS=4 SIGNOFF_JOBS=3`` on a clean clone of commit
a5ec13d, with ``build/`` a link to an empty folder (2026-12-21 23:15 to
2026-12-22 00:04 UTC, beside the release run of 1.1). It runs release 1.0's
sign-off configuration and the project's steps on 1.0's layout, rebuilt
from the frozen sources. Verdict: SIGNOFF PASS, 30 checks passed, and the
record check passed 25 of 25 items, so every committed figure of release
1.0 repeated within its 2%. The project's steps: 30 passed, none failed.
The run left the checkout unchanged. Its final DEF and netlist have the same
SHA-256 as those of the closing run of 1.1, which built 1.0's layout at
``THREADS=8``.

The release run
---------------

The first ``make release THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of
commit a5ec13d from 2026-12-21 23:15 UTC, beside release 1.0's sign-off
above and, later, a CI check. At 23:48, 838 s into the sign-off command,
the kernel's out-of-memory killer stopped one of the command's processes
(13 GB resident), while both sign-off runs and their power runs shared the
machine's 47 GB. Every check that had ended by then had passed (18 of them,
frozen, electrical and slack among them), but the run has no verdict, and
the steps that read its report failed (power table, grid, note figures):
33 of 37 steps passed. It is not a release run. Two whole sign-off runs do
not fit in this machine's memory at once.

The release run of 1.1 is ``RUN_NAME="release 1.1" make release THREADS=8
SIGNOFF_JOBS=8`` on a clean clone of commit ce57aeb, with ``build/`` a link
to an empty folder and nothing else running (2026-12-22 00:27 to 01:22
UTC). Its peak memory in use was 27.6 GB, sampled every 30 s.

Verdict: SIGNOFF PASS with the release bars on the ECO's configuration, 31
checks passed, and rebuilt, levels and faults not applicable. The record
check passed 25 of 25 items: every figure that the closing run wrote to
``runs/signoff.csv`` repeated within its 2%. The project's steps: 37
passed, none failed, and the checkout was left unchanged. The ECO's final
DEF has the same SHA-256 as the closing run's, and of the 141 figures in
the sign-off report only the RTL simulation's run time differs (11.3 s
against 12.4 s), so every figure of the closing run above stands for the
release. The sign-off command's output, shortened, is
``runs/excerpts/release-1.1-signoff.txt``. The notes' generated tables were
renewed from this run's build folder by ``make note-docs``; only their run
label changed.

==============  =======  ======  =============================================
step            result   time    what it showed
==============  =======  ======  =============================================
layout          passed   754 s   release 1.0's layout, GDS and views
eco-design      passed   107 s   ECO configuration's lock, design and bench
                                 checks on the patched copy
eco-repro       passed   95 s    the directed AXI reset case fails on 1.0's RTL
eco-layout      passed   135 s   the ECO stage, its GDS, picture and views
eco-compare     passed   11 s    the final netlist differs from 1.0's at the
                                 fix's three flop inputs alone
signoff         passed   1694 s  SIGNOFF PASS with the release bars
solve           passed   571 s   power and drop over the solve
bist-power      passed   392 s   power over the first BIST
scan            passed   17 s    every chain shifts; capture matches
scan-bad        passed   25 s    a bypassed flop fails the shift and a wrong
                                 bit the capture
bist            passed   15 s    BIST passes on all ten macros
bist-bad        passed   15 s    a stuck read bit sets one macro's flag alone
reset-x         passed   1 s     no control output unknown after reset
reset-x-bad     passed   2 s     the run without reset fails
floorplan       passed   11 s    floorplan and chain rule on the ECO's layout
chains-bad      passed   4 s     16 flops on no chain fail the balance rule
clocks          passed   11 s    aclk matched to clk at both corners; macros
                                 no later than their registers
clocks-bad      passed   7 s     a macro clocked late fails
outline         passed   14 s    no shape in the notch
outline-bad     passed   4 s     every bad case fails
equivalence     passed   59 s    patched RTL to its synthesis and that to the
                                 ECO's final netlist, none open
equiv-bad       passed   46 s    a changed netlist is not equivalent
undecided-bad   passed   4 s     an undecided point fails the step
mutant-proof    passed   23 s    the surviving mutants proved equivalent on
                                 their units
mutant-bad      passed   16 s    each proof fails on its bad case
views           passed   2 s     LEF abstract against the final DEF
views-bad       passed   5 s     every bad abstract and SDC fails
compare-bad     passed   2 s     the ECO comparison fails on a bad netlist
chip-trial      passed   1 s     1.1's abstract routes clean in a trial chip
chip-trial-bad  passed   1 s     every bad abstract fails the trial
model-table     passed   8 s     no model more than 20 ps from the block
power-table     passed   2 s     update 68.37, solve 72.76, BIST 61.78 mW
power-bad       passed   2 s     a folder without a report fails
grid            passed   22 s    1.25 times the update pass
grid-solve      passed   22 s    1.25 times the solve
grid-bad        passed   4 s     every bad case fails for its own reason
note-figures    passed   28 s    note tables and IR maps from this run
==============  =======  ======  =============================================

What it did not check, as in release 1.0: the drc check ran the kit's main
rules only and no density rule, since the layout carries no metal fill, and
sign-off's mutants check counts the two survivors that the open prover
proves equivalent as survivors. The README lists the open items.
