# Arc reference of the hand-off views

source [file join [file dirname [info script]] .. flow libraries.tcl]
set stage_start [clock milliseconds]

set stage [need_env STAGE]
set mode [need_env MODE]
set corner [need_env CORNER]
set report [need_env REPORT_FILE]
if {$stage ni {slews arcs}} {
    error "STAGE is slews or arcs, not $stage"
}
file delete $report

# Read the routed layout and the corner's Liberty
read_layout_libraries
foreach library [need_env LIBERTY] {
    read_liberty [need_file $library]
}
read_def [need_file [need_env DEF]]
set spef [need_file [need_env SPEF]]
set sdc [need_file [need_env SDC]]

# Read the wires with the SPEF's own divider
proc read_wires {spef} {
    set stream [open $spef]
    set head [read $stream 4096]
    close $stream
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
        error "no DIVIDER in $spef"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# Leave the drivers out in the arcs stage
# Every arc of a view starts at its port, so a port is driven by its slew alone, the slew that the
# driving cell gave it in the slews stage.
set skipped_drivers 0
if {$stage eq "arcs"} {
    rename ::set_driving_cell ::mode_set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::skipped_drivers
    }
}

# Constrain as sign-off does
# The wires are read before the constraints, which place the port budgets from the built tree, and
# again after them.
set ::clock_tree_built 1
read_wires $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set data_inputs [all_inputs -no_clocks]
set data_names [lmap port $data_inputs { get_full_name $port }]
set clock_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $data_names} {
        lappend clock_ports $port
    }
}

# Apply the slews of the slews stage
if {$stage eq "arcs"} {
    if {$skipped_drivers == 0} {
        error "no set_driving_cell in $sdc, so the arcs stage has no driven slews to replace"
    }
    set slews {}
    set stream [open [need_file [need_env SLEWS]]]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^slew (\S+) (rise|fall) (min|max) ([-0-9.eE+]+)$} $line -> name edge side value]} {
            dict set slews $name $edge $side $value
        } elseif {[string match "worst slews *" $line]} {
            set driven $line
        } elseif {[regexp {^(mode|corner) (\S+)$} $line -> key value] && $value ne [set $key]} {
            error "[need_env SLEWS] holds the slews of $key $value"
        }
    }
    close $stream
    foreach port [concat $clock_ports $data_inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {min max} {
                if {![dict exists $slews $name $edge $side]} {
                    error "no $edge $side slew of $name in [need_env SLEWS]"
                }
                set_input_transition -$edge -$side [dict get $slews $name $edge $side] $port
            }
        }
    }
}
read_wires $spef
set_cmd_units -time ps -capacitance fF
puts "arc reference $stage $mode $corner: constrained by $sdc, $skipped_drivers driving cells left out"

set stream [open $report.part w]
puts $stream "mode $mode"
puts $stream "corner $corner"

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# Time as sign-off does and record its worst slacks
set setup [worst_slack -max]
set hold [worst_slack -min]
if {[info exists driven]} {
    puts $stream $driven
}
puts $stream [format "worst %s setup %.3f hold %.3f" $stage $setup $hold]
puts [format "arc reference %s %s %s: worst setup %.3f ps, hold %.3f ps" $stage $mode $corner $setup $hold]

# Record every input slew
foreach port [concat $clock_ports $data_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            puts $stream "slew [get_full_name $port] $edge $side [ps [$vertex slew $edge $side]]"
        }
    }
}

if {$stage eq "slews"} {
    close $stream
    file rename -force $report.part $report
    stage_done arc_slews_${mode}_$corner $stage_start
    exit
}

if {[llength $clock_ports] != 1} {
    error "expected one clock port, found [llength $clock_ports]"
}
set clock_port [lindex $clock_ports 0]
set clock_name [get_full_name $clock_port]
set clock_vertex [lindex [[sta::get_port_pin $clock_port] vertices] 0]

# Read the derates and loads as the timer holds them
set resolved $report.sdc
write_sdc -no_timestamp -digits 6 $resolved
set lines [split [read [set sdc_stream [open $resolved]]] "\n"]
close $sdc_stream
file delete $resolved
set derate [dict create early 1.0 late 1.0]
set loads {}
foreach line $lines {
    if {[regexp {^set_timing_derate\s} $line] && [string first "\[" $line] < 0} {
        if {![regexp {\s-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
            error "cannot read the derate $line"
        }
        if {[regexp {\s-(data|clock|net_delay|cell_check)\s} $line]} {
            if {[regexp {\s-cell_delay\s} $line]} {
                error "cannot read the derate $line"
            }
            continue
        }
        dict set derate $side $value
    }
    if {[regexp {^set_load\s+-pin_load\s+([0-9.]+)\s+\[get_ports \{([^\}]+)\}\]$} $line -> value name]} {
        dict set loads $name $value
    }
}
puts $stream "derate early [dict get $derate early] late [dict get $derate late]"

# Clocks on the clock port, with the least period that sign-off's timing allows each
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    set master [expr {[$clock is_generated] ? "generated" : "master"}]
    puts $stream [format "clock %s %s %s %s %s" [get_name $clock] $master [ps [$clock period]] \
        [ps [sta::find_clk_min_period $clock 0]] [join $sources ,]]
}

# Slews of the clock port
set clock_slew {}
foreach edge {rise fall} {
    foreach side {min max} {
        dict set clock_slew $edge $side [ps [$clock_vertex slew $edge $side]]
    }
}

# Each clock edge time, from the tag of a path
proc edge_time {tag} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} $tag -> name mark]} {
        error "cannot read the clock of tag $tag"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $name $edge [expr {[[sta::find_clock $name] time $edge] * 1e12}]]
}

proc arc {pin type table side value args} {
    puts $::stream [format "arc %s %s %s %s %.3f %s" $pin $type $table $side $value [join $args " "]]
    incr ::arc_count
}
set arc_count 0

# Setup and hold of each data input
# A check arc counts from the port's own arrival to the capture clock's edge at the clock port, so the
# clock port's latency to the register and the register's own check margin enter, and the port budget
# does not.
set checks 0
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach side {max min} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set role [$end check_role]
                set points [get_property $end points]
                set start [lindex $points 0]
                if {[get_full_name [get_property $start pin]] ne $name} {
                    error "a path from $name starts at [get_full_name [get_property $start pin]]"
                }
                set delay [expr {[get_property [lindex $points end] arrival] - [get_property $start arrival]}]
                set latency [expr {[$end target_clk_delay] * 1e12}]
                set margin [expr {[$end margin] * 1e12}]
                set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                switch -- $role {
                    setup - recovery {
                        set type setup_$capture
                        set value [expr {$delay + $margin - $latency}]
                    }
                    hold - removal {
                        set type hold_$capture
                        set value [expr {$latency + $margin - $delay}]
                    }
                    default {
                        set type [string map {" " _} $role]
                        set value $delay
                    }
                }
                incr checks
                if {![dict exists $worst $type] || $value > [lindex [dict get $worst $type] 0]} {
                    dict set worst $type [list $value [get_full_name [$end pin]]]
                }
            }
            set data_side [expr {$side eq "max" ? "late" : "early"}]
            set clock_side [expr {$side eq "max" ? "min" : "max"}]
            dict for {type found} $worst {
                lassign $found value endpoint
                set capture_edge [expr {[string match *_rising $type] ? "rise" : "fall"}]
                arc $name $type ${edge}_constraint $data_side $value \
                    clock_slew=[dict get $clock_slew $capture_edge $clock_side] \
                    data_slew=[dict get $slews $name $edge $side] endpoint=$endpoint
            }
        }
    }
}
puts "arc reference $mode $corner: $checks checked ends from [llength $data_inputs] data inputs"

# Clock-to-output delay and transition of each output
# A delay arc counts from the launching clock edge at the clock port.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]
    set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0.0}]
    foreach edge {rise fall} {
        foreach side {max min} {
            set group [expr {$side eq "max" ? "late" : "early"}]

            # Clock paths that reach the port
            set clock_arrival {}
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![string match "*(clock prop)*" [$path tag]]} continue
                lassign [edge_time [$path tag]] clock launch time
                set value [expr {[$path arrival] * 1e12 - $time}]
                if {![dict exists $clock_arrival $launch]
                        || ($side eq "max") == ($value > [dict get $clock_arrival $launch])} {
                    dict set clock_arrival $launch $value
                }
            }
            $paths finish
            dict for {launch value} $clock_arrival {
                arc $name combinational cell_$edge $group $value \
                    clock_slew=[dict get $clock_slew $launch $side] load=$load from=$clock_name
                arc $name combinational ${edge}_transition $group [ps [$vertex slew $edge $side]] load=$load
            }
            if {[dict size $clock_arrival]} continue

            # Data launched by a register
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set start [get_property $end startpoint]
            if {[$start is_top_level_port]} {
                error "the worst path to $name starts at the input [get_full_name $start]"
            }
            lassign [edge_time [[$end path] tag]] clock launch time
            set value [expr {[[$end path] arrival] * 1e12 - $time}]
            set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
            arc $name $type cell_$edge $group $value clock_slew=[dict get $clock_slew $launch $side] load=$load \
                from=[get_full_name $start]
            arc $name $type ${edge}_transition $group [ps [$vertex slew $edge $side]] load=$load
        }
    }
}

# Paths from an input straight to an output
foreach end [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    puts $stream "through [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]"
}

# Clock tree latency to the registers, the least early and the greatest late
# A register clocked through an inversion, such as a falling-edge stage, takes the port's other edge, and the
# timing view gives its latency in tables of their own.
set latency {}
set sinks 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    incr sinks
    foreach side {min max} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![string match "*(clock prop)*" [$path tag]]} continue
                lassign [edge_time [$path tag]] clock launch time
                set sense [expr {$launch eq $edge ? "" : "_inverted"}]
                set value [expr {[$path arrival] * 1e12 - $time}]
                if {![dict exists $latency $side$sense $launch]
                        || ($side eq "max") == ($value > [lindex [dict get $latency $side$sense $launch] 0])} {
                    dict set latency $side$sense $launch [list $value [get_full_name $pin] $edge]
                }
            }
            $paths finish
        }
    }
}
foreach side {min max} {
    set group [expr {$side eq "max" ? "late" : "early"}]
    foreach edge {rise fall} {
        if {![dict exists $latency $side $edge]} {
            error "no $side latency of a $edge edge at any of $sinks register clock pins"
        }
        lassign [dict get $latency $side $edge] value sink
        arc $clock_name ${side}_clock_tree_path cell_$edge $group $value \
            clock_slew=[dict get $clock_slew $edge $side] pin=$sink
        if {[dict exists $latency ${side}_inverted $edge]} {
            lassign [dict get $latency ${side}_inverted $edge] value sink pin_edge
            arc $clock_name ${side}_clock_tree_path_inverted cell_$pin_edge $group $value \
                clock_slew=[dict get $clock_slew $edge $side] pin=$sink
        }
    }
}

# Pulse widths at the clock port that every register's own check allows
# Each check's actual width at its pin, less the width that its clock has at the source, is the
# distortion of the tree, which the port's pulse must cover on top of the required width.
sta::redirect_string_begin
report_check_types -min_pulse_width -verbose -digits 3 -max_count 100000000
set text [sta::redirect_string_end]
set widths {}
set width_checks 0
foreach block [lrange [split [string map [list "\nPin: " "\x01"] "\n$text"] "\x01"] 1 end] {
    set pin [lindex [split $block "\n"] 0]
    set edges [regexp -all -inline -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock \S+ \((?:rise|fall) edge\)} $block]
    if {[llength $edges] != 4
            || ![regexp {([-0-9.]+)\s+required pulse width \((high|low)\)} $block -> required pulse]
            || ![regexp {([-0-9.]+)\s+actual pulse width} $block -> actual]} {
        error "cannot read the pulse width check of $pin"
    }
    set value [expr {$required - $actual + [lindex $edges 3] - [lindex $edges 1]}]
    incr width_checks
    if {![dict exists $widths $pulse] || $value > [lindex [dict get $widths $pulse] 0]} {
        dict set widths $pulse [list $value $pin]
    }
}
foreach {pulse table edge} {high rise_constraint rise low fall_constraint fall} {
    if {![dict exists $widths $pulse]} {
        error "no $pulse pulse width check among $width_checks"
    }
    lassign [dict get $widths $pulse] value pin
    arc $clock_name min_pulse_width $table late $value clock_slew=[dict get $clock_slew $edge max] pin=$pin
}

# Least period of the clock port
# A clock generated from the port's clock asks for its own least period scaled by the ratio of periods.
set master {}
foreach clock [all_clocks] {
    set sources [lmap pin [$clock sources] { get_full_name $pin }]
    if {![$clock is_generated] && $clock_name in $sources} {
        lappend master $clock
    }
}
if {[llength $master] != 1} {
    error "expected one clock on $clock_name, found [llength $master]"
}
set master_period [expr {[$master period] * 1e12}]
set least 0.0
set limiting [get_name $master]
foreach clock [all_clocks] {
    set period [expr {[$clock period] * 1e12}]
    set needed [expr {[sta::find_clk_min_period $clock 0] * 1e12 * $master_period / $period}]
    if {$needed > $least} {
        set least $needed
        set limiting [get_name $clock]
    }
}
foreach table {rise_constraint fall_constraint} {
    arc $clock_name minimum_period $table late $least clock=$limiting
}

puts $stream "end $arc_count"
close $stream
file rename -force $report.part $report
puts "arc reference $mode $corner: $arc_count arcs from $sinks register clock pins and $width_checks pulse width checks"
stage_done arc_reference_${mode}_$corner $stage_start
