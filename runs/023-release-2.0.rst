Release 2.0: power recovery on a new layout
===========================================

Release 2.0 is a new layout of release 1.1's function for the same slot in
the chip, made to draw less power. Record "Power and cells of release 1.1"
split 1.1's 68.37 mW and its cells by group, unit and purpose; the section
"Power of release 2.0" of the specification turned that into a plan, and
the design review's table "Review of the release 2.0 power plan" keeps the
review of that plan. This record gives what was built, what each step
gained, what was dropped, and the closing run.

The closing run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean
clone of commit 7ce879a gave SIGNOFF PASS, 29 checks passed (frozen,
rebuilt, levels, faults and record have nothing to judge here), and all 39
of the project's steps passed. The layout took 767 s, the whole run about
45 minutes. ``runs/signoff.csv`` holds its figures and
``excerpts/release-2.0-closing-signoff.txt`` its output::

  PASS  power        5 of 5 items passed, 1086 s
  PASS  slack        63 of 63 items passed, 685 s
  PASS  drc          3 of 3 items passed, 1231 s
  PASS  lvs          10 of 10 items passed, 1180 s
  PASS  routing      6 of 6 items passed, 1304 s
  SIGNOFF PASS dawsonite_vpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff: 39 passed, 0 failed

The release run
---------------

``make release THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
9525872, which holds this record's first form and every document of the
release, gave SIGNOFF PASS with the release bars, 30 checks passed, the
record check 25 of 25 against the closing run's figures, and all 39
project steps passed, in about 48 minutes. Its final DEF equals the
closing run's to the byte. ``excerpts/release-2.0-signoff.txt`` holds its
output::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS dawsonite_vpc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: 39 passed, 0 failed

An earlier release run on commit 34e0874 was stopped in its placement
stage, because the grid note and the specification's spare cell figures
still named release 1.1's and a development build's; it gave no verdict.

Steps and what each gained
--------------------------

Each step was built as a whole layout, and the sign-off command's power
check measured it on the workload's update pass at the typical corner.

=============================================  ========  ==========  ======
layout                                         power mW  area um2    cells
=============================================  ========  ==========  ======
1.1, release run                               68.37     1,572,746   97,810
1.1's RTL, flow changes (build of 8d1b546)     65.98     1,525,243   92,121
clock gates and spare cells, trial merge       42.84     1,544,829   92,309
release 2.0, closing run (7ce879a)             39.49     1,525,756   91,949
goal                                           61.5      1,572,750
=============================================  ========  ==========  ======

The flow changes are the leaves of up to 250 um, aclk's trunk copy and the
kept macro ties. The trial merge was built before the store's last change
and was not kept. The leaf size was judged after the tree on 1.1's
placement, by OpenROAD's report_power with the activity of 1.1's sign-off
run on every pin: the tree's clock power fell from 16.2 to 15.5 mW on
estimated wires. The layout tool could not take that activity file, since
it lacks the timer command that sets a pin's activity, so OpenROAD read the
tree's DEF instead. That judgement was a scratch run, not kept.

The flow's changes gave 2.4 mW and 47,500 um2. Leaf clusters of up to
250 um in place of 60 um cut the tree from 6,398 buffers to about 2,700
(leaves drive about five sinks instead of 2.5), its clock power from 17.88 to
about 15.6 mW on 1.1's RTL. The tree stage had also given each of the
1,290 tied macro pins a new tie and left the ties under the pins driving
nothing; the tie nets are now kept, which saved 9,362 um2.

The clock gates gave the rest, 26.5 mW, far more than the plan's 13.8 mW.
The gated flops stop their own clock pins and the tree's leaves above
them, and the logic behind them switches less. 3,516 flops moved behind
71 new gates, 2,067 of them in the store and the streams; the
specification's section "Clock gating" lists them. Only 644 flops on clk are still clocked every cycle
(19.92 mW for 4,153 in 1.1).

===================================  ======  ======  =========
report group                         1.1 mW  2.0 mW  change
===================================  ======  ======  =========
clock network                        19.47   8.50    -10.97
sequential                           35.03   18.72   -16.31
combinational                        13.80   12.21   -1.59
macros                               0.07    0.07    0
internal                             45.79   23.34   -22.45
switching                            22.55   16.12   -6.43
total                                68.37   39.49   -28.88
===================================  ======  ======  =========

========================================  ======  ======
unit                                      1.1 mW  2.0 mW
========================================  ======  ======
u_seq.u_lanes                             32.53   26.47
u_seq.u_pivot                             6.63    1.67
u_seq.u_wbuf                              2.34    1.66
rest of u_seq                             5.97    3.19
u_store                                   10.74   1.27
u_stream_in                               2.44    0.33
u_stream_out                              1.58    0.26
u_axi, u_tap, top-level wrappers          0.80    0.76
added by the flow at the top              5.34    3.88
========================================  ======  ======

===========================================  ======  ======  ======  ======
cell purpose                                 1.1     2.0     1.1 mW  2.0 mW
===========================================  ======  ======  ======  ======
clock tree buffers                           6,398   2,743   17.88   7.84
clock gates                                  184     255     0.39    0.55
aclk delay cells, then aclk's trunk copy     4       8       0.01    0.08
staging clock delay buffers                  175     59      1.16    0.00
flops clocked every cycle                    4,153   644     19.92   3.09
flops behind clock gates                     7,935   11,451  15.11   15.63
logic from synthesis and repair's cones      54,935  53,381  9.08    8.02
repair buffers and inverters                 18,858  18,786  4.66    4.11
hold cells                                   1,455   1,387   0.03    0.03
spare cells and their ties                   0       1,131   0       0.00
ties                                         2,583   1,293   0       0
===========================================  ======  ======  ======  ======

The flow adds 20,117 cells over synthesis (71,842 to 91,959), against
24,515 in 1.1: placement 15,423 net (18,203 repair buffers, 1,291 ties,
1,131 spare cells, 423 scan enable buffers, 360 port buffers), the tree
stage 3,194 net, routing and its repairs 1,494 (800 hold cells). ``make
cell-counts`` gives the table.

The solve window draws 41.76 mW and BIST 34.89 mW (1.1: 72.76 and 61.78).

What was dropped
----------------

* Placement without timing-driven placement's kept buffers
  (``-keep_resize_below_overflow 0``). On 1.1's netlist it gave 89,544
  placed cells and 1,472,696 um2 against 88,143 and 1,464,246, and left
  0.004 ns of setup slack against 0.328 ns: repair put the buffers back and
  more. The plan had counted 44,000 um2 for it.
* aclk's trunk copied from clk's way to the register nearest aclk's. That
  way had two more levels than clk's mean, and left aclk 0.39 ns late; the
  trunk now copies a way at clk's mean latency.
* Sizing aclk's trunk again on the global routes. The routed match came out
  at -0.137 ns slow and -0.107 ns fast, worse than the placement estimate's
  -0.071 and -0.072 in the same build.
* Fewer hold cells from chains ordered by leaf. Not tried; 1,387 remain,
  most of them at the macros' inputs.

aclk against clk
----------------

aclk gets a copy of the top levels of clk's trunk, eight buffers in the
closing run, and the tree stage sizes them at both corners (+0.040 ns slow,
-0.021 ns fast after sizing on placement estimates). Routing moved the
match to -0.022 ns and -0.050 ns, so the routed stage's trim ran. Each trim
pass reroutes the resized cells' long trunk nets, and the routed result
moved 50 to 80 ps from what the trial foretold; after four passes the match
was -0.022 ns slow and +0.038 ns fast, within 0.05 ns with 28 ps and 12 ps
left. The match is held, but not by the structure alone: this stays open.

Worst paths of the closing run
------------------------------

==========  ======  =========  ===========================================================
mode        corner  slack ns   worst path
==========  ======  =========  ===========================================================
func/mbist  slow    +0.295     setup, ``u_seq.u_pivot.hist_valid[6]`` to ``u_seq.u_pivot.part_mid[39]``
func/mbist  slow    +0.236     hold, ``u_axi.u_core_ready_reset_sync.stage1`` to ``stage2``
func/mbist  fast    +2.623     setup, ``u_tap.tdo_q`` to ``tdo``
func/mbist  fast    +0.071     hold, ``u_axi.u_core_ready_reset_sync.stage1`` to ``stage2``
shift       slow    +1.917     recovery, ``rst_n`` to ``u_seq.pass_cycles[31]``
shift       slow    +0.236     hold, as in func
shift       fast    +2.623     setup, ``u_tap.tdo_q`` to ``tdo``
shift       fast    +0.071     hold, as in func
==========  ======  =========  ===========================================================

Grid, router and DRC
--------------------

At the update pass's own 39.49 mW the sign-off drop is 0.31% (3.70 mV, limit
1.6%). At 1.25 times the solve's power the project's grid check gives
4.59 mV on VDD and 4.93 mV on VSS (0.38% and 0.41%), the worst current
density is 35% of the limit (TopVia1 at the south tap at W/2, 0.341 mA a
cut), and the taps carry 6.3 to 11.6 mA each (43.5 mA a rail). The grid
note's tables come from this run. The router's checker and sign-off's
routing check found no violation, and the kit's DRC (main rules) none. An
earlier build of the same RTL with the pins placed afresh had one Metal1
spacing fault in sign-off's routing check that the flow's own checker did
not report; it did not recur.

What else was found on the way
------------------------------

The first sign-off build of 2.0's RTL (commit ed8199b) moved 261 pins: the
pin placer follows the netlist. The floorplan now places every signal pin
from ``flow/pins_r11.tsv``, the table of 1.1's abstract, and ``make
check-abstract-r11`` passed on the closing run's abstract. The chip trial
passed on it too. The same build left aclk 0.234 ns late after the trim,
which led to the trunk rule above, and the bad AXI slaves' copy rule had
gone with the ECO's make include, which the step ``axi-faults`` showed.

Not run or open: a proof of 2.0's RTL against 1.1's RTL (the locked bench
and the final netlist's proof against 2.0's RTL stand in); a trial
metal-only ECO on a spare cell; the kit's extra DRC rules and density
rules. Mutant 19 of the draw (a bit of ``fac_round_rows``'s OR inverted)
survives: with the lanes' result registers now loaded only for pivot
terms, the wrong extra results rewrite the same pivot, and only an RTL
assertion, which the mutant check leaves out, catches it. The bars still
pass at 28 of 30 and 20 of 20.
