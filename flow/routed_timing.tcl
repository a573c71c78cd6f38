# Routed timing of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Time one mode at one corner a session, so that no clock mixes corners
set mode [need_env MODE]
set corner [need_env CORNER]
switch $mode {
    func { set sdc [need_env SDC_FUNC] }
    shift { set sdc [need_env SDC_SHIFT] }
    default { error "MODE is func or shift, not $mode" }
}
switch $corner {
    SS { set check max; set check_name setup }
    FF { set check min; set check_name hold }
    default { error "CORNER is SS (setup) or FF (hold), not $corner" }
}

read_timing_libraries $corner
set input [need_file [env_or INPUT_DB $build_dir/6_final.odb]]
read_db $input
set spef [need_file [env_or SPEF [file rootname $input].spef]]

# Read the extracted wires before the constraints and again after them
# The port budgets pick their reference register from the clock arrivals, which need the wires, and
# the loads that the constraints set are timed right only once the wires are read again.
if {[env_or CLOCK_TREE_BUILT 1]} {
    set ::clock_tree_built 1
}
read_spef $spef
read_sdc [need_file $sdc]
if {[env_or CLOCK_TREE_BUILT 1]} {
    set_propagated_clock [all_clocks]
}
read_spef $spef

# Sum the slack of each clock's endpoints
set report [env_or REPORT_FILE $build_dir/routed_timing_${mode}_${corner}.rpt]
file mkdir [file dirname $report]
set summary {}
set groups {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay $check -path_group $name -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend summary "$name no paths"
        continue
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$slack eq "" || ![string is double $slack]} {
            error "no slack for a path of $name"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    lappend groups $name
    lappend summary [format "%s WNS %.1f TNS %.1f (%d of %d endpoints failing)" \
        $name $worst $total $failing [llength $ends]]
}

# Write the worst paths of each clock, and the limits
set stream [open $report w]
puts $stream "$mode $check_name at $corner, extracted parasitics of $spef, from $input"
close $stream
foreach name $groups {
    report_checks -path_delay $check -path_group $name -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 1 >> $report
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set stream [open $report a]
if {[string trim $limits] eq ""} {
    puts $stream "no slew, capacitance or fanout violation"
    lappend summary "no limit violations"
} else {
    puts $stream $limits
    lappend summary "LIMIT VIOLATIONS in $report"
}
close $stream
report_checks -path_delay $check -group_path_count 1 -digits 1

puts "worst paths in $report"
stage_done routed_timing_${mode}_$corner $stage_start
puts "routed timing $mode $corner $check_name: [join $summary {; }]"
