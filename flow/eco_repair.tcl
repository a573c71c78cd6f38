# Repair of the paths that a functional ECO changed

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read both corners and both modes
read_timing_corners
read_db [need_file [need_env INPUT_DB]]
source $kit_dir/setRC.tcl
define_shift_scenes {SS FF}
read_routed_constraints [need_file [need_env SPEF]]

set block [ord::get_db_block]
set output [need_env OUTPUT_DB]
set report_base [file rootname $output]
file mkdir [file dirname $output]
set prefix [need_env ECO_PREFIX]

proc report_slack {label} {
    set parts {}
    foreach {scene check} {SS max FF min shift_SS max shift_FF min} {
        lappend parts [format "%s %s WNS %.1f TNS %.1f" $scene [expr {$check eq "max" ? "setup" : "hold"}] \
            [worst_slack -$check -scene $scene] [total_negative_slack -$check -scene $scene]]
    }
    puts "$label: [join $parts {, }]"
}

report_slack "before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Hold every cell of the release
# Only the ECO's own cells may be resized, and new buffers go only on the nets that they drive or that
# gained their pins.
set old_cells {}
set new_cells {}
set held [dict create]
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        lappend new_cells $inst
    } else {
        lappend old_cells [$inst getName]
        dict set held [$inst getName] 1
    }
}
set_dont_touch [get_cells $old_cells]
puts "repair: [llength $new_cells] ECO cells free, [llength $old_cells] cells held"

# Repair with RVT and LVT buffers only, as in the route stage
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}

# Repair limits, then setup under 0 ps, then hold under the release's margin
set step_start [clock milliseconds]
set instances_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_setup_in_place [env_or ECO_SETUP_MARGIN 0]
set_dont_use [get_lib_cells {BUF*_L INV*_L HB*_L}]
repair_hold_missed [env_or ECO_HOLD_MARGIN 6]
unset_dont_touch [get_cells $old_cells]

# Legalize the ECO's cells and the repair's buffers only
set free [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $held [$inst getName]]} {
        dict set free [$inst getName] 1
    }
}
set statuses [lock_cells $free]
detailed_placement -max_displacement {200 40}
check_placement
restore_placement $statuses
global_route -end_incremental
stage_done repair $step_start
puts "repair: [expr {[llength [$block getInsts]] - $instances_before}] cells added"
report_slack "after repair, changed nets estimated"

# Route the changes, and stop on any marker or fault
route_changes $report_base

write_db $output
write_def [env_or OUTPUT_DEF ${report_base}.def]
puts "wrote $output"
stage_done eco_repair $stage_start
