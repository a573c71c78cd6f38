# Synthesis of Shama-PFB

# Take the part from the command line
set part [lindex $argv 0]
if {$part ni {branch top join}} {
    error "usage: gatesyn tools/synth.tcl branch|top|join"
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the settings
set started [clock milliseconds]
set root [file normalize [env_or PROJECT_ROOT [pwd]]]
set synth_dir [file normalize [env_or SYNTH_DIR $root/build/shama_pfb/synth]]
set taps [env_or TAPS 5]
set threads [env_or THREADS 8]
set effort [env_or SYNTH_EFFORT medium]
set branch_flavours [env_or BRANCH_VT SLVT]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_master [env_or SRAM_MASTER fakeram_256x128]
set sram_count [env_or SRAM_COUNT 8]
set synchronizer_count [env_or SYNCHRONIZER_FLOPS 8]
set part_dir $synth_dir/$part
file mkdir $part_dir
set_thread_count $threads
puts "synthesis part $part, TAPS $taps, branch logic $branch_flavours, SRAM $sram_master, $threads threads, effort $effort"

# Read the slow-corner libraries
# A run bars cells for the whole design, so the branch filter is built in a run of its own with its
# own logic flavours (BRANCH_VT, SLVT unless set), and the top run, with RVT and LVT, keeps it as a
# box. Every flop and clock gate comes from the RVT sequential library, so the scan swap finds an
# RVT twin for each.
proc read_logic {flavour} {
    global lib_dir
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
}

read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
switch $part {
    branch {
        foreach flavour $branch_flavours {
            read_logic $flavour
        }
    }
    top {
        read_logic RVT
        read_logic LVT
        read_liberty $lib_dir/$sram_master.lib
    }
    join {
        read_logic RVT
        read_logic LVT
        read_logic SLVT
        read_liberty $lib_dir/$sram_master.lib
    }
}

# Bar cells
# The platform's list eases routing. Flops without a scan twin, latches, scan flops and the other
# clock gates are barred too. The reset synchronizer flop and ICGx1 stay free because the wrappers
# instantiate them, and the join step counts them.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Join the two netlists and time the whole
if {$part eq "join"} {
    set top_text [read [set channel [open $synth_dir/top/shama_pfb.v]]][close $channel]
    set branch_text [read [set channel [open $synth_dir/branch/pfb_branch.v]]][close $channel]

    # Give the branch box the name of the branch netlist
    set boxes [lsort -unique [regexp -all -inline {pfb_branch__[0-9a-f]+} $top_text]]
    if {[llength $boxes] != 1} {
        error "expected one parameter set of pfb_branch in the top netlist, found [llength $boxes]: $boxes"
    }
    regsub -all [lindex $boxes 0] $top_text pfb_branch top_text
    set netlist $synth_dir/shama_pfb.v
    set channel [open $netlist.part w]
    puts -nonewline $channel "$top_text\n$branch_text"
    close $channel
    file rename -force $netlist.part $netlist
    puts "joined [lindex $boxes 0] into $netlist"

    read_rtl $netlist
    link_design -as_written shama_pfb
    read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

    # Count the cells by kind and flavour
    set total 0
    set buffers 0
    set flops 0
    set macros 0
    set gates 0
    set synchronizer_flops 0
    set cell_area 0.0
    array set flavour_count {R 0 L 0 SL 0}
    set foreign {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {$master eq $sram_master} {
            incr macros
            continue
        }
        incr total
        set cell_area [expr {$cell_area + [get_property $cell area]}]
        if {[string match BUF* $master] || [string match HB* $master]} {
            incr buffers
        }
        if {[string match ICG* $master]} {
            incr gates
        }
        if {[string match DFFASRHQN* $master]} {
            incr synchronizer_flops
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            incr flops
            if {![regexp {^DFFHQNx[123]_ASAP7_75t_R$} $master]} {
                lappend foreign $master
            }
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
            incr flavour_count($flavour)
        }
    }

    # Count the SLVT cells in the E2 cones, the fan-in of the carry-save registers
    set carry_save_pins {}
    foreach cell [get_cells -hierarchical {*u_branch.sum_* *u_branch.carry_*}] {
        lappend carry_save_pins [get_pins -of_objects $cell -filter "name == D"]
    }
    if {![llength $carry_save_pins]} {
        error "no E2 carry-save registers found"
    }
    set cone_slvt 0
    foreach cell [get_fanin -to $carry_save_pins -flat -only_cells] {
        if {[string match *_SL [get_property $cell ref_name]]} {
            incr cone_slvt
        }
    }

    set census $synth_dir/census.txt
    set channel [open $census w]
    puts $channel "TAPS $taps"
    puts $channel "cells $total"
    puts $channel "cells_without_buffers [expr {$total - $buffers}]"
    puts $channel "flops $flops"
    puts $channel "synchronizer_flops $synchronizer_flops"
    puts $channel "clock_gates $gates"
    puts $channel "macros $macros"
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    foreach flavour {SL L R} name {SLVT LVT RVT} {
        puts $channel [format "%s %d %.1f%%" $name $flavour_count($flavour) \
            [expr {100.0 * $flavour_count($flavour) / max($total, 1)}]]
    }
    puts $channel [format "SLVT_in_E2_cones %d %.1f%%" $cone_slvt [expr {100.0 * $cone_slvt / max($total, 1)}]]
    close $channel
    puts [string trim [read [set channel [open $census]]][close $channel]]

    # Time each capturing clock
    # The reset synchronizers drive thousands of flops through nets that the layout buffers, so
    # their paths are also left out in a second view.
    set timing $synth_dir/timing.txt
    set starts {}
    foreach pin [all_registers -clock_pins] {
        if {![string match DFFASRHQN* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend starts $pin
        }
    }
    set starts [concat $starts [all_inputs]]
    report_worst_slack > $timing
    set summary {}
    foreach clock {core_clk cfg_clk cfg_clk_out} {
        foreach view {all data} {
            set scratch $synth_dir/timing_$clock.$view.txt
            if {$view eq "all"} {
                report_checks -to [get_clocks $clock] -path_count 1 -format end > $scratch
                report_checks -to [get_clocks $clock] -group_path_count 10 -format end >> $timing
                report_checks -to [get_clocks $clock] -path_count 3 >> $timing
            } else {
                report_checks -from $starts -to [get_clocks $clock] -path_count 1 -format end > $scratch
                report_checks -from $starts -to [get_clocks $clock] -group_path_count 10 -format end >> $timing
                report_checks -from $starts -to [get_clocks $clock] -path_count 3 >> $timing
            }
            set text [read [set channel [open $scratch]]][close $channel]
            file delete $scratch
            if {![regexp {slack (-?[0-9.]+)} $text -> slack]} {
                error "no timed path to $clock in the $view view"
            }
            lappend summary [format "setup slack to %-12s %-4s %9.1f ps" $clock $view $slack]
        }
    }
    set channel [open $synth_dir/slack.txt w]
    puts $channel [join $summary \n]
    close $channel
    puts [join $summary \n]
    report_cell_usage > $synth_dir/cells.txt

    # Refuse flops that the scan swap can't map, and missing synchronizers or macros
    if {[llength $foreign]} {
        error "flops without an RVT scan twin: [lsort -unique $foreign]"
    }
    if {$synchronizer_flops != $synchronizer_count} {
        error "expected $synchronizer_count synchronizer flops, found $synchronizer_flops"
    }
    if {$macros != $sram_count} {
        error "expected $sram_count SRAM macros, found $macros"
    }
    puts [format "synthesis part join done in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
    exit 0
}

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set sources [lsort [glob $root/rtl/*.v]]
if {$part eq "branch"} {
    read_rtl -top pfb_branch -parameter TAPS=$taps $sources
    set top pfb_branch
    set sdc $root/constraints/pfb_branch.sdc
} else {
    read_rtl -top shama_pfb -parameter TAPS=$taps -blackbox pfb_branch -boxes_by_parameters $sources
    set top shama_pfb
    set sdc $root/constraints/func.sdc
}
link_design

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist, with the stages that guide the equivalence check
file delete -force $part_dir/stages
synthesize -effort $effort -stages $part_dir/stages

# Write the netlist and reports
write_netlist $part_dir/$top.v
report_results > $part_dir/results.txt
report_estimate > $part_dir/estimate.txt
report_cell_usage > $part_dir/cells.txt
report_checks -group_path_count 10 -format end > $part_dir/timing.txt
report_checks -path_count 3 >> $part_dir/timing.txt
report_self_check > $part_dir/self_check.txt
puts [string trim [read [set channel [open $part_dir/results.txt]]][close $channel]]
puts [format "synthesis part %s done in %.1f s" $part [expr {([clock milliseconds] - $started) / 1000.0}]]
