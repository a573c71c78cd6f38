# Floorplan and scan check of Shama-PFB

set project_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_root flow libraries.tcl]

set input [need_file [need_env INPUT]]
if {[file extension $input] eq ".def"} {
    read_layout_libraries
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
puts "floorplan check of $input"

# Plan values
set aspect_target 1.2
set aspect_tolerance 0.001
set utilization_target [expr {100.0 * [env_or FLOORPLAN_UTILIZATION 0.52]}]
set utilization_tolerance 0.5
set pin_halo 1.08
set side_halo 0.54
set column_height_limit 185.0
set flush_tolerance 0.048
set scan_chains 16
set synchronizer_flops [env_or SYNCHRONIZER_FLOPS 8]
set top_signal_level 7
set facing [env_or FLOORPLAN_FACING pairs]
set expected_channels [expr {$facing eq "pairs" ? $sram_count / 2 : $sram_count}]

# Read the core of the slot that the level keeps, the extent of that layout's rows
set slot_def [env_or FLOORPLAN_SLOT_DEF ""]
set slot_core ""
if {$slot_def ne ""} {
    set stream [open [need_file $slot_def]]
    set slot_text [read $stream]
    close $stream
    regexp {UNITS DISTANCE MICRONS (\d+) ;} $slot_text -> slot_units
    foreach {line x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $slot_text] {
        set box [list [expr {double($x) / $slot_units}] [expr {double($y) / $slot_units}] \
            [expr {double($x + $count * $step) / $slot_units}] [expr {$y / double($slot_units) + 0.27}]]
        if {$slot_core eq ""} {
            set slot_core $box
        }
        set slot_core [list [expr {min([lindex $slot_core 0], [lindex $box 0])}] [expr {min([lindex $slot_core 1], [lindex $box 1])}] \
            [expr {max([lindex $slot_core 2], [lindex $box 2])}] [expr {max([lindex $slot_core 3], [lindex $box 3])}]]
    }
    if {$slot_core eq ""} {
        error "no rows in $slot_def"
    }
}

set passed 0
set failed {}
proc item {name ok detail} {
    global passed failed
    if {$ok} {
        puts "pass  $name: $detail"
        incr passed
    } else {
        puts "FAIL  $name: $detail"
        lappend failed $name
    }
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set core [box_microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# Check the outline, which is the die
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set aspect [expr {$die_width / $die_height}]
item outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_tolerance}] [format \
    "die %.3f x %.3f um, %.4f:1 (plan %.1f:1 within %.1f%%), core %.2f x %.2f um at %.3f:1" \
    $die_width $die_height $aspect $aspect_target [expr {100 * $aspect_tolerance}] \
    $core_width $core_height [expr {$core_width / $core_height}]]

# Measure the synthesized netlist, every flop counted as the scan flop that replaces it
proc scan_replacement {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive tag]} {
        return [list SDFHx${drive}_ASAP7_75t_$tag]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
        return [list SDFHx4_ASAP7_75t_$tag INVx3_ASAP7_75t_$tag]
    }
    return [list $master_name]
}

proc read_netlist_cells {path} {
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
    set cells {}
    set module ""
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
            set module $name
            set counts {}
            continue
        }
        if {[regexp {^\s*endmodule} $line]} {
            dict set cells $module $counts
            set module ""
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
            if {$master in $keywords} continue
            dict incr counts $master
        }
    }
    close $stream
    return $cells
}

set synth_netlist [need_file [need_env SYNTH_NETLIST]]
set netlist_cells [read_netlist_cells $synth_netlist]
set db [ord::get_db]
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum a module's cells, descending into the modules that it instantiates
proc module_totals {module} {
    global netlist_cells module_memo db
    if {[info exists module_memo($module)]} {
        return $module_memo($module)
    }
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    set unknown {}
    dict for {master count} [dict get $netlist_cells $module] {
        if {[dict exists $netlist_cells $master]} {
            lassign [module_totals $master] sub_cells sub_area sub_macros sub_macro_area sub_unknown
            incr cells [expr {$count * $sub_cells}]
            incr macros [expr {$count * $sub_macros}]
            set cell_area [expr {$cell_area + $count * $sub_area}]
            set macro_area [expr {$macro_area + $count * $sub_macro_area}]
            lappend unknown {*}$sub_unknown
            continue
        }
        set lef_master [$db findMaster $master]
        if {$lef_master eq "NULL"} {
            lappend unknown $master
            continue
        }
        if {[$lef_master isBlock]} {
            incr macros $count
            set macro_area [expr {$macro_area + $count * [master_area $master]}]
            continue
        }
        incr cells $count
        foreach replacement [scan_replacement $master] {
            set area [master_area $replacement]
            if {$area eq ""} {
                lappend unknown $replacement
                continue
            }
            set cell_area [expr {$cell_area + $count * $area}]
        }
    }
    set module_memo($module) [list $cells $cell_area $macros $macro_area [lsort -unique $unknown]]
    return $module_memo($module)
}

if {![dict exists $netlist_cells $design_top]} {
    item utilization 0 "no module $design_top in $synth_netlist"
} else {
    lassign [module_totals $design_top] netlist_count cell_area macro_count macro_area unknown
    set used_area $cell_area
    set note ""
    if {[env_or FLOORPLAN_CELL_AREA ""] ne ""} {
        set used_area $::env(FLOORPLAN_CELL_AREA)
        set note [format ", outline held to %.1f um2 by FLOORPLAN_CELL_AREA" $used_area]
    }
    set utilization [expr {100.0 * ($used_area + $macro_area) / ($core_width * $core_height)}]
    set ok [expr {[llength $unknown] == 0 && $macro_count == $sram_count && $netlist_count > 0
        && abs($utilization - $utilization_target) <= $utilization_tolerance}]
    set detail [format "%.2f%% (plan %.0f%% within %.1f point): %d cells of %.1f um2 with scan flops%s, %d macros of %.1f um2, core %.1f um2" \
        $utilization $utilization_target $utilization_tolerance $netlist_count $cell_area $note $macro_count $macro_area \
        [expr {$core_width * $core_height}]]

    # A level in an earlier layout's slot keeps that core, and its utilization is only reported
    if {$slot_core ne ""} {
        set ok [expr {[llength $unknown] == 0 && $macro_count == $sram_count && $netlist_count > 0
            && abs($core_left - [lindex $slot_core 0]) < 1e-3 && abs($core_bottom - [lindex $slot_core 1]) < 1e-3
            && abs($core_right - [lindex $slot_core 2]) < 1e-3 && abs($core_top - [lindex $slot_core 3]) < 1e-3}]
        set detail [format "%.2f%% in the slot's core of %.2f x %.2f um from %s: %d cells of %.1f um2 with scan flops, %d macros of %.1f um2" \
            $utilization [expr {[lindex $slot_core 2] - [lindex $slot_core 0]}] [expr {[lindex $slot_core 3] - [lindex $slot_core 1]}] \
            $slot_def $netlist_count $cell_area $macro_count $macro_area]
    }
    if {[llength $unknown]} {
        append detail ", masters without a LEF view: [lrange $unknown 0 9]"
    }

    # Report the spare cells beside it, since they come after the outline is fixed
    set spare_count 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        incr spare_count
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    if {$spare_count} {
        append detail [format ", %d spare cells of %.1f um2 (%.2f points) not counted" $spare_count $spare_area \
            [expr {100.0 * $spare_area / ($core_width * $core_height)}]]
    }
    item utilization $ok $detail
}

# Find the macros, their subcarriers and pin edges
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc pin_edge {macro} {
    set box [box_microns [$macro getBBox]]
    lassign $box x0 y0 x1 y1
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
        if {abs($px0 - $x0) < 1e-3} {
            incr west
        } elseif {abs($px1 - $x1) < 1e-3} {
            incr east
        } else {
            return other
        }
    }
    if {$west && !$east} {
        return west
    }
    if {$east && !$west} {
        return east
    }
    return other
}
set macro_info {}
foreach macro $macros {
    if {![regexp {(?:subcarrier|sram_pair)\D*(\d+)} [$macro getName] -> index]} {
        set index -1
    }
    dict set macro_info $macro [list $index [$macro getOrient] [pin_edge $macro] [box_microns [$macro getBBox]]]
}

# Check the halos and keep-outs
# The rows stop the pin halo short of each macro's east and west edges and the side halo short of its north and south
# edges. Placement adds one soft blockage in the middle of each channel.
set halo_problems {}
set halo_cells 0
set halo_rows 0
foreach macro $macros {
    lassign [dict get $macro_info $macro] index orientation edge box
    lassign $box x0 y0 x1 y1
    set west_halo [expr {$edge eq "west" ? $pin_halo : $side_halo}]
    set east_halo [expr {$edge eq "east" ? $pin_halo : $side_halo}]
    set keep_out [list [expr {$x0 - $west_halo}] [expr {$y0 - $side_halo}] [expr {$x1 + $east_halo}] [expr {$y1 + $side_halo}]]
    set row_keep_out [list [expr {$x0 - $pin_halo}] [expr {$y0 - $side_halo}] [expr {$x1 + $pin_halo}] [expr {$y1 + $side_halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        if {[overlaps $keep_out [box_microns [$inst getBBox]]]} {
            incr halo_cells
            if {[llength $halo_problems] < 5} {
                lappend halo_problems "[$inst getName] in the halo of [$macro getName]"
            }
        }
    }
    foreach row [$block getRows] {
        if {[overlaps $row_keep_out [box_microns [$row getBBox]]]} {
            incr halo_rows
            if {[llength $halo_problems] < 5} {
                lappend halo_problems "row [$row getName] in the halo of [$macro getName]"
            }
        }
    }
}
set channel_blockages 0
set channels 0
foreach east_macro $macros {
    lassign [dict get $macro_info $east_macro] east_index east_orientation east_edge east_box
    if {$east_edge ne "west"} continue

    # Close the channel with the nearest macro to the west, or with the core's edge when every pin edge faces west
    set west_macro ""
    foreach other $macros {
        set other_box [lindex [dict get $macro_info $other] 3]
        if {abs([lindex $other_box 1] - [lindex $east_box 1]) > 1e-3 || [lindex $other_box 2] > [lindex $east_box 0]} continue
        if {$west_macro eq "" || [lindex $other_box 2] > [lindex [dict get $macro_info $west_macro] 3 2]} {
            set west_macro $other
        }
    }
    if {$west_macro ne ""} {
        lassign [dict get $macro_info $west_macro] west_index west_orientation west_edge west_box
        if {$west_edge ne "east" && $facing eq "pairs"} continue
        set open_from [expr {[lindex $west_box 2] + $pin_halo}]
    } elseif {$facing eq "west"} {
        set open_from $core_left
    } else {
        continue
    }
    incr channels
    set open_to [expr {[lindex $east_box 0] - $pin_halo}]
    set found 0
    foreach blockage [$block getBlockages] {
        lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
        if {[$blockage isSoft] && $bx0 >= $open_from - 1e-6 && $bx1 <= $open_to + 1e-6 && $bx1 > $bx0
            && abs($by0 - [lindex $east_box 1]) < 1e-3 && abs($by1 - [lindex $east_box 3]) < 1e-3} {
            incr found
        }
    }
    if {$found == 1} {
        incr channel_blockages
    } elseif {[llength $halo_problems] < 5} {
        lappend halo_problems "$found soft blockages in the channel west of [$east_macro getName]"
    }
}
set ok [expr {$halo_cells == 0 && $halo_rows == 0 && $channels == $expected_channels && $channel_blockages == $expected_channels
    && [llength $macros] > 0}]
item halo $ok [format "pin edge %.2f um, other edges %.2f um: %d cells and %d rows inside, soft blockages in %d of %d channels (%d in the plan)%s" \
    $pin_halo $side_halo $halo_cells $halo_rows $channel_blockages $channels $expected_channels \
    [expr {[llength $halo_problems] ? " ([join $halo_problems {; }])" : ""}]]

# Check the sides and order of the pins
proc port_side {name} {
    if {[string match in_* $name]} {
        return west
    }
    if {[string match out_* $name]} {
        return east
    }
    if {[string match s_axi_* $name] || $name eq "cfg_clk_out"} {
        return north
    }
    if {$name in {core_clk core_rst_n cfg_rst_n} || [string match scan_* $name]} {
        return south
    }
    return ""
}
proc pin_place {bterm} {
    global die_left die_bottom die_right die_top
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            lassign [box_microns $box] x0 y0 x1 y1
            set layer [$box getTechLayer]
            set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {abs($x0 - $die_left) < 1e-3} {
                return [list west $x $y $level]
            }
            if {abs($x1 - $die_right) < 1e-3} {
                return [list east $x $y $level]
            }
            if {abs($y0 - $die_bottom) < 1e-3} {
                return [list south $x $y $level]
            }
            if {abs($y1 - $die_top) < 1e-3} {
                return [list north $x $y $level]
            }
            return [list inside $x $y $level]
        }
    }
    return [list none 0 0 0]
}
set side_counts {west 0 east 0 north 0 south 0}
set pin_problems {}
set pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set want [port_side $name]
    set place [pin_place $bterm]
    dict set pins $name $place
    set side [lindex $place 0]
    if {$want eq ""} {
        lappend pin_problems "$name has no side in the plan"
    } elseif {$side ne $want} {
        lappend pin_problems "$name on the $side edge, not $want"
    } else {
        dict incr side_counts $side
    }
}

# Samples in bit order from the south, and lanes in order from the south, each lane's bits in order
proc pin_y {name} {
    global pins
    return [lindex [dict get $pins $name] 2]
}
set last ""
for {set bit 0} {[dict exists $pins "in_data\[$bit\]"]} {incr bit} {
    set y [pin_y "in_data\[$bit\]"]
    if {$last ne "" && $y <= $last} {
        lappend pin_problems "in_data\[$bit\] is not north of in_data\[[expr {$bit - 1}]\]"
    }
    set last $y
}
set lane_count 0
while {[dict exists $pins "out_valid\[$lane_count\]"]} {
    incr lane_count
}
set lane_bits [expr {$lane_count ? 512 / $lane_count : 0}]
set last ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set names {}
    for {set bit [expr {$lane * $lane_bits}]} {$bit < ($lane + 1) * $lane_bits} {incr bit} {
        lappend names "out_data\[$bit\]"
    }
    set lane_low ""
    set lane_high ""
    foreach name [concat $names [list "out_valid\[$lane\]" "out_sob\[$lane\]"]] {
        if {![dict exists $pins $name]} {
            lappend pin_problems "no port $name"
            continue
        }
        set y [pin_y $name]
        set lane_low [expr {$lane_low eq "" ? $y : min($lane_low, $y)}]
        set lane_high [expr {$lane_high eq "" ? $y : max($lane_high, $y)}]
    }
    set previous ""
    foreach name $names {
        if {![dict exists $pins $name]} continue
        if {$previous ne "" && [pin_y $name] <= [pin_y $previous]} {
            lappend pin_problems "$name is not north of $previous"
            break
        }
        set previous $name
    }
    if {$last ne "" && $lane_low ne "" && $lane_low <= $last} {
        lappend pin_problems "lane $lane is not north of lane [expr {$lane - 1}]"
    }
    set last $lane_high
}

# The south group stands at the centre of the core
set south_sum 0.0
set south_count 0
dict for {name place} $pins {
    if {[lindex $place 0] eq "south"} {
        set south_sum [expr {$south_sum + [lindex $place 1]}]
        incr south_count
    }
}
set centre [expr {($core_left + $core_right) / 2}]
set south_centre [expr {$south_count ? $south_sum / $south_count : 0}]
if {!$south_count || abs($south_centre - $centre) > 0.05 * $core_width} {
    lappend pin_problems [format "south pins centred at %.1f um, core centre %.1f um" $south_centre $centre]
}
set ok [expr {[llength $pin_problems] == 0 && [dict size $pins] > 0 && $lane_count == 8}]
item pins $ok [format "west %d, east %d (%d lanes), north %d, south %d centred at %.1f um (core centre %.1f)%s" \
    [dict get $side_counts west] [dict get $side_counts east] $lane_count [dict get $side_counts north] \
    [dict get $side_counts south] $south_centre $centre \
    [expr {[llength $pin_problems] ? ", problems ([llength $pin_problems]): [join [lrange $pin_problems 0 4] {; }]" : ""}]]

# Check the macro arrangement
# Pairs hold macros 2i (MY, pins east) and 2i+1 (R0, pins west) side by side, pin edges facing across a channel. With
# every pin edge facing west, the macros stand R0 in order from the west, each with its channel west of it.
set macro_problems {}
if {[llength $macros] != $sram_count} {
    lappend macro_problems "[llength $macros] macros, not $sram_count"
}
set by_index {}
dict for {macro info} $macro_info {
    dict set by_index [lindex $info 0] $macro
}
if {$facing eq "west"} {
    set previous_east ""
    for {set index 0} {$index < $sram_count} {incr index} {
        if {![dict exists $by_index $index]} {
            lappend macro_problems "no macro $index"
            continue
        }
        lassign [dict get $macro_info [dict get $by_index $index]] - orientation edge box
        if {$orientation ne "R0" || $edge ne "west"} {
            lappend macro_problems "macro $index stands $orientation with its pins $edge, not R0 with its pins west"
        }
        if {$previous_east ne "" && [lindex $box 0] <= $previous_east} {
            lappend macro_problems "macro $index is not east of macro [expr {$index - 1}]"
        }
        set previous_east [lindex $box 2]
    }
}
for {set pair 0} {$facing eq "pairs" && $pair < $sram_count / 2} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    if {![dict exists $by_index $even] || ![dict exists $by_index $odd]} {
        lappend macro_problems "no macro $even or $odd"
        continue
    }
    lassign [dict get $macro_info [dict get $by_index $even]] - west_orientation west_edge west_box
    lassign [dict get $macro_info [dict get $by_index $odd]] - east_orientation east_edge east_box
    if {$west_orientation ne "MY" || $east_orientation ne "R0"} {
        lappend macro_problems "macros $even and $odd stand $west_orientation and $east_orientation, not MY and R0"
    }
    if {$west_edge ne "east" || $east_edge ne "west"} {
        lappend macro_problems "pin edges of macros $even and $odd face $west_edge and $east_edge"
    }
    if {abs([lindex $west_box 1] - [lindex $east_box 1]) > 1e-3 || [lindex $east_box 0] <= [lindex $west_box 2]} {
        lappend macro_problems "macro $odd is not east of macro $even in the same row"
    }
    foreach other $macros {
        set other_box [lindex [dict get $macro_info $other] 3]
        if {[lindex $other_box 0] >= [lindex $west_box 2] && [lindex $other_box 2] <= [lindex $east_box 0]
            && [overlaps [list [lindex $west_box 2] [lindex $west_box 1] [lindex $east_box 0] [lindex $west_box 3]] $other_box]} {
            lappend macro_problems "[$other getName] stands in the channel of macros $even and $odd"
        }
    }
}
set tops {}
set bottoms {}
set east_end ""
dict for {macro info} $macro_info {
    lassign [lindex $info 3] x0 y0 x1 y1
    lappend tops $y1
    lappend bottoms $y0
    set east_end [expr {$east_end eq "" ? $x1 : max($east_end, $x1)}]
}
if {$core_height < $column_height_limit} {
    set arrangement row
    foreach top $tops {
        if {$core_top - $top > $flush_tolerance || $top > $core_top + 1e-6} {
            lappend macro_problems [format "a macro top at %.3f um, core top %.3f um" $top $core_top]
            break
        }
    }
} else {
    set arrangement columns
    set north 0
    set south 0
    foreach top $tops bottom $bottoms {
        if {abs($core_top - $top) <= $flush_tolerance} {
            incr north
        }
        if {abs($bottom - $core_bottom) <= $flush_tolerance} {
            incr south
        }
    }
    if {$north != 4 || $south != 4} {
        lappend macro_problems "$north macros flush north and $south south, not 4 and 4"
    }
}
if {$east_end eq "" || $core_right - $east_end > $flush_tolerance || $east_end > $core_right + 1e-6} {
    lappend macro_problems "the macros end [expr {$east_end eq "" ? "nowhere" : [format "%.3f um short of" [expr {$core_right - $east_end}]]}] the east core edge"
}
item macros [expr {[llength $macro_problems] == 0}] [format "%d macros in the %s arrangement (core height %.2f um), %s, flush within %.3f um%s" \
    [llength $macros] $arrangement $core_height \
    [expr {$facing eq "pairs" ? "face-to-face pairs MY then R0" : "every pin edge facing west (R0)"}] $flush_tolerance \
    [expr {[llength $macro_problems] ? ", problems: [join [lrange $macro_problems 0 4] {; }]" : ""}]]

# Trace a net back through buffers and inverters to what drives it
# With through_latches, a latch is passed from its Q to its D too, and each one passed is kept in passed_latches.
proc net_source {net {through_latches 0}} {
    global passed_latches
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list undriven "" $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list undriven "" $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^TIELO} $master]} {
            return [list constant [expr {$inverted ? 1 : 0}] $inverted]
        }
        if {[regexp {^TIEHI} $master]} {
            return [list constant [expr {$inverted ? 0 : 1}] $inverted]
        }
        if {[regexp {^(BUF|HB)} $master] || [regexp {^(CK)?INV} $master]} {
            if {[regexp {^(CK)?INV} $master]} {
                set inverted [expr {!$inverted}]
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {$through_latches && [regexp {^(DLL|DHL)x} $master]} {
            lappend passed_latches $inst
            set net [[$inst findITerm D] getNet]
            continue
        }
        return [list cell $inst $inverted]
    }
    return [list deep "" $inverted]
}

# Check the scan flops and chains
# The chains are stitched after the first global placement. Set SCAN_STITCHED to 0 for a database from before that.
set stitched_expected [env_or SCAN_STITCHED 1]
# A latch is allowed only as a lockup latch on a chain. Spare flops (spare_*) stay off the chains and are only counted.
set scan_flops {}
set synchronizers {}
set latches {}
set plain {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
            lappend spare_flops $inst
        }
    } elseif {[regexp {^SDF[HL]x\d+_ASAP7} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^DFFASRHQNx1_ASAP7} $master] && [regexp {_(sync|sample)[./]} [$inst getName]]} {
        lappend synchronizers $inst
    } elseif {[regexp {^(DHL|DLL)x} $master]} {
        lappend latches $inst
    } elseif {[regexp {^(DFF|ASYNC_DFF|SDF)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
set scan_problems {}
if {[llength $synchronizers] != $synchronizer_flops} {
    lappend scan_problems "[llength $synchronizers] reset synchronizer flops, not $synchronizer_flops"
}
if {[llength $plain]} {
    lappend scan_problems "[llength $plain] flops or latches without scan: [lrange $plain 0 4]"
}
if {![llength $scan_flops]} {
    lappend scan_problems "no scan flops"
}
set enable_problems 0
set si_kinds {}
set lockup_latches {}
set previous_flop {}
set chain_heads {}
foreach flop $scan_flops {
    lassign [net_source [[$flop findITerm SE] getNet]] kind source inverted
    if {$kind ne "port" || $source ne "scan_en" || $inverted} {
        incr enable_problems
        if {$enable_problems <= 3} {
            lappend scan_problems "SE of [$flop getName] comes from $kind $source"
        }
    }
    set passed_latches {}
    lassign [net_source [[$flop findITerm SI] getNet] 1] kind source inverted
    foreach latch $passed_latches {
        dict set lockup_latches [$latch getName] 1
    }
    dict incr si_kinds $kind
    if {$kind eq "cell" && [regexp {^SDF} [[$source getMaster] getName]]} {
        dict set previous_flop [$flop getName] [$source getName]
    } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
        dict set chain_heads [$flop getName] $chain
    }
}
set tied [expr {[dict exists $si_kinds constant] ? [dict get $si_kinds constant] : 0}]
set flop_count [llength $scan_flops]
set chain_detail ""
if {$tied == $flop_count && $flop_count > 0} {
    if {$stitched_expected} {
        lappend scan_problems "the scan chains are not stitched yet: SI of all $flop_count scan flops is tied to a constant"
    } else {
        set chain_detail ", chains not stitched yet (SCAN_STITCHED=0, before stitching), SI of all $flop_count scan flops tied to a constant, chains not checked"
    }
} elseif {!$stitched_expected} {
    lappend scan_problems "SCAN_STITCHED=0 but the SI of [expr {$flop_count - $tied}] of $flop_count scan flops is not tied (SI sources: $si_kinds)"
} else {
    # Walk each chain back from its scan_out port to its scan_in port
    set lengths {}
    set on_chain {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            lappend scan_problems "no port scan_out\[$chain\]"
            continue
        }
        set passed_latches {}
        lassign [net_source [$port getNet] 1] kind flop inverted
        foreach latch $passed_latches {
            dict set lockup_latches [$latch getName] 1
        }
        if {$kind ne "cell" || ![regexp {^SDF} [[$flop getMaster] getName]]} {
            lappend scan_problems "scan_out\[$chain\] is driven by $kind, not a scan flop"
            continue
        }
        set name [$flop getName]
        set length 0
        while {1} {
            if {[dict exists $on_chain $name]} {
                lappend scan_problems "$name is on chain [dict get $on_chain $name] and chain $chain"
                break
            }
            dict set on_chain $name $chain
            incr length
            if {[dict exists $chain_heads $name]} {
                if {[dict get $chain_heads $name] != $chain} {
                    lappend scan_problems "chain $chain starts at scan_in\[[dict get $chain_heads $name]\]"
                }
                break
            }
            if {![dict exists $previous_flop $name]} {
                lappend scan_problems "chain $chain breaks at the SI of $name"
                break
            }
            set name [dict get $previous_flop $name]
        }
        lappend lengths $length
    }
    if {[dict size $on_chain] != $flop_count} {
        lappend scan_problems "[expr {$flop_count - [dict size $on_chain]}] scan flops on no chain"
    }
    if {[llength $lengths] == $scan_chains} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$longest - $shortest > 1} {
            lappend scan_problems "chains from $shortest to $longest flops long"
        }
        set chain_detail ", $scan_chains chains of $shortest to $longest flops"
    }
}
set stray_latches [lmap latch $latches {expr {[dict exists $lockup_latches [$latch getName]] ? [continue] : [$latch getName]}}]
if {[llength $stray_latches]} {
    lappend scan_problems "[llength $stray_latches] latches on no scan path: [lrange $stray_latches 0 4]"
}
if {[dict size $lockup_latches]} {
    append chain_detail ", [dict size $lockup_latches] lockup latches"
}
if {[llength $spare_flops]} {
    append chain_detail ", [llength $spare_flops] spare flops (spare_*) left off the chains as spares"
}
item scan [expr {[llength $scan_problems] == 0}] [format "%d scan flops with SE from scan_en, %d reset synchronizer flops without scan%s%s" \
    $flop_count [llength $synchronizers] $chain_detail \
    [expr {[llength $scan_problems] ? ", problems: [join [lrange $scan_problems 0 4] {; }]" : ""}]]

# Check the routing layers: the flow's settings, the pins and the supply grid
proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        return -1
    }
    return [$layer getRoutingLevel]
}
set layer_problems {}
set settings 0
set flow_scripts [lsort [glob -nocomplain [file join $project_root flow *.tcl]]]
foreach script $flow_scripts {
    set stream [open $script]
    set text [read $stream]
    close $stream
    foreach line [split $text \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {\mset_routing_layers\M} $line]} {
            incr settings
            foreach {- kind low high} [regexp -all -inline -- {-(signal|clock)\s+(\w+)-(\w+)} $line] {
                if {[layer_level $low] < 1 || [layer_level $high] < 1 || [layer_level $high] > $top_signal_level} {
                    lappend layer_problems "[file tail $script]: $kind layers $low-$high"
                }
            }
            if {![regexp {\-signal\s+\w+-\w+} $line]} {
                lappend layer_problems "[file tail $script]: cannot read the signal layers of: [string trim $line]"
            }
        }
        foreach {- option layer} [regexp -all -inline -- {-(max_routing_layer|top_routing_layer|max_layer)\s+(\w+)} $line] {
            incr settings
            if {[layer_level $layer] < 1 || [layer_level $layer] > $top_signal_level} {
                lappend layer_problems "[file tail $script]: -$option $layer"
            }
        }
    }
}
if {!$settings} {
    lappend layer_problems "no set_routing_layers in [llength $flow_scripts] flow scripts"
}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set place [pin_place $bterm]
    set level [lindex $place 3]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] < 8} {
                    lappend layer_problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
                incr supply_pins
            }
        }
    } elseif {$level < 1 || $level > $top_signal_level} {
        lappend layer_problems "pin [$bterm getName] on routing level $level"
    }
}
set signal_wires 0
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_signal_level} {
                lappend layer_problems "special wire of signal net [$net getName] on [[$wire getTechLayer] getName]"
            }
        }
    }
    if {[$net getWire] ne "NULL"} {
        incr signal_wires
    }
}
if {$signal_wires} {
    # Routed signal wires are read from the DEF at sign-off; here only their layers' settings are held
    set signal_note ", $signal_wires routed signal nets (their layers are judged at sign-off)"
} else {
    set signal_note ", no signal routes yet"
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        lappend layer_problems "no supply straps on $layer"
    }
}
if {!$supply_pins} {
    lappend layer_problems "no supply pins"
}
item layers [expr {[llength $layer_problems] == 0}] [format "%d routing settings in the flow scripts, signals up to M%d, supply straps on %s, %d supply pin shapes%s%s" \
    $settings $top_signal_level [join [lsort [dict keys $supply_layers]] ,] $supply_pins $signal_note \
    [expr {[llength $layer_problems] ? ", problems: [join [lrange $layer_problems 0 4] {; }]" : ""}]]

set total [expr {$passed + [llength $failed]}]
if {[llength $failed]} {
    puts "floorplan check: FAIL, $passed of $total items pass, failing: [join $failed {, }]"
    exit 1
}
puts "floorplan check: pass, $passed of $total items"
exit 0
