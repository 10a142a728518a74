# Dawsonite-VPC release 2.1: the metal-only ECO on release 2.0's layout

include = ["signoff/dawsonite_vpc.limits.toml", "signoff/dawsonite_vpc.common.toml"]
name = "dawsonite_vpc-eco"
design = "$source/design.json"

[vars]
# The ECO's build folder, the patched copy of the sources and 2.0's routed layout
build = "build/r21"
source = "build/eco_src"
start = "build/final/dawsonite_vpc.def"
power_run = "test=workload"
power_from = "update_start_ns"
power_to = "update_end_ns"

[files]
# Release 2.0's synthesis netlist with the ECO's gate-level change (flow/eco_netlist.py)
synth = "$build/synth_eco/dawsonite_vpc.v"
def = "$build/final/dawsonite_vpc.def"
gds = "$build/final/dawsonite_vpc.gds"

# The ECO changes only metal and vias. The spare flop that it takes joins an
# aclk leaf, so the clock tree gains that one sink.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = ["spare_3_flop_0"]
reason = "the spare flop of cluster 3 holds the core-reset mark of release 2.1 and is clocked from the aclk leaf clknet_leaf_9__000662_, which had one sink"

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11

# Power over the update pass of the workload run, as release 2.0's
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
