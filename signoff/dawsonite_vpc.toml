# Dawsonite-VPC sign-off configuration

include = "signoff/dawsonite_vpc.limits.toml"
design = "design.json"

# aclk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/dawsonite_vpc.v"
def = "build/final/dawsonite_vpc.def"
gds = "build/final/dawsonite_vpc.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
scheme = "reset"
from = ["rst_n", "aresetn", "trst_n"]
reason = "asynchronous reset ports, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "the TAP's test-mode register changes only while rst_n and aresetn are asserted"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "the TAP's BIST request enters the core through u_bist_request_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, after synthesis"

[power]
workload = "test=workload"
from_ns = "update_start_ns"
to_ns = "update_end_ns"
