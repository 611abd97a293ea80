{
  "top": "kolding_feu",
  "files": [
    "rtl/feu_sync.v",
    "rtl/feu_reset_sync.v",
    "rtl/feu_clock_gate.v",
    "rtl/feu_sram.v",
    "rtl/feu_sine_table.v",
    "rtl/feu_nco.v",
    "rtl/feu_mixer.v",
    "rtl/feu_bin_accumulator.v",
    "rtl/feu_update.v",
    "rtl/feu_canceller.v",
    "rtl/feu_capture.v",
    "rtl/feu_sequencer.v",
    "rtl/feu_channel.v",
    "rtl/feu_station.v",
    "rtl/feu_seed_router.v",
    "rtl/feu_ring_node.v",
    "rtl/feu_pair_solver.v",
    "rtl/feu_point_fifo.v",
    "rtl/kolding_feu.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "kolding_feu_tb",
    "files": [
      "tb/kolding_feu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_core",
      "+test=errors",
      "+test=backpressure",
      "+test=ring",
      "+test=solver",
      "+test=r1",
      "+test=r2",
      "+test=r5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feu_model.py",
  "macros": [
    "fakeram_256x64",
    "feu_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kolding_feu/config.mk",
    "sdc": [
      "constraints/kolding_feu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
