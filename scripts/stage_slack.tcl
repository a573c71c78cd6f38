# Worst setup slack of each pipeline stage

source [file join [file dirname [info script]] .. flow libraries.tcl]
set_thread_count $thread_count

# Read the layout at SS, with its extraction when given
read_timing_libraries SS
set input [need_file [need_env INPUT_DB]]
read_db $input
read_sdc [need_file [need_env SDC]]
set parasitics [read_parasitics [env_or SPEF ""]]

# Stages by capturing register, first match wins
# A port or an SRAM input at either end decides the class before the registers do. The read buffer's worst
# paths start at the reset synchronizers, so the SRAM read paths are found from the macros' outputs instead.
set classes {
    {in_ports     "in_* to E0"                {^in_}                    start}
    {out_ports    "E9 to out_*"               {^out_}                   end}
    {axi_in       "s_axi_* in"                {^s_axi_}                 start}
    {axi_out      "s_axi_* out, cfg_clk_out"  {^(s_axi_|cfg_clk_out)}   end}
    {sram_write   "SRAM write"                {u_sram}                  end}
    {e1           "E1 commutator"             {u_commutator\.|e1_sample} end}
    {coef         "E1 coefficient copies"     {u_branch/.*(digit_|double_select|negative_tops)} end}
    {delay        "delay line"                {delay_line}              end}
    {e2           "E2 products, carry-save"   {u_branch/.*(sum_|carry_|low_carry_)} end}
    {e3           "E3 sum and rounding"       {u_branch/.*(branch_out|saturation)} end}
    {e4           "E4 DFT stage 1"            {u_dft8\.(a_|b_|valid_e4|mark_e4)} end}
    {e6           "E6 twiddle products"       {u_dft8\..*_e6}           end}
    {e5           "E5 DFT stage 2"            {u_dft8\.(even|odd)}      end}
    {e7           "E7 DFT stage 3"            {u_dft8\..*_e7}           end}
    {e8           "E8 rounding, pack slots"   {u_subcarrier.*(slot_value|saturation)} end}
    {buffer       "read buffer and lanes"     {u_subcarrier}            end}
    {lanes        "E9 lane port registers"    {u_lane_out}              end}
    {block        "block control"             {u_block_control}         end}
    {core         "core control"              {u_core_control|u_clocking} end}
    {regs         "register file"             {u_regs}                  end}
}

proc class_of {start_name end_name} {
    global classes
    foreach class $classes {
        lassign $class key label pattern side
        set name [expr {$side eq "start" ? $start_name : $end_name}]
        if {[regexp $pattern $name]} {
            return $key
        }
    }
    return other
}

# Sort every endpoint's worst path into its class
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "no timed paths in $input"
}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        error "no slack for a path to [get_full_name [get_property $path_end endpoint]]"
    }
    set start_name [get_full_name [get_property $path_end startpoint]]
    set end_name [get_full_name [get_property $path_end endpoint]]
    set key [class_of $start_name $end_name]
    incr count($key)
    if {$slack < 0} {
        incr failing($key)
    }
    if {![info exists worst($key)] || $slack < $worst($key)} {
        set worst($key) $slack
        set worst_path($key) [list $start_name $end_name $path_end]
    }
}

# Time the SRAM read paths from the macros' outputs
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == output"]
if {![llength $sram_outputs]} {
    error "no SRAM output pins in $input"
}
set read_ends [find_timing_paths -path_delay max -from $sram_outputs -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $read_ends]} {
    error "no timed path from the SRAM outputs in $input"
}
set classes [linsert $classes 4 {sram_read "SRAM read" {} from}]
foreach path_end $read_ends {
    set slack [get_property $path_end slack]
    incr count(sram_read)
    if {$slack < 0} {
        incr failing(sram_read)
    }
    if {![info exists worst(sram_read)] || $slack < $worst(sram_read)} {
        set worst(sram_read) $slack
        set worst_path(sram_read) [list [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] $path_end]
    }
}

# Write the table and the worst path of each class
set report [need_env REPORT_FILE]
set stream [open $report.part w]
puts $stream "Worst setup slack by stage at SS, $parasitics, from $input"
puts $stream ""
puts $stream [format "%-26s %9s %9s %8s  %s" class "slack_ps" endpoints failing "worst path"]
foreach class [concat $classes {{other "other"}}] {
    set key [lindex $class 0]
    if {![info exists count($key)]} continue
    lassign $worst_path($key) start_name end_name
    set failed [expr {[info exists failing($key)] ? $failing($key) : 0}]
    puts $stream [format "%-26s %9.1f %9d %8d  %s -> %s" [lindex $class 1] $worst($key) $count($key) $failed $start_name $end_name]
}
close $stream
foreach class [concat $classes {{other "other"}}] {
    set key [lindex $class 0]
    if {![info exists count($key)]} continue
    set stream [open $report.part a]
    puts $stream "\n[lindex $class 1]"
    close $stream
    set from {}
    if {$key eq "sram_read"} {
        set from [list -from $sram_outputs]
    }
    report_checks -path_delay max {*}$from -to [get_property [lindex $worst_path($key) 2] endpoint] \
        -fields {slew capacitance fanout} -digits 1 >> $report.part
}
file rename -force $report.part $report
puts "stage slack: [llength $ends] endpoints, table in $report"
