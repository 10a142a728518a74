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
each mend cost, and the two closing runs.

Tests that failed before the mends
----------------------------------

Each test was first run on the old design, where it failed, and each old
behaviour is kept as a patch in ``tests/faults/`` that ``make
test-design-faults`` applies to a copy of the sources. The run or unit test
must then fail with the message below, in both simulators for a bench run.
In both closing runs, on commits 65a8dfe and 11a8307, every one did:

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

The first closing run
---------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean
clone of commit 65a8dfe ended SIGNOFF FAIL, with 28 checks passed and one
failed (``excerpts/release-3.0-first-closing-signoff.txt``)::

  FAIL  clocks       30 of 33 items passed, 1655 s
        fail slew/func/typ_1p20V_25C: 162.35 ps (at most 150), u_seq.u_pivot.beta_im[11]$_DFF_P_/CLK; 1 of 12131 pins over
  SIGNOFF FAIL dawsonite_vpc (not signed off): 28 passed; failed: clocks

Slack, power, drc, lvs, routing, antenna, crossings, coverage, mutants,
rtl and goals passed: setup +0.006 ns and hold +0.059 ns, 40.62 mW over the
update pass (goal 61.5), 1,541,900 um2 of standard cells. The layout took
1,452 s. aclk against clk was +0.0002 ns slow and -0.0594 ns fast as
routed; the routed trim moved it to +0.0747 and -0.0209 ns, and one more
pass to +0.0891 ns slow, so the project's clock check failed at 0.090 ns.
Of the project's 43 steps 40 passed and three failed: the clock check, and
the proof of the BIST grant's surviving mutant with its bad case, because
the proof's miter at 65a8dfe gave the sequencer no ``out_pending`` input
(mended at e00ad43, where both pass again). The old design faults took
2,793 s, every one failing as it must; the whole run took 102 minutes. An
earlier version of this record said that the run stopped in its
``axi-faults`` step; its log shows that every step ran.
``runs/signoff.csv`` was not renewed from it.

The slew was traced afterwards on that run's databases. The tree builder
gave the leaf ``clkbuf_leaf_2__000862_`` (buf_4) one register 270 um south
of its siblings, over 498 um of wire (0.12 pF). The net is the same in the
tree, routed and final databases, so neither the antenna repair nor any
later stage made it. The flow's slow-corner extraction read 0.228 ns at
that pin, where the tree's estimate had put no clock pin over 0.14 ns.
Sign-off's slow corner read 0.249 ns and its typical 162 ps there, and the
next pins 0.171 and 128 ps, so its typical slew is about 0.71 times the
flow's slow-corner figure.

The routed trim was traced on the same routed database. Its trials were
timed on estimated wires and added to the extracted gaps, and each routed
result came 23 to 53 ps later than foretold. Timed on the routed wires
(each trial re-reads a SPEF file of the extraction), the first trim foretold
+0.0368 and -0.0449 ns and routed to +0.0767 and -0.0144 ns, still 30 to 40
ps later. The trimmed trunk cells kept their places and the rerouted nets
their length within 2.5%, but in the DEF their new routes have two to six
times as many Metal2 segments, and more vias, than their first routes, so a reroute of the
trunk makes it slower than its first route. That offset is not modelled.


Two changes to the routed ECO followed (commit 11a8307). Each trial size of
aclk's trunk is timed on the routed wires, read back from a SPEF file of
the session's extraction, and the clock drivers whose sinks read over 0.19
ns of slew at the slow corner are upsized, with the smallest of the tree's
buffer sizes that brings their loads under it, before the held nets are
routed. Both run again after the antenna repair. Run on the first closing
run's routed database, the ECO upsized ``clkbuf_leaf_2__000862_`` to buf_8
(0.142 ns at that pin on the flow's extraction), and the quick sign-off
(``--only slack,electrical,clocks``) passed with 112.41 ps at the pin.

The second closing run
----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a clean
clone of commit 11a8307 ended SIGNOFF PASS, with 29 checks passed and the
five others not applicable, and all 44 of the project's steps passed, in 83
minutes (``excerpts/release-3.0-closing-signoff.txt``). Its tree and routed
database were those of the first closing run to the last figure (aclk as
routed +0.0002 ns slow and -0.0594 ns fast), so the layout repeats from the
committed files.

=============================  ==============================================
item                           result
=============================  ==============================================
setup, slow corner             +0.014 ns (func, mbist)
hold                           +0.210 ns slow, +0.059 ns fast
clock-pin slew, typical        112.41 ps at most (limit 150)
power, typical corner          update pass 40.62 mW (goal 61.5), solve
                               window 42.97 mW, BIST 35.41 mW
standard cell area             1,541,970 um2 (goal 1,572,750)
synthesized cells              72,766; 67,294 without buffers and ties
aclk against clk               +0.041 ns slow, -0.001 ns fast (limit 0.05)
clk's mean insertion, slow     2.336 ns
static drop at 1.25 times      0.46% VDD, 0.50% VSS (update pass); 0.50%
                               and 0.54% (solve)
worst current density          39% of the limit, a VDD Metal1 rail in the
                               northwest arm, at 1.25 times the solve
scan chains                    1,506 and 1,507 flops; 11,411 predicted bits
                               captured, none differ
BIST on the netlist            done within 51,752 cycles, no fail flag
coverage                       98.59% of lines, 97.49% of branches
mutants                        28 of 30, 20 of 20 in control logic
old design faults              every one failed its test (1,166 s, three
                               copies at a time)
=============================  ==============================================

The routed trim went as on the routed database above: it foretold +0.0368
and -0.0449 ns and routed to +0.0767 and -0.0144 ns, and its second pass
foretold +0.0105 and -0.0253 ns and routed to +0.0408 and -0.0011 ns, where
it stopped. The match holds with 9 ps to spare, by a trim whose reroute
came 30 ps later than it foretold in each pass.

The two mutants that survived the draw are the ``axi_alive`` synchronizer's
first stage without a reset, which ``make mutant-proof`` proved equal to
the frozen RTL in this run, and the slave's core-ready reset synchronizer
not held in test mode (``test_mode`` taken as 0 in its hold). The second
survived the draw of 65a8dfe too, and no record listed it. A proof of it
was added after this run (commit 10ac982): the AXI miter takes
``test_mode`` as a free input that changes only while both resets are
asserted, as the specification allows, and the mutant is proved equal at
the slave's ports; the same proof fails on the synchronizer without its
test-mode bypass. A version of the proof that let test mode change at any
time passed as well, because the synchronizer after it is held in test
mode too. That proof is not part of this run's steps; it passed on its own
(``make mutant-proof``, ``make mutant-proof-fails``), and in the release run
below.

The release run
---------------

``make release THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
adf8cdf, which holds this run's ``runs/signoff.csv`` and the hold proof,
ended SIGNOFF PASS with the release bars: 30 checks passed, among them
record (25 of 25 figures equal to the committed ones), and all 44 project
steps passed, the mutant proofs of ``axi_alive``, the offer condition, the
held synchronizer and the BIST grant among them, in 88 minutes
(``excerpts/release-3.0-release-signoff.txt``). The layout repeated the
closing run's: aclk +0.0407 and -0.0012 ns as written. The sign-off draw
left the same two survivors. ``.ci/run`` on a clean clone of adf8cdf, with
an empty HOME, passed its 16 steps in 86 minutes.
