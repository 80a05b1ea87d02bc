################################################################################
# func.sdc : functional mode constraints (ps, fF)
################################################################################

################################################################################
# Clocks
################################################################################

create_clock -name core_clk   -period 909  [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

################################################################################
# Drivers, loads and derates
################################################################################

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delay gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

################################################################################
# core_clk : tile input, west edge
################################################################################

set core [at_mean_arrival core_clk]

set tile_inputs [get_ports {tile_valid tile_data[*] tile_desc[*] tile_last}]
set_input_delay  {*}$core -max 455 $tile_inputs
set_input_delay  {*}$core -min 0   $tile_inputs
set_output_delay {*}$core -max 455 [get_ports tile_ready]
set_output_delay {*}$core -min 0   [get_ports tile_ready]

################################################################################
# core_clk : potential output, east edge
################################################################################

set pot_outputs [get_ports {pot_valid pot_data[*] pot_desc[*] pot_last}]
set_output_delay {*}$core -max 365 $pot_outputs
set_output_delay {*}$core -min 0   $pot_outputs
set_input_delay  {*}$core -max 365 [get_ports pot_ready]
set_input_delay  {*}$core -min 0   [get_ports pot_ready]

################################################################################
# core_clk : scan chains 0 to 7
################################################################################

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 300 $core_scan_inputs
set_input_delay  {*}$core -min 0   $core_scan_inputs
set_output_delay {*}$core -max 300 $core_scan_outputs
set_output_delay {*}$core -min 0   $core_scan_outputs

################################################################################
# fabric_clk : AHB-Lite slave, south edge
################################################################################

set fabric [at_mean_arrival fabric_clk]

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -max 900 $ahb_inputs
set_input_delay  {*}$fabric -min 0   $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0   $ahb_outputs

################################################################################
# fabric_clk : scan chain 8
################################################################################

set_input_delay  {*}$fabric -max 300 [get_ports scan_in[8]]
set_input_delay  {*}$fabric -min 0   [get_ports scan_in[8]]
set_output_delay {*}$fabric -max 300 [get_ports scan_out[8]]
set_output_delay {*}$fabric -min 0   [get_ports scan_out[8]]

################################################################################
# scan_en : every scan flip-flop and clock gate
################################################################################

# scan_en is a test input, low in functional operation and high for the
# whole of a shift (integration notes, section 4).  It is timed against
# fabric_clk, whose tree is the shorter, so that its delay counts from that
# clock's mean arrival.  The same port reaches the scan flip-flops and clock gates of
# core_clk, which has no common period with fabric_clk: that path is bounded
# to one core period like any crossing, without hold.  A second delay against
# core_clk would pair core_clk's mean arrival with the fabric_clk registers,
# which no bound of one core period can hold once the trees are built.
set_input_delay  {*}$fabric -max 300 [get_ports scan_en]
set_input_delay  {*}$fabric -min 0   [get_ports scan_en]
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

################################################################################
# Asynchronous reset
################################################################################

# core_rst_n is asynchronous and only reaches its own synchronizer, so it gets a
# one-period bound in place of an input delay, and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

################################################################################
# Crossings between core_clk and fabric_clk
################################################################################

# Synchronizer first stages, by the clock that samples them
set sync_inputs(core_clk)   {}
set sync_inputs(fabric_clk) {}
foreach cell [get_cells *stage1_q*] {
    set clock [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks]
    lappend sync_inputs([get_name $clock]) [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}
# The payload flip-flops take the name of the port that they drive, so they
# are found as u_load_crossing.dst_data after synthesis.
set handshake_payload [get_cells u_load_crossing.dst_data*]

# A synchronizer first stage samples a signal of the other clock, so the path
# into its D input is bounded to one core period and its hold check dropped.
set_max_delay 909 -ignore_clock_latency -from [get_clocks fabric_clk] -to $sync_inputs(core_clk)
set_false_path -hold -from [get_clocks fabric_clk] -to $sync_inputs(core_clk)
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs(fabric_clk)
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs(fabric_clk)

# Handshake payload is held stable while its request is synchronized, so the
# path into the receiving clock is bounded to one core period without hold.
set_max_delay 909 -ignore_clock_latency -from $handshake_payload -to [get_clocks core_clk]
set_false_path -hold -from $handshake_payload -to [get_clocks core_clk]

# KEXP may change only while the engine is disabled and idle, and the core
# copies it only on the synchronized rise of ENABLE, so the path into core_clk
# is bounded to one core period without hold.
set kernel_exponents [get_cells {u_ahb.kexp_int* u_ahb.kexp_top*}]
set_max_delay 909 -ignore_clock_latency -from $kernel_exponents -to [get_clocks core_clk]
set_false_path -hold -from $kernel_exponents -to [get_clocks core_clk]
