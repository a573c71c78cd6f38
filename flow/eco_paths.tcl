# Timing of the paths that an ECO changed

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Time one mode at one corner a session
source [file join [file dirname [info script]] eco_session.tcl]

# Take each moved load pin and the driver of the net that it left
# The changes file names them, and both are in the layouts before and after the change, so either can be timed.
set block [ord::get_db_block]
set stream [open [need_file [need_env CHANGES]]]
set pins {}
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] ne "moved_pin"} continue
    lassign $line kind pin old_net
    set net [$block findNet $old_net]
    if {$net eq "NULL"} {
        error "$input has no net $old_net"
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "$old_net has no driver in $input"
    }
    lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $pin
}
close $stream
if {![llength $pins]} {
    error "no moved pin in [need_env CHANGES]"
}

# Report the worst path through each pin
set report [need_env REPORT_FILE]
file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "$mode $check_name at $corner through the changed pins, extracted parasitics of $spef, from $input"
close $stream
set summary {}
foreach name [lsort -unique $pins] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set ends [find_timing_paths -path_delay $check -through $pin -group_path_count 1]
    if {![llength $ends]} {
        error "no $check_name path through $name"
    }
    set path_end [lindex $ends 0]
    lappend summary [format "%s %.1f ps (%s to %s)" $name [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    report_checks -path_delay $check -through $pin -fields {slew capacitance fanout} -digits 1 >> $report
}

stage_done eco_paths_${mode}_$corner $stage_start
puts "changed paths $mode $corner $check_name: [join $summary {; }]"
