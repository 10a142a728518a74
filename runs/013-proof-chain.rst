Proof chain of the final netlist, and the two surviving mutants
===============================================================

The proof chain was run on release run 4's build (commit 5c2ea6d), with
its synthesized and placed netlists copied into a build folder of their
own, at ``THREADS=4``. The mutant proofs need only the frozen RTL.

The chain from the RTL to the final netlist
-------------------------------------------

Sign-off's rtl check passed in release run 4, but with this note::

   not a full proof: 1435 of 39391 compare points rest on 20000 random
   cycles (u_seq.g_del_row[0].p_q[0], u_seq.g_del_row[0].p_q[29],
   u_seq.g_del_row[0].z_im_q[14] and 1432 more)

Those points lie between the RTL and the synthesized netlist. The
equivalence checker proves that link in full, and the chain below covers
the final netlist without resting on random cycles.

====  ===================  ===================  ================================  ==========================================
link  from                 to                   proof                             result
====  ===================  ===================  ================================  ==========================================
1     frozen RTL           synthesized netlist  equivalence checker, job ``rtl``  EQUIVALENT (exit 0), 3,567 compare points
                                                (``make equiv``)                  compared, none open, 45 s
2     synthesized netlist  placed netlist       equivalence checker, job          EQUIVALENT (exit 0), 39,831 compare points
                                                ``layout`` (``make equiv``)       compared, none open, 30 s
3     synthesized netlist  final netlist        sign-off's equiv check            175 of 175 outputs, 12,088 of 12,088
                                                                                  registers and 2,840 of 2,840 macro inputs
                                                                                  proved, 416 s
====  ===================  ===================  ================================  ==========================================

Links 1 and 3 together take the frozen RTL to the final netlist. Link 2 is
the step that CI runs on the placed design. Every link compares with
``scan_en`` held at 0 and leaves the scan outputs out, so the scan path is
covered by the scan shift simulation on the final netlist instead. The
equivalence checker's claim for link 1 also states that it starts from a
reset of all three reset ports, that an x in the RTL may take any value
(the reference's findings list these places, such as
``u_seq.result_pivot``), and that glitches on clocks and resets are not
looked for.

``make equiv`` took 1 min 17 s of wall time on these netlists, the
reference included. Its verdict gate was tightened at the same time: a
job passes only with exit code 0, the verdict line ``EQUIVALENT (exit 0)``
in its log, and a report in which the solver answered UNSAT, every
comparable point was compared and no point is open or broken. ``make
equiv-undecided-fails`` shows the gate failing on a report with one open
point and on a run whose budget (2 s) ends before the proof.

The two surviving mutants
-------------------------

Sign-off's mutants check left two survivors in the AXI slave:

::

   survivor 15 (all): rtl/sync_2ff.sv:15: u_axi.u_axi_alive_reset_sync.stage1 is never reset
   survivor 105 (control): rtl/axi_lite_slave.sv:93: u_axi.ack_q stuck at 0 in '~ack_q', in the logic of u_axi.can_offer

Each was tried as a sequential proof of the mutated RTL against the frozen
RTL, from a reset, with the resets free after it. The whole block holds
both designs' 12,000 registers, so the proof was taken on the smallest unit
that holds both mutations: the two root muxes, the core and AXI reset
synchronizers and the AXI slave, as the top connects them, in a wrapper
kept with the jobs in ``tools/``. The unit's own ports are the block's AXI
ports, the two reset ports, and the register bus toward the sequencer, whose
inputs (``reg_rdata``, ``reg_error``) are left free. The rest of the block
is the same in both designs and sees the changed slave only through that
bus (the reset synchronizers, which also feed the rest, are not changed by
either mutation), so equality at the unit's ports from reset would give
equality at the block's ports.

The specification has aclk at half of clk, with every aclk rise on a clk
rise. The unit therefore divides one source clock into both, and the
divider's power-up value is the same in the two designs. ``make
equiv-mutants`` makes the mutated copies in the build folder, proves each
mutated copy against its own synthesis, and then proves the frozen RTL
against that synthesis twice: in functional mode at that clock ratio
(``test_mode`` and ``tck`` held at 0), and in test mode (``test_mode`` held
at 1, every tree on ``tck``).

The first rows below were trials in the build folder. The rows marked
``make`` are the committed jobs in ``tools/``, and each mutated copy was
proved equal to its own synthesis in 2 s.

=========  ===================================  ===========================================  ========
mutant     clocks and modes                     result                                       time
=========  ===================================  ===========================================  ========
15         aclk at half clk, ``test_mode`` and  NOT-EQUIVALENT at ``reg_valid``, 53          6 s
           ``tck`` free                         frames, with ``test_mode`` raised while
                                                both resets are released
15         clk and aclk unrelated,              NOT-EQUIVALENT at ``reg_valid``, 28 frames   1 s
           functional mode
105        clk and aclk unrelated,              NOT-EQUIVALENT at ``s_axi_awready``, 33      1 s
           functional mode                      frames
15         ``make``, aclk at half clk,          INCONCLUSIVE (exit 2), "no relation          136 s
           functional mode                      between the registers was found", no trace
105        ``make``, aclk at half clk,          INCONCLUSIVE (exit 2), as above, no trace    177 s
           functional mode
15         ``make``, test mode                  EQUIVALENT (exit 0), certificate accepted    2 s
105        ``make``, test mode                  NOT-EQUIVALENT at ``s_axi_arready``, 26      1 s
                                                frames, with ``aresetn`` falling in the
                                                frame of a ``tck`` rise
=========  ===================================  ===========================================  ========

``make equiv-mutants`` therefore fails, as it must while a proof is
undecided.

Every difference that the checker found needs a case that the
specification excludes. With clk and aclk unrelated, aclk rises where clk
does not. With ``test_mode`` free, the test-mode register changes while
``rst_n`` and ``aresetn`` are both released, which the integration notes
forbid. In test mode the trace for mutant 105 drops ``aresetn`` at a
``tck`` edge and runs AXI accesses on ``tck``, while the integration notes
change the resets only while ``tck`` stands still and test mode is used for
scan alone.

Proof by an open prover
-----------------------

Because the equivalence checker was seen to leave both proofs undecided
at the specified ratio, an open prover stands in for that step. ``make
mutant-proof`` builds a miter of the same unit (``checks/mutant_miter.sv``)
from copies of the frozen and the mutated RTL in the build folder, without
their concurrent assertions, which its reader refuses. It divides one
global step into clk and aclk as above, holds ``rst_n`` and ``aresetn`` low
for the first eight steps, leaves them and every other input free after
that, and asserts that all 89 output bits agree at every later step.
``test_mode`` and ``tck`` are held at 0. Registers without a reset start at
0 in both copies, which matters only until the reset has acted, since both
copies load them from the same inputs. The proof is PDR on the whole state.

=======================================  ======================================  =======
run                                      result                                  time
=======================================  ======================================  =======
``make mutant-proof``, mutant 15         PASS, no trace                          11 s
``make mutant-proof``, mutant 105        PASS, no trace                          15 s
``make mutant-proof-fails``, mutant 15,  FAIL at step 24, as it must             5 s
clk and aclk unrelated
mutant 105, clk and aclk unrelated       FAIL at step 27                         5 s
=======================================  ======================================  =======

Both mutants are therefore equivalent to the frozen RTL in functional mode
at the specified clocks, from a reset, with every reset free afterwards,
and by the argument above the claim holds at the block's ports too. Mutant 15
is also proved equivalent in test mode by the equivalence checker. Mutant
105 differs in test mode only when AXI accesses run on ``tck``, which is
not a specified use of test mode. No directed bench run was added, since
no specified operation tells either mutant from the frozen RTL, and the
bench and sign-off's bench and mutants checks were not run again.
Sign-off's mutants check will still count both as survivors, because its
own proof does not finish on them.

Reading the RTL along the trace for mutant 105 shows a hazard of the
frozen RTL in test mode, which was not simulated. An ``aresetn`` pulse
that no ``tck`` edge sees, while an access waits for its acknowledge,
returns the slave to IDLE but leaves ``request_q`` and ``ack_q`` set,
since both have synchronous clears only. The slave then offers nothing
until an AXI reset that spans a ``tck`` edge. Test mode is used for scan
alone, so the RTL stays as it is.

For functional mode the proofs agree with this reasoning. Mutant 15 lets
the clk side see the AXI side alive in the one clk cycle after the core
reset synchronizer releases, when the frozen RTL still shows it in reset.
An access can reach ``request_q`` only at the third aclk rise after
``rst_n`` rises, because ``core_ready`` needs two aclk rises and the
acceptance a third, and that is never earlier than the fifth clk rise. The
mutant's early cycle ends at the fourth. In mutant 105 the offer ignores
``ack_q``. ``ack_q`` falls at the first clk rise after ``request_q``
clears, which is half an aclk cycle after the answer, while the slave
reaches IDLE no sooner than the next aclk rise. After an AXI reset both
ready flops are held in reset until ``ack_q`` has fallen, because the AXI
reset synchronizer holds its output low for at least two aclk rises.

Not checked: test mode for mutant 105 beyond the trace above, and the
whole block in one proof, which holds about 12,000 registers on each side.
