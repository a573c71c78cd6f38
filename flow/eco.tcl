# Timing ECO of Shama-PFB on the extracted routed block

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read both corners and both modes
read_timing_corners
read_db [need_file [env_or INPUT_DB $build_dir/5_vt.odb]]
source $kit_dir/setRC.tcl
define_shift_scenes {SS FF}

# Time on the extracted wires
# Nets that the repair changes are estimated from their global routes.
set spef [need_file [need_env SPEF]]
read_routed_constraints $spef

set block [ord::get_db_block]
set output [env_or OUTPUT_DB $build_dir/5_eco.odb]
set report_base [file rootname $output]
file mkdir [file dirname $output]

proc report_slack {label} {
    set parts {}
    foreach {scene check} {SS max FF min shift_SS max shift_FF min} {
        lappend parts [format "%s %s WNS %.1f TNS %.1f" $scene [expr {$check eq "max" ? "setup" : "hold"}] \
            [worst_slack -$check -scene $scene] [total_negative_slack -$check -scene $scene]]
    }
    puts "$label: [join $parts {, }]"
}

proc count_instances {} {
    return [llength [[ord::get_db_block] getInsts]]
}

report_slack "before"
set instances_before [count_instances]

# Repair with RVT and LVT buffers only, as in the route stage
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}

# Repair setup where it fails, then hold where it misses the margin
# The hold margin is kept for flat timing at the top level, which this project has not run. Its 6 ps is
# the upper end of what the sign-off command's closing notes report for another ASAP7 design, hold inside
# a block 4 to 6 ps worse in flat timing than alone. Ends that keep the margin get no padding.
set step_start [clock milliseconds]
set setup_margin [env_or ECO_SETUP_MARGIN 0]
set hold_margin [env_or ECO_HOLD_MARGIN 6]
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
} else {
    puts "setup met on the extracted wires, no setup repair"
}

# Downsize cells on paths with slack where POWER_RECOVERY is routed, after the Vt recovery
if {[env_or POWER_RECOVERY ""] eq "routed"} {
    recover_power [env_or POWER_RECOVERY_MARGIN 10]
    report_slack "after power recovery, changed nets estimated"
}
set_dont_use [get_lib_cells {BUF*_L INV*_L HB*_L}]
repair_hold_missed $hold_margin
detailed_placement
check_placement
global_route -end_incremental
stage_done repair $step_start
set added [expr {[count_instances] - $instances_before}]
puts "repair: $added cells added"
report_slack "after repair, changed nets estimated"

# Route the changes
set step_start [clock milliseconds]
set drc_report ${report_base}_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report -verbose 1
stage_done detailed_route $step_start
set stream [open [need_file $drc_report]]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "DRC violations after detailed routing: $violations"
set antennas [check_antennas -report_file ${report_base}_antenna.rpt]
puts "antenna violations after detailed routing: $antennas"
set faults [wiring_faults]
puts "wiring faults: $faults"
if {$violations > 0 || $faults > 0} {
    error "$violations DRC violations and $faults wiring faults after the ECO route"
}

write_db $output
write_def [env_or OUTPUT_DEF ${report_base}.def]
puts "wrote $output"
stage_done eco $stage_start
