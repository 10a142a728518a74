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
phase, and the next access must be accepted within 32 tck cycles, be
answered OKAY, and read or write its own register.

On the 1.0 RTL the run fails at three phases. At phase 0 (request set, no
strobe yet) and phase 1 (strobe issued) the slave accepts the next access,
and the acknowledge of the dropped access answers it. A read then returns
the dropped read's data, and a write is answered OKAY but never done. At
phase 2 (acknowledge set) the slave hangs. The RTL's own assertion
``a_ack_low_when_idle`` fires from phase 1 on, and stops the run where a
failed assertion stops the simulation. With the simulation kept going past
it, the run prints these lines among its 12 errors::

  2141.314 ns  axi_reset_test_mode: error: aresetn between two tck edges, read in flight, phase 0, then a read: the read of ACTIVE_MASK after aresetn gave 44565043, expected 00000040
  [4891000] %Error: axi_lite_slave.sv:251: Assertion failed in dawsonite_vpc_tb.dut.u_axi.a_ack_low_when_idle: axi_lite_slave: acknowledge still high when idle
  9101.314 ns  axi_reset_test_mode: error: aresetn between two tck edges, read in flight, phase 2, then a read: the read offered in the first cycle after aresetn was not accepted in 32 tck cycles, so the slave hangs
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
  ``ack_q`` falls at the next one. In normal traffic ``request_q`` is
  already low outside REQUEST, so nothing changes there.
* The offer condition also needs ``request_q`` low, so the slave offers
  nothing while a dropped request can still raise a strobe and an
  acknowledge.

The first term alone, which clears the request outside REQUEST, ends the
hang but not the stale answers at phase 0: the strobe at the first edge
after the pulse comes from the request as it was before that edge, and the
slave has offered the next access at the same edge. A trial with that term
alone failed the run with the same four phase-0 errors as the 1.0 RTL.

The fix makes three of the slave's assertions wrong after a pulse between
two tck edges, and the patch restates them. ``a_ack_low_when_idle`` now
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

On the 1.0 netlist the fix takes two cells: an ``or2`` that joins
``request_q`` to ``ack_q`` at the input of the offer gate (a ``nor2b`` that
feeds both ready flops), and an ``and2`` that joins ``state[0]`` to the hold
term of ``request_q``'s input gate (an ``a21oi``). The points of the
change are the D inputs of ``request_q``, ``write_ready_q`` and
``read_ready_q``.
