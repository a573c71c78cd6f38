# Channel density and congestion of a placement

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count

read_timing_libraries SS
read_db [need_file [need_env INPUT_DB]]
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set report [open [need_env REPORT_FILE] w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Name the regions: each channel's rows, the strips along its two pin edges, and the logic strip below the row
set regions {}
set macro_bottom ""
foreach channel [macro_channels] {
    lassign $channel west east rows_from rows_to west_faces
    lassign [box_microns [$east getBBox]] x0 y0 x1 y1
    set from [microns $rows_from]
    set to [microns $rows_to]
    set subcarriers [macro_subcarriers $east]
    if {$west_faces} {
        set subcarriers [concat [macro_subcarriers $west] $subcarriers]
    }
    set subcarriers [lsort -integer $subcarriers]
    dict set regions "channel [lindex $subcarriers 0]-[lindex $subcarriers end]" [list $from $y0 $to $y1]
    set macro_bottom [expr {$macro_bottom eq "" ? $y0 : min($macro_bottom, $y0)}]
}
if {[dict size $regions] == 0} {
    error "found no macro channels"
}
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
dict set regions "logic strip" [list $core_x0 $core_y0 $core_x1 [expr {$macro_bottom - 0.54}]]

# Measure the cell density of each region's rows, spares and taps included
proc inside {box region} {
    lassign $box x0 y0 x1 y1
    lassign $region r0 s0 r1 s1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    return [expr {$cx >= $r0 && $cx < $r1 && $cy >= $s0 && $cy < $s1}]
}
set cell_area [dict create]
set row_area [dict create]
set cfg_flops [dict create]
foreach name [dict keys $regions] {
    dict set cell_area $name 0.0
    dict set row_area $name 0.0
    dict set cfg_flops $name 0
}
foreach row [$block getRows] {
    set box [box_microns [$row getBBox]]
    dict for {name region} $regions {
        if {[inside $box $region]} {
            lassign $box x0 y0 x1 y1
            dict set row_area $name [expr {[dict get $row_area $name] + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [box_microns [$inst getBBox]]
    dict for {name region} $regions {
        if {![inside $box $region]} continue
        dict set cell_area $name [expr {[dict get $cell_area $name] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[string match u_regs* [$inst getName]] && [regexp {^(DFF|SDF)} [$master getName]]} {
            dict incr cfg_flops $name
        }
    }
}
say "region           row area um2   cell area um2   density   register file flops"
dict for {name region} $regions {
    set rows [dict get $row_area $name]
    set cells [dict get $cell_area $name]
    say [format "%-16s %12.1f %15.1f %8.1f%% %9d" $name $rows $cells [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}] \
        [dict get $cfg_flops $name]]
}

# Route globally with the routing stage's layer adjustments and no rip-up, and count the congested gcells by region
# The strips along a pin edge are the 3 um beside it, where the SRAM buses come down to the channel's cells.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer share} [env_or ROUTE_LAYER_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}] {
    set_global_routing_layer_adjustment $layer $share
}
set congestion_file [file rootname [need_env REPORT_FILE]]_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $congestion_file
set edge_strips {}
foreach channel [macro_channels] {
    lassign $channel west east rows_from rows_to west_faces
    if {$west_faces} {
        lassign [box_microns [$west getBBox]] x0 y0 x1 y1
        lappend edge_strips [list $x1 $y0 [expr {$x1 + 3.0}] $y1]
    }
    lassign [box_microns [$east getBBox]] x0 y0 x1 y1
    lappend edge_strips [list [expr {$x0 - 3.0}] $y0 $x0 $y1]
}
set counts {pin_edges 0 channels 0 strip 0 other 0}
set total 0
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    while {[gets $stream line] >= 0} {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
        incr total
        set box [list $x0 $y0 $x1 $y1]
        set kind other
        foreach strip $edge_strips {
            if {[inside $box $strip]} {
                set kind pin_edges
            }
        }
        if {$kind eq "other"} {
            dict for {name region} $regions {
                if {[inside $box $region]} {
                    set kind [expr {$name eq "logic strip" ? "strip" : "channels"}]
                }
            }
        }
        dict incr counts $kind
    }
    close $stream
}
say [format "congested gcells after the first routes: %d (pin edges %d, rest of the channels %d, logic strip %d, elsewhere %d)" \
    $total [dict get $counts pin_edges] [dict get $counts channels] [dict get $counts strip] [dict get $counts other]]
close $report
