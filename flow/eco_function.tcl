# Functional ECO of Shama-PFB on a routed database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_db [need_file [need_env INPUT_DB]]
set block [ord::get_db_block]
set db [ord::get_db]
set output [need_env OUTPUT_DB]
set report_base [file rootname $output]
file mkdir [file dirname $output]
set edits_file [need_file [need_env EDITS]]
set changes_file [need_env CHANGES]

set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}

# Take out the fill
# The finish stage fills every gap again, and gives each fill cell a name from its row and site, so fill away
# from the change comes back as it was.
set fill_count 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_count
    }
}
puts "fill cells taken out: $fill_count"

set step_start [clock milliseconds]
global_route -start_incremental
stage_done global_route_start $step_start

# Read the edits
# A reference is a new net, the net on a pin of a cell that the layout has, or the net of a port.
set new_nets {}
set new_cells {}
set endpoints {}
set touched [dict create]

proc eco_net {name} {
    global block new_nets
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is in the layout already"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
}

proc net_of {reference} {
    global block new_nets
    lassign $reference kind name pin
    switch $kind {
        net {
            return [dict get $new_nets $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "the layout has no cell $name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "$name/$pin has no net in the layout"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "the layout has no port $name"
            }
            set net [$bterm getNet]
            if {![$net isDoNotTouch]} {
                return $net
            }

            # Take a held port net's value behind its first buffer
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            return [$output getNet]
                        }
                    }
                }
            }
            error "port $name has a held net and no buffer behind it"
        }
    }
    error "reference $reference not understood"
}

proc eco_cell {name master_name pins} {
    global db block new_cells touched
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "cell $name could not be made"
    }
    dict set new_cells $name $inst
    foreach {pin reference} $pins {
        set net [net_of $reference]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

proc eco_endpoint {target reference} {
    global endpoints touched block
    lassign $target kind name pin
    if {$kind ne "pin"} {
        error "endpoint $target is no cell pin"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set new [net_of $reference]
    $iterm disconnect
    $iterm connect $new
    dict set touched [$new getName] 1
    lappend endpoints [list $name $pin [$old getName]]
}

set step_start [clock milliseconds]
source $edits_file
puts "edits: [dict size $new_nets] nets and [dict size $new_cells] cells made, [llength $endpoints] register pins moved"

# Sweep the logic that nothing reads any more
# A gate goes when no pin or port reads any of its outputs. Its inputs' nets are then looked at in turn.
proc has_readers {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc is_sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} {
        return 0
    }
    return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL)} [$master getName]]}]
}

set removed {}
set worklist {}
foreach endpoint $endpoints {
    lappend worklist [lindex $endpoint 2]
}
while {[llength $worklist]} {
    set name [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_readers $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || ![is_sweepable $driver]} {
        continue
    }
    set driven_elsewhere 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_readers [$iterm getNet]]} {
            set driven_elsewhere 1
        }
    }
    if {$driven_elsewhere} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$pin_net getName]
        } else {
            lappend outputs $pin_net
        }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output_net $outputs {
        if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
            dict unset touched [$output_net getName]
            odb::dbNet_destroy $output_net
        }
    }
    foreach input $inputs {
        dict set touched $input 1
        lappend worklist $input
    }
}
foreach endpoint $endpoints {
    set name [lindex $endpoint 2]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name 1
    }
}
puts "sweep: [llength $removed] cells removed"
stage_done edits $step_start

# Place the new cells where their pins pull them
# Every other cell is locked for the legalizer, so only new cells move. A cell starts at the mean of the cells
# that share its nets, and cells that meet only new nets take their neighbours' mean on the next pass.
set step_start [clock milliseconds]
set statuses [lock_cells $new_cells]
set locations {}
for {set pass 0} {$pass < 4} {incr pass} {
    dict for {name inst} $new_cells {
        if {[dict exists $locations $name]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set neighbour_name [$neighbour getName]
                if {$neighbour_name eq $name} {
                    continue
                }
                if {[dict exists $new_cells $neighbour_name]} {
                    if {![dict exists $locations $neighbour_name]} {
                        continue
                    }
                    lassign [dict get $locations $neighbour_name] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set locations $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
dict for {name inst} $new_cells {
    if {![dict exists $locations $name]} {
        error "no placed neighbour pulls $name"
    }
    place_near $inst [dict get $locations $name]
}
detailed_placement -max_displacement {200 40}
check_placement
restore_placement $statuses
stage_done placement $step_start

# Route the changed nets
# Every net that gained or lost a pin loses its wires, and the incremental global route and the detailed
# route redo it.
set step_start [clock milliseconds]
set rerouted {}
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route: [llength $rerouted]"
global_route -end_incremental
stage_done global_route_end $step_start

# Write the changes for the record
set stream [open $changes_file w]
puts $stream "# Functional ECO changes, written by flow/eco_function.tcl"
dict for {name inst} $new_cells {
    set box [$inst getBBox]
    puts $stream [format "added %s %s %.3f %.3f" $name [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
foreach item $removed {
    puts $stream "removed [join $item { }]"
}
foreach endpoint $endpoints {
    puts $stream "moved_pin [join $endpoint { }]"
}
foreach name [lsort $rerouted] {
    puts $stream "rerouted $name"
}
close $stream
puts "changes: [dict size $new_cells] cells added, [llength $removed] removed, [llength $rerouted] nets routed again"

# Route the changed nets, and stop on any marker or fault
route_changes $report_base
write_db $output
write_def [env_or OUTPUT_DEF ${report_base}.def]
puts "wrote $output"
stage_done eco_function $stage_start
