# Timing session of one mode at one corner on a routed database

# Time setup at SS and hold at FF, as the routed timing does
set mode [need_env MODE]
set corner [need_env CORNER]
if {$mode ni {func shift} || $corner ni {SS FF}} {
    error "MODE is func or shift and CORNER is SS or FF, not $mode and $corner"
}
set sdc [need_env [string toupper SDC_$mode]]
lassign [dict get {SS {max setup} FF {min hold}} $corner] check check_name

# Read the wires before the constraints and again after them
read_timing_libraries $corner
set input [need_file [need_env INPUT_DB]]
read_db $input
set spef [need_file [env_or SPEF [file rootname $input].spef]]
set ::clock_tree_built 1
read_spef $spef
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]
read_spef $spef
