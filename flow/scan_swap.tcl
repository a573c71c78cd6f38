# Scan flop swap of Shama-PFB

source [file join [file dirname [info script]] libraries.tcl]
set stage_start [clock milliseconds]
set_thread_count $thread_count

read_timing_libraries SS
read_db [need_file [env_or INPUT_DB $build_dir/2_pdn.odb]]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Sort the sequential cells
set to_swap {}
set synchronizers 0
set already_scan 0
set strangers {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[scan_twin $name] ne ""} {
        lappend to_swap $inst
    } elseif {[is_reset_synchronizer_flop $name]} {
        incr synchronizers
    } elseif {[string match SDF* $name]} {
        incr already_scan
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        lappend strangers "[$inst getName] ($name)"
    }
}
if {[llength $strangers]} {
    error "flops without a scan twin: [lrange $strangers 0 9]"
}
puts "flops to swap [llength $to_swap], reset synchronizer flops kept $synchronizers, scan flops already $already_scan"

# Tie scan inputs low until the chains are stitched, one tie cell for each module's flops
# The tie nets are kept from repair, because stitching replaces them.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ties {}
proc tie_net_for {inst_name} {
    global ties tie_master block
    regsub {[./][^./]*$} $inst_name "" module
    if {![dict exists $ties $module]} {
        set index [dict size $ties]
        set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
        set net [odb::dbNet_create $block scan_tie_net_$index]
        [$tie findITerm L] connect $net
        dict set ties $module $net
    }
    return [dict get $ties $module]
}

# Swap each flop for its scan twin under the same name
# SDFH samples D when SE is low and drives QN, as DFFHQN does. A DFFHQx4 gets an inverter that restores Q.
set swapped 0
set inverted 0
foreach inst $to_swap {
    set name [$inst getName]
    lassign [scan_twin [[$inst getMaster] getName]] twin_name needs_inverter
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no master $twin_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [tie_net_for $name]
    if {$needs_inverter} {
        set output [dict get $nets Q]
        if {$output ne "NULL"} {
            set inverter_master [$db findMaster [regsub {^SDFHx4} $twin_name INVx3]]
            set inverter [odb::dbInst_create $block $inverter_master ${name}_q]
            set inner [odb::dbNet_create $block ${name}_qn]
            [$flop findITerm QN] connect $inner
            [$inverter findITerm A] connect $inner
            [$inverter findITerm Y] connect $output
        }
        incr inverted
    } elseif {[dict get $nets QN] ne "NULL"} {
        [$flop findITerm QN] connect [dict get $nets QN]
    }
    if {$status ne "NONE"} {
        $flop setOrient $orientation
        $flop setLocation {*}$location
        $flop setPlacementStatus $status
    }
    incr swapped
}
foreach net [dict values $ties] {
    set_dont_touch [get_nets [$net getName]]
}
global_connect

# Check that no flop is left without scan but the synchronizers, and that every scan flop is wired
set plain 0
set scan_flops 0
set miswired {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[scan_twin $name] ne ""} {
        incr plain
    }
    if {[string match SDFH* $name]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] ne $scan_enable || [[$inst findITerm SI] getNet] eq "NULL"} {
            lappend miswired [$inst getName]
        }
    }
}
if {$plain || [llength $miswired]} {
    error "$plain flops left without scan, [llength $miswired] scan flops miswired: [lrange $miswired 0 9]"
}
puts "swapped $swapped flops for scan flops ($inverted with an output inverter), $scan_flops scan flops in all, [dict size $ties] tie cells"

set output [env_or OUTPUT_DB $build_dir/2_scan.odb]
file mkdir [file dirname $output]
write_db $output
puts "wrote $output"
stage_done scan_swap $stage_start
