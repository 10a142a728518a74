# Dawsonite-VPC release 2.1: the kit's extra DRC rules on the ECO's layout
# Run once with --only drc. The release configuration leaves these rules
# out, as the kit does at a release of a design over 10,000 cells.

include = ["signoff/dawsonite_vpc.limits.toml"]
name = "dawsonite_vpc-drc"
design = "$source/design.json"
patience = 3

[vars]
build = "build/r21"
source = "build/eco_src"

[files]
synth = "$build/synth/dawsonite_vpc.v"
def = "$build/final/dawsonite_vpc.def"
gds = "$build/final/dawsonite_vpc.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
