# The block's part, then the entries that follow the variant's stitching (signoff/aes_gcm/VARIANT.toml)
include = ["signoff/aes_gcm.limits.toml", "signoff/aes_gcm/$variant.toml"]
name = "aes_gcm-$variant"
design = "tests/cases/aes_gcm/design.json"
patience = 2

[vars]
variant = "baseline"
stage = "6_final"

[files]
synth = "build/aes_gcm/start/results/asap7/aes_gcm/base/1_2_yosys.v"
odb = "build/aes_gcm/$variant/results/asap7/aes_gcm/base/$stage.odb"
gds = "build/aes_gcm/$variant/results/asap7/aes_gcm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/aes_gcm/constraints/aes_gcm.sdc", "tests/cases/aes_gcm/constraints/aes_gcm_test_off.sdc"]
corners = ["SS", "FF", "TT"]

[[mode]]
name = "shift"
sdc = ["tests/cases/aes_gcm/constraints/aes_gcm_shift.sdc"]
corners = ["SS", "FF"]
