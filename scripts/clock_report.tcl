# Clock insertion and skew report of Shama-PFB

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count

# Time one corner a session, so that the divided clock takes no other corner's latency
set corner [need_env CORNER]
if {$corner ni {SS FF TT}} {
    error "CORNER is SS, FF or TT, not $corner"
}
set limits [dict create \
    core_clk [list [env_or CORE_INSERTION_LIMIT 350.0] [env_or SKEW_LIMIT 80.0]] \
    cfg_clk [list [env_or CFG_INSERTION_LIMIT 420.0] [env_or SKEW_LIMIT 80.0]]]

read_timing_libraries $corner
set input [need_file [env_or INPUT_DB $build_dir/4_cts.odb]]
read_db $input
set_mode func
set ::clock_tree_built 1
read_sdc [need_file [need_env SDC_FUNC]]
set_propagated_clock [all_clocks]
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M4 M5}
if {[env_or SPEF ""] ne ""} {
    read_spef [need_file $::env(SPEF)]
} else {
    estimate_parasitics -placement
}
set scene [get_name [lindex [get_scenes] 0]]

set report [env_or REPORT_FILE $build_dir/clock_report/$corner.txt]
file mkdir [file dirname $report]
set stream [open $report w]
proc say {line} {
    global stream
    puts $stream $line
    puts $line
}
set failures {}

# Collect the clock pins of every flop, latch and SRAM
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        lappend sinks [$inst getName]/CLK
    } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [$inst getName]/clk
    }
}

# Early and late arrival of a sink's active edge, from the edge at the port that makes it
# A falling-edge sink, such as version 0x04's stage of the cfg reset, is clocked through an inverter by the clock's
# fall, which comes half a period after its rise.
proc sink_arrival {pin clock scene} {
    set times [rise_arrival $pin $clock $scene]
    if {[llength $times]} {
        return $times
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock v) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    set fall [expr {[get_property [get_clocks $clock] period] / 2.0}]
    return [list [expr {$early - $fall}] [expr {$late - $fall}]]
}

# Read the late arrival of each sink's clock
# Latency counts from the clock edge at the core_clk port, with the port's driving cell and the late derate.
set arrivals {}
set unclocked {}
set falling {}
foreach name $sinks {
    set pin [get_pins $name]
    set found 0
    foreach clock {core_clk cfg_clk} {
        set times [sink_arrival $pin $clock $scene]
        if {[llength $times]} {
            dict lappend arrivals $clock [list $name [lindex $times 1]]
            incr found
            if {![llength [rise_arrival $pin $clock $scene]]} {
                lappend falling [list $name $clock [lindex $times 1]]
            }
        }
    }
    if {$found != 1} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] sinks take no clock or both, such as [lrange $unclocked 0 4]"
}

say "Clock insertion and skew at $corner, func mode, from $input"
say "Late arrivals from the core_clk port edge, in ps, over every flop, latch and SRAM clock pin."
say ""
set columns "%-9s %6s %9s %9s %9s %9s %11s %9s  %s"
say [format $columns clock sinks earliest mean latest skew insertion skew "latest sink"]
say [string trimright [format $columns "" "" "" "" "" "" limit limit ""]]
foreach clock {core_clk cfg_clk} {
    if {![dict exists $arrivals $clock]} {
        error "no sink of $clock"
    }
    set pins [lsort -real -index 1 [dict get $arrivals $clock]]
    lassign [lindex $pins 0] earliest_pin earliest
    lassign [lindex $pins end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}[lmap item $pins { lindex $item 1 }]] / [llength $pins]}]
    set skew [expr {$latest - $earliest}]
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set figures [lmap value [list $earliest $mean $latest $skew $insertion_limit $skew_limit] { format %.1f $value }]
    say [format $columns $clock [llength $pins] {*}$figures $latest_pin]
    say [format $columns "" "" "" "" "" "" "" "" "earliest: $earliest_pin"]
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.1f ps" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps over %.1f ps" $clock $skew $skew_limit]
    }
}

# List the SRAM clock pins within their domain
say ""
say "SRAM clock pins"
foreach item [dict get $arrivals core_clk] {
    lassign $item name time
    if {[string match */clk $name]} {
        say [format "  %-50s %7.1f ps" $name $time]
    }
}

# List the falling-edge sinks, counted in their domain above
if {[llength $falling]} {
    say ""
    say "Falling-edge sinks, from the fall at the port"
    foreach item $falling {
        lassign $item name clock time
        say [format "  %-50s %7.1f ps  %s" $name $time $clock]
    }
}

# Check that each SRAM is clocked through its own gate where the macros have gates
if {[env_or SRAM_CLOCK_GATE ""] ne ""} {
    if {[catch {check_sram_clock_gates $::env(SRAM_CLOCK_GATE)} result]} {
        lappend failures $result
    } else {
        say "[llength $result] SRAM clock pins, each through its own gate and leaf buffer"
    }
}

# Load shift mode beside func, for the slew limits of each mode
set libraries [lmap library [get_libs *] { get_name $library }]
set_mode shift
define_scene shift -mode shift -liberty $libraries
read_sdc -mode shift [need_file [need_env SDC_SHIFT]]
set_propagated_clock [all_clocks]
set_mode func

# Read each mode's slew limits on clock paths
# The limits are taken from the constraints as the timer holds them, in the form that write_sdc gives.
proc clock_slew_limits {mode} {
    global report
    set written [file rootname $report]_$mode.sdc
    write_sdc -mode $mode $written
    set limits {}
    set stream [open $written]
    while {[gets $stream line] >= 0} {
        if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} continue
        if {![regexp {set_max_transition\s.*?([0-9.]+)\s+\[get_clocks \{([^\}]*)\}\]} $line -> value clocks]} {
            error "cannot read the clock slew limit in: $line"
        }
        foreach clock $clocks {
            dict set limits $clock $value
        }
    }
    close $stream
    file delete $written
    return $limits
}
set mode_limits [dict create func [clock_slew_limits func] shift [clock_slew_limits shift]]

# Check the slew at every pin of the clock tree in each mode that limits it
say ""
set tree_pins {}
dict for {net sinks_below} [clock_network] {
    foreach iterm [$net getITerms] {
        lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
foreach mode {func shift} {
    set_mode $mode
    set limits [dict get $mode_limits $mode]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $tree_pins {
        set pin [get_pins $name]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        foreach clock [get_property $pin clocks] {
            set clock_name [get_name $clock]
            if {[dict exists $limits $clock_name] && $slew > [dict get $limits $clock_name]} {
                incr over
                lappend failures [format "%s slew %.1f ps over %s ps of %s in %s" $name $slew \
                    [dict get $limits $clock_name] $clock_name $mode]
            }
        }
    }
    if {[dict size $limits]} {
        say [format "Clock slew in %s: %d tree pins, largest %.1f ps at %s, %d over the SDC's limits (%s)" \
            $mode [llength $tree_pins] $worst $worst_pin $over $limits]
    } else {
        say [format "Clock slew in %s: the SDC sets no max transition on clock paths, so it is not judged;\
 largest %.1f ps at %s" $mode $worst $worst_pin]
    }
}
set_mode func

say ""
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        say "FAIL: $failure"
    }
    say "clock report $corner: FAIL ([llength $failures])"
    close $stream
    exit 1
}
say "clock report $corner: pass"
close $stream
