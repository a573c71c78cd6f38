# Shama-PFB 1.2 GHz grade with four 256x256 SRAMs, the specification's limits
# Version 0x03 closed at 833 ps in release 2.1's outline and pins, two subcarriers in each 256-word by 256-bit macro.

kind = "block"
kit = "asap7"

# Planned size for the synthesis bar: twice the estimate of 52,000 cells, since synthesis settings alone move
# the count by half
cells = 104000

[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated SRAM power, added to what the macro's Liberty gives. The grade counts each 256x128 as 6.17 mW at 833 ps
# (3.42 mW from its Liberty and 2.75 mW here). The 256x256's Liberty states the 256x128's clock energy and leakage,
# so 8.9 mW here makes each 256x256 count as two 256x128s, and no saving is taken for the shared periphery.
[power.macro_mw]
fakeram7_256x256 = 8.9

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Divided clock and its forwarded copy at the AXI pins
[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Sample input from the band splitter, west: the neighbour's delay as at 1.1 GHz
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# Output lanes to the equalizer, east: the neighbour's delay as at 1.1 GHz
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.365]

# AXI4-Lite from the control fabric across the die, north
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

# Release 2.1's outline, so that the derivative drops into the same slot of the chip floorplan
[[goal]]
figure = "die_area_um2"
min = 35900
max = 36600

# Power on the workload at TT: release 1.0's 69.0 mW (45.1 mW of it the SRAMs) scaled to 1.2 GHz is 75.3 mW,
# with 2.75 mW for each SRAM (here 8.9 mW for each of four 256x256); 5% more switching for the logic's sizing and
# the cells' leakage at the Vt limits add about 1.4 mW
[[goal]]
figure = "power_mw"
max = 80
