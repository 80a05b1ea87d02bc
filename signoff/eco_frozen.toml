# ============================================================================
# eco_frozen.toml : ECO stage output against its routed start
# ============================================================================
include = ["signoff/montuno_gce.limits.toml", "signoff/montuno_gce.block.toml"]

[vars]
results = "build/flow/base/results/asap7/montuno_gce/base"
output  = "5_route.odb"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$output"

# ----------------------------------------------------------------------------
# What the ECO stage may change
# ----------------------------------------------------------------------------

[frozen]
start  = "$results/5_3_fillcell.odb"
keep   = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the ECO stage only swaps threshold voltages and adds hold buffers on the routed block"
