# Scan chain stitching of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

# Read the legalized placement
# Stitching is a stage of its own right after placement, not a step inside it. The chains only need each flop's
# place, which legalization moves by a site or two, so they are ordered as well after it as before. Placement then
# stays one script, the order can be redone without placing again, and the tree is built on the stitched netlist,
# with the lockup latch among its sinks.
read_timing_libraries SS
read_db [need_file [env_or INPUT_DB $build_dir/3_place.odb]]
read_sdc [need_file [need_env SDC_FUNC]]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* BUF*_SL INV*_SL HB*_SL SDF* DFF* ICG* DHL* DLL*}]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Check the scan enables of the clock gates
# Every gate takes SE from scan_en but the two cfg_clk gates, which take scan_mode.
lassign [cfg_clock_gates] cfg_gate port_gate
puts "cfg_clk gate [$cfg_gate getName], port gate [$port_gate getName], every other clock gate on scan_en"

# Sort the scan flops by clock domain
set flops [scan_flops]
set domain_flops [dict create core {} cfg {}]
set domain_of {}
foreach inst $flops {
    set domain [clock_domain_of $inst $cfg_gate]
    dict lappend domain_flops $domain $inst
    dict set domain_of $inst $domain
}
set flop_count [llength $flops]
puts "scan flops $flop_count: [llength [dict get $domain_flops core]] on core_clk,\
 [llength [dict get $domain_flops cfg]] on cfg_clk"

# Order a group of flops along a serpentine of upright strips
# The strips are as wide as makes the way between neighbours shortest (about the root of three times the area a flop
# has) and come in an even number, so that the chain leaves the south of its group and comes back to it.
proc serpentine {insts} {
    if {[llength $insts] < 2} {
        return $insts
    }
    set placed [lmap inst $insts { list $inst {*}[center $inst] }]
    set xs [lmap item $placed { lindex $item 1 }]
    set ys [lmap item $placed { lindex $item 2 }]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strip_width [expr {sqrt(3.0 * $width * $height / [llength $insts])}]
    set strips [expr {max(2, 2 * round($width / $strip_width / 2.0))}]
    set strips [expr {min($strips, [llength $insts])}]
    set by_x [lsort -real -index 1 $placed]
    set ordered {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $by_x] / $strips}]
        set last [expr {($strip + 1) * [llength $by_x] / $strips - 1}]
        set part [lsort -real -index 2 [lrange $by_x $first $last]]
        if {$strip % 2} {
            set part [lreverse $part]
        }
        lappend ordered {*}[lmap item $part { lindex $item 0 }]
    }
    return $ordered
}

# Share the flops out among the chains
# Chains are filled in order with the cfg_clk flops first, so that the domains meet in one chain only, through a
# lockup latch. cfg_clk has its own insertion limit and its skew is bounded only within its domain, so the two
# domains may lie well apart there. The gated branches within a domain share its skew limit, so crossings between
# them get no latch, and hold repair pads them like any path. The core_clk flops go to the chains in bands from
# west to east, each band as many flops as its chain has room for.
set base_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]
set cfg_left [dict get $domain_flops cfg]
set parts {}
for {set c 0} {$c < $chain_count} {incr c} {
    set length [expr {$base_length + ($c < $longer_chains)}]
    set taken [expr {min($length, [llength $cfg_left])}]
    dict set parts $c cfg [lrange $cfg_left 0 [expr {$taken - 1}]]
    set cfg_left [lrange $cfg_left $taken end]
    dict set parts $c room [expr {$length - $taken}]
}
set core_places [lmap inst [dict get $domain_flops core] { list $inst [lindex [center $inst] 0] }]
set core_by_x [lmap item [lsort -real -index 1 $core_places] { lindex $item 0 }]
set next 0
for {set c 0} {$c < $chain_count} {incr c} {
    set room [dict get $parts $c room]
    dict set parts $c core [lrange $core_by_x $next [expr {$next + $room - 1}]]
    incr next $room
}

# Make a net on a pin that has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Free the scan outputs of their tie cells
set old_nets {}
for {set c 0} {$c < $chain_count} {incr c} {
    set net [[$block findBTerm "scan_out\[$c\]"] getNet]
    foreach iterm [$net getITerms] {
        set tie_net [odb::dbNet_create $block scan_out_tie_$c]
        $iterm disconnect
        $iterm connect $tie_net
        dict set old_nets [$tie_net getName] $tie_net
    }
}

# Buffer a long way from a flop's QN to the next cell of its chain
# QN also drives the flop's logic, so a hop longer than the limit gets a buffer beside the flop, and the logic sees
# one short load. Returns the net that the next cell takes.
set hop_limit [env_or SCAN_HOP_LIMIT 20.0]
set hop_buffers 0
proc hop_net {net flop to} {
    global hop_limit hop_buffers buffer_master
    lassign [center $flop] x y
    lassign $to to_x to_y
    if {abs($to_x - $x) + abs($to_y - $y) <= $hop_limit} {
        return $net
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $buffer_master scan_hop_buffer_$hop_buffers]
    [input_iterm $buffer] connect $net
    set hop [odb::dbNet_create $block scan_hop_$hop_buffers]
    [$buffer findITerm Y] connect $hop
    place_near $buffer [list $x $y]
    incr hop_buffers
    return $hop
}

# Stitch each chain: scan_in buffer, flops from QN to SI, lockup latches where the domain changes, scan_out buffer
# The latch is open while the launching flop's clock is low, so it holds the bit for half a cycle after that clock
# rises, whatever the skew to the next domain. The port buffers give each switching scan port a cell of its own.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set latches 0
for {set c 0} {$c < $chain_count} {incr c} {
    set order [concat [serpentine [dict get $parts $c cfg]] [serpentine [dict get $parts $c core]]]

    set in_port [$block findBTerm "scan_in\[$c\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$c\]"]
        $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$c]
    [input_iterm $buffer] connect $in_net
    set chain_net [odb::dbNet_create $block scan_chain_${c}_in]
    [$buffer findITerm Y] connect $chain_net
    place_near $buffer [port_location $in_port]

    set previous ""
    foreach inst $order {
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_$c]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $chain_net
            set chain_net [odb::dbNet_create $block scan_chain_${c}_lockup]
            [$latch findITerm Q] connect $chain_net
            place_near $latch [center $previous]
            set previous ""
            incr latches
        }
        if {$previous ne ""} {
            set chain_net [hop_net $chain_net $previous [center $inst]]
        }
        set scan_input [$inst findITerm SI]
        set tie_net [$scan_input getNet]
        if {$tie_net ne "NULL"} {
            dict set old_nets [$tie_net getName] $tie_net
            $tie_net setDoNotTouch 0
            $scan_input disconnect
        }
        $scan_input connect $chain_net
        set chain_net [net_of [$inst findITerm QN] [$inst getName]_qn]
        set previous $inst
    }

    set out_port [$block findBTerm "scan_out\[$c\]"]
    set chain_net [hop_net $chain_net $previous [port_location $out_port]]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
    [input_iterm $buffer] connect $chain_net
    [$buffer findITerm Y] connect [$out_port getNet]
    place_near $buffer [port_location $out_port]
}
puts "stitched $chain_count chains with $latches lockup latches and $hop_buffers buffers on hops over $hop_limit um"

# Remove the tie cells, and the buffers that repair put behind them, that held SI and scan_out
set removed 0
while {[dict size $old_nets]} {
    set name [lindex [dict keys $old_nets] 0]
    set net [dict get $old_nets $name]
    dict unset old_nets $name
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    if {$driver eq "" || !([is_repeater $driver] || [string match TIE* [[$driver getMaster] getName]])} continue
    if {[is_repeater $driver]} {
        set input [[input_iterm $driver] getNet]
        dict set old_nets [$input getName] $input
    }
    odb::dbInst_destroy $driver
    incr removed
}
puts "removed $removed tie cells and buffers behind them"
global_connect

# Check the chains as the netlist now reads
trace_scan_chains $chain_count

# Give scan_en a buffer of its own at the port, above the tree that placement built
# Placement's repair leaves the nearest loads on the port's net. The new buffer takes them all, so that the port
# drives one cell.
set enable_port [$block findBTerm scan_en]
lassign [port_location $enable_port] x y
set core_box [$block getCoreArea]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_tree \
    -location [list $x [expr {max($y, [microns [$core_box yMin]])}]]

# Check the scan enable tree
# No SE pin may hang on the port's own net, and the tree must reach every SE pin of the flops and of the gates
# on scan_en through buffers or pairs of inverters.
set levels 0
set buffers 0
set widest 0
set reached 0
set frontier [list [list [$enable_port getNet] 0]]
while {[llength $frontier]} {
    set below {}
    foreach item $frontier {
        lassign $item net inverted
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set widest [expr {max($widest, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                incr buffers
                lappend below [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
            } elseif {$levels == 0} {
                error "[$inst getName]/[[$iterm getMTerm] getName] hangs on the scan_en port without a buffer"
            } elseif {$inverted} {
                error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            } else {
                incr reached
            }
        }
    }
    set frontier $below
    incr levels
}
set enable_pins [expr {[llength $flops] + [llength [lmap inst [$block getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]] - 2}]
if {$reached != $enable_pins} {
    error "the scan enable tree reaches $reached pins, not the $enable_pins SE pins on scan_en"
}
puts "scan enable tree: $buffers buffers and inverters in [expr {$levels - 1}] levels,\
 at most $widest loads a net, $reached SE pins"

# Legalize the new cells and repair the long nets to the ports
set repair_start [clock milliseconds]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
stage_done repair_design $repair_start
set chains [trace_scan_chains $chain_count]

# Write the chain report and the order of each chain
# The report names each chain's ends and whether scan_out carries the complement of the bit at scan_in. The order
# file lists every cell from scan_in on and whether it holds the complement, for the scan shift simulation.
set report [env_or SCAN_REPORT $build_dir/scan_chains.txt]
set order_file [file rootname $report]_order.txt
file mkdir [file dirname $report]
set stream [open $report w]
set order_stream [open $order_file w]
puts $stream [format "%-6s %-7s %-9s %-8s %-60s %s" chain length inverted lockups \
    "first flop (at scan_in)" "last flop (at scan_out)"]
puts $order_stream "chain position cell domain inverted"
set lengths {}
dict for {c chain} $chains {
    lassign $chain elements inverted
    set cells [lmap element $elements { expr {[lindex $element 1] eq "latch" ? [continue] : [lindex $element 0]} }]
    set lockups [lmap element $elements {
        expr {[lindex $element 1] eq "latch" ? [[lindex $element 0] getName] : [continue]}
    }]
    lappend lengths [llength $cells]
    puts $stream [format "%-6d %-7d %-9s %-8d %-60s %s" $c [llength $cells] [expr {$inverted ? "yes" : "no"}] \
        [llength $lockups] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    set position 0
    foreach element $elements {
        lassign $element inst domain element_inverted
        if {$domain eq "latch"} {
            puts $order_stream [format "%d - %s %s %d" $c [$inst getName] $domain $element_inverted]
            continue
        }
        puts $order_stream [format "%d %d %s %s %d" $c $position [$inst getName] $domain $element_inverted]
        incr position
    }
}
close $order_stream
puts $stream ""
puts $stream "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $flop_count scan flops, $latches lockup latches"
puts $stream "Each scan flop takes SI from the QN of the flop before it, so the bit is inverted at every flop."
puts $stream "The reset synchronizers are not scanned and end no chain."
close $stream
puts "wrote $report and $order_file"

set output [env_or OUTPUT_DB $build_dir/3_stitch.odb]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
stage_done scan_stitch $stage_start
