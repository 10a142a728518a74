The release run
===============

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
bba7ef4, with ``build/`` a link to an empty folder (2026-12-20 23:21 to
2026-12-21 01:05 UTC). It built every stage from synthesis to the GDS and the
hand-off views, ran the sign-off command whole (modes func, mbist and shift,
slow, typical and fast corners, with ``--record``), the power runs over the
solve and the BIST, and the project's own checks. The sign-off command's
output, shortened, is ``runs/excerpts/release-signoff.txt``; its figures are
``runs/signoff.csv``.

Steps
-----

============  =======  ======  ============================================
step          result   time    what it showed
============  =======  ======  ============================================
layout        passed   1091 s  synthesis to GDS and views; the ECO found
                               two markers and left none
signoff       FAILED   2908 s  25 checks passed; rtl, structure, crossings
                               and electrical failed (below)
solve         passed   981 s   70.37 mW over the solve of group 128
bist-power    passed   626 s   59.83 mW over the first BIST
power-table   passed   1 s     update 66.02, solve 70.37, BIST 59.83 mW
scan          passed   30 s    8 chains of 1,503 to 1,504 flops; capture:
                               11,386 predicted bits, none differ
scan-bad      passed   131 s   a bypassed flop and a flop that keeps its
                               value both fail
bist          passed   81 s    BIST done within 51,752 cycles, no fail flag
bist-bad      passed   34 s    a stuck read bit sets macro 3's flag alone
reset-x       passed   2 s     no control output unknown after reset
reset-x-bad   passed   1 s     the run without reset fails
floorplan     passed   104 s   floorplan, utilization, Metal5 share and
                               scan targets on the placed layout
clocks        FAILED   142 s   aclk 0.114 ns before clk at the fast corner
clocks-bad    passed   47 s    a macro clocked late fails
grid          FAILED   32 s    103,529 items matched to no supply wire
grid-solve    FAILED   36 s    the same at the solve's power
grid-bad      passed   5 s     every bad case fails for its own reason
============  =======  ======  ============================================

Sign-off command
----------------

Passed: lock, design, size, bench, equiv, placement, antenna, grid, macros,
coverage (98.94% of lines, 97.80% of branches), gatesim (18 of 18),
parasitics, slack (63 of 63), corners, power, ir, exceptions, clocks
(33 of 33), constrained, sdc, lvs, routing (no violation), mutants (26 of 30,
17 of 20), drc (the kit's main rules) and goals. Not applicable: rebuilt,
frozen, levels, faults, record (written, not compared).

Figures: setup slack +0.679 ns (func and mbist, slow corner), +2.220 ns
(shift); hold +0.233 ns at the slow corner and +0.069 ns at the fast one;
clock skew 0.428 ns, port skew 0.319 ns, clock slew 66 ps; power 66.02 mW
at the typical corner over the update pass (clock 17.27 mW); static drop
0.54% on VDD (6.44 mV) and 0.48% on VSS against 1.6%; 97,835 placed cells,
1,568,708 um2 of cells, 11.1 m of signal wire, 940,401 vias.

Failed:

- rtl (an error): the check's RTL reader left 19 arrays, each element of
  which is written under a clock gate of its own, as $mem_v2 cells and
  stopped; its fallback reader stopped on the concurrent assertions. Listed
  as a 'tool:' row. The equivalence checker's proof of the synthesized
  netlist against the RTL (in CI) and the check equiv (passed) stand in.
- structure: 29 unread AXI inputs and two constant response bits were not
  listed. Listed at commit 3093be8; structure then passed 7 of 7 on this
  layout.
- crossings: ``related_clocks`` stood under ``[vars]``, so the clk-aclk
  paths counted as 4,680 unlisted crossings in func and in mbist. Moved to
  the top level at commit 3093be8, with the scan outputs' crossing listed;
  12 of 13 items then passed on this layout. Open: reset/rst_n in mbist,
  where the BIST pair registers' synchronous clear takes the core reset,
  whose assertion is asynchronous, and pair_enable's clear also reads
  pair_access.
- electrical: two reset pins at 2.539 ns against a slew limit of 2.507 ns
  at the slow corner, and scan_in[0] and scan_in[5] without a buffer, as
  timing repair had removed the buffers that placement gave them. See
  run 15.

Project's checks that failed:

- clocks: the trees match at the slow corner (aclk 0.043 ns before clk)
  but not at the fast one (0.114 ns before, against 0.05 ns); see the
  record "Clean detailed routing and timing that holds after extraction".
- grid and grid-solve: nearly all items were pieces of the cells' own
  supply metal that the sign-off solver meshes beside the rails. The check
  now counts metal within 1 um of a supply wire as pad and pin metal (commit
  cbb7444); on this solution 8,017 items still fail, Metal1-Metal2 vias and
  short Metal1 pieces that it matches to no supply via or rail of the DEF.
  Every density and drop that it judged is under its limit:

  ==============  ==========  ===============================================
  window          1.25 times  worst share of the 70% limit, worst drop
  ==============  ==========  ===============================================
  update pass     82.52 mW    VSS Metal1 51.1%, VSS TopVia1 49.7%; VDD
                              8.05 mV (0.67%), VSS 7.15 mV (0.60%)
  solve           87.97 mW    VSS Metal1 54.5%, VSS TopVia1 53.0%; VDD
                              8.58 mV (0.72%), VSS 7.62 mV (0.64%)
  ==============  ==========  ===============================================

Run 15: the ECO on the release route
------------------------------------

The ECO stage of commit 542fa0a on the release run's routed database gave
the two scan inputs a buffer each, repaired slew and load with a 15% margin
(five nets over their load limit within that margin: seven cells resized,
one buffer added), found setup and hold met, and after two rounds of
routing the marked nets afresh left no marker of the router's checker. The
sign-off command on that layout (``--only electrical, slack, routing,
antenna, placement, structure``): electrical 28 of 28, slack 63 of 63
(setup +0.679 ns, hold +0.069 ns), routing 6 of 6 with no violation,
structure 7 of 7, antenna and placement passed.

Release run 2
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit 615dab2
(2026-12-21 01:09 to about 03:05 UTC), which holds the configuration fixes
(commit 3093be8), the mended grid check (cbb7444), the ECO with port buffers
and slew and load margins (542fa0a, 615dab2) and the open items in
``signoff/pending``. The sign-off command's output, shortened, is
``runs/excerpts/release2-signoff.txt``; its figures replaced those of
``runs/signoff.csv``.

Verdict: SIGNOFF OPEN, 27 checks passed, and rtl and crossings open, each
under its row of ``signoff/pending`` (crossings 12 of 13, the mbist reset
crossing open). Electrical passed 28 of 28, structure 7 of 7, slack 63 of
63, clocks 33 of 33, routing 6 of 6, drc and lvs. Figures: setup +0.679 ns
(func, mbist) and +2.222 ns (shift) at the slow corner, hold +0.233 ns slow
and +0.069 ns fast; clock skew 0.428 ns, port skew 0.317 ns; power 66.02 mW;
static drop 0.54% on VDD and 0.48% on VSS; 97,836 placed cells, 1,568,754
um2 of cells.

Project's steps of release run 2: 15 passed and 3 failed, as in release
run 1 but for the grid check's count. The clock check failed at the fast
corner only (aclk 0.118 ns before clk, 0.045 ns at the slow corner); grid
and grid-solve failed on 8,017 unmatched items each; scan, BIST, reset,
floorplan, power table and every bad-input case passed. Power: update pass
66.02 mW, solve 70.37 mW, BIST 59.83 mW.
