{
  "top": "conv_top",
  "files": [
    "build/conv_top_config/source/rtl/clock_gate.v",
    "build/conv_top_config/source/rtl/booth_encoder.v",
    "build/conv_top_config/source/rtl/lane.v",
    "build/conv_top_config/source/rtl/conv_tile.v",
    "build/conv_top_config/source/rtl/reset_sync.v",
    "build/conv_top_config/source/rtl/sram_512x64.v",
    "build/conv_top_config/source/rtl/sram_512x32.v",
    "build/conv_top_config/source/rtl/sram_64x64.v",
    "build/conv_top_config/source/rtl/sram_256x48.v",
    "build/conv_top_config/source/rtl/sram_dp_256x32.v",
    "build/conv_top_config/source/rtl/axil_regs.v",
    "build/conv_top_config/source/rtl/stream_in.v",
    "build/conv_top_config/source/rtl/stream_out.v",
    "build/conv_top_config/source/rtl/sequencer.v",
    "build/conv_top_config/source/rtl/chan_sched.v",
    "build/conv_top_config/source/rtl/weight_feeder.v",
    "build/conv_top_config/source/rtl/act_feeder.v",
    "build/conv_top_config/source/rtl/psum_path.v",
    "build/conv_top_config/source/rtl/requantizer.v",
    "build/conv_top_config/source/rtl/conv_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "axil_clk",
      "period_ns": 16.94,
      "target_ns": 16.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conv_tb",
    "files": [
      "build/conv_top_config/source/tb/conv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/signed_out",
      "tests/cases/config_window"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=short +gaps=1",
      "+test=groups",
      "+test=reload",
      "+test=edges +gaps=1",
      "+test=gatechain",
      "+test=backpressure",
      "+test=resets +seed=1",
      "+test=signed",
      "+test=signed_edges +gaps=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/conv_top_config/source/model/conv_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "conv_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/conv_top.mk",
    "sdc": [
      "constraints/conv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Programming Language for Rapid Design of High Performance Signed Multiplier Circuits"
    ]
  }
}
