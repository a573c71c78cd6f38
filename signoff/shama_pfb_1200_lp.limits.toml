# Shama-PFB 1.2 GHz grade with its power recovered, the specification's limits
# Version 0x03 closed at 833 ps in release 2.1's outline, pins and eight 256x128 SRAMs, each SRAM clocked only when enabled.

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

# Estimated SRAM power: the 1.1 GHz grade's 2.5 mW scaled with the access rate, added to what the macro's Liberty gives
[power.macro_mw]
fakeram_256x128 = 2.75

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

# Release 2.1's outline, so that the respin drops into the same slot of the chip floorplan
[[goal]]
figure = "die_area_um2"
min = 35900
max = 36600

# Power on the workload at TT: release 2.1's 76.0 mW, less 10.8 mW for the SRAM clock edges on which no SRAM is
# enabled (80 of every 192 cycles at 3.23 mW of clock energy a macro), is 65.2 mW; the rest is left for the eight
# gates and a new layout. The assumed 2.75 mW for each SRAM is kept, so no saving is taken on it.
[[goal]]
figure = "power_mw"
max = 68
