AXI slave assertions bound to an AXI reset
==========================================

Release 1.1's fix restated four assertions of ``axi_lite_slave`` so that an
``aresetn`` pulse between two tck edges in test mode would not fire them.
The exemptions rested on ``test_mode`` and the state, not on the reset.
``a_bresp_held`` and ``a_rresp_held`` passed any test-mode cycle that ended
in IDLE, so a response dropped in test mode without a reset went unreported.
``a_ack_low_when_idle`` was checked only on the return from RESPOND, and
``a_request_held`` only in REQUEST.

Fix
---

A register read by the assertions alone, ``axi_reset_seen``, is set
asynchronously by ``axi_rst_n`` and cleared at each aclk edge. Sampled at an
edge, it is 1 when an AXI reset has been asserted since the edge before,
also for a pulse that saw no edge. The four assertions are release 1.0's
again, each with one window:

========================  ==================================================
assertion                 not checked
========================  ==================================================
``a_bresp_held``          consequent at the edge after an AXI reset
``a_rresp_held``          consequent at the edge after an AXI reset
``a_request_held``        attempt that starts at the edge after an AXI reset
``a_ack_low_when_idle``   the edge after an AXI reset and the two edges after
                          that
========================  ==================================================

Synthesis drops the register, since nothing in the logic reads it. ``make
synth`` gave a netlist byte for byte equal to that of the RTL before the
change (73,377 cells, 1,176,523.7 um2), with no ``axi_reset_seen`` in it.

Each window is needed. The run ``axi_reset_test_mode`` was repeated in
Verilator with the slave's assertions changed, past failed assertions:

==========================================  ========  =====================
assertions                                  failures  which
==========================================  ========  =====================
release 1.0's, no window                    32        20 acknowledge,
                                                      8 request, 2 write
                                                      response, 2 read
                                                      response
acknowledge window one edge shorter         4         acknowledge
as committed                                0         --
==========================================  ========  =====================

The run ``reset_phases``, whose test-mode resets span two tck edges, fired
none in any of the three, since the disable condition sees those resets.

Bad slaves
----------

``make test-axi-faults`` runs every testbench run on the RTL in both
simulators, then applies each patch in ``tests/faults`` to a copy of the
sources and passes only when the chosen run stops at the named assertion
in both simulators. Each patch breaks one rule in test mode without
depending on any reset.

======================  ========================  =========================  ==============
patch                   run                       first failed assertion     time (ns)
======================  ========================  =========================  ==============
``bresp_dropped``       ``reset_phases``          ``a_bresp_held``           76,691.314
``rresp_dropped``       ``reset_phases``          ``a_rresp_held``           74,651.314
``ack_held``            ``axi_reset_test_mode``   ``a_ack_low_when_idle``    1,891.314
``request_withdrawn``   ``axi_reset_test_mode``   ``a_request_held``         1,771.314
======================  ========================  =========================  ==============

No locked run reaches the two response faults in ``axi_reset_test_mode``.
Its responses are held with the ready low only up to phase 4, and there the
AXI reset pulse falls between the edge where the bad slave drops the
response and the edge that checks it, which is the window. ``reset_phases``
reaches them in its test-mode ``rst_n`` cases at phase 4. The bad slave
drops the response at the tck edge 12 ns before ``rst_n`` falls, and the
assertion fires at the next edge. With release 1.1's assertions the same
two patches fired nothing, and the run failed only on the bench's own
check 52 ns later (``the access in flight got no response in the core
reset``).

The target also failed, as it must, on a patch with one changed context
line (it does not apply), on a patch that leaves a syntax error (the copy
does not build), and on a case whose expected message names another
assertion.

Sign-off
--------

``signoff run --only lock,design,bench,coverage,mutants`` on the committed
RTL:

==========  ============================================================
check       result
==========  ============================================================
design      14 of 14
bench       16 of 16, all 11 runs pass, figures as in release 1.1
coverage    lines 98.93 % (1,855 of 1,875), branches 98.03 % (848 of 865)
mutants     29 of 30 and 19 of 20 in control
==========  ============================================================

The two survivors are those that release 1.1 kept, survivor 15 (the first
stage of ``u_axi_alive_reset_sync`` never reset) and survivor 111
(``bist_running || bist_done`` stuck at 1 in ``bist_granted``). Both are
covered by ``make mutant-proof``, which was not run again here. The lock
check was not applicable in this run, and gatesim, equivalence and every
layout check were not run.
