aclk matched to clk at both corners
===================================

aclk is clk divided by two outside the block, with rising edges aligned at
the pins, so the two trees must reach their registers together. The
project's clock check allows 0.05 ns between the mean insertion delays of
the two clocks, at every corner. In release run 4 aclk arrived 0.053 ns
before clk at the slow corner and 0.074 ns before it at the fast corner.

Cause
-----

The clock tree stage builds aclk's tree for its 66 registers and then puts
delay cells after the AXI root mux until aclk's mean arrival comes within
0.05 ns of clk's. It does this once, at the slow corner, on estimated wires.
Routing then moved the two trees 8 ps further apart.

A walk along both trees on release run 4's extracted layout showed why one
corner is not enough. Every cell in either tree slows down 2.2 to 2.7 times
from the fast to the slow corner, but the wire delay between a driver and
its loads hardly changes. clk's tree spans the block, and its wires carry
about 0.14 ns of its 2.47 ns at the slow corner. aclk's tree is local and
has almost no wire delay, so its arrival scales 2.33 times against clk's
2.22. A 400 um detour of buffers on aclk, tried on estimated wires, scaled
2.33 times as well, since a long wire also slows its driver.

Fix
---

The ECO stage now resizes aclk's four delay cells on the routed,
extracted layout, and judges each size at both corners at once. A round
tries every cell in every size of the trim list (buffers of size 1, 2 and
4, and the three delay gates), and the pairs of changes whose summed
effects look best, and keeps the change that most lowers the larger of the
two gaps. The resized cells' nets are routed again with the held nets.
Where the routed gap is still over 0.045 ns, the stage trims and routes
once more.

A resized cell's nets lose their extracted parasitics, and the first trials
read 8 ps fast at the slow corner for that reason. Each trial's change is
now read on estimated wires and added to the gaps on the extracted ones.
The routed result still came out 7.5 ps later at the slow corner than
foreseen after the first pass, so the second pass was needed.

The clock check now runs in the layout tool's timer, the one that the ECO
matches aclk with. On release run 4's layout it read aclk 2 ps earlier at
the slow corner than the other timer had.

Results
-------

Trial layout of the closing commit's flow in ``build/`` (``make final
THREADS=8``, then the ECO and final stages again with the trim as it is
now). The stages before the ECO are those of release run 4, and the gaps
before the trim repeat its figures.

=============================================  ==========  ==========
aclk mean arrival less clk's (ns)              slow        fast
=============================================  ==========  ==========
release run 4, clock check                     -0.053      -0.074
before the trim, ECO stage                     -0.0547     -0.0742
first pass, foreseen                           +0.0378     -0.0384
first pass, routed                             +0.0453     -0.0355
second pass, foreseen                          +0.0391     -0.0386
second pass, routed                            +0.0374     -0.0392
final layout, clock check                      +0.037      -0.039
=============================================  ==========  ==========

The first pass set ``aclk_delay_034198`` to a size 1 delay gate and
``aclk_delay_234200`` to a size 3 delay gate, and the second set
``aclk_delay_334201`` to a size 1 buffer. The clock check passed in every
mode and corner.

With cells alone the gap cannot be made much smaller than about 0.037 ns at
each corner, because the 0.1 ns that aclk must gain comes from cells. The
check's margin is therefore 11 ps.
