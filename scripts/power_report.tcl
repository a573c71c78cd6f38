# Power report by unit and by class

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count
set script_start [clock milliseconds]

proc step_done {name start} {
    puts [format "power report: %s in %.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc milliwatts {watts} {
    return [expr {1000.0 * $watts}]
}

set label [env_or LABEL [file rootname [file tail [need_env INPUT_DB]]]]
set input [need_file [need_env INPUT_DB]]
set sdc [need_file [need_env SDC]]
set activity [need_file [need_env ACTIVITY]]
set scope [env_or ACTIVITY_SCOPE shama_pfb_tb/dut]
set spef [env_or SPEF ""]
set sram_assumed_mw [env_or SRAM_ASSUMED_MW 2.75]
set min_coverage [env_or MIN_DUMP_COVERAGE 95]

# Read the layout at TT
set step_start [clock milliseconds]
read_timing_libraries TT
read_db $input
set block [ord::get_db_block]
step_done "libraries and layout" $step_start

# Find the clock network
# The tree is the repeaters and clock gates that drive a net reached from the core_clk port through repeaters and
# clock gates (clock_network in the flow's libraries). A placed layout has no repeaters there and keeps ideal clocks.
set clock_cells {}
set tree_built 0
dict for {net sinks} [clock_network] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    dict set clock_cells $inst 1
    if {[is_repeater $inst]} {
        set tree_built 1
    }
}

# Read the constraints and the wires
# The extraction is read before the constraints too, so that the port budgets take their reference registers from
# the routed clock arrivals.
set step_start [clock milliseconds]
if {$tree_built} {
    set ::clock_tree_built 1
}
if {$spef ne ""} {
    read_spef [need_file $spef]
}
read_sdc $sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set parasitics [read_parasitics $spef]
step_done "constraints and parasitics ($parasitics)" $step_start

# Find the dump's window in its header and last time stamp
# The reader takes the dump's own span, from its first time stamp to its last, as the time that its toggles count in.
set step_start [clock milliseconds]
set stream [open $activity r]
set header ""
set first ""
while {[gets $stream line] >= 0 && ![regexp {^#(\d+)} $line -> first]} {
    append header $line " "
}
seek $stream [expr {max(0, [file size $activity] - 65536)}] start
set last ""
foreach line [split [read $stream] "\n"] {
    regexp {^#(\d+)} $line -> last
}
close $stream
if {$first eq "" || ![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> number unit]} {
    error "power report: $activity has no time stamp or time scale, so it holds no activity"
}
set scale [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1 ps 1e-3 fs 1e-6} $unit]}]
set window_from [expr {$first * $scale}]
set window_to [expr {$last * $scale}]

# Read the activity
read_net_dump $scope $activity
step_done "activity ([file tail $activity])" $step_start

# Count the pins and nets by the source of their activity
# The dump gives each of its nets' toggles to every pin on the net. Clock pins take the clock of the constraints.
# Pins on no net, such as the unused CON output of a full adder, get an activity propagated from the cell's inputs.
set step_start [clock milliseconds]
set pin_count 0
set pin_sources {}
set net_sources {}
set guessed_cells {}
foreach pin [get_pins -hierarchical *] {
    set source [lindex [get_property $pin activity] 2]
    incr pin_count
    set net [get_property $pin net]
    if {$net in {"" NULL}} {
        dict incr pin_sources unconnected
    } else {
        dict incr pin_sources $source
        set name [get_full_name $net]
        if {![dict exists $net_sources $name] || $source eq "vcd"} {
            dict set net_sources $name $source
        }
    }
    if {$source ni {vcd clock}} {
        dict set guessed_cells [get_full_name [get_property $pin instance]] 1
    }
}
set net_counts {}
set guessed_nets {}
dict for {name source} $net_sources {
    dict incr net_counts $source
    if {$source ni {vcd clock}} {
        lappend guessed_nets $name
    }
}
if {[llength $guessed_nets]} {
    puts "power report: [llength $guessed_nets] nets outside the dump and the clocks, such as [lrange [lsort -dictionary $guessed_nets] 0 5]"
}
set port_sources {}
set other_ports {}
foreach port [get_ports *] {
    set source [lindex [get_property $port activity] 2]
    dict incr port_sources $source
    if {$source ne "vcd"} {
        lappend other_ports "[get_full_name $port] ($source)"
    }
}
if {[llength $other_ports]} {
    puts "power report: [llength $other_ports] ports outside the dump, such as [lrange $other_ports 0 5]"
}
set dump_pins [expr {[dict exists $pin_sources vcd] ? [dict get $pin_sources vcd] : 0}]
set coverage [expr {100.0 * $dump_pins / max($pin_count, 1)}]
step_done "activity sources" $step_start

# Stop on a dump that does not fit the layout
if {$dump_pins == 0} {
    error "power report: no pin took its activity from $activity under scope $scope"
}
if {$coverage < $min_coverage} {
    error [format "power report: only %.1f%% of %d pins took their activity from the dump (at least %s%%)" \
        $coverage $pin_count $min_coverage]
}
puts [format "power report: %.1f%% of %d pins from the dump, %.3f to %.3f ns" $coverage $pin_count $window_from $window_to]

# Units by instance name, first match wins
# Flops and named cells keep the unit's instance path. Clock tree and SRAM macros are set apart afterwards.
set units {
    {input_register "input register"       {^u_ingest[./]}}
    {commutator     "commutator"           {^u_commutator[./]}}
    {branch_filters "branch filters"       {^branch\[}}
    {dft            "DFT"                  {^u_dft8[./]}}
    {subcarriers    "subcarriers (logic)"  {^subcarrier\[}}
    {block_control  "block control"        {^u_block_control[./]}}
    {core_control   "core control"         {^u_core_control[./]}}
    {clocking       "clocking"             {^u_clocking[./]}}
    {lanes          "lanes"                {^u_lane_out[./]}}
    {register_file  "register file"        {^u_regs[./]}}
    {spare_cells    "spare cells"          {^spare_}}
}
set rows [concat [lmap unit $units {lrange $unit 0 1}] {
    {clock_tree     "clock tree"}
    {srams          "SRAMs (macros)"}
    {fill_taps      "taps, fill and decap"}
    {other          "other"}
}]

# Output ports vote for the unit that drives them
set port_units {
    {^out_            lanes}
    {^s_axi_          register_file}
    {^cfg_clk_out$    clock_tree}
}

proc name_unit {name} {
    global units
    set name [string map {\\ ""} $name]
    foreach unit $units {
        if {[regexp [lindex $unit 2] $name]} {
            return [lindex $unit 0]
        }
    }
    return ""
}

proc port_unit {name} {
    global port_units
    foreach rule $port_units {
        if {[regexp [lindex $rule 0] $name]} {
            return [lindex $rule 1]
        }
    }
    return ""
}

# Give a cell without a unit of its own the unit that most of its loads belong to
# Loads without a unit are resolved the same way first. A loop, which only a latch could close, counts for nothing.
proc load_unit {inst} {
    global vote resolving unit_order
    if {[info exists vote($inst)]} {
        return $vote($inst)
    }
    if {[info exists resolving($inst)]} {
        return ""
    }
    set resolving($inst) 1
    set counts {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set unit [load_unit [$load getInst]]
            if {$unit ne ""} {
                dict incr counts $unit
            }
        }
        foreach bterm [$net getBTerms] {
            set unit [port_unit [$bterm getName]]
            if {$unit ne ""} {
                dict incr counts $unit
            }
        }
    }
    unset resolving($inst)
    set best ""
    foreach unit $unit_order {
        if {[dict exists $counts $unit] && ($best eq "" || [dict get $counts $unit] > [dict get $counts $best])} {
            set best $unit
        }
    }
    set vote($inst) $best
    return $best
}

# Sort every cell into its unit
set step_start [clock milliseconds]
set unit_order [lmap row $rows {lindex $row 0}]
set unit_of {}
set unresolved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set own [name_unit [$inst getName]]
    if {[$master isBlock]} {
        dict set unit_of $inst srams
        set vote($inst) [expr {$own ne "" ? $own : "srams"}]
    } elseif {[dict exists $clock_cells $inst]} {
        dict set unit_of $inst clock_tree
        set vote($inst) [expr {$own ne "" ? $own : "clock_tree"}]
    } elseif {$own ne ""} {
        dict set unit_of $inst $own
        set vote($inst) $own
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_ENDCAP ENDCAP_PRE CORE_SPACER}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        dict set unit_of $inst fill_taps
        set vote($inst) ""
    } else {
        lappend unresolved $inst
    }
}
interp recursionlimit {} 20000
set by_loads {}
foreach inst $unresolved {
    set unit [load_unit $inst]
    if {$unit eq ""} {
        set unit other
    }
    dict set unit_of $inst $unit
    dict set by_loads $inst $unit
}
step_done "units ([llength $unresolved] cells by their loads)" $step_start

# Sum the power of every cell
set step_start [clock milliseconds]
set scene [lindex [sta::scenes] 0]
foreach row $rows {
    set key [lindex $row 0]
    set sums($key) {0.0 0.0 0.0 0.0}
    set cells($key) 0
}
set patterns {}
set guessed_power 0.0
set cell_total {0.0 0.0 0.0 0.0}
dict for {inst unit} $unit_of {
    set cell [sta::db_to_sta_inst $inst]
    set power [lrange [sta::instance_power $cell $scene] 0 3]
    set sums($unit) [lmap sum $sums($unit) part $power {expr {$sum + $part}}]
    set cell_total [lmap sum $cell_total part $power {expr {$sum + $part}}]
    incr cells($unit)

    # Name a cell that the tools added by its pattern, digits folded (hold123 gives holdN)
    if {[dict exists $by_loads $inst] || $unit eq "other"} {
        set pattern [regsub -all {[0-9]+} [string map {\\ ""} [$inst getName]] N]
        if {![dict exists $patterns $pattern]} {
            dict set patterns $pattern {count 0 power 0.0}
        }
        set entry [dict get $patterns $pattern]
        dict incr entry count
        dict set entry power [expr {[dict get $entry power] + [lindex $power 3]}]
        dict incr entry $unit
        dict set patterns $pattern $entry
    }
    if {[dict exists $guessed_cells [get_full_name $cell]]} {
        set guessed_power [expr {$guessed_power + [lindex $power 3]}]
    }
}

# Take the groups of report_power
# design_power lists internal, switching, leakage and total for the design, then each group in this order.
set design [sta::design_power $scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 1 2 3 4 5} {
    set class($group) [lrange $design [expr {4 * $index}] [expr {4 * $index + 3}]]
}
set total_mw [milliwatts [lindex $class(total) 3]]
if {abs([milliwatts [lindex $cell_total 3]] - $total_mw) > 1e-6 * max($total_mw, 1.0)} {
    error [format "power report: the cells add up to %.6f mW, report_power gives %.6f mW" \
        [milliwatts [lindex $cell_total 3]] $total_mw]
}
step_done "power" $step_start

# SRAMs at Liberty and at the assumed figure
set sram_count $cells(srams)
set sram_liberty_mw [milliwatts [lindex $sums(srams) 3]]
set sram_assumed_total [expr {$sram_count * $sram_assumed_mw}]
set method_total [expr {$total_mw + $sram_assumed_total}]

# Sign-off's figure, for the comparison line
set signoff_mw ""
set signoff_report [env_or SIGNOFF_REPORT ""]
if {$signoff_report ne ""} {
    set stream [open [need_file $signoff_report] r]
    set text [read $stream]
    close $stream
    if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> signoff_mw]} {
        error "power report: no power_mw figure in $signoff_report"
    }
}

# Write the text report
set report [need_env REPORT_FILE]
set table [need_env TABLE_FILE]
file mkdir [file dirname $report] [file dirname $table]
set out [open $report w]
puts $out "Power of $label at TT, func mode"
puts $out ""
puts $out "Layout       $input"
puts $out "Parasitics   $parasitics"
puts $out "Constraints  $sdc"
puts $out [format "Activity     %s, scope %s, %.3f to %.3f ns (%.3f ns)" $activity $scope $window_from $window_to \
    [expr {$window_to - $window_from}]]
puts $out ""
set rule [string repeat - 86]
puts $out [format "%-24s %7s %11s %11s %11s %11s %7s" Unit Cells "Internal" "Switching" "Leakage" "Total" "Share"]
puts $out [format "%-24s %7s %11s %11s %11s %11s %7s" "" "" mW mW mW mW %]
puts $out $rule
foreach row $rows {
    lassign $row key name
    lassign $sums($key) internal switching leakage total
    puts $out [format "%-24s %7d %11.3f %11.3f %11.4f %11.3f %7.1f" $name $cells($key) [milliwatts $internal] \
        [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] [expr {100.0 * [milliwatts $total] / $total_mw}]]
}
puts $out $rule
set cell_count [llength [dict keys $unit_of]]
lassign $class(total) internal switching leakage total
puts $out [format "%-24s %7d %11.3f %11.3f %11.4f %11.3f %7.1f" Total $cell_count [milliwatts $internal] \
    [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] 100.0]
puts $out ""
set gates [llength [lsearch -all -inline -not [lmap inst [dict keys $clock_cells] {is_repeater $inst}] 1]]
puts $out [format "Clock tree: %d clock gates and %d repeaters, the cells that drive a net reached from core_clk" \
    $gates [expr {[dict size $clock_cells] - $gates}]]
puts $out "through repeaters and clock gates."
puts $out ""

puts $out [format "%-24s %7s %11s %11s %11s %11s %7s" "Group (report_power)" "" "Internal" "Switching" "Leakage" "Total" "Share"]
puts $out $rule
foreach group [lrange $groups 1 end] {
    lassign $class($group) internal switching leakage total
    puts $out [format "%-24s %7s %11.3f %11.3f %11.4f %11.3f %7.1f" $group "" [milliwatts $internal] \
        [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] [expr {100.0 * [milliwatts $total] / $total_mw}]]
}
puts $out $rule
lassign $class(total) internal switching leakage total
puts $out [format "%-24s %7s %11.3f %11.3f %11.4f %11.3f %7.1f" Total "" [milliwatts $internal] \
    [milliwatts $switching] [milliwatts $leakage] [milliwatts $total] 100.0]
puts $out ""

puts $out [format "SRAMs from Liberty                  %8.3f mW (%d macros)" $sram_liberty_mw $sram_count]
puts $out [format "SRAMs assumed beside Liberty        %8.3f mW (%d x %s mW)" $sram_assumed_total $sram_count $sram_assumed_mw]
puts $out [format "SRAMs in all                        %8.3f mW" [expr {$sram_liberty_mw + $sram_assumed_total}]]
puts $out [format "Total from Liberty                  %8.3f mW" $total_mw]
puts $out [format "Total with the assumed SRAM part    %8.3f mW" $method_total]
if {$signoff_mw ne ""} {
    puts $out [format "Sign-off figure                     %8.3f mW (%s), %+.3f mW here" $signoff_mw $signoff_report \
        [expr {$method_total - $signoff_mw}]]
}
puts $out ""

puts $out [format "%-34s %9s %7s %9s" "Activity source" Pins Share Nets]
puts $out [string repeat - 62]
set sources [lsort -unique [concat [dict keys $pin_sources] [dict keys $net_counts]]]
foreach source [concat vcd clock [lsearch -all -inline -not -regexp $sources {^(vcd|clock|unconnected)$}] unconnected] {
    set pins [expr {[dict exists $pin_sources $source] ? [dict get $pin_sources $source] : 0}]
    set nets [expr {[dict exists $net_counts $source] ? [dict get $net_counts $source] : 0}]
    switch $source {
        vcd { set name "dump" }
        clock { set name "clock of the constraints" }
        propagated { set name "propagated from inputs" }
        unconnected { set name "pins on no net (propagated)" }
        default { set name $source }
    }
    puts $out [format "%-34s %9d %7.1f %9d" $name $pins [expr {100.0 * $pins / max($pin_count, 1)}] $nets]
}
puts $out [string repeat - 62]
puts $out [format "%-34s %9d %7.1f %9d" Total $pin_count 100.0 [dict size $net_sources]]
puts $out [format "Cells with a pin outside the dump and the clocks: %d, with %.3f mW in all." \
    [dict size $guessed_cells] [milliwatts $guessed_power]]
puts $out [format "Ports: %s" [join [lmap {source count} $port_sources {format "%s %d" $source $count}] ", "]]
puts $out ""

puts $out "Cells without a unit in their name, given the unit of most of their loads"
puts $out [format "%-36s %7s %9s  %s" Pattern Cells "Total mW" "Units (cells)"]
puts $out $rule
foreach pattern [lsort -dictionary [dict keys $patterns]] {
    set entry [dict get $patterns $pattern]
    set spread {}
    foreach key $unit_order {
        if {[dict exists $entry $key]} {
            lappend spread "$key [dict get $entry $key]"
        }
    }
    puts $out [format "%-36s %7d %9.3f  %s" $pattern [dict get $entry count] [milliwatts [dict get $entry power]] \
        [join $spread ", "]]
}
close $out

# Write the table for comparisons
set out [open $table w]
puts $out [join {section name count internal_mw switching_mw leakage_mw total_mw} "\t"]
foreach row $rows {
    set key [lindex $row 0]
    puts $out [join [concat unit $key $cells($key) [lmap part $sums($key) {format %.6f [milliwatts $part]}]] "\t"]
}
puts $out [join [concat unit total $cell_count [lmap part $class(total) {format %.6f [milliwatts $part]}]] "\t"]
foreach group $groups {
    puts $out [join [list group $group "" {*}[lmap part $class($group) {format %.6f [milliwatts $part]}]] "\t"]
}
puts $out [join [list sram liberty $sram_count "" "" "" [format %.6f $sram_liberty_mw]] "\t"]
puts $out [join [list sram assumed $sram_count "" "" "" [format %.6f $sram_assumed_total]] "\t"]
puts $out [join [list total with_assumed_sram "" "" "" "" [format %.6f $method_total]] "\t"]
if {$signoff_mw ne ""} {
    puts $out [join [list total signoff "" "" "" "" [format %.6f $signoff_mw]] "\t"]
}
dict for {source count} $pin_sources {
    puts $out [join [list pins $source $count "" "" "" ""] "\t"]
}
dict for {source count} $net_counts {
    puts $out [join [list nets $source $count "" "" "" ""] "\t"]
}
puts $out [join [list window from_ns [format %.3f $window_from] "" "" "" ""] "\t"]
puts $out [join [list window to_ns [format %.3f $window_to] "" "" "" ""] "\t"]
close $out

puts [format "power report: %s, total %.3f mW from Liberty, %.3f mW with %d SRAMs at %s mW each" \
    $label $total_mw $method_total $sram_count $sram_assumed_mw]
if {$signoff_mw ne ""} {
    puts [format "power report: sign-off gives %.3f mW, %+.3f mW here" $signoff_mw [expr {$method_total - $signoff_mw}]]
}
puts [format "power report: %s and %s written, %.1f s in all" $report $table \
    [expr {([clock milliseconds] - $script_start) / 1000.0}]]
