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
