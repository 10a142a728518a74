# Dawsonite-VPC sign-off settings of every release

# The layout is flat, about 260,000 instances with the fill cells: every
# tool gets three times its usual time
patience = 3

# aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "aclk"]]

# The kit's main rules; the extra rules are left out, as at a release of a
# design over 10,000 cells
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The layout is built on the kit's own technology and cell views
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn", "trst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester changes the resets only while tck stands still"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
to = ["u_result_reset_sync.*"]
reason = "the BIST result clears only while rst_n and trst_n are both asserted, and that reset is released through a reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
reason = "asynchronous reset ports, each asserted at once in its own domain and released through a reset synchronizer there; the AXI slave's state, response and ready logic sees the core reset only through a second two-flop synchronizer on aclk, so both of its edges reach that logic at aclk edges; a request crosses to clk only from a flop set at the aclk edge after its acceptance, which an AXI reset that fell before that acceptance holds clear, so an access that such a reset split never reaches the core"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode_q*"]
reason = "the TAP's test-mode register changes only while rst_n and aresetn are asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request_q*"]
to = ["u_bist_request_sync.*"]
reason = "the TAP's BIST request enters clk through a two-flop synchronizer and is taken on its rising edge. The synchronizer and the edge memory reset to 1, so a core reset makes no edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_store.u_mbist.*", "u_seq.bist_*"]
to = ["u_tap.u_busy_sync.*", "u_tap.u_done_sync.*"]
reason = "BIST busy and done enter tck through two-flop synchronizers in the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_store.fail_q*"]
to = ["u_tap.fail_captured*"]
reason = "the fail flags hold still from the rise of done until the next BIST start, since no reset alone clears them, and the TAP loads them only at the rise of its synchronized done"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func", "mbist"]
reason = "the scan outputs are timed against tck and read only in mode shift, where the chain ends are clocked by tck through the root muxes; in func and mbist they carry the chain ends' values, which nothing reads"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are word-aligned, so address bits 1:0 select no register, and no writable register is wider than nine bits, so write data bits 31:9 and their byte strobes 3:2 are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 of each response is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments of the clk and aclk trees"

# Power over the update pass of the workload run. The same run's solve window
# (-D power_from=solve_start_ns -D power_to=solve_end_ns) and the BIST run
# (-D power_run=test=bist -D power_from=bist_start_ns -D power_to=bist_end_ns)
# give the grid note's other two powers. The supplies are fed at the block's
# TopMetal1 tap pins.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
