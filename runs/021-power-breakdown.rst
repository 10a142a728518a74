Power and cells of release 1.1
==============================

Release 2.0 must bring the update pass from 68.37 mW to at most 61.5 mW at
the typical corner, without more cell area than 1.1's 1,572,746 um2. This
record splits 1.1's power and cells so that each change of the plan starts
at a measured cause. The section "Power of release 2.0" of the
specification gives the plan.

The run
-------

Nothing was rebuilt. ``make power-breakdown`` and ``make cell-counts`` read
the build folder of release 1.1's release run (``make release`` on a clean
clone of commit ce57aeb, record "Release 1.1: the layout ECO on release
1.0"), given as ``BUILD``. The power breakdown reads that run's sign-off
folder (``report.json``, the power table of every instance, the activity of
every pin over the update pass of the workload, and the ECO's final
netlist). The cell counts read the stage netlists of release 1.0's layout
(synthesis, placement, clock tree, routing) and the ECO's final netlist.
Both passed::

  power breakdown: PASS, 252748 instances placed in a unit and a purpose, 68.37 mW against the report's 68.37 mW
  cell counts: PASS, 73,305 cells after synthesis, 97,820 in the final netlist, +24,515 by the flow

Cells outside the RTL hierarchy (the flat logic and every cell of the flow)
are counted in the unit that their loads belong to. A cell of the flow whose
loads lie in several units is counted at the top. A flop is clocked every
cycle when its clock pin toggles at 99% or more of its root clock's rate.

Power
-----

==========================  =====  =====
report group                mW     share
==========================  =====  =====
clock network               19.47  28.5%
sequential                  35.03  51.2%
combinational               13.80  20.2%
macros                      0.07   0.1%
internal                    45.79  67.0%
switching                   22.55  33.0%
leakage                     0.02   0.0%
total                       68.37
==========================  =====  =====

==========================================  ======  =====  =====
unit                                        cells   mW     share
==========================================  ======  =====  =====
u_seq.u_lanes                               45,136  32.53  47.6%
u_seq.u_pivot                               13,892  6.63   9.7%
u_seq.u_wbuf                                6,616   2.34   3.4%
rest of u_seq                               11,476  5.97   8.7%
u_store                                     11,249  10.74  15.7%
u_stream_in                                 1,896   2.44   3.6%
u_stream_out                                1,298   1.58   2.3%
u_axi                                       590     0.55   0.8%
u_tap                                       292     0.16   0.2%
top-level synchronizers and clock muxes     30      0.09   0.1%
added by the flow at the top, in no unit    5,345   5.34   7.8%
==========================================  ======  =====  =====

=======================================  =======  =====  =====
cell purpose                             cells    mW     share
=======================================  =======  =====  =====
clock tree buffers (clkbuf)              6,398    17.88  26.2%
clock gates                              184      0.39   0.6%
staging clock delay buffers              175      1.16   1.7%
aclk delay cells                         4        0.01   0.0%
flops, clocked every cycle               4,153    19.92  29.1%
flops, clock gated                       7,935    15.11  22.1%
logic from synthesis                     54,013   8.92   13.0%
logic rebuilt by timing repair           922      0.16   0.2%
repair buffers and inverters             18,858   4.66   6.8%
hold cells                               1,455    0.03   0.0%
port buffers                             359      0.04   0.1%
scan enable tree                         736      0.00   0.0%
ties                                     2,583    0.00   0.0%
macros                                   10       0.07   0.1%
other (muxes, latch, ECO, diodes, fill)  154,963  0.01   0.0%
=======================================  =======  =====  =====


Most of the power is clock: the clock network's 19.47 mW and the flops'
clock pins. The flops take 35.03 mW, mostly in those pins: a least-squares fit over the 11,239 flops of the clk tree gives
3.68 uW a flop clocked on every cycle, against 0.74 uW fixed and 9.84 uW a
Q toggle per cycle. The 4,153 flops clocked every cycle draw 19.92 mW, 4.8
uW each, where the 7,935 gated flops draw 1.9 uW each. The clock tree
buffers add 17.88 mW.

Cells
-----

==============================  ======  ========  ========  ===========  ======  =========
purpose                         synth   place     cts       route, ECO   final   area um2
==============================  ======  ========  ========  ===========  ======  =========
clock tree buffers              0       0         +6,398    0            6,398   85,420
staging and aclk delay cells    0       0         +179      0            179     2,594
logic from synthesis            57,313  -2,807    -150      -343         54,013  518,710
buffers from synthesis          3,706   -3,692    -1        0            13      100
logic rebuilt by timing repair  0       +590      -1        +333         922     9,014
repair buffers and inverters    0       +18,190   +75       +593         18,858  140,413
hold cells                      0       +34       +533      +888         1,455   14,659
port buffers                    0       +358      0         +1           359     3,750
scan enable tree                0       +917      -181      0            736     5,403
ties                            2       +1,291    +1,290    0            2,583   18,746
all cells                       73,305  +14,882   +8,142    +1,491       97,820  1,572,746
==============================  ======  ========  ========  ===========  ======  =========

Each stage's column gives its net change. Flops, clock gates, the macros
and the few other cells do not change. The flow adds 24,515 cells over
synthesis, which take 280,153 um2 of the final cell area. Placement's repair buffers that reach the final netlist are
15,535 cells, 113,796 um2 and 4.08 mW.

What the data point at
----------------------

* Registers clocked every cycle that hold their value. Of the 4,034 flops on
  clk without a clock gate, 3,791 load in at most half the cycles, judged
  from their Q activity: the store's staging and write data registers
  (1,471 flops, 6.13 mW, loads in 0.7% of cycles), the matrix and
  coefficient streams' data registers (664 flops, 2.96 mW, about 5%), the
  sequencer's registers such as ``row_pending`` (664 flops, 3.23 mW), and
  registers of the lanes (451) and the pivot unit (500).
* Small leaf clusters. The 4,714 leaf buffers drive 2.53 sinks each, where
  Liberty's fanout limit of 8 allows eight, and 1,317 drive one sink. The
  1,281 buffers between the clock gates and their leaves take 2.37 mW for
  7,989 gated sinks. A leaf buf_2 clocked every cycle costs 2.49 uW of its
  own and 0.69 uW a sink. The sign-off clock skew is 0.436 ns.
* Kept buffers of timing-driven placement. The placement log gives 70,290
  um2 (5.4%) kept by the first global placement and 17,768 um2 (1.3%) by
  the second, before placement's own electrical and setup repair.
* Orphan ties. Placement gives each tied macro pin a tie under the pin. The
  clock tree stage's repair then ties the 1,290 pins again with new cells,
  and the 1,290 ties of placement stay without a load (9,362 um2).
* Hold cells. Of the 1,455, 709 end at the macros' inputs, which need them
  at both corners. 555 end at scan inputs, 163 at flop data pins and 28 in
  logic. These follow from the skew between flops and cost 0.03 mW in all.
* Staging clock delay buffers. The 175 buf_4 that clock each staging
  register after its macro draw 1.16 mW on a clock that runs every cycle.
* The aclk delay cells are four and draw 0.01 mW.

What was not run
----------------

No layout was built and no sign-off check was run. The unit of a flat cell
is inferred from its loads, so the unit figures are an estimate of the RTL
split. The loads per cycle of a register come from its Q activity under the
assumption that a load changes half its bits, and are estimates too. Both
scripts were seen to fail on their bad inputs (``make
power-breakdown-fails cell-counts-fails``).
