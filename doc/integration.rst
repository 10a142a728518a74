Dawsonite-VPC integration notes
===============================

Dawsonite-VPC is delivered as one hard block, ``dawsonite_vpc``, in IHP
SG13G2. It is an L-shaped block with ten 512x64 SRAMs, one supply pair
(VDD and VSS) and three clocks, and it sits beside the chip's coefficient
memory, which fills the notch of the L and consumes the coefficient stream.
The function and the arithmetic are given in the "Dawsonite-VPC
specification", and every port and register in the "Dawsonite-VPC
interface".

Hand-off views
--------------

The views are built by make from a checkout of the block. ``make final``
runs the layout through the final stage, ``make gds`` merges the cells' and
the SRAM's layouts into the routed design, and ``make views`` writes the
abstract, the timing models and the constraints from the final database.
The files are placed under the build folder (``build/`` by default).

=====================  ==========================================  ===============
view                   file                                        target
=====================  ==========================================  ===============
GDS                    ``final/dawsonite_vpc.gds``                 ``make gds``
LEF abstract           ``views/dawsonite_vpc.lef``                 ``make views``
Liberty, slow corner   ``views/dawsonite_vpc_slow.lib``            ``make views``
Liberty, typical       ``views/dawsonite_vpc_typ.lib``             ``make views``
Liberty, fast corner   ``views/dawsonite_vpc_fast.lib``            ``make views``
netlist                ``final/dawsonite_vpc.v``                   ``make final``
netlist with supplies  ``final/dawsonite_vpc_power.v``             ``make final``
SPEF                   ``final/dawsonite_vpc.spef``                ``make final``
SDC                    ``views/dawsonite_vpc.sdc``                 ``make views``
=====================  ==========================================  ===============

``make views`` also copies the netlist and the SPEF into ``views/``.

The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, with the SRAM's -55 C view). Each model is written
from the functional constraints, with propagated clocks and without the
driving cells of the block's own constraints, so the chip's drivers are
counted once. The kit's extraction rules hold one nominal model, so the one
SPEF serves every corner.

The SDC holds the functional constraints that the timing models were made
with, written out in full at the slow corner and without the driving cells.
The memory BIST and scan shift modes are kept in the block's ``constraints/``
folder (``mbist.sdc`` and ``shift.sdc``). Use them with the netlist and the
SPEF if you time the block flat in those modes.

Both netlists leave out the fill cells, which have no function. The netlist
with supplies carries the VDD and VSS pins of every cell and macro.

Outline and placement
---------------------

The outline is an L, a 3:2 rectangle, wider than tall, without its
northeast quarter. The frozen width and height are given in the README's
table of targets and results, and the abstract's SIZE is the bounding
rectangle. The abstract describes the L on the OVERLAP layer, so your
placer takes the notch as free.

The notch belongs to the chip's coefficient memory. Inside the block it has
no rows and a routing blockage on every layer, so the block leaves it empty
of cells and wires. The blockage stands back 0.5 um from the notch's two
inner edges, where the coefficient pins sit. Place the coefficient memory
inside the notch and wire it to those pins from the notch side.

Place the block unrotated (R0), with the notch at its northeast corner. The
pin sides, the tap positions and the grid's strap directions are designed
for that orientation.

Pins
----

==========================================  ===================================  ==================
pins                                        edge                                 layers
==========================================  ===================================  ==================
``mat_*``                                   west, between SRAM pairs A and B     Metal3
``coef_*``, first half by name              notch, vertical inner edge           Metal3
``coef_*``, second half                     notch, horizontal inner edge         Metal2 and Metal4
clocks, resets, ``s_axi_*``, test, scan     south, from 0.38 W to 0.62 W         Metal2 and Metal4
VDD, VSS                                    south and west (see Power)           TopMetal1
==========================================  ===================================  ==================

The coefficient pins start 20 um from the notch's inner corner and run
away from it at a 4 um pitch. The abstract gives every pin's exact shape.

Clocks
------

======  =========  ==================================================
clock   period     source
======  =========  ==================================================
clk     8.696 ns   the chip's clock generator
aclk    17.392 ns  the chip's clock generator, clk divided by two
tck     40 ns      the tester or the chip's JTAG port, asynchronous
======  =========  ==================================================

clk and aclk are one synchronous pair. The paths between them inside the
block were timed as single-cycle paths with the rising edges of aclk
aligned with every other rising edge of clk at the block's pins. Balance
the two as sinks of one tree. Any skew between them at the pins comes out
of the block's own slack on these paths, which the Liberty models do not
show. If the chip's tree cannot align them, time the block flat from its
netlist and SPEF.

tck is asynchronous to both. Every path between tck and the other clocks
passes a two-flop synchronizer or a register qualified by one inside the
block, so the chip needs no timing between them.

Your chip's SDC must therefore declare aclk as a generated clock of clk,
keep clk and aclk in one group, and set tck apart as asynchronous. With
the chip's own pin names in place of the ones in angle brackets::

    create_clock -name clk -period 8.696 [get_pins <generator clk output>]
    create_generated_clock -name aclk -source [get_pins <generator clk output>] \
        -divide_by 2 [get_pins <generator aclk output>]
    create_clock -name tck -period 40.0 [get_ports <tck pad>]
    set_clock_groups -asynchronous -group {clk aclk} -group tck

Never declare clk and aclk asynchronous or exclusive, because that
removes the paths between them from the chip's timing.

Port budgets
~~~~~~~~~~~~

The block's constraints leave the logic outside each port the budget below,
in each direction, and expect at least 0 ns there for hold. The budgets count from the clock's
mean arrival at the block's own registers, so the chip's registers on these
paths should be clocked at about the block's insertion delay, which the
Liberty models carry. Inputs were timed with an sg13g2_buf_4 driving them,
and outputs with the load below, which the chip's wire and input pins should
not exceed.

================================================  =======  =======  ========
ports                                             clock    budget   load
================================================  =======  =======  ========
``mat_tdata``, ``mat_tvalid``, ``mat_tlast``      clk      4.35 ns
``mat_tready``                                    clk      4.35 ns  50 fF
``coef_*``                                        clk      3.05 ns  50 fF
``s_axi_*``                                       aclk     7.8 ns   20 fF
``tms``, ``tdi``, ``tdo``                         tck      16 ns    20 fF
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``  tck      16 ns    20 fF
================================================  =======  =======  ========

``tdo`` is launched on the falling edge of tck. In scan shift the stream
and AXI ports are timed against tck, with the 16 ns budget.

Resets
------

All three resets are active low. Each asserts asynchronously and is released
through a reset synchronizer in its own domain, so its clock must run for a
few cycles after the release. Drive each reset from a register or a reset
synchronizer of the chip, since any glitch resets its domain.

=========  ======  =========================================================
reset      clock   effect when asserted alone
=========  ======  =========================================================
rst_n      clk     The running pass is aborted, factor valid and the
                   registers are cleared, and the coefficient stream stops,
                   which can cut a group. AXI accesses are not accepted, and
                   those already accepted are answered with SLVERR. After
                   release the matrix stream is flushed until the next start.
aresetn    aclk    Only the AXI4-Lite channel state is cleared. A running
                   pass goes on, and an access in flight is dropped without
                   a response.
trst_n     tck     The TAP, the test-mode register and the BIST request are
                   cleared. A BIST run in progress completes, and its result
                   is kept.
=========  ======  =========================================================

No port accepts a transfer while the logic behind it is in reset, so a
master only has to wait for ready. After a core reset, run a factor pass
before the next update pass, because factor valid is clear.

At power-up, assert all three resets together. trst_n then clears
test_mode before the core and AXI resets are released.

test_mode may change only while rst_n and aresetn are both asserted,
because the muxes at the roots of the clk and aclk trees are not
glitch-free. This applies to a write of the TEST_MODE register and to
anything that resets the TAP while test_mode is 1 (trst_n, or five TMS ones
through Test-Logic-Reset), since both clear it. Keep the chip's JTAG
controller from resetting the block's TAP in test mode unless the core and
AXI resets are asserted.

Streams
-------

Both streams follow AXI4-Stream and carry one 16-beat matrix a group, in
ascending group order from ``GROUP_FIRST``. The beat layout and the
framing are given in the specification (section "Streams"). The cycle
limits of the specification (section "Cycle budget") hold only when both
streams run at full rate, with ``mat_tvalid`` and ``coef_tready`` high.
Gaps on either stream lengthen the pass.

Matrix source
~~~~~~~~~~~~~

Begin each pass at its first group, after the host's start has been
accepted (``STATUS.BUSY`` set). ``mat_tready`` is low while no pass runs,
so beats offered early simply wait. After an abort or a core reset, however, the block holds
``mat_tready`` high and discards every beat until the next pass start.
Stop sending the aborted pass before the host issues the next start, or
its remaining beats are taken as the new pass's first group. The host sees
an abort as ``ERROR.ABORTED`` or, after a core reset, as
``STATUS.FLUSHING`` with ``ERROR`` clear.

Coefficient consumer
~~~~~~~~~~~~~~~~~~~~

``coef_tuser[0]`` marks the first beat of every group and ``coef_tuser[1]``
the first beat of a pass. The block does not send a group number. Count
groups in your consumer as follows:

* At a beat with ``coef_tuser[1]`` set, restart the group count at
  ``GROUP_FIRST``, which the host knows from its own setting.
* At a beat with ``coef_tuser[0]`` set, discard any group that is still
  partial and start a new one.
* Take a group as received only when its 16th beat arrives with
  ``coef_tlast``.

A core reset can cut a group short, and this rule drops exactly the cut
beats. Idle lines' rows and columns arrive as zero.

Power
-----

Each rail enters at five taps, as TopMetal1 pins of 20 x 20 um, which you
feed from the chip's TopMetal2 grid through TopVia2 on each pin.

=====  ==================  ========================
edge   nominal position    taps per rail
=====  ==================  ========================
south  W/6, W/2, 5W/6      3
west   H/4, 3H/4           2
=====  ==================  ========================

Each pin sits on the TopMetal1 strap of its own net nearest the nominal
position, so the VDD and VSS pins of one tap site lie side by side. The
abstract gives their exact positions. The block's TopMetal1 straps run
vertically, across the chip's horizontal TopMetal2. The SRAMs' array supply
is joined to VDD inside the block, so VDD and VSS are the only supplies.

The static drop limit of the specification (section "Power grid") is the
block's own, measured from its taps. The chip's drop from its supply to the
taps adds to it, so the chip's grid must keep its own drop at the taps
within what remains of the chip's budget for cells inside the block. The
tap currents, the drop map and the strap current densities at peak power
are given in the block's grid note.

Routing layers
--------------

Signals of the block route on Metal1 to Metal5, and its grid uses Metal1
rails, Metal5 and TopMetal1. Over the L, TopMetal2 is the chip's, and no
other layer is free to you. Inside the notch every layer is yours.

Test
----

The TAP follows IEEE 1149.1 without a boundary-scan register. Its
instructions (IDCODE, BYPASS, TEST_MODE, BIST_CTRL and BIST_STATUS) are
given in the interface (section "Test access port"). tck runs at 25 MHz for
the TAP and for scan shift.

Entering test mode
~~~~~~~~~~~~~~~~~~

1. Assert rst_n and aresetn.
2. Reset the TAP, load TEST_MODE and shift a 1 into its register. The root
   muxes then pass tck to the clk and aclk trees.
3. Stop tck and release rst_n and aresetn. In test mode these resets reach
   the flops directly, not through their synchronizers, so a release near a
   tck edge can leave part of the design in reset for that edge.
4. Hold scan_en high and shift through ``scan_in[7:0]`` and
   ``scan_out[7:0]`` on tck. For a capture, hold scan_en low for one rising
   edge of tck.

The eight chains have about equal length, and the README gives their
length in flops. The TAP's own registers and the reset synchronizers are
not in the chains.

Leaving test mode
~~~~~~~~~~~~~~~~~

1. Assert rst_n and aresetn.
2. Load TEST_MODE and shift a 0, or reset the TAP.
3. Run clk and aclk and release rst_n and aresetn. The reset synchronizers,
   held in reset throughout test mode, then release each domain on its own
   clock.
4. Run a factor pass, because the core reset has cleared factor valid.

Outside scan, hold scan_en low. A high scan_en in functional operation
switches every scan flop to its scan input.

Memory BIST
~~~~~~~~~~~

Memory BIST runs in functional mode, with test_mode at 0, rst_n released
and clk at 115 MHz.

1. Load BIST_CTRL and shift a 1 into its register. A request is taken on
   the rising edge of the request bit, so shift a 0 first if it is already 1.
2. If a pass is running, the request waits until the pass ends, and
   ``STATUS.BIST_BUSY`` is set. Starts are refused until BIST is done.
3. Read BIST_STATUS until its done bit is set. Bits 11:2 are the fail flags
   of macros 0 to 9.
4. Run a factor pass, because BIST clears factor valid.

BIST tests one facing pair of SRAMs at a time, to keep its power below that
of the update pass. The five pairs take about 51,200 clk cycles (0.45 ms).

Performance counters
--------------------

The block counts its own clk cycles in ``PASS_CYCLES``,
``MAX_GROUP_CYCLES`` and ``MAX_PIVOT_CYCLES``. They are cleared at an accepted start
and hold their values after the pass. Read them after the first update pass
in the chip to see that the pass fits the frame with your stream source and
consumer. The limits are given in the specification (section "Cycle
budget").
