Release run 5, the closing run
==============================

``RUN_NAME="release run 5" make signoff THREADS=8 SIGNOFF_JOBS=8`` on a
clean clone of commit b4e9a78, with ``build/`` a link to an empty folder
(2026-12-21 12:40 to 13:59 UTC). The commit holds the frozen outline in the
locked limits, the ECO's aclk trim at both corners, the scan chain rule,
the proof chain and the mutant proofs in the run, and the checks of the
hand-off views. An earlier start of the same run on commit d3d689c was cut
off by a machine restart in its sign-off step, with every check read until
then passing; nothing of it is used here.

The run built every stage from synthesis to the GDS and the hand-off views,
ran the sign-off command whole with ``--record`` beside its power windows
over the solve and the BIST, and the project's own checks. The sign-off
command's output, shortened, is ``runs/excerpts/release5-signoff.txt``.
Its figures replaced those of ``runs/signoff.csv``, and the generated
tables of the integration notes, the grid note and the model table were
written from this run's build folder by ``make note-figures`` and ``make
model-table``.

Verdict
-------

SIGNOFF PASS, 29 checks passed (lock, design, size, structure, placement,
bench, grid, coverage, equiv, macros, crossings, antenna, gatesim,
parasitics, electrical, corners, slack, power, ir, drc, lvs, exceptions,
constrained, clocks, sdc, mutants, routing, rtl and goals, with the outline
goal), and frozen, rebuilt, levels, faults and record not applicable. The
project's own steps: 30 passed, none failed.

========================================  ============  ============
figure                                    release 4     release 5
========================================  ============  ============
setup slack, func and mbist, slow (ns)    +0.334        +0.337
setup slack, shift, slow (ns)             +2.413        +2.413
hold slack, slow / fast (ns)              +0.219 /      +0.219 /
                                          +0.064        +0.064
aclk minus clk, slow / fast (ns),         -0.053 /      +0.037 /
project's clock check (limit 0.05)        -0.074, fail  -0.039, pass
clock skew, port skew (ns)                0.435, 0.307  0.435, 0.308
power, update pass (mW, typical)          68.37         68.36
static drop at 1.25 times the solve,      0.74%, 0.81%  0.74%, 0.81%
VDD, VSS
worst share of the 70% current limit      56%           56%
(VSS TopVia1, solve)
cell area (um2), placed cells             1,572,747,    1,572,751,
                                          97,812        97,812
die area (um2), goal at most 6,864,137    6,864,136     6,864,136
========================================  ============  ============

The layout is the one of release run 4 up to the ECO stage, where the aclk
trim resized the same delay cells as on the trial layout (record "aclk
matched to clk at both corners") and moved setup by 3 ps. Every margin that
release run 4 had is kept.

Steps
-----

=============  =======  ======  ===============================================
step           result   time    what it showed
=============  =======  ======  ===============================================
layout         passed   1240 s  synthesis to GDS and views
signoff        passed   3354 s  SIGNOFF PASS, 29 checks
solve          passed   977 s   72.76 mW over the solve
bist-power     passed   670 s   61.78 mW over the first BIST
scan           passed   29 s    eight chains of 1,503 and 1,504 flops shift;
                                capture of 11,385 predicted bits, none differ
scan-bad       passed   42 s    a bypassed flop and a flop that keeps its
                                value both fail
bist           passed   21 s    BIST done within 51,752 cycles, no fail flag
bist-bad       passed   22 s    a stuck read bit sets one macro's flag alone
reset-x        passed   1 s     no control output unknown after reset
reset-x-bad    passed   1 s     the run without reset fails
floorplan      passed   143 s   51.97% over the L, Metal5 at most 21.0% of a
                                window, chains balanced within one flop
chains-bad     passed   9 s     16 flops on no chain fail the balance rule
clocks         passed   20 s    aclk +0.037 ns slow, -0.039 ns fast against
                                clk; macros no later than their registers
clocks-bad     passed   11 s    a macro clocked late fails
outline        passed   36 s    no shape in the notch, of 2,940,723 read
outline-bad    passed   4 s     every bad case fails
equivalence    passed   73 s    RTL to synthesized netlist: 3,567 points, none
                                open; synthesized to placed netlist
equiv-bad      passed   88 s    a changed netlist is not equivalent
undecided-bad  passed   6 s     an undecided point fails the step
mutant-proof   passed   30 s    both surviving mutants proved equivalent on
                                their unit
mutant-bad     passed   7 s     the proof fails with clk and aclk unrelated
views          passed   2 s     LEF abstract against the final DEF
views-bad      passed   8 s     every bad abstract and SDC fails
model-table    passed   15 s    no model more than 6 ps from the block
power-table    passed   1 s     update 68.36, solve 72.76, BIST 61.78 mW
power-bad      passed   1 s     a folder without a report fails
grid           passed   39 s    1.25 times the update pass: drop 0.70% VDD,
                                0.77% VSS, worst 53% of the limit
grid-solve     passed   40 s    1.25 times the solve: drop 0.74% VDD, 0.81%
                                VSS, worst 56% of the limit
grid-bad       passed   4 s     every bad case fails for its own reason
note-figures   passed   41 s    note tables and IR maps from this run
=============  =======  ======  ===============================================

What it did not check
---------------------

The drc check ran the kit's main rules only, and density was not checked,
since the layout carries no metal fill. Sign-off's mutants check still
counts the two mutants that the open prover proves equivalent as
survivors (29 of 30, 19 of 20 in control logic, both above the bars). The
rtl check's note says that 1,435 of 39,391 compare points rest on random
cycles. The equivalence step of this run proves the frozen RTL equal to the
synthesized netlist, and sign-off's equiv check the synthesized netlist
equal to the final one, which covers them (record "Proof chain of the
final netlist, and the two surviving mutants").
