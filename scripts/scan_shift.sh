#!/usr/bin/env bash
################################################################################
# scan_shift.sh : shift a pattern through every scan chain
################################################################################
set -u -o pipefail

project_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$project_dir" || exit 1

odb=${SCAN_ODB:-build/flow/base/results/asap7/montuno_gce/base/6_final.odb}
work_dir=${SCAN_DIR:-build/checks/scan}
platform=${SCAN_PLATFORM:-build/platform}
threads=${SCAN_THREADS:-4}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIMEOUT:-1800}
bench=tests/scan_shift_tb.sv
sram_model=build/sim/fakeram_256x128.v
chain_count=9

fail() {
    echo "scan_shift: FAIL  $*"
    exit 1
}

now() { date +%s.%N; }
elapsed() { printf '%.0f' "$(echo "$(now) - $1" | bc)"; }

################################################################################
# Tools and inputs
################################################################################

for tool in openroad yosys verilator make bc; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$odb" ] || fail "$odb not found"
[ -f "$bench" ] || fail "$bench not found"

libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavor in LVT SLVT; do
        found=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib* 2> /dev/null | head -n 1)
        [ -n "$found" ] || fail "no ${group} ${flavor} Liberty in $platform/lib/NLDM"
        libraries+=("$found")
    done
done

mkdir -p "$work_dir"
netlist=$work_dir/montuno_gce_scan.v
trace=$work_dir/chains.txt
rm -rf "$work_dir/obj" "$work_dir/models"
rm -f "$netlist" "$trace" "$work_dir"/*.log
start=$(now)

################################################################################
# Netlist and chain trace
################################################################################

cat > "$work_dir/trace.tcl" << 'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters (hold and port buffers among them), each with the inversion and
# the number of cells on the way.
proc chain_stops {net parity {depth 0}} {
    set stops {}
    if {$net eq "NULL" || $depth > 32} { return $stops }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            lappend stops [list port $index $parity $depth]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend stops [list flop $inst $parity $depth] }
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend stops {*}[chain_stops [output_net $inst] $parity [expr {$depth + 1}]]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend stops {*}[chain_stops [output_net $inst] [expr {!$parity}] [expr {$depth + 1}]]
        }
    }
    return $stops
}

# Clock nets are large before the tree, so each net is traced once.
proc clock_source {net} {
    global clock_of_net
    set name [$net getName]
    if {![info exists clock_of_net($name)]} { set clock_of_net($name) [clock_source_walk $net] }
    return $clock_of_net($name)
}

proc clock_source_walk {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

# Spare flip-flops are outside the chains.
set flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}

set ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} { incr ports }
}

set report [open $::env(SCAN_TRACE) w]
set traced 0
for {set index 0} {$index < $::env(SCAN_CHAIN_COUNT)} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        puts $report "$index - 0 0 - - no port scan_in\[$index\]"
        continue
    }
    set net     [$bterm getNet]
    set parity  0
    set members {}
    set clocks  {}
    set cells   0
    set problem ok
    while {1} {
        set stops [chain_stops $net $parity]
        set after [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]
        if {[llength $stops] != 1} {
            set problem "[llength $stops] scan loads after $after"
            break
        }
        lassign [lindex $stops 0] kind target parity depth
        incr cells $depth
        if {$kind eq "port"} {
            if {$target != $index} { set problem "ends at scan_out\[$target\]" }
            break
        }
        if {[info exists seen([$target getName])]} {
            set problem "loops at [$target getName]"
            break
        }
        set seen([$target getName]) 1
        lappend members $target
        set clock [clock_source [[$target findITerm CLK] getNet]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set parity [expr {!$parity}]
        set net [[$target findITerm QN] getNet]
    }
    incr traced [llength $members]
    set first [expr {[llength $members] ? [[lindex $members 0] getName] : "-"}]
    set last  [expr {[llength $members] ? [[lindex $members end] getName] : "-"}]
    set clock_list [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    puts $report "$index $clock_list [llength $members] $parity $cells $first $last $problem"
}
puts $report "flops $flops traced $traced ports $ports"
close $report
EOF

step=$(now)
SCAN_ODB=$odb SCAN_NETLIST=$netlist SCAN_TRACE=$trace SCAN_CHAIN_COUNT=$chain_count \
    timeout "$time_limit" openroad -exit -no_init -threads "$threads" "$work_dir/trace.tcl" > "$work_dir/trace.log" 2>&1 ||
    fail "openroad stopped while writing the netlist (see $work_dir/trace.log)"
[ -s "$netlist" ] && [ -s "$trace" ] || fail "openroad wrote no netlist or trace (see $work_dir/trace.log)"
netlist_seconds=$(elapsed "$step")

################################################################################
# Chains as traced
################################################################################

# Order and length come from the netlist, since the flow may reorder a chain
# after the stitch, so a chain is judged only by its ports, its clock and
# its shift.
read -r _ flops _ traced _ ports < <(grep '^flops ' "$trace")
[ -n "${ports:-}" ] || fail "trace summary missing in $trace"

problems=0
buffers=0
declare -a lengths inverts fabrics
for index in $(seq 0 $((chain_count - 1))); do
    line=$(grep "^$index " "$trace")
    read -r _ clocks length invert hops first last problem <<< "$line"
    [ -n "${problem:-}" ] || fail "chain $index missing from $trace"
    lengths[$index]=$length
    inverts[$index]=$invert
    case $clocks in
        core_clk)   fabrics[$index]=0 ;;
        fabric_clk) fabrics[$index]=1 ;;
        *)          fabrics[$index]=0; [ "$problem" = ok ] && problem="clocked by $clocks" ;;
    esac
    buffers=$((buffers + hops))
    if [ "$problem" != ok ]; then
        echo "scan chain $index: $problem"
        problems=$((problems + 1))
    fi
done
[ "$ports" = $((2 * chain_count)) ] || { echo "scan ports: $ports, expected $((2 * chain_count))"; problems=$((problems + 1)); }
[ "$flops" = "$traced" ] || { echo "scan flops: $flops placed, $traced on chains"; problems=$((problems + 1)); }
[ $problems -eq 0 ] || fail "scan chains of $odb: $problems finding(s) listed above"

################################################################################
# Cell models
################################################################################

step=$(now)
models=$work_dir/models
mkdir -p "$models"

yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $models/cells.v" \
    > "$work_dir/models.log" 2>&1 || fail "yosys read_liberty failed (see $work_dir/models.log)"
make --no-print-directory -s "$sram_model" >> "$work_dir/models.log" 2>&1 ||
    fail "$sram_model from tb/sim.mk not built (see $work_dir/models.log)"

sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$models/cells.v" | sort -u > "$models/modeled.txt"
sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) \+[^ (]\+ *(.*/\1/p' "$netlist" | grep -v '^module$' | sort -u > "$models/masters.txt"
[ -s "$models/masters.txt" ] || fail "no cell instances found in $netlist"

model_files=("$models/cells.v")
missing=()
for master in $(comm -23 "$models/masters.txt" "$models/modeled.txt"); do
    case $master in
        ICG*)
            # Liberty gives the clock gate no function, so its latch and AND
            # are written out here.
            printf '%s\n' "module $master (input CLK, input ENA, input SE, output GCLK);" \
                "  reg enable_latch;" \
                "  always @(CLK or ENA or SE)" \
                "    if (!CLK)" \
                "      enable_latch <= ENA | SE;" \
                "  assign GCLK = CLK & enable_latch;" \
                "endmodule" > "$models/$master.v"
            model_files+=("$models/$master.v") ;;
        fakeram_256x128)
            model_files+=("$sram_model") ;;
        TAPCELL* | FILLER* | DECAP*)
            printf 'module %s;\nendmodule\n' "$master" > "$models/$master.v"
            model_files+=("$models/$master.v") ;;
        *)
            missing+=("$master") ;;
    esac
done
[ ${#missing[@]} -eq 0 ] || fail "no model for ${missing[*]}"

################################################################################
# Build
################################################################################

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
    --top-module scan_shift_tb --Mdir "$work_dir/obj" -o Vscan_shift_tb -j "$threads" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${model_files[@]}" "$netlist" "$bench" \
    > "$work_dir/build.log" 2>&1
build_status=$?
if [ $build_status -ne 0 ] || [ ! -x "$work_dir/obj/Vscan_shift_tb" ]; then
    grep -m 10 '%Error' "$work_dir/build.log"
    fail "Verilator build failed (see $work_dir/build.log)"
fi
build_seconds=$(elapsed "$step")

################################################################################
# Shift
################################################################################

step=$(now)
arguments=(+verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed)
for index in $(seq 0 $((chain_count - 1))); do
    arguments+=(+length$index=${lengths[$index]} +invert$index=${inverts[$index]} +fabric$index=${fabrics[$index]})
done
timeout "$time_limit" "$work_dir/obj/Vscan_shift_tb" "${arguments[@]}" > "$work_dir/run.log" 2>&1
run_status=$?
run_seconds=$(elapsed "$step")

grep '^SCAN chain' "$work_dir/run.log"
[ $run_status -eq 124 ] && fail "shift run did not finish in $time_limit s"
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$work_dir/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict from the bench, exit $run_status (see $work_dir/run.log)"
[ $run_status -eq 0 ] || fail "bench exit $run_status (see $work_dir/run.log)"

cells=$(grep -E '^ *[A-Za-z][A-Za-z0-9_]* +[^ (]+ *\(' "$netlist" | grep -vc '^module ')
times="netlist ${netlist_seconds} s, build ${build_seconds} s, shift ${run_seconds} s, total $(elapsed "$start") s"
case $verdict in
    "SCAN PASS "*) echo "scan_shift: PASS  $traced flops and $buffers buffers and inverters in $chain_count chains of $(basename "$odb") ($cells instances; $times)" ;;
    *)             fail "${verdict#SCAN FAIL } of $(basename "$odb") ($times)" ;;
esac
