# ============================================================================
# metal_eco.toml : a metal-only change against the finished block
# ============================================================================
include = ["signoff/montuno_gce.limits.toml", "signoff/montuno_gce.block.toml"]

[vars]
results = "build/flow/base/results/asap7/montuno_gce/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/7_metal_eco.odb"

# ----------------------------------------------------------------------------
# What a metal-only change may change (design specification, section 12.4)
# ----------------------------------------------------------------------------

[frozen]
start  = "$results/6_final.odb"
keep   = ["ports", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change connects spare cells and adds, moves or resizes none; the trial change adds a buffer in series, which logic allows"
