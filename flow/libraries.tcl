# Kit libraries and shared settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set design_top shama_pfb
source [file join [file dirname [file normalize [info script]]] .. tools layout_hooks.tcl]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set build_dir [env_or BUILD_DIR build/shama_pfb]
set thread_count [env_or THREADS 8]

# SRAM macro of the level and how many it places
set sram_master [env_or SRAM_MASTER fakeram_256x128]
set sram_count [env_or SRAM_COUNT 8]

proc read_layout_libraries {} {
    global kit_dir vt_tags sram_master
    read_lef [need_file $kit_dir/lef/asap7_tech_1x_201209.lef]
    foreach tag $vt_tags {
        read_lef [need_file $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
    }
    read_lef [need_file $kit_dir/lef/$sram_master.lef]
}

# Read one corner: SS (0.63 V, 100 C) or FF
proc read_timing_libraries {corner} {
    global kit_lib_dir vt_names sram_master
    foreach vt $vt_names {
        foreach name [list \
            AO_${vt}_${corner}_nldm_211120.lib.gz \
            INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz \
            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty [need_file $kit_lib_dir/asap7sc7p5t_$name]
        }
    }
    read_liberty [need_file $kit_lib_dir/$sram_master.lib]
}

# Return {scan_master needs_inverter} for a flop that has a scan twin, or {} for any other master.
# DFFHQNx* and SDFHx* both drive QN; DFFHQx4 drives Q, so its twin needs an inverter on QN.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive tag]} {
        return [list SDFHx${drive}_ASAP7_75t_$tag 0]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
        return [list SDFHx4_ASAP7_75t_$tag 1]
    }
    return {}
}

proc is_reset_synchronizer_flop {master_name} {
    return [regexp {^DFFASRHQNx1_ASAP7_75t_(R|L|SL)$} $master_name]
}

proc microns {dbu_value} {
    return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Return {west east rows_from rows_to west_faces} for each channel west of an SRAM's pin edge (R0) that has rows
# The channel is closed on the west by the nearest macro in the row, facing it (MY) or turning its back on it (R0),
# or by the core's edge, in which case west is empty. rows_from and rows_to bound the channel's rows in x, in database
# units. Only a facing west macro has its pins in the channel.
proc macro_channels {} {
    set block [ord::get_db_block]
    set core_box [$block getCoreArea]
    set channels {}
    foreach east [macro_instances] {
        if {[$east getOrient] ne "R0"} continue
        set east_box [$east getBBox]
        set west ""
        set west_x [$core_box xMin]
        foreach other [macro_instances] {
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$east_box yMin] || [$other_box xMax] > [$east_box xMin]} continue
            if {[$other_box xMax] >= $west_x} {
                set west $other
                set west_x [$other_box xMax]
            }
        }
        set west_faces [expr {$west ne "" && [$west getOrient] eq "MY"}]
        set gap [microns [expr {[$east_box xMin] - $west_x}]]
        if {$gap < 2.0 || $gap > 40.0} continue
        set rows_from [$east_box xMin]
        set rows_to $west_x
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] >= $west_x && [$row_box xMax] <= [$east_box xMin]
                && [$row_box yMin] >= [$east_box yMin] && [$row_box yMax] <= [$east_box yMax]} {
                set rows_from [expr {min($rows_from, [$row_box xMin])}]
                set rows_to [expr {max($rows_to, [$row_box xMax])}]
            }
        }
        if {$rows_to > $rows_from} {
            lappend channels [list $west $east $rows_from $rows_to $west_faces]
        }
    }
    return $channels
}

# Area of a cell, a flop counted as its scan twin
proc scan_area {master} {
    set db [ord::get_db]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        lassign $twin twin_name needs_inverter
        set twin_master [$db findMaster $twin_name]
        if {$twin_master eq "NULL"} {
            error "no LEF master $twin_name for [$master getName]"
        }
        set area [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]]}]
        if {$needs_inverter} {
            set inverter [$db findMaster INVx3_ASAP7_75t_R]
            set area [expr {$area + [microns [$inverter getWidth]] * [microns [$inverter getHeight]]}]
        }
        return $area
    }
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Subcarriers whose words a macro holds, read from its hierarchical name
proc macro_subcarriers {macro} {
    set name [$macro getName]
    if {[regexp {^sram_pair\\?\[(\d+)\\?\]} $name -> pair]} {
        return [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    }
    if {[regexp {subcarrier\\?\[(\d+)\\?\]} $name -> index]} {
        return [list $index]
    }
    error "cannot read a subcarrier number from $name"
}

# Area of the cells that belong to a macro's subcarrier, read from the hierarchical names
# The macro sits two levels under its subcarrier (the SRAM wrapper, then the macro).
# A macro of a pair wrapper (sram_pair[k]) holds subcarriers 2k and 2k+1, whose units lie beside it in the hierarchy.
proc subcarrier_cell_area {macro} {
    set name [$macro getName]
    if {[regexp {^sram_pair\\?\[(\d+)\\?\]} $name -> pair]} {
        set subcarriers [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        set area 0.0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^subcarrier\\?\[(\d+)\\?\][./]} [$inst getName] -> index] || $index ni $subcarriers} continue
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set area [expr {$area + [scan_area $master]}]
        }
        return $area
    }
    if {![regsub {[./][^./]+[./][^./]+$} $name "" prefix]} {
        return 0.0
    }
    set area 0.0
    set length [string length $prefix]
    foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getName]
        if {[string range $other 0 [expr {$length - 1}]] ne $prefix || [string index $other $length] ni {. /}} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [scan_area $master]}]
    }
    return $area
}

proc stage_done {name start} {
    puts [format "stage %s done in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Read SS and FF as the two corners of one session, for repairs that weigh setup and hold together
proc read_timing_corners {} {
    global kit_lib_dir vt_names sram_master
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $vt_names {
            foreach name [list \
                AO_${vt}_${corner}_nldm_211120.lib.gz \
                INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                SEQ_${vt}_${corner}_nldm_220123.lib] {
                read_liberty -corner $corner [need_file $kit_lib_dir/asap7sc7p5t_$name]
            }
        }
        read_liberty -corner $corner [need_file $kit_lib_dir/$sram_master.lib]
    }
}

# Add a shift scene for each corner given, beside the func scenes of read_timing_corners
proc define_shift_scenes {corners} {
    global sram_master
    set_mode func
    set libraries {}
    foreach lib [get_libs *] {
        set name [get_name $lib]
        foreach corner $corners {
            if {[string match *_${corner}_* $name]} {
                dict lappend libraries $corner $name
            }
        }
    }
    set_mode shift
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [concat [dict get $libraries $corner] $sram_master]
    }
    set_mode func
}

# Read both modes' constraints on extracted wires, behind the clock tree
# The wires are read before the constraints, so that the port budgets take their reference register from the
# routed clock arrivals, and again after them, so that the constraints' loads are timed.
proc read_routed_constraints {spef} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [need_file [need_env SDC_FUNC]]
    read_sdc -mode shift [need_file [need_env SDC_SHIFT]]
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    read_spef $spef
}

# Scan chains and clock domains
# A repeater is a buffer, an inverter (the clock inverters too) or a hold buffer. Tracing goes through repeaters so
# that chains and clock paths read the same before and after the tree and the repairs.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINVDC)[^_]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^(INV|CKINVDC)} [[$inst getMaster] getName]]
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Return {driver inversions}: the first driver behind the net that is not a repeater, an iterm or an input bterm
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return [list "" $inversions]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list $bterm $inversions]
                }
            }
            return [list "" $inversions]
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list $driver $inversions]
        }
        if {[is_inverter $inst]} {
            incr inversions
        }
        set net [[input_iterm $inst] getNet]
    }
    error "no source found behind [$net getName] within 200 repeaters"
}

proc source_name {driver} {
    if {$driver eq ""} {
        return "nothing"
    }
    if {[string match *dbBTerm* $driver]} {
        return "port [$driver getName]"
    }
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc is_port_source {driver name} {
    return [expr {$driver ne "" && [string match *dbBTerm* $driver] && [$driver getName] eq $name}]
}

# Return the two cfg_clk gates {cfg_gate port_gate}: the only clock gates whose SE comes from scan_mode
# The port gate drives cfg_clk_out, the other one cfg_clk. Every other gate must take its SE from scan_en.
proc cfg_clock_gates {} {
    set block [ord::get_db_block]
    set on_mode {}
    set strays {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lassign [source_of [[$inst findITerm SE] getNet]] driver inversions
        if {[is_port_source $driver scan_mode] && !($inversions % 2)} {
            lappend on_mode $inst
        } elseif {![is_port_source $driver scan_en] || $inversions % 2} {
            lappend strays "[$inst getName] SE from [source_name $driver]"
        }
    }
    if {[llength $strays]} {
        error "clock gates whose SE is neither scan_en nor scan_mode: [lrange $strays 0 9]"
    }
    if {[llength $on_mode] != 2} {
        error "expected two clock gates with SE on scan_mode, found [llength $on_mode]"
    }
    set port_net [[$block findBTerm cfg_clk_out] getNet]
    lassign [source_of $port_net] port_driver
    if {$port_driver eq "" || [string match *dbBTerm* $port_driver] || [$port_driver getInst] ni $on_mode} {
        error "cfg_clk_out is not driven by a clock gate on scan_mode"
    }
    set port_gate [$port_driver getInst]
    set cfg_gate [lindex [lsearch -all -inline -not -exact $on_mode $port_gate] 0]
    return [list $cfg_gate $port_gate]
}

# Return the clock domain of a sequential cell, cfg when its clock passes the cfg_clk gate and core otherwise
# Clock gates and repeaters are passed on the way to the core_clk port; anything else is an error.
proc clock_domain_of {inst cfg_gate} {
    set net [[$inst findITerm CLK] getNet]
    set domain core
    for {set depth 0} {$depth < 20} {incr depth} {
        lassign [source_of $net] driver inversions
        if {$inversions % 2} {
            error "the clock of [$inst getName] is inverted"
        }
        if {[is_port_source $driver core_clk]} {
            return $domain
        }
        if {$driver eq "" || [string match *dbBTerm* $driver]
            || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "the clock of [$inst getName] comes from [source_name $driver]"
        }
        if {[$driver getInst] eq $cfg_gate} {
            set domain cfg
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    error "the clock of [$inst getName] passes more than 20 clock gates"
}

# Return the clock gate or port that a cell's clock comes from, through the repeaters of the tree
proc clock_branch_of {inst} {
    lassign [source_of [[$inst findITerm CLK] getNet]] driver
    return [source_name $driver]
}

# Spare flops (spare_*) stay off the chains, so that one put to use by a metal change leaves them as they are
proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_lockup_latch {inst} {
    return [string match DLL* [[$inst getMaster] getName]]
}

# Walk every chain back from scan_out[c] to scan_in[c] and return {c {elements inverted}}
# An element is {instance domain inverted}, in order from scan_in, where domain is core, cfg or latch and inverted
# tells whether the cell holds the complement of the bit that entered at scan_in. The chain's own inverted tells the
# same of scan_out. Each scan flop must sit in exactly one chain, the chains must differ by one flop at most, and
# where a chain passes from one clock domain to the other a lockup latch on the launching flop's clock branch (the
# same gate or port behind the tree's buffers) must stand between the two.
proc trace_scan_chains {chain_count} {
    set block [ord::get_db_block]
    lassign [cfg_clock_gates] cfg_gate
    set seen {}
    set chains {}
    for {set c 0} {$c < $chain_count} {incr c} {
        set out_port [$block findBTerm "scan_out\[$c\]"]
        set in_port [$block findBTerm "scan_in\[$c\]"]
        if {$out_port eq "NULL" || $in_port eq "NULL"} {
            error "no port scan_out\[$c\] or scan_in\[$c\]"
        }

        # Collect the cells from scan_out back, with the inverters behind each
        set steps {}
        set net [$out_port getNet]
        while 1 {
            lassign [source_of $net] driver inversions
            set steps [linsert $steps 0 $inversions]
            if {[is_port_source $driver "scan_in\[$c\]"]} break
            if {$driver eq "" || [string match *dbBTerm* $driver]} {
                error "chain $c reaches [source_name $driver] instead of scan_in\[$c\]"
            }
            set inst [$driver getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                error "[source_name $driver] is reached twice, in chain [dict get $seen $name] and chain $c"
            }
            dict set seen $name $c
            set pin [[$driver getMTerm] getName]
            if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "QN"} {
                set steps [linsert $steps 0 [list $inst [clock_domain_of $inst $cfg_gate]]]
                set net [[$inst findITerm SI] getNet]
            } elseif {[is_lockup_latch $inst] && $pin eq "Q"} {
                set steps [linsert $steps 0 [list $inst latch]]
                set net [[$inst findITerm D] getNet]
            } else {
                error "chain $c passes [source_name $driver], which is neither a scan flop's QN nor a lockup latch"
            }
        }

        # Follow the bit forward from scan_in
        # steps alternates the inverters ahead of a cell and the cell itself, and ends with those ahead of scan_out.
        set inverted [expr {[lindex $steps 0] % 2}]
        set elements {}
        foreach {cell inversions} [lrange $steps 1 end] {
            lassign $cell inst domain
            lappend elements [list $inst $domain $inverted]
            if {$domain ne "latch"} {
                set inverted [expr {!$inverted}]
            }
            set inverted [expr {($inverted + $inversions) % 2}]
        }
        dict set chains $c [list $elements $inverted]
    }

    # Check coverage
    set missing {}
    foreach inst [scan_flops] {
        if {![dict exists $seen [$inst getName]]} {
            lappend missing [$inst getName]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] scan flops are in no chain, such as [lrange $missing 0 4]"
    }

    # Check the lockups at each change of domain
    set lengths {}
    dict for {c chain} $chains {
        set previous ""
        set latch ""
        set length 0
        foreach element [lindex $chain 0] {
            lassign $element inst domain
            if {$domain eq "latch"} {
                set latch $inst
                continue
            }
            incr length
            if {$previous ne "" && [lindex $previous 1] ne $domain} {
                set launch [lindex $previous 0]
                if {$latch eq ""} {
                    error "chain $c passes from [lindex $previous 1] to $domain after [$launch getName]\
                        without a lockup latch"
                }
                if {[clock_branch_of $latch] ne [clock_branch_of $launch]} {
                    error "lockup latch [$latch getName] in chain $c is not on the clock branch of [$launch getName]"
                }
            }
            set previous $element
            set latch ""
        }
        lappend lengths $length
    }

    # Check the balance
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        error "chains of $shortest to $longest flops are not balanced"
    }
    return $chains
}

# Return {early late} of the rising edge of a clock at a pin in one scene, or {} where it does not arrive
proc rise_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Put a new cell at a point, for the next legalization to settle
proc place_near {inst location} {
    lassign $location x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Print the share of each Vt among the standard cells, taps, fill and decap left out
proc report_vt_census {} {
    set census {}
    set counted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE CORE_SPACER}} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag]} continue
        dict incr census $tag
        incr counted
    }
    puts -nonewline "Vt census of $counted cells:"
    set shares {}
    foreach tag {R L SL} {
        set count [expr {[dict exists $census $tag] ? [dict get $census $tag] : 0}]
        dict set shares $tag [expr {100.0 * $count / max($counted, 1)}]
        puts -nonewline [format " %s %.1f%%" $tag [dict get $shares $tag]]
    }
    puts ""
    return $shares
}

# Return the data and enable pins of the control registers and clock gates
# These are the register file, the core and block control and the commutator's stages, and the gates named by
# VT_CONTROL_GATES, such as the SRAM clock gates, which take their enable from the block control.
proc control_ends {} {
    set ends {}
    foreach pattern [concat {u_regs.* u_core_control.* u_block_control.* u_commutator.stage_*} [env_or VT_CONTROL_GATES ""]] {
        foreach cell [get_cells -quiet $pattern] {
            if {![get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} continue
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ne "CLK"} {
                    lappend ends $pin
                }
            }
        }
    }
    if {![llength $ends]} {
        error "no control registers found"
    }
    return $ends
}

# Read a layout's extraction, or estimate its wires from the placement without one, and say which
proc read_parasitics {spef} {
    global kit_dir
    if {$spef ne ""} {
        read_spef [need_file $spef]
        return "extracted ([file tail $spef])"
    }
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_wire_rc -signal -layers {M4 M5}
    estimate_parasitics -placement
    return "placement estimate"
}

# Spend the slack above a setup margin for power and area
# Setup repair then resizes cells both ways, down where a path has slack and up where that costs less elsewhere.
# Only the slack above each path's own floor is spent: the control cones keep theirs for metal-only changes, and the
# spare cells stay as placed, so both are dont_touch for the step. Vt is left to the recovery after routing.
proc recover_power {margin} {
    set block [ord::get_db_block]
    set kept {}
    foreach cell [concat [get_fanin -to [control_ends] -flat -only_cells] [get_cells -quiet spare_*]] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            dict set kept [$inst getName] $inst
        }
    }
    dict for {name inst} $kept {
        $inst setDoNotTouch 1
    }
    report_design_area
    repair_setup_for_power $margin
    dict for {name inst} $kept {
        $inst setDoNotTouch 0
    }
    puts "power recovery: slack above $margin ps spent for power, [dict size $kept] control and spare cells kept"
    report_design_area
}

# Return a macro's own clock gate, the instance at path in the macro's wrapper
proc sram_gate_of {macro path} {
    set name [regsub {[^.]+$} [$macro getName] $path]
    set gate [[ord::get_db_block] findInst $name]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$macro getName] has no clock gate $name"
    }
    return $gate
}

# Check that each macro's clock comes from its own gate through one leaf buffer of its own
# The gate's output must drive that buffer alone, and the gate's clock must come from the core_clk port through
# repeaters only, so that no macro is clocked past its gate. Returns the leaf buffers.
proc check_sram_clock_gates {path} {
    set leaves {}
    foreach macro [macro_instances] {
        set gate [sram_gate_of $macro $path]
        set name [$macro getName]
        set net [[$macro findITerm clk] getNet]
        set leaf [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$leaf eq "" || ![is_repeater [$leaf getInst]] || [is_inverter [$leaf getInst]]
            || [llength [$net getITerms]] != 2} {
            error "the clock of $name is not on a leaf buffer of its own"
        }
        set gated [[input_iterm [$leaf getInst]] getNet]
        set driver [expr {$gated eq "NULL" ? "" : [net_driver $gated]}]
        if {$driver eq "" || [$driver getInst] ne $gate || [[$driver getMTerm] getName] ne "GCLK"} {
            error "the clock of $name does not pass through its own gate [$gate getName]"
        }
        if {[llength [$gated getITerms]] != 2} {
            error "the gate [$gate getName] of $name drives more than its leaf buffer"
        }
        lassign [source_of [[$gate findITerm CLK] getNet]] source inversions
        if {![is_port_source $source core_clk] || $inversions % 2} {
            error "the gate [$gate getName] of $name is clocked from [source_name $source]"
        }
        lappend leaves [$leaf getInst]
    }
    if {![llength $leaves]} {
        error "no macro found to check its clock gate"
    }
    return $leaves
}

# List the nets of the clock network from the core_clk port, through repeaters and clock gates
# Returns {net has_sinks} pairs. A net with sinks drives a register, latch or SRAM clock pin.
proc clock_network {} {
    set block [ord::get_db_block]
    set found {}
    set frontier [list [[$block findBTerm core_clk] getNet]]
    while {[llength $frontier]} {
        set below {}
        foreach net $frontier {
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    lappend below [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend below [[$inst findITerm GCLK] getNet]
                } else {
                    set sinks 1
                }
            }
            dict set found $net $sinks
        }
        set frontier $below
    }
    return $found
}
