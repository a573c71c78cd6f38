# Shama-PFB scan shift mode

set scan_period 10000
set side_budget [expr {0.4 * $scan_period}]

# Define scan_clk
create_clock -name scan_clk -period $scan_period [get_ports core_clk]

# Define the forwarded cfg_clk_out on its port
# scan_mode holds both divider gates open, so the forwarded port carries scan_clk itself.
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk_out]

# Hold scan on
# The tester holds scan enable and test mode high for the whole shift, so every clock gate is open
# and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# Time every port against scan_clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [get_ports {out_* s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out*}]
set_input_delay {*}$outside -max $side_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $side_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Time the forwarded clock port
# cfg_clk_out carries no data of its own, so its port is timed as data against scan_clk at the
# registers' mean arrival. While clocks are ideal its hold reads minus the hold uncertainty.
set_output_delay {*}$outside -max $side_budget [get_ports cfg_clk_out]
set_output_delay {*}$outside -min 0 [get_ports cfg_clk_out]

# Bound the reset assertion
# Both resets are asserted asynchronously and only reach the set and reset pins of the
# synchronizers, so their paths keep a bound of one scan period.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports {core_rst_n cfg_rst_n}]

# The assertion may come at any time and the synchronizers release it, so it has no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
