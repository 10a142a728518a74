Release 1.0
===========

``RUN_NAME="release 1.0" make release THREADS=8 SIGNOFF_JOBS=8`` on a clean
clone of commit f28b77e, with ``build/`` a link to an empty folder
(2026-12-21 14:00 to 15:26 UTC). The commit holds release run 5's record
and its figures in ``runs/signoff.csv``. ``make release`` runs the same
steps as ``make signoff`` but gives the sign-off command ``--release`` in
place of ``--record``, so the release bars apply and the record check
compares the run's figures with the committed file instead of rewriting it.
The sign-off command's output, shortened, is
``runs/excerpts/release-1.0-signoff.txt``. The generated tables of the
integration notes, the grid note and the model table were written from
this run's build folder.

Verdict
-------

SIGNOFF PASS with the release bars, 30 checks passed, and frozen, rebuilt,
levels and faults not applicable. The record check passed 25 of 25 items,
so every committed figure repeated within its 2%. The project's own steps:
30 passed, none failed.

The run repeated release run 5 exactly. The final DEF and netlist have the
same checksums as release run 5's, and of the 136 figures in the sign-off
report only the RTL simulation's run time differs (19.4 s against 19.2 s).
Every figure below is therefore the same in both runs.

==========================================  ==================================
figure                                      release 1.0
==========================================  ==================================
setup slack, func and mbist, slow           +0.337 ns
setup slack, shift, slow                    +2.413 ns
hold slack, slow / fast                     +0.219 / +0.064 ns
aclk minus clk, slow / fast (limit 0.05)    +0.037 / -0.039 ns
clock skew, port skew, clock slew           0.435 ns, 0.308 ns, 67 ps
power, update pass, solve, BIST (typical)   68.36, 72.76, 61.78 mW
static drop at the update pass's power      0.56% VDD, 0.61% VSS (limit 1.6%)
drop at 1.25 times the solve's power        0.74% VDD, 0.81% VSS
worst share of the 70% current limit        56% (VSS TopVia1, solve)
cells, placed cells, cell area              69,587, 97,812, 1,572,751 um2
die area (goal at most 6,864,137 um2)       6,864,136 um2
coverage, lines and branches                98.93%, 97.80%
mutants caught, all and control             29 of 30, 19 of 20
==========================================  ==================================

Steps
-----

=============  =======  ======  =============================================
step           result   time    what it showed
=============  =======  ======  =============================================
layout         passed   1279 s  synthesis to GDS and views
signoff        passed   3678 s  SIGNOFF PASS with the release bars
solve          passed   1128 s  72.76 mW over the solve
bist-power     passed   830 s   61.78 mW over the first BIST
scan           passed   51 s    eight chains of 1,503 and 1,504 flops shift;
                                capture of 11,385 predicted bits, none differ
scan-bad       passed   52 s    a bypassed flop and a flop that keeps its
                                value both fail
bist           passed   17 s    BIST done within 51,752 cycles, no fail flag
bist-bad       passed   28 s    a stuck read bit sets one macro's flag alone
reset-x        passed   1 s     no control output unknown after reset
reset-x-bad    passed   1 s     the run without reset fails
floorplan      passed   187 s   floorplan, utilization, Metal5 share and
                                chain rule on the placed layout
chains-bad     passed   11 s    16 flops on no chain fail the balance rule
clocks         passed   23 s    aclk matched to clk at both corners; macros no
                                later than their registers
clocks-bad     passed   12 s    a macro clocked late fails
outline        passed   46 s    no shape in the notch
outline-bad    passed   4 s     every bad case fails
equivalence    passed   79 s    RTL to synthesized netlist and synthesized
                                to placed netlist, none open
equiv-bad      passed   95 s    a changed netlist is not equivalent
undecided-bad  passed   7 s     an undecided point fails the step
mutant-proof   passed   35 s    both surviving mutants proved equivalent on
                                their unit
mutant-bad     passed   8 s     the proof fails with clk and aclk unrelated
views          passed   2 s     LEF abstract against the final DEF
views-bad      passed   9 s     every bad abstract and SDC fails
model-table    passed   14 s    no model more than 6 ps from the block
power-table    passed   2 s     update 68.36, solve 72.76, BIST 61.78 mW
power-bad      passed   1 s     a folder without a report fails
grid           passed   51 s    1.25 times the update pass
grid-solve     passed   50 s    1.25 times the solve
grid-bad       passed   5 s     every bad case fails for its own reason
note-figures   passed   65 s    note tables and IR maps from this run
=============  =======  ======  =============================================

What it did not check
---------------------

As in release run 5: the drc check ran the kit's main rules only and no
density rule, since the layout carries no metal fill, and sign-off's
mutants check counts the two mutants that the open prover proves
equivalent as survivors. The README lists the open items.
