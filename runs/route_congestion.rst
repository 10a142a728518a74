Global routing congestion at LANES=3
====================================

The first layout runs past placement took the synthesized netlist of
LANES=3 (91,150 cells, 1.354 mm2 of standard cells, ten SRAMs) through the
clock tree to global routing. Global routing stopped with overflow on every
run, so no run reached detailed routing, and no GDS was made from them.

Stage figures
-------------

Setup and hold are the worst slack over the func, mbist and shift modes,
on estimated wires at the slow corner (setup) and at both corners (hold).
Overflow is the sum over all gcell edges of the tracks used beyond the
capacity, read from the global router's congestion report.

=======================  ======  =========  =========  ==========  ==========  ==========
run                      stage   setup WNS  setup TNS  hold slow   hold fast   overflow
=======================  ======  =========  =========  ==========  ==========  ==========
first, 70 um channels    place   +0.923     0          --          --          --
first, 70 um channels    cts     +0.428     0          --          +0.038      --
first, 70 um channels    groute  --         --         --          --          15% of die
run4, 120 um channels    place   +1.327     0          --          --          --
run4, 120 um channels    cts     +1.140     0          +0.147      +0.030      --
run4, 120 um channels    groute  --         --         --          --          1,811
=======================  ======  =========  =========  ==========  ==========  ==========

The hold figures after the tree include a further 0.1 ns at the SRAM clock
pins, which the flow adds to the SDC's 50 ps. The place stage took 106 s and
the clock tree stage 203 s on four threads.

Diagnosis
---------

The first global route reported 15% of the die above 115% of its tracks, up
to 602% over the channel of pair B. Two causes were found.

* The five macro channels of 70 um carry each pair's read, write, address
  and BIST nets out through one mouth. Their horizontal tracks ran out
  inside the channels and at the mouths, on every run with 70 um.
* Every net between the northwest arm and the rest of the L crosses the
  arm's lower edge east of pairs B and C. The router counts about 3,100
  vertical tracks there (Metal2 and Metal4 over 873 um), and run4 needed
  3,157. The hub at the notch's inner corner lies just below that edge,
  and the placer spread it into the arm: the working buffer drove 734 of
  the crossing nets, the lanes 468 and the pivot unit 220.

Trials
------

Each trial placed the netlist without a clock tree and routed it globally
with congestion allowed. Overflow after the clock tree came out higher than
in the trial (486 against 1,811 for the same settings).

===========================================================  ========
settings                                                      overflow
===========================================================  ========
70 um, density 0.45, layer reserve 0.1                         30,875
120 um, density 0.45, layer reserve 0.1                        44,524
70 um, density 0.40, channel interior 25%                      22,967
70 um, density 0.50, channel interior 25%                      17,177
70 um, density 0.55, channel interior 15%                      14,430
same, no layer reserve on Metal2 to Metal5                      4,517
100 um, density 0.55, channel interior 15%, no reserve          2,442
same, mouths kept free over 80 um                               1,555
120 um, same                                                      486
140 um, same                                                    1,389
120 um, arm limited to 30% density                             33,717
120 um, arm a region for the store registers of pairs B and C   2,061
===========================================================  ========

Widening the channels to 120 um, holding their interior to 15% density,
keeping 80 um mouths free of cells and giving global routing every track
took the overflow from about 31,000 to about 500 in trials. At 140 um pair
B comes down to the arm's lower edge and the overflow rises again. Holding
the arm to a low density pushed the logic into the channels. Making the arm
a region for the store registers of pairs B and C cleared the arm's lower
edge, and left the overflow at the channel mouths of pairs B, D and E.

What was not run
----------------

Detailed routing, antenna repair on routed wires, extraction, the GDS
merge, the hand-off views on a routed layout and the sign-off command's
layout checks were not run, because global routing never ended without
overflow. The channel width of 120 um differs from the specification's
70 um.
