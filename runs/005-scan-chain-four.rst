Scan shift on the placed netlist
================================

The project's scan shift simulation (``make check-scan``) ran on the placed
netlist of 13,603 scan flops in eight chains of 1,700 flops. Chains 0 to 3
and 5 to 7 shifted correctly; chain 4's output stayed at 0, and 2,050 of the
12,962 predicted capture bits differed as a result. BIST on the same netlist
passed (``make check-bist-netlist``: done in 51,752 clk cycles, all ten fail
flags clear).

Cause: two flops in chain 4 had their reset held while test mode was on, so
nothing shifted through them. Both are synchronizers in the AXI slave that
carry reset state between the domains: ``u_core_ready_sync`` (a reset
synchronizer whose instance name the scan exclusion rule did not match) and
``u_axi_alive_sync`` (a two-flop synchronizer cleared by the core reset and
test_mode).

Fix: both instances were renamed ``u_core_ready_reset_sync`` and
``u_axi_alive_reset_sync``, so the rule that keeps reset synchronizers out of
the chains takes them. In a copy with the two flops taken out of the chain
every chain shifted and all 12,960 predicted capture bits matched. The bad
inputs (a bypassed flop in chain 5, a flop that holds at capture, and a
stuck read bit of macro 3 for BIST) each failed as they must.
