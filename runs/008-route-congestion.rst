Global routing congestion at LANES=3
====================================

The first layout runs past placement took the synthesized netlist of
LANES=3 (91,150 cells, 1.354 mm2 of standard cells, ten SRAMs) through the
clock tree to global routing. Global routing stopped with overflow on every
run up to the frozen RTL's first run, so no run reached detailed routing,
and no GDS was made from them. Keeping each macro channel for the macro's
own cells (see "Pair B's channel on the frozen RTL" below) took the
overflow after the clock tree from 517 tracks to none. Detailed routing
has not been run since.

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
frozen RTL               place   +1.353     0          --          --          --
frozen RTL               cts     +1.130     0          +0.135      +0.032      --
frozen RTL               groute  --         --         --          --          517
frozen RTL, channel fix  place   +0.925     0          --          --          --
frozen RTL, channel fix  cts     +1.230     0          +0.103      +0.015      --
frozen RTL, channel fix  groute  +0.587     0          --          --          0
=======================  ======  =========  =========  ==========  ==========  ==========

The hold figures after the tree include a further 0.1 ns at the SRAM clock
pins, which the flow adds to the SDC's 50 ps. The channel fix's setup figure at
global routing is on the global routes before the route stage's repair. The place stage took 94 to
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

=============================================================  ========
settings                                                       overflow
=============================================================  ========
70 um, density 0.45, layer reserve 0.1                           30,875
120 um, density 0.45, layer reserve 0.1                          44,524
70 um, density 0.40, channel interior 25%                        22,967
70 um, density 0.50, channel interior 25%                        17,177
70 um, density 0.55, channel interior 15%                        14,430
same, no layer reserve on Metal2 to Metal5                        4,517
100 um, density 0.55, channel interior 15%, no reserve            2,442
same, mouths kept free over 80 um                                 1,555
120 um, same                                                        486
140 um, same                                                      1,389
120 um, arm limited to 30% density                               33,717
120 um, arm a region for the store registers of pairs B and C     2,061
=============================================================  ========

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

Pair B's channel on the frozen RTL
----------------------------------

Of the 517 tracks of overflow in the frozen RTL's run, 361 lay at pair B
(macros 2 and 3) and 61 in the strip between macro 9 and the notch. At pair
B, 168 were on horizontal edges in the two gcell columns at the macros' east
edge (x 777.6 to 792.0 um), and 193 on vertical edges over the macros
themselves, up to 30 um inside them, where Metal2 and Metal4 have no
capacity. Two lines of the congestion report::

    comment: capacity:25 usage:35 congestion:10
    bbox = (777.6000, 1440.0000) - (784.8000, 1447.2000) on Layer -
    comment: capacity:0 usage:2 congestion:2
    bbox = (748.8000, 1310.4000) - (756.0000, 1317.6000) on Layer -

The nets that must leave the channel were counted on the clock tree
database: every net with a pin inside the area from (0, 1317.6) to
(770.4, 1447.2) um and a pin outside it, which is the area that the router
names in its own count (GRT-1285, "781 nets must cross the edge of the area
... the router counts 751 tracks across it" in trial 1 below). The frozen
run had 649. Besides the channel's own traffic (staging register outputs to
the working buffer, write data, addresses and BIST inputs), 83 of them were
tie nets from A_BM and A_BIST_BM pins to tie cells east of the macro edge,
42 were A_DOUT nets to staging registers that stood east of the edge, and
several dozen were scan links between staging registers and lane
registers. With the channel's horizontal tracks (Metal1, Metal3 and Metal5)
taken up, the router climbed into the macros on Metal2 and Metal4 to reach
Metal5 over them: the frozen run's guides hold 127 boxes on those layers
inside macros 2 and 3.

The causes were found in the placement, not in the channel's width:

* The two staging rows next to each macro were full after placement, 777 to
  782 um of cells in each 784 um row: 32 staging registers, and in the
  sites between them tie cells, buffers and lane registers that global
  placement put there. At the clock tree stage the hold cells at the SRAM
  inputs and the buffers that delay the staging leaves were legalized into
  the same rows, and the legalizer pushed 21 staging registers of each
  macro of pair B up to 113 um east, into the mouth. The channel interior,
  held to 15% density, stayed empty.
* The netlist ties A_BM, A_BIST_BM and A_DLY high through one tie net of
  about 11,800 pins. The first placement buffers that net, and repair then
  splits it into 1,290 tie cells, one for each macro pin, which land
  wherever there is room.
* Free rows next to the pins are taken by other logic. With four staging
  rows and nothing else changed (trial 1), global placement filled the two
  new rows with lane registers, and the nets leaving pair B's channel rose
  to 781.

The committed fix keeps the rows next to each macro for its own cells:

* Before the first placement, each tied macro pin gets a tie cell of its
  own, fixed under the pin in the row after the staging registers (1,290
  ties).
* Four rows beside each macro (``pin_rows``) take only its own cells: two of
  staging registers, one of ties and one left free. The channel interior
  screen begins after them.
* Hard placement blockages cover the channels while the rest of the design
  is placed, and are removed before the placement is saved. The clock tree
  stage then puts the staging leaves' delay buffers and the hold cells at
  the SRAM inputs in the free row next to the pins.
* The strip between pair E's upper macro and the notch (2423.52 to 3208.00
  by 1005.42 to 1069.74 um) is a hard placement blockage. It is closed by
  the notch's routing blockage above and by the macro below, so all of its
  wires leave along it. In trial 3 all of the overflow left was there.

Each trial below ran placement, the clock tree and global routing on copies
of the scripts with eight threads, from the same netlist as the frozen run.

=====  ==============================================  =============  ========  =============
trial  change from the frozen run's scripts            overflow       at pair   nets leaving
                                                       (tracks,       B         pair B's
                                                       edges)                   channel
=====  ==============================================  =============  ========  =============
--     none (the frozen run)                           517, 339       361       649
1      four staging rows                               459, 369       457       781
2      as 1, no Metal5 straps over channels or mouths  891, 658       871       860
3      ties under the pins, four rows for the          75, 59         0         425
       macro's own cells, channels blocked while
       placing
4      as 3, mouths blocked too while placing          61, 49         0         --
5      as 3, strip between pair E and the notch        0              0         --
       blocked
6      as 4, same strip blocked                        0              0         --
=====  ==============================================  =============  ========  =============

Trial 5 is the committed fix. It was run again from a fresh build folder,
synthesis included, with the committed scripts: ``make place
check-floorplan`` passed, ``make early`` gave SIGNOFF PARTIAL with four
checks passed and none failed, the equivalence checker found the placed
netlist equivalent to the RTL, and ``make cts`` followed by the route stage's
global routing (with detailed routing left out) gave the figures below. The
global router's final report of that run::

    Total          4973674       1605254           32.28%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (820.8, 1152.0) (849.6, 1180.8) um: 127% of
    what detailed routing can fill; 9.0% of the die is above 100%.

====================================================  ==============  ============
figure                                                frozen run      fix
====================================================  ==============  ============
cells after placement                                 82,450          83,034
utilization over the L after placement                56.69%          56.84%
setup WNS after placement, func (ns)                  +1.353          +0.925
setup WNS after the tree, func and mbist (ns)         +1.130          +1.230
setup WNS after the tree, shift (ns)                  +2.378          +2.370
hold after the tree, slow and fast corner (ns)        +0.135, +0.032  +0.103, +0.015
macros' clock ahead of their staging registers (ns)   0.011           0.026
pair B's staging registers east of the macro edge     42              0
nets leaving pair B's channel                         649             417
guide boxes on Metal2 and Metal4 inside macros 2, 3   127             0
global routing overflow after the tree                517 on 339      0
                                                      edges
====================================================  ==============  ============

After placement, 42 A_DOUT nets had a buffer before their staging register,
placed at the channel's mouth because the channel was blocked, and the SRAM
read path was the worst path (u_store.staged[6][62], +0.925 ns). The clock
tree stage's repair takes these buffers out again: after the tree all 640
A_DOUT nets drive their staging register directly, and the worst path is in
the lanes. On the global routes, before the route stage's own repair, the
worst hold slack was -0.188 ns and the worst setup slack +0.587 ns.

What failed, and what to watch
------------------------------

* Four staging rows alone (trial 1) let lane logic into the new rows.
  Leaving the Metal5 straps out of the channels and mouths as well (trial
  2) gained the router only eight tracks across pair B's channel (759
  against 751), while the nets leaving it rose to 860 and the overflow to
  891. The grid was left as it is.
* A first form of the tie step ran after repair, found the tie net already
  buffered by the first placement, and placed no tie. The ties are now made
  before the first placement.
* Marking the A_DOUT nets dont-touch while the channels are blocked left
  80 of them buffered after placement instead of 42, with setup at +0.528
  ns. It was not kept.
* In trial 3 the router ended with 75 tracks of overflow and only a warning
  (GRT-9016), not the error that stops the route stage. The route stage
  would then have gone on into detailed routing with that overflow.
* In a fresh build folder the floorplan's content stamp is taken before
  synthesis has written the netlist, so the next make call redoes the
  floorplan to placement once.
* The tightest area of the clean global route lies just east of macro 2,
  below pair B's mouth, at 127% of what detailed routing can fill.

What was not run
----------------

Detailed routing, the route stage's repair on the global routes, antenna
repair, extraction, the ECO stage, the GDS of a routed layout, the hand-off
views of a routed layout and the sign-off command's layout checks were not
run. Until the channel fix, global routing never ended without overflow,
and detailed routing has not been started since. It is the next step:
``make route THREADS=8`` goes on from the clock tree database of the
committed scripts into detailed routing, which stops after
``route_time_limit`` (3,600 s). The power grid is unchanged by the fix, so
its drop was not computed again. The view stage ran once on a clock-tree database with
estimated parasitics: it wrote the abstract with the L on OVERLAP and no
obstruction over the notch, and the slow Liberty. The GDS merge ran once on
a placed DEF: every cell took its layout from the kit, and every label of
the top had a pin shape on datatype 2. The channel width of 120 um differs
from the specification's 70 um.
