# Faulty copies of a layout with spare cells

source [file join [file dirname [info script]] .. .. flow libraries.tcl]
source [file join [file dirname [info script]] .. .. scripts register_names.tcl]

read_db [need_file [need_env INPUT_DB]]
set block [ord::get_db_block]
set fault [need_env FAULT]

switch $fault {
    group_removed {
        # Remove the group nearest the middle of the core's south edge
        # A group inside the strip leaves no cell beyond the reach, since its neighbours on all four sides cover its
        # tile. Below a group on the south edge there is no neighbour, and the ones in its row are a tile width away.
        set core [$block getCoreArea]
        set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
        set groups {}
        foreach inst [$block getInsts] {
            if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
            dict lappend groups $group $inst
        }
        if {![dict size $groups]} {
            error "no spare groups"
        }
        set chosen ""
        dict for {group members} $groups {
            set sum_x 0
            set sum_y 0
            foreach inst $members {
                set box [$inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set centre_x [expr {$sum_x / [llength $members]}]
            set centre_y [expr {$sum_y / [llength $members]}]
            set distance [expr {abs($centre_x - $middle_x) + $centre_y - [$core yMin]}]
            if {$chosen eq "" || $distance < $best} {
                set chosen $group
                set best $distance
                set place [list [microns $centre_x] [microns $centre_y]]
            }
        }
        # Lift dont_touch from the tie net and the cells first, or the database refuses to take them apart
        set members [dict get $groups $chosen]
        lassign $place x y
        set tie_net [$block findNet spare_g${chosen}_tie_net]
        if {$tie_net ne "NULL"} {
            $tie_net setDoNotTouch 0
        }
        foreach inst $members {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        if {$tie_net ne "NULL"} {
            odb::dbNet_destroy $tie_net
        }
        puts [format "removed the %d cells of group %d, centred at (%.2f, %.2f) um, and its tie net" [llength $members] $chosen $x $y]
    }
    input_floating {
        # Take input A of group 0's first NAND2 off its tie net
        set inst [$block findInst spare_g0_nand2_0]
        if {$inst eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
            error "no spare_g0_nand2_0 with its input A on a net"
        }
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        puts "took [$inst getName]/A off [$net getName]"
    }
    spare_turned {
        # Turn group 0's first NAND2 upside down on its row, which no row orientation allows
        set inst [$block findInst spare_g0_nand2_0]
        if {$inst eq "NULL"} {
            error "no spare_g0_nand2_0"
        }
        set turned [dict get {R0 MX MY R180 MX R0 R180 MY} [$inst getOrient]]
        set location [$inst getLocation]
        $inst setOrient $turned
        $inst setLocation {*}$location
        puts "turned [$inst getName] to $turned"
    }
    output_unloaded {
        # Take the loads off the output of a spare in use
        # The spare chosen is the first by name whose output drives logic cells alone, so that no other spare is
        # touched. Its loads are left unconnected.
        set chosen ""
        set names {}
        foreach inst [$block getInsts] {
            if {[string match spare_g* [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
        foreach name [lsort $names] {
            set inst [$block findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
                set loads {}
                set spare_loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    lappend loads $other
                    if {[string match spare_* [[$other getInst] getName]]} {
                        incr spare_loads
                    }
                }
                if {[llength $loads] && !$spare_loads} {
                    set chosen $iterm
                    break
                }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} {
            error "no spare in use whose output drives logic cells alone"
        }
        set chosen_name "[[$chosen getInst] getName]/[[$chosen getMTerm] getName]"
        set net [$chosen getNet]
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach load $loads {
            set load_inst [$load getInst]
            set inst_kept [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load_inst setDoNotTouch $inst_kept
            puts "took [$load_inst getName]/[[$load getMTerm] getName] off [$net getName]"
        }
        $net setDoNotTouch $net_kept
        puts "left $chosen_name on [$net getName] without a load"
    }
    register_renamed {
        # Give a register of the design a spare's name, as a metal-only change names the register that a spare holds
        set register [need_env REGISTER]
        set new_name [need_env NEW_NAME]
        set matches [instances_of_register $block $register]
        if {[llength $matches] != 1} {
            error "[llength $matches] instances named $register, not one"
        }
        if {[$block findInst $new_name] ne "NULL"} {
            error "$new_name is in the layout already"
        }
        set inst [lindex $matches 0]
        set old_name [$inst getName]
        $inst rename $new_name
        puts "renamed $old_name ([[$inst getMaster] getName]) to $new_name"
    }
    default {
        error "FAULT is group_removed, input_floating, spare_turned, output_unloaded or register_renamed, not $fault"
    }
}

set output [need_env OUTPUT_DB]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
