# Hold at the SRAM inputs of Shama-PFB

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count

# Time one mode at FF, with the extracted wires before and after the constraints
set mode [need_env MODE]
switch $mode {
    func { set sdc [need_env SDC_FUNC] }
    shift { set sdc [need_env SDC_SHIFT] }
    default { error "MODE is func or shift, not $mode" }
}
read_timing_libraries FF
set input [need_file [need_env INPUT_DB]]
read_db $input
set spef [need_file [need_env SPEF]]
set ::clock_tree_built 1
read_spef $spef
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# Read the worst hold slack of each macro's inputs, and the clock at its pin
set scene [get_name [lindex [get_scenes] 0]]
set worst_all 1e9
set count 0
puts [format "%-48s %7s %9s  %s" macro inputs "hold (ps)" "worst input"]
foreach macro [macro_instances] {
    set name [$macro getName]
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set worst 1e9
    set worst_pin ""
    set timed 0
    foreach pin $pins {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        incr timed
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_property $pin lib_pin_name]
        }
    }
    if {!$timed} {
        error "no timed input of $name in $mode mode"
    }
    incr count $timed
    set worst_all [expr {min($worst_all, $worst)}]
    puts [format "%-48s %7d %9.1f  %s" $name $timed $worst $worst_pin]
}
puts [format "sram hold %s FF: worst %.1f ps over %d timed inputs of %d macros" $mode $worst_all $count \
    [llength [macro_instances]]]
