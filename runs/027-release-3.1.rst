Release 3.1: the BIST result across a core reset
================================================

The design review's row PF-10 had left a group of reset splits unchanged on
reasoning alone: the factor store's SRAM control flops, the BIST pins,
``mat_tready`` and the slave's acknowledge on clk. Each was read again
against one rule. A core reset asserts at once and ends at clk edges, so
flops of one access that it clears in different ways can disagree at the
edge where it falls, and such a split may stay only where no value at a
port depends on it. One place broke the rule, the BIST result that a core
reset keeps, and its mend is laid out once as release 3.1. This record
gives the tests, the mend and the runs.

The BIST result
---------------

Done and the ten fail flags survive a core reset, so that the TAP can read
the last run's result after one. Their next states came from flops that the
core reset clears at once. At the edge after the last compare, done rose
from the controller's DRAIN state while the last compare set its fail flag
from ``compare_stage2`` and ``expected_stage2``. At a run's start, done and
the flags cleared together on ``starting``. A core reset within a setup time
of either edge could set done with the last compare lost, set a false fail
where the expected pattern cleared first, or keep done with some flags
cleared. BIST_STATUS then showed done with flags of no run.

The unit test ``bist_reset_edge_tb`` asserts ``rst_n`` 0.1 ns before each
edge from three before to two after the edge where done rises, and before
the start edge and the three after it. Right after the edge it puts back
the values that a run without the reset gave to done, to the flags, to both
or to neither, and, at the done edge, a false fail on the macros under
compare. It then resets the TAP alone and reads BIST_STATUS, which must be
0x000 or the whole result of one run. On release 3.0's RTL it failed with
three errors::

  ERROR at 8047941000: done edge 0, done deposited: BIST_STATUS 000000000001 is not the result of one run
  ERROR at 9389181000: done edge 0, done deposited, false fail under compare: BIST_STATUS 110000000001 is not the result of one run
  ERROR at 15651421000: start edge 0, fail flags deposited: BIST_STATUS 000000000001 is not the result of one run

The mend adds two flops that the core reset clears at once. ``finished_q``
marks the edge after DRAIN, and done rises from it, one edge after the last
compare. ``clear_flags_q`` follows ``starting``, and the flags clear from
it, one edge after done. Done and the flags never change at the same edge,
so a core reset at any edge changes one or the other. The BIST clock gate
stays open one cycle longer for done, so BIST_BUSY lasts one cycle more.
The test passes on the mended RTL, and the old logic is kept as
``tests/faults/bist_result_split.patch``, which ``make test-design-faults``
runs.

The entries left as they are
----------------------------

* SRAM control flops. A cut store write can land in any group, with a torn
  address or data. A core reset clears factor valid, the first factor pass
  completed after it sets the kept range to its own groups, and every
  factor group writes all words of its ten macros. An update is refused
  outside the kept range. So no update reads a word that such a write hit,
  and no port shows it. The specification now says that a core reset can
  leave a word of any group undefined.
* BIST pins. A cut BIST access lands in the store, which a stopped run
  leaves undefined, and a new run writes every address before it reads one.
* ``mat_tready`` and the input registers all clear at once, so the only
  split is in the source, which can count a beat that the block drops. The
  flush discards every beat until the next pass start, and the source
  begins the next pass after it.
* The slave's acknowledge. The strobe rises at the clk edge between two
  aclk edges and ends at one that aclk shares, and aclk reads ``ack_q`` at
  its next edge, two clk edges later. A core reset that falls just before
  the strobe's end can leave ``ack_q`` set beside a response that is part
  cleared, part old, but at the clk edge between, the reset has been
  asserted for a whole cycle, and both ``ack_q``'s synchronous clear and
  the dropped request clear it. The access is answered SLVERR with zero.

The unit test ``axi_response_split_tb`` shows the last point. It sweeps
the fall of ``rst_n`` over every 0.1 ns of a read and of a write, from three
clk edges before the handshake to eight after it, and after each edge puts
back the split of ``ack_q`` and of the response data's low four bits. Every
answer must be OKAY with the value from before the reset, or SLVERR with
zero. It passes on release 3.0's slave, so the slave is not changed. With
the split put back one clk edge after the strobe's end, the old slave
answers OKAY with 0x50, but there the strobe is already low and the
response flops hold, so that split cannot occur. A flop that confirmed the
acknowledge one clk edge later was added and taken out again (commits
1c7032e and d92145a), because it repeated what the edge between already
does. The test fails on a slave whose acknowledge the core reset leaves set
(``tests/faults/ack_kept_at_core_reset.patch``)::

  ERROR at 1691000: read, rst_n 0.1 ns before the strobe's end, split after it: OKAY with rdata 00000050, expected 5a

Both unit tests run in Verilator only, as the slave's other reset tests do.

Layout and the routed ECO
-------------------------

The mend was laid out once in the working build of commit 5f267e6. The
detailed route left one Metal1 short between ``coef_tdata[50]`` and VDD,
and the routed ECO's reroutes and its antenna repair left it too, with one
antenna net beside it::

  Violations left: 1 Short on Metal1.
    1 at ( 1603.22 1289.95 ) - ( 1603.48 1290.11 ): pins or wires hemmed in by obstructions or supply wires

The port's output cell, a delay cell that timing repair had put there, sits
at the east end of a row against the notch. Its output pin is at that end,
where the notch's routing blockage is closer than the spacing rule, so the
router reached the pin on Metal1 across the cell's own VDD shape. The
marker named the two nets but no cell, so the ECO never moved the cell. The
ECO now names the cells of the signal net whose box holds such a marker,
and a named cell's first move goes toward the middle of its row (commit
5750c78). On the same routed database the cell moved two sites west in the
second round, and the layout then had no marker and no antenna net. A
closing run started on 935cfc0 before that fix was stopped in its layout.

Closing run
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` on a
clean clone of commit 5750c78 gave SIGNOFF PASS, with 29 checks passed and
five not applicable, and all 44 project steps passed, in 113 minutes
(``excerpts/release-3.1-closing-signoff.txt``). Its final DEF equals the
working build's to the byte. ``runs/signoff.csv`` was renewed from it.
Every old design fault failed its test, the two new ones among them.

=============================  ============  ============
figure                         release 3.0   release 3.1
=============================  ============  ============
setup slack, slow (ns)         +0.014        +0.656
hold slack, fast (ns)          +0.059        +0.065
aclk against clk, slow (ns)    +0.041        +0.037
aclk against clk, fast (ns)    -0.001        -0.009
routed aclk trims              2             1
power, update pass (mW)        40.62         40.35
power, solve (mW)              42.97         42.65
power, BIST (mW)               35.41         35.78
standard cell area (um2)       1,541,970     1,530,320
synthesized cells              72,766        72,169
worst clock-pin slew (ps)      112           82
BIST end in the bench (ns)     472,407       472,407
=============================  ============  ============

The two layouts differ in placement throughout, because synthesis gave a
different netlist, so the slack and power changes are not the mend's own.
The BIST run is one clk cycle longer, which the bench, reading done through
the TAP at tck edges, does not see. The sign-off draw of mutants caught
28 of 30 and 20 of 20 in control logic, with release 3.0's two survivors.

Not checked
-----------

* The store's SRAM control flops, the BIST pins and ``mat_tready`` rest on
  reasoning from the RTL, not on a test.
* Both new unit tests run in Verilator only, and no gate-level or timing
  check covers the splits that they put back.
* A core reset in the clk cycle after a strobe ends answers the access
  SLVERR though the core carried it out, and the coefficient data can
  read part of the next beat for one cycle at a core reset's first edge
  while ``coef_tvalid`` is low. Both are listed in the README, not changed.

Release run
-----------

``make release THREADS=8 SIGNOFF_JOBS=8`` on a clean clone of commit
59ea119 gave SIGNOFF PASS with the release bars, 30 checks, the record
check matching 25 of 25 figures of ``runs/signoff.csv``, and all 44 project
steps passed, in 113 minutes
(``excerpts/release-3.1-release-signoff.txt``). Its final DEF equals the
closing run's to the byte, and aclk reads +0.037 and -0.009 ns against clk.
