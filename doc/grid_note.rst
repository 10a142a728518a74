Dawsonite-VPC grid note
=======================

This note gives what you need to feed the block's power grid from the chip:
the taps, the current that each tap carries, the static drop over the block
and the current density in its straps and vias. The limits are the
specification's (section "Power grid"). Every figure below names the run
that made it. The figures of the section "Routed layout" come from the
fourth release run (``make signoff`` on commit 5c2ea6d): the sign-off command's
power and static solution of the routed layout at the typical corner,
judged by the project's grid check. The section "Estimates" keeps the
earlier figures on a clock-tree layout for comparison.

Grid
----

The grid of each net has Metal1 followpin rails (0.44 um), horizontal Metal5 straps
(3 um, one VDD and one VSS strap in every 30.24 um, each over a rail of its
own net) and vertical TopMetal1 straps (6 um, one of each net in every
60 um). Each TopMetal1 strap reaches the Metal1 rails through via stacks and
the Metal5 straps through TopVia1 arrays. Over the macros the Metal5 straps
cross the macros' Metal4 supply pins and join them with Via4 arrays. The
Metal5 straps take 19.8% of the layer. TopMetal1 is widened to 20 um for
120 um at each tap, and to 14 um within 200 um of the notch's inner corner.

Each rail enters at five TopMetal1 pins of 20 x 20 um. On the outline of
3313.92 x 2207.52 um of the estimates below, their centres are:

=====  ============  ============  ============  ============  ============
net    south W/6     south W/2     south 5W/6    west H/4      west 3H/4
=====  ============  ============  ============  ============  ============
VDD    550.0, 10.0   1630.0, 10.0  2770.0, 10.0  10.0, 551.9   10.0, 1655.6
VSS    580.0, 10.0   1660.0, 10.0  2740.0, 10.0  40.0, 551.9   40.0, 1655.6
=====  ============  ============  ============  ============  ============

The outline follows the synthesized cell area, so the pins move with it. The
flow writes their positions to ``pdn/dawsonite_vpc.rpt`` in its build folder,
and the LEF abstract gives the final ones.

Limits
------

Peak power is the sustained update pass. The grid is judged at 1.25 times
that power, and also at 1.25 times the power of the busiest phase (a group's
solve). At that power the drop on each rail must stay within 2% of the
supply (24 mV at the typical 1.2 V), and the current in every strap and via
must stay under 70% of the technology LEF's ``DCCURRENTDENSITY``. The LEF
gives one average value a layer, and the check reads a cut layer's value as
a current a cut, as the specification's table does:

============  ===============  ====================
layer         70% of the LEF   unit
============  ===============  ====================
Metal1        0.7              mA/um of width
Metal5        1.4              mA/um of width
TopMetal1     10.5             mA/um of width
Via1 to Via4  0.28             mA a cut
TopVia1       0.98             mA a cut
============  ===============  ====================

Power windows
-------------

The power comes from the testbench's simulation of the netlist, over a
window of one run:

==============  ===================  ==========================================
window          run                  from and to
==============  ===================  ==========================================
update pass     ``test=workload``    ``update_start_ns`` to ``update_end_ns``
busiest phase   ``test=workload``    ``solve_start_ns`` to ``solve_end_ns``
BIST            ``test=bist``        ``bist_start_ns`` to ``bist_end_ns``
==============  ===================  ==========================================

The update pass is the window that the sign-off configuration uses. The
testbench now prints the bounds of the other two windows as figures:
``solve_start_ns`` and ``solve_end_ns`` bound the solve of group 128 in the
update pass, and ``bist_start_ns`` and ``bist_end_ns`` the first BIST of
the ``test=bist`` run (``make signoff-solve`` and ``make signoff-bist``).
The estimates below used the earlier hand-placed windows of the table.

Routed layout
-------------

Release run 4, typical corner, the sign-off command's static solution of
each rail fed over its five TopMetal1 tap pins, scaled by the grid check to
1.25 times each window's power:

==============  ==========  ===========  ===============================
window          power       1.25 times   worst drop at 1.25 times
==============  ==========  ===========  ===============================
update pass     68.37 mW    85.46 mW     VDD 8.37 mV, VSS 9.21 mV (0.77%)
busiest phase   72.76 mW    90.95 mW     VDD 8.91 mV, VSS 9.80 mV (0.82%)
BIST            61.78 mW    77.23 mW     not solved on its own
==============  ==========  ===========  ===============================

At the update pass's own power the sign-off command measured 0.56% on VDD
(6.7 mV) and 0.61% on VSS (7.4 mV), against its 1.6%, in the reciprocal
unit beside the hub. The solve draws 6.4% more than the whole update pass
and BIST 9.6% less. The clock tree takes 19.5 mW of the update pass. BIST's
macro power (22.9 mW) does not outweigh the logic that rests while no pass
runs. The BIST window was not solved on its own: its current lies nearer
the macro pairs, so the scaled update-pass solution does not stand for it.

Tap currents at 1.25 times each window's power:

=============  =====  ==========  ==========  ==========  ==========  ==========  ========
window         net    south W/6   south W/2   south 5W/6  west H/4    west 3H/4   together
=============  =====  ==========  ==========  ==========  ==========  ==========  ========
update pass    VDD    11.06 mA    16.32 mA    12.33 mA    11.76 mA    19.74 mA    71.22 mA
update pass    VSS    10.26 mA    15.53 mA    12.56 mA    12.35 mA    20.52 mA    71.21 mA
busiest phase  VDD    11.78 mA    17.37 mA    13.12 mA    12.52 mA    21.01 mA    75.79 mA
busiest phase  VSS    10.92 mA    16.52 mA    13.37 mA    13.14 mA    21.84 mA    75.79 mA
=============  =====  ==========  ==========  ==========  ==========  ==========  ========

The taps are at (550, 10), (1630, 10), (2650, 10), (10, 534.9) and
(10, 1604.6) um for VDD and 30 um beside them for VSS, on the outline of
3,208.32 x 2,139.48 um. The west tap at 3H/4 carries the most, as the
northwest arm's logic lies furthest from the south taps.

Worst current density at 1.25 times each window's power, as a share of the
70% limit:

============  ================  ================
layer         update pass       busiest phase
============  ================  ================
Metal1        0.339 mA/um 48%   0.361 mA/um 52%
Metal5        0.555 mA/um 40%   0.591 mA/um 42%
TopMetal1     1.279 mA/um 12%   1.361 mA/um 13%
Via1 to Via4  0.051 mA/cut 18%  0.054 mA/cut 19%
TopVia1       0.516 mA/cut 53%  0.549 mA/cut 56%
============  ================  ================

The grid check judged every item of the solution: it ties each of the
solver's vias to the DEF's cut array that the metal of both its nodes
reaches, up to 4.7 um away for TopVia1, and reads the cells' own supply
pins from the cell LEF.

The drop maps show the worst drop in each square at 1.25 times the update
pass's power, VDD first, from dark blue (no drop) to red (24 mV), with
grey squares holding no cell pin and black squares the taps.

.. image:: grid_drop_vdd.png

.. image:: grid_drop_vss.png

Estimates
---------

The estimates below were made by ``make grid-estimate`` on the layout that
``make cts`` built from the synthesized netlist, with rail via stacks of four
cut columns. The activity is that of the sign-off command's simulation of
the placed netlist, over each window. Power is at the typical corner, as in
sign-off, with wires estimated from the placement. Extracted wires of the
routed layout will change these figures.

==============  ==========  ===========  ===============================
window          power       1.25 times   worst drop at 1.25 times
==============  ==========  ===========  ===============================
update pass     58.0 mW     72.5 mW      VDD 10.7 mV, VSS 11.0 mV (0.92%)
busiest phase   58.8 mW     73.5 mW      VDD 10.9 mV, VSS 11.1 mV (0.93%)
BIST            61.4 mW     76.8 mW      VDD 8.9 mV, VSS 9.1 mV (0.76%)
==============  ==========  ===========  ===============================

The solve draws only 1.4% more than the whole update pass, because the clock
tree and the flops draw 44 mW of the 58 mW in every phase. BIST draws the
most. The macros take 22.7 mW in BIST, one pair at a time, more than the
logic saves while no pass runs, so BIST is 6% above the update pass. Its
current lies nearer the macro pairs and the taps, so its drop is lower.

Tap currents at 1.25 times each window's power:

=============  =====  ==========  ==========  ==========  ==========  ==========  ========
window         net    south W/6   south W/2   south 5W/6  west H/4    west 3H/4   together
=============  =====  ==========  ==========  ==========  ==========  ==========  ========
update pass    VDD    11.76 mA    20.65 mA    12.68 mA    7.27 mA     8.04 mA     60.40 mA
update pass    VSS    11.83 mA    19.98 mA    12.74 mA    7.59 mA     8.25 mA     60.40 mA
busiest phase  VDD    11.96 mA    20.99 mA    12.87 mA    7.31 mA     8.12 mA     61.26 mA
busiest phase  VSS    12.04 mA    20.32 mA    12.94 mA    7.62 mA     8.34 mA     61.25 mA
BIST           VDD    11.77 mA    16.87 mA    16.63 mA    8.41 mA     10.32 mA    64.00 mA
BIST           VSS    11.63 mA    16.30 mA    16.62 mA    8.76 mA     10.69 mA    64.00 mA
=============  =====  ==========  ==========  ==========  ==========  ==========  ========

The taps together carry the block's whole current (72.5 mW at 1.2 V is
60.42 mA), and in a pass the middle south tap carries a third of it.

Worst current density at 1.25 times each window's power, over both rails,
as a share of the 70% limit:

============  ================  ================  ================  ===================================
layer         update pass       busiest phase     BIST              where (update pass)
============  ================  ================  ================  ===================================
Metal1        0.184 mA/um 26%   0.187 mA/um 27%   0.147 mA/um 21%   rail beside the middle south tap
Metal5        0.442 mA/um 32%   0.450 mA/um 32%   0.536 mA/um 38%   strap along the south edge, next
                                                                    to the east south tap
TopMetal1     1.578 mA/um 15%   1.603 mA/um 15%   1.287 mA/um 12%   strap just above its widened part
                                                                    at the middle south tap
Via1 to Via4  0.039 mA/cut 14%  0.040 mA/cut 14%  0.032 mA/cut 11%  rail stacks under the middle
                                                                    south tap
TopVia1       0.593 mA/cut 60%  0.603 mA/cut 62%  0.483 mA/cut 49%  rail stacks under the middle
                                                                    south tap
============  ================  ================  ================  ===================================

The highest share is at the TopVia1 cuts next to the middle south tap. Over
the standard cells each Metal5 strap lies on a rail, and where it crosses a
TopMetal1 strap the two are joined by the TopVia1 array of the rail's via
stack, four cuts at each crossing. Those cuts, and not the straps, set how far the power can grow.

The estimate's drop maps (each 22 um square's worst drop, dark blue no
drop to red 24 mV, grey squares without a cell pin, black squares the
taps) put the largest drop at the east edge of the northwest arm, beside
the notch; the routed layout's maps above replace them.

Running the checks
------------------

The sign-off command computes the power and the static drop on the routed
layout and writes each rail's solution to ``ir/VDD.current.csv``,
``ir/VSS.current.csv`` and the ``.voltage.csv`` files of its out folder. It
judges the drop at the update pass's own power against 1.6%, and leaves
current density to the project. ``checks/grid_check.py`` reads that folder,
scales every current and drop to 1.25 times the power of the window, and
judges every wire piece, every via and each rail's worst drop. It prints the
worst items of each layer and the current of each tap, and draws the drop
maps. It fails on any item over its limit, on a rail without five taps, on a
missing file and on a line that it cannot read.

The static solution is linear in the sink currents, so scaling every current
and drop by one ratio is exact for a fixed grid when every sink scales by
that ratio. A window whose current lies elsewhere on the die (the solve draws
in the hub, BIST at one macro pair) needs its own solution, so run the sign-off
command over that window and judge its folder at 1.25 times its own power.

==========================================================================  ========================================
command                                                                     what it does
==========================================================================  ========================================
``make grid-check``                                                         judges ``build/signoff/dawsonite_vpc``
                                                                            at 1.25 times its own power
``make grid-check GRID_OUT=DIR``                                            judges another sign-off out folder
``make grid-check GRID_WINDOW=DIR``                                         scales the solution to 1.25 times the
                                                                            power of DIR's window
``make grid-estimate GRID_ESTIMATE_DEF=DEF GRID_ESTIMATE_ACTIVITY=FILE``    solves a placed or clock-tree layout
                                                                            with a sign-off run's activity, then
                                                                            judges it
``make grid-check-fails``                                                   runs the cases of ``tests/cases/grid``
==========================================================================  ========================================

``make grid-check-fails`` passes when the good case passes and each bad input
fails for its own reason: a Metal5 piece over its limit, the good case at 20
times its power, a cut line, a missing folder and a missing DEF.

A layout without its clock tree gives a false hot spot. Until the tree is
built, each clock net is driven by its root multiplexer at the middle of the
south edge, so the estimate puts the clock nets' switching power on those
two cells. On the placed layout this reads 5.8 mA/um in the Metal1 rail
under them and a drop of 3.4% at 1.25 times the power, which the clock tree
removes. Estimate on a
layout with its clock tree.

Open items
----------

The sign-off command refuses a layout without routing. On the placed layout,
``signoff run --only power,ir`` ends both checks with "extraction found no
routed net". The figures above therefore rest on the estimate, and the
routed layout must be judged again with ``make grid-check`` over the three
windows. The solve and BIST windows wait for the testbench to print their
bounds.
