Abstract tried at a chip
========================

Release 1.0's LEF abstract, as the views step writes it, has a TopMetal1
obstruction that covers all ten supply taps, and Metal2 to Metal4
obstructions that overlap the signal pins. Whether a chip's grid and router
accept pins under an obstruction had not been tried. Release 1.1 adds a
step after the abstract that cuts every obstruction back from each pin on
the pin's own layer by that layer's spacing in the technology LEF, 0.21 um on
Metal2 to Metal4 and 1.64 um on TopMetal1. An obstruction that reaches into
a pin's shape grown by the spacing is split into the rectangles around it.
Every other shape is kept. The views step itself is unchanged, so release
1.0's views rebuild as they were.

The trial
---------

``make chip-trial`` places the abstract as a fixed macro in a die with
500.64 um of margin all round, a whole number of track steps. Each of the
396 signal pins gets a net of its own to a port on the die edge straight
out from it, on the pin's layer, so the coefficient pins reach the east
and north die edges across the notch. Each tap row gets a 6 um VDD and a
6 um VSS strap on TopMetal2 across the block, both inside the tap's 20 um,
and a macro grid drops TopVia2 arrays from them onto the taps. The nets
are routed on Metal1 to TopMetal1 by global and then detailed routing, and
the router's checker is run on the routed chip.

The trial counts four things and passes only when each is zero: the
checker's violations, nets whose wire does not join pin and port, taps with
no TopVia2 cut inside them, and pin shapes within their layer's spacing of
an obstruction on that layer. The last count was added because the router
routed onto pins that an obstruction overlaps, so routing alone does not
show them. Each trial took 1 to 4 s at ``THREADS=4``, with a peak of
266 MB.

Results
-------

The 1.0 abstract is ``views/dawsonite_vpc.lef`` of a fresh build of
release 1.0's layout, and the cut abstract is that file after the pin step.
The ECO layout of release 1.1 had no views yet, so the cut 1.0 abstract
stands in for it.

=============================================  ============  ============  ============
count                                          1.0           cut           bad case
=============================================  ============  ============  ============
pin shapes within spacing of an obstruction    377 of 406    0             1 (clk)
router's checker, violations                   2             0             0
signal nets unrouted                           0 of 396      0             0
taps without TopVia2                           0 of 10       0             0
TopVia2 cuts on each tap                       30            30            30
verdict                                        FAILED        PASSED        FAILED
=============================================  ============  ============  ============

On the 1.0 abstract every one of the 377 pin shapes is overlapped by an
obstruction on its own layer, not only approached: 85 of the 100 Metal2
pins, all 198 Metal3 pins, 84 of the 98 Metal4 pins and all ten taps. The
router still reached every pin, and the checker found two spacing
violations where the wires of two south-edge pins end beside the block's
obstruction::

    Chip trial: 377 of 406 pin shapes within spacing of an obstruction on their layer
    Chip trial: 2 violations from the router's checker
      violation: Metal Spacing, net:scan_out[7] inst:u_block at (1932.6200, 500.9500) - (1932.8200, 501.1250) on Layer Metal2
      violation: Metal Spacing, net:scan_in[0] inst:u_block at (2482.2200, 500.9500) - (2482.4200, 501.1250) on Layer Metal2
    Chip trial: 0 of 396 signal nets unrouted
    Chip trial: 0 of 10 taps without TopVia2
    CHIP TRIAL FAILED: 2 violations, 0 unrouted nets, 0 of 10 taps without TopVia2, 377 pin shapes under obstructions

The 1.0 abstract's taps were therefore already reachable. The grid
generator placed a full TopVia2 array on each of the ten taps under the
TopMetal1 obstruction, and the checker reported nothing there. The signal
pins were reachable for this router except at two pins, and only because
it routes across an obstruction that overlaps a pin.

The pin step cut 13 Metal2 obstructions into 271 pieces, 7 Metal3 ones
into 451, 9 Metal4 ones into 211 and 3 TopMetal1 ones into 25. The cut
abstract passed ``make check-views`` against the final DEF unchanged
(ABSTRACT CHECK PASSED, 396 signal pins at their places, five taps a
rail), so the check needed no change. The trial passed::

    Chip trial: 0 of 406 pin shapes within spacing of an obstruction on their layer
    Chip trial: 0 violations from the router's checker
    Chip trial: 0 of 396 signal nets unrouted
    Chip trial: 0 of 10 taps without TopVia2
    CHIP TRIAL PASSED: no violation, all 396 signal nets routed, TopVia2 on all 10 taps, every pin clear of obstructions

``make chip-trial-fails`` lays a Metal4 obstruction over ``clk`` and 1 um
round it in a copy of the cut abstract. The router reached ``clk`` through
it without a violation, and the trial failed on the obstruction count
alone (``obstructed: clk on Metal4 at 1220.780 0.000``). The same target
shows the pin step failing on a RECT cut short to three numbers and on a
missing abstract. In probe runs that are not part of the project, the
unrouted count failed on a net whose wire was deleted, and the tap count
on a chip without the TopMetal2 grid.

What was not run
----------------

The trial ran on the cut 1.0 abstract, not on release 1.1's own, which
``make chip-trial`` takes once the ECO layout's views exist. It uses the
router's checker on the abstract, not the kit's DRC on a chip GDS merged
with the block's. The cut leaves a ring of one spacing round each pin free
of obstruction, in which the block's own wire to the pin can lie. A chip
wire of another net that passes just outside that ring could come closer
to that wire than the spacing, and only a DRC of the merged GDS would show
it. No chip timing, antenna check of the merged layout or drop from the
TopMetal2 straps was run, and the straps were drawn for the trial, not to
the integration notes' advice of a strap as wide as the pin.
