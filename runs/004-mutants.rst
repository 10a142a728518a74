First mutant run
================

``signoff run --only mutants`` on the RTL that first passed the whole bench
caught enough mutants to pass both bars, in 535 s at six cores. Eight
survived:

===  ========  ================================================================
no.  draw      place and change
===  ========  ================================================================
14   all       reset_sync: ``rst_async_n`` stuck at 1 in the test-mode bypass of
               the AXI reset synchronizer
17   all       sequencer: ``bist_pending`` stuck at 0 in ``bist_blocking``
21   all       sequencer: a bit of the correction term select stuck at 0
25   all       sequencer: ``group_timer_run`` stuck at 0
97   control   sequencer: ``in_index == 0`` stuck at 1 in ``group_started``
105  control   axi_lite_slave: ``ack_q`` stuck at 0 in ``can_offer``
106  control   sequencer: ``start_accept`` stuck at 1 in ``run_first``
110  control   sequencer: ``bist_running || bist_done`` stuck at 1 in
               ``bist_granted``
===  ========  ================================================================

Survivor 105 is unreachable with running clocks: aclk is exactly clk/2, so the
acknowledge always falls before the slave is idle again. An assertion
(``a_ack_low_when_idle``) states this, and the term stays in the design.
Survivor 14 shows only in test mode with a stopped reset, which the
functional bench does not enter. For the others the bench gained checks
(a start while BIST waits, cleared and latched counters at a start, an
empty leave mask on a full factor); the mutant run in CI shows which of them
still survive.
