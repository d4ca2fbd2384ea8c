{
  "top": "conv_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/booth_encoder.v",
    "rtl/lane.v",
    "rtl/conv_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "conv_tb",
    "files": [
      "rtl/reset_sync.v",
      "rtl/sram_512x64.v",
      "rtl/sram_512x32.v",
      "rtl/sram_64x64.v",
      "rtl/sram_256x48.v",
      "rtl/sram_dp_256x32.v",
      "rtl/axil_regs.v",
      "rtl/stream_in.v",
      "rtl/stream_out.v",
      "rtl/sequencer.v",
      "rtl/chan_sched.v",
      "rtl/weight_feeder.v",
      "rtl/act_feeder.v",
      "rtl/psum_path.v",
      "rtl/requantizer.v",
      "rtl/conv_top.v",
      "tb/conv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/signed_out",
      "tests/cases/config_window"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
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
  "model": "model/conv_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/conv_tile.mk",
    "sdc": [
      "constraints/conv_tile.func.sdc"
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
