# Clock tree of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read both corners, SS for setup and FF for hold, with the functional mode first
read_timing_corners
read_db [need_file [env_or INPUT_DB $build_dir/3_stitch.odb]]
set_mode func
read_sdc [need_file [need_env SDC_FUNC]]
source $kit_dir/setRC.tcl

# Estimate clock wires on M5, with about a third of the resistance that the kit assumes for clock wires
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]

set db [ord::get_db]
set block [ord::get_db_block]
set output [env_or OUTPUT_DB $build_dir/4_cts.odb]
file mkdir [file dirname $output]
set chain_count 16

proc count_repeaters {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_repeater $inst]} {
            incr count
        }
    }
    return $count
}

proc report_slack {label} {
    puts [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

set repeaters_before [count_repeaters]

# Build one tree from the core_clk pin at the south centre, with LVT buffers
# The builder puts the root buffer at the middle of the sinks, about 90 um north of the pin, and balances the tree
# from there. It is left so, because a root moved down beside the pin left the east port registers 28 ps late. The
# cfg_clk gate and the register file's gates behind it are branches of the tree, balanced against the ungated
# registers. Each SRAM clock pin gets a leaf of its own on the register tree. The builder's own rules are left off, so
# that the trunk gets the double rule below alone.
set tree_start [clock milliseconds]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew [env_or CTS_MAX_SKEW 40] \
    -apply_ndr none
stage_done clock_tree_synthesis $tree_start
report_cts

# Give the trunk double width and spacing
# The trunk is every clock net above the leaves, from the port down to the nets that drive the leaf buffers and gates.
# The rule lowers the trunk's estimated resistance, so it goes on before the arrivals are measured.
create_ndr -name clock_trunk -width *2 -spacing *2
proc rule_trunk {} {
    set ruled 0
    dict for {net sinks} [clock_network] {
        if {!$sinks && [$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr ruled
        }
    }
    return $ruled
}
puts "non-default rule clock_trunk on [rule_trunk] trunk nets"

# Time the tree
# With the tree built, the SDC takes the registers' mean clock arrival as the reference of the port budgets.
set ::clock_tree_built 1
read_sdc [need_file [need_env SDC_FUNC]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene {SS FF} {
    report_clock_latency -scenes $scene
}

# Nominal arrival of a clock's rising edge, midway between early and late as the SDC's reference takes it
proc mid_arrival {pin clock scene} {
    set times [rise_arrival $pin $clock $scene]
    if {![llength $times]} {
        error "no arrival of $clock at [get_full_name $pin] at $scene"
    }
    return [expr {[tcl::mathop::+ {*}$times] / 2.0}]
}

proc mean_arrival {clock scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set times [rise_arrival $pin $clock $scene]
        if {![llength $times]} continue
        set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
        incr count
    }
    if {!$count} {
        error "no register arrival of $clock at $scene"
    }
    return [expr {$sum / $count}]
}

# Move a cell's clock input to the net of the ungated core_clk tree that brings a later pin closest to a target
# The nets whose buffers arrive nearest the target, less the delay from the input to that pin, are tried in turn.
# Returns the arrival reached.
proc hang_on_tree {iterm pin clock target scene} {
    set own_outputs [lmap output [[$iterm getInst] getITerms] {
        expr {[$output isOutputSignal] ? [$output getNet] : [continue]}
    }]
    set input_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set stage_delay [expr {[mid_arrival $pin $clock $scene] - [mid_arrival $input_pin core_clk $scene]}]
    set candidates {}
    dict for {net sinks} [clock_network] {
        if {$net in $own_outputs} continue
        lassign [source_of $net] origin
        if {![is_port_source $origin core_clk]} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
        set times [rise_arrival [get_pins [[$driver getInst] getName]/Y] core_clk $scene]
        if {![llength $times]} continue
        lappend candidates [list $net [expr {abs([tcl::mathop::+ {*}$times] / 2.0 + $stage_delay - $target)}]]
    }
    set best [list [$iterm getNet] [expr {abs([mid_arrival $pin $clock $scene] - $target)}]]
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 4] {
        $iterm disconnect
        $iterm connect [lindex $candidate 0]
        estimate_parasitics -placement
        set gap [expr {abs([mid_arrival $pin $clock $scene] - $target)}]
        if {$gap < [lindex $best 1]} {
            set best [list [lindex $candidate 0] $gap]
        }
    }
    $iterm disconnect
    $iterm connect [lindex $best 0]
    estimate_parasitics -placement
    return [mid_arrival $pin $clock $scene]
}

# Bring the SRAM clocks ahead of the registers
# Every SRAM input asks 50 ps of hold, and the pack registers that drive the inputs stand a short wire away, so with
# balanced clocks each input needs several hold buffers. Each SRAM's leaf buffer is fed from a higher net of the
# tree instead, so that its clock comes ahead of the register mean at SS by the advance, within the skew limit.
# The SRAM's read and write paths have the setup slack to spare.
set sram_advance [env_or SRAM_CLOCK_ADVANCE 30.0]
set sram_gate [env_or SRAM_CLOCK_GATE ""]

# Give each SRAM's clock gate one leaf buffer at its macro's clock pin, where the macros have gates of their own
# The builder leaves one buffer of the root's size on a gate's net with the macro as its only sink, or none. That
# buffer takes the leaf's cell and name, or a new one is put in, and both it and the gate go beside the clock pin. The step
# below then moves the gate's clock input, so that the pin still lands ahead of the registers through its gate.
if {$sram_gate ne ""} {
    set leaf_master [$db findMaster [env_or SRAM_LEAF_BUFFER BUFx6f_ASAP7_75t_L]]
    set index 0
    foreach macro [macro_instances] {
        set gate [sram_gate_of $macro $sram_gate]
        set clock_iterm [$macro findITerm clk]
        set net [$clock_iterm getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [$driver getInst] eq $gate && [llength [$net getITerms]] == 2} {
            set buffer [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
            set leaf_net [odb::dbNet_create $block sram_clock_leaf_net_$index]
            $leaf_net setSigType CLOCK
            $clock_iterm disconnect
            $clock_iterm connect $leaf_net
            [$buffer findITerm Y] connect $leaf_net
            [$buffer findITerm A] connect $net
        } elseif {$driver ne "" && [is_repeater [$driver getInst]] && ![is_inverter [$driver getInst]]
            && [llength [$net getITerms]] == 2} {
            set buffer [$driver getInst]
            $buffer swapMaster $leaf_master
            $buffer rename sram_clock_leaf_$index
        } else {
            error "the clock of [$macro getName] is neither driven by its gate alone nor by one buffer of its own"
        }
        set pin_box [$clock_iterm getBBox]
        set pin_location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
            [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
        place_near $buffer $pin_location
        place_near $gate $pin_location
        incr index
    }
    check_sram_clock_gates $sram_gate
    estimate_parasitics -placement
    puts "$index SRAM clock gates, each with a [$leaf_master getName] leaf buffer at its macro's clock pin"
}

set core_mean [mean_arrival core_clk SS]
foreach macro [macro_instances] {
    set clock_pin [get_pins [$macro getName]/clk]
    if {$sram_gate ne ""} {
        set moved [[sram_gate_of $macro $sram_gate] findITerm CLK]
    } else {
        set leaf [net_driver [[$macro findITerm clk] getNet]]
        if {$leaf eq "" || ![is_repeater [$leaf getInst]] || [llength [[$leaf getNet] getITerms]] != 2} {
            error "the clock of [$macro getName] is not on a leaf buffer of its own"
        }
        set moved [input_iterm [$leaf getInst]]
    }
    set reached [hang_on_tree $moved $clock_pin core_clk [expr {$core_mean - $sram_advance}] SS]
    puts [format "%s clock at %.1f ps against the register mean of %.1f ps at SS" [$macro getName] $reached $core_mean]
}
if {$sram_gate ne ""} {
    puts "SRAM clocks: [llength [check_sram_clock_gates $sram_gate]] macros clocked through their own gates"
}

# Balance the forwarded clock against the cfg_clk registers
# cfg_clk_out is timed as data against the registers' mean arrival, and its hold asks that the forwarded edge not lead
# them. The tree builder leaves the port gate at the root, so the port would lead by the whole cfg_clk branch. The way
# from the port gate to the north pin is buffered first, from beside the gate to the pin. Then the gate's clock is
# moved down the tree to the net that brings the port to the registers' mean plus the margin at FF, where hold is
# judged. Shift mode times the port against the mean of all registers, so the later of the two means counts. The
# margin covers the uncertainty, the derates and this session's blend of corners in the generated clock, which read
# the port about 9 ps later than a session of FF alone. A later port costs hold on the AXI outputs, which are timed
# against it.
lassign [cfg_clock_gates] cfg_gate port_gate
set port [$block findBTerm cfg_clk_out]
set port_net [$port getNet]
set gate_output [$port_gate findITerm GCLK]
if {[$gate_output getNet] ne $port_net} {
    error "cfg_clk_out is not driven straight by its gate"
}
lassign [port_location $port] port_x port_y
set core_box [$block getCoreArea]
set port_y [expr {min($port_y, [microns [$core_box yMax]])}]
lassign [center $port_gate] gate_x gate_y
set distance [expr {abs($port_x - $gate_x) + abs($port_y - $gate_y)}]
set stages [expr {max(2, int(ceil($distance / [env_or FORWARD_REPEATER_SPACING 50.0])) + 1)}]
set net $port_net
for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage - 1) / ($stages - 1)}]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] cfg_clk_out_buffer_$stage]
    set inner [odb::dbNet_create $block cfg_clk_out_stage_$stage]
    $gate_output disconnect
    $gate_output connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set x [expr {$gate_x + $share * ($port_x - $gate_x)}]
    set y [expr {$gate_y + $share * ($port_y - $gate_y)}]
    place_near $buffer [list $x $y]
    set net $inner
}
estimate_parasitics -placement
set register_mean [expr {max([mean_arrival cfg_clk FF], [mean_arrival core_clk FF])}]
set reached [hang_on_tree [$port_gate findITerm CLK] [get_ports cfg_clk_out] cfg_clk_out \
    [expr {$register_mean + [env_or FORWARD_MARGIN 45.0]}] FF]
puts [format "cfg_clk_out: %d buffers to the pin, gate on %s, port at %.1f ps against a register mean of %.1f ps\
 at FF" $stages [[[$port_gate findITerm CLK] getNet] getName] $reached $register_mean]
puts "non-default rule clock_trunk on [rule_trunk] more nets to cfg_clk_out"
set repeaters_tree [count_repeaters]

report_slack "after the tree"

# Add shift mode at FF, so that hold repair also sees the chains as they shift, with every clock gate held open
set ff_libraries {}
foreach library [get_libs *] {
    if {[string match *_FF_* [get_name $library]]} {
        lappend ff_libraries [get_name $library]
    }
}
set_mode shift
define_scene shift_FF -mode shift -liberty [concat $ff_libraries $sram_master]
read_sdc -mode shift [need_file [need_env SDC_SHIFT]]
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement
report_slack "with shift at FF"

# Repair setup, with RVT and LVT buffers
# Sizing may take any Vt, SLVT included, so the census below shows what it spent.
set repair_start [clock milliseconds]
repair_timing -setup -setup_margin [env_or CTS_SETUP_MARGIN 10]
stage_done repair_setup $repair_start
set repeaters_setup [count_repeaters]
report_slack "after setup repair"

# Repair hold with RVT buffers
# The SRAM inputs ask 50 ps of hold, which their library gives. Global routing took up to 8 ps off the hold that
# placement estimates gave here, so the margin of 15 ps leaves the route stage only a small repair.
set hold_start [clock milliseconds]
set_dont_use [get_lib_cells {BUF*_L INV*_L HB*_L}]
repair_timing -hold -hold_margin [env_or CTS_HOLD_MARGIN 15]
stage_done repair_hold $hold_start
set repeaters_hold [count_repeaters]
report_slack "after hold repair"

# Downsize cells on paths with slack where POWER_RECOVERY is tree
if {[env_or POWER_RECOVERY ""] eq "tree"} {
    set recovery_start [clock milliseconds]
    recover_power [env_or POWER_RECOVERY_MARGIN 10]
    stage_done power_recovery $recovery_start
    report_slack "after power recovery"
}

# Legalize
set legal_start [clock milliseconds]
detailed_placement
check_placement
stage_done detailed_placement $legal_start
estimate_parasitics -placement
report_slack "after legalization"

# Check that the chains kept their cells, order and inversion
set report [env_or SCAN_REPORT $build_dir/scan_chains.txt]
set stitched {}
set stream [open [need_file $report]]
while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+)\s+\d+\s+(yes|no)\s} $line -> c inverted]} {
        dict set stitched $c inverted $inverted
    }
}
close $stream
set order {}
set stream [open [need_file [file rootname $report]_order.txt]]
gets $stream
while {[gets $stream line] >= 0} {
    set fields [split $line " "]
    dict lappend order [lindex $fields 0] [lindex $fields 2]
}
close $stream
if {[dict size $stitched] != $chain_count || [dict size $order] != $chain_count} {
    error "$report or its order file does not list $chain_count chains"
}
dict for {c chain} [trace_scan_chains $chain_count] {
    lassign $chain elements inverted
    set names [lmap element $elements { [lindex $element 0] getName }]
    if {$names ne [dict get $order $c] || [dict get $stitched $c inverted] ne [expr {$inverted ? "yes" : "no"}]} {
        error "chain $c no longer reads as in $report"
    }
}
puts "scan chains as stitched: $chain_count chains, same cells, order and inversion"

# Count what the stage added and the Vt census
set added_tree [expr {$repeaters_tree - $repeaters_before}]
set added_setup [expr {$repeaters_setup - $repeaters_tree}]
set added_hold [expr {$repeaters_hold - $repeaters_setup}]
puts "repeaters: $repeaters_before before the tree, $added_tree added by the tree and cfg_clk_out,\
 $added_setup by setup repair, $added_hold by hold repair"
report_vt_census
report_design_area

write_db $output
set def [env_or OUTPUT_DEF [file rootname $output].def]
write_def $def
puts "wrote $output and $def"
stage_done cts $stage_start
