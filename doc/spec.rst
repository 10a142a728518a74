Dawsonite-VPC specification
===========================

Dawsonite-VPC is the discontinuous-operation precoder update engine of an
eight-line G.fast vectoring processor. It keeps the LDL factor of every tone
group's 8x8 Hermitian Gram matrix in ten 512x64 SRAMs. When lines of the
vectored group go idle, it deletes them from the factor and solves for the
zero-forcing precoder of the lines that stay, for all 256 tone groups, within
one 0.75 ms TDD frame. The block is hardened flat in IHP SG13G2 as the level
``dawsonite_vpc`` and runs at 115 MHz at the slow corner (1.08 V, 125 C).

Port and register details are in "Dawsonite-VPC interface". This document
gives the function, the arithmetic, the clocking, the floorplan and the
budgets.

System model
------------

On each tone the downstream channel is ``y = C x``, where ``C[r][t]`` couples
transmitter ``t`` into receiver ``r``. Line ``i`` owns transmitter ``i`` and
receiver ``i``. The precoder maps the symbols ``u`` to ``x = P u``, and zero
forcing asks for ``C P = I`` over the lines that transmit and receive.

When the lines in the set ``A`` are active and the others are idle, idle
lines neither transmit nor receive. The precoder is therefore
``P_AA = inverse(C_AA)``, the inverse of the active-by-active block, and the
coefficients of idle rows and columns are zero.

The block stores ``G = C^H C`` as its LDL factor ``G = L D L^H``, with ``L``
unit lower triangular and ``D`` real and positive. Deleting line ``k`` from the
factor gives the factor of ``G_a = C_a^H C_a``, where ``C_a`` holds the active
columns of ``C`` and all eight rows. The update pass therefore solves
``P_full = inverse(G_a) C_a^H`` (an ``n x 8`` matrix for ``n`` active lines),
and then removes the idle receivers' rows of ``C_a`` one at a time by a
rank-one correction of ``P_full``. The result is exactly ``inverse(C_AA)`` up to
rounding.

For one idle receiver ``c`` with active row vector ``v = C[c][A]`` and the
current column ``p = P_full[:, c]``, the correction of every remaining column
``j`` is::

    P[:, j] = P[:, j] + p * (v . P[:, j]) / (1 - v . p)

where ``.`` is the unconjugated dot product over the active lines. This follows
from the Sherman-Morrison identity, and ``1 - v . p`` is real and lies in
``(0, 1]``. Column ``c`` is then dropped.

Operation
---------

The host programs the masks and starts a pass over AXI4-Lite. A pass covers
the groups ``GROUP_FIRST`` to ``GROUP_FIRST + GROUP_COUNT - 1``; normal
operation uses all 256 groups, and shorter passes serve for test and partial
refresh. Groups are processed in ascending order, and every group's data
arrives and leaves in that order on the streams.

Factor pass
~~~~~~~~~~~

For each group the block reads the Gram matrix ``G`` (16 beats) from the
matrix stream, factors it over the lines of ``ACTIVE_MASK`` and writes the
factor to the store. Entries of idle lines are replaced by the idle pattern
(below). On completion the factor-valid flag is set and ``FACTOR_MASK`` takes
the value of ``ACTIVE_MASK``. No coefficients are sent.

Update pass
~~~~~~~~~~~

For each group the block:

1. reads the group's factor from the store into the working buffer,
2. deletes every line of ``LEAVE_MASK``, highest index first,
3. writes the reduced factor back to the store,
4. reads the group's channel matrix ``C`` (16 beats) from the matrix stream,
5. solves for ``P_full``, applies the corrections for every idle receiver in
   ascending order, and
6. sends the coefficient matrix (16 beats) on the coefficient stream.

The block may overlap these steps across groups in any way that keeps the
stream order. On completion ``FACTOR_MASK`` loses the bits of ``LEAVE_MASK``.
If the pass covered fewer than 256 groups, the store then holds factors of two
different masks, so factor valid is cleared.

An empty ``LEAVE_MASK`` is allowed and solves with the stored factor as it is.

Pass refusal
~~~~~~~~~~~~

A start request is refused, with no effect but a sticky bit in ``ERROR``, when:

* a pass is running (``REFUSED_BUSY``),
* memory BIST is running or pending (``REFUSED_BIST``),
* an update pass is requested while factor valid is clear
  (``REFUSED_INVALID``),
* ``LEAVE_MASK`` names a line that is not in ``FACTOR_MASK``, or leaves no line
  active, or a factor pass has an empty ``ACTIVE_MASK`` (``REFUSED_MASK``),
* ``GROUP_COUNT`` is zero or ``GROUP_FIRST + GROUP_COUNT`` exceeds 256
  (``REFUSED_MASK``).

Factor valid and the stored mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Factor valid guards the store. A completed factor pass sets it. A core reset,
an aborted pass, an update pass over fewer than 256 groups and memory BIST
clear it. ``FACTOR_MASK`` is the block's own record of the stored factor's
lines. The host never writes it, and an update always uses it as the active
set, so the active mask and the stored factor cannot disagree.

Errors and abort
~~~~~~~~~~~~~~~~

A pass is aborted by ``CTRL.ABORT``, by a framing error, by a pivot error and
by a core reset. An aborted pass clears factor valid and leaves the stored
factors of unfinished groups undefined. Every abort but the core reset sets
``ERROR.ABORTED``; the core reset clears ``ERROR`` with the other registers.

Framing. Each matrix is 16 beats with ``mat_tlast`` on the 16th. A
``mat_tlast`` on another beat, or a 16th beat without it, sets
``ERROR.FRAMING`` and aborts the pass.

Flushing. After an abort and after a core reset, ``mat_tready`` is held high
and every beat is discarded until the next pass start. The source must begin
each pass at its first group, after the start. While no pass runs and no flush
is pending, ``mat_tready`` is low.

Pivot. A pivot below ``2^-8`` (integer 4096 in its format) in a factor pass,
or a correction denominator ``1 - v . p`` below ``2^-8`` in an update pass,
sets ``ERROR.PIVOT`` and aborts the pass. A Gram matrix that is not positive
definite gives this error.

Overflow. Any saturation in the arithmetic below sets the sticky
``ERROR.OVERFLOW``. The pass goes on with the saturated value.

Numeric formats
---------------

Every integer below is two's complement unless it is marked unsigned. A
complex entry is a pair of 16-bit integers (real, imaginary).

========================  ===========  ======  =========================================
quantity                  width        scale   notes
========================  ===========  ======  =========================================
Gram entry ``G``          16 + 16      2^14    range [-2, 2); diagonal imaginary ignored
channel entry ``C``       16 + 16      2^14
coefficient ``P``         16 + 16      2^14
factor entry ``L``        16 + 16      2^14
pivot ``d``, ``alpha``    24 unsigned  2^20    range [0, 16)
reciprocal ``r``, ``q``   24 unsigned  2^15    range [0, 512)
========================  ===========  ======  =========================================

The helpers used below:

* ``rnd(x, s) = floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, round half up.
* ``sat16(x)`` clamps to ``[-32768, 32767]``, ``usat24(x)`` to
  ``[0, 2^24 - 1]``. A clamp that changes the value is an overflow.
* A complex ``sat16`` or ``rnd`` acts on both parts.
* Complex products are exact: ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``.
  ``conj`` negates the imaginary part; ``conj(-32768)`` gives ``+32768``
  exactly, inside the wide arithmetic, before any clamp.
* Sums are exact, so their order is free. Rounding happens only where shown.

Reciprocal
~~~~~~~~~~

``recip(x)`` returns approximately ``2^35 / x`` for an unsigned 24-bit
``x > 0``. It maps a pivot (scale 2^20) to its reciprocal (scale 2^15) and a
``q`` (scale 2^15) to an ``alpha`` (scale 2^20). The seed is read from a table
and refined by linear interpolation and one Newton step, after the
table-and-linear-interpolation method in "System Architecture and Software
Stack for GDDR6-AiM" (section "AiM Concept", activation functions)::

    e  = index of the leading one of x            (0 to 23)
    m  = (x << (23 - e)) mod 2^24                 (bit 23 set)
    i  = m[22:17]                                 (6 bits)
    f  = m[16:9]                                  (8 bits)
    T[k] = floor(2^22 / (64 + k) + 1/2), k = 0..64   (T[0] = 65536, T[64] = 32768)
    y0 = T[i] - floor(((T[i] - T[i+1]) * f + 128) / 256)
    err = floor((2^40 - m * y0) / 2^16)
    y1 = floor((y0 * err + 2^16) / 2^17)
    s  = 13 - e
    y  = y1 * 2^s if s >= 0, else rnd(y1, -s)
    recip(x) = usat24(y)

``recip(x)`` saturates for ``x <= 2048`` and returns ``2^24 - 1`` for ``x = 0``,
and both are overflows. For every ``x`` from 4096 to ``2^24 - 1`` the result
lies within 0.95 of an output step of ``2^35 / x`` (0.944 at ``x = 8217``,
found by trying every ``x``). The step is ``2^(13 - e)`` for ``e < 13`` and 1
otherwise. The relative error stays below ``2.5 * 10^-4``, which is half a
step at results near 2048.

Store field map
~~~~~~~~~~~~~~~

Group ``g`` occupies store addresses ``2g`` (word 0) and ``2g + 1`` (word 1) of
the 640-bit store word. Taken together, word 1 above word 0, the 1,280 bits are:

============  ====================================================
bits          field
============  ====================================================
32e + 31:32e  off-diagonal entry ``e`` (0 to 27): real in 15:0, imaginary in 31:16
896 + 24i     pivot ``d[i]``, 24 bits, line ``i`` = 0 to 7
1088 + 24i    reciprocal ``r[i]``, 24 bits, line ``i`` = 0 to 7
============  ====================================================

Entry ``e`` holds ``L[i][j]`` for ``i > j``, numbered by column and then row:
``e = 7j - j(j-1)/2 + (i - j - 1)``, so ``L[1][0]`` is 0, ``L[7][0]`` is 6,
``L[2][1]`` is 7 and ``L[7][6]`` is 27. Macro ``k`` (0 to 9) holds bits
``64k + 63:64k`` of each word.

Idle pattern. Every entry in the row or column of an idle line, its pivot and
its reciprocal are zero. A line is idle in a stored factor exactly when its
pivot is zero.

Factor pass arithmetic
~~~~~~~~~~~~~~~~~~~~~~

Let the active lines be ``a_0 < a_1 < ... < a_(n-1)``, write ``g_ij`` for
``G[a_i][a_j]`` (lower triangle and diagonal only; the upper triangle is
ignored), and ``l_ij`` for ``L[a_i][a_j]``. For ``j = 0`` to ``n - 1``::

    d_j  = usat24(rnd(Re(g_jj) * 2^14 - sum_{k<j} Re(l_jk * conj(t_jk)), 8))
    r_j  = recip(d_j)
    for i > j:
        t_ij = sat16(rnd(g_ij * 2^14 - sum_{k<j} l_ik * conj(t_jk), 14))
        l_ij = sat16(rnd(t_ij * r_j, 15))

``t_ij`` is the entry before division by the pivot, so ``t_jk`` stands for
``l_jk d_k``. A ``d_j`` below 4096, taken before the clamp, is a pivot error.
The group's arithmetic stops at that pivot, so its clamp and the values after
it set no overflow. Saturations earlier in the pass stay flagged.

Line deletion arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~

Deleting line ``k`` keeps rows and columns below ``k`` as they are and adds
``d_k w w^H`` to the trailing block, where ``w`` is column ``k`` of ``L`` below
the diagonal. This is method C1 of Gill, Golub, Murray and Saunders, "Methods
for modifying matrix factorizations", Mathematics of Computation 28 (1974),
with the recurrence for ``alpha`` carried as its reciprocal ``q``. The serial
step from one column to the next is then one addition, and every
reciprocal lies outside it.

Let the active lines above ``k`` be ``t_1 < ... < t_m``, and write ``l_ij`` for
``L[t_i][t_j]``, ``d_j`` and ``r_j`` for line ``t_j``'s pivot and reciprocal.
The ``z_i`` are exact accumulators at scale 2^28::

    z_i     = L[t_i][k] * 2^14                  for i = 1..m
    alpha_1 = d[k]
    q_1     = r[k]
    for j = 1..m:
        p_j       = sat16(rnd(z_j, 14))
        u_j       = Re(p_j)^2 + Im(p_j)^2
        q_(j+1)   = usat24(q_j + rnd(u_j * r_j, 28))
        alpha_j   = recip(q_j)                  (for j >= 2)
        dnew_j    = usat24(d_j + rnd(u_j * alpha_j, 28))
        rnew_j    = recip(dnew_j)
        b_j       = usat24(rnd(alpha_j * rnew_j, 20))
        beta_j    = sat16(rnd(conj(p_j) * b_j, 15))
        for i > j:
            z_i   = z_i - l_ij * p_j
            zr_i  = sat16(rnd(z_i, 14))
            l_ij  = sat16(rnd(l_ij * 2^14 + beta_j * zr_i, 14))
        d_j = dnew_j,  r_j = rnew_j

Line ``k`` then takes the idle pattern and leaves the active set. In the
update the new pivots only grow, so no pivot error can arise here.

Solve arithmetic
~~~~~~~~~~~~~~~~

With the reduced factor over ``a_0 < ... < a_(n-1)`` and the channel matrix
``C`` of the group, for every receiver column ``c`` = 0 to 7::

    B[i][c] = conj(C[c][a_i])
    y[i][c] = sat16(rnd(B[i][c] * 2^14 - sum_{k<i} l_ik * y[k][c], 14))      i ascending
    s[i][c] = sat16(rnd(y[i][c] * r_i, 15))
    P[i][c] = sat16(rnd(s[i][c] * 2^14 - sum_{k>i} conj(l_ki) * P[k][c], 14))  i descending

Then for every idle receiver ``c`` (not in the active set), in ascending
order, with ``v_k = C[c][a_k]``::

    gamma = usat24(rnd(2^28 - sum_k Re(v_k * P[k][c]), 8))
    ig    = recip(gamma)
    for every remaining column j != c:
        h       = sat16(rnd(sum_k v_k * P[k][j], 14))
        h2      = sat16(rnd(h * ig, 15))
        P[k][j] = sat16(rnd(P[k][j] * 2^14 + P[k][c] * h2, 14))   for every k
    drop column c

All ``h`` of one idle receiver are formed from ``P`` before any column of that
step changes. A ``gamma`` below 4096, taken before the clamp, is a pivot error,
and as in the factor pass the group's arithmetic stops there.
The coefficient sent for transmitter ``a_i`` and receiver ``a_c`` is
``P[i][a_c]``; every coefficient in an idle row or column is zero.

Accuracy
~~~~~~~~

On channels with unit diagonal and off-diagonal entries of random phase and
magnitude up to 0.2, every entry of ``C_AA P_AA - I`` has a magnitude of at
most ``2^-11`` (8 LSB of the coefficient format), for every leave mask and
for chained updates, and no value saturates. Over 60 random channels for
each of four settings (magnitude uniform up to 0.1 or 0.2, or fixed at 0.1 or
0.2) and all 255 leave masks, the reference model gives at most 6.0 LSB, and
3.7 LSB with no line leaving. The smallest ``gamma`` seen is 0.44.
Saturation begins where the channel leaves the formats, for example a Gram
diagonal of 2 or more, or an entry of ``inverse(C_AA)`` of magnitude 2 or
more. The bench compares the coefficients bit for bit with the reference
model.

Streams
-------

A beat carries four complex entries, entry ``q`` (0 to 3) in bits
``32q + 31:32q``, with the real part in the low half. A matrix is 16 beats in
row-major order: beat ``b`` holds row ``b / 2``, columns ``4(b mod 2)`` to
``4(b mod 2) + 3``. ``tlast`` marks beat 15.

On the coefficient stream ``coef_tuser[0]`` marks the first beat of every
group and ``coef_tuser[1]`` the first beat of a pass. A consumer discards any
partial group when it sees ``coef_tuser[0]``, and restarts its group count at
``coef_tuser[1]``. A core reset can cut a coefficient group short, and this
rule drops exactly the cut beats.

Cycle budget
------------

The pass schedule depends only on the masks, never on the data. The block
counts its own cycles, and the counts can be read as registers:

* ``MAX_GROUP_CYCLES``: the most cycles between the starts of two consecutive
  groups of the last pass. A group starts when its first store read is issued
  (update) or its first beat leaves the matrix stream's input registers
  (factor). At full rate the factor figure equals the interval between first
  beats at the port; with gaps in the stream it can differ from it by a few
  cycles either way.
* ``MAX_PIVOT_CYCLES``: the most cycles from one new pivot to the next pivot of
  the same sweep of one group, over the last pass. A sweep is the
  factorization of one group, or the deletion of one line from one group. The
  count includes the seed read of the reciprocal.
* ``PASS_CYCLES``: cycles from the start of the last pass to its last
  coefficient beat (update) or its last store write (factor).

The limits are 300 cycles a group and 76,800 a pass with one line leaving,
336 cycles a group for every leave mask (the 0.75 ms frame is 86,250 cycles
for 256 groups), and 20 cycles from one pivot to the next.

Clocks, resets and modes
------------------------

======  ========  =========  ===============================================
clock   port      period     notes
======  ========  =========  ===============================================
clk     ``clk``   8.696 ns   core, 115 MHz
aclk    ``aclk``  17.392 ns  AXI4-Lite; clk divided by two outside the block,
                             rising edges aligned with every other clk edge
tck     ``tck``   40 ns      test access port and scan shift, asynchronous
======  ========  =========  ===============================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. clk and
aclk are related, and their paths are timed as ordinary synchronous paths.
Every path between tck and the other clocks passes a two-flop synchronizer or
a register qualified by one.

Resets
~~~~~~

=========  ======  =========================================================
reset      domain  effect when asserted alone
=========  ======  =========================================================
rst_n      clk     Aborts any pass and clears factor valid and the registers.
                   The AXI slave stops accepting accesses at once and
                   answers every access that it has already accepted with
                   SLVERR. The coefficient stream stops, and can cut a group.
                   The matrix stream is flushed after release.
aresetn    aclk    Clears the AXI4-Lite channel state only. A running pass
                   goes on. A register access in flight is dropped without a
                   response, and the core side forgets it. The same holds in
                   test mode, also for a pulse between two tck edges.
trst_n     tck     Resets the TAP controller, the instruction register, the
                   test-mode and BIST request registers. BIST in progress
                   completes; its result is kept in the core.
=========  ======  =========================================================

Each reset asserts asynchronously and is released through a reset
synchronizer in its own domain. The SRAM control flops and the flops that
carry requests and responses between clk and aclk have synchronous clears, so
a reset never cuts a macro write in its hold window. The AXI slave learns of a
core reset through a synchronizer whose output asserts asynchronously with
``rst_n`` and releases two aclk cycles after both resets are high; its ready
outputs are cleared by it directly. The core learns of an AXI reset through a
two-flop synchronizer and then drops any request in flight.

In test mode the reset synchronizers are bypassed, so you can pulse
``aresetn`` between two tck edges. The request and acknowledge flags between
the two domains then keep their values through the pulse, because they have
synchronous clears only. The slave drops the request at the first rising
edge of tck after the pulse. The dropped access can still issue or finish
its register strobe up to that edge, so a dropped write may take effect, and
the strobe's acknowledge has fallen by the third edge. The slave offers
nothing while the request is set or the acknowledge is high, so an access
that you offer in the first cycle after the pulse is accepted at the fourth
rising edge of tck at the latest and is answered on its own acknowledge.

Modes
~~~~~

======  ===============  ===============================================
mode    clocks           held by case analysis
======  ===============  ===============================================
func    clk, aclk, tck   test_mode = 0, scan_en = 0, BIST idle
mbist   clk, aclk, tck   test_mode = 0, scan_en = 0, BIST selected
shift   tck everywhere   test_mode = 1; scan_en is left free, so that scan
                         capture on tck is timed with the shift paths
======  ===============  ===============================================

test_mode comes from the TAP's test-mode register. While it is 1 the clock
muxes at the roots of the clk and aclk trees select tck, the flops take their
resets straight from the reset ports, the clock gates are enabled, and the
reset synchronizers are held in reset. test_mode may change only while rst_n
and aresetn are asserted, because the root muxes are not glitch-free. Leaving
test mode therefore always passes through a reset.

Clock gates
~~~~~~~~~~~

Registers that hold their value on most cycles are clocked through a clock
gate (sg13g2_slgcp_1) instead of a load multiplexer. In the factor store and
the streams the gates are:

==================  ======================================  ===================================
unit                registers (flops a gate)                enable
==================  ======================================  ===================================
factor store        write data of each macro (64)           ``write``
factor store        address of each macro (9)               ``read`` or ``write``
factor store        staging register of each macro (64)     ``read_stage2``, or ``compare_stage1``
                                                            of the macro's pair
factor store        BIST controller (44)                    ``bist_start``, ``bist_running``
                                                            or the core reset
matrix stream       skid register (129)                     ``ready_q``
matrix stream       main register (129)                     ``main_advance`` with ``skid_valid``
                                                            or ``ready_q``
matrix stream       register slice (133)                    ``transfer``
coefficient stream  skid register (131)                     ``accept``
coefficient stream  main register (131)                     ``skid_valid`` or ``beat_valid``
==================  ======================================  ===================================

A staging register is clocked only in the cycle after a functional or BIST
read at its macro, because its value is used only in the next cycle. Its gate
adds no delay to the macro's read path, and each macro has its own gate so
that the gate can be placed beside the macro. The main registers of the
streams are clocked only as a beat enters them, so that between beats the
coefficient ports hold the last beat offered. The BIST controller holds its
idle values between marches, and the gate stays open through every core
reset, which clears its BIST pin flops.

Memory BIST
-----------

The TAP requests BIST. The sequencer grants it when no pass runs; a request
that arrives during a pass waits until the pass ends, and a pass start during
BIST is refused. BIST runs March C- (``up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0)``) with a solid and a checkerboard background,
on one facing pair of macros at a time through the macros' BIST ports, at
115 MHz. The five pairs take 51,200 cycles. Each macro has a comparator on its
staged read data and a sticky fail flag. Every change of ``A_BIST_EN`` has an
idle cycle on each side with ``A_MEN`` and ``A_BIST_MEN`` low. The BIST
pins come from flops without a reset of their own, which the controller's
reset state clears at the next clock edge, and ``A_BIST_EN`` stays up one
cycle after the last ``A_BIST_MEN``, also when a core reset stops the march.
BIST clears factor valid. The TAP reads done and the ten fail flags.

Test
----

The block has eight scan chains, one for each pair of ``scan_in`` and
``scan_out`` pins, stitched by location after global placement. Every scan
flop is on a chain, and the chains are balanced within one flop, so that a
chain holds ``N/8`` flops rounded down or up, where ``N`` is the number of
scan flops. The frozen RTL has 12,026 scan flops, so each chain holds 1,503
or 1,504 flops. One pattern is shifted in 1,504 tck cycles, which takes
60.16 us at 25 MHz. A chain never joins the clk and aclk trees without a
lockup latch, and never ends on a synchronizer's first stage. The TAP's own
registers and the reset synchronizers are not scanned.

Floorplan
---------

The outline is an L: a 3:2 rectangle ``W x H``, wider than tall, with its
northeast quarter (``x >= W/2``, ``y >= H/2``) removed. The notch belongs to the
chip's coefficient memory, which consumes the coefficient stream. It gets no
rows, a placement blockage and a routing blockage on every layer, and the LEF
abstract describes the L on the OVERLAP layer. The routing blockage reaches
the notch's inner edges but for a window at each coefficient pin on the pin's
own layer, too narrow for another net's wire, so that no wire, via or strap of
the block lies in the notch. The row under the notch ends at its west edge
too, since the rail on top of that row would otherwise lie half in the notch.

The ten macros stand in five facing pairs, pins toward a shared channel of
120 um that holds both macros' staging registers and BIST comparators. The
plan's 70 um channels ran out of horizontal tracks at global routing, because
each channel carries both macros' read, write, address and BIST nets out
through one mouth; the runs record gives the figures. The four rows beside
each macro hold only its own cells: two rows of staging registers, a row of
the tie cells of its tied pins, and a row left for the clock tree's leaf
buffers and hold cells. The rest of each channel stays nearly empty, and no
cell stands in the strip between pair E and the notch, so the channel's nets
have their tracks. Along each pair's open edge, and 60 um past its corners,
a 60 um strip holds cells to 30% of its area, so that the wires passing the
pair between its channel and the logic beside it keep the vertical tracks
there.
The lower macro of a pair is mirrored (MX) and the upper one is unrotated
(R0), so their Metal4 supply pins run across the Metal5 straps. Pair A (macros
0 and 1) is at the southwest corner, pairs B and C (2 to 5) are stacked at the
west side of the northwest arm, and pairs D and E (6 to 9) at the east end of
the south strip. Each channel opens toward the hub at the notch's inner
corner, which holds the lanes, the working buffer, the pivot unit and the
solve buffer. The sequencer, AXI4-Lite slave and TAP sit at the middle of the
south edge.

====================================================  ===================================
pins                                                  edge
====================================================  ===================================
``mat_*``                                             west, between pairs A and B
``coef_*``                                            the notch's two inner edges
clocks, resets, ``s_axi_*``                           south, near the middle
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, scan   south
====================================================  ===================================

The south pins keep 12 um clear of each VSS TopMetal1 strap, whose via
stack reaches the VSS rail along the south edge on every pin layer. Every
port that switches meets the logic through a buffer of its own.

Signals route on Metal1 to Metal5. The block grid uses Metal5 and TopMetal1,
and TopMetal2 belongs to the chip.

Sizes and margins
~~~~~~~~~~~~~~~~~

Utilization, counted over the L and not its bounding box, is 52% at RTL
freeze. The L's area is ``0.75 W H = 1.125 H^2``. The plan's estimate of
0.75 mm2 of placed cells with the macros' 1.501 mm2 (ten of
784.48 x 191.34 um) gave an L of 4.33 mm2, with ``H`` about 1,962 um and ``W``
about 2,942 um. The frozen RTL synthesizes to 1.175 mm2 of cells, so the L is
5.148 mm2, with ``W`` 3,208.32 um and ``H`` 2,139.48 um on the site grid. The
flow derives the outline from the synthesized cell area. A facing pair is
502.7 um tall (two macros and the 120 um channel), and stacked pairs stand
11.34 um (three rows) apart, so two pairs fit in the half height of
1,069.7 um with 53 um to spare. The gap between stacked pairs keeps their
edge obstructions apart, so the router can space its wires there.

Timing budgets
~~~~~~~~~~~~~~

The SRAM read decides the factor path. At the slow corner the macro's clock to
output is 6.42 to 6.67 ns, 7.0 ns with the 5% late derate. The staging
register beside each macro then leaves about 1.2 ns of slack at 8.696 ns after
its setup time and the 0.261 ns uncertainty, less the clock skew between macro
and register. The macros' clock pins must therefore not arrive later than
their staging registers' clock, and nothing but the staging register sits on
the read path. Hold into the SRAM pins is 0.85 to 1.4 ns at the slow corner
and about 0.4 ns at the fast one, so hold is repaired at both corners with a
margin at the macro inputs.

The port budgets are the specification's, each way and counted from the
clock's mean arrival at the port registers:

=====================================  ==========  ======  =========
ports                                  budget      clock   load
=====================================  ==========  ======  =========
``mat_*``                              4.35 ns     clk     50 fF
``coef_*``                             3.05 ns     clk     50 fF
``s_axi_*``                            7.8 ns      aclk    20 fF
``tms``, ``tdi``, ``tdo``, ``scan_*``  16 ns       tck     20 fF
=====================================  ==========  ======  =========

Every port is driven by an sg13g2_buf_4. The chip must deliver clk and aclk
with their rising edges aligned at the block's pins, because the block times
the paths between them as single-cycle synchronous paths from those pins.

The matrix stream is registered at the west edge, and crosses to the hub
through one register slice. The coefficient outputs are driven straight from
registers at the notch edges. The 4.35 ns and 3.05 ns port budgets leave about
4 ns and 5.4 ns inside the block for those flops.

Power grid
----------

Each rail (VDD, VSS) enters at five taps from the chip's TopMetal2 grid, as
TopMetal1 pins of 20 um by 20 um: three on the south edge at ``W/6``, ``W/2``
and ``5W/6``, and two on the west edge at ``H/4`` and ``3H/4``, each on the
TopMetal1 strap of its net nearest that position. The grid has
Metal1 followpin rails, Metal5 horizontal straps and TopMetal1 vertical
straps. Over the macros the Metal5 straps cross the macros' Metal4 VDD,
VDDARRAY and VSS pins. Over the macros and the hub the straps take at most 25%
of Metal5, because Metal5 density may not exceed 60% in any 200 um window and
the buses need the rest. Widening for current density near the taps and for
drop at the notch's inner corner is done on TopMetal1.

Peak power is the sustained update pass. The static drop limit is 2% per rail
at 1.25 times peak power, so the drop at the update pass's own power may be at
most 1.6%. The lanes and the pivot unit are rarely busy together, so the grid
note also gives the power of the busiest phase (a group's solve) from the same
simulation, and the project's drop and current-density scripts hold the grid
to the same limits at 1.25 times that power too.

Current density in every strap and via stays under 70% of the technology
LEF's DC limit at 1.25 times peak power:

============  ==============  =============
layer         LEF limit       70% of it
============  ==============  =============
Metal5        2 mA/um         1.4 mA/um
TopMetal1     15 mA/um        10.5 mA/um
Via1 to Via4  0.4 mA a cut    0.28 mA a cut
TopVia1       1.4 mA a cut    0.98 mA a cut
============  ==============  =============

Memory BIST runs one facing pair at a time, because all ten macros at once
would draw about 86 mW against about 17 mW for one pair. The logic stays
clocked during BIST, so the grid note's estimate puts the BIST run slightly
above the update pass (61.4 against 58.0 mW at the typical corner); the
project's grid check therefore holds the grid to the limits at 1.25 times the
BIST power as well.
