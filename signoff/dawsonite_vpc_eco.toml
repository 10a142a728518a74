# Dawsonite-VPC release 1.1: the functional ECO on release 1.0's layout

include = ["signoff/dawsonite_vpc.limits.toml", "signoff/dawsonite_vpc.common.toml"]
name = "dawsonite_vpc-eco"
design = "$source/design.json"

[vars]
# The ECO's build folder, the patched copy of the sources and the released layout
build = "build/r11"
source = "build/eco_src"
start = "build/final/dawsonite_vpc.def"
power_run = "test=workload"
power_from = "update_start_ns"
power_to = "update_end_ns"

[files]
synth = "$build/synth/dawsonite_vpc.v"
def = "$build/final/dawsonite_vpc.def"
gds = "$build/final/dawsonite_vpc.gds"

# The ECO changes logic, so the netlist may differ; ports, pins, outline, the
# clock tree and the place of every other cell may not. The two gates that
# only the old request input read are removed.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
except = ["_074490_", "_075151_"]
reason = "release 1.1 changes the AXI slave's request flag alone: two new gates drive its input, and the two gates that only the old input read (_074490_, _075151_) are removed; no other cell moves"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
