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
(below). The pass completes at its last store write. On completion
``FACTOR_MASK`` takes the value of ``ACTIVE_MASK``, factor valid is set, and
the range of valid groups is kept or replaced as given below. No
coefficients are sent.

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
stream order. The pass completes in the cycle after its last coefficient
beat has moved at the port. On completion
``FACTOR_MASK`` loses the bits of ``LEAVE_MASK``. If the pass covered fewer
than 256 groups, the store then holds factors of two different masks, so
factor valid is cleared.

An empty ``LEAVE_MASK`` is allowed and solves with the stored factor as it is.

Pass refusal
~~~~~~~~~~~~

A start request is refused, with no effect but a sticky bit in ``ERROR``, when:

* a pass is running (``REFUSED_BUSY``),
* memory BIST is running or pending (``REFUSED_BIST``),
* an update pass is requested while factor valid is clear, or over groups
  that do not all lie inside the kept range, which is checked only when
  ``GROUP_FIRST`` and ``GROUP_COUNT`` are valid (``REFUSED_INVALID``, alone
  even where ``LEAVE_MASK`` is also at fault),
* ``LEAVE_MASK`` names a line that is not in ``FACTOR_MASK``, or leaves no line
  active, or a factor pass has an empty ``ACTIVE_MASK`` (``REFUSED_MASK``),
* ``GROUP_COUNT`` is zero or ``GROUP_FIRST + GROUP_COUNT`` exceeds 256
  (``REFUSED_MASK``).

Factor valid and the stored mask
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Factor valid guards the store. With factor valid and ``FACTOR_MASK`` the
block keeps the range of groups whose stored factors have the lines of
``FACTOR_MASK``. A completed factor pass over the groups ``a`` to ``b`` with
``ACTIVE_MASK`` ``M`` sets factor valid and sets ``FACTOR_MASK`` to ``M``. If
factor valid was set, ``M`` equalled ``FACTOR_MASK`` and ``a`` to ``b`` lies
inside the kept range, the range stays as it was, since the pass was a
partial refresh. Otherwise the range becomes ``a`` to ``b``. An update pass
over fewer than 256 groups clears factor valid, and so do a core reset, an
aborted pass and memory BIST.

``FACTOR_MASK`` is the block's own record of the stored factor's lines. The
host never writes it, and an update always uses it as the active set, so the
active mask and the stored factor cannot disagree.

Errors and abort
~~~~~~~~~~~~~~~~

A pass is aborted by ``CTRL.ABORT``, by a framing error, by a pivot error and
by a core reset. An aborted pass clears factor valid and leaves the stored
factors of unfinished groups undefined. Groups outside its range keep their
factors, except at a core reset, which can cut a store write and leave a word
of any group undefined. Every abort but the core reset sets ``ERROR.ABORTED``; the core reset
clears ``ERROR`` with the other registers.

Framing. Each matrix is 16 beats with ``mat_tlast`` on the 16th. A
``mat_tlast`` on another beat, or a 16th beat without it, sets
``ERROR.FRAMING`` and aborts the pass. The error is found when the faulty
beat leaves the input registers, which can be a group's time after the port
took it. The groups before it complete.

Flushing. After an abort and after a core reset, ``mat_tready`` is held high
and every beat is discarded until the next pass start. The source must begin
each pass at its first group, after the start. While no pass runs and no flush
is pending, ``mat_tready`` is low.

Pivot. A pivot below ``2^-8`` (integer 4096 in its format) in a factor pass,
or a correction denominator ``1 - v . p`` below ``2^-8`` in an update pass,
sets ``ERROR.PIVOT`` and aborts the pass. A Gram matrix that is not positive
definite gives this error.

Overflow. Any saturation in the arithmetic below sets the sticky
``ERROR.OVERFLOW``. The pass goes on with the saturated value. A pivot error
stops the arithmetic at the failing pivot or ``gamma``, so no value after it
sets ``OVERFLOW``, including the next group's deletion, which the block may
already have begun. Saturations before it stay flagged.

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
``l_jk d_k``. A ``d_j`` below 4096, taken before the clamp, is a pivot error,
and its own clamp sets no overflow.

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
and its own clamp sets no overflow.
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
  (factor). The input registers take up to three beats ahead of the
  sequencer, also while the last pass still runs, so at full rate the largest
  interval between first beats at the port equals the factor figure only in a
  pass of three groups or more whose first beat the port takes after the
  start. Otherwise the two can differ by up to a group's time, and also by the
  time that the first beats waited for the start.
* ``MAX_PIVOT_CYCLES``: the most cycles from one new pivot to the next pivot of
  the same sweep of one group, over the last pass. A sweep is the
  factorization of one group, or the deletion of one line from one group. The
  count includes the seed read of the reciprocal. Each pivot is counted once,
  when it is new. In a factorization every step from one pivot to the next is
  the same chain whatever the mask: the reciprocal of the pivot with its seed
  read, the scale of the column below it and the final term of the next
  pivot. Every factor pass with two active lines or more therefore reads the
  same figure.
* ``PASS_CYCLES``: cycles of the last pass, from its accepted start to the
  cycle in which its last coefficient beat moves at the port (update) or to
  its last store write (factor), so a consumer stall at the end of an update
  pass counts.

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
                   From the second rising edge of aclk the AXI slave
                   accepts no access and answers every access that waits
                   with SLVERR. The coefficient stream stops, and can cut a
                   group. The matrix stream is flushed after release. A
                   BIST run in progress stops, and a BIST request that
                   waits is dropped. No BIST run starts, whatever BIST_CTRL
                   holds. Done and the fail flags of a completed run are
                   kept.
aresetn    aclk    Clears the AXI4-Lite channel state only. A running pass
                   goes on. A register access in flight is dropped without a
                   response, and the core side forgets it. The same holds in
                   test mode, also for a pulse between two tck edges.
trst_n     tck     Resets the TAP controller, the instruction register, the
                   test-mode and BIST request registers. A BIST request that
                   waits for a pass, and a run in progress, complete. The
                   result is kept in the core, and BIST_STATUS shows it
                   again once the TAP has taken it anew.
=========  ======  =========================================================

``rst_n`` and ``trst_n`` asserted together, as at power-up, clear BIST's done
and fail flags, through a reset synchronizer of their own on clk. That
synchronizer is held in reset in test mode, so leaving test mode clears them
too.

Each reset asserts asynchronously and is released through a reset
synchronizer in its own domain. The SRAM control flops and the flops that
carry requests and responses between clk and aclk have synchronous clears, so
a reset never cuts a macro write in its hold window.

The AXI slave learns of a core reset through a reset synchronizer on aclk
followed by a two-flop synchronizer, so both edges of the reset reach its
logic at aclk edges. Its ready outputs fall at the second rising edge of aclk
after ``rst_n`` falls, and at the next edge every access that waits for the
core is answered SLVERR, with read data zero. An access that the core
answered before that second edge keeps its response. An access can still be
accepted up to that edge, and is then answered SLVERR. No access answered
SLVERR at a core reset is carried out after the reset, because the core takes
no request from before the reset. The ready outputs can rise again at the fourth
rising edge of aclk after ``rst_n`` rises, or at the sixth after ``aresetn``
rises if that comes later, so aclk must run.

The core learns of an AXI reset through a two-flop synchronizer and then
drops any request in flight. In functional and BIST mode a request reaches
the core only at the rising edge of aclk after its handshake, so an access
whose handshake edge an AXI reset meets never takes effect.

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

In test mode the slave's two synchronizers are bypassed too, so its ready
outputs fall with ``rst_n``. A pulse of ``rst_n`` between two tck edges
clears the core, and one of the slave's flops marks the pulse until the next
rising edge of tck, where an access that waits is answered SLVERR, with read
data zero, and no register strobe is issued for it. A response that is
already valid keeps its OKAY.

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

Clock gating
~~~~~~~~~~~~

A register that holds its value on most cycles is clocked through a clock
gate, IHP's sg13g2_slgcp_1 behind the ``clock_gate`` wrapper. The gate's
enable is the register's load condition, or a wider condition whose extra
loads change nothing that reaches a port. Release 2.0 adds the gates below to
cut the power of the update pass, first in the factor store and the
streams (with the flops behind each gate), then in the pivot unit, the MAC
lanes and the sequencer.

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
coefficient stream  main register (131)                     ``skid_valid``, ``beat_valid`` or the
                                                            core reset
==================  ======================================  ===================================

A staging register is clocked only in the cycle after a functional or BIST
read at its macro, because its value is used only in the next cycle. Its gate
adds no delay to the macro's read path, and each macro has its own gate so
that the gate can be placed beside the macro. The main registers of the
streams are clocked only as a beat enters them, so that between beats the
coefficient ports hold the last beat offered. A core reset drops
``coef_tvalid`` at once and enables the coefficient main register's gate,
and the register clears synchronously, so ``coef_tdata``, ``coef_tlast`` and
``coef_tuser`` change only at clk edges. A beat that the consumer takes as
the reset asserts is therefore whole. Their values in the reset are given in
"Dawsonite-VPC interface" (section "Streams"). The BIST controller holds its
idle values between marches, and the gate stays open through every core
reset, which clears its BIST pin flops.

============  ==================================================  ==================================================
unit          registers                                           enable
============  ==================================================  ==================================================
pivot unit    reciprocal stages 1 to 7 and its result             the valid bit of the stage's operand
pivot unit    column history (valid bits, last flags, indices)    a column start, or a column in the history
pivot unit    partial products and product of the multiplier      the five product cycles of a column
MAC lanes     issue fields of a lane                              an operation of that lane
MAC lanes     bus operand                                         an operation that takes the bus operand
MAC lanes     deletion operands of lanes 0 and 1                  an operation of that lane that selects one
MAC lanes     row register                                        a row read, unless the register holds that row
                                                                  and no entry of it has been written since
MAC lanes     start value in stages 1 and 2                       a first term
MAC lanes     wide sum of lane 0                                  the last term of an exact sum
MAC lanes     unsigned pivot result                               the last term of a pivot
sequencer     pending marks of solve buffer rows and slots        a write issued or in flight
sequencer     ``ACTIVE_MASK``, ``LEAVE_MASK``, ``GROUP_FIRST``,   a register write to one of them
              ``GROUP_COUNT``
sequencer     masks and group range of the running pass           a pass start
sequencer     ``MAX_GROUP_CYCLES``, ``MAX_PIVOT_CYCLES``          a pass start, a group start or a new pivot
sequencer     row state of a deletion sweep                       the sweep's run and clear phases
sequencer     deleted line and the lines above it                 the start of a deletion sweep
sequencer     correction denominator and its reciprocal           the arrival of each
sequencer     scale of a factor column                            the arrival of the column's reciprocal
============  ==================================================  ==================================================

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
BIST overwrites every group of the store. BIST clears factor valid and leaves
``FACTOR_MASK`` as it is.

A BIST request is taken on the rising edge of the synchronized BIST_CTRL bit
while the core is out of reset. A rise of BIST_CTRL while ``rst_n`` is
asserted is not taken, and a core reset starts no run, so after a core reset
you shift a 0 and then a 1 into BIST_CTRL to request one. A run's start
clears done, and the ten fail flags one clk cycle later, so after a run that a
core reset stopped they read 0. Otherwise they hold until the next run starts.
Done rises one clk cycle after the last compare. Done and the flags therefore
never change at the same clk edge, and a core reset at any edge changes one or
the other. The TAP takes the flags into tck at the rise of its synchronized
done, so BIST_STATUS shows done and the flags of one run. Section "Resets"
gives what each reset does to them.

Test
----

The block has eight scan chains, one for each pair of ``scan_in`` and
``scan_out`` pins, stitched by location after global placement. Every scan
flop is on a chain, and the chains are balanced within one flop, so that a
chain holds ``N/8`` flops rounded down or up, where ``N`` is the number of
scan flops. Release 3.0's netlist has 12,052 scan flops, so each chain
holds 1,506 or 1,507 flops. One pattern is shifted in 1,507 tck cycles,
which takes 60.28 us at 25 MHz. A chain never joins the clk and aclk trees without a
lockup latch, and never ends on a synchronizer's first stage. The TAP's own
registers, the reset synchronizers and the first stage of every other
synchronizer are not scanned.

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

====================================================  ===========================================
pins                                                  edge
====================================================  ===========================================
``mat_*``                                             west, between pairs A and B
``coef_*``                                            the notch's two inner edges
clocks, resets, ``s_axi_*``                           south, near the middle
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, scan   south
====================================================  ===========================================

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

Spare cells
~~~~~~~~~~~

From release 2.0 on, the layout carries spare cells, so that a later change
of function can be made in the metal and via layers alone. They stand in
clusters of ten cells and three tie cells, placed in one row 38.88 um long:

=========  ===============  =====  ==============================================
kind       cell             count  inputs
=========  ===============  =====  ==============================================
``inv``    sg13g2_inv_1     2      tied low
``nand``   sg13g2_nand2_1   2      tied high
``nor``    sg13g2_nor2_1    2      tied low
``aoi``    sg13g2_a21oi_1   1      tied low
``mux``    sg13g2_mux2_1    1      tied low
``buf``    sg13g2_buf_2     1      tied low
``flop``   sg13g2_dfrbpq_1  1      ``D`` and ``CLK`` tied low, ``RESET_B`` high
``tielo``  sg13g2_tielo     2
``tiehi``  sg13g2_tiehi     1
=========  ===============  =====  ==============================================

Every input is on a tie cell of its own cluster, and no tie cell drives more
than eight inputs, Liberty's fanout limit. The NAND inputs are tied high only
so that three tie cells serve the cluster. Every output is on a net of its own
with no other pin. The flop has no scan input and is on no scan chain, and
with its clock pin tied low it is on no clock tree. A spare cell is named
``spare_<cluster>_<kind>_<index>`` (for example ``spare_12_nand_1``).

The clusters stand on a grid that divides each half of the die evenly into
steps of at most 250 um, so that its cells line up with the notch's edges:
14 columns 229.2 um apart and 10 lines 213.9 um apart. A grid point inside a
macro moves to the nearest free row outside the pair within half a step, or
is left out (27 points). Each macro channel gets a line of its own at the
grid's columns, three clusters a channel, because the grid's lines need not
cross a channel. These clusters stand in the free row beside the lower macro
of the pair, outside the channel's partial blockage, where they take 117 um
of the row's 784 um. Every cluster keeps out of the placement blockages and
is held where it is placed, and the repairs leave its combinational cells and
ties alone. The flops are not held, because a held flop stops the clock tree
builder, and with their clock tied they have no timed path to repair.

Every point of the rows outside the macros and the hard placement blockages
must lie within 200 um of a cluster's centre, and the spare cells, ties
aside, must be 1% to 2% of the logic cells (every standard cell but
buffers, delay cells, ties, fill and antenna diodes). ``make check-spares``
holds the final DEF to these rules and to the cluster contents above. On
release 3.0's closing run (``make signoff`` on a clean clone of commit
11a8307) it gave:

=================================  ====================================
figure                             value
=================================  ====================================
clusters                           87 (72 on the grid, 15 in channels)
spare cells                        870
tie cells                          261
area                               12,786 um2
farthest row point from a cluster  175.5 um, at (2487.5, 818.4)
share of the logic cells           1.17% of 74,347
=================================  ====================================

The spares take 0.81% of release 1.1's standard cell area of
1,572,746 um2, which releases 2.0 and 3.0 may not exceed.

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

Power of release 2.0
--------------------

Release 2.0 is a new layout of release 1.1's function in the same outline,
with the same pins and taps. The update pass must draw at most 61.5 mW at
the typical corner, 10% below 1.1's 68.37 mW, and the standard cells may
take at most 1,572,750 um2 (1.1 has 1,572,746 um2). Every other target
stays as it is, and the new layout carries spare cells. The figures below
come from record "Power and cells of release 1.1", which splits 1.1's
release run by ``make power-breakdown`` and ``make cell-counts``.

==========================================  ======  =====  =========
1.1, update pass, typical corner            cells   mW     area um2
==========================================  ======  =====  =========
flops clocked every cycle                   4,153   19.92  263,288
flops behind clock gates                    7,935   15.11  504,766
clock tree buffers                          6,398   17.88  85,420
staging clock delay buffers                 175     1.16   2,540
logic, with repair's rebuilt cones          54,935  9.08   527,724
repair buffers and inverters                18,858  4.66   140,413
hold cells                                  1,455   0.03   14,659
ties                                        2,583   0.00   18,746
the rest                                    1,328   0.53   15,190
total                                       97,820  68.37  1,572,746
==========================================  ======  =====  =========

The clock dominates. A least-squares fit over the flops of the clk tree
gives 3.68 uW for a flop's clock pin when it is clocked on every cycle, so
a flop that is clocked every cycle and holds costs about six times one
behind a closed gate (0.74 uW). A leaf buffer (buf_2) on a clock that runs
every cycle costs 2.49 uW of its own and 0.69 uW a sink, and such leaves
drive 3.2 sinks on average. A sink that leaves the free-running clock
therefore saves about 3.68 + 0.69 + 2.49 / 3.2 = 5.15 uW, times the share
of cycles in which its gate stays closed.

Changes
~~~~~~~

Each change below is made at a cause found in the breakdown. Its gain is an
estimate, except where the text says that it is measured, and the new
layout's sign-off run gives the figures that count.

Clock gates on registers that hold. Of the flops on clk that are clocked
every cycle, 3,750 in the units below load in at most half the cycles. A
register's loads per cycle are estimated from its Q activity, taking a load
to change half its bits, and are never fewer than the toggles of its
busiest bit. Each group gets a clock gate in
the RTL behind the ``clock_gate`` wrapper, enabled by the register's own
load condition, so that the function and the testbench stay as they are.

=====================================  =====  ===============  ============
registers                              flops  loads per cycle  upper gain
=====================================  =====  ===============  ============
store staging and write data           1,471  0.007            7.52 mW
matrix and coefficient stream data     664    0.05             3.24 mW
sequencer (``row_pending`` and more)   664    0.014            3.37 mW
lanes                                  451    0.10             2.09 mW
pivot unit                             500    0.18             2.11 mW
=====================================  =====  ===============  ============

The upper gain is flops x 5.15 uW x (1 - loads per cycle). About 360 new
gates cost 0.76 mW at 2.1 uW each (the mean of 1.1's 184 gates) and
11,100 um2. The store's and the streams' load rates follow from the
schedule (two store words and 16 stream beats a group of about 300
cycles), so their gain is counted in full, 10.5 mW after their gates. For
the sequencer, the lanes and the pivot unit the rates rest on activity
alone, so half their figure is counted, 3.3 mW after their gates.
Expected gain: 13.8 mW.

Staging delay buffers behind the store's gates. The 175 buffers that clock
each staging register after its macro draw 1.16 mW. With the store's gate
ahead of them, they switch only on reads. Expected gain: 1.1 mW.

Fuller leaf clusters. The tree's 4,714 leaves drive 2.53 sinks each where
Liberty's fanout limit of 8 allows eight, and 1,317 drive one. Each clock
gate is placed at its registers, and the tree takes clusters of up to
eight sinks over a larger diameter, so that about 1,700 leaves remain. The
gated leaves' own power (2.77 uW a leaf times its clock's activity, 1.24
mW in all) then falls by 64%, 0.8 mW. For the trunk, a tree's power is
taken to grow with the square root of its sinks. The free-running trunk
(6.67 mW) then drives about 600 sinks, the gates and the few leaves left,
in place of 1,575, and saves 2.6 mW, and the trunk under the gates (2.37
mW) saves 1.0 mW. Half the trunk's figure is counted. Expected gain: 2.6
mW and 27,000 um2 (3,000 fewer buf_2).

Repair only what timing and the electrical limits need. Timing-driven
placement kept 70,290 um2 of repair buffers in the first global placement
and 17,768 um2 in the second. Of placement's 18,190 repair buffers, 15,535
reach 1.1's final netlist (113,796 um2, 4.08 mW, of which 0.41 mW is their
own internal power). Global placement no longer keeps its buffers, and
placement's repair buffers only nets over the slew, load or fanout limits
and paths that fail setup. Half the kept area is counted, since repair
will add back part of it. Expected gain: 44,000 um2 and 0.2 mW.

Ties that placement puts under the macro pins stay connected. The clock
tree stage's repair ties the 1,290 tied macro pins again with new cells
and leaves placement's ties without a load. Measured gain: 9,362 um2.

Hold cells that a tighter tree makes unnecessary. Of 1.1's 1,455 hold
cells, 709 end at macro inputs and stay. 746 end at scan inputs (555),
flop data pins (163) and logic (28), and follow from the skew between
neighbouring flops. With the scan chains ordered by leaf and the fuller
clusters, half of these are counted as removed. Expected gain: 3,800 um2.
They draw 0.03 mW in all, so the power gain is negligible.

aclk matched to clk by its structure. aclk gets a copy of the top levels of
clk's trunk: the buffers on clk's way to a register near aclk's registers
whose clock arrives at clk's mean latency, the same cells beside the same
places, as many levels as make up the latency that aclk's own tree lacks.
The copy is sized at both corners with the tree's own buffer sizes, and the
routed stage sizes it again where the routed match leaves less than 5 ps of
the 0.05 ns limit, timing each trial size on the routed wires. The same
stage upsizes any clock driver whose sinks' slew is over 0.19 ns at the
slow corner on its extraction, which stands for about 136 ps at sign-off's
typical corner against its limit of 150 ps. The four delay cells of 1.1
draw 0.01 mW, so there is no power gain; the change is for the match at
both corners.

Spare cells. Between 1% and 2% of the 69,515 logic cells, 695 to 1,390
cells, stand in clusters spread over the core. The clusters as built are
given in "Spare cells" above: ten cells and three tie cells each, so that
no tie drives more than eight inputs. They draw leakage only. Cost: 10,500
to 21,000 um2 (12,786 um2 as built).

Budget
~~~~~~

=============================================  ==========  ============
change                                         power (mW)  area (um2)
=============================================  ==========  ============
1.1 (measured)                                 68.37       1,572,746
clock gates on registers that hold             -13.8       +11,100
staging delay buffers behind the gates         -1.1        0
fuller leaf clusters                           -2.6        -27,000
no kept buffers from placement                 -0.2        -44,000
placement's macro ties kept (measured)         0           -9,362
hold cells                                     0           -3,800
aclk tree by structure                         0           0
spare cells, 2% of the logic                   0           +21,000
2.0 (estimate)                                 50.7        1,520,684
goal                                           61.5        1,572,750
=============================================  ==========  ============

The power goal needs 6.87 mW, and the store's and streams' gates alone are
expected to give 10.5 mW. The area goal is tighter. The measured tie cells
pay for 9,362 um2, but the gates and 1% of spares add 21,600 um2, so the
layout must recover at least 12,240 um2 from the clusters, the placement
buffers and the hold cells before the spares can grow to 2%.

Results
~~~~~~~

Each step was built as a whole layout and measured by the sign-off
command's power check on the workload's update pass, at the typical corner.
Record "Release 2.0: power recovery on a new layout" gives the runs.

===================================================  ========  =========
layout                                               power mW  area um2
===================================================  ========  =========
1.1, release run                                     68.37     1,572,746
1.1's RTL, leaves of up to 250 um, macro ties kept   65.98     1,525,243
2.0, closing run, clock gates and spare cells added  39.49     1,525,756
goal                                                 61.5      1,572,750
===================================================  ========  =========

The clock gates gave far more than the estimate. Their flops no longer
clock their leaves either, and the repair buffers and logic behind the
gated registers switch less. Two of the planned changes were dropped after
a trial. Placement that keeps none of its timing-driven buffers gave 1,401
more cells and 8,450 um2 more area on 1.1's netlist, because repair put
them back and more, with 0.324 ns less setup slack after placement. The
scan chains were not ordered by leaf, so the hold cells were not expected
to fall, and the hold cells that remain end mostly at the macros' inputs.

Release 3.0
-----------

Release 3.0 is a new layout of the RTL for the slot of releases 1.1 and 2.0.
It keeps their ports, pins, taps and outline, and the flow places every pin
from release 1.1's table. The floorplan, the power grid, the clock structure
and the spare cells (section "Spare cells") are release 2.0's, but the macro
channels take other cells up to 10% of their area instead of 15%, and the
block is full scan.

The function differs from release 2.0's in the points below. Each section
named gives the behaviour in full.

* A clamp of ``h2`` sets ``OVERFLOW``, and no clamp after a failing pivot or
  ``gamma`` does ("Errors and abort").
* An update pass completes in the cycle after its last coefficient beat has
  moved at the port, and ``PASS_CYCLES`` counts up to that beat ("Update
  pass", "Cycle budget").
* Factor valid covers a kept range of groups, and an update pass outside it
  is refused ("Factor valid and the stored mask").
* A core reset clears ``coef_tdata``, ``coef_tlast`` and ``coef_tuser`` at a
  clk edge rather than at once, so a beat taken as it asserts is whole
  ("Clock gating").
* The AXI slave sees a core reset at aclk edges, and answers an access that
  it accepts before it sees the reset with SLVERR, without carrying it out
  ("Resets").
* An access whose handshake edge an AXI reset meets never takes effect
  ("Resets"), and a register access in functional and BIST mode takes one
  aclk cycle more (interface, "Registers").
* A core reset stops a BIST run and starts none. Done and the fail flags hold
  through a core reset or a TAP reset alone, and the TAP reads those of one
  run ("Memory BIST").
* In test mode an ``rst_n`` pulse between two tck edges answers a waiting
  AXI access with SLVERR ("Resets").

Release 3.0's closing run (``make signoff`` on a clean clone of commit
11a8307) gave SIGNOFF PASS, and every project step passed. The record
"Release 3.0: design faults mended in the RTL, laid out once" gives it with
the tries before it.

Release 3.1
-----------

Release 3.1 is a new layout of release 3.0's RTL, in the same slot and
with the same floorplan, grid, clock structure and spare cells. Its function
differs from release 3.0's in one point: done and the fail flags of BIST
never change at the same clk edge, so a core reset at any edge leaves the
result of one run or done clear, and BIST_BUSY lasts one cycle longer
("Memory BIST").
