First placement
===============

The LANES = 3 netlist (99,511 cells, 14,622 registers, 1.503 mm2 of standard
cells) went through the floorplan, scan swap, power grid and timing-driven
placement (``make place``, four threads).

The outline follows from 52% utilization over the L and the synthesized cell
area: 3,399.36 x 2,268.00 um, with an L of 5.78 mm2, against about
2,940 x 1,960 um in the plan, which assumed 0.75 mm2 of cells. Utilization
was 51.95% at the floorplan and 57.0% after placement with 110,721 cells.

==========  ===========  ========  ========  =======  =============
mode        worst slack  clk       aclk      tck      asynchronous
==========  ===========  ========  ========  =======  =============
func        +1.078       +1.078    +5.377    +2.406   +3.213
mbist       +1.078       +1.078    +5.377    +2.406   +3.213
==========  ===========  ========  ========  =======  =============

The worst path in both modes ends in MAC lane 2. An earlier run, in which
the 640 staging registers were placed freely, left one of them far from its
macro and missed setup by 1.64 ns. The flow now fixes each staging register
in the two rows beside its macro's pins before global placement.

Stage times: floorplan 3 s, scan swap under 1 s, grid 4 s, placement 155 s.

Open after this run: the eight scan chains are 1,820 flops long, against
about 800 in the plan, because the design has 14,600 flops.
