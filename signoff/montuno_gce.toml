# ============================================================================
# montuno_gce.toml : sign-off configuration of the release layout
# ============================================================================
include = ["signoff/montuno_gce.limits.toml", "signoff/montuno_gce.block.toml"]

[files]
synth = "build/flow/base/results/asap7/montuno_gce/base/1_2_yosys.v"
odb   = "build/flow/base/results/asap7/montuno_gce/base/6_final.odb"
gds   = "build/flow/base/results/asap7/montuno_gce/base/6_final.gds"

# ----------------------------------------------------------------------------
# Release goals of the clock tree, kept from release 1.1
# ----------------------------------------------------------------------------

# Setup margin of 5% of the core_clk period at SS in functional mode
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0455

# Hold margin at every corner in both modes
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# Clock network power 20% below release 1.0.1 (7.768 mW at the workload)
[[goal]]
figure = "clock_power_mw"
max    = 6.214

# Skew of the balanced sinks
[[goal]]
figure = "clock_skew_ns"
max    = 0.080
