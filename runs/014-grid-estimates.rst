Grid estimates before routing
=============================

Before the layout could be routed, the grid was judged on an estimate.
``make grid-estimate`` solved the clock-tree layout that ``make cts`` built
from the synthesized netlist, on the earlier outline of 3,313.92 x
2,207.52 um, with rail via stacks of four cut columns. The activity was that
of the sign-off command's simulation of the placed netlist over each window,
and power was at the typical corner with wires estimated from the placement.
The routed layout's figures in the grid note replace these.

Results
-------

==============  ==========  ===========  ===============================
window          power       1.25 times   worst drop at 1.25 times
==============  ==========  ===========  ===============================
update pass     58.0 mW     72.5 mW      VDD 10.7 mV, VSS 11.0 mV (0.92%)
busiest phase   58.8 mW     73.5 mW      VDD 10.9 mV, VSS 11.1 mV (0.93%)
BIST            61.4 mW     76.8 mW      VDD 8.9 mV, VSS 9.1 mV (0.76%)
==============  ==========  ===========  ===============================

The solve drew only 1.4% more than the whole update pass, because the clock
tree and the flops drew 44 mW of the 58 mW in every phase. The macros took
22.7 mW in BIST, one pair at a time, more than the logic saves while no
pass runs, so BIST was 6% above the update pass. Its current lay nearer the
macro pairs and the taps, so its drop was lower.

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

Worst current density over both rails, as a share of 70% of the LEF limit:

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

The highest share was at the TopVia1 cuts next to the middle south tap.
Over the standard cells each Metal5 strap lies on a rail, and where it
crosses a TopMetal1 strap the two are joined by the TopVia1 array of the
rail's via stack, four cuts at each crossing. Those cuts, and not the
straps, set how far the power can grow, and the routed layout confirms it
(TopVia1 at the south tap at W/2 is the highest share there too).

The estimate's drop maps put the largest drop at the east edge of the
northwest arm, beside the notch, where the routed layout's drop is also
worst.

What the estimate got wrong
---------------------------

A layout without its clock tree gives a false hot spot. Until the tree is
built, each clock net is driven by its root multiplexer at the middle of the
south edge, so the estimate puts the clock nets' switching power on those
two cells. On the placed layout this read 5.8 mA/um in the Metal1 rail
under them and a drop of 3.4% at 1.25 times the power, which the clock tree
removed. Estimates were therefore made on the clock-tree layout only.

The estimate's power was 15% below the routed layout's (58.0 mW against
68.4 mW for the update pass), since extracted wires add switching power.
The west taps carried far less in the estimate (7 to 8 mA against 12 to
21 mA routed, on a different outline), and the cause was not looked into.
The sign-off command refuses a layout without
routing ("extraction found no routed net"), so no sign-off figure exists
for the estimate.
