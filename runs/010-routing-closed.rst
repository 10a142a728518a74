Clean detailed routing and timing that holds after extraction
=============================================================

Runs 12 to 14 of the table. Each took the frozen RTL from the floorplan to a
detailed route with the committed flow of its commit, on eight threads.

Run 12: a strip of low density along each macro pair
----------------------------------------------------

The detailed route of run 11 was still converging slowly (about 1,500
violations after 48 minutes). Its markers stood in a column along pair B's
east edge (x = 760 to 840 um) from y = 1,080 to 1,330 um, round the pair's
south-east corner: the wires between pair B's channel and the logic south
of the pair climbed past the macro on the vertical layers there, beside
cells that used the same tracks for pin access. The router's routability
estimate on that clock-tree layout foretold 140,257 violations (8.0 a net
where they lie) and 11,372 tracks over 115% of what detailed routing fills.

Fix (commit c0a529a): a partial placement blockage of 30% in a 60 um strip
along each pair's open edge, reaching 60 um past its corners. The same
estimate on the new clock-tree layout foretold 36,418 violations (1.7 a
net) and 2,576 tracks. Global routing left no overflow warning, and the
detailed route went from 43,081 violations to 7,606, 191, 1 and 0 in
228 s. Setup after the clock tree rose from +0.847 to +0.993 ns.

Six shorts came back at the end of that route, between south pins on
Metal2 and Metal4 and VSS at y = 0: each pin stood on the via stack by which
a VSS TopMetal1 strap reaches the VSS rail along the south edge.

The sign-off command's slack, electrical and clocks checks on this layout
(after the ECO of that time) found:

- setup -2.6147 ns at the slow corner, 948 endpoints missing, where the
  flow's own estimate after global routing had given +0.238 ns;
- recovery -0.0846 ns on the core reset's buffer tree;
- 86 pins over the slew limit and 279 over the capacitance limit;
- 199 ports that meet logic with no buffer between;
- port skew of clk 0.514 ns against 0.5 ns (15 of 394 port registers,
  the matrix stream's registers at the west edge).

Cause of the setup miss: the flow's estimates took the wire values of the
technology LEF, which leave out the coupling to neighbours and the vias;
long nets carried about twice the capacitance that the estimates gave
them, so placement and repair sized their drivers too small. The clock
tree, built on the same estimates, had 0.16 ns of skew by the tree
builder's estimate; extracted, the arrivals at the registers spread over
0.92 ns (0.64 ns at the registers on port paths), as the estimate did not
see the detours round the macros. The in-session timing after extraction also kept the
estimate's wires, so the flow's own routed figures read +0.36 ns where the
sign-off command read -2.6 ns.

Run 13: south pins clear of the VSS straps
------------------------------------------

Fix (commit c9d09e8): the south pins leave out 12 um on each side of every
VSS strap. Detailed routing ended with no violation in 295 s.

Run 14: estimates that foretell extraction, and port buffers
------------------------------------------------------------

Fixes (commits 15da3ad, 2601e00, 1811ef9): every estimate from placement on
foretells extraction from the kit's extraction rules; in-session timing
after extraction reads the extracted wires; and every port gets a buffer
(172 inputs and 181 outputs by the port-buffer step, 12 more by name).

Figures of the flow (slow corner, mode func unless named):

==============================  =========================================
stage                           result
==============================  =========================================
placement                       +0.241 ns
clock tree                      +0.342 ns (func, mbist), +2.216 ns
                                (shift); hold +0.214 ns slow, +0.048 ns
                                fast
global route, before repair     -0.456 ns setup; repaired with 1,323
                                hold buffers and 745 repeaters
detailed route                  50,592, 10,533, 391 ... 3 violations left
                                after the router's last round, in 331 s
routed, extracted               +0.497 ns (func, mbist), +2.230 ns
                                (shift); hold +0.230 ns slow, +0.066 ns
                                fast
==============================  =========================================

The ECO stage's mending left two markers that the router's checker found
on the whole layout: a notch on a clock net with a non-default rule, and a
Metal1 short where a net entered one pin of a cell over another. Routing
the two nets again gave the same two markers. The ECO now, from its second
round, takes the marked nets' non-default rule off and moves a marked cell
by two sites; after that round the checker found no marker (commit
8f35c1f). No setup or hold miss was left for the ECO to repair.

The whole sign-off run on this flow is the release run of the table.

aclk against clk at the fast corner
-----------------------------------

The project's clock check on run 14's final netlist and SPEF passed at the
slow corner (aclk's mean insertion delay 0.042 ns before clk's, clk's port
registers within 0.158 ns) and failed at the fast one: aclk arrives
0.113 ns before clk, against the check's 0.05 ns. The flow matches the two
trees at the slow corner with delay cells after the AXI root mux. A trial
with buffers in place of the delay cells (19 buf_2, clock-tree stage only,
estimates that foretell extraction) gave the same fast-corner latency of
aclk (1.148 ns against 1.146 ns with delay cells, clk 1.246 ns), so the
cause is not the delay cells' own scaling: the clk tree has far more wire,
whose delay does not follow the corner's supply and temperature, and its
latency falls less from the slow to the fast corner (2.71 to 1.25 ns, against
aclk's 2.67 to 1.15 ns). One delay cannot match both corners within
0.05 ns; the trial was not kept. Hold on the clk to aclk paths is repaired
at both corners.
