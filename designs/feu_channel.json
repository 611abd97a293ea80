{
  "top": "feu_channel",
  "files": [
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
    "rtl/feu_channel.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kolding_feu_tb",
    "files": [
      "rtl/feu_sync.v",
      "rtl/feu_reset_sync.v",
      "rtl/feu_station.v",
      "rtl/feu_seed_router.v",
      "rtl/feu_ring_node.v",
      "rtl/feu_pair_solver.v",
      "rtl/feu_point_fifo.v",
      "rtl/kolding_feu.v",
      "tb/kolding_feu_tb.sv"
    ],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_channel_0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_core",
      "+test=errors",
      "+test=backpressure",
      "+test=ring",
      "+test=r1",
      "+test=r2",
      "+test=r5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/feu_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/feu_channel/config.mk", "sdc": ["constraints/feu_channel_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
