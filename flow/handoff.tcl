# Hand-off views of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

set view [need_env VIEW]
set input [need_file [env_or INPUT_DB $build_dir/6_final.odb]]
set output [need_env OUTPUT]
file mkdir [file dirname $output]

switch $view {
    lef {
        read_db $input

        # Write the abstract with pins and obstructions
        write_abstract_lef -bloat_occupied_layers $output
        puts "wrote $output"

        # Record the die outline, which the abstract must match
        set die [[ord::get_db_block] getDieArea]
        set width [microns [expr {[$die xMax] - [$die xMin]}]]
        set height [microns [expr {[$die yMax] - [$die yMin]}]]
        set outline [need_env OUTLINE]
        set stream [open $outline w]
        puts $stream [format "outline %.3f %.3f" $width $height]
        close $stream
        puts [format "outline: %.3f x %.3f um from %s" $width $height $input]
    }
    lib {
        # Write one corner a session
        # With several corners loaded, every view would get the slow corner's clock-to-output.
        set corner [need_env CORNER]
        if {$corner ni {SS TT FF}} {
            error "CORNER is SS, TT or FF, not $corner"
        }
        read_timing_libraries $corner
        read_db $input
        set spef [need_file [env_or SPEF [file rootname $input].spef]]

        # Drop the driving cells from a copy of the func constraints
        # write_timing_model counts the clock port's driving cell into every arc, and the integrating
        # level drives the ports with its own cells. Every other line of the SDC is kept as it is.
        set sdc [need_file [env_or SDC_FUNC constraints/func.sdc]]
        set stream [open $sdc]
        set kept {}
        set dropped 0
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                if {[string index [string trimright $line] end] eq "\\"} {
                    error "a set_driving_cell line of $sdc continues on the next line"
                }
                incr dropped
                continue
            }
            lappend kept $line
        }
        close $stream
        if {$dropped == 0} {
            error "no set_driving_cell line in $sdc"
        }
        set view_sdc [env_or VIEW_SDC [file rootname $output]_no_drivers.sdc]
        set stream [open $view_sdc w]
        puts -nonewline $stream [join $kept "\n"]
        close $stream
        puts "constraints: $sdc without its $dropped set_driving_cell lines, in $view_sdc"

        # Read the wires before the constraints and again after them
        # The port budgets count from the registers' mean clock arrival, which needs the wires and the built tree.
        set ::clock_tree_built 1
        read_spef $spef
        read_sdc $view_sdc
        set_propagated_clock [all_clocks]
        read_spef $spef

        # Write the timing model
        write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $output
        puts "wrote $output"

        # Put the view's scope and estimates into its header
        set stream [open $output]
        set text [read $stream]
        close $stream
        if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]
            || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
            error "no nominal voltage or temperature in $output"
        }
        set at [string first "library (" $text]
        if {$at < 0} {
            error "no library group in $output"
        }
        set header [join [list \
            "/*" \
            " * $design_top at $corner ([format %g $voltage] V, [format %g $temperature] C), func mode" \
            " * Written by flow/handoff.tcl from the routed layout, its extracted wires and [file tail $sdc]" \
            " * without its set_driving_cell lines, so that every arc starts at the port." \
            " * Left out: shift mode. The view holds scan_en and scan_mode low as func mode does and has no" \
            " * scan_clk; time shift mode from the netlist, the SPEF and ${design_top}_shift_$corner.sdc." \
            " * Estimated: the SRAM (fakeram_256x128) has a typical view only, so its own delays here are the" \
            " * typical ones at every corner, widened by the SRAM derate of the func constraints." \
            " */" ""] "\n"]
        set stream [open $output w]
        puts -nonewline $stream "[string range $text 0 [expr {$at - 1}]]$header[string range $text $at end]"
        close $stream
        puts "header: func mode at $corner, shift mode left out, SRAM delays typical"
    }
    check_lef {
        # Read the abstract back on its own
        read_lef [need_file $kit_dir/lef/asap7_tech_1x_201209.lef]
        read_lef [need_file [need_env LEF]]
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
            error "no macro $design_top in the LEF"
        }

        # List the size and every pin with its layers
        set stream [open $output w]
        puts $stream [format "size %.3f %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] ni $layers} {
                        lappend layers [$layer getName]
                    }
                }
            }
            puts $stream "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join [lsort $layers] ,]"
        }
        set obstruction_layers {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni $obstruction_layers} {
                lappend obstruction_layers [$layer getName]
            }
        }
        puts $stream "obstructions [join [lsort $obstruction_layers] ,]"
        close $stream
        puts "wrote $output"
    }
    default {
        error "VIEW is lef, lib or check_lef, not $view"
    }
}
stage_done handoff_$view $stage_start
