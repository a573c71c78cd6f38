# Spare cell census

source [file join [file dirname [info script]] .. flow libraries.tcl]

set input [need_file [need_env INPUT_DB]]
set reach [env_or SPARE_REACH_UM 20.0]
if {![string is double -strict $reach] || $reach <= 0} {
    error "SPARE_REACH_UM is $reach, not a distance in um"
}

# Read the spare use settings
# A metal-only change may put spares to use. The reach of the intact spares left is then reported alone unless
# SPARE_REACH_INTACT=required, because no metal-only change can restore it.
set use_mode [env_or SPARES_IN_USE forbidden]
if {$use_mode ni {forbidden allowed}} {
    error "SPARES_IN_USE is $use_mode, not forbidden or allowed"
}
set reach_mode [env_or SPARE_REACH_INTACT [expr {$use_mode eq "allowed" ? "reported" : "required"}]]
if {$reach_mode ni {required reported}} {
    error "SPARE_REACH_INTACT is $reach_mode, not required or reported"
}
if {$use_mode eq "forbidden" && $reach_mode ne "required"} {
    error "SPARE_REACH_INTACT=$reach_mode needs SPARES_IN_USE=allowed"
}
read_db $input
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set report [need_env REPORT_FILE]
file mkdir [file dirname $report]
set stream [open $report w]
proc say {line} {
    global stream
    puts $stream $line
    puts $line
}
say "spare census of $input"
if {$use_mode eq "allowed"} {
    say "spares in use allowed, reach of the intact spares [expr {$reach_mode eq "required" ? "required" : "reported only"}]"
}

set passed 0
set failed {}
proc item {name ok detail} {
    global passed failed
    if {$ok} {
        say "pass  $name: $detail"
        incr passed
    } else {
        say "FAIL  $name: $detail"
        lappend failed $name
    }
}

proc problem_note {problems} {
    if {![llength $problems]} {
        return ""
    }
    return ", problems: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
}

# Cells of a group
# This is the convention as the metal fixes expect it, written out here rather than read from the flow, so that a
# change on either side shows up as a failure.
set group_masters {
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
    tie_0   TIELOx1_ASAP7_75t_R
}
set distance_kinds {flop nand2 nor2 inv buf aoi22 oai22 xor2}

# Sort the instances into spares, logic cells and the rest
# Logic cells are the placed standard cells other than spares, taps, end caps, fill and decap.
set spares {}
set strays {}
set logic_cells {}
set standard_cells 0
set unplaced_cells 0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    if {$placed} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {[regexp {^spare_g(0|[1-9][0-9]*)_([a-z0-9]+_[0-9]+)$} $name -> group kind]} {
            dict set spares $group $kind $inst
        } else {
            lappend strays $name
        }
        if {$placed} {
            incr standard_cells
        }
        continue
    }
    if {!$placed} {
        incr unplaced_cells
        continue
    }
    incr standard_cells
    lassign [lrange [lindex $boxes end] 0 3] x0 y0 x1 y1
    lappend logic_cells [list $name [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
}
set groups [lsort -integer [dict keys $spares]]
set spare_cells {}
dict for {group members} $spares {
    lappend spare_cells {*}[dict values $members]
}
puts "read [llength $boxes] placed instances, [llength $spare_cells] spare cells in [llength $groups] groups, [llength $logic_cells] logic cells"

# Check the groups against the convention
set group_problems {}
if {![llength $groups]} {
    lappend group_problems "no spare groups"
} else {
    for {set group 0} {$group <= [lindex $groups end]} {incr group} {
        if {![dict exists $spares $group]} {
            lappend group_problems "no group $group"
        }
    }
}
foreach name $strays {
    lappend group_problems "$name does not read as spare_g<k>_<kind>_<n>"
}
set group_state {}
foreach group $groups {
    set members [dict get $spares $group]
    set notes {}
    dict for {kind master_name} $group_masters {
        if {![dict exists $members $kind]} {
            lappend notes "no $kind"
        } elseif {[[[dict get $members $kind] getMaster] getName] ne $master_name} {
            lappend notes "$kind is [[[dict get $members $kind] getMaster] getName], not $master_name"
        }
    }
    foreach kind [dict keys $members] {
        if {![dict exists $group_masters $kind]} {
            lappend notes "extra $kind ([[[dict get $members $kind] getMaster] getName])"
        }
    }
    dict set group_state $group $notes
    foreach note $notes {
        lappend group_problems "group $group: $note"
    }
}

# List the groups, the place of each being the centre of its cells
say [format "%5s %8s %8s %5s %9s  %s" group "x um" "y um" cells "spread um" state]
foreach group $groups {
    set members [dict values [dict get $spares $group]]
    set sum_x 0.0
    set sum_y 0.0
    set points {}
    foreach inst $members {
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend points [list $x $y]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set spread 0.0
    foreach point $points {
        lassign $point x y
        set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    set notes [dict get $group_state $group]
    say [format "%5d %8.2f %8.2f %5d %9.2f  %s" $group $centre_x $centre_y [llength $members] $spread \
        [expr {[llength $notes] ? [join $notes {; }] : "complete"}]]
}
say ""

set share [expr {100.0 * [llength $spare_cells] / max($standard_cells, 1)}]
item groups [expr {[llength $group_problems] == 0}] [format "%d groups of %d cells (%d logic and a tie), %d spare cells, %.2f%% of %d placed standard cells%s%s" \
    [llength $groups] [dict size $group_masters] [expr {[dict size $group_masters] - 1}] [llength $spare_cells] $share \
    $standard_cells [expr {$unplaced_cells ? ", $unplaced_cells other cells unplaced" : ""}] [problem_note $group_problems]]

# Check that each spare cell is placed on a row, on the site grid, in the row's orientation or its mirror image about
# the row's vertical axis where the cell allows it, and on no other cell
# Cells are binned by their boxes, so that each spare cell meets only its neighbours.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict lappend rows [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set bin_size [expr {2 * $units}]
proc bin_keys {x0 y0 x1 y1} {
    global bin_size
    set keys {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= ($x1 - 1) / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= ($y1 - 1) / $bin_size} {incr by} {
            lappend keys $bx,$by
        }
    }
    return $keys
}
proc spare_bins {spare_cells} {
    set bins {}
    foreach inst $spare_cells {
        set box [$inst getBBox]
        foreach key [bin_keys [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            dict set bins $key {}
        }
    }
    return $bins
}
proc fill_bins {bins boxes} {
    foreach entry $boxes {
        lassign $entry x0 y0 x1 y1 inst
        foreach key [bin_keys $x0 $y0 $x1 $y1] {
            if {[dict exists $bins $key]} {
                dict lappend bins $key $entry
            }
        }
    }
    return $bins
}
set bins [fill_bins [spare_bins $spare_cells] $boxes]
set place_problems {}
set legal 0
foreach inst $spare_cells {
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend place_problems "$name is not placed"
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set notes {}
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        lappend notes "outside the core"
    }
    set row_found ""
    if {[dict exists $rows $y0]} {
        foreach row [dict get $rows $y0] {
            lassign $row row_x0 row_x1 site_width orient
            if {$x0 >= $row_x0 && $x1 <= $row_x1} {
                set row_found $row
                break
            }
        }
    }
    if {$row_found eq ""} {
        lappend notes "on no row"
    } else {
        lassign $row_found row_x0 row_x1 site_width orient
        if {($x0 - $row_x0) % $site_width} {
            lappend notes "off the site grid"
        }
        set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        if {[$inst getOrient] ne $orient && !([$inst getOrient] eq $flipped && [[$inst getMaster] getSymmetryY])} {
            lappend notes "[$inst getOrient] on a row of $orient"
        }
    }
    set overlapped {}
    foreach key [bin_keys $x0 $y0 $x1 $y1] {
        foreach entry [dict get $bins $key] {
            lassign $entry other_x0 other_y0 other_x1 other_y1 other
            if {$other eq $inst || $other_x0 >= $x1 || $x0 >= $other_x1 || $other_y0 >= $y1 || $y0 >= $other_y1} continue
            dict set overlapped [$other getName] 1
        }
    }
    if {[dict size $overlapped]} {
        lappend notes "on [join [dict keys $overlapped] {, }]"
    }
    if {[llength $notes]} {
        lappend place_problems "$name [join $notes {, }]"
    } else {
        incr legal
    }
}
item placement [expr {[llength $place_problems] == 0 && [llength $spare_cells] > 0}] [format \
    "%d of %d spare cells placed in the core on a row, on its site grid and orientation, on no other cell%s" \
    $legal [llength $spare_cells] [problem_note $place_problems]]

# Sort each spare cell's pins
proc pin_kind {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        return supply
    }
    if {[$mterm getIoType] eq "INPUT"} {
        return input
    }
    return output
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            lappend drivers "port [$bterm getName]"
        }
    }
    return $drivers
}

# List the pins of a net but one, ports as "port NAME"
proc other_pins {net skipped} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $skipped} {
            lappend pins [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins "port [$bterm getName]"
    }
    return $pins
}

# Tell whether a spare is in use: an input other than a flop's CLK off the tie net, or an output with a load
proc spare_in_use {inst kind tie_net} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        switch [pin_kind $iterm] {
            input {
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match flop_* $kind]} continue
                if {$net eq "NULL" || $net ne $tie_net} {
                    return 1
                }
            }
            output {
                if {$net ne "NULL" && [llength [other_pins $net $iterm]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[pin_kind $iterm] eq "supply"} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    return [join $pins {, }]
}

# Check the tie nets, the floating inputs and the open outputs
# Every input but a flop's CLK hangs on the group's own tie net, which its tie cell alone drives and nothing
# outside the group loads.
set tie_problems {}
set input_problems {}
set output_problems {}
set tie_nets 0
set tied_inputs 0
set driven_inputs 0
set open_outputs 0
set dangling_outputs 0
set flop_clocks {}
set use_counts {}
set used_spares {}
set used_rows {}
set use_problems {}
set used_inputs 0
set used_tied_inputs 0
set complete_spares 0
foreach group $groups {
    set members [dict get $spares $group]
    set prefix spare_g${group}_
    set tie_net ""
    if {![dict exists $members tie_0]} {
        lappend tie_problems "group $group has no tie cell"
    } else {
        set tie [dict get $members tie_0]
        set tie_pin ""
        foreach iterm [$tie getITerms] {
            if {[pin_kind $iterm] eq "output"} {
                set tie_pin $iterm
            }
        }
        if {$tie_pin eq "" || [$tie_pin getNet] eq "NULL"} {
            lappend tie_problems "[$tie getName] drives no net"
        } else {
            set tie_net [$tie_pin getNet]
            set notes {}
            set drivers [net_drivers $tie_net]
            if {$drivers ne [list [pin_name $tie_pin]]} {
                lappend notes "driven by [join $drivers {, }]"
            }
            foreach pin [other_pins $tie_net $tie_pin] {
                if {![string match $prefix* $pin]} {
                    lappend notes "$pin outside the group"
                }
            }
            if {[llength $notes]} {
                lappend tie_problems "[$tie_net getName]: [join $notes {, }]"
            } else {
                incr tie_nets
            }
        }
    }
    dict for {kind inst} $members {
        if {$kind eq "tie_0"} continue
        set used [expr {$use_mode eq "allowed" && [spare_in_use $inst $kind $tie_net]}]
        regexp {^([a-z0-9]+)_} $kind -> base_kind
        dict incr use_counts "$group $base_kind [expr {$used ? "used" : "intact"}]"
        set problems_before [llength $use_problems]
        if {$used} {
            dict set used_spares $inst 1
            lassign [center $inst] x y
            lappend used_rows [format "%5d %-8s %-20s %8.2f %8.2f  %s" $group $kind [[$inst getMaster] getName] $x $y \
                [pin_nets $inst]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            switch [pin_kind $iterm] {
                input {
                    if {$net eq "NULL"} {
                        lappend input_problems "[pin_name $iterm] unconnected"
                    } elseif {![llength [net_drivers $net]]} {
                        lappend input_problems "[pin_name $iterm] on [$net getName], which nothing drives"
                    } else {
                        incr driven_inputs
                    }
                    if {[[$iterm getMTerm] getName] eq "CLK" && [string match flop_* $kind]} {
                        lappend flop_clocks $iterm
                    } elseif {$tie_net ne "" && $net eq $tie_net} {
                        incr tied_inputs
                        if {$used} {
                            incr used_tied_inputs
                        }
                    } elseif {$used} {
                        if {$net eq "NULL" || ![llength [net_drivers $net]]} {
                            lappend use_problems "[pin_name $iterm] floating"
                        } else {
                            incr used_inputs
                        }
                    } else {
                        lappend tie_problems "[pin_name $iterm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not the tie net"
                    }
                }
                output {
                    if {$used} {
                        if {$net eq "NULL"} {
                            lappend use_problems "[pin_name $iterm] on no net"
                            continue
                        }
                        set notes {}
                        if {![llength [other_pins $net $iterm]]} {
                            lappend notes "no load"
                        }
                        set drivers [net_drivers $net]
                        if {$drivers ne [list [pin_name $iterm]]} {
                            lappend notes "driven by [join $drivers {, }]"
                        }
                        if {[llength $notes]} {
                            lappend use_problems "[pin_name $iterm] on [$net getName] with [join $notes {, }]"
                        }
                        continue
                    }
                    if {$net eq "NULL"} {
                        incr open_outputs
                        continue
                    }
                    set loads [other_pins $net $iterm]
                    if {[llength $loads]} {
                        lappend output_problems "[pin_name $iterm] drives [join [lrange $loads 0 2] {, }]"
                    } else {
                        incr dangling_outputs
                    }
                }
            }
        }
        if {$used && [llength $use_problems] == $problems_before} {
            incr complete_spares
        }
    }
}
item ties [expr {[llength $tie_problems] == 0 && $tie_nets == [llength $groups] && $tie_nets > 0}] [format \
    "%d of %d tie nets driven by their own tie cell alone and loaded only inside their group, %d inputs on them%s" \
    $tie_nets [llength $groups] $tied_inputs [problem_note $tie_problems]]
item inputs [expr {[llength $input_problems] == 0 && $driven_inputs > 0}] [format \
    "%d spare inputs on driven nets, %d floating%s" $driven_inputs [llength $input_problems] \
    [problem_note $input_problems]]
item outputs [expr {[llength $output_problems] == 0 && $open_outputs + $dangling_outputs > 0}] [format \
    "%d outputs open, %d without a net and %d on a net without load%s" \
    [expr {$open_outputs + $dangling_outputs}] $open_outputs $dangling_outputs [problem_note $output_problems]]

# List the spares in use and count the spares of each kind per group
# An input of a spare in use may stay on the tie net, as an unused input of a gate must. Only a floating input
# or an output without a load fails.
if {$use_mode eq "allowed"} {
    say ""
    say "spares in use"
    say [format "%5s %-8s %-20s %8s %8s  %s" group kind cell "x um" "y um" "pins on nets"]
    foreach row $used_rows {
        say $row
    }
    if {![llength $used_rows]} {
        say "none"
    }
    say ""
    say "spares in use / intact"
    set header [format "%5s" group]
    foreach kind $distance_kinds {
        append header [format " %7s" $kind]
    }
    say $header
    set totals {}
    foreach group $groups {
        set row [format "%5d" $group]
        foreach kind $distance_kinds {
            set counts {}
            foreach state {used intact} {
                set count [expr {[dict exists $use_counts "$group $kind $state"] ? [dict get $use_counts "$group $kind $state"] : 0}]
                dict incr totals "$kind $state" $count
                lappend counts $count
            }
            append row [format " %7s" [join $counts /]]
        }
        say $row
    }
    set row [format "%5s" all]
    foreach kind $distance_kinds {
        append row [format " %7s" "[dict get $totals "$kind used"]/[dict get $totals "$kind intact"]"]
    }
    say $row
    say ""
    item in_use [expr {[llength $use_problems] == 0}] [format \
        "%d spares in use, %d of them with every input driven and a loaded output, %d inputs off the tie net and %d left on it%s" \
        [dict size $used_spares] $complete_spares \
        $used_inputs $used_tied_inputs [problem_note $use_problems]]
}

# Trace each spare flop's clock back to the core_clk port
# Before the tree the clock pin is on the port's net, after it on a leaf of the ungated tree. A clock gate on the
# way, the cfg_clk divider's included, or an odd count of inverters fails.
set clock_problems {}
set on_port 0
set on_tree 0
foreach iterm $flop_clocks {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        lappend clock_problems "[pin_name $iterm] unconnected"
        continue
    }
    if {[catch {source_of $net} found]} {
        lappend clock_problems "[pin_name $iterm]: $found"
        continue
    }
    lassign $found driver inversions
    if {[is_port_source $driver core_clk] && $inversions % 2 == 0} {
        if {[$block findBTerm core_clk] in [$net getBTerms]} {
            incr on_port
        } else {
            incr on_tree
        }
    } elseif {[is_port_source $driver core_clk]} {
        lappend clock_problems "[pin_name $iterm] is inverted from core_clk"
    } elseif {$driver ne "" && ![string match *dbBTerm* $driver]
        && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend clock_problems "[pin_name $iterm] passes clock gate [source_name $driver]"
    } else {
        lappend clock_problems "[pin_name $iterm] comes from [source_name $driver]"
    }
}
set flop_count 0
foreach group $groups {
    incr flop_count [llength [dict keys [dict get $spares $group] flop_*]]
}
item clocks [expr {[llength $clock_problems] == 0 && [llength $flop_clocks] == $flop_count && $flop_count > 0}] [format \
    "%d of %d spare flop clocks reach core_clk through repeaters alone, %d on the port net and %d on the tree%s" \
    [expr {$on_port + $on_tree}] $flop_count $on_port $on_tree [problem_note $clock_problems]]

# Count the Vt of the spare gates against the convention
set convention_gates 0
set convention_lvt 0
dict for {kind master_name} $group_masters {
    if {[regexp {^(flop|tie)_} $kind]} continue
    incr convention_gates
    if {[string match *_L $master_name]} {
        incr convention_lvt
    }
}
set gate_vt {R 0 L 0 SL 0}
set gates 0
foreach inst $spare_cells {
    if {[regexp {^spare_g\d+_(flop|tie)_} [$inst getName]]} continue
    incr gates
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
        dict incr gate_vt $tag
    }
}
set lvt_share [expr {100.0 * [dict get $gate_vt L] / max($gates, 1)}]
set convention_share [expr {100.0 * $convention_lvt / $convention_gates}]
item vt [expr {$gates > 0 && [dict get $gate_vt L] * $convention_gates == $gates * $convention_lvt && [dict get $gate_vt SL] == 0}] [format \
    "%d spare gates, LVT %.1f%% against the convention's %.1f%% (%d of %d a group): RVT %d, LVT %d, SLVT %d" \
    $gates $lvt_share $convention_share $convention_lvt $convention_gates \
    [dict get $gate_vt R] [dict get $gate_vt L] [dict get $gate_vt SL]]

# Measure the distance from each logic cell to the nearest spare cell of each kind
# The cells are binned on a 10 um grid. For each bin, only the spares that can be nearest to some point of the bin
# are kept: those no farther from the bin than the least of every spare's farthest distance to it.
set spare_points {}
foreach kind $distance_kinds {
    dict set spare_points $kind {}
}
foreach inst $spare_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [dict exists $used_spares $inst]} continue
    if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || $kind ni $distance_kinds} continue
    lassign [center $inst] x y
    dict lappend spare_points $kind [list $x $y]
}

proc nearest_candidates {points x0 y0 x1 y1} {
    set bound Inf
    foreach point $points {
        lassign $point x y
        set far [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$far < $bound} {
            set bound $far
        }
    }
    set kept {}
    foreach point $points {
        lassign $point x y
        if {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1) <= $bound} {
            lappend kept $point
        }
    }
    return $kept
}

proc nearest_distances {cells points size} {
    set binned {}
    foreach cell $cells {
        lassign $cell name x y
        dict lappend binned "[expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]" $cell
    }
    set distances {}
    dict for {key members} $binned {
        lassign $key bx by
        set candidates [nearest_candidates $points [expr {$bx * $size}] [expr {$by * $size}] \
            [expr {($bx + 1) * $size}] [expr {($by + 1) * $size}]]
        foreach cell $members {
            lassign $cell name x y
            set best Inf
            foreach point $candidates {
                lassign $point px py
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
            lappend distances [list $best $name $x $y]
        }
    }
    return $distances
}

set reach_problems {}
set beyond_cells {}
set table {}
set distance_start [clock milliseconds]
foreach kind $distance_kinds {
    set points [dict get $spare_points $kind]
    if {![llength $points]} {
        lappend reach_problems "no placed spare $kind"
    }
    set distances [lsort -real -index 0 [nearest_distances $logic_cells $points 10.0]]
    set count [llength $distances]
    if {!$count} {
        lappend reach_problems "no logic cells"
        continue
    }
    lassign [lindex $distances end] largest name x y
    set percentile [lindex $distances [expr {int(ceil(0.99 * $count)) - 1}] 0]
    set beyond 0
    foreach entry $distances {
        if {[lindex $entry 0] > $reach} {
            incr beyond
            dict set beyond_cells [lindex $entry 1] 1
        }
    }
    if {$beyond} {
        lappend reach_problems [format "%d cells beyond %.1f um of a spare %s, the farthest %s at (%.2f, %.2f) um, %.2f um away" \
            $beyond $reach $kind $name $x $y $largest]
    }
    lappend table [list $kind [llength $points] $largest $name $x $y $percentile $beyond]
}
puts [format "distances measured in %.1f s" [expr {([clock milliseconds] - $distance_start) / 1000.0}]]
say ""
say [format "%-6s %6s %9s %8s  %-16s  %s" kind spares "p99 um" "max um" "beyond $reach um" "farthest cell (x, y um)"]
foreach row $table {
    lassign $row kind spare_count largest name x y percentile beyond
    say [format "%-6s %6d %9.2f %8.2f  %-16d  %s (%.2f, %.2f)" $kind $spare_count $percentile $largest $beyond $name $x $y]
}
say ""
set worst [lindex [lsort -real -index 2 $table] end]
if {![llength $worst]} {
    set worst {none 0 Inf}
}
set spare_words [expr {$use_mode eq "allowed" ? "an intact spare" : "a spare"}]
if {[dict size $beyond_cells]} {
    set coverage "[dict size $beyond_cells] of them beyond $reach um of $spare_words of some kind"
} else {
    set coverage "every one within $reach um of $spare_words of each of the [llength $distance_kinds] kinds"
}
set reach_detail [format "%d logic cells, %s, the largest distance %.2f um (%s)%s" \
    [llength $logic_cells] $coverage [lindex $worst 2] [lindex $worst 0] [problem_note $reach_problems]]
if {$reach_mode eq "required"} {
    item reach [expr {[llength $reach_problems] == 0}] $reach_detail
} else {
    say "note  reach: $reach_detail"
}

set total [expr {$passed + [llength $failed]}]
if {[llength $failed]} {
    say "spare census: FAIL, $passed of $total items pass, failing: [join $failed {, }]"
    close $stream
    exit 1
}
say "spare census: pass, $passed of $total items[expr {$reach_mode eq "required" ? "" : ", reach reported only"}]"
close $stream
exit 0
