# Vt recovery of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read both corners and both modes
read_timing_corners
set input [need_file [env_or INPUT_DB $build_dir/5_route.odb]]
read_db $input
source $kit_dir/setRC.tcl
define_shift_scenes {SS FF}
set setup_scenes {SS shift_SS}
set hold_scenes {FF shift_FF}

# Time on the extracted routed wires
# A swap keeps every wire, so the extraction of the routed block holds for the whole stage.
set spef [need_file [need_env SPEF]]
read_routed_constraints $spef

set block [ord::get_db_block]
set output [env_or OUTPUT_DB $build_dir/5_vt.odb]
file mkdir [file dirname $output]

proc worst_setup {} {
    global setup_scenes
    return [tcl::mathfunc::min {*}[lmap scene $setup_scenes {worst_slack -max -scene $scene}]]
}

proc worst_hold {} {
    global hold_scenes
    return [tcl::mathfunc::min {*}[lmap scene $hold_scenes {worst_slack -min -scene $scene}]]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc report_slack {label} {
    set parts {}
    foreach {scene check} {SS max FF min shift_SS max shift_FF min} {
        lappend parts [format "%s %s WNS %.1f TNS %.1f" $scene [expr {$check eq "max" ? "setup" : "hold"}] \
            [worst_slack -$check -scene $scene] [total_negative_slack -$check -scene $scene]]
    }
    puts "$label: [join $parts {, }], [limit_violations] slew and capacitance violations"
}

# Print the leakage at SS and return that of the standard cells
# design_power gives internal, switching, leakage and total for the design, then for each group in the order
# sequential, combinational, clock, macro and pad.
proc report_leakage {label} {
    set power [sta::design_power SS]
    set total [lindex $power 2]
    set macros [lindex $power 18]
    set cells [expr {$total - $macros}]
    puts [format "%s: leakage at SS %.1f uW, %.1f uW in standard cells, %.1f uW in the SRAMs" $label \
        [expr {$total * 1e6}] [expr {$cells * 1e6}] [expr {$macros * 1e6}]]
    return $cells
}

report_vt_census
set leakage_before [report_leakage "before"]
report_slack "before"
set setup_before [worst_setup]
set hold_before [worst_hold]
set limits_before [limit_violations]

# Set the margins
# A batch is undone where setup at SS or hold at FF, in either mode, falls under its margin, or under the slack that
# the routed block had if that was lower. The setup margin holds 1 ps for the fill of the next stage, which took
# 0.7 ps off the worst path, and 5 ps for the top level, whose wires over the block and flat timing are not seen
# here, as the ECO's hold margin does. Hold is only at risk through the load that a swapped cell puts on its
# neighbours, because an RVT cell on a data path only delays it.
set setup_margin [env_or VT_SETUP_MARGIN 6]
set hold_margin [env_or VT_HOLD_MARGIN 5]
set batch_size [env_or VT_BATCH_SIZE 400]
set setup_floor [expr {min($setup_margin, $setup_before)}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
puts [format "margins: setup %.1f ps, hold %.1f ps, floors %.1f and %.1f ps, batches of %d cells" \
    $setup_margin $hold_margin $setup_floor $hold_floor $batch_size]

# Leave out the cells that other stages rely on
# Sequential cells and clock gates stay RVT, as synthesis gave them, because the scan swap, the tree and hold repair
# were built on their clock-to-output and windows. The clock network keeps its LVT buffers, because its insertion,
# skew, SRAM clock advance and forwarded clock were balanced on them. Cells on a port net and dont_touch cells are the
# port buffers and drivers that sign-off's port rule and the neighbours' budgets see.
set clock_nets [dict keys [clock_network]]
set clock_cells {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        dict set clock_cells [[$iterm getInst] getName] 1
    }
}
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
        dict set port_cells [[$iterm getInst] getName] 1
    }
}
set left_out {sequential 0 clock 0 port 0 dont_touch 0}
set candidates {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName]]} continue
    if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        dict incr left_out sequential
    } elseif {[dict exists $clock_cells [$inst getName]]} {
        dict incr left_out clock
    } elseif {[dict exists $port_cells [$inst getName]]} {
        dict incr left_out port
    } elseif {[$inst isDoNotTouch]} {
        dict incr left_out dont_touch
    } else {
        lappend candidates $cell
    }
}
puts [format "candidates: %d LVT and SLVT cells, left out %d sequential, %d on the clock network, %d at ports\
    and %d dont_touch" [llength $candidates] [dict get $left_out sequential] [dict get $left_out clock] \
    [dict get $left_out port] [dict get $left_out dont_touch]]

# Keep a larger setup margin on the control and register-file logic
# A metal-only fix there is built from spare cells and can neither resize nor swap a cell, so the cones of the control
# registers and their clock gates keep VT_CONTROL_MARGIN where the routed block had it. It is off unless set.
set control_margin [env_or VT_CONTROL_MARGIN $setup_margin]
set control_cells {}
if {$control_margin > $setup_margin} {
    set control_ends [control_ends]
    foreach cell [get_fanin -to $control_ends -flat -only_cells] {
        dict set control_cells [get_full_name $cell] 1
    }
    puts [format "control margin %.1f ps on %d cells in the fan-in of %d control register and gate pins" \
        $control_margin [dict size $control_cells] [llength $control_ends]]
}

# Hold the control paths themselves at the margin where VT_CONTROL_PATHS is set
# The margin above is judged cell by cell before a batch, so the cells of one control path swapped in one batch can
# still take the path under it. A batch is then also undone where the worst setup slack at the control register and
# gate pins falls under the margin, or under the routed block's own slack there if that was lower.
proc worst_control_setup {} {
    global control_ends
    set worst 1e9
    foreach pin $control_ends {
        set value [get_property $pin slack_max]
        if {[is_timed $value] && $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Check that two masters share their layout
# Width, height, site, every pin's name, direction and shapes and the obstructions must be equal, and so must the
# Liberty pins and functions at both corners. The Vt implant obstructions are compared by outline, since their layer
# is the flavour itself. Any other pair is refused.
proc layer_key {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        return ""
    }
    if {[$layer getType] eq "IMPLANT"} {
        return [regsub {^(SL|L|R)VT} [$layer getName] VT]
    }
    return [$layer getName]
}

proc layout_of {master} {
    set shape {}
    foreach box [$master getObstructions] {
        lappend shape [list obstruction [layer_key $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [layer_key $box] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $shape]]
}

proc liberty_of {name} {
    set pins {}
    foreach lib_cell [get_lib_cells -quiet */$name] {
        if {![regexp {_(SS|FF|TT)_} [get_name [get_property $lib_cell library]] -> corner]} {
            return {}
        }
        foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
            lappend pins [list $corner [get_name $lib_pin] [get_property $lib_pin direction] \
                [get_property $lib_pin function]]
        }
    }
    return [lsort $pins]
}

proc twin_refusal {from to} {
    set db [ord::get_db]
    set from_master [$db findMaster $from]
    set to_master [$db findMaster $to]
    if {$to_master eq "NULL"} {
        return "no LEF master $to"
    }
    if {[layout_of $from_master] ne [layout_of $to_master]} {
        return "layouts differ"
    }
    set liberty [liberty_of $from]
    if {![llength $liberty] || $liberty ne [liberty_of $to]} {
        return "Liberty pins or functions differ"
    }
    return ""
}

set twins {}
set refused {}
proc twin_of {from tag} {
    global twins refused
    if {![regexp {^(.+_ASAP7_75t_)(L|SL)$} $from -> stem]} {
        return ""
    }
    set to $stem$tag
    if {![dict exists $twins $from $tag]} {
        set reason [twin_refusal $from $to]
        if {$reason ne ""} {
            dict set refused "$from to $to" $reason
            dict set twins $from $tag ""
        } else {
            dict set twins $from $tag $to
        }
    }
    return [dict get $twins $from $tag]
}

# Estimate what a swap costs
# At SS an LVT cell is about 1.2 times as slow as its SLVT twin and an RVT cell 1.3 times as slow as its LVT twin,
# and the slower edge costs the next cell about a third as much again. The estimate only orders and screens the
# cells, and the timer decides.
set slowdown {SL,L 0.3 L,R 0.4}

# Tell a timed value from an empty or infinite one
# A pin that no clock reaches, such as one held by case analysis, reads as infinite.
proc is_timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Take a cell's delay from its pins' latest arrivals, because reading its arcs takes 6 ms a cell
proc cell_delay {cell} {
    set latest_in ""
    set latest_out ""
    foreach pin [get_pins -of_objects $cell] {
        set arrival [get_property $pin arrival_max]
        if {![is_timed $arrival]} continue
        if {[get_property $pin direction] eq "output"} {
            if {$latest_out eq "" || $arrival > $latest_out} {
                set latest_out $arrival
            }
        } elseif {$latest_in eq "" || $arrival > $latest_in} {
            set latest_in $arrival
        }
    }
    if {$latest_in eq "" || $latest_out eq ""} {
        return 0.0
    }
    return [expr {max(0.0, $latest_out - $latest_in)}]
}

# Return {setup hold} of the worst paths through a cell, over both modes
# Every path through a cell leaves by an output, so the outputs' slack is the cell's.
proc cell_slack {cell} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set value [get_property $pin slack_max]
        if {[is_timed $value] && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {[is_timed $value] && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

proc flavour_of {master_name} {
    regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> tag
    return $tag
}

# Swap a list of {cell from to cost} forward or back
proc swap_cells {moves direction} {
    foreach move $moves {
        lassign $move cell from to
        set master [expr {$direction eq "forward" ? $to : $from}]
        if {![replace_cell $cell [lindex [get_lib_cells */$master] 0]]} {
            error "replace_cell refused [get_full_name $cell] to $master"
        }
    }
}

proc batch_fails {} {
    global setup_floor hold_floor limits_before control_floor
    return [expr {[worst_setup] < $setup_floor || [worst_hold] < $hold_floor || [limit_violations] > $limits_before
        || ($control_floor ne "" && [worst_control_setup] < $control_floor)}]
}

# Return {setup hold} of the worst paths beside a cell
# A swap changes the load on the cell's drivers, and its slower edge into the cells it feeds slows their outputs on
# paths from their other inputs too, because the timer keeps the worst edge at an output.
proc neighbour_slack {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        foreach net [get_nets -quiet -of_objects $pin] {
            if {[get_property $pin direction] eq "output"} {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
                }
            } else {
                lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
            }
        }
    }
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set value [get_property $pin slack_max]
        if {[is_timed $value] && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {[is_timed $value] && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

# Split moves into {failing kept} by a slack procedure
proc split_moves {moves slack_proc} {
    global setup_floor hold_floor control_floor control_cells
    set failing {}
    set kept {}
    foreach move $moves {
        lassign [$slack_proc [lindex $move 0]] setup hold
        set floor $setup_floor
        if {$control_floor ne "" && [dict exists $control_cells [get_full_name [lindex $move 0]]]} {
            set floor [expr {max($setup_floor, $control_floor)}]
        }
        if {$setup < $floor || $hold < $hold_floor} {
            lappend failing $move
        } else {
            lappend kept $move
        }
    }
    return [list $failing $kept]
}

# Undo the worst part of a failed batch
# The swapped cells that now lie on a path under a floor go back a quarter at a time, the costliest first, until the
# block meets the floors. Where none does, the cells beside such a path are taken instead. Where neither is found
# (a limit), the whole batch goes back.
# Return the moves that were undone.
proc undo_worst {moves} {
    set undone {}
    while {[batch_fails]} {
        lassign [split_moves $moves cell_slack] failing kept
        if {![llength $failing]} {
            lassign [split_moves $moves neighbour_slack] failing kept
        }
        if {![llength $failing]} {
            puts [format "  no swapped cell on or beside a failing path: setup %.1f, hold %.1f ps, %d limits broken" \
                [worst_setup] [worst_hold] [limit_violations]]
            swap_cells $moves back
            return [concat $undone $moves]
        }
        set failing [lsort -real -decreasing -index 3 $failing]
        set count [expr {max(1, [llength $failing] / 4)}]
        set back [lrange $failing 0 [expr {$count - 1}]]
        swap_cells $back back
        set undone [concat $undone $back]
        set moves [concat $kept [lrange $failing $count end]]
    }
    return $undone
}

# Set the floor of the control paths
set control_floor ""
if {[env_or VT_CONTROL_PATHS 0] && [dict size $control_cells]} {
    set control_before [worst_control_setup]
    set control_floor [expr {min($control_margin, $control_before)}]
    puts [format "control paths: worst %.1f ps before, floor %.1f ps" $control_before $control_floor]
}

# Swap in batches, in order of slack
# The first pass offers every SLVT cell its LVT twin and the second every LVT cell its RVT twin, so a cell ends on
# RVT where slack allows and on LVT otherwise. The SLVT step goes first because it saves most: an SLVT cell leaks
# about six times what its LVT twin does, and an LVT cell about seven times its RVT twin. Taking RVT in one step
# first left 20% more leakage. A round sorts the pool by setup slack less the estimated cost, and each batch takes
# the next cells whose slack leaves the margin after their cost. Cells whose worst path shows the same slack are
# taken to share it, so a batch spends that path's slack once over all of them. A cell that batches undo twice
# leaves the pass.
set tries {}
set swapped 0
set undone_total 0
set batch_index 0
set changes {}
set swap_start [clock milliseconds]
foreach {target sources} {L SL R L} {
    set pool {}
    foreach cell $candidates {
        set from [get_property $cell ref_name]
        if {[flavour_of $from] in $sources && [twin_of $from $target] ne ""} {
            lappend pool $cell
        }
    }
    puts "pass to $target: [llength $pool] cells in the pool"
    for {set round 1} {$round <= 3 && [llength $pool]} {incr round} {
        set ranked {}
        foreach cell $pool {
            set from [get_property $cell ref_name]
            set cost [expr {[dict get $slowdown [flavour_of $from],$target] * [cell_delay $cell]}]
            lassign [cell_slack $cell] setup hold
            lappend ranked [list $cell $from [twin_of $from $target] $cost [expr {$setup - $cost}]]
        }
        set ranked [lsort -real -decreasing -index 4 $ranked]
        puts "pass to $target, round $round: [llength $ranked] cells ranked"
        set accepted_in_round 0
        set position 0
        set next_pool {}
        while {$position < [llength $ranked]} {
            set moves {}
            set spent {}
            while {$position < [llength $ranked] && [llength $moves] < $batch_size} {
                set entry [lindex $ranked $position]
                incr position
                lassign $entry cell from to cost
                lassign [cell_slack $cell] setup hold
                set path [format %.3f $setup]
                set used [expr {[dict exists $spent $path] ? [dict get $spent $path] : 0.0}]
                set margin [expr {[dict exists $control_cells [get_full_name $cell]] ? $control_margin : $setup_margin}]
                if {$setup - $used - $cost < $margin || $hold < $hold_margin} {
                    lappend next_pool $cell
                    continue
                }
                dict set spent $path [expr {$used + $cost}]
                lappend moves [list $cell $from $to $cost]
            }
            if {![llength $moves]} continue
            incr batch_index
            set batch_start [clock milliseconds]
            swap_cells $moves forward
            set undone {}
            if {[batch_fails]} {
                set undone [undo_worst $moves]
            }
            set kept [expr {[llength $moves] - [llength $undone]}]
            incr swapped $kept
            incr accepted_in_round $kept
            incr undone_total [llength $undone]
            set undone_names {}
            foreach move $undone {
                set cell [lindex $move 0]
                set name [get_full_name $cell]
                dict set undone_names $name 1
                dict incr tries $name,$target
                if {[dict get $tries $name,$target] < 2} {
                    lappend next_pool $cell
                }
            }
            foreach move $moves {
                lassign $move cell from to
                if {![dict exists $undone_names [get_full_name $cell]]} {
                    lappend changes [list [get_full_name $cell] $from $to]
                }
            }
            puts [format "batch %d (to %s, round %d): %d swapped, %d undone, setup %.1f, hold %.1f ps, %.1f s" \
                $batch_index $target $round $kept [llength $undone] [worst_setup] [worst_hold] \
                [expr {([clock milliseconds] - $batch_start) / 1000.0}]]
        }
        set pool $next_pool
        if {!$accepted_in_round} break
    }
}
stage_done swaps $swap_start
puts "swaps: $swapped kept, $undone_total undone on the way, over $batch_index batches"
dict for {pair reason} $refused {
    puts "refused $pair: $reason"
}

# Check the result with the parasitics read afresh, so that no incremental update is trusted
set setup_swapped [worst_setup]
set hold_swapped [worst_hold]
read_spef $spef
report_vt_census
set leakage_after [report_leakage "after"]
report_slack "after"
puts [format "parasitics read afresh: setup %.1f, hold %.1f ps, against %.1f and %.1f ps in the swaps' own timing" \
    [worst_setup] [worst_hold] $setup_swapped $hold_swapped]
puts [format "standard cell leakage at SS down by %.1f%%" [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}]]
if {[worst_setup] < $setup_floor || [worst_hold] < $hold_floor} {
    error [format "slack after the swaps (setup %.1f, hold %.1f ps) is under the floors (%.1f, %.1f ps)" \
        [worst_setup] [worst_hold] $setup_floor $hold_floor]
}
if {[limit_violations] > $limits_before} {
    error "[limit_violations] slew and capacitance violations after the swaps, $limits_before before"
}
if {$control_floor ne ""} {
    puts [format "control paths: worst %.1f ps after, floor %.1f ps" [worst_control_setup] $control_floor]
    if {[worst_control_setup] < $control_floor} {
        error "the control paths end under their floor after the swaps"
    }
}

# Write the database and the list of swaps
write_db $output
set change_file [env_or CHANGE_FILE [file rootname $output]_changes.txt]
set stream [open $change_file w]
foreach change [lsort -index 0 $changes] {
    puts $stream [join $change " "]
}
close $stream
puts "wrote $output and $change_file ([llength $changes] cells)"
stage_done vt_recovery $stage_start
