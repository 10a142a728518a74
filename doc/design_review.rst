Design review
=============

The plan was reviewed against the requirements before design work, by reading
only, in three directions: ordinary operation, limits and errors with mode
changes, and budgets. A second review of the plan followed. Each finding below
was worked through a concrete case, and each has a test or run that covers
it. Bench runs are named by their plusargs (``test=NAME``) in
``tb/dawsonite_vpc_tb.sv``; model tests are in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The update solved against the active block only. After deleting line 0
       from ``G = C^H C``, the active Gram keeps line 0's receiver row, and the
       precoder left -27 to -48 dB of crosstalk per entry.
     - high
     - Solve against the active columns of ``C`` with all eight rows, then
       remove the idle receivers' rows by rank-one corrections (second review,
       case 1), giving ``inverse(C_AA)``.
     - model tests ``test_every_leave_mask`` and ``test_directed_case``;
       bench runs ``workload``, ``masks`` and ``solve`` compare
       coefficients bit for bit (all pass).
   * - DR-02
     - Several lines leaving in one frame. Lowest-first deletion of lines 0 to
       3 needs 22 pivot steps and up to 1.08 ms a pass.
     - high
     - Delete highest index first, and carry the C1 recurrence as the
       reciprocal ``q`` of ``alpha``, so that the serial step between columns
       is one addition and the pivot unit is pipelined.
     - bench run ``masks``: ``mask_group_cycles`` 308 against 336.
   * - DR-03
     - The pivot chain waited for ``p`` from the lanes, and ``|p|^2`` was not
       counted, so a step took 17 to 22 cycles against 20.
     - medium
     - ``|p|^2`` is part of the counted step. The ``p`` of the next column
       depends only on the old factor, so it is formed ahead of the pivots.
     - ``pivot_cycles`` in every run that computes pivots: 18 against 20.
   * - DR-04
     - Pivot and group intervals measured across group and pass boundaries
       read about 155 cycles on a correct design.
     - medium
     - The counters measure within one sweep of one group and within one pass.
     - the specification, section "Cycle budget"; the bench compares the
       counters with what it sees at the ports.
   * - DR-05
     - BIST requested during a pass raised ``A_BIST_EN`` next to a functional
       access and overwrote factors in use.
     - high
     - BIST is granted only when no pass runs, and passes are refused during
       BIST. ``A_BIST_EN`` comes from a flop that the BIST controller's
       reset state clears one cycle after the last access, with an idle
       cycle on each side. BIST clears factor valid.
     - bench run ``bist`` (passes); an assertion on the ``A_BIST_EN`` rule
       for every macro in the factor store; the factor store's unit test
       checks the order of the two pins at a core reset in mid-march.
   * - DR-06
     - Core reset alone mid-traffic misframed every later group, and a reset
       in the macro's hold window corrupted a word.
     - high
     - Framing on ``tlast`` with a sticky error, flushing until the next pass
       start, synchronous clears on the SRAM control flops, factor valid
       cleared by a core reset.
     - bench runs ``resets`` and ``errors`` (pass).
   * - DR-07
     - A reset of one of clk and aclk could land a half-cleared register write
       or change AXI read data inside an aclk cycle.
     - medium
     - Request and response flops between the domains have synchronous clears
       only. Each domain learns of the other's reset through a synchronizer.
     - bench run ``resets`` (passes); the AXI slave's unit test sweeps
       each reset over 12 points of an access.
   * - DR-08
     - Leaving test mode at an arbitrary tck phase left the reset
       synchronizers at shifted values, so the core ran from scan state.
     - medium
     - Reset synchronizers are not scanned and are held in reset while
       test_mode is 1. test_mode changes only in reset.
     - ``make check-reset-x``, a four-state simulation through test-mode
       entry and exit (passes, and fails without a reset).
   * - DR-09
     - The power window of the whole update pass reads low against the
       requirement's peak.
     - high
     - Sign-off at the update pass's power. The grid note also gives the
       busiest phase, and the project's drop and current-density scripts hold
       the grid at 1.25 times both.
     - ``make grid-check`` at the update pass, the solve and BIST; grid
       note. Run on estimates only, as no routed layout exists yet.
   * - DR-10
     - BIST on all ten macros at once drew about three times the update
       pass's power.
     - medium
     - BIST runs one facing pair at a time.
     - BIST power in the grid note, from the bench run ``bist``
       (estimate).
   * - DR-11
     - Wide Metal5 straps over the macros pushed Metal5 density to about 74%
       against 60%.
     - high
     - Straps take at most 25% of Metal5 over the macros and the hub;
       widening is done on TopMetal1.
     - Metal5 strap share per 200 um window in the floorplan check (19.6%
       worst); the kit's DRC on the final GDS is not run yet.
   * - DR-12
     - In shift mode the TAP's port registers and the chain ends sat about
       1.5 ns apart against a 1.2 ns window.
     - high
     - Scan ports are timed against clocks generated at the root mux outputs.
     - sign-off clocks check in mode shift; not run yet, as no routed
       layout exists.
   * - DR-13
     - Hold into the SRAM pins was repaired only at the fast corner.
     - medium
     - Hold is repaired at both corners with a margin at the macro inputs.
     - sign-off slack, hold at both corners; the clock tree stage holds
       +0.135 ns slow and +0.032 ns fast with 0.1 ns more at the SRAM
       clock pins. Not signed off yet.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - ``P C_a = I`` keeps the idle receivers' rows, so an idle line's
       transmitter is driven. With lines 0 and 1 staying and columns
       (1, 0, 0.3) and (0, 1, 0.3), line 1 received -22 dB of line 0's signal.
     - high
     - The update removes each idle receiver's row by a rank-one correction,
       so the coefficients are ``inverse(C_AA)`` and idle rows and columns are
       zero.
     - model test ``test_directed_case`` and ``test_every_leave_mask``;
       bench runs ``workload``, ``masks`` and ``solve``.
   * - R2-2
     - After a framing error, discarding to the next ``tlast`` made a retried
       pass store matrices under the wrong groups.
     - high
     - After an abort or core reset the matrix stream is flushed until the
       next pass start, and the source restarts at the pass's first group.
     - bench run ``errors``: a misplaced and a missing ``tlast``, then a
       retry from group 0 checked by an update.
   * - R2-3
     - Scan capture was timed in no mode, so a skew between the two root muxes
       could fail hold in capture.
     - medium
     - Mode shift leaves scan_en free, so capture on tck is timed with shift.
     - constraints for mode shift leave scan_en free; ``make check-scan``
       simulates a capture on the netlist (all predicted bits match on the
       placed netlist). Sign-off slack in shift is not run yet.
   * - R2-4
     - After a core reset cut a coefficient group, the consumer's beat-count
       rule also dropped the next pass's first group.
     - medium
     - ``coef_tuser`` marks the first beat of each group and of each pass.
     - bench run ``resets``: a cut group is dropped at the next
       ``coef_tuser[0]`` and the next pass's group 0 is kept.
   * - R2-5
     - A core reset could lose an accepted AXI access or leave the master
       waiting for ever.
     - high
     - The ready outputs drop at once with ``rst_n``, and accesses already
       accepted are answered with SLVERR.
     - bench run ``resets`` and the AXI slave's unit test.
   * - R2-6
     - The active mask could disagree with the stored factor, and an update
       then used the idle pattern as factor data.
     - high
     - The block keeps ``FACTOR_MASK`` itself, and an update is refused unless
       the leave mask is a subset of it.
     - bench runs ``errors`` and ``workload`` (a second update naming line
       0 is refused), and ``stalls`` (chained updates).

Review of the release 2.0 power plan
------------------------------------

The power plan of release 2.0 (specification, "Power of release 2.0") was
reviewed in the same way, by reading only the requirements and the plan.
Its findings and what answers each are below. The runs that cover them are
named in the release 2.0 record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-01
     - A copy of clk's trunk on aclk carries other loads than clk's trunk,
       so its delay can scale otherwise between the slow and fast corners.
       (The review also counted a divider's clock to output on aclk; the
       divider is outside the block, and aclk is aligned with clk at the
       pins, so that part does not apply.)
     - high
     - The trunk copy is sized at both corners after the tree, with the
       tree's own buffer sizes, and the routed stage keeps a trim with the
       same sizes for a match worse than 0.045 ns.
     - ``make check-clocks`` (aclk against clk at both corners on the final
       layout); sign-off clocks check.
   * - PR-02
     - A register behind a new clock gate that also has a synchronous clear
       or reset would keep its value through that clear while its gate is
       shut.
     - high
     - Each gate's enable is the OR of every condition that writes its
       registers, the core reset included, taken from the register's own
       always block.
     - bench runs ``resets``, ``reset_phases`` and ``errors``; the
       equivalence of the final netlist with the RTL.
   * - PR-03
     - The testbench is locked, so it cannot be extended for the new enables,
       and a mutant that holds an enable at 1 changes nothing at the ports.
     - medium
     - A mutant that changes no output is replaced by the sign-off command's
       own proof; the gates load only what the old enables loaded.
     - sign-off mutants and coverage checks; no proof of release 2.0's RTL
       against release 1.1's was run.
   * - PR-04
     - In scan shift, or in BIST, a gate whose functional enable is low would
       hold its flops, so chains would not shift or BIST would compare stale
       data.
     - medium
     - Every gate's test enable is test_mode, which is 1 through shift, and
       the staging registers' enable includes the BIST comparator's read.
     - ``make check-scan`` and ``make check-bist-netlist`` on the final
       netlist; bench run ``bist``.
   * - PR-05
     - One tie cell for a whole spare cluster would drive about 24 pins
       against the fanout limit of 8, and the area budget lacked the ties.
     - medium
     - Each cluster has three tie cells, counted in the spare area.
     - sign-off electrical check (fanout); ``make check-spares``;
       cell_area_um2 goal.
   * - PR-06
     - A gate's clock pin sits a leaf stage ahead of its flops, so an enable
       has less time than the old multiplexer input had.
     - medium
     - Enables come from flops or shallow logic; the layout repairs the
       gating checks as setup paths.
     - sign-off slack (gating checks) in every mode at the slow corner.
   * - PR-07
     - Load rates estimated from output activity cannot see a load that
       writes the same value again.
     - low
     - The estimates only rank the changes; the sign-off power of the
       workload decides.
     - sign-off power check.
   * - PR-08
     - Wider leaf clusters add skew within a leaf, so hold cells may not
       fall, and a full leaf cannot take a spare flop without passing the
       fanout limit.
     - low
     - The hold saving is not counted in the budget. A spare flop in an ECO
       takes a leaf with room or a new leaf buffer from its cluster.
     - hold cell count in the release 2.0 record; a trial metal-only ECO
       was not run.

Review of the release 2.1 fix
-----------------------------

The RTL patch of release 2.1 and its gate-level plan (specification,
"Release 2.1", as it stands at commit 95c9ad9) were reviewed by reading only the requirements, the
specification's sections on resets, the AXI slave and the spare cells, the
plan and the patch, by a reviewer who had no part in them. The plan as
reviewed cleared the flop with ``core_ready`` in every mode and used three
spare cells. Finding RV-01 changed that, and the plan above is the second
one. From release 3.0 on the fix is part of the RTL, and the ECO's rules
named below run at commit 95c9ad9.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-01
     - In functional mode ``core_ready`` falls at once with ``aresetn``, so
       the flop, cleared by it, would change the D inputs of the clk side's
       strobe and acknowledge flops at any point of a clk cycle, where
       release 2.0 passes an AXI reset to clk through a synchronizer.
     - high
     - The flop is cleared only in test mode (``core_ready | ~test_mode``,
       a fourth spare cell, ``spare_3_nand_1``). In functional and BIST mode
       it stays set from the first aclk edge on, so the slave there acts as
       release 2.0's.
     - equivalence of the ECO's netlist with the patched RTL (undecided,
       see RV-09); sign-off crossings and slack checks (the flop's clear is constant in func and
       mbist); bench runs ``resets`` and ``reset_phases``.
   * - RV-02
     - Does ``core_ready`` follow ``aresetn`` in test mode?
     - question
     - Yes. In test mode it is ``rst_n`` and ``aresetn`` together; the gate
       that forms it reads the AND of ``test_mode`` and ``aresetn``.
     - equivalence with the RTL, where ``core_ready_clear_n`` is
       ``rst_n & axi_rst_n`` (undecided, see RV-09); bench run
       ``axi_reset_test_mode``.
   * - RV-03
     - The strobe is held off for one edge only, so the fix needs the
       request set from the accepting edge and cleared at the answering
       edge.
     - question
     - Both hold in the RTL: ``request_q`` is set with the handshake and
       cleared by the answer, which the flop forces at that edge.
     - the core reset cases of ``reset_phases`` (release 2.1's test patch):
       ``rst_n`` between two tck edges at each phase of a read and of a
       write, SLVERR, and the registers' reset values after it.
   * - RV-04
     - Is the chosen leaf on aclk, ungated and not inverted?
     - question
     - Yes. The ECO script finds it by walking aclk's tree from an AXI
       register's clock pin through buffers only.
     - the ECO's timing reports (the flop is clocked by aclk's rising edge);
       ``make check-clocks``; sign-off clocks check.
   * - RV-05
     - The plan's table left out arcs: the request through the mux, the
       synchronizer through the NAND, the ready outputs, the lockup latch on
       the same leaf.
     - medium
     - ``make eco-timing`` reports, in each mode and corner, the worst path
       through each spare output (so through both of its inputs), from the
       flop and to its clear. The ready outputs and the latch are timed by
       the sign-off run.
     - ``make eco-timing``; sign-off slack and port checks.
   * - RV-06
     - The shift-mode recovery figure does not fit a 16 ns input delay, and
       removal in shift mode is not timed.
     - question
     - In shift mode the resets reach the flop through the test-mode
       bypass, like every scan flop's reset. The tester changes the resets
       only while tck stands still, the exception already written for all
       reset ports in shift mode.
     - sign-off crossings check (the written exception); ``make
       eco-timing`` path reports.
   * - RV-07
     - The block is no longer full scan: the new flop is on no chain, and
       faults at its output are hard to test.
     - medium
     - Accepted. A spare flop has no scan input, and a metal-only change
       cannot swap it. The specification, the scan figures and the
       integration notes name it.
     - ``make check-scan`` on the ECO's netlist (the chains are 2.0's);
       listed as open in the README.
   * - RV-08
     - The spare check would fail on the ECO's layout.
     - medium
     - The check takes the list of spares that the ECO took.
     - ``make eco-check-check-spares`` and its fail case with the list left
       out.
   * - RV-09
     - No equivalence run or four-state run of the changed netlist is
       named.
     - question
     - Both run on the ECO's netlist.
     - ``make eco-equiv``; ``make eco-check-check-reset-x-netlist``. In
       release 2.1's closing run the four-state run passed and the sign-off
       command's equiv and rtl checks passed, but the project's proof of
       the reference netlist against the patched RTL ended without an
       answer, so the equivalence is open (record "Release 2.1: metal-only
       ECO, not released").
   * - RV-10
     - The plan counted three changed tie nets where two change, and the
       reset text did not describe a test-mode ``rst_n`` pulse.
     - low
     - Both corrected.
     - this document and the specification.

Faults at the ports and across resets
-------------------------------------

Release 2.0's RTL with the release 2.1 fix was run at its ports against the
specification, the interface and the integration notes, and its reset
crossings were read against the RTL. Each fault below is mended in release
3.0's RTL, and the BIST result of PF-10 in release 3.1's. Its test was seen
to fail on a copy of the sources with the old behaviour put back
(``tests/faults/``), and ``make test-design-faults`` repeats that for every
fault. The last three rows are what the reading of the reset crossings found
beyond these faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PF-01
     - A core reset with BIST_CTRL left at 1 started a second BIST run by
       itself, since the request's synchronizer and edge memory cleared to 0.
     - high
     - Both reset to 1, so a core reset makes no rising edge.
     - bench run ``bist``; ``bist_request_on_reset``
   * - PF-02
     - An update pass read DONE, and PASS_CYCLES stopped, while its last
       two beats still waited in the output registers under a consumer
       stall.
     - medium
     - The pass completes once its last beat has moved at the port.
     - bench run ``workload`` (stall before the last two beats);
       ``pass_done_before_last_beat``
   * - PF-03
     - Factor passes over parts of the store with different masks set
       factor valid, so an update read factors of one mask as factors of
       another and returned wrong coefficients with no error.
     - high
     - The block keeps the range of groups whose factors have FACTOR_MASK's
       lines, and refuses an update outside it.
     - bench run ``workload`` (both sequences and a refresh); model tests;
       ``factor_valid_any_range``
   * - PF-04
     - A clamp of ``h2`` did not set ERROR.OVERFLOW: the correction's scale
       step carried no work tag.
     - medium
     - The step carries the ordinary tag; an assertion requires a tag on
       every operation that leaves a result.
     - bench run ``errors`` (overflow cases 0 and 1);
       ``overflow_h2_untagged``
   * - PF-05
     - Clamps of values that the specification places after a failing pivot
       or ``gamma`` set ERROR.OVERFLOW: those of the same lane round, and of
       the next group's deletion that runs beside the corrections.
     - medium
     - Clamps of the failing round are dropped, and the next group's
       deletion clamps wait until the corrections end.
     - bench run ``errors`` (overflow cases 2 to 9); ``overflow_past_pivot``,
       ``overflow_next_deletion``
   * - PF-06
     - A core reset just before an aclk edge could split the AXI slave's
       flops of one access and hang the slave until ``aresetn``.
     - high
     - The slave sees the core reset only through a two-flop synchronizer
       behind the reset synchronizer on aclk; assertions require a response
       in RESPOND and none outside it.
     - unit test ``axi_core_reset_tb``; bench run ``reset_phases``;
       ``core_reset_split``
   * - PF-07
     - A core reset just before a clk edge could show a last beat with
       ``coef_tvalid`` and ``coef_tlast`` high and some data bits cleared.
     - high
     - Only ``coef_tvalid`` falls at once; data, last and user change at clk
       edges.
     - bench run ``resets``; ``coef_beat_torn``
   * - PF-08
     - A core reset cleared the BIST result, and for two tck edges the TAP
       could read done with no fail flag.
     - high
     - Done and the flags hold through a core or TAP reset alone; the TAP
       takes the flags at the rise of its synchronized done.
     - bench run ``bist``; unit test ``tap_ctrl_tb``;
       ``bist_result_on_reset``, ``bist_fail_lags_done``
   * - PF-09
     - An AXI reset just before the edge that accepts an access could set
       the request with a mix of old and new address or data, and the clk
       side could issue the strobe for it.
     - high
     - A request reaches clk only from a flop set one aclk edge after the
       handshake, which such a reset holds clear.
     - unit test ``axi_reset_edge_tb``; ``axi_reset_torn``
   * - PF-10
     - A core reset asserts at once and ends at clk edges, so flops of one
       access that it clears in different ways can disagree at the edge
       where it falls. Done and the fail flags of BIST, which a core reset
       keeps, changed at the same edge as the last compare and as a run's
       start, so such a reset could set done with the last compare lost or
       a false fail, or keep done with some flags cleared. BIST_STATUS then
       showed done with flags of no run. The SRAM control flops, the BIST
       pins, ``mat_tready`` and the slave's acknowledge on clk can be split
       in the same way.
     - medium
     - Done rises one clk edge after the last compare, and a start clears
       the flags one edge after done, both from flops that the core reset
       clears at once, so a core reset changes done or the flags, never
       both (release 3.1). The other splits are not changed, because no
       port shows them. A cut store write can land in any group, but a core
       reset clears factor valid, and an update is accepted only inside the
       groups of a factor pass completed after the reset, which writes every
       word of them. A cut BIST access lands in a store that the stopped run
       leaves undefined, and the next run writes every address before it
       reads one. ``mat_tready`` falls with the reset, and every beat near it
       is discarded by the flush. The acknowledge is set at the clk edge
       that ends the strobe, which is always an aclk edge, and aclk reads it
       at its next edge, two clk edges later. At the clk edge between, a
       reset that fell before the strobe's end has been asserted for a whole
       cycle and clears the acknowledge, so the access is answered SLVERR.
     - unit tests ``bist_reset_edge_tb`` and ``axi_response_split_tb``;
       ``bist_result_split``, ``ack_kept_at_core_reset``; reasoning from the
       RTL for the store, the BIST pins and the matrix stream
   * - PF-11
     - The AXI slave can accept an access up to the second aclk edge after
       ``rst_n`` falls, against "no port accepts a transfer while the logic
       behind it is in reset".
     - low
     - Accepted: the access is answered SLVERR and never carried out. A
       ready that falls at once cannot agree with the slave's own
       acceptance at every edge.
     - unit test ``axi_core_reset_tb``; bench run ``reset_phases``
