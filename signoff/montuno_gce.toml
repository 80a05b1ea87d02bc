# ============================================================================
# montuno_gce.toml : sign-off configuration of the release 1.0 layout
# ============================================================================
include = ["signoff/montuno_gce.limits.toml", "signoff/montuno_gce.block.toml"]

[files]
synth = "build/flow/base/results/asap7/montuno_gce/base/1_2_yosys.v"
odb   = "build/flow/base/results/asap7/montuno_gce/base/6_final.odb"
gds   = "build/flow/base/results/asap7/montuno_gce/base/6_final.gds"
