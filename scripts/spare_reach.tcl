################################################################################
# spare_reach.tcl : how far a spare gate can reach in one period
################################################################################
# sta -no_splash -exit scripts/spare_reach.tcl, with REACH_LIBS (the kit's
# LVT SS Liberty files) and REACH_DIR (scratch folder).

set libs      $::env(REACH_LIBS)
set scratch   $::env(REACH_DIR)
set period    909.0
set target    45.5
set r_per_um  0.0323151
set c_per_um  0.173323
set segments  20

file mkdir $scratch

################################################################################
# Test path
################################################################################

# Launch flop, wire out to the spare, spare NAND2 with its other input tied
# high, wire back, capture flop: the shortest path that a metal-only change
# through a spare can make.
set chan [open $scratch/reach.v w]
puts $chan {module reach (clk);
  input clk;
  wire q, q2, y, lo, hi, unused_a, unused_b, unused_c;
  TIELOx1_ASAP7_75t_L tie_lo (.L(lo));
  TIEHIx1_ASAP7_75t_L tie_hi (.H(hi));
  SDFHx1_ASAP7_75t_L launch (.CLK(clk), .D(lo), .SE(lo), .SI(lo), .QN(q));
  NAND2x1_ASAP7_75t_L spare (.A(q), .B(hi), .Y(y));
  SDFHx1_ASAP7_75t_L capture (.CLK(clk), .D(y), .SE(lo), .SI(lo), .QN(unused_b));
  SDFHx1_ASAP7_75t_L launch2 (.CLK(clk), .D(lo), .SE(lo), .SI(lo), .QN(q2));
  SDFHx1_ASAP7_75t_L direct (.CLK(clk), .D(q2), .SE(lo), .SI(lo), .QN(unused_c));
endmodule}
close $chan

proc write_spef {path length} {
    global r_per_um c_per_um segments
    set r [expr {$r_per_um * $length / $segments}]
    set c [expr {$c_per_um * $length / $segments}]
    set chan [open $path w]
    puts $chan "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    foreach {net driver load} {q launch:QN spare:A y spare:Y capture:D q2 launch2:QN direct:D} {
        puts $chan "*D_NET $net [expr {$c * $segments}]\n*CONN\n*I $driver O\n*I $load I\n*CAP"
        for {set i 1} {$i <= $segments} {incr i} { puts $chan "$i $net:$i $c" }
        puts $chan "*RES"
        puts $chan "1 $driver $net:1 $r"
        for {set i 1} {$i < $segments} {incr i} { puts $chan "[expr {$i + 1}] $net:$i $net:[expr {$i + 1}] $r" }
        puts $chan "[expr {$segments + 1}] $net:$segments $load 0.001\n*END\n"
    }
    close $chan
}

foreach lib $libs { read_liberty $lib }
read_verilog $scratch/reach.v
link_design reach
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late  1.05

################################################################################
# Sweep
################################################################################

# The same flip-flops joined by a short wire alone give the cost of the
# spare itself.  Each wire is the Manhattan distance from the logic to the
# spare.
write_spef $scratch/reach_direct.spef 10
read_spef $scratch/reach_direct.spef
set direct [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_pins direct/D]] 0] slack]]
puts [format "spare_reach: no spare, 10 um   slack %7.1f ps" $direct]

set reach 0
foreach length {10 20 40 60 80 100 120 140 160 180 200 240 280 320} {
    write_spef $scratch/reach_$length.spef $length
    read_spef $scratch/reach_$length.spef
    set path  [lindex [find_timing_paths -path_delay max -to [get_pins capture/D]] 0]
    set slack [sta::time_sta_ui [$path slack]]
    puts [format "spare_reach: %4d um each way  slack %7.1f ps  cost %6.1f ps" $length $slack [expr {$direct - $slack}]]
    if {$slack >= $target} { set reach $length }
}
puts "spare_reach: $reach um each way within the period and the $target ps setup target"
