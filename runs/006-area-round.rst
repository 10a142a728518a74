Area round on the engine
========================

After run 1 the lanes were found to carry operand and result paths wider
than the arithmetic needs. The engine was reworked in seven committed steps,
each checked bit for bit against the reference model by the engine tests and
the whole testbench, with the cells measured by ``make synth LANES=3``.

=====================================  ======  ======
step                                   cells   change
=====================================  ======  ======
start (cells without buffers, ties)    85,152
17-bit multiplier operands, 36-bit     79,292  -5,860
start values and exact results
clock gates in the lanes               75,615  -3,677
clock gates in the sequencer's         73,738  -1,877
deletion arrays
clock gates in the pivot unit          72,524  -1,214
solve buffer stored inverted           70,205  -2,319
narrower row reads                     69,796  -409
two slots for lane 2                   69,572  -224
=====================================  ======  ======

One lane went from 11,653 to 8,249 cells and the three lanes with the solve
buffer from 47,012 to 33,926. The aims (65,000 cells for the block and
25,000 for the lanes) were not reached: each lane needs four 17x17
multipliers of about 950 cells and about 900 flops for its schedule, and the
solve buffer with its issue logic is about 9,500 cells. Going further would
take fewer multipliers a lane or a solve buffer written in one direction
only, which changes the schedule. The cycle figures did not move
(294 cycles a group, 75,307 a pass, 308 for the worst leave mask).

Tried and reverted: carrying only the upper start-value bits in lanes 1 and
2 (264 more cells), folding the start value into a product (65 fewer), a
37-bit accumulate adder (more cells), and storing the working buffer
inverted (910 more).

The clock gates turned the gated arrays into memories in the mutant run's
model, which its prover cannot read, so survivors are no longer tried for
equivalence. The mutant bars still pass (26 of 30 and 17 of 20).
