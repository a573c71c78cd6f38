# Shama-PFB functional mode

set core_period 909
set cfg_period [expr {2 * $core_period}]
set side_budget [expr {0.4 * $core_period}]

# Pick out clock gates and output pins
proc clock_gates_enabled_by {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin name] eq "ENA" && [string match ICG* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc output_pins {cells} {
    get_pins -of_objects $cells -filter "direction == output"
}

# Find the divider gates
# The port gate is the clock gate behind cfg_clk_out. Its enable comes from the toggle flop, which
# enables exactly one other gate, the one that makes cfg_clk. The enable's other start points (the
# test mode port and the divider's reset synchronizer) reach every gate, so only the flop is kept.
set port_gate {}
foreach cell [get_fanin -to [get_ports cfg_clk_out] -flat -only_cells] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend port_gate $cell
    }
}
set toggle_flop {}
foreach start [get_fanin -to [get_pins -of_objects $port_gate -filter "name == ENA"] -flat -startpoints_only] {
    if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
        continue
    }
    set cell [get_cells -of_objects $start]
    if {[regexp {^(DFFHQN|SDFH)} [get_property $cell ref_name]]} {
        lappend toggle_flop $cell
    }
}
set toggle_outputs [output_pins $toggle_flop]
set cfg_gate {}
foreach cell [clock_gates_enabled_by [get_fanout -from $toggle_outputs -flat]] {
    if {[get_full_name $cell] ne [get_full_name $port_gate]} {
        lappend cfg_gate $cell
    }
}
if {[llength $port_gate] != 1 || [llength $cfg_gate] != 1} {
    error "expected one port gate and one cfg_clk gate, found [llength $port_gate] and [llength $cfg_gate]"
}

# Define core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Define cfg_clk on its gate
# The gate passes every other core_clk pulse, so the divided clock rises with core_clk edges 1 and 5
# and falls with edge 2.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $cfg_gate -filter "name == GCLK"]

# Define the forwarded cfg_clk_out on its port
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -edges {1 2 5} [get_ports cfg_clk_out]

# Hold scan off
# In functional operation the scan enable and test mode are low, so the clock gates follow their
# enables and the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Set the drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Set the loads
set_load 4 [get_ports out_*]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_load 10 [get_ports {cfg_clk_out scan_out*}]

# Set the uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delay gets a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Time the sample input, west
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 410 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Time the lane output, east
set_output_delay {*}$outside -max 365 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Time the resets and scan ports, south
set_input_delay {*}$outside -max $side_budget [get_ports {core_rst_n cfg_rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n cfg_rst_n scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $side_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Time AXI4-Lite against the forwarded clock, north
set_input_delay -clock cfg_clk_out -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock cfg_clk_out -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == output" s_axi_*]

# Time the forwarded clock port, north
# cfg_clk_out carries no data of its own, so its port is timed as data against cfg_clk at the
# registers' mean arrival. The hold side asks that the forwarded edge not lead the cfg registers, as
# the AXI input hold does too. While clocks are ideal it reads minus the hold uncertainty.
set twin [at_mean_arrival cfg_clk]
set_output_delay {*}$twin -max [expr {0.4 * $cfg_period}] [get_ports cfg_clk_out]
set_output_delay {*}$twin -min 0 [get_ports cfg_clk_out]

# Bound the reset assertion
# Both resets are asserted asynchronously through the synchronizers' set and reset pins, and the
# assertion then reaches every reset input and the AXI ready and valid outputs, so these paths keep
# a bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]

# The assertion may come at any time and the synchronizers release it, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
