Release 2.1: metal-only ECO, not released
=========================================

Release 2.1 is to change one behaviour of release 2.0 (commit 9525872) in
the metal and via layers alone: in test mode, an ``rst_n`` pulse between
two tck edges while an AXI access waits is answered OKAY, where the
specification's reset table gives SLVERR. This record gives what ran on
the ECO in the build of commit 0458a75 (release 2.0's layout rebuilt with
``make final gds``, then ``make eco-layout``) and what blocks the release.

Cause and fix
-------------

The specification (section "Release 2.1") gives the cause: the slave
judges a lost core by ``core_ready`` alone, and in test mode a pulse of
``rst_n`` between two tck edges rises and falls with no edge in between,
so the access in flight is answered OKAY. The fix (``eco/core_reset_fix.patch``)
adds a flop on aclk, cleared in test mode while the core is in reset, and
treats the core as lost while either is low. The bench change
(``eco/core_reset_test.patch``) adds 22 cases to ``reset_phases``.

* ``make eco-reproduce``: the cases fail on release 2.0's RTL in both
  simulators, with the access in flight answered OKAY (16 errors).
* ``make eco-test``: all 12 bench runs pass on the patched copy in both
  simulators.
* The ECO configuration's lock, design, bench (17 of 17), coverage and
  mutant checks pass on the patched copy; the one survivor is mutant 15,
  which ``make mutant-proof`` proved equivalent on release 2.0's RTL (not
  run on the patched copy; the patch does not touch that synchronizer). Mutant 19 is killed.

Gate-level plan and ECO
-----------------------

The plan in the specification takes four spare cells of cluster 3:
``spare_3_flop_0``, ``spare_3_nand_0``, ``spare_3_nand_1`` and
``spare_3_mux_0``, with the spare flop on aclk's leaf
``clknet_leaf_9__000662_`` and on no scan chain. The design review's rows
RV-01 to RV-10 hold the independent review's findings. ``make eco-layout``
(``flow/spare_eco.tcl`` on release 2.0's final database) wrote, in its
summary: 0 cells changed, 0 added, 11 nets rerouted, 0 router markers,
0 antenna nets. ``make eco-timing`` gave the new arcs' slacks in the
specification's table (worst: 0.313 ns hold at the fast corner into
``u_axi.ack_q`` through the spare mux; recovery 7.426 ns slow in shift).

Sign-off checks run on the ECO's layout
---------------------------------------

``signoff run signoff/dawsonite_vpc_eco.toml --only
rtl,equiv,structure,frozen,goals`` with its own --out:

* structure: PASS, 7 of 7.
* frozen: PASS, 9 of 9 (ports, pins, pin order, outline, base layers,
  clock tree with the one named exception, TopVia1 and TopMetal1).
* equiv: FAIL, 5 of 6. 32 of 12,094 registers' next states differ from
  the reference netlist (``u_seq.u_lanes.q_ext1_a[0]`` and 31 more), and
  ``u_seq.del_beta_valid[7]`` and ``u_seq.fac_scaled[7]`` of the final
  netlist have no partner.
* rtl and goals: stopped unfinished at the end of the session; no result.

The reference netlist is a new synthesis of the patched RTL. It drops the
two registers that release 2.0's synthesis kept, and maps the sequencer's
array reads that can pass an array's end (synthesis warning SV-276 in
``tools/``) to other values than release 2.0's synthesis did. The project's
own proof of the ECO's netlist against that synthesis (``make eco-equiv``)
ended without an answer (budget used, no relation between the registers
found), and the same job on release 2.0's netlist against 2.0's synthesis
passed in 12 s. A direct proof of the ECO's netlist against the patched
RTL was stopped at 1,100 s of its 2,400 s budget, unfinished; no result.
The cause is the reference, not the ECO's logic; the next step is a
reference made by the same gate-level change on release 2.0's synthesis
netlist, proved equal to the patched RTL.

Extra DRC rules
---------------

``signoff run signoff/dawsonite_vpc_drc.toml -j 4 --only drc`` with its
own --out, on the ECO's GDS: drc PASS, 3 of 3 items, 2,086 s, no marker.
Density was not checked, since the block carries no fill.

Not run
-------

The whole sign-off of the ECO's configuration, ``make check-clocks``, the
scan, BIST and four-state reset checks on the ECO's netlist, the
abstract check against release 1.1's pins, the chip trial, the power and
grid figures, the slack of each mode and corner before and after, the
renewed ``runs/signoff.csv`` and ``make release``. Release 2.1 is not
released.
