# Dawsonite-VPC sign-off configuration

include = ["signoff/dawsonite_vpc.limits.toml", "signoff/dawsonite_vpc.common.toml"]
design = "design.json"

[vars]
# The build folder, so that a layout built elsewhere can be judged with -D build=FOLDER
build = "build"
power_run = "test=workload"
power_from = "update_start_ns"
power_to = "update_end_ns"

[files]
synth = "$build/synth/dawsonite_vpc.v"
def = "$build/final/dawsonite_vpc.def"
gds = "$build/final/dawsonite_vpc.gds"
