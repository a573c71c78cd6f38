# pfb_branch budgets for its own synthesis run

set core_period 909

# Define core_clk
create_clock -name core_clk -period $core_period [get_ports clock]

# Hold scan off
# The branch is built for functional operation, in which its clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Set the uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Time the commutator sample, after the E0 register and the rotation mux
set_input_delay -clock core_clk 300 [get_ports sample_in*]

# Time the enables and reset from the stage flops and the reset tree
set_input_delay -clock core_clk 250 [get_ports load]
set_input_delay -clock core_clk 150 [get_ports {valid_e1 valid_e2 coef_load}]
set_input_delay -clock core_clk 300 [get_ports reset_n]

# Time the staged coefficients from the register file under the north edge
set_input_delay -clock core_clk 300 [get_ports coef_in*]

# Time the E3 outputs to the DFT
set_output_delay -clock core_clk 300 [get_ports {branch_out* saturation}]
