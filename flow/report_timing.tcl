# Timing report of Shama-PFB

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
set input [need_file [env_or INPUT_DB $build_dir/3_place.odb]]
read_db $input
read_sdc [need_file $sdc]

# Estimate parasitics from the placement, clock wires on M5
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
estimate_parasitics -placement

# Sum the slack of each clock's endpoints
set report [env_or REPORT_FILE $build_dir/timing_${mode}_${corner}.rpt]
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

# Write the worst paths of each clock
set stream [open $report w]
puts $stream "$mode $check_name at $corner, placement parasitics, from $input"
close $stream
foreach name $groups {
    report_checks -path_delay $check -path_group $name -group_path_count 3 -fields {slew capacitance fanout} \
        -digits 1 >> $report
}
report_checks -path_delay $check -group_path_count 1 -digits 1

puts "worst paths in $report"
stage_done report_timing_${mode}_$corner $stage_start
puts "timing $mode $corner $check_name: [join $summary {; }]"
