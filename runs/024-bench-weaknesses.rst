Two weaknesses of the testbench
===============================

Release 2.0 left two gaps in the testbench, which its lock held back. Mutant
19 of the sign-off draw survived, and the AXI slave's two response
assertions were seen to fail only in the run ``reset_phases``, next to a
core reset. The RTL and the mutant draw are as they were.

Mutant 19
---------

The mutant inverts bit 1 of the OR that adds the third lane's line to the
round line mask in ``fac_round_rows``. That OR acts only in rounds 0 and 1,
so line 1 stays in the mask of round 1. When line 1 is the column of a
factor step and round 1 has rows, the final term's round 1 then carries the
pivot tag as well, and its result reaches the sequencer as a second pivot
of line 1. The lanes' unsigned pivot register is loaded only for the pivot
term, so the result writes line 1's own pivot again. The pivot unit takes
the repeated reciprocal request in the next cycle, and that reciprocal
comes back one cycle after the first and is dropped, since the sequencer no
longer waits for one.

Release 2.0's record says that an RTL assertion catches the mutant. On a
copy with the drawn change, the sequencer's assertion
``a_factor_reciprocal_taken`` did not fire in the runs ``workload``,
``masks``, ``stalls`` (seed 1), ``resets`` and ``solve``. It fires on a
copy that keeps line 1 in every round, where a third pivot result meets a
busy reciprocal. The mutant check leaves assertions out in any case.

The sign-off command's own mutated netlist was simulated with and without
the mutant under a scratch copy of the bench, not kept, that makes one
factor pass and one update pass for each of the 255 active masks, one group
each. Every coefficient, every error bit and every other register read was
the same. Only
``MAX_PIVOT_CYCLES`` of the factor pass differed, for the three masks in
which line 1 and exactly one line of the second round are active (0x0A,
0x12, 0x22). There the second pivot restarts the count one cycle after line
1's pivot, and the register reads 17 where the unchanged RTL reads 18. The
mutant is therefore not equivalent, and no proof was tried.

The specification now says that each pivot is counted once and that every
step of a factorization is the same chain whatever the mask (the
reciprocal with its seed read, the scale of the column and the final term
of the next pivot), so every factor pass with two active lines or more
reads the same figure. The unchanged RTL reads 18 after all 247 such masks
and after every factor pass of the runs, stream gaps included. The bench
now holds every completed factor pass with a pivot interval to the figure of
its run's first one, and the solve run gains a factor pass at 0x12 after
its pass at 0xFF.

The first form of the check relied on the solve run's pass at 0x42, which
fails on a hand-written mutant that keeps line 1 in every round. The
sign-off run showed that the drawn mutant still survived, because its OR
does not act in round 2. The patch ``tests/faults/pivot_counted_twice.patch``
now makes the drawn change, and ``make test-bench-mutant`` shows the solve
run failing on a copy with it::

  solve: error: ACTIVE_MASK 0x12, nothing leaving, factor pass: MAX_PIVOT_CYCLES 17, where the first factor pass of the run read 18
  the bench failed on mutant 19, as it must

Held responses in test mode
---------------------------

No run held a response in test mode with its ready low for more than a few
tck edges, except next to a reset. The new run ``held_responses`` enters
test mode under reset and then has no reset at all. It offers writes and
reads of ``ACTIVE_MASK`` with the ready held low for 2, 4, 7 and 12 tck
edges after the response appears, then ``ID`` and an address outside the
table (SLVERR) for 2 to 5 edges. At every edge of the hold it checks that
valid is still high and that the response and the read data have not
changed. When the ready rises it checks that the next edge takes the
response, and then the response code and the read data. The run stays in
test mode to its end, because leaving it needs a reset.

``make test-axi-faults`` now runs the bad slaves ``bresp_dropped`` and
``rresp_dropped`` in ``held_responses``. Each must stop at its own
assertion in both simulators, and, run on past the assertion, the bench
must fail on its own port check::

  held_responses: error: write of ACTIVE_MASK in test mode, response held for 2 tck edges: the response was dropped at tck edge 1 with the ready low

The other two bad slaves stay in ``axi_reset_test_mode``.

Figures
-------

=========================================  ======================  ======================
item                                       before                  after
=========================================  ======================  ======================
mutants, all                               28 of 30                29 of 30
mutants, control logic                     20 of 20                20 of 20
survivors                                  15, 19                  15
coverage, lines and branches               98.02% and 96.15%       98.025% and 96.149%
``bresp_dropped``: run, assertion at       ``reset_phases``,       ``held_responses``,
                                           76,691.314 ns, next     1,891.314 ns, no
                                           to an ``rst_n`` pulse   reset after the entry
``rresp_dropped``: run, assertion at       ``reset_phases``,       ``held_responses``,
                                           74,651.314 ns           2,251.314 ns
bench's own failure on these two           52 ns later, in the     at the first held
                                           core reset's case       response, in the hold
bench runs, time together in the first     11 runs, 12.1 s         12 runs, 13.2 s
simulator
=========================================  ======================  ======================

The fault times before are those of record "AXI slave assertions bound to
an AXI reset". The times after are as the second simulator prints them, and
the first stops at the same tck edge.

Sign-off
--------

``signoff run signoff/dawsonite_vpc.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the final sources::

  PASS  bench        17 of 17 items passed, 256 s
  PASS  coverage     3 of 3 items passed, 256 s
  PASS  mutants      2 of 2 items passed, 654 s
          note: survivor 15 (all): rtl/sync_2ff.sv:15: u_axi.u_axi_alive_reset_sync.stage1 is never reset
  SIGNOFF PARTIAL dawsonite_vpc (not signed off): 5 passed

The design check counts 12 runs, the most it allows, so a further run will
have to join an existing one. The bench figures are release 2.0's (update
pass 75,307 cycles, group 294, masks 308, pivot 18). Coverage is 98.025% of
lines (1,886 of 1,924) and 96.149% of branches (849 of 883), as before. The
mutant check catches 29 of 30 and 20 of 20 in control logic. Mutant 19 is
caught by the run ``solve``. Survivor 15 is the one that ``make
mutant-proof`` proves, which was not run again here.

``make test-axi-faults`` passed: every run in both simulators on the
unchanged RTL (13.2 s together in the first), the two bench checks on bad
vectors, and the four bad slaves at their own assertions in both
simulators, the two response faults in ``held_responses``.

Not run
-------

Gate-level simulation of the new run and of the new factor check on the
synthesized and final netlists, the rest of the sign-off command's checks
and the layout were not run. The RTL did not change, so no layout check
depends on this work, but the sign-off command's gatesim check will run
``held_responses`` on the netlists for the first time at the next whole
run. ``make mutant-proof`` was not run.
