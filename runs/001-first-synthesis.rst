First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
8.696 ns clock, at both lane counts that the requirements accept, from
``make synth`` (``tools/synth.tcl``).

=====  ===========  ======================  ==============  =================
LANES  cells        without buffers, ties   cell area um2   worst setup (ns)
=====  ===========  ======================  ==============  =================
3      99,815       94,142                  1,504,363       -1.711
4      109,005      103,092                 1,620,114       -2.237
=====  ===========  ======================  ==============  =================

Both counts are far above the estimate of 31,000 cells, and LANES = 4 is also
above the sign-off size limit of 93,000 cells (1.5 times the planned 62,000).
LANES = 3 comes nearest the estimate, so the lane count is 3.

The report's worst paths were a 32-bit counter increment and the sum of a
lane's partial products, both built as long carry chains in the report's
delay model, while the synthesis estimate itself met the clock by 0.21 ns.
Placement (run 2) repaired them.

By module, synthesized alone at the same corner and clock:

==============  =======  =====
module          cells    flops
==============  =======  =====
mac_lanes       47,012   5,906
one cmac_lane   11,653   1,032
pivot_unit      12,783   1,094
working_buffer  7,027    1,280
factor_store    4,111    1,471
stream_in       1,492    400
==============  =======  =====

The lanes carry much wider operand and result paths than the arithmetic
needs. An area round on the engine followed (see the README's figures).
