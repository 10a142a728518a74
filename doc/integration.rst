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

The views are built by make from a checkout of the block. They are release
3.0's hand-off set, built from the sources of the checked-out commit.
``make views`` runs every stage from synthesis to the final layout, merges
the cells' and the SRAM's layouts into the result, and writes the abstract,
the timing models and the constraints from its final database. The files
are placed under ``build/``, with the names below. Release 3.0 is signed
off; releases 1.0, 1.1 and 2.0 are rebuilt from their own commits as the
README says.

=====================  ==========================================  ===============
view                   file                                        target
=====================  ==========================================  ===============
GDS                    ``final/dawsonite_vpc.gds``                 ``make views``
LEF abstract           ``views/dawsonite_vpc.lef``                 ``make views``
Liberty, slow corner   ``views/dawsonite_vpc_slow.lib``            ``make views``
Liberty, typical       ``views/dawsonite_vpc_typ.lib``             ``make views``
Liberty, fast corner   ``views/dawsonite_vpc_fast.lib``            ``make views``
netlist                ``final/dawsonite_vpc.v``                   ``make views``
netlist with supplies  ``final/dawsonite_vpc_power.v``             ``make views``
SPEF                   ``final/dawsonite_vpc.spef``                ``make views``
Liberty, shift, slow   ``views/dawsonite_vpc_shift_slow.lib``      ``make views``
Liberty, shift, fast   ``views/dawsonite_vpc_shift_fast.lib``      ``make views``
SDC, functional        ``views/dawsonite_vpc_func.sdc``            ``make views``
SDC, memory BIST       ``views/dawsonite_vpc_mbist.sdc``           ``make views``
SDC, scan shift        ``views/dawsonite_vpc_shift.sdc``           ``make views``
=====================  ==========================================  ===============

``make views`` also copies the netlist and the SPEF into ``views/``.

The Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C, with the SRAM's -55 C view). Each model is written
from the functional constraints, with propagated clocks and without the
driving cells of the block's own constraints, so the chip's drivers are
counted once. The kit's extraction rules hold one nominal model, so the one
SPEF serves every corner.

The scan shift models time the TAP and scan ports against tck, with
``test_mode`` set, so that you can time the chip's test paths into the
block. They are written at the slow and the fast corner.

There is one SDC for each mode (func, mbist and shift). Each is written out
in full by the timer at the slow corner, with propagated clocks and the
driving cells of the block's own constraints, so that it reads in any SDC
reader without the block's helper scripts. The port budgets appear in it as
plain input and output delays. ``make views`` reads each file back in a new
session with the netlist and the SPEF, and fails if the read-back gives a
warning or error, or a worst slack other than that of the session that wrote
the file. Use these files if you time the block flat. ``make check-views``
checks the abstract against the final DEF (the L on OVERLAP, every signal
pin at its place, side and layer, five TopMetal1 taps a rail, and nothing on
TopMetal2).

In the abstract, every obstruction is cut back from each pin on the pin's
own layer by that layer's minimum spacing in the technology LEF (0.21 um on
Metal2 to Metal4, 1.64 um on TopMetal1), so that your router can reach every
pin and tap without entering an obstruction. ``make chip-trial`` places the
abstract in a die with 500 um of margin, drops TopVia2 from TopMetal2
straps onto the ten taps, routes a wire from every signal pin to the die
edge and runs the router's checker. It passes only with no violation, no
unrouted net, no tap without TopVia2 and no pin within spacing of an
obstruction.

Releases 2.0 and 3.0 are new layouts for the same place in your chip. Their
abstracts keep release 1.1's size, the L on OVERLAP, every signal pin and
the ten TopMetal1 taps exactly, so your floorplan, grid and routing need no
change. Only the obstructions differ, because the block's routing is new.
The repository carries release 1.1's pins as a table (``flow/pins_r11.tsv``),
written from the abstract that ``make views`` built on release 1.1's commit.
``make check-abstract-r11`` compares a build's abstract with that table to
the database unit, in each pin's name, direction, use, layer and rectangles,
and fails on any pin or tap that is added, missing, moved, resized or on
another layer, and on any change of size or outline. The sign-off steps run
it on the views of the release they sign off. Release 1.1's abstract and
release 1.0's both pass it.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 keeps release 1.1's ports, pins, taps and outline, so it drops
into the same slot. What you can see of it from outside differs as below.
The figures come from release 2.0's closing run (``make signoff`` on a
clean clone of commit 7ce879a) and release 1.1's release run.

=================================  ===============================  ===============================
item                               release 1.1                      release 2.0
=================================  ===============================  ===============================
pins, taps, outline                as placed in 1.1                 the same, to the database unit
obstructions in the abstract       from 1.1's routing               from 2.0's routing
update pass, typical corner        68.37 mW                         39.49 mW
solve window, BIST run             72.76 mW, 61.78 mW               41.76 mW, 34.89 mW
clk's mean insertion, slow corner  2.467 ns                         2.454 ns
aclk against clk, slow and fast    +0.041 ns, -0.038 ns             -0.022 ns, +0.038 ns
``coef_*`` while coef_tvalid low   followed the internal registers  hold the last beat offered
spare cells                        none                             87 clusters (see Metal-only ECOs)
=================================  ===============================  ===============================

Every beat offered on the coefficient stream, and every handshake, is the
same as in release 1.1. Only the values of ``coef_tdata``, ``coef_tlast``
and ``coef_tuser`` while ``coef_tvalid`` is low changed: they now hold the
last beat offered, because the stream's output registers are clocked only
as a beat enters them. Their values in a core reset are given in the
interface (section "Streams"). The Liberty models, the SDC of each mode, the
netlist, the SPEF and the GDS of release 2.0 were new.

Changes since release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.1 is a new layout of release 3.0's RTL in the same slot, with
the same ports, pins, taps and outline. One behaviour changed: BIST's done
rises one clk cycle after the last compare, and a start clears the fail
flags one cycle after done, so a core reset at any clk edge leaves
BIST_STATUS with the result of one run or with done clear. BIST_BUSY lasts
one cycle longer. Its views are new, so time your chip against release
3.1's. Its closing run gave 40.35 mW over the update pass, 42.65 mW over the
solve window and 35.78 mW over the BIST run at the typical corner, and aclk
+0.037 ns and -0.009 ns against clk at the slow and fast corners.

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new layout of the block's RTL with release 2.0's
floorplan, grid, clock structure and spare cells. It changes no port, pin,
tap or outline, and the port budgets of every mode are release 2.0's, so it
drops into the same slot. The behaviours below changed. The specification
(section "Release 3.0") lists them with the sections that give them in full.

=================================  ===============================  ===============================
item                               release 2.0                      release 3.0
=================================  ===============================  ===============================
end of an update pass              when its last beat enters the    in the cycle after its last
                                   output registers, with up to     beat has moved at the port
                                   two beats still at the port
``PASS_CYCLES``, update pass       counts to that entry             counts to the cycle in which
                                                                    the last beat moves
factor valid                       set by every completed factor    kept for a range of groups, and
                                   pass                             an update outside it is refused
``ERROR.OVERFLOW``                 not set by a clamp of ``h2``,    set by every clamp before a
                                   and set by some clamps after a   failing pivot or ``gamma``,
                                   failing pivot or ``gamma``       and by none after it
``coef_tdata``, ``coef_tlast``,    cleared at once, with            cleared at a clk edge of the
``coef_tuser`` at a core reset     ``coef_tvalid``                  reset, not at once (interface,
                                                                    section "Streams")
AXI slave at a core reset          ready falls at once, and a       ready falls at the second aclk
                                   waiting access is answered       edge, and an access accepted
                                   SLVERR at the next aclk edge     after rst_n falls is answered
                                                                    SLVERR, never carried out
AXI slave after a core reset       ready from the second aclk       ready from the fourth aclk
                                   edge after the release           edge after the release
access at an AXI reset on its      could reach the registers torn   never takes effect
handshake edge
register access, func and mbist    response from the second aclk    response from the third aclk
                                   edge after the handshake         edge after the handshake
BIST request at a core reset       a core reset with BIST_CTRL at   a core reset starts no run and
                                   1 started a run                  stops a run in progress
BIST done and fail flags           cleared by a core reset          held through a core reset or a
                                                                    TAP reset alone
``rst_n`` pulse in test mode       an access that waits is          an access that waits is
while an AXI access waits          answered OKAY                    answered SLVERR
=================================  ===============================  ===============================

The Liberty models, the SDC of each mode, the netlist, the SPEF, the GDS
and the abstract's obstructions are new, so time your chip against release
3.0's views. Its closing run (``make signoff`` on a clean clone of commit
11a8307) gave these figures, against release 2.0's:

=================================  ===============================  ===============================
item                               release 2.0                      release 3.0
=================================  ===============================  ===============================
update pass, typical corner        39.49 mW                         40.62 mW
solve window, BIST run             41.76 mW, 34.89 mW               42.97 mW, 35.41 mW
clk's mean insertion, slow corner  2.454 ns                         2.336 ns
aclk against clk, slow and fast    -0.022 ns, +0.038 ns             +0.041 ns, -0.001 ns
=================================  ===============================  ===============================

The grid note and the generated tables of these notes give release 3.1's
figures, from its closing run (``make signoff`` on a clean clone of commit
5750c78).

Both netlists leave out the fill cells, which have no function. The netlist
with supplies carries the VDD and VSS pins of every cell and macro.

.. include:: model_timing.rst

Outline and placement
---------------------

The outline is an L, a 3:2 rectangle, wider than tall, without its
northeast quarter. The abstract's SIZE is the bounding rectangle,
3,208.32 x 2,139.48 um, and its OVERLAP layer holds the L as one polygon
with these corners, in um from the block's origin:

=====  ==========  ==========
point  x           y
=====  ==========  ==========
1      0           0
2      3,208.32    0
3      3,208.32    1,069.74
4      1,604.16    1,069.74
5      1,604.16    2,139.48
6      0           2,139.48
=====  ==========  ==========

Your placer must read the OVERLAP shape, or it will take the notch as part
of the block.

The notch belongs to the chip's coefficient memory. Inside the block it has
no rows, a placement blockage and a routing blockage on every layer, so no
cell, wire, via or strap of the block lies in it. The routing blockage
reaches the notch's two inner edges, except for a window at each
coefficient pin on the pin's own layer, too narrow for another net's wire.
Place the coefficient memory inside the notch and wire it to those pins from
the notch side.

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

Skew between clk and aclk
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's own trees are timed from its pins, so any skew between the clk
and aclk pins shifts every path between the two domains. If aclk arrives
later than clk, the clk-to-aclk hold paths and the aclk-to-clk setup paths
lose that much slack. If aclk arrives earlier, the clk-to-aclk setup paths
and the aclk-to-clk hold paths lose it. The skew that your tree may leave at
each corner is therefore the smaller slack of each pair, taken from the
sign-off timing of the block with its own uncertainty (3% of the period for
setup, 50 ps for hold) and OCV already applied:

.. include:: integration_skew.inc

The sign-off timing tables give each endpoint's worst path only. An endpoint
that the other domain reaches through logic, but whose own worst path
starts in its own domain, could hide a worse crossing path, so its slack is
taken as a bound. Where that bound is lower than the worst crossing path
that the tables show, the table gives the bound and that path's slack in
parentheses. The figures therefore err on the safe side. Keep the skew
between the two pins, measured as the difference of their arrival times at
the same corner, within the fast corner's figures at the fast corner and
the slow corner's at the slow corner.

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
                   which can cut a group. A BIST run in progress stops,
                   and a BIST request that waits is dropped. From the
                   second rising edge of aclk, AXI accesses are not
                   accepted and those that wait are answered with SLVERR.
                   After release the matrix stream is flushed until the
                   next start.
aresetn    aclk    Only the AXI4-Lite channel state is cleared. A running
                   pass goes on, and an access in flight is dropped without
                   a response.
trst_n     tck     The TAP, the test-mode register and the BIST request
                   register are cleared. A BIST request that waits for a
                   pass, and a run in progress, complete. The result is kept
                   in the core.
=========  ======  =========================================================

Each domain has its own rules:

=========  =================================================================
reset      rules for the chip
=========  =================================================================
rst_n      Assert at any time, and it acts at once. The core leaves reset
           on the second clk edge after the release, so clk must run. The
           AXI slave sees both edges of the reset through synchronizers on
           aclk. Its ready outputs fall at the second rising edge of aclk
           after rst_n falls and can rise again at the fourth after it
           rises, so aclk must run too. Run a factor pass before the next
           update pass, because factor valid is clear. A core reset keeps
           the done and fail flags of a completed BIST run and starts no
           run, so shift a 0 and then a 1 into BIST_CTRL to request one
           after it. A run that it stops reads done and the flags as 0.
aresetn    Assert at any time, and it acts at once. A running pass and a
           BIST run go on. After the release the slave can raise its
           ready outputs from the sixth rising edge of aclk. Reset the AXI master with it,
           because an access in flight is dropped without a response.
trst_n     Assert at power-up with the other two. In test mode assert it
           only while rst_n and aresetn are asserted (see below). A BIST run
           is not stopped by it, and BIST's done and fail flags hold through
           it until the next run starts. Asserted together with rst_n, as at
           power-up, it clears them. The TAP follows tms from the third
           rising edge of tck after trst_n rises.
=========  =================================================================

No port accepts a transfer while the logic behind it is in reset, but for
the AXI slave in the first two aclk edges of a core reset. An access that it
accepts there is answered SLVERR and never carried out, so a master only has
to wait for ready.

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
so beats offered early simply wait. While a pass still runs after its last
matrix, the block can take up to three beats of the next pass and keeps them
for it. An abort or a core reset discards them with the flush, so send that
pass again from its first beat. After an abort or a core reset, however, the
block holds ``mat_tready`` high and discards every beat until the next pass
start.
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

The block keeps these rules, so your consumer may rely on them:

=================================  ==========================================
beat                               ``coef_tuser``, ``coef_tlast``
=================================  ==========================================
first beat of a pass's first       ``coef_tuser`` = 3, ``coef_tlast`` = 0
group
first beat of any other group      ``coef_tuser`` = 1, ``coef_tlast`` = 0
beats 2 to 15 of a group           ``coef_tuser`` = 0, ``coef_tlast`` = 0
beat 16 of a group                 ``coef_tuser`` = 0, ``coef_tlast`` = 1
=================================  ==========================================

``coef_tuser[1]`` is never set without ``coef_tuser[0]``, and ``coef_tlast``
comes only on the 16th beat. Groups arrive in ascending order, so the n-th
complete group of a pass (counting from 0) is group ``GROUP_FIRST + n``,
provided that no group was dropped. A group is cut short in two cases:

* An abort (``CTRL.ABORT`` or a framing error) stops the sequencer at once.
  The block still sends the beats that its two output registers hold, at
  most two, and then sends nothing more in that pass.
* A core reset drops ``coef_tvalid`` at once, whatever the output registers
  hold. ``coef_tdata``, ``coef_tlast`` and ``coef_tuser`` change only at clk
  edges, so a beat that you take is always whole; the interface (section
  "Streams") gives their values in the reset.

In both cases the cut group has no ``coef_tlast`` and is dropped at the next
``coef_tuser[0]``, which is the first beat of the next pass. Your consumer
may hold ``coef_tready`` low for as long as it needs, since the block waits.
Stalls lengthen the pass, as the cycle limits assume full rate.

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
position, so the VDD and VSS pins of one tap site lie 30 um apart. The
block's TopMetal1 straps run vertically, across the chip's horizontal
TopMetal2. The SRAMs' array supply is joined to VDD inside the block, so VDD
and VSS are the only supplies.

The VDD and VSS pins of a tap site share their 20 um band, so one strap as
wide as a pin can't cross both. Run a TopMetal2 strap of each net across
the site inside that band (the chip trial uses two 6 um straps 6 um apart),
and join each strap to its own pin with a TopVia2 array over their overlap.
The table gives each pin's centre, the most current that it carries, and
the cuts that this current needs against 70% of the technology LEF's
limit. The chip trial's arrays hold 30 cuts a tap, above every figure of
the table, which keeps the via's resistance out of the block's drop
budget.

.. include:: integration_power.inc

The strap that carries a tap's current on TopMetal2 must itself stay within
the chip's current-density limit.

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

Metal fill
~~~~~~~~~~

The block carries no metal fill, and the kit's density rules were not run
on it. The layout was checked with the kit's main DRC rules only. The
merged chip must therefore be filled by the chip's own fill step, and the
density rules must be run on the chip.

Over the L, the chip's fill may place shapes on TopMetal2 freely, and on
Metal1 to TopMetal1 only in the block's empty areas at the kit's spacing to
every shape of the block. Note these limits:

* Metal5 over the macros and the logic around the notch's inner corner
  must stay within the kit's maximum density of 60% in any 200 um window. The block's straps take at most 25%
  of Metal5 there and its buses most of the rest, so add little or no
  Metal5 fill over them.
* Fill adds capacitance that the block's SPEF and timing models leave out.
  After filling, extract the block's wires with the fill and time the block
  flat from its netlist if its slack at the slow corner is in doubt.

Test
----

The TAP follows IEEE 1149.1 without a boundary-scan register. tck runs at
25 MHz for the TAP and for scan shift. The instruction register is four
bits wide, and the interface (section "Test access port") gives each data
register's fields.

===========  ======  ======================================================
instruction  code    use
===========  ======  ======================================================
IDCODE       0001    read the block's identifier, selected after a TAP reset
BYPASS       1111    pass tdi to tdo through one flop, also for any code not
                     listed
TEST_MODE    1000    enter and leave test mode (one bit)
BIST_CTRL    1001    request one memory BIST run (one bit)
BIST_STATUS  1010    read BIST done, busy and the ten fail flags (12 bits)
===========  ======  ======================================================

The scan ports are timed against tck with the 16 ns budget of the port
table above:

====================  ===  ===================================================
port                  dir  function
====================  ===  ===================================================
``scan_en``           in   shift when high, capture when low, low outside test
``scan_in[7:0]``      in   chain inputs, one a chain
``scan_out[7:0]``     out  chain outputs, one a chain
====================  ===  ===================================================

The block is full scan. The chain lengths and the test times below are
release 3.0's, from its closing run.

.. include:: integration_test.inc

A pattern shifts for as many tck cycles as the longest chain has flops and
captures on one more, and the next load overlaps the unload. The lockup
latch at a change between the clk and aclk trees adds no shift cycle. The
BIST time is the testbench's BIST window on the RTL under the sign-off
command, from the TAP's request to the TAP's read of done, so it includes
the polling of BIST_STATUS.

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

The TAP's own registers, the reset synchronizers and the first stage of
each other synchronizer are not in the chains.

Leaving test mode
~~~~~~~~~~~~~~~~~

1. Assert rst_n and aresetn.
2. Load TEST_MODE and shift a 0, or reset the TAP.
3. Run clk and aclk and release rst_n and aresetn. The reset synchronizers,
   held in reset throughout test mode, then release each domain on its own
   clock. BIST's done and fail flags read 0 afterwards, because their own
   synchronizer was held in reset too.
4. Run a factor pass, because the core reset has cleared factor valid.

Outside scan, hold scan_en low. A high scan_en in functional operation
switches every scan flop to its scan input.

Memory BIST
~~~~~~~~~~~

Memory BIST runs in functional mode, with test_mode at 0, rst_n released
and clk at 115 MHz.

1. Load BIST_CTRL and shift a 0 and then a 1 into its register. A request
   is taken only on a rise of the synchronized request bit while the core
   is out of reset, so a bit that is already 1, or that rose during a core
   reset, requests nothing.
2. If a pass is running, the request waits until the pass ends, and
   ``STATUS.BIST_BUSY`` is set. Starts are refused until BIST is done.
3. Read BIST_STATUS until its done bit is set. Bits 11:2 are the fail flags
   of macros 0 to 9.
4. Run a factor pass, because BIST clears factor valid.

BIST tests one facing pair of SRAMs at a time, to keep its power below that
of the update pass. The table above gives its run time.

Performance counters
--------------------

The block counts its own clk cycles in ``PASS_CYCLES``,
``MAX_GROUP_CYCLES`` and ``MAX_PIVOT_CYCLES``. They are cleared at an accepted start
and hold their values after the pass. Read them after the first update pass
in the chip to see that the pass fits the frame with your stream source and
consumer. The limits are given in the specification (section "Cycle
budget").

Metal-only ECOs
---------------

From release 2.0 on, the block carries clusters of spare cells, so that
a change of function found after tape-out can be made in the metal and via
layers alone, with every cell left where it stands. Each cluster holds two
inverters, two NAND2, two NOR2, an a21oi, a mux2, a buf_2 and a plain
flop (sg13g2_dfrbpq_1), with the tie cells that hold their inputs, and
every point of the rows lies within 200 um of a cluster. The specification
(section "Spare cells") gives the grid and the cluster contents. A spare
cell is named ``spare_<cluster>_<kind>_<index>``, its tie cells
``spare_<cluster>_tielo_<index>`` and ``spare_<cluster>_tiehi_0``, and
each output is on a net of its own named after the cell and pin (for
example ``spare_12_nand_1_Y``).

Take a spare cell as follows:

#. Find the cluster nearest to the logic that you change, from the
   placements of the final DEF, and pick its cells by kind.
#. Disconnect each input that you use from the cluster's tie net and
   connect it to its new driver. The tie cell stays, with its other loads.
#. Move the loads that the new cell must drive from their old net to the
   spare's output net.
#. For a spare flop, also connect ``CLK`` to a leaf net of the tree that
   clocks the flops around it and has fewer than eight sinks, Liberty's
   fanout limit, or through the cluster's spare buffer from such a net, and
   ``RESET_B`` to the reset of that domain
   if the flop needs one. Such a flop is on no scan chain, so the scan
   test loses its coverage.
#. Route only the nets whose pins changed. On the final database:
   ``global_route -start_incremental``, the connections of steps 2 to 4,
   ``odb::dbWire_destroy`` on each touched net, ``global_route
   -end_incremental`` and ``detailed_route``, with every other signal net
   marked dont_touch for the route and released after it, because the
   router otherwise cleans up metal patches of untouched nets around the
   ones that it routes. Leave the fill cells where they are.

The router can also move wires of nets that you did not touch, the clock
trunks among them, so extract the whole block again and time it in every
mode at both corners. Run the sign-off command on the result with a
``[frozen]`` table that keeps ``base_layers``, which proves that no cell
moved, and with the reference netlist of the equivalence checks made by the
same change on the synthesis netlist of the release that you change,
because a new synthesis of the patched RTL maps untouched logic anew.
``make check-spares`` fails on a cluster that is not whole, or on a spare
that an ECO took, unless the spare is named in its list of taken spares
(``SPARE_USED``), so that a new ECO sees which spares are left. No ECO has
been made on release 3.0, so every cluster is whole.
