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
run6, narrow rail vias   place   +1.139     0          --          --          --
run6, narrow rail vias   cts     +1.123     0          +0.135      +0.031      --
run6, narrow rail vias   groute  --         --         --          --          891
=======================  ======  =========  =========  ==========  ==========  ==========

The hold figures after the tree include a further 0.1 ns at the SRAM clock
pins, which the flow adds to the SDC's 50 ps. The place stage took 94 to
106 s and the clock tree stage 164 to 238 s on four threads. Global routing
took about two minutes after a load of three.

Diagnosis
---------

The first global route reported 15% of the die above 115% of its tracks, up
to 602% over the channel of pair B. Two causes were found.

* The five macro channels of 70 um carry each pair's read, write, address
  and BIST nets out through one mouth. Their horizontal tracks ran out
  inside the channels and at the mouths, on every run with 70 um.
* Every net between the northwest arm and the rest of the L crosses the
  arm's lower edge east of pairs B and C. The router counted 3,111
  vertical tracks there (Metal2 and Metal4 over 873 um), and run4 needed
  3,157. The hub at the notch's inner corner lies just below that edge,
  and the placer spread it into the arm: the working buffer drove 734 of
  the crossing nets, the lanes 468 and the pivot unit 220.
* The via stacks from the TopMetal1 straps down to the Metal1 rails were
  as wide as the straps (14 columns of cuts, 6 um), two in every 60 um, so
  they closed about a fifth of the Metal2 and Metal4 tracks. Four columns
  carry the rails' few microamperes a crossing. In run6 they freed enough
  of the arm's lower edge that the router no longer reported it short.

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
edge in the trial, but after the clock tree it pushed the logic into the
gap between pairs A and B, and the overflow rose to 14,032. The region was
taken out again. In run6 the overflow left is at the mouths of pairs B, D
and E, where the channel nets turn onto the vertical layers.

Four further runs from the same scripts, after the clock tree, varied one
setting each from run6. None ended without overflow. The overflow left in
each is at the mouths of pairs B (its first 150 um east of the macros) and
D and E (150 um west of them).

===================================================  ========
setting changed from run6                            overflow
===================================================  ========
mouths kept free over 160 um                              588
placement density 0.60                                    631
mouths 120 um, channel interior 10%                       507
placement seed 2                                          642
===================================================  ========

The frozen RTL's netlist (73,442 cells, 1.175 mm2, outline 3,208.32 x
2,139.48 um) went through the same scripts as run6 with eight threads:
placement 83 s, clock tree 153 s, setup +1.130 ns in func and mbist and
+2.378 ns in shift, hold +0.135 ns slow and +0.032 ns fast, and the macros'
clock 0.011 ns ahead of their staging registers. Global routing ended with
517 track crossings over 339 gcell edges. Over half of it lies at the east
end of pair B's channel, along the two macro edges, where the channel's
nets leave on Metal3 and Metal5 (168 horizontal, 115 vertical).

What was not run
----------------

Detailed routing, antenna repair, extraction, the ECO stage, the GDS of a
routed layout, the hand-off views of a routed layout and the sign-off
command's layout checks were not run, because global routing never ended
without overflow. The view stage ran once on a clock-tree database with
estimated parasitics: it wrote the abstract with the L on OVERLAP and no
obstruction over the notch, and the slow Liberty. The GDS merge ran once on
a placed DEF: every cell took its layout from the kit, and every label of
the top had a pin shape on datatype 2. The channel width of 120 um differs
from the specification's 70 um.
