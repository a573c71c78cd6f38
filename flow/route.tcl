# Routing of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read both corners and both modes
# Repairs weigh func at SS and FF and shift at FF at once, because shift holds the scan paths and func
# holds them off. The final numbers come from one mode and corner a session, as sign-off reads them.
read_timing_corners
read_db [need_file [env_or INPUT_DB $build_dir/4_cts.odb]]
source $kit_dir/setRC.tcl

# Make the shift scene ahead of the estimates and the constraints
# Parasitics and the port budgets' clock arrivals are taken for the scenes that exist at the time.
define_shift_scenes FF
foreach scene [get_scenes] {
    puts "scene [get_name $scene]"
}

# Take the port budgets' reference register from clock arrivals on estimated wires
# The SDC picks it when it is read, and it can't be set again in the same session.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
estimate_parasitics -placement
set tree_built [env_or CLOCK_TREE_BUILT 1]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc [need_file [need_env SDC_FUNC]]
read_sdc -mode shift [need_file [need_env SDC_SHIFT]]
if {$tree_built} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

set block [ord::get_db_block]
set output [env_or OUTPUT_DB $build_dir/5_route.odb]
set report_base [file rootname $output]
file mkdir [file dirname $output]

# Repair with RVT and LVT buffers only, as in placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]

# Keep signals on M2 to M7, clocks on M4 to M7
# M1 serves only the way into cell pins. M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold back a quarter of each layer's capacity
# Without it the tightest gcells, over the SRAM row by the north edge, ask 107% of what detailed routing
# can fill, and with it 89%. A share of 0.4 gains little more and lengthens the wires.
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}

# List the clock nets that carry a non-default rule
proc rule_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && $rule ne ""} {
            dict lappend found [$rule getName] [$net getName]
        }
    }
    return $found
}
set rules [rule_nets]
dict for {rule nets} $rules {
    puts "non-default rule $rule on [llength $nets] nets"
}
if {![dict size $rules]} {
    puts "no net carries a non-default rule"
}

# Print the worst slack of each scene
proc report_slack {label} {
    set parts {}
    foreach {scene check} {SS max FF min shift_FF min} {
        lappend parts [format "%s %s WNS %.1f TNS %.1f" $scene [expr {$check eq "max" ? "setup" : "hold"}] \
            [worst_slack -$check -scene $scene] [total_negative_slack -$check -scene $scene]]
    }
    puts "$label: [join $parts {, }]"
}

# Check that every port meets a buffer or an inverter
# Placement puts them on for sign-off. A port that lost its buffer since then stops the stage.
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare_ports [$bterm getName]
            break
        }
    }
}
if {[llength $bare_ports]} {
    error "[llength $bare_ports] ports meet logic without a buffer: [lrange [lsort $bare_ports] 0 9]"
}
puts "port buffers: every port with loads meets a buffer or an inverter"

# Route globally and stop on any overflow
set step_start [clock milliseconds]
global_route -verbose -congestion_report_file ${report_base}_congestion.rpt
stage_done global_route $step_start
estimate_parasitics -global_routing
report_slack "global route"

# Repair timing on the global routes
# Setup repair runs only where setup fails, because on a met design it gives the spare slack away for
# area, which detailed routing may need. Hold repair always runs. Its margin of 13 ps is the 6 ps that the ECO
# stage keeps on the final wires plus the 5 to 7 ps by which global routes read hold better than those wires,
# mostly on the short hops of the scan chains, so that the ECO has little to add.
set step_start [clock milliseconds]
set setup_margin [env_or SETUP_MARGIN 0]
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    puts "setup met on global routes, no setup repair"
}
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 13]
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_done repair_timing $step_start
report_slack "after repair"

# Check antennas
# The kit's technology LEF has no antenna rules and the kit has no diode cell, so the check can find
# nothing and there is nothing to repair with. Any rule that appears stops the stage.
set ruled_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
        lappend ruled_layers [$layer getName]
    }
}
if {[llength $ruled_layers]} {
    error "antenna rules on [join $ruled_layers {, }], which this stage has no diode to repair"
}
puts "the technology LEF holds no antenna rules"
set antennas [check_antennas -report_file ${report_base}_antenna_global.rpt]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
    error "antenna violations on global routes"
}

# Route in detail
set step_start [clock milliseconds]
set drc_report ${report_base}_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
stage_done detailed_route $step_start

# Count what the router left
proc count_markers {report} {
    set stream [open [need_file $report]]
    set count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    return $count
}
set violations [count_markers $drc_report]
puts "DRC violations after detailed routing: $violations"
set antennas [check_antennas -report_file ${report_base}_antenna.rpt]
puts "antenna violations after detailed routing: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"
report_wire_length -summary -detailed_route

# Check that the clock nets kept their rule
set kept [rule_nets]
dict for {rule nets} $rules {
    set now [expr {[dict exists $kept $rule] ? [llength [dict get $kept $rule]] : 0}]
    if {$now < [llength $nets]} {
        error "non-default rule $rule is on $now nets after routing, [llength $nets] before"
    }
    puts "non-default rule $rule kept on $now nets"
}

write_db $output
write_def [env_or OUTPUT_DEF ${report_base}.def]
puts "wrote $output"
stage_done route $stage_start
