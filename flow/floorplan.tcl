# Floorplan of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read libraries, netlist and functional constraints
read_layout_libraries
read_timing_libraries SS
read_verilog [need_file [need_env NETLIST]]
link_design $design_top
read_sdc [need_file [need_env SDC_FUNC]]

set db [ord::get_db]
set block [ord::get_db_block]

# Measure the standard cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set swapped_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    if {[scan_twin [$master getName]] ne ""} {
        incr swapped_flops
    }
    set cell_area [expr {$cell_area + [scan_area $master]}]
}
set measured_cell_area $cell_area

# Keep the outline of the first synthesis when its cell area is given
if {[env_or FLOORPLAN_CELL_AREA ""] ne ""} {
    set cell_area $::env(FLOORPLAN_CELL_AREA)
}
puts [format "cell area %.1f um2 measured (%d flops as scan flops), %.1f um2 used for the outline, macros %.1f um2" \
    $measured_cell_area $swapped_flops $cell_area $macro_area]

set macros [macro_instances]
if {[llength $macros] != $sram_count} {
    error "expected $sram_count SRAM macros, found [llength $macros]"
}

# Read the macro's pin edge from its LEF
set sram_master [[lindex $macros 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set sram_pins 0
set sram_inputs 0
set pins_on_left 0
set pin_offset_y ""
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr sram_pins
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr sram_inputs
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
        incr pins_on_left
    }
    if {$pin_offset_y eq ""} {
        set pin_offset_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set pin_offset_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
if {$pins_on_left != $sram_pins} {
    error "the arrangement needs every SRAM pin on the left edge; $pins_on_left of $sram_pins are"
}
puts [format "SRAM %.2f x %.2f um, %d signal pins on the left edge, one every %.3f um" \
    $sram_width $sram_height $sram_pins [expr {$sram_height / $sram_pins}]]

proc layer_pitch {name} {
    return [microns [[[ord::get_db_tech] findLayer $name] getPitch]]
}

# Size the halo on the pin edge from the pin density
# Each pin leaves on its own M4 track into the channel, over the cells, so the halo needs only room for the via stacks
# that take the wires down to their cells (1.08 um, 20 sites). Pins denser than every other M4 track would have to
# change layer in the halo, one M3 track each.
set crowded_pins [expr {max(0, $sram_pins - int($sram_height / (2 * [layer_pitch M4])))}]
set pin_halo [expr {1.08 + $crowded_pins * [layer_pitch M3]}]
set side_halo 0.54

# Space the backs of neighbouring pairs by the widest spacing that the macro's obstructions ask
# The pin edges snap to M5 tracks, so two backs can't abut exactly. The router takes the obstructions as wide metal,
# and M4 beside wide metal needs 0.072 um, more than the 0.040 um that snapping alone left between them.
set back_gap 0.0
foreach box [$sram_master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    set spacing [microns [$layer getSpacing [$sram_master getWidth] [$sram_master getHeight]]]
    set back_gap [expr {max($back_gap, $spacing)}]
}

# Keep strips of rows beside a macro at least 14 um wide, because shorter rows there get no taps
set tap_row_min 14.0

# Leave room beside each pin edge for about five hold buffers an SRAM input
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set hold_area [expr {5 * $sram_inputs * [microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]

# Order the macros by subcarrier
proc subcarrier_index {name} {
    if {[regexp {subcarrier\D*(\d+)} $name -> index]} {
        return $index
    }
    if {[regexp {(\d+)\D*$} [regsub {(u_sram|u_macro).*$} $name ""] -> index]} {
        return $index
    }
    error "cannot read a subcarrier number from $name"
}
set macros [lsort -command {apply {{a b} {
    expr {[subcarrier_index [$a getName]] - [subcarrier_index [$b getName]]}
}}} $macros]

# Keep a channel's rows at least this wide
# A compact outline may take narrower channels, whose rows still get a tap cell at each end, so that every cell
# stays well within reach of a tap.
set channel_row_min [env_or FLOORPLAN_CHANNEL_ROW_MIN $tap_row_min]

# Size a channel between facing pin edges for the cells of the subcarriers whose macros line it
# Two sites are added to the rows because they start and end on sites.
proc channel_width {macros_beside} {
    global sram_height utilization hold_area pin_halo channel_row_min
    set area 0.0
    foreach macro $macros_beside {
        set area [expr {$area + [subcarrier_cell_area $macro] + $hold_area}]
    }
    set height $sram_height
    set rows [expr {max($channel_row_min + 2 * 0.054, $area / ($height * $utilization))}]
    puts [format "  channel beside %s: %.1f um2 of cells and hold buffers, %.2f um of rows" \
        [join [lmap macro $macros_beside {$macro getName}] ", "] $area $rows]
    return [expr {ceil((2 * $pin_halo + $rows) / 0.054) * 0.054}]
}

# Size the core at the starting utilization (52%, or the compact outline's 65%) and 1.2:1, in steps of 2.16 um
# 2.16 um is the common step of the rows (0.27), the sites (0.054), M1 to M3 (0.036) and M4 and M5 (0.048), so the core
# edges and the macros flush with them all fall on every grid.
set utilization [env_or FLOORPLAN_UTILIZATION 0.52]
set aspect 1.2
set grid_step 2.16
set core_margin $grid_step
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $grid_step) * $grid_step}]
set core_width [expr {round($core_area / $core_height / $grid_step) * $grid_step}]

# Take the die, the core and the signal pins of an earlier final layout, for a level that drops into its slot
# The core is the extent of that layout's rows. The utilization is then what the netlist gives.
set slot_def [env_or FLOORPLAN_SLOT_DEF ""]
if {$slot_def ne ""} {
    set stream [open [need_file $slot_def]]
    set slot_text [read $stream]
    close $stream
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $slot_text -> slot_units]
        || ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $slot_text -> die_x0 die_y0 die_x1 die_y1]} {
        error "no units or die area in $slot_def"
    }
    set slot_rows [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $slot_text]
    if {![llength $slot_rows]} {
        error "no rows in $slot_def"
    }
    set row_dbu [expr {round(0.27 * $slot_units)}]
    set slot_core {}
    foreach {line x y count step} $slot_rows {
        set box [list $x $y [expr {$x + $count * $step}] [expr {$y + $row_dbu}]]
        if {$slot_core eq ""} {
            set slot_core $box
        } else {
            set slot_core [list [expr {min([lindex $slot_core 0], $x)}] [expr {min([lindex $slot_core 1], $y)}] \
                [expr {max([lindex $slot_core 2], [lindex $box 2])}] [expr {max([lindex $slot_core 3], [lindex $box 3])}]]
        }
    }
    lassign [lmap value $slot_core {expr {double($value) / $slot_units}}] core_margin core_bottom_slot core_right_slot core_top_slot
    if {abs($core_margin - $core_bottom_slot) > 1e-6} {
        error "the core of $slot_def has margins of $core_margin and $core_bottom_slot um"
    }
    set core_width [expr {$core_right_slot - $core_margin}]
    set core_height [expr {$core_top_slot - $core_bottom_slot}]
    puts [format "slot of %s: die %.3f x %.3f um, core %.2f x %.2f um from (%.2f, %.2f)" $slot_def \
        [expr {double($die_x1 - $die_x0) / $slot_units}] [expr {double($die_y1 - $die_y0) / $slot_units}] \
        $core_width $core_height $core_margin $core_bottom_slot]
}

# Arrange the macros by the core height
# Below 185 um they form one row under the north edge, in face-to-face pairs (MY then R0) from the east edge westward,
# or with every pin edge facing west (R0), each macro with a channel of its own. From 185 um they form four columns
# of two at the east, flush with the north and south edges.
set facing [env_or FLOORPLAN_FACING pairs]
if {$facing ni {pairs west}} {
    error "FLOORPLAN_FACING must be pairs or west, not \"$facing\""
}
if {$facing eq "pairs"} {
    set channel_count [expr {$sram_count / 2}]
    set channel_macros {}
    for {set pair 0} {$pair < $channel_count} {incr pair} {
        lappend channel_macros [lrange $macros [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    }
    set back_gaps [expr {$channel_count - 1}]
} else {
    set channel_count $sram_count
    set channel_macros [lmap macro $macros {list $macro}]
    set back_gaps 0
}
if {$core_height < 185.0} {
    set arrangement row
    set channel 0.0
    foreach beside $channel_macros {
        set channel [expr {max($channel, [channel_width $beside])}]
    }

    # Widen the core where the row would not fit, keeping the height, with a track a macro for snapping
    set row_width [expr {$sram_count * $sram_width + $channel_count * $channel + $back_gaps * $back_gap \
        + $sram_count * [layer_pitch M5]}]
    if {$slot_def ne "" && $row_width > $core_width} {
        error [format "the macro row of %.2f um does not fit the slot's core of %.2f um" $row_width $core_width]
    }
    if {$row_width > $core_width} {
        puts [format "core widened from %.2f um to hold the macro row of %.2f um" $core_width $row_width]
        set core_width [expr {ceil($row_width / $grid_step) * $grid_step}]
    }
} else {
    if {$sram_count != 8 || $facing ne "pairs"} {
        error "the column arrangement takes eight macros in pairs"
    }
    set arrangement columns
    set channel [expr {max([channel_width [lrange $macros 0 3]], [channel_width [lrange $macros 4 7]])}]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Size the die at 1.2:1 around the core
# The outline that the specification fixes is the die. The core keeps its west and south margins of one grid step, so
# it stays on every grid, and the east and north margins take up the difference, each at least half a step. The die
# height is a whole number of rows, so the width, 1.2 times it, falls on the site grid too.
set site_name asap7sc7p5t
set row_height ""
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        set row_height [microns [$site getHeight]]
    }
}
if {$row_height eq ""} {
    error "no site $site_name in the libraries"
}
set die_margin_min [expr {$grid_step / 2}]
set die_rows [expr {int(ceil(max($core_top + $die_margin_min, ($core_right + $die_margin_min) / $aspect) / $row_height - 1e-6))}]
set die_height [expr {round($die_rows * $row_height * 1000) / 1000.0}]
set die_width [expr {round($aspect * $die_height * 1000) / 1000.0}]
if {$slot_def ne ""} {
    set core_bottom $core_bottom_slot
    set core_top $core_top_slot
    set die_width [expr {double($die_x1 - $die_x0) / $slot_units}]
    set die_height [expr {double($die_y1 - $die_y0) / $slot_units}]
}
puts [format "core %.2f x %.2f um (%.3f:1), utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "die %.3f x %.3f um (%.4f:1), %.1f um2, margins west %.3f, south %.3f, east %.3f, north %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
    $core_left $core_bottom [expr {$die_width - $core_right}] [expr {$die_height - $core_top}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl

proc track_pattern {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "y"} {
        set lines [$grid getGridY]
    } else {
        set lines [$grid getGridX]
    }
    return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

# Snap a coordinate so that an offset from it lands on a track, moving only in the direction given
proc snap_to_track {value offset pattern direction} {
    lassign $pattern origin step
    set steps [expr {($value + $offset - $origin) / $step}]
    if {$direction eq "down"} {
        set steps [expr {floor($steps + 1e-6)}]
    } else {
        set steps [expr {ceil($steps - 1e-6)}]
    }
    return [expr {round(($origin + $steps * $step - $offset) * 1000) / 1000.0}]
}

set m4_rows [track_pattern M4 y]
set m5_columns [track_pattern M5 x]

# Lay out the macros, pin edges on the M5 track grid and M4 pins on M4 tracks
set placements {}
if {$arrangement eq "row"} {
    set row_width [expr {$sram_count * $sram_width + $channel_count * $channel}]
    set spare [expr {$core_width - $row_width}]

    # Give a strip too narrow for tapped rows to the channels, less the gaps between backs and what snapping the
    # macros to tracks may take
    set snapping [expr {$back_gaps * $back_gap + $sram_count * [lindex $m5_columns 1]}]
    set shares [env_or FLOORPLAN_CHANNEL_SHARES ""]
    if {$shares ne ""} {

        # Share the whole spare width between the channels, west to east
        # A compact outline leaves no strip beside the row, and a channel with more logic than its subcarriers' may
        # take a larger share.
        if {[llength $shares] != $channel_count} {
            error "FLOORPLAN_CHANNEL_SHARES needs $channel_count shares, west to east, not \"$shares\""
        }
        set free [expr {$spare - $snapping}]
        set total [tcl::mathop::+ {*}$shares]
        set channels [lmap share $shares {expr {$channel + floor($free * $share / $total / 0.054) * 0.054}}]
    } else {
        if {$spare < $tap_row_min + $side_halo && $spare > $snapping} {
            set channel [expr {$channel + floor(($spare - $snapping) / $channel_count / 0.054) * 0.054}]
        }
        set channels [lrepeat $channel_count $channel]
    }
    set y [snap_to_track [expr {$core_top - $sram_height}] $pin_offset_y $m4_rows down]
    set east $core_right
    for {set index [expr {$channel_count - 1}]} {$index >= 0} {incr index -1} {
        set channel [lindex $channels $index]
        set x_r0 [snap_to_track [expr {$east - $sram_width}] $pin_offset_x $m5_columns down]
        if {$facing eq "pairs"} {
            set x_my [snap_to_track [expr {$x_r0 - $channel - $sram_width}] [expr {$sram_width - $pin_offset_x}] $m5_columns down]
            lappend placements [lindex $macros [expr {2 * $index + 1}]] $x_r0 $y R0
            lappend placements [lindex $macros [expr {2 * $index}]] $x_my $y MY
            set east [expr {$x_my - $back_gap}]
        } else {

            # Leave the channel west of the pin edge, and let the next macro's back close it
            lappend placements [lindex $macros $index] $x_r0 $y R0
            set east [expr {$x_r0 - $channel}]
        }
    }
} else {
    set y_north [snap_to_track [expr {$core_top - $sram_height}] $pin_offset_y $m4_rows down]
    set y_south [snap_to_track $core_bottom $pin_offset_y $m4_rows up]
    set east $core_right
    foreach {first_south} {4 0} {
        set x_r0 [snap_to_track [expr {$east - $sram_width}] $pin_offset_x $m5_columns down]
        set x_my [snap_to_track [expr {$x_r0 - $channel - $sram_width}] [expr {$sram_width - $pin_offset_x}] $m5_columns down]
        lappend placements [lindex $macros $first_south] $x_my $y_south MY
        lappend placements [lindex $macros [expr {$first_south + 1}]] $x_r0 $y_south R0
        lappend placements [lindex $macros [expr {$first_south + 2}]] $x_my $y_north MY
        lappend placements [lindex $macros [expr {$first_south + 3}]] $x_r0 $y_north R0
        set east [expr {$x_my - $back_gap}]
    }
    set channels [list $channel $channel]
}
puts [format "macros in %s arrangement, channels %s um wide west to east, backs %.3f um apart or more, pin halo %.2f um,\
 hold buffer room %.1f um2 a macro" $arrangement [join [lmap width $channels {format %.3f $width}] ", "] $back_gap \
    $pin_halo $hold_area]

# Place the macros
foreach {macro x y orientation} $placements {
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
    puts [format "  %-40s %8.3f %8.3f %s" [$macro getName] $x $y $orientation]
}

# Cut the rows around the macros and insert tap and end cells
# The pin edges face east or west, so the horizontal halo is the pin halo. The gap between neighbouring backs gets
# no rows.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $pin_halo -halo_width_y $side_halo \
    -row_min_width [expr {min($tap_row_min, $channel_row_min)}]

# Check that every channel, west of each pin edge that faces west, kept its rows
set facing_west [llength [lsearch -all [lmap {macro x y orientation} $placements {set orientation}] R0]]
set kept [llength [macro_channels]]
if {$kept != $facing_west} {
    error "only $kept of the $facing_west channels west of a pin edge have rows"
}

# Find the stretch of a core edge that no macro stands beside
proc free_stretch {side} {
    global core_left core_right core_bottom core_top tap_row_min pin_halo
    if {$side in {west east}} {
        set low $core_bottom
        set high $core_top
    } else {
        set low $core_left
        set high $core_right
    }
    set blocked {}
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
        switch $side {
            west { set near [expr {$x0 - $core_left < $tap_row_min}]; set span [list $y0 $y1] }
            east { set near [expr {$core_right - $x1 < $tap_row_min}]; set span [list $y0 $y1] }
            north { set near [expr {$core_top - $y1 < $tap_row_min}]; set span [list $x0 $x1] }
            south { set near [expr {$y0 - $core_bottom < $tap_row_min}]; set span [list $x0 $x1] }
        }
        if {$near} {
            lappend blocked [list [expr {[lindex $span 0] - $pin_halo}] [expr {[lindex $span 1] + $pin_halo}]]
        }
    }
    set best [list $low $low]
    set start $low
    foreach span [lsort -real -index 0 $blocked] {
        lassign $span from to
        if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
            set best [list $start $from]
        }
        set start [expr {max($start, $to)}]
    }
    if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $start $high]
    }
    return $best
}

# Place ports in order along one edge, spread from one end to the other, alternating layers
proc place_pin_line {ports side layers from to} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} {
        error "no ports for the $side edge"
    }
    set pitch [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + ($index + 0.5) * $pitch}]
        if {$side in {west east}} {
            set along [snap_to_track $along 0 [track_pattern $layer y] down]
            set x [expr {$side eq "west" ? 0.0 : $die_width}]
            set location [list $x $along]
        } else {
            set along [snap_to_track $along 0 [track_pattern $layer x] down]
            set y [expr {$side eq "south" ? 0.0 : $die_height}]
            set location [list $along $y]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
            lappend found [list $bit [$bterm getName]]
        }
    }
    return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# Copy the slot's signal pins, each with its layer and shape
proc copy_slot_pins {slot_text} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set copied 0
    set pattern {^    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\n      \+ PORT\n        \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n        \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
    foreach {line name layer_name x0 y0 x1 y1 status x y} [regexp -all -inline -line -linestop $pattern $slot_text] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "the slot has a pin $name that this netlist lacks"
        }
        set layer [$tech findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        incr copied
    }
    return $copied
}

if {$slot_def ne ""} {
    set copied [copy_slot_pins $slot_text]
    set listed [llength [regexp -all -inline -line {^    - \S+ \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL$} $slot_text]]
    if {$copied != $listed} {
        error "copied $copied of the $listed signal pins of $slot_def"
    }
    puts "pins: $copied signal pins copied from $slot_def"
} else {
    suppress_message PPL 70

    # West: the samples in order from the south, valid and marker between samples 3 and 4
    set samples [bus_ports in_data]
    set half [expr {[llength $samples] / 2}]
    set west_ports [concat [lrange $samples 0 [expr {$half - 1}]] in_valid in_mark [lrange $samples $half end]]
    lassign [free_stretch west] west_from west_to
    place_pin_line $west_ports west {M4 M6} $west_from $west_to

    # East: lane by lane from the south, each lane's data with its valid and start of block
    set east_ports {}
    set lane_data [bus_ports out_data]
    set lanes [llength [bus_ports out_valid]]
    set lane_bits [expr {[llength $lane_data] / $lanes}]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend east_ports {*}[lrange $lane_data [expr {$lane * $lane_bits}] [expr {($lane + 1) * $lane_bits - 1}]]
        lappend east_ports "out_valid\[$lane\]" "out_sob\[$lane\]"
    }
    lassign [free_stretch east] east_from east_to
    # Take the stretch beside no macro when it gives each pin an M6 track, which leaves the pins on each of the two layers
    # two tracks apart or more, and the whole edge otherwise
    set east_needed [expr {[llength $east_ports] * [layer_pitch M6]}]
    if {$east_to - $east_from < $east_needed} {
        set east_from $core_bottom
        set east_to $core_top
    }
    place_pin_line $east_ports east {M4 M6} $east_from $east_to

    # North: the AXI4-Lite port and its forwarded clock, packed from the west end of the free stretch or of the edge
    # Signals on M5 and M7 pass over the macros, so the pins may stand above one.
    set axi_ports [list cfg_clk_out]
    foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
        if {[string match s_axi_* $bterm]} {
            lappend axi_ports $bterm
        }
    }
    set axi_pitch 0.192
    set axi_span [expr {[llength $axi_ports] * $axi_pitch}]
    lassign [free_stretch north] north_from north_to
    if {$north_to - $north_from < $axi_span} {
        set north_from $core_left
    }
    set north_to [expr {$north_from + $axi_span}]
    place_pin_line $axi_ports north {M5 M7} $north_from $north_to

    # South centre: clock in the middle, resets and scan around it
    set south_ports [concat [bus_ports scan_in] scan_en scan_mode core_rst_n core_clk cfg_rst_n [bus_ports scan_out]]
    set south_pitch 0.576
    set centre [expr {($core_left + $core_right) / 2}]
    set south_span [expr {[llength $south_ports] * $south_pitch}]
    place_pin_line $south_ports south {M5 M7} [expr {$centre - $south_span / 2}] [expr {$centre + $south_span / 2}]
    puts [format "pins: west %.1f-%.1f, east %.1f-%.1f, north %.1f-%.1f, south centre %.1f" \
        $west_from $west_to $east_from $east_to $north_from $north_to $centre]
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: [lrange $unplaced 0 9]"
}

# Report rows and taps
set rows [llength [$block getRows]]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE}} {
        incr taps
    }
}
puts "rows $rows, tap and end cells $taps"
report_design_area

set output [env_or OUTPUT_DB $build_dir/2_floorplan.odb]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
stage_done floorplan $stage_start
