{
  "top": "bf_top",
  "files": [
    "build/eco/beam_sat/src/rtl/bf_pkg.sv",
    "build/eco/beam_sat/src/rtl/bf_beam_fir.sv",
    "build/eco/beam_sat/src/rtl/bf_beam_output.sv",
    "build/eco/beam_sat/src/rtl/bf_bulk_delay.sv",
    "build/eco/beam_sat/src/rtl/bf_clock_gate.sv",
    "build/eco/beam_sat/src/rtl/bf_column_adder.sv",
    "build/eco/beam_sat/src/rtl/bf_command_sync.sv",
    "build/eco/beam_sat/src/rtl/bf_control.sv",
    "build/eco/beam_sat/src/rtl/bf_ddc.sv",
    "build/eco/beam_sat/src/rtl/bf_event_sync.sv",
    "build/eco/beam_sat/src/rtl/bf_gated_reg.sv",
    "build/eco/beam_sat/src/rtl/bf_loader.sv",
    "build/eco/beam_sat/src/rtl/bf_pair_adder.sv",
    "build/eco/beam_sat/src/rtl/bf_port_stage.sv",
    "build/eco/beam_sat/src/rtl/bf_reset_sync.sv",
    "build/eco/beam_sat/src/rtl/bf_ring_if.sv",
    "build/eco/beam_sat/src/rtl/bf_ring_regs.sv",
    "build/eco/beam_sat/src/rtl/bf_sample_window.sv",
    "build/eco/beam_sat/src/rtl/bf_sram_delay.sv",
    "build/eco/beam_sat/src/rtl/bf_sram_taps.sv",
    "build/eco/beam_sat/src/rtl/bf_swap_pipeline.sv",
    "build/eco/beam_sat/src/rtl/bf_sync.sv",
    "build/eco/beam_sat/src/rtl/bf_tap_pipeline.sv",
    "build/eco/beam_sat/src/rtl/bf_tap_regs.sv",
    "build/eco/beam_sat/src/rtl/bf_tile.sv",
    "build/eco/beam_sat/src/rtl/bf_top.sv",
    "build/eco/beam_sat/src/rtl/bf_valid_pipeline.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bf_tb",
    "files": [
      "build/eco/beam_sat/src/model/bf_model_pkg.sv",
      "build/eco/beam_sat/src/tb/bf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=swap",
      "+test=delays",
      "+test=ring",
      "+test=resets",
      "+test=saturation",
      "+test=beam_saturated"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/beam_sat/src/model/bf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "bf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/bf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
