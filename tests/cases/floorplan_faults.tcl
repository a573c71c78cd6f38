# Faulty copies of a Shama-PFB layout

source [file join [file dirname [info script]] .. .. flow libraries.tcl]

read_db [need_file [need_env INPUT_DB]]
set block [ord::get_db_block]
set fault [need_env FAULT]
set die [$block getDieArea]

# Find the SRAM of a subcarrier, or of a pair of subcarriers
proc find_macro {index} {
    foreach macro [macro_instances] {
        if {[regexp {(?:subcarrier|sram_pair)\D*(\d+)} [$macro getName] -> found] && $found == $index} {
            return $macro
        }
    }
    error "no SRAM macro $index"
}

switch $fault {
    pin {
        # Move in_data[0] from the west edge to the east edge, at the same height
        set bterm [$block findBTerm {in_data[0]}]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name {in_data[0]} -layer M4 -location [list [microns [$die xMax]] $y] -force_to_die_boundary
        puts "moved in_data\[0\] to the east edge"
    }
    macro {
        # Turn the second SRAM from R0 to MY, so that its pins face away from its channel
        set macro [find_macro 1]
        set location [$macro getLocation]
        $macro setPlacementStatus PLACED
        $macro setOrient MY
        $macro setLocation {*}$location
        $macro setPlacementStatus FIRM
        puts "turned [$macro getName] to [$macro getOrient]"
    }
    halo {
        # Put one cell against the east edge of the first SRAM, inside its halo
        set macro [find_macro 0]
        set target ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R" && [$inst getPlacementStatus] eq "PLACED"} {
                set target $inst
                break
            }
        }
        if {$target eq ""} {
            error "no placed INVx1_ASAP7_75t_R to move"
        }
        set box [$macro getBBox]
        $target setLocation [expr {[$box xMax] + [dbu 0.108]}] [expr {[$box yMin] + [dbu 2.7]}]
        puts "moved [$target getName] into the halo of [$macro getName]"
    }
    flop {
        # Add one flop without scan
        set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
        odb::dbInst_create $block $master fault_plain_flop
        puts "added fault_plain_flop (DFFHQNx1_ASAP7_75t_R)"
    }
    outline {
        # Narrow the die to 1.185:1, the ratio of an earlier outline, keeping the core inside it
        set width [expr {round(1.185 * [$die dy])}]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
        puts [format "narrowed the die to %.3f x %.3f um" [microns $width] [microns [$die dy]]]
    }
    chain {
        # Cross the ends of chains 0 and 1 on a stitched database
        set first [$block findBTerm {scan_out[0]}]
        set second [$block findBTerm {scan_out[1]}]
        set first_net [$first getNet]
        set second_net [$second getNet]
        $first disconnect
        $second disconnect
        $first connect $second_net
        $second connect $first_net
        puts "crossed scan_out\[0\] and scan_out\[1\]"
    }
    default {
        error "FAULT is pin, macro, halo, flop, outline or chain, not $fault"
    }
}

set output [need_env OUTPUT_DB]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
