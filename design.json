{
  "top": "shama_pfb",
  "files": [
    "rtl/clock_gate.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/pfb_clocking.v",
    "rtl/pfb_ingest.v",
    "rtl/pfb_commutator.v",
    "rtl/pfb_booth_row.v",
    "rtl/pfb_compressor32.v",
    "rtl/pfb_compressor42.v",
    "rtl/pfb_compress_tree.v",
    "rtl/pfb_branch.v",
    "rtl/pfb_dft8.v",
    "rtl/pfb_subcarrier.v",
    "rtl/pfb_block_control.v",
    "rtl/pfb_lane_out.v",
    "rtl/pfb_core_control.v",
    "rtl/pfb_regs.v",
    "rtl/shama_pfb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shama_pfb_tb",
    "files": [
      "model/pfb_model.sv",
      "tb/shama_pfb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=2",
      "+test=markers +seed=3",
      "+test=phase +seed=4",
      "+test=apply +seed=5",
      "+test=saturation +seed=6",
      "+test=axi +seed=7",
      "+test=tone +seed=8",
      "+test=resets +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfb_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
