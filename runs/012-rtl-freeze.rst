RTL changes from the release runs, and the frozen RTL
=====================================================

Release run 2 left two sign-off checks open, and both called for RTL
changes. The changes are in commit e0fb959, and the RTL is frozen there.

BIST pin flops and the core reset
---------------------------------

The crossings check failed reset/rst_n in mode mbist:

::

   rst_n to u_store.u_mbist.pair_access[0]: stage 1 of 2
   (u_store.u_mbist.pair_access[0]) must feed one flip-flop of its own clock
   and nothing else, and feeds u_store.compare_stage1[0],
   u_store.u_mbist.pair_enable[0], u_store.u_sram_0.u_macro.A_BIST_MEN and
   1 more ... and 1481 more

The BIST pin flops (``pair_enable``, ``pair_access``, ``write``, ``read``,
``address`` and the two data bits) had a synchronous clear on the core
reset, which asserts asynchronously, so the check took each of them as the
first stage of a synchronizer. In mode func the pins are held by case
analysis, which is why only mbist failed. The clear was redundant for all
but ``pair_enable``: the controller's state machine is reset asynchronously
to IDLE, and at IDLE the next-state logic already gives every pin its
cleared value at the next edge. ``pair_enable`` needed the clear only to
stay up one cycle after the last ``A_BIST_MEN``. It now takes
``pair_access`` into its next-state logic, which has the same effect in a
reset and no effect in a march, since from MARCH the state only goes on to
MARCH or FALL with the same pair.

The factor store's unit test now checks the two pins' order one and two
cycles after a core reset in mid-march. With the ``pair_access`` term taken
out of the next-state logic it fails, and so does the assertion on the
macro's rule.

Arrays with a clock gate a row
------------------------------

The rtl check's reader turned the 19 arrays whose rows are each written
under their own clock gate into memories with several write clocks, and
stopped. Each row is now a register in its generate block, and the array is
a net that the rows drive. Synthesis gives the same 73,442 cells and
2,676,509 um2 as before; only register names change.

Trial runs
----------

Each ran on a placed layout of the changed RTL (``make place THREADS=8``),
with its DEF given to the sign-off command as the final one.

==========================  ===============================================
run                         result
==========================  ===============================================
crossings                   13 of 14 items passed; the one failure says
                            that nothing fails under the pending row, which
                            was then removed
rtl                         7 of 7 passed in 1,366 s; 1,404 of 39,391
                            compare points rest on random cycles
bench, coverage, mutants    14 of 14 bench runs; 98.93% of lines, 97.80% of
                            branches; mutants 29 of 30 (all) and 19 of 20
                            (control), with 4 and 2 proved equivalent
equivalence checker         placed netlist equivalent, 26 s
==========================  ===============================================

Before the change the mutant run caught 26 of 30 and 17 of 20, at the bars'
edge, and could not try survivors in the gated arrays for equivalence. The
mutant sets differ between the two RTL versions, so the rise is not a
measure of a better bench.

Grid check
----------

The project's grid check failed on 8,017 items of each release run's
solution. The solver ties a Metal1-Metal2 via to mesh nodes up to 2.1 um
along the rail from the DEF's cut array, splits one TopVia1 array between
two strap nodes 5 um either side of it, and meshes the cells' own supply
pins, which reach up to 1.31 um into a cell. The check now reads the supply
pins from the cell LEF and judges a via whenever both its nodes lie on supply
metal that reaches a DEF array. On release run 2's solution every item is
judged and the check passes; a new bad case, a TopVia1 where the DEF has
none, fails.

Release run 3
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
559baa2, which holds the changed RTL (2026-12-21 04:29 UTC). The layout
took 2,556 s. The detailed route and every ECO round left one marker, a
Via2 of net ``_034782_`` 0.2 um from the notch's routing blockage. Since the
router repairs antennas only at the end of a route with no marker left, the
final layout kept 1,114 nets over an antenna rule (1,047 in release run 2's
routed design, which its ECO repaired).

The sign-off command gave SIGNOFF FAIL, 26 checks passed:

::

   PASS  crossings    13 of 13 items passed, 763 s
   FAIL  electrical   25 of 28 items passed, 1302 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst
           u_seq.u_pivot.g_d_entry[0].u_d_gate.u_icg/SCE 2.812 ns (at most 2.507)
   FAIL  antenna      0 of 1 items passed, 475 s
           fail nets: 1085 nets break an antenna rule
   FAIL  routing      5 of 6 items passed, 2928 s
           fail rules/Cut_Spacing/Via2: 1 ... _034782_ and obstruction ... at
           1604.577 1070.142 um
   PASS  rtl          7 of 7 items passed, 4143 s

Crossings and rtl, the two checks that release run 2 left open, passed. The
project's own checks did not run: the run was stopped after the sign-off
command, to give the machine to the next run.

Causes and fixes
----------------

The routing marker showed a fault in the floorplan. The notch's routing
blockage stood 0.5 um back from the notch's inner edges, so that the
coefficient pins could touch the edges, and the router used that strip: a
probe of the routed DEF found 77 route pieces on 15 nets reaching up to
0.345 um into the notch, and release run 2 had 63. The Metal5 straps ended
0.26 um inside it, and half of the Metal1 rail along its south edge lay in
it. The strip is now blocked on every layer, with a window at each pin on
the pin's own layer, 0.5 um wider than the pin on each side, which leaves
no room for another net's wire. The grid then stops short of the edges.
The row under the notch now ends at the notch's west edge too, since its
rail cut back to the edge would leave the row's cells east of it with no
supply. A new project check, ``make check-outline``, reads the final DEF
and fails on any cell, pin, wire or via in the notch: it fails on release
run 2's layout (119 shapes) and on eight bad cases.

The ECO stage now repairs antennas itself whenever any are left after its
rounds. On release run 3's ECO database this took the count from 1,114 to
1 in 45 s.

The slew fault was the flow's. Case analysis holds test_mode, scan_en,
scan_in and the BIST pair outputs in every mode, so the flow's timer gave
their nets no slew from the driver: 0.70 ns at the two clock gates' test
enables, where sign-off reads 2.81 ns. With the holds lifted, the flow reads
2.55 ns there, and repair_design brings it to 1.49 ns. The ECO stage now
lifts the holds for one repair of slew and load and routes the result.

A trial layout with the strip closed (before the row change) routed with no
marker and no antenna violation. A run on commit d20a28b was stopped at its
ECO stage, when the slew fault was found, and gave no results.

Release run 4
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
5c2ea6d (2026-12-21 06:06 to 08:19 UTC). The layout took 1,854 s. The
detailed route ended with no violation and no antenna violation, the ECO's
repair of the held nets took 694 s, and its checker named no net. The
sign-off command gave SIGNOFF PASS, 29 checks passed, in 4,052 s; the
shortened output is ``runs/excerpts/release4-signoff.txt`` and the figures
are in ``runs/signoff.csv``.

==================  =====================  ======================
figure              release run 3          release run 4
==================  =====================  ======================
verdict             SIGNOFF FAIL           SIGNOFF PASS
setup slack         +0.331 ns              +0.334 ns
hold slack (fast)   +0.069 ns              +0.064 ns
worst slew          2.812 ns (over)        within every limit
antenna             1,085 nets over        passed
router violations   1                      0
cell area           1,568,700 um2          1,572,747 um2
power (update)      66.36 mW               68.37 mW
==================  =====================  ======================

The project's checks: 19 steps passed and one failed. The clock check failed
at both corners: aclk arrives 0.074 ns before clk at the fast corner and
0.053 ns at the slow one, against 0.05 ns. The grid check passed at 1.25
times the update pass's and the solve's power (worst TopVia1 56.0% and
Metal1 51.5% of the 70% limit, drop 0.82%), and the outline check found no
shape in the notch. Release run 2's grid check had failed on 8,017 items
that it could not match; none is left.

Not done: the two surviving mutants (``u_axi.u_axi_alive_reset_sync``'s
first stage without a reset, and ``ack_q`` held at 0 in ``can_offer``) have
no test that kills them. A bench check on the synchronizer's two stages was
tried after the run; the sign-off design check refused it (``bench/inside:
3 places where the bench reaches inside the design``), and it was taken out.
The README gives the reasoning by which neither mutant changes the ports
under the specified clocks; it is not a proof. The clock check's miss is
listed in ``signoff/pending``.
