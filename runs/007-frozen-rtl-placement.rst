Frozen RTL: placement and netlist checks
========================================

The frozen RTL (commit 0a074b4) at LANES = 3 synthesized to 73,442 cells
(69,348 without buffers and ties) and 1,175,485 um2 of standard cells. The
flow derived the outline from 52% utilization over the L:

==================  ===============
W x H               3,208.32 x 2,139.48 um
L area              5,148,102 um2
bounding box        6,864,136 um2
floorplan           51.99% over the L
after placement     56.69% with 82,450 cells
==================  ===============

Placement (``make place``, four threads) gave, at the slow corner with
estimated wires:

======  ===========  =======  ======  ======  ======
mode    worst slack  clk      aclk    tck     TNS
======  ===========  =======  ======  ======  ======
func    +1.353       +1.353   +5.491  +2.413  0
mbist   +1.353       +1.353   +5.491  +2.413  0
======  ===========  =======  ======  ======  ======

The worst clk path is the read of macro 0 into its staging register
(``u_store.staged[0][17]``).

The project's netlist simulations ran on this placed netlist: every one of
the eight chains shifted with the sequence appearing after 1,503 or 1,504
cycles (the traced chain lengths), a capture matched all 11,386 predicted
bits, and memory BIST through the TAP finished within 51,752 clk cycles with
all ten fail flags clear. These are placed, not routed, netlists.
