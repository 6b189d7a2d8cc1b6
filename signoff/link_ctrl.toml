# The block's part, then the entries that follow the variant's stitching (signoff/link_ctrl/VARIANT.toml)
include = ["signoff/link_ctrl.limits.toml", "signoff/link_ctrl/$variant.toml"]
name = "link_ctrl-$variant"
design = "tests/cases/link_ctrl/design.json"
patience = 3

[vars]
variant = "baseline"
stage = "6_final"
start = "start"                 # the variant's own start: lanes1-start, revB-start

[files]
synth = "build/link_ctrl/$start/results/asap7/link_ctrl/base/1_2_yosys.v"
odb = "build/link_ctrl/$variant/results/asap7/link_ctrl/base/$stage.odb"
gds = "build/link_ctrl/$variant/results/asap7/link_ctrl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/link_ctrl/constraints/link_ctrl.sdc", "tests/cases/link_ctrl/constraints/link_ctrl_test_off.sdc"]
corners = ["SS", "FF", "TT"]

[[mode]]
name = "shift"
sdc = ["tests/cases/link_ctrl/constraints/link_ctrl_shift.sdc"]
corners = ["SS", "FF"]
