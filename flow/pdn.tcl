################################################################################
# pdn.tcl : M1 to M7 power grid fed from the north and south edges
################################################################################

################################################################################
# Supply nets
################################################################################

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

################################################################################
# Core grid
################################################################################

# Current runs north-south to the feed at the M7 strap ends, on M7 and M5.
# The strap share of each net sets the drop, about j * Rs * H^2 / 8 at the
# middle of the core: each net takes 19 % of M7 and 18 % of M5.  M6 only ties
# M5 to M7, so it stays sparse and leaves the layer to the bank buses that
# cross the walls.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.984 -spacing 0.072 -pitch 5.4   -offset 1.0 \
    -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8  -offset 5.0 \
    -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 2.88  -offset 0.5 \
    -extend_to_boundary -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
# Each rail meets each M5 strap through a stack of V2, V3 and V4.  Spread
# over the strap's full width, the stack's M3 pads (27 cuts wide) closed
# every vertical M3 track under both straps, a third of the layer, and
# detailed routing stalled at about a thousand shorts and spacing errors
# to VDD and VSS on M3 (R05).  Two cuts a layer leave all but one track
# under each strap free; the rail current through a stack is a few uA.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays break the deck's 45 nm cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

################################################################################
# SRAM grid
################################################################################

# fakeram_256x128 has M4 supply rails across its width, joined here to the
# M5 straps that run over it.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
