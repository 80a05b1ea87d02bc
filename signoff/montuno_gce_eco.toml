# ============================================================================
# montuno_gce_eco.toml : sign-off configuration of the clock ECO layout
# ============================================================================
include = ["signoff/montuno_gce.limits.toml", "signoff/montuno_gce.block.toml"]
name    = "montuno_gce-eco"

[files]
synth = "build/flow/base/results/asap7/montuno_gce/base/1_2_yosys.v"
odb   = "build/flow/clock_eco/results/asap7/montuno_gce/base/6_final.odb"
gds   = "build/flow/clock_eco/results/asap7/montuno_gce/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/base/results/asap7/montuno_gce/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "the kernel stores' clock pins get a buffer each after freeze, in place of fill and decap cells; everything else of release 1.0 stands"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Two clock buffers and nothing else changes: no cell moves, is resized or
# is removed but the fill under the new buffers, which the freeze does not
# count.
[[goal]]
figure = "cells_added"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The gate's net and the two new pin nets are routed anew.  The router,
# loaded from the database, writes the pin vias of 88 wide-spaced tree nets
# back without their taper flag, with their shapes unchanged, and the count
# takes those nets as rerouted too.
[[goal]]
figure = "nets_rerouted"
max    = 91
