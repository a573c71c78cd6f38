# Reset crossings of version 0x04

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released by a two-flop synchronizer on every clock it reaches and asserted at once only into registers and clock gates that it clears and, for cfg_rst_n, the AXI4-Lite ready and valid outputs; core_rst_n reaches the register file's readies through a two-flop synchronizer of its level on cfg_clk, and cfg_rst_n reaches the core's takes through one falling-edge stage on core_clk (make reset-paths lists every path)"
