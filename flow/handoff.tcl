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
        # Write one mode at one corner a session
        # With several corners loaded, every view would get the slow corner's clock-to-output.
        set mode [need_env MODE]
        set corner [need_env CORNER]
        if {$corner ni {SS TT FF}} {
            error "CORNER is SS, TT or FF, not $corner"
        }
        switch $mode {
            func {
                set sdc [need_file [env_or SDC_FUNC constraints/func.sdc]]
                set other shift
                set held "scan_en and scan_mode are held low"
                set gates {}
            }
            shift {
                set sdc [need_file [env_or SDC_SHIFT constraints/shift.sdc]]
                set other func
                set held "scan_en and scan_mode are held high, so every clock gate is open"
                set gates [list " * Its clock gates are read without the when condition on the arc to GCLK, as in sign-off."]
            }
            default {
                error "MODE is func or shift, not $mode"
            }
        }

        # Read the corner's Liberty as the make step lists it
        # Shift mode must read the sequential cells without the clock gates' when condition, the cells that
        # sign-off and the standalone timing of shift mode read.
        foreach library [need_env LIBERTY] {
            if {$mode eq "shift" && [string match *_SEQ_* [file tail $library]]} {
                set stream [open [need_file $library]]
                set condition [regexp {when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} [read $stream]]
                close $stream
                if {$condition} {
                    error "$library keeps the clock gates' when condition, which shift mode drops"
                }
            }
            read_liberty [need_file $library]
        }
        read_db $input
        set spef [need_file [env_or SPEF [file rootname $input].spef]]

        # Drop the driving cells from a copy of the mode's constraints
        # write_timing_model counts the clock port's driving cell into every arc, and the integrating
        # level drives the ports with its own cells. Every other line of the SDC is kept as it is.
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

        # Time the inputs of each gate one by one, as sign-off does
        time_inputs_alone

        # List the clocks for the header
        set clocks {}
        foreach clock [all_clocks] {
            lappend clocks [format "%s %g ps" [get_name $clock] [get_property $clock period]]
        }
        set library_name ${design_top}_${mode}_$corner

        if {$mode eq "shift"} {

            # Let scan_mode switch in shift mode, with every path that it holds false
            # scan_mode holds the reset synchronizers released. The tool then takes no slew from the held nets, where
            # sign-off takes a gate's slew from every input, held or not, so the AXI handshake gates came out faster.
            set second_stages {}
            foreach cell [get_cells -hierarchical *] {
                if {[is_reset_synchronizer_flop [get_property $cell ref_name]]
                    && ![string match *u_first_stage [get_full_name $cell]]} {
                    lappend second_stages $cell
                }
            }
            if {[llength $second_stages] < 4} {
                error "expected the last stages of four reset synchronizers or more, found [llength $second_stages]"
            }
            unset_case_analysis [get_ports scan_mode]
            set_false_path -from [get_ports scan_mode]
            set_false_path -through [get_pins -of_objects $second_stages -filter "direction == output"]
            puts "constraints: scan_mode switches, its paths and those of [llength $second_stages] synchronizers false"

            # Write the timing model
            write_timing_model -library_name $library_name -cell_name $design_top $output
        } else {

            # Write the early tables with scan_mode held and the late ones with it switching
            # Sign-off takes the arc that scan_mode's value selects in each gate, and a gate's slew from every input,
            # held or not. The tool does only one of the two in a session. Held, a NOR2 of the cfg reset synchronizer
            # before the AXI readies took no slew from scan_mode's net and its late delay came out 8 ps short at SS
            # in release 3.0. Switching, an AO21 before the AXI valids took its fastest arc and its early delay came
            # out 2.7 ps short.
            write_timing_model -library_name $library_name -cell_name $design_top $output.held
            unset_case_analysis [get_ports scan_mode]
            set_false_path -from [get_ports scan_mode]
            puts "constraints: scan_mode switches for the late tables, its paths false"
            write_timing_model -library_name $library_name -cell_name $design_top $output.switching
            puts [exec python3 [file join [file dirname [info script]] late_tables.py] $output.held $output.switching $output]
            file delete $output.held $output.switching
        }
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
            " * $design_top at $corner ([format %g $voltage] V, [format %g $temperature] C), $mode mode" \
            " * Written by flow/handoff.tcl from the routed layout, its extracted wires and [file tail $sdc]" \
            " * without its set_driving_cell lines, so that every arc starts at the port." \
            " * In $mode mode $held." \
            " * Clocks: [join $clocks {, }]." \
            " * Left out: $other mode, which has a view of its own, ${design_top}_${other}_$corner.lib." \
            {*}$gates \
            " * Estimated: the SRAM ($::sram_master) has a typical view only, so its own delays here are the" \
            " * typical ones at every corner, widened by the SRAM derate of the $mode constraints." \
            " */" ""] "\n"]
        set stream [open $output w]
        puts -nonewline $stream "[string range $text 0 [expr {$at - 1}]]$header[string range $text $at end]"
        close $stream
        puts "header: $mode mode at $corner, $other mode left out, SRAM delays typical"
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
