# Steps shared by the functional ECO's stages

# Lock every cell that a name list holds, so that the legalizer moves only the others
# Returns the cells and their former states for restore_placement.
proc lock_cells {keep_free} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $keep_free [$inst getName]]} {
            lappend statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc restore_placement {statuses} {
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

# Route what the incremental global route left, then count the router's markers, antenna violations and
# wiring faults, and stop on any marker or fault
proc route_changes {report_base} {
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
}
