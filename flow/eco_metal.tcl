# Metal-only ECO of Shama-PFB on a routed database

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read the routed database
set input [need_file [need_env INPUT_DB]]
read_db $input
set block [ord::get_db_block]
set output [need_env OUTPUT_DB]
set report_base [file rootname $output]
file mkdir [file dirname $output]
set edits_file [need_file [need_env EDITS]]
set changes_file [env_or CHANGES ${report_base}_changes.txt]

# Route on the layers of the release's stages
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}

# Record every instance and every net's wires as read
# A net's wires count as changed when their length or number of entries differs.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc wire_states {} {
    set states {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set states [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
        }
    }
    return $states
}

set cells_before [cell_states]
set wires_before [wire_states]
puts "read $input: [dict size $cells_before] instances, [dict size $wires_before] routed nets"

# Stop on any cell that was added, removed, moved, resized or given another master
# A master of the same kind and another drive counts as resized, any other new master as changed.
proc check_cells_kept {when} {
    global cells_before
    set cells_after [cell_states]
    set changes {}
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend changes "$name removed"
            continue
        }
        lassign $state master x y orient
        lassign [dict get $cells_after $name] new_master new_x new_y new_orient
        if {$new_master ne $master} {
            set resized [expr {[regsub {x[0-9p]+f?_} $master _] eq [regsub {x[0-9p]+f?_} $new_master _]}]
            lappend changes "$name [expr {$resized ? "resized" : "changed"}] from $master to $new_master"
        }
        if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
            lappend changes [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
                [microns $x] [microns $y] $orient [microns $new_x] [microns $new_y] $new_orient]
        }
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend changes "$name added ([lindex $state 0])"
        }
    }
    if {[llength $changes]} {
        foreach change [lrange $changes 0 9] {
            puts "eco metal: $change"
        }
        error "eco metal: FAIL, [llength $changes] cells changed $when, not a metal-only change: [lindex $changes 0]"
    }
    puts "eco metal: every one of [dict size $cells_after] instances kept its master and place $when"
}

# Procedures for the edit file
# A spare is unused while every input but a flop's clock is on its group's tie net and its output has no net.
# The spare gates and tie nets are dont_touch, which the database enforces on every connection, so each edit lifts
# it for the pin that it moves and puts it back as it was. The spare flops are left free.
set touched {}
set taken {}
set change_lines {}

proc spare_group {name} {
    if {![regexp {^spare_g(0|[1-9][0-9]*)_[a-z0-9]+_[0-9]+$} $name -> group]} {
        error "$name is not a spare cell"
    }
    return $group
}

proc is_unused_spare {inst} {
    set tie_name spare_g[spare_group [$inst getName]]_tie_net
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || [$net getName] ne $tie_name} {
                return 0
            }
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g${group}_* [$inst getName]]} continue
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the layout has no net $name"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# Take the unused spare of a kind (inv, or inv_1 for one member) nearest a place in um, by Manhattan distance
proc take_spare {kind x y} {
    global taken change_lines
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_g(0|\[1-9\]\[0-9\]*)_${kind}(_\[0-9\]+)?\$" $name]} continue
        if {[dict exists $taken $name] || ![is_unused_spare $inst]} continue
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no unused spare of kind $kind is left"
    }
    set name [$best getName]
    set group [spare_group $name]
    lassign [group_centre $group] centre_x centre_y
    dict set taken $name 1
    puts [format "spare: %s (%s) of group %s at (%.2f, %.2f) um, %.2f um from (%.2f, %.2f), group centre %.2f um away" \
        $name [[$best getMaster] getName] $group {*}[center $best] $best_distance $x $y \
        [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
    lappend change_lines [format "spare %s %s group %s %.3f %.3f distance %.3f" $name [[$best getMaster] getName] \
        $group {*}[center $best] $best_distance]
    return $name
}

# Take a spare by name, where the netlist change must use that very cell
proc use_spare {name} {
    global taken change_lines
    set inst [find_cell $name]
    spare_group $name
    if {[dict exists $taken $name] || ![is_unused_spare $inst]} {
        error "spare $name is in use already"
    }
    dict set taken $name 1
    puts [format "spare: %s (%s) at (%.2f, %.2f) um" $name [[$inst getMaster] getName] {*}[center $inst]]
    lappend change_lines [format "spare %s %s group %s %.3f %.3f named" $name [[$inst getMaster] getName] \
        [spare_group $name] {*}[center $inst]]
    return $name
}

# Move a spare's input from its tie net to a net of the layout
proc connect_spare_input {spare pin net_name} {
    global touched change_lines
    set inst [find_cell $spare]
    set tie_name spare_g[spare_group $spare]_tie_net
    set iterm [find_pin $inst $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_name} {
        error "$spare/$pin is not on $tie_name"
    }
    set net [find_net $net_name]
    set tie_net [$iterm getNet]
    set held [list [$inst isDoNotTouch] [$tie_net isDoNotTouch]]
    $inst setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $held 0]
    $tie_net setDoNotTouch [lindex $held 1]
    dict set touched $tie_name 1
    dict set touched $net_name 1
    puts "edit: $spare/$pin from $tie_name to $net_name"
    lappend change_lines "input $spare/$pin $tie_name $net_name"
}

# Connect a spare's output to a new net
proc connect_spare_output {spare net_name} {
    global touched change_lines
    set block [ord::get_db_block]
    set inst [find_cell $spare]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $outputs] != 1} {
        error "$spare has [llength $outputs] outputs, not one"
    }
    set iterm [lindex $outputs 0]
    if {[$iterm getNet] ne "NULL"} {
        error "$spare/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName] already"
    }
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name is in the layout already"
    }
    set net [odb::dbNet_create $block $net_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set touched $net_name 1
    puts "edit: $spare/[[$iterm getMTerm] getName] drives new net $net_name"
    lappend change_lines "output $spare/[[$iterm getMTerm] getName] $net_name"
}

# Move a load's pin from its net to another
# A dont_touch load or net is refused by the database.
proc move_load {cell pin net_name} {
    global touched change_lines
    set inst [find_cell $cell]
    set iterm [find_pin $inst $pin]
    if {![$iterm isInputSignal]} {
        error "$cell/$pin is not an input"
    }
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "$cell/$pin has no net"
    }
    set net [find_net $net_name]
    set old_name [$old getName]
    $iterm disconnect
    $iterm connect $net
    dict set touched $old_name 1
    dict set touched $net_name 1
    puts "edit: $cell/$pin from $old_name to $net_name"
    lappend change_lines "moved_pin $cell/$pin $old_name $net_name"
}

# Make the edits
set step_start [clock milliseconds]
global_route -start_incremental
source $edits_file
stage_done edits $step_start
if {![dict size $touched]} {
    error "eco metal: the edits in $edits_file changed no net"
}
check_cells_kept "after the edits"

# Check that every changed net has one driver and a load
# A tie net may be left with its tie cell alone, once every spare of its group is in use.
set bad_nets {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || ($loads == 0 && ![string match spare_g*_tie_net $name])} {
        lappend bad_nets "$name ($drivers drivers, $loads loads)"
    }
}
if {[llength $bad_nets]} {
    error "eco metal: FAIL, [llength $bad_nets] nets without one driver and a load after the edits: [join $bad_nets {, }]"
}

# Route the changed nets
# Every net that gained or lost a pin loses its wires, and the incremental global route and the detailed route
# redo it.
set step_start [clock milliseconds]
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets to route: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"
global_route -end_incremental
stage_done global_route_end $step_start
route_changes $report_base
check_cells_kept "after routing"

# Count the nets whose wires differ from the input's
# The router may also move wires of nets next to the changed ones.
set wires_after [wire_states]
set rerouted {}
dict for {name state} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
        lappend rerouted $name
    }
}
foreach name [dict keys $wires_before] {
    if {![dict exists $wires_after $name]} {
        lappend rerouted $name
    }
}
set neighbours 0
foreach name $rerouted {
    if {![dict exists $touched $name]} {
        incr neighbours
    }
}
puts "rerouted nets: [llength $rerouted], of which [expr {[llength $rerouted] - $neighbours}] changed by the edits and\
    $neighbours beside them"

# Write the changes for the record
set stream [open $changes_file w]
puts $stream "# Metal-only ECO changes, written by flow/eco_metal.tcl from $edits_file"
foreach line $change_lines {
    puts $stream $line
}
foreach name [lsort $rerouted] {
    puts $stream "rerouted $name"
}
close $stream
puts "changes: [dict size $taken] spares used, [dict size $touched] nets changed, [llength $rerouted] nets rerouted,\
    written to $changes_file"

write_db $output
write_def [env_or OUTPUT_DEF ${report_base}.def]
puts "wrote $output"
stage_done eco_metal $stage_start
