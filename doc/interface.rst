Dawsonite-VPC interface
=======================

This page gives what you see at the ports and in the registers. The function
and the arithmetic are in "Dawsonite-VPC specification".

Ports
-----

=====================  ===  =====  =========================================
port                   dir  clock  function
=====================  ===  =====  =========================================
clk                    in   --     core clock, 115 MHz
aclk                   in   --     AXI4-Lite clock, clk divided by two
rst_n                  in   clk    core reset, active low, asynchronous assert
aresetn                in   aclk   AXI reset, active low, asynchronous assert
mat_tdata[127:0]       in   clk    matrix stream data, four entries a beat
mat_tvalid             in   clk    matrix stream valid
mat_tlast              in   clk    last beat of a matrix
mat_tready             out  clk    matrix stream ready
coef_tdata[127:0]      out  clk    coefficient stream data
coef_tuser[1:0]        out  clk    bit 0 first beat of a group, bit 1 first beat of a pass
coef_tvalid            out  clk    coefficient stream valid
coef_tlast             out  clk    last beat of a group
coef_tready            in   clk    coefficient stream ready
s_axi_awaddr[11:0]     in   aclk   write address
s_axi_awvalid          in   aclk
s_axi_awready          out  aclk
s_axi_wdata[31:0]      in   aclk
s_axi_wstrb[3:0]       in   aclk   byte strobes
s_axi_wvalid           in   aclk
s_axi_wready           out  aclk
s_axi_bresp[1:0]       out  aclk   OKAY (0) or SLVERR (2)
s_axi_bvalid           out  aclk
s_axi_bready           in   aclk
s_axi_araddr[11:0]     in   aclk   read address
s_axi_arvalid          in   aclk
s_axi_arready          out  aclk
s_axi_rdata[31:0]      out  aclk
s_axi_rresp[1:0]       out  aclk   OKAY (0) or SLVERR (2)
s_axi_rvalid           out  aclk
s_axi_rready           in   aclk
tck                    in   --     test clock, 25 MHz, asynchronous
tms                    in   tck
tdi                    in   tck
tdo                    out  tck    changes on the falling edge of tck
trst_n                 in   tck    TAP reset, active low, asynchronous
scan_en                in   tck    scan shift enable
scan_in[7:0]           in   tck    scan chain inputs
scan_out[7:0]          out  tck    scan chain outputs
=====================  ===  =====  =========================================

Streams
-------

Both streams follow AXI4-Stream: a beat moves in a cycle in which valid and
ready are both high, and valid, data, last and user stay stable while valid
is high and ready is low. Beat layout, matrix order and framing are given in
the specification.

The matrix stream carries the Gram matrices of a factor pass and the channel
matrices of an update pass, one a group, in group order. ``mat_tready`` is
low in reset and while no pass runs. After an abort or a core reset it is
high and every beat is discarded, until the next pass start.

The coefficient stream carries one coefficient matrix a group of an update
pass. ``coef_tvalid`` falls at once when ``rst_n`` is asserted and is low in
reset. ``coef_tdata``, ``coef_tlast`` and ``coef_tuser`` change only at clk
edges, so a beat that you take is always whole. They read zero from the
second clk edge of a core reset, and from its first edge to its second their
value is free. In functional and BIST mode, while ``coef_tvalid`` is low,
they hold the last beat offered, or zero from that second edge. In test
mode their registers are clocked at every rising edge of tck, so while
``coef_tvalid`` is low they follow the block's internal beat data. There the
core reset is ``rst_n`` itself, with no synchronizer: their value is free at
its first tck edge, and they read zero at each later tck edge while
``rst_n`` stays asserted and scan_en is low. A core reset can end a group
early, and the consumer drops that group when the next ``coef_tuser[0]``
arrives.

Registers
---------

The AXI4-Lite slave serves one access at a time, and takes a write's address
and data in the same cycle. In functional and BIST mode the response is valid
from the third rising edge of aclk after the handshake, and in test mode from
the third rising edge of tck. Addresses are byte addresses of 32-bit
registers, and bits 1:0 of the address are ignored.

Every register is a core register. The slave sees a core reset at aclk
edges. Its ready outputs fall at the second rising edge of aclk after
``rst_n`` falls, and at the next edge every access that waits is answered
SLVERR. An access accepted after ``rst_n`` falls, up to that second edge, is
answered SLVERR too. An access answered SLVERR at a core reset is never
carried out after the reset. The ready outputs can rise again at the fourth
rising edge of aclk after ``rst_n`` rises, or at the sixth after ``aresetn``
rises if that comes later. In test mode the slave sees ``rst_n`` at once, and
its ready outputs fall with it.

An address outside the table answers SLVERR, and a write to a read-only
register is ignored with OKAY. A read answered SLVERR returns zero after a
core reset, and undefined data for an address outside the table. Byte
strobes are honoured. Bits outside the listed fields read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 12 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x44565043
     - block identifier
   * - 0x004
     - CTRL
     - WO
     - --
     - 0 START_FACTOR, 1 START_UPDATE, 2 ABORT; reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x10
     - 0 BUSY, 1 FACTOR_VALID, 2 UPDATE (kind of the running or last pass),
       3 BIST_BUSY, 4 FLUSHING, 5 DONE
   * - 0x00C
     - ERROR
     - RW1C
     - 0x0
     - 0 FRAMING, 1 PIVOT, 2 OVERFLOW, 3 ABORTED, 4 REFUSED_BUSY,
       5 REFUSED_BIST, 6 REFUSED_INVALID, 7 REFUSED_MASK
   * - 0x010
     - ACTIVE_MASK
     - RW
     - 0xFF
     - 7:0 lines of the next factor pass
   * - 0x014
     - LEAVE_MASK
     - RW
     - 0x00
     - 7:0 lines leaving in the next update pass
   * - 0x018
     - FACTOR_MASK
     - RO
     - 0x00
     - 7:0 lines of the stored factor
   * - 0x01C
     - GROUP_FIRST
     - RW
     - 0x00
     - 7:0 first group of a pass
   * - 0x020
     - GROUP_COUNT
     - RW
     - 0x100
     - 8:0 groups in a pass, 1 to 256
   * - 0x024
     - GROUP_DONE
     - RO
     - 0x000
     - 8:0 groups finished in the running or last pass. A group of an update
       pass is finished when its last beat enters the coefficient stream's
       two output registers, so the count can be full while two beats still
       wait at the port.
   * - 0x028
     - PASS_CYCLES
     - RO
     - 0x0
     - 31:0 cycles of the running or last pass
   * - 0x02C
     - MAX_GROUP_CYCLES
     - RO
     - 0x0
     - 15:0 most cycles between group starts, last pass
   * - 0x030
     - MAX_PIVOT_CYCLES
     - RO
     - 0x0
     - 15:0 most cycles between pivots of one sweep, last pass

``STATUS`` reads 0x10 after a core reset, because the matrix stream is
flushed until the first pass start. A core reset clears ``ERROR``; it does not
set ``ABORTED``. ``BIST_BUSY`` is high while BIST is requested and waiting and
while it runs.
``DONE`` is set when a pass completes and cleared by the next accepted start.
``BUSY`` is high from an accepted start until completion or abort. An update
pass completes in the cycle after its last coefficient beat has moved at the
port, so a consumer stall at the end of the pass keeps ``BUSY`` high and counts
in ``PASS_CYCLES``. The masks and the group range are latched at the start,
so writes to them during a pass apply to the next pass. The counters
``PASS_CYCLES``, ``MAX_GROUP_CYCLES`` and ``MAX_PIVOT_CYCLES`` are cleared
at an accepted start and hold their values after the pass. After an abort
they hold what they counted up to it, but a core reset clears them.
``MAX_GROUP_CYCLES`` and ``MAX_PIVOT_CYCLES`` stop at 0xFFFF.

Requests that meet
------------------

=====================================================  ===========================================
case                                                    outcome
=====================================================  ===========================================
write and read offered in the same aclk cycle           the write is accepted and done first; the
                                                        read is accepted once the write's response
                                                        is valid, and returns the value after the
                                                        write
write to ERROR while a pass sets a bit in that cycle    the new bit is kept; only written ones clear
CTRL with both START bits and no ABORT                  refused, REFUSED_MASK alone, whatever else
                                                        holds
start refused for several reasons                       only the first bit in the order BUSY, BIST,
                                                        INVALID, MASK is set
CTRL with ABORT and one or both START bits              the abort is done; the starts are ignored
                                                        and nothing is refused
start while a pass runs                                 refused, REFUSED_BUSY; the pass goes on
start while BIST runs or is pending                     refused, REFUSED_BIST
update start with factor valid clear, or with a group  refused, REFUSED_INVALID
outside the kept range of valid groups
LEAVE_MASK naming a line outside FACTOR_MASK, or        refused, REFUSED_MASK
leaving no line
BIST requested during a pass                            BIST waits for the end of the pass
BIST requested while BIST waits or runs                 ignored; one run follows
BIST_CTRL rising while ``rst_n`` is asserted            not taken; no run follows
core reset while a BIST request waits for a pass        the request is dropped; no run follows
core reset during a BIST run                            the run stops; done and the fail flags
                                                        read 0
TAP reset while a BIST request waits for a pass, or     the run takes place and completes
during a BIST run
ABORT with no pass running                              no effect, except that ERROR.ABORTED is not set
access offered from the second rising edge of aclk      not accepted (ready low)
after ``rst_n`` falls to the fourth after it rises
access waiting at a core reset                          answered with SLVERR at the third rising
                                                        edge of aclk after ``rst_n`` falls, unless
                                                        the core answered it before the second;
                                                        never carried out after the reset
access accepted after ``rst_n`` falls, up to the        answered with SLVERR; never carried out
second rising edge of aclk
access waiting at an ``rst_n`` pulse between two tck    answered with SLVERR at the next rising
edges in test mode                                      edge of tck; a response already valid
                                                        keeps its OKAY
access whose handshake edge an AXI reset meets          dropped with no response; never takes
                                                        effect
access in flight at an AXI reset                        dropped with no response; a write may or
                                                        may not have taken effect (order free)
access in flight at an AXI reset between two tck        the same as at any AXI reset
edges in test mode
access offered in the first cycle after an AXI reset    answered on its own; in test mode accepted
                                                        at the fourth rising edge of tck after the
                                                        reset at the latest
=====================================================  ===========================================

Test access port
----------------

The TAP follows IEEE 1149.1 without a boundary-scan register. The instruction
register is four bits wide and captures ``0001``.

===========  ======  ======  =================================================
instruction  code    length  data register
===========  ======  ======  =================================================
IDCODE       0001    32      0x1D5C0001, selected after a TAP reset
BYPASS       1111    1       also for every code not listed
TEST_MODE    1000    1       test_mode; cleared by a TAP reset
BIST_CTRL    1001    1       writing 1 requests one BIST run; cleared by a TAP reset
BIST_STATUS  1010    12      read only: 0 done, 1 busy (waiting or running),
                             11:2 fail flags of macros 0 to 9
===========  ======  ======  =================================================

A BIST request is taken on the rising edge of the synchronized request bit
while the core is out of reset, so a run is requested only when BIST_CTRL
rises from 0 to 1. A rise while ``rst_n`` is asserted is not taken, and a
core reset starts no run, so after a core reset you shift a 0 and then a 1
to request one. A core reset stops a run in progress, and done and the fail
flags then read 0, because the run's start cleared them. Otherwise done and
the fail flags hold until the next BIST run starts, also through a core
reset or a TAP reset alone. ``rst_n`` and ``trst_n`` asserted together, as
at power-up, clear them, and so does leaving test mode. The TAP takes the
flags at the rise of its synchronized done, so one read of BIST_STATUS gives
done and the fail flags of one run.

test_mode may change only while rst_n and aresetn are asserted. A TAP reset
(trst_n or the Test-Logic-Reset state) clears test_mode, so in test mode it
too may happen only while rst_n and aresetn are asserted.
