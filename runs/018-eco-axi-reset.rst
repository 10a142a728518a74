AXI reset in test mode, the functional ECO of release 1.1
=========================================================

In test mode aclk and clk both come from tck through the root clock muxes,
and the reset synchronizers are bypassed, so the AXI slave's reset follows
``aresetn`` directly. The slave's request flag (``request_q``) and the
acknowledge flag on the clk side (``ack_q``) carry the access between the
two domains and have synchronous clears only. An ``aresetn`` pulse that sees
no tck edge clears the slave's state machine and its ready and response
flops, but leaves both flags as they were.

Reproduction
------------

The testbench run ``+test=axi_reset_test_mode`` (patch ``eco/axi_reset_test.patch``)
enters test mode through the TAP while ``rst_n`` and ``aresetn`` are asserted.
It then accepts a read or a write with its response held, pulses ``aresetn``
from 12 to 17 ns after a rising edge of tck, and offers the next access
straight after the pulse. The pulse comes at five phases, 0 to 4 edges after
the edge that took the access. Each pair of access kinds is tried at each
phase, and the next access must be accepted by the fourth tck edge after
the pulse, be answered OKAY, and read or write its own register. A slave
that takes nothing for 32 tck cycles is reported as hung.

On the 1.0 RTL the run fails at three phases. At phase 0 (request set, no
strobe yet) and phase 1 (strobe issued) the slave accepts the next access,
and the acknowledge of the dropped access answers it. A read then returns
the dropped read's data, and a write is answered OKAY but never done. At
phase 2 (acknowledge set) the slave hangs. The RTL's own assertion
``a_ack_low_when_idle`` fires from phase 1 on, and stops the run where a
failed assertion stops the simulation. ``make eco-reproduce`` keeps the
simulation going past it, and the run prints these lines among its 12
errors::

  2141.314 ns  axi_reset_test_mode: error: aresetn between two tck edges, read in flight, phase 0, then a read: the read of ACTIVE_MASK after aresetn gave 44565043, expected 00000040
  [5451000] %Error: axi_lite_slave.sv:251: Assertion failed in dawsonite_vpc_tb.dut.u_axi.a_ack_low_when_idle: axi_lite_slave: acknowledge still high when idle
  10221.314 ns  axi_reset_test_mode: error: aresetn between two tck edges, read in flight, phase 2, then a read: the read offered in the first cycle after aresetn was not accepted in 32 tck cycles, so the slave hangs
  BENCH FAIL (12 errors in run axi_reset_test_mode)

Phases 3 and 4, where the access is already answered, pass.

Cause
-----

At phase 2 the pulse leaves the slave idle with ``request_q`` and ``ack_q``
set. ``request_q`` is cleared only by an answer in REQUEST or by a reset
seen at an edge, and ``ack_q`` stays high while the request is seen, so the
offer condition, which needs ``ack_q`` low, never holds again. At phases 0
and 1 the request is still set after the pulse, so the clk side issues a
strobe for the dropped access (phase 0) or finishes it (phase 1), and raises
``ack_q`` after the slave has offered and taken the next access, which then
goes to RESPOND on that acknowledge with the dropped access's response.

Fix
---

Two terms in ``axi_lite_slave`` (patch ``eco/axi_reset_fix.patch``):

* ``request_q`` is cleared at every aclk edge outside REQUEST that takes no
  new access. The first tck edge after the pulse drops the request, and
  ``ack_q`` has fallen by the third. In normal traffic ``request_q`` is
  already low outside REQUEST, so nothing changes there.
* The offer condition also needs ``request_q`` low, so the slave offers
  nothing while a dropped request can still raise a strobe and an
  acknowledge.

The first term alone, which clears the request outside REQUEST, ends the
hang but not the stale answers at phase 0: the strobe at the first edge
after the pulse comes from the request as it was before that edge, and the
slave has offered the next access at the same edge. A trial with that term
alone failed the run with the same four phase-0 errors as the 1.0 RTL.

Four of the slave's assertions fail after a pulse between two tck edges,
two of them only with the fix, and the patch restates all four. ``a_ack_low_when_idle`` now
holds on the return to IDLE from RESPOND, since the acknowledge can stay
high for two edges after such a pulse. ``a_request_held`` now applies in
REQUEST, where the request still may not fall before its acknowledge.
``a_bresp_held`` and ``a_rresp_held`` allow a held response to drop to IDLE
in test mode. The last two also fail on the 1.0 RTL at phase 4, in the
simulator that samples the disable condition at the clock (Verilator). The
four-state simulator disables the attempt when ``axi_rst_n`` falls between
edges and never reports them. Without the restatements, the patched RTL
fires ``a_ack_low_when_idle`` 20 times and ``a_request_held`` 8 times in the
run.

Cells
-----

The slave was synthesized alone, as the project synthesizes the block
(slow corner, registers kept under their names, clk and aclk at their
periods), before and after the fix.

=============================================  ==========  ==========
axi_lite_slave alone                           1.0         fix
=============================================  ==========  ==========
cells                                          430         449
registers                                      126         126
area (um2)                                     8,875.7     8,898.9
logic into the 11 control flops                50          53
the same without buffers and inverters         32          32
=============================================  ==========  ==========

No flop is added, so the scan chains and the crossings stay as they are.
The whole-module count moves by tens of cells with any change of the
slave, because synthesis maps the hold multiplexers of the 110 data
registers either as one ``mux2`` or as an ``a22oi`` with an inverter. The
fix has 12 fewer ``mux2`` and 11 more ``a22oi`` than the 1.0 netlist, and
the same logic written as a clear in IDLE alone gave 393 cells and
8,929.6 um2. The area is the steadier figure, and the clear outside
REQUEST gave the smallest of the variants tried.

On the slave's 1.0 netlist above, the fix takes two cells: an ``or2`` that
joins ``request_q`` to ``ack_q`` at the input of the offer gate (a
``nor2b`` that feeds both ready flops), and an ``and2`` that joins
``state[0]`` to the hold term of ``request_q``'s input gate (an ``a21oi``).
The points of the change are the D inputs of ``request_q``,
``write_ready_q`` and ``read_ready_q``.

Tests
-----

Before the ECO, the run ``+test=resets`` held each reset alone in
functional mode: ``rst_n`` in an update pass with a read accepted just
before it and a write offered during it, ``aresetn`` in an update pass at one
phase of a read with a read offered as it ends, and ``trst_n`` in a TAP
shift with a TAP operation right after it. No run entered test mode. The
test patch adds two runs, so the bench has 11.

``+test=axi_reset_test_mode``
  Test mode, ``aresetn`` between two tck edges at phases 0 to 4 of a read
  and of a write, each followed by a read and by a write offered in the
  first cycle after the pulse (20 cases). The next access must be accepted
  by the fourth tck edge, answered OKAY, read its own register or write it.
  The run notes whether the dropped write took effect, which the
  specification leaves open.

``+test=reset_phases``
  Functional mode, ``aresetn`` at phases 0 to 3 of a read and of a write in
  an update pass, each followed by an access in the first aclk cycle after
  it (16 cases), and the pass must end with every coefficient right. Then
  test mode, ``aresetn`` and ``rst_n`` each across two tck edges at phases
  0 to 4 (20 cases each). After ``rst_n`` the access in flight must be
  answered SLVERR unless it was answered before, and the next access must
  see the registers' reset values.

``trst_n`` alone is not tested in test mode, since a TAP reset clears
test_mode and the interface allows it there only while ``rst_n`` and
``aresetn`` are asserted.

``make eco-test`` ran every run on the patched copy (``make eco-src``), and
``make eco-reproduce`` ran the new case on the 1.0 RTL with the test patch
alone (``make eco-repro``), where it failed as above. A patch that applies
only with an offset or with fuzz makes ``make eco-src`` fail, which a copy
of the fix patch with its first hunk moved by three lines and one with a
changed context line both showed.

=========================================  =========================  =========================
run                                        Verilator                  four-state simulator
=========================================  =========================  =========================
nine runs of 1.0                           pass                       pass
``axi_reset_test_mode``                    pass, 123 ms               pass, 216 ms
``reset_phases``                           pass, 364 ms               pass, 654 ms
all 11 together                            17.7 s                     9.9 s
masks and solve on wrong coefficients      fail, as they must         --
=========================================  =========================  =========================

The figures of the nine runs are those of 1.0 (``update_cycles`` 75,307,
``group_cycles`` 294, ``mask_group_cycles`` 308, ``pivot_cycles`` 18). The
new run on the patched RTL prints::

  5421.314 ns  axi_reset_test_mode: phase 0: next access accepted by tck edge 3 after the reset, 2 of 2 dropped writes took effect
  9581.314 ns  axi_reset_test_mode: phase 1: next access accepted by tck edge 4 after the reset, 2 of 2 dropped writes took effect
  13901.314 ns  axi_reset_test_mode: phase 2: next access accepted by tck edge 4 after the reset, 2 of 2 dropped writes took effect
  18221.314 ns  axi_reset_test_mode: phase 3: next access accepted by tck edge 3 after the reset, 2 of 2 dropped writes took effect
  22541.314 ns  axi_reset_test_mode: phase 4: next access accepted by tck edge 2 after the reset, 2 of 2 dropped writes took effect
  BENCH PASS

The run ``axi_reset_test_mode`` computes no pivot and prints ``FIGURE
pivot_cycles 0``, which leaves the largest figure over the runs, the one
that the limits hold, at 18.

The sign-off command's mutants check on the patched copy drew a control
mutant that no run catches, ``(bist_running || bist_done)`` taken as 1 in
the condition that clears ``bist_granted`` (``sequencer.sv`` line 577). It
changes no output, so it gets a proof instead of a test. The grant raises
``bist_start`` for one cycle, and the BIST controller's ``running`` rises
at the next edge. The mutant clears ``bist_granted`` at that edge. The
frozen RTL clears it there too when ``bist_done`` is still high from an
earlier BIST, and otherwise one cycle later. ``bist_blocking`` therefore
never falls before ``running`` rises, so no pass start or second request
is taken early, and the busy flag that the TAP reads stays high.

``make mutant-proof-granted`` proves this with a miter of both sequencers,
each with its own BIST controller (``checks/bist_grant_miter.sv``). Both
sides take ``busy`` and ``start_accept`` from shared free inputs, since the
grant reads nothing else from the rest of the sequencer, and the rest reads
the grant only through ``bist_blocking`` and ``bist_start``. The miter compares
``bist_start``, ``bist_busy``, ``bist_blocking`` and every output of the
controller in every cycle after reset. A variant that never sets
``bist_granted`` leaves ``bist_blocking`` low for the cycle after the
grant, and ``make mutant-proof-fails`` now also checks that the proof fails
on it::

  SBY 21:13:51 [proof] DONE (PASS, rc=0)
  mutant granted is proved equivalent to the frozen RTL at the BIST grant
  SBY 21:14:15 [proof] summary:   failed assertion bist_grant_miter._witness_.check_assert_bist_grant_miter_sv_127_20470 at bist_grant_miter.sv:127.7-127.51 step 10
  the proof failed on a grant that leaves bist_blocking low for a cycle, as it must

The proof takes about 20 s, and ``make mutant-proof`` about 50 s for all
three survivors.

Sign-off
--------

The sign-off command's lock, design and bench checks ran on the patched
copy, from a configuration with the ECO's name, the locked limits and the
common settings, whose ``design`` is the copy's design file given through a
``[vars]`` entry (``$build/eco_src/design.json``, which the command
expanded). The same checks ran on release 1.0's own configuration.

==================  ==========================================  ==========================================
check               ECO copy                                    release 1.0
==================  ==========================================  ==========================================
lock                pass, 1 of 1                                pass, 2 of 2
design              pass, 14 of 14 (11 runs, at most 12)        pass, 14 of 14
bench               pass, 16 of 16, 199 s                       pass, 14 of 14, 145 s
verdict             SIGNOFF PARTIAL (three checks asked)        SIGNOFF PARTIAL (three checks asked)
==================  ==========================================  ==========================================

Not run
-------

Coverage, mutants, the gate-level runs and every layout check were not run
on the patched copy, and the layout ECO is not part of this record. The
layout ECO must change the inputs of ``write_ready_q`` and ``read_ready_q``
as well as that of ``request_q``.

An ``rst_n`` pulse between two tck edges in test mode was tried once by
hand on the patched RTL and is not in the bench. The slave does not see it,
so an access accepted before it is answered OKAY instead of SLVERR, and at
phases 0 and 1 it is done after the core reset. The reset table of the
specification gives SLVERR for such an access and does not single out this
case. The slave does not hang.
