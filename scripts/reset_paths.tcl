# Asynchronous reset paths of Shama-PFB

source [file join [file dirname [info script]] .. flow libraries.tcl]

# Read the netlist and its functional clocks
# Any corner gives the cell functions.
set netlist [need_file [need_env NETLIST]]
read_timing_libraries FF
read_verilog $netlist
link_design $design_top
read_sdc [need_file [need_env SDC]]

# Hold the test ports at their functional values
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Ready and valid outputs that the fabric resets with cfg_rst_n, so that reset may drop them at once
set fabric_outputs {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_rvalid}

# The walks give a top-level port as a pin without an instance part
proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc clocks_of {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_full_name $clock]
    }
    return [lsort $names]
}

# Clocks of an endpoint's cell, read before any reset is asserted, since an asserted reset may stop a clock
proc end_clock {pin} {
    if {[is_port $pin]} {
        return {}
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin eq ""} {
        return {}
    }
    return [clocks_of $clock_pin]
}

proc clock_text {clocks} {
    return [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]
}

proc pin_text {pin} {
    if {[is_port $pin]} {
        return "port [get_full_name $pin]"
    }
    return [get_full_name $pin]
}

# Find each reset's asynchronous sources
# A synchronizer flop whose set or reset pin the port reaches changes its QN at the moment of assertion: a set
# flop's QN falls and a reset flop's QN rises.
set flops {}
foreach cell [get_cells -hierarchical *] {
    if {[is_reset_synchronizer_flop [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
if {![llength $flops]} {
    error "no synchronizer flops in $netlist"
}
foreach reset {core_rst_n cfg_rst_n} {
    set port [get_ports $reset]
    set sources($reset) [list [list $port 0 {}]]
    foreach flop $flops {
        foreach async {SETN RESETN} value {0 1} {
            set pin [get_pins [get_full_name $flop]/$async]
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                if {[is_port $start] && [get_full_name $start] eq $reset} {
                    set clock [clocks_of [get_pins [get_full_name $flop]/CLK]]
                    lappend sources($reset) [list [get_pins [get_full_name $flop]/QN] $value $clock]
                }
            }
        }
    }
    puts "reset paths: $reset asserts [expr {[llength $sources($reset)] - 1}] synchronizer outputs at once"
    if {[llength $sources($reset)] < 2} {
        error "$reset reaches no synchronizer's set or reset pin"
    }
}

# Judge every endpoint that each reset reaches before it is registered
# A register must be cleared by the synchronizer output that reaches it, on that synchronizer's own clock, or be a
# synchronizer's first stage. A clock gate must be held open by it on that clock, so that the registers behind it are
# cleared. An SRAM input is never cleared, and an output pin may only be one of the fabric's ready and valid outputs
# under cfg_rst_n. Anything else can sample the reset's edge in a capture window. The walk takes every delay arc,
# also one that scan_mode's constant closes in the functional constraints, so that it stops only at such endpoints.
set failures 0
set reached 0
foreach reset {core_rst_n cfg_rst_n} {
    set ends {}
    foreach source $sources($reset) {
        lassign $source pin value clock
        foreach end [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] {
            if {$end ne $pin} {
                lappend ends [list $pin $end $clock [end_clock $end]]
            }
        }
    }

    foreach source $sources($reset) {
        lassign $source pin value clock
        set_case_analysis $value $pin
    }

    set counts [dict create]
    foreach pair $ends {
        lassign $pair source end source_clock own_clock
        incr reached
        set value [sta::pin_sim_logic_value $end]
        set constant [expr {$value eq "0" || $value eq "1"}]
        if {[is_port $end]} {
            set kind output
            set verdict [expr {$reset eq "cfg_rst_n" && [get_full_name $end] in $fabric_outputs && $constant}]
            set reason "an output pin"
        } else {
            set cell [get_cells -of_objects $end]
            set master [get_property $cell ref_name]
            set lib_pin [get_property $end lib_pin_name]
            set same_clock [expr {$source_clock ne {} && $own_clock eq $source_clock}]
            if {[is_reset_synchronizer_flop $master]} {
                set kind synchronizer
                set verdict [expr {$lib_pin in {D SETN RESETN}}]
                set reason "a synchronizer's $lib_pin"
            } elseif {[string match ICG* $master]} {
                set kind gate
                set verdict [expr {$lib_pin eq "ENA" && $value eq "1" && $same_clock}]
                set reason "a clock gate's $lib_pin at $value on [clock_text $own_clock] from [clock_text $source_clock]"
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                set kind register
                set verdict [expr {$lib_pin ne "CLK" && $constant && $same_clock}]
                set reason "a register's $lib_pin at $value on [clock_text $own_clock] from [clock_text $source_clock]"
            } elseif {$master eq $sram_master} {
                set kind sram
                set verdict 0
                set reason "an SRAM's $lib_pin, which no reset clears"
            } else {
                set kind other
                set verdict 0
                set reason "$lib_pin of $master"
            }
        }
        dict incr counts "$kind [expr {$verdict ? {cleared or allowed} : {FAIL}}]"
        if {!$verdict} {
            incr failures
            puts "reset paths: FAIL $reset: [pin_text $source] reaches [pin_text $end], $reason"
        }
    }
    foreach key [lsort [dict keys $counts]] {
        puts [format "reset paths: %-10s %-28s %6d" $reset $key [dict get $counts $key]]
    }

    foreach source $sources($reset) {
        unset_case_analysis [lindex $source 0]
    }
}

if {$failures} {
    error "$failures of $reached endpoints reached by an asserted reset can sample its edge"
}
puts "reset paths: $reached endpoints reached by an asserted reset, none that can sample its edge"
