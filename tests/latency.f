// Shama-PFB latency test sources, paths from the repository root
--timescale 1ns/1ps
rtl/clock_gate.v
rtl/pfb_block_control.v
rtl/pfb_booth_row.v
rtl/pfb_branch.v
rtl/pfb_clocking.v
rtl/pfb_commutator.v
rtl/pfb_compress_tree.v
rtl/pfb_compressor32.v
rtl/pfb_compressor42.v
rtl/pfb_core_control.v
rtl/pfb_dft8.v
rtl/pfb_ingest.v
rtl/pfb_lane_out.v
rtl/pfb_regs.v
rtl/pfb_subcarrier.v
rtl/reset_sync.v
rtl/shama_pfb.v
rtl/sram_256x128.v
tb/models/DFFASRHQNx1_ASAP7_75t_R.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram_256x128.v
tests/latency_tb.sv
