# Final database of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_db [need_file [env_or INPUT_DB $build_dir/5_route.odb]]
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $build_dir/6_final.odb]
file mkdir [file dirname $output]

# Fill every gap, with decap where it fits
# The fill goes in after routing, largest cell first, and each gap takes the flavour of its neighbours'
# implant. The decap holds M1 shapes between the rails, so the router's check runs again below.
set fill_masters {}
foreach tag $vt_tags {
    foreach size {10 6 4 2 1} {
        lappend fill_masters DECAPx${size}_ASAP7_75t_$tag
    }
    lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
global_connect
check_placement

# Check that every row is closed
proc row_gaps {block} {
    set covered {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $box
        } else {
            dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set gaps 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set pieces {}
        if {[dict exists $covered [$row_box yMin]]} {
            set pieces [dict get $covered [$row_box yMin]]
        }
        foreach box $macros {
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                lappend pieces [list [$box xMin] [$box xMax]]
            }
        }
        set reached [$row_box xMin]
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece from to
            if {$to <= $reached || $from >= [$row_box xMax]} continue
            if {$from > $reached} {
                incr gaps
                if {$gaps <= 10} {
                    puts [format "gap in %s from %.3f to %.3f um" [$row getName] [microns $reached] [microns $from]]
                }
            }
            set reached [expr {max($reached, $to)}]
        }
        if {$reached < [$row_box xMax]} {
            incr gaps
            if {$gaps <= 10} {
                puts [format "gap at the end of %s from %.3f um" [$row getName] [microns $reached]]
            }
        }
    }
    return $gaps
}
set gaps [row_gaps $block]
if {$gaps} {
    error "$gaps gaps left in the rows"
}
puts "every row is closed"

# Check the routes against the fill
set drc_report [file rootname $output]_drc.rpt
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
set stream [open [need_file $drc_report]]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "DRC violations with the fill: $violations"

# Count the physical cells
set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)[^_]*} $name kind]} {
        dict incr physical $kind
    }
}
foreach kind [lsort [dict keys $physical]] {
    puts "$kind cells: [dict get $physical $kind]"
}

# Write the final database, DEF and netlist
write_db $output
set def [env_or OUTPUT_DEF [file rootname $output].def]
write_def $def
set netlist [env_or OUTPUT_NETLIST [file rootname $output].v]
set no_logic {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend no_logic [$master getName]
        }
    }
}
write_verilog -remove_cells $no_logic $netlist
puts "wrote $output, $def and $netlist"

stage_done finish $stage_start
