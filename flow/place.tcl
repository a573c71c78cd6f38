# Placement of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_timing_libraries SS
read_db [need_file [env_or INPUT_DB $build_dir/2_scan.odb]]
read_sdc [need_file [need_env SDC_FUNC]]
source $kit_dir/setRC.tcl

# Estimate clock wires on M5 and signal wires on the middle layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
set_routing_layers -signal M2-M7 -clock M4-M7

# Add only RVT and LVT buffers and inverters, in the kit's usual sizes, and no flops or clock gates
# Synthesis put SLVT in the E2 cone. The placer may still resize that logic to another Vt where slack allows.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]

set block [ord::get_db_block]
set density [env_or PLACE_DENSITY 0.60]

# Keep other logic out of the middle of each channel
# The strip along each pin edge stays open for the halo and the subcarrier's own cells at the placement density. The
# middle gets a soft blockage, which global placement keeps free and later repairs (the SRAM hold buffers) may fill.
# Without it the DFT spreads into the channels. A channel without rows is skipped.
set channels 0
foreach channel [macro_channels] {
    lassign $channel west east rows_from rows_to west_faces
    set west_edge [expr {$west eq "" ? [[$block getCoreArea] xMin] : [[$west getBBox] xMax]}]
    set east_box [$east getBBox]
    set gap [microns [expr {[$east_box xMin] - $west_edge}]]
    set height [microns [$east_box dy]]
    set west_halo [microns [expr {$rows_from - $west_edge}]]
    set east_halo [microns [expr {[$east_box xMin] - $rows_to}]]
    set west_cells [expr {$west_faces ? [subcarrier_cell_area $west] : 0.0}]
    set west_strip [expr {$west_halo + $west_cells / ($height * $density)}]
    set east_strip [expr {$east_halo + [subcarrier_cell_area $east] / ($height * $density)}]
    if {$west_strip + $east_strip >= $gap} continue
    set blockage [odb::dbBlockage_create $block \
        [expr {$west_edge + [dbu $west_strip]}] [$east_box yMin] \
        [expr {[$east_box xMin] - [dbu $east_strip]}] [$east_box yMax]]
    $blockage setSoft
    puts [format "channel %.2f um wide beside %s: strips of %.2f and %.2f um, %.2f um blocked" \
        $gap [$east getName] $west_strip $east_strip [expr {$gap - $west_strip - $east_strip}]]
    incr channels
}
puts "soft blockages in $channels channels"

# Hold the output port registers in one column at the east edge, beside their pins
# They are found from the ports, as each out_* pin's driver and the inverter or buffer between it and its flop.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set port_cells {}
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
    }
    set inst [driver_of [$bterm getNet]]
    for {set depth 0} {$inst ne "" && $depth < 3} {incr depth} {
        dict set port_cells [$inst getName] $inst
        if {[string match SDF* [[$inst getMaster] getName]]} break
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
        }] 0]
        set inst [expr {$input eq "" ? "" : [driver_of $input]}]
    }
}
set port_area 0.0
foreach inst [dict values $port_cells] {
    set port_area [expr {$port_area + [scan_area [$inst getMaster]]}]
}
set core_box [$block getCoreArea]
set column_height [microns [expr {$pin_high - $pin_low}]]

# Fill the column's rows to half, beside the end caps that close them, to leave the hold buffers room
set end_cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set column_width [expr {ceil(($port_area / ($column_height * 0.5) + [microns $end_cap]) / 0.054) * 0.054}]
set column [odb::dbRegion_create $block east_ports]
odb::dbBox_create $column [expr {[$core_box xMax] - [dbu $column_width]}] [expr {max($pin_low, [$core_box yMin])}] \
    [$core_box xMax] [expr {min($pin_high, [$core_box yMax])}]
set group [odb::dbGroup_create $column east_ports]
foreach inst [dict values $port_cells] {
    $group addInst $inst
}
puts [format "east port column %.2f um wide, %d cells, %.1f um2" $column_width [dict size $port_cells] $port_area]

# Place globally, driven by timing, and by routing where needed
set routability [env_or PLACE_ROUTABILITY 0]
set place_start [clock milliseconds]
if {$routability} {
    global_placement -timing_driven -routability_driven -density $density
} else {
    global_placement -timing_driven -density $density
}
stage_done global_placement $place_start

# Add the spare cell groups of a production base
if {[env_or SPARE_CELLS 0]} {
    set spare_start [clock milliseconds]
    source [file join [file dirname [info script]] spare_cells.tcl]
    stage_done spare_cells $spare_start
}

# Buffer the ports
# Sign-off asks for a buffer or an inverter at every port that switches. buffer_ports takes the inputs but leaves out
# those under case analysis, so an input that still meets logic (scan_mode) gets its buffer by hand. scan_en gets its
# own when the chains are stitched, above the tree that repair builds below. Outputs get a buffer only where logic
# drives them, because the lanes already leave through their port registers' inverters and cfg_clk_out must stay on
# its gate for the tree stage. The hand-made buffers are marked dont_touch, since repair may remove them otherwise.
set buffer_start [clock milliseconds]
set repeater_pattern {^(BUF|INV|CKINV|HB)}
set core_box [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inserted 0
set buffered_outputs {}
proc buffer_port {bterm} {
    global block core_box inserted buffered_outputs
    set net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ label
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list [microns $x] [microns $y]] -buffer_name ${label}_port_buffer -net_name ${label}_port_net]
    set buffer [$block findInst [get_full_name $buffer]]

    # Leave an output's inner loads on the driver, so that the buffer feeds the port alone
    if {[$bterm getIoType] eq "OUTPUT"} {
        set inner [[$buffer findITerm A] getNet]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $inner
            }
        }
        lappend buffered_outputs [[$bterm getNet] getName]
    }
    $buffer setDoNotTouch 1
    incr inserted
}
set cells_before [llength [$block getInsts]]
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
set input_buffers [expr {[llength [$block getInsts]] - $cells_before}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports scan_en]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp $repeater_pattern [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        buffer_port $bterm
    }
}

# Hold the nets between the ports and their buffers
# Later repairs would otherwise hang loads beside a buffer again, as the tree stage's repair did with a reset
# synchronizer on cfg_rst_n.
set held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports scan_en]} continue
    if {[$bterm getIoType] eq "OUTPUT" && [$net getName] ni $buffered_outputs} continue
    if {![llength [$net getITerms]]} continue
    $net setDoNotTouch 1
    incr held
}
puts "port buffers: $input_buffers on inputs by buffer_ports, $inserted more by hand, $held port nets held"
stage_done buffer_ports $buffer_start

# Repair slew, capacitance and fanout, the scan enable included (it is held by case analysis in func)
set repair_start [clock milliseconds]
estimate_parasitics -placement
repair_design -case_ports
stage_done repair_design $repair_start

# Legalize
set legal_start [clock milliseconds]
detailed_placement
check_placement
stage_done detailed_placement $legal_start

# Report area, Vt census and timing at SS
report_design_area
set census {}
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag
    dict incr census $tag
    incr counted
}
puts -nonewline "Vt census of $counted cells:"
foreach tag {R L SL} {
    set count [expr {[dict exists $census $tag] ? [dict get $census $tag] : 0}]
    puts -nonewline [format " %s %.1f%%" $tag [expr {100.0 * $count / $counted}]]
}
puts ""
estimate_parasitics -placement
report_worst_slack -max
report_tns

set output [env_or OUTPUT_DB $build_dir/3_place.odb]
file mkdir [file dirname $output]
write_db $output
set def [env_or OUTPUT_DEF [file rootname $output].def]
write_def $def
puts "wrote $output and $def"

# Route globally to look at congestion, without keeping the routes
set route_start [clock milliseconds]
global_route -allow_congestion -verbose -congestion_report_file [file rootname $output]_congestion.rpt
stage_done global_route_estimate $route_start
stage_done place $stage_start
