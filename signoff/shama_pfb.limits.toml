# Shama-PFB, the specification's limits

kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated SRAM power
[power.macro_mw]
fakeram_256x128 = 2.5

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Divided clock and its forwarded copy at the AXI pins
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Sample input from the band splitter, west
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# Output lanes to the equalizer, east
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# AXI4-Lite from the control fabric, north
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Lane load at the abutting equalizer, every mode
[[timing.port]]
name = ["out_*"]
load_ff = 4.0

# Clock root
[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

# Drivers and loads of the other ports, scan and reset budgets, every budget in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained throughput, one frame per cycle
[[goal]]
figure = "bench_frames_per_cycle"
min = 1.0

# Outline at RTL freeze: 17,993 um2 of cells (scan flops counted) and macros at 52% starting
# utilization is a core of 34,600 um2; a 1.2:1 die with its core margins is about 36,230 um2.
# The window is 51.5% to 52.5% utilization. The 1.2:1 shape itself is held by the project's floorplan check.
[[goal]]
figure = "die_area_um2"
min = 35900
max = 36600
