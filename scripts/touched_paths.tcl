# Endpoints fed by the nets that a metal change taps

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count

# Time one mode at one corner a session
source [file join [file dirname [info script]] .. flow eco_session.tcl]
set block [ord::get_db_block]

# Take the nets of the base layout that gained or lost a pin
# The changes file names every spare input moved onto a net and every load moved between nets. Spare tie nets
# and the change's own nets are left out, since they feed no endpoint of the base layout, but the output of a
# spare flop put to use is kept, so that its new endpoints are listed too.
set stream [open [need_file [need_env CHANGES]]]
set tapped {}
set flop_nets {}
foreach line [split [read $stream] \n] {
    switch -- [lindex $line 0] {
        input { dict set tapped [lindex $line 3] 1 }
        moved_pin { dict set tapped [lindex $line 2] 1 }
        output {
            if {[string match */QN [lindex $line 1]]} {
                dict set flop_nets [lindex $line 2] 1
            }
        }
    }
}
close $stream
set prefix [env_or CHANGE_PREFIX v03_]
set nets {}
foreach name [lsort [dict keys $tapped]] {
    if {[string match spare_g*_tie_net $name] || [string match ${prefix}* $name]} continue
    lappend nets $name
}

# Add the outputs of the spare flops put to use, whose endpoints are new
foreach name [lsort [dict keys $flop_nets]] {
    lappend nets $name
}
if {![llength $nets]} {
    error "the changes name no tapped net of the base layout"
}

# List every endpoint through each net's driver with its worst slack
set report [need_env REPORT_FILE]
file mkdir [file dirname $report]
set out [open $report.part w]
puts $out "# $mode $check_name at $corner, endpoints fed by each tapped net, from $input with $spef"
puts $out "# net endpoint slack_ps"
set endpoint_count 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" && [dict exists $flop_nets $name]} {
        continue
    }
    if {$net eq "NULL"} {
        error "$input has no net $name"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "$name has no driving cell in $input"
    }
    set pin [get_pins [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    set ends [find_timing_paths -path_delay $check -through $pin -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {![llength $ends]} {
        puts $out "$name - unconstrained"
        continue
    }
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "no slack for a path through $name"
        }
        puts $out [format "%s %s %.1f" $name [get_full_name [get_property $path_end endpoint]] $slack]
        incr endpoint_count
    }
}
close $out
file rename -force $report.part $report
puts "touched paths $mode $corner $check_name: [llength $nets] tapped nets, $endpoint_count endpoints, written to $report"
