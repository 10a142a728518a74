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
# clock tree, the top of the grid and the place of every other cell may not.
# The gates that only the three old flop inputs read are removed, two hold
# buffers among them.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
except = ["_067535_", "_067536_", "_067537_", "_067538_", "_074490_", "_075151_", "hold39374", "hold39377"]
reason = "release 1.1 changes the inputs of the AXI slave's request_q, write_ready_q and read_ready_q alone: six new gates drive them, and the eight cells that only the old inputs read are removed; no other cell moves"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48
