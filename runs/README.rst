Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Slack is at the slow corner in mode func unless the row says
otherwise; a dash means the stage was not reached. The records beside this
file give the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 8 8 8 14 10

   * - run
     - what
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - first synthesis, LANES 3 and 4
     - synthesis
     - -1.71 / -2.24
     - --
     - --
     - --
     - --
     - 1,504,363 / 1,620,114
     - "First synthesis and the lane count"
   * - 2
     - first placement, LANES 3
     - placement
     - +1.078
     - 0
     - --
     - --
     - --
     - 1.503 mm2 synthesized
     - "First placement"
   * - 3
     - bench figures against the cycle limits
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - "Throughput against the cycle limits"
   * - 4
     - first mutant run
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - "First mutant run"
   * - 5
     - scan shift on the placed netlist
     - placement
     - --
     - --
     - --
     - --
     - --
     - --
     - "Scan shift on the placed netlist"
   * - 6
     - area round on the engine
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,175,485
     - "Area round on the engine"
   * - 7
     - frozen RTL, placement and netlist checks
     - placement
     - +1.353
     - 0
     - --
     - --
     - --
     - 1,417,219 placed
     - "Frozen RTL: placement and netlist checks"
   * - 8
     - routing congestion, frozen RTL, before the channel fix
     - global route
     - +1.130 (tree)
     - 0
     - +0.135 / +0.032
     - 517
     - --
     - 1,417,219 placed
     - "Global routing congestion at LANES=3"
   * - 9
     - channels kept for each macro's own cells
     - global route
     - +1.230 (tree)
     - 0
     - +0.103 / +0.015
     - 0
     - --
     - --
     - "Global routing congestion at LANES=3"
   * - 10
     - first detailed route
     - detailed route
     - not measured
     - --
     - -0.188 before repair
     - 0
     - 3,186
     - --
     - "First detailed route"
   * - 11
     - stacked pairs three rows apart
     - detailed route (running)
     - +0.847 (tree)
     - 0
     - +0.170 / +0.037
     - 2
     - not finished
     - --
     - "First detailed route"
   * - 12
     - a 30% strip along each macro pair's open edge
     - detailed route, sign-off slack, electrical, clocks
     - -2.615 (sign-off); +0.238 estimated at global route
     - -417.4 (sign-off)
     - +0.059 (sign-off)
     - 0
     - 6 shorts
     - --
     - "Clean detailed routing and timing that holds after extraction"
   * - 13
     - south pins clear of the VSS straps
     - detailed route
     - --
     - --
     - --
     - 0
     - 0
     - --
     - "Clean detailed routing and timing that holds after extraction"
   * - 14
     - estimates that foretell extraction, port buffers, ECO reroute
     - final layout
     - +0.497 (extracted)
     - 0
     - +0.230 / +0.066
     - 0
     - 0 after the ECO
     - --
     - "Clean detailed routing and timing that holds after extraction"
   * - release 1
     - make signoff on a clean clone of bba7ef4
     - sign-off, whole
     - +0.679 (sign-off)
     - 0
     - +0.233 / +0.069
     - 0
     - 0 (routing, drc)
     - 1,568,708
     - "The release run"
   * - 15
     - ECO on the release route: port buffers, slew and load margins
     - sign-off electrical, slack, routing
     - +0.679 (sign-off)
     - 0
     - +0.233 / +0.069
     - --
     - 0 (routing)
     - 1,568,754
     - "The release run"
   * - release 2
     - make signoff on a clean clone of 615dab2
     - sign-off, whole (OPEN)
     - +0.679 (sign-off)
     - 0
     - +0.233 / +0.069
     - 0
     - 0 (routing, drc)
     - 1,568,754
     - "The release run"
   * - release 3
     - make signoff on a clean clone of 559baa2 (RTL changes)
     - sign-off, whole (FAIL: routing, antenna, electrical)
     - +0.331 (sign-off)
     - 0
     - +0.069 (worst)
     - 0
     - 1 cut spacing (routing)
     - 1,568,700
     - "RTL changes from the release runs, and the frozen RTL"
   * - release 4
     - make signoff on a clean clone of 5c2ea6d (notch strip, ECO repairs)
     - sign-off, whole (PASS)
     - +0.334 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - 0 (routing, drc)
     - 1,572,747
     - "RTL changes from the release runs, and the frozen RTL"
   * - 16
     - proof chain and mutant proofs on release 4's netlists
     - equivalence
     - --
     - --
     - --
     - --
     - --
     - --
     - "Proof chain of the final netlist, and the two surviving mutants"
   * - 17
     - aclk trimmed at both corners in the ECO, on release 4's route
     - final layout, sign-off slack, clocks check
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - --
     - --
     - "aclk matched to clk at both corners"
   * - release 5
     - make signoff on a clean clone of b4e9a78 (closing run)
     - sign-off, whole (PASS), and every project step
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - 0 (routing, drc)
     - 1,572,751
     - "Release run 5, the closing run"
   * - release 1.0
     - make release on a clean clone of f28b77e (release bars, record
       compared)
     - sign-off, whole (PASS), and every project step
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - 0 (routing, drc)
     - 1,572,751
     - "Release 1.0"
   * - chip trial
     - release 1.0's abstract and the abstract cut back from its pins, in a
       trial chip
     - routed trial chip
     - --
     - --
     - --
     - 0
     - 2 (1.0) / 0 (cut)
     - --
     - "Abstract tried at a chip"
   * - 1.1, first
     - make signoff's steps on the build folder of 00c53d5, release 1.0's
       layout and the ECO
     - sign-off, whole (FAIL: electrical), every project step but the note
       figures
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - 0 (routing, drc)
     - 1,572,746
     - "Release 1.1: the layout ECO on release 1.0"
   * - 1.1, closing
     - make signoff on a clean clone of aac6b0e (figures recorded), release
       1.0's layout and the ECO
     - sign-off, whole (PASS), and every project step
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.063
     - 0
     - 0 (routing, drc)
     - 1,572,746
     - "Release 1.1: the layout ECO on release 1.0"
   * - 1.0 again
     - make signoff-10 on a clean clone of a5ec13d (record compared)
     - sign-off, whole (PASS), and every project step
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.064
     - 0
     - 0 (routing, drc)
     - 1,572,751
     - "Release 1.1: the layout ECO on release 1.0"
   * - 1.1 try
     - make release on a clean clone of a5ec13d, beside 1.0's sign-off
     - sign-off stopped by the out-of-memory killer after 18 checks, all
       passed; no verdict
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.063
     - 0
     - --
     - 1,572,746
     - "Release 1.1: the layout ECO on release 1.0"
   * - release 1.1
     - make release on a clean clone of ce57aeb (release bars, record
       compared)
     - sign-off, whole (PASS), and every project step
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.063
     - 0
     - 0 (routing, drc)
     - 1,572,746
     - "Release 1.1: the layout ECO on release 1.0"
   * - 21
     - power and cells of release 1.1, by group, unit and purpose, from
       release 1.1's release run
     - measurement only, no layout built
     - +0.337 (sign-off)
     - 0
     - +0.219 / +0.063
     - 0
     - --
     - 1,572,746
     - "Power and cells of release 1.1"
   * - 22
     - the AXI slave's assertions bound to an AXI reset, with the bench,
       coverage and mutant checks
     - RTL and synthesis
     - --
     - --
     - --
     - --
     - --
     - 1,176,524 (synthesis, unchanged)
     - "AXI slave assertions bound to an AXI reset"
   * - 23a
     - release 1.1's RTL with the new clock tree settings and kept macro
       ties, build of 8d1b546, power check alone: 65.98 mW
     - final layout
     - --
     - --
     - --
     - 0
     - --
     - 1,525,243
     - "Release 2.0: power recovery on a new layout"
   * - 23b
     - first sign-off of 2.0's RTL, clean clone of ed8199b: SIGNOFF FAIL
       on routing (one Metal1 spacing fault); 261 pins moved and aclk
       0.234 ns late failed the project's abstract and clock checks
     - sign-off, whole
     - --
     - --
     - --
     - 0
     - 1 (routing)
     - --
     - "Release 2.0: power recovery on a new layout"
   * - 23c
     - release 2.0's closing run, clean clone of 7ce879a: SIGNOFF PASS,
       39 of 39 project steps, 39.49 mW
     - sign-off, whole (PASS), and every project step
     - +0.295 (sign-off)
     - 0
     - +0.236 / +0.071
     - 0
     - 0 (routing, drc)
     - 1,525,756
     - "Release 2.0: power recovery on a new layout"
   * - 23d
     - release 2.0's release run, clean clone of 9525872: SIGNOFF PASS with
       the release bars, record 25 of 25, 39 of 39 project steps, final
       DEF equal to the closing run's
     - sign-off, whole (PASS), and every project step
     - +0.295 (sign-off)
     - 0
     - +0.236 / +0.071
     - 0
     - 0 (routing, drc)
     - 1,525,756
     - "Release 2.0: power recovery on a new layout"
   * - 24
     - the testbench's two weaknesses of release 2.0: mutant 19 and the
       response faults in test mode, with the bench, coverage and mutant
       checks
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - "Two weaknesses of the testbench"
   * - 25
     - release 2.1's metal-only ECO on release 2.0's layout: the fix, the
       bench cases, the ECO's layout, the frozen check and the extra DRC
       rules; the equivalence of its netlist fails on the reference
     - layout
     - --
     - --
     - --
     - --
     - --
     - --
     - "Release 2.1: metal-only ECO, not released"
   * - 25a
     - release 2.1's closing run, clean clone of 27af472: SIGNOFF FAIL on
       goals (16 nets rerouted, plan 11), 45 of 48 project steps
       (equivalence undecided; cell count read 2.0's power run)
     - sign-off, whole, and every project step
     - +0.295 (sign-off)
     - 0
     - +0.236 / +0.071
     - 0
     - 0 (routing, drc)
     - 1,525,756
     - "Release 2.1: metal-only ECO, not released"
   * - 26
     - release 3.0's layout trial on the mended RTL before the stored range
       (build of 0eb1bbf); sign-off slack, electrical and clocks only
     - layout
     - +0.321 (sign-off)
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router)
     - --
     - "Release 3.0: design faults mended in the RTL, laid out once"
   * - 26a
     - release 3.0 closing tries on c24960a, 9c689d9 and a10444c, each
       stopped: aclk match after routed trims, crossings and antenna, global
       route congestion
     - layout; sign-off in part
     - --
     - --
     - --
     - congestion (a10444c)
     - 1 antenna net (9c689d9)
     - --
     - "Release 3.0: design faults mended in the RTL, laid out once"
   * - 26b
     - release 3.0's closing run, clean clone of 65a8dfe: SIGNOFF FAIL on
       clocks (one pin's slew 162 ps, limit 150); project clock check
       failed (aclk 0.090 ns), and the BIST grant proof (miter without
       out_pending); 40 of 43 project steps passed
     - sign-off, whole; project steps, whole
     - +0.006 (sign-off)
     - 0
     - +0.059
     - 0
     - 0 (routing, drc)
     - 1,541,900
     - "Release 3.0: design faults mended in the RTL, laid out once"
   * - 26c
     - release 3.0's closing run, clean clone of 11a8307 (routed trial
       sizes timed on routed wires, clock drivers upsized for slew):
       SIGNOFF PASS, 29 checks; all 44 project steps passed; aclk +0.041 /
       -0.001 ns
     - sign-off, whole; project steps, whole
     - +0.014 (sign-off)
     - 0
     - +0.059
     - 0
     - 0 (routing, drc)
     - 1,541,970
     - "Release 3.0: design faults mended in the RTL, laid out once"
   * - 26d
     - release 3.0's release run, clean clone of adf8cdf: SIGNOFF PASS with
       the release bars, 30 checks (record 25 of 25); all 44 project steps
       passed
     - sign-off, whole; project steps, whole
     - +0.014 (sign-off)
     - 0
     - +0.059
     - 0
     - 0 (routing, drc)
     - 1,541,970
     - "Release 3.0: design faults mended in the RTL, laid out once"
   * - 27a
     - release 3.1's working build of 5f267e6 (BIST result mended): one
       Metal1 short at ``coef_tdata[50]``'s output cell against the notch
       left after the routed ECO; with the ECO naming the cell under such a
       marker, none
     - layout
     - +0.558 (flow)
     - 0
     - +0.047 (flow)
     - 0
     - 1, then 0 (router)
     - --
     - "Release 3.1: the BIST result across a core reset"
   * - 27b
     - release 3.1's closing run, clean clone of 5750c78: SIGNOFF PASS, 29
       checks; all 44 project steps passed; aclk +0.037 / -0.009 ns
     - sign-off, whole; project steps, whole
     - +0.656 (sign-off)
     - 0
     - +0.065
     - 0
     - 0 (routing, drc)
     - 1,530,320
     - "Release 3.1: the BIST result across a core reset"
   * - 27c
     - release 3.1's release run, clean clone of 59ea119: SIGNOFF PASS with
       the release bars, 30 checks (record 25 of 25); all 44 project steps
       passed
     - sign-off, whole; project steps, whole
     - +0.656 (sign-off)
     - 0
     - +0.065
     - 0
     - 0 (routing, drc)
     - 1,530,320
     - "Release 3.1: the BIST result across a core reset"
