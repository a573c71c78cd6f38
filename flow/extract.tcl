# Extraction of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]

read_layout_libraries
read_def [need_file [need_env DEF]]

# Give the cuts the platform's via resistances
# The technology LEF gives the cut layers no resistance, and the extraction would then take every via as a short.
# The platform's RC settings hold one value a via layer, in kilohms, which the layers take here in ohms.
set rc_settings [need_file $kit_dir/setRC.tcl]
set stream [open $rc_settings]
set via_values [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]]
close $stream
if {![llength $via_values]} {
    error "no via resistance in $rc_settings"
}
foreach {line layer_name kilohms} $via_values {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "$rc_settings names via layer $layer_name, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "via %s: %.1f ohm" $layer_name [expr {$kilohms * 1000.0}]]
}

# Extract with the platform's rules, one corner
set step_start [clock milliseconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [need_file $kit_dir/rcx_patterns.rules]
set spef [need_env OUTPUT_SPEF]
file mkdir [file dirname $spef]
write_spef $spef

# Declare a hierarchy divider that no name holds
# The flat names keep the slash of their module path (branch[0].u_branch/_0001_), so a reader that takes the
# written divider, a slash, splits them and leaves their nets without parasitics.
set stream [open $spef]
set text [read $stream]
close $stream
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    error "no *DIVIDER line in $spef"
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
puts "wrote $spef"
stage_done extraction $step_start
stage_done extract $stage_start
