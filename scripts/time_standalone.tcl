# Standalone timing of the hand-off views

source [file join [file dirname [info script]] .. flow libraries.tcl]

set mode [need_env MODE]
set corner [need_env CORNER]
set report [need_env REPORT_FILE]
file delete $report

# Read the kit's Liberty, the netlist, the constraints and the wires, nothing else
foreach library [need_env LIBERTY] {
    read_liberty [need_file $library]
}
read_verilog [need_file [need_env NETLIST]]
link_design [need_env TOP]
set sdc [need_file [need_env SDC]]
puts "standalone timing $mode $corner: reading $sdc"
read_sdc $sdc
read_spef [need_file [need_env SPEF]]

# Look for lines that would not read at the integrating level
set stream [open $sdc]
set lines [split [read $stream] "\n"]
close $stream
set faults {}
set budgets 0
set references {}
foreach line $lines {
    if {[regexp {^\s*(source|proc|namespace|package|set)\s} $line]} {
        lappend faults "runs Tcl: $line"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\$} [regsub -all {\{[^\}]*\}} $line ""]]} {
        lappend faults "needs a variable or the arrival helper: $line"
    }
    if {[regexp {^set_clock_latency\s+(\S+)} $line -> value] && ![string is double -strict $value]} {
        lappend faults "latency is no number: $line"
    }
    if {![regexp {^set_(?:input|output)_delay\s+(\S+)\s} $line -> value]} continue
    incr budgets
    if {![string is double -strict $value]} {
        lappend faults "budget is no number: $line"
    }
    if {[string first -reference_pin $line] < 0} continue
    if {![regexp {\s-reference_pin\s+\[get_pins \{([^\}]+)\}\]} $line -> pin_name]} {
        lappend faults "reference is no pin name: $line"
        continue
    }
    if {![dict exists $references $pin_name] && [llength [get_pins -quiet $pin_name]] != 1} {
        lappend faults "reference pin $pin_name is not one pin of the netlist"
    }
    dict incr references $pin_name
}
if {$budgets == 0} {
    lappend faults "no port budget"
}

# Time as sign-off does
# Its slack figures take recovery, removal and clock gating checks in.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the drivers that the SPEF leaves bare
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read report_parasitic_annotation"
}

# Read the worst slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value]} {
        error "no worst slack in $mode at $corner: $value"
    }
}

# List what check_setup finds
with_output_to_variable findings { check_setup -verbose }
set findings [lsearch -all -inline -not [split [string trim $findings] "\n"] ""]

# Write the report
set stream [open $report.part w]
puts $stream "mode $mode"
puts $stream "corner $corner"
puts $stream "budgets $budgets"
foreach fault $faults {
    puts $stream "not_alone $fault"
}
puts $stream [format "setup_ps %.3f" $setup]
puts $stream [format "hold_ps %.3f" $hold]
puts $stream "unannotated $unannotated"
foreach line $findings {
    puts $stream "check_setup $line"
}
close $stream
file rename -force $report.part $report
puts [format "standalone timing %s %s: setup %.3f ps, hold %.3f ps, %d port budgets against %d pins,\
 %d lines from check_setup, %d that need more than this file" \
    $mode $corner $setup $hold $budgets [dict size $references] [llength $findings] [llength $faults]]
