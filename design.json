{
  "top": "dslash_tile",
  "files": [
    "rtl/dslash_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/booth_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/compressor_4to2.sv",
    "rtl/dslash_rhs.sv",
    "rtl/dslash_tile.sv",
    "rtl/event_hold.sv",
    "rtl/feed_stage.sv",
    "rtl/link_prefetch.sv",
    "rtl/link_sram.sv",
    "rtl/mac_lane.sv",
    "rtl/read_mux.sv",
    "rtl/renorm.sv",
    "rtl/reset_sync.sv",
    "rtl/result_collection.sv",
    "rtl/return_stage.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/sync_fifo.sv",
    "rtl/vector_distribution.sv",
    "rtl/window_bank.sv",
    "rtl/window_sequencer.sv"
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
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dslash_tile_tb",
    "files": [
      "tb/axi_lite_master.sv",
      "tb/link_source.sv",
      "tb/port_checker.sv",
      "tb/result_sink.sv",
      "tb/vector_source.sv",
      "tb/dslash_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls,run_end +seed=1",
      "+test=link_errors",
      "+test=core_reset,reset_events +seed=2",
      "+test=ctrl_reset",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=pointsource",
      "+test=extremes",
      "+test=two_sweeps",
      "+test=power_up,registers,core_reset_response",
      "+test=long"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dslash_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dslash_rhs"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dslash_tile/config.mk",
    "sdc": [
      "sdc/dslash_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_result",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
