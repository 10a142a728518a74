First detailed route
====================

With no global routing overflow left after the clock tree (run 9), the
frozen RTL went on into detailed routing (``make route``, six threads, from
the verified clock-tree database). Hold repair at the route stage inserted
927 buffers (238 endpoints, worst -0.188 ns before repair). Detailed routing
took 751 s and stopped after 11 rounds with violations left::

    Viol/Layer      Metal1 Metal2 Metal3 Metal4
    Metal Spacing        2   2834      2    342
    Short                0      3      0      3
    [WARNING DRT-9910] 3186 violations are left after 11 rounds; this layout does not close.
      44 at ( 37.98 1636.65 ) - ( 57.50 1636.77 ): pins or wires hemmed in by obstructions or supply wires

Antenna checking found no violation. The timing report after routing
stopped at extraction, which keeps no parasitics while the six shorts
remain (RCX-0577), so no routed slack was measured.

Cause: the markers stand in rows along y = 1,636.7 um, where pair B's upper
macro ends (1,636.68 um) and pair C's lower macro begins (1,636.74 um). The
floorplan stacked pairs at the pair height rounded up to 0.42 um, so the two
macros stood 60 nm apart, and the same held between pairs D and E at
y = 502.7 um. Their edge obstructions on Metal2 and Metal4 then left the
wires between them no legal spacing.

Fix: stacked pairs now stand 11.34 um (three rows) apart, with a hard
placement blockage over the gap. Pair B moves down to y = 1,122.66 um and
pair E up to 514.08 um; both still fit their half of the outline. With the
gap, placement gave +0.932 ns and the clock tree +0.847 ns (func and mbist)
and +2.346 ns (shift); the floorplan check, the early sign-off check and
equivalence passed on it. Its detailed route was still running at the end of
the session: 4,230 violations after 30 minutes and 1,672 after 45, still
falling, so its result is not known yet. The global route before it left 2
tracks of overflow near pair B's mouth (820.8, 1123.2 um).
