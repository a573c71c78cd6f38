# Spare cell groups

# Place one group at the centre of each tile of the logic strip and a few along each macro channel
# A group holds what a small control fix needs: two scan flops, gates of each common kind with a third of them LVT,
# and a tie cell that holds every input. Its instances are named spare_g<group>_<kind>_<n>, which the scan stitcher,
# the chain tracer and the Vt recovery read. The groups come after global placement, so that the legalizer, the
# clock tree and every repair see them.
set spare_masters {
    flop_0  SDFHx1_ASAP7_75t_R
    flop_1  SDFHx1_ASAP7_75t_R
    nand2_0 NAND2x1_ASAP7_75t_L
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_L
    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_L
    inv_1   INVx2_ASAP7_75t_R
    buf_0   BUFx4_ASAP7_75t_L
    buf_1   BUFx4_ASAP7_75t_R
    aoi22_0 AOI22x1_ASAP7_75t_R
    oai22_0 OAI22x1_ASAP7_75t_R
    xor2_0  XOR2x1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_rows {
    0 {flop_0 nand2_0 nor2_0 tie_0 nor2_1 nand2_1 flop_1}
    1 {buf_0 aoi22_0 inv_0 xor2_0 inv_1 oai22_0 buf_1}
}

# The plan's reach is 20 um from any logic cell to a group. The tiles are sized for 19 um from centre to corner,
# which leaves 1 um for the legalizer's moves. Along a channel the groups stand 25 um apart or closer.
set spare_reach [env_or SPARE_REACH 19.0]
set spare_channel_step [env_or SPARE_CHANNEL_STEP 25.0]

set block [ord::get_db_block]
set db [ord::get_db]
set core_box [$block getCoreArea]

# Find the logic strip, the largest band of the core beside the macros' bounding box
set macro_low_x ""
foreach macro [macro_instances] {
    set box [$macro getBBox]
    if {$macro_low_x eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] macro_low_x macro_low_y macro_high_x macro_high_y
    }
    set macro_low_x [expr {min($macro_low_x, [$box xMin])}]
    set macro_low_y [expr {min($macro_low_y, [$box yMin])}]
    set macro_high_x [expr {max($macro_high_x, [$box xMax])}]
    set macro_high_y [expr {max($macro_high_y, [$box yMax])}]
}
set core_low_x [$core_box xMin]
set core_low_y [$core_box yMin]
set core_high_x [$core_box xMax]
set core_high_y [$core_box yMax]
set bands [list \
    [list $core_low_x $core_low_y $core_high_x [expr {min($macro_low_y, $core_high_y)}]] \
    [list $core_low_x [expr {max($macro_high_y, $core_low_y)}] $core_high_x $core_high_y] \
    [list $core_low_x $core_low_y [expr {min($macro_low_x, $core_high_x)}] $core_high_y] \
    [list [expr {max($macro_high_x, $core_low_x)}] $core_low_y $core_high_x $core_high_y]]
set strip {}
set strip_area 0
foreach band $bands {
    lassign $band low_x low_y high_x high_y
    set area [expr {max(0, $high_x - $low_x) * max(0, $high_y - $low_y)}]
    if {$area > $strip_area} {
        set strip $band
        set strip_area $area
    }
}
lassign $strip strip_low_x strip_low_y strip_high_x strip_high_y
set strip_width [microns [expr {$strip_high_x - $strip_low_x}]]
set strip_height [microns [expr {$strip_high_y - $strip_low_y}]]

# Take the fewest tiles whose centre reaches every corner within the reach
set best ""
for {set columns 1} {$columns <= 64} {incr columns} {
    for {set rows 1} {$rows <= 64} {incr rows} {
        if {$strip_width / (2.0 * $columns) + $strip_height / (2.0 * $rows) > $spare_reach} continue
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
        break
    }
}
lassign $best columns rows
set tile_width [expr {$strip_width / $columns}]
set tile_height [expr {$strip_height / $rows}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend sites [list [expr {[microns $strip_low_x] + ($column + 0.5) * $tile_width}] \
            [expr {[microns $strip_low_y] + ($row + 0.5) * $tile_height}]]
    }
}
puts [format "spare strip %.2f x %.2f um: %d x %d tiles of %.2f x %.2f um" $strip_width $strip_height \
    $columns $rows $tile_width $tile_height]

# Add groups along each macro channel, in one column at the centre of its rows
# Rows wider than SPARE_CHANNEL_COLUMN get two columns at their quarter points, since one column at the centre would
# leave the rows beside the pin edges beyond the reach.
set spare_channel_column [env_or SPARE_CHANNEL_COLUMN 20.0]
set channel_groups 0
foreach channel [macro_channels] {
    lassign $channel west east rows_from rows_to
    set east_box [$east getBBox]
    set rows_width [microns [expr {$rows_to - $rows_from}]]
    if {$rows_width > $spare_channel_column} {
        set columns_x [list [microns [expr {$rows_from + ($rows_to - $rows_from) / 4}]] \
            [microns [expr {$rows_from + 3 * ($rows_to - $rows_from) / 4}]]]
    } else {
        set columns_x [list [microns [expr {($rows_from + $rows_to) / 2}]]]
    }
    set height [microns [$east_box dy]]
    set count [expr {max(1, int(ceil($height / $spare_channel_step)))}]
    foreach centre_x $columns_x {
        for {set index 0} {$index < $count} {incr index} {
            lappend sites [list $centre_x [expr {[microns [$east_box yMin]] + ($index + 0.5) * $height / $count}]]
        }
        incr channel_groups $count
    }
}
puts "spare groups: [expr {[llength $sites] - $channel_groups}] in the strip, $channel_groups along the channels"

# Create each group, its tie net and the clock of its flops
# Every input hangs on the group's tie cell. The flops' clocks join the core_clk port net, so that the tree makes them
# ordinary sinks of its ungated part. Gates, ties and tie nets are dont_touch, so that no repair takes them away;
# the flops stay free because the tree builder stops on a dont_touch sink.
set clock_net [[$block findBTerm core_clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_cells 0
set group 0
foreach site $sites {
    lassign $site x y
    set prefix spare_g$group
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie_0]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    set members [dict create tie_0 $tie]
    foreach {kind master_name} $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                $iterm connect $tie_net
            }
        }
        dict set members $kind $inst
    }

    # Set the group out in two rows centred on the tile's centre for the legalizer
    # The small gates go in the middle of each row and the flops and buffers at the ends, so that every kind
    # stands near the centre.
    foreach {row kinds} $spare_rows {
        set row_width 0
        foreach kind $kinds {
            incr row_width [[[dict get $members $kind] getMaster] getWidth]
        }
        set offset [expr {-$row_width / 2}]
        foreach kind $kinds {
            set inst [dict get $members $kind]
            $inst setLocation [expr {[dbu $x] + $offset}] [expr {[dbu $y] + $row * $row_height}]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            incr spare_cells
        }
    }
    $tie_net setDoNotTouch 1
    incr group
}
global_connect
puts "spare cells: $spare_cells in $group groups"
