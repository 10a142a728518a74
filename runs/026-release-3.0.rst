Release 3.0: design faults mended in the RTL, laid out once
===========================================================

Release 2.0's RTL with release 2.1's fix was run at its ports against the
specification, the interface and the integration notes, and its reset
crossings were read against the RTL. Eight faults came out, and the reading
of the crossings found one more of the same kind at the AXI reset. Each is
mended in the RTL, with release 2.1's fix folded in from its patches, and
the result is laid out once as release 3.0. The design review's table
"Faults at the ports and across resets" lists each fault with its mend and
its test. This record gives the tests that failed before each mend, what
each mend cost, and the closing run.

Tests that failed before the mends
----------------------------------

Each test was first run on the old design, where it failed, and each old
behaviour is kept as a patch in ``tests/faults/`` that ``make
test-design-faults`` applies to a copy of the sources. The run or unit test
must then fail with the message below, in both simulators for a bench run.
In the closing run on commit 65a8dfe every one did:

==========================  ======================  ===================================================
patch                       run or unit test        message that the old design must give
==========================  ======================  ===================================================
bist_request_on_reset       bist                    40 cycles after a core reset with BIST_CTRL at 1:
                                                    STATUS reads
bist_result_on_reset        bist                    after a core reset with BIST_CTRL at 1, expected 001
bist_fail_lags_done         ``tap_ctrl_tb``         not the result of one run
pass_done_before_last_beat  workload                500 cycles into a coefficient stall before
factor_valid_any_range      workload                an update was accepted on stored factors that are
                                                    not all of FACTOR_MASK
overflow_h2_untagged        errors                  overflow case 0, update pass: ERROR reads 00000000,
                                                    expected 00000004
overflow_past_pivot         errors                  overflow case 2, factor pass: ERROR reads 0000000e,
                                                    expected 0000000a
overflow_next_deletion      errors                  overflow case 9, update pass: ERROR reads 0000000e,
                                                    expected 0000000a
core_reset_split            ``axi_core_reset_tb``   axi_lite_slave: responding with no response valid
coef_beat_torn              resets                  coefficient beat changed in the core reset before a
                                                    clk edge
axi_reset_torn              ``axi_reset_edge_tb``   register strobe for an access torn by the AXI reset
==========================  ======================  ===================================================

The overflow cases come from the reference model, which now lists every
clamp site and the clamps past a failing pivot or ``gamma`` apart. The
``gamma`` cases use a channel that changed after the factor pass, since
with a Gram matrix equal to ``C^H C`` the value ``h`` stays at or below
1/2 and cannot clamp.

What each mend does
-------------------

* BIST request. The request's synchronizer and the sequencer's edge
  memory reset to 1, so a core reset makes no rising edge of the request.
* BIST result. Done and the fail flags clear when a run starts, and
  through a reset synchronizer of their own on clk while ``rst_n`` and
  ``trst_n`` are both asserted. The TAP takes the flags at the rise of its
  synchronized done into a register of its own.
* End of an update pass. A hand-over state waits until ``coef_tvalid`` is
  low after the last beat. The workload's ``PASS_CYCLES`` reads 75,306
  against 75,304 before; the bench's update figure stays 75,307.
* Stored mask. The sequencer keeps the first and last group whose factors
  have the lines of ``FACTOR_MASK``, and refuses an update outside them.
  A first form of the mend kept factor valid after a short factor pass only
  as a refresh of the stored mask; it needed a factor pass over all 256
  groups before nearly every short update, and to keep the bench's runs
  within the sign-off command's 40 s it cut five leave masks from the
  masks run and updates from four other runs. The range restores every
  one of them.
* Overflow. The correction's scale step that forms ``h2`` carries the work
  tag, with an assertion that every operation that leaves a result has one.
  The clamps of a failing pivot's or ``gamma``'s lane round are dropped,
  and the next group's deletion clamps wait until the corrections end.
* AXI slave at a core reset. The slave sees the core reset through a
  two-flop synchronizer behind its reset synchronizer on aclk, so one aclk
  edge decides for every flop of an access. The ready outputs fall at the
  second aclk edge after ``rst_n`` falls, and an access accepted up to
  there is answered SLVERR and never carried out. A flop on clk hides
  requests after a core reset until the slave has seen that reset.
* AXI slave at an AXI reset. A request reaches clk only from a flop set one
  aclk edge after the handshake, so a register access takes one aclk cycle
  more in functional and BIST mode.
* Coefficient stream. Only ``coef_tvalid`` clears at once; the data, last
  and user registers clear at the next clk edge, whose clock gate the
  reset enables.

The bench keeps twelve runs, the sign-off command's limit: the overflow
cases run at the end of the errors run. The Verilator runs took 13.2 s
together in the build of commit 73fed13 with the bist run's last check
(limit 40 s).

What was not mended
-------------------

The reading of the reset crossings found more places where the core reset,
asserted asynchronously, reaches flops that it does not reset: the factor
store's SRAM control flops, which the architecture clears synchronously so
that a reset never cuts a write in the macro's hold window, the BIST pins,
``mat_tready`` and the slave's acknowledge on clk. They were left as they
are, on reasoning from the RTL, not a test: a core reset clears factor
valid, and only a factor pass sets it again, over the groups that it
writes, so no update reads a group that a torn access at the reset can
have hit. The AXI slave can accept an access up to the second aclk edge of
a core reset; it is answered SLVERR and never carried out. A rise of
BIST_CTRL while the core is in reset, or within two clk cycles after, is
not taken.

Closing tries
-------------

Three closing runs (``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_RECORD=--record`` on clean clones) were stopped before their
verdict, and each taught a change to the flow or the RTL:

=======  ==========================================  ==========================================
commit   what the run showed                         change
=======  ==========================================  ==========================================
c24960a  aclk against clk -0.021 ns slow and         the routed trim runs only where the match
         -0.035 ns fast as routed; three trim        leaves less than 5 ps of the limit, and
         passes, each moved 35 to 60 ps past its     stops after a pass that made it worse
         sizes by the reroute, left +0.068 and       (commit 9c689d9)
         +0.090 ns, over the 0.05 ns limit; stopped
         after the layout
9c689d9  crossings FAIL: rst_n reached 1,114 clock   the reset synchronizer's test-mode bypass
         gate enables and register inputs in         is a kept mux cell (afa4e0d)
         functional mode, through a nand of the
         port and the core reset synchronizer's
         second stage that synthesis had built
         beside the bypass
9c689d9  antenna FAIL: one BIST address net at       the routed ECO repairs antennas with its
         230.58 on Metal3 (limit 200), where the     margin whether or not its own check finds
         router's own check read 179.3               a net over a rule (a10444c)
a10444c  global routing ended in congestion: 815     the macro channels take other cells up to
         nets had to leave the channel between       10% of their area, not 15% (65a8dfe);
         SRAMs 4 and 5 across 768 tracks             global routing then left no gcell edge
                                                     short of tracks
=======  ==========================================  ==========================================

In the second run lock, design, size, structure, equiv (6 of 6), bench
(17 of 17), placement and lvs (10 of 10) had passed when it was stopped,
and so had the layout (579 s) and the unit tests. The antenna repair with
its margin was tried on that run's routed database: it changed the
routing of 1,195 nets' guides, added 13 diodes, and OpenROAD's antenna
check, which the sign-off command runs, found no net over a rule.

The closing run
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean
clone of commit 65a8dfe ended SIGNOFF FAIL, with 28 checks passed and one
failed (``excerpts/release-3.0-closing-signoff.txt``)::

  FAIL  clocks       30 of 33 items passed, 1655 s
        fail slew/func/typ_1p20V_25C: 162.35 ps (at most 150), u_seq.u_pivot.beta_im[11]$_DFF_P_/CLK; 1 of 12131 pins over
  SIGNOFF FAIL dawsonite_vpc (not signed off): 28 passed; failed: clocks

Slack, power, drc, lvs, routing, antenna, crossings, coverage, mutants,
rtl and goals passed: setup +0.006 ns and hold +0.059 ns, 40.62 mW over the
update pass (goal 61.5), 1,541,900 um2 of standard cells. The layout took
1,452 s. aclk against clk was +0.0002 ns slow and -0.0594 ns fast as
routed; the routed trim moved it to +0.0747 and -0.0209 ns, and one more
pass to +0.0891 ns slow, so the project's clock check failed at 0.090 ns.
Of the project's steps, the layout, unit tests, old design faults (2,793
s, every one failing as it must), scan, BIST, the four-state checks, the
floorplan, outline and their bad cases passed, and the clock check failed;
the session ended while the run was in its ``axi-faults`` step, so the
steps after it, the power table and the grid check among them, did not run
in this run. ``runs/signoff.csv`` was not renewed from it.

What stays open: the slew of one clock pin, not traced (the antenna repair
now runs after the last timing repair and is a suspect), and the aclk
match, which the routed trim does not hold.
