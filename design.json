{
  "top": "mrd",
  "files": [
    "rtl/mrd_pkg.sv",
    "rtl/mrd_clock_gate.sv",
    "rtl/mrd_sync.sv",
    "rtl/mrd_reset_sync.sv",
    "rtl/mrd_sram_256x64.sv",
    "rtl/mrd_stream_in.sv",
    "rtl/mrd_sequencer.sv",
    "rtl/mrd_window_buffer.sv",
    "rtl/mrd_whiten.sv",
    "rtl/mrd_branch_metric.sv",
    "rtl/mrd_acs.sv",
    "rtl/mrd_survivor.sv",
    "rtl/mrd_stream_out.sv",
    "rtl/mrd_sample_fifo.sv",
    "rtl/mrd_noise_estimator.sv",
    "rtl/mrd_registers.sv",
    "rtl/mrd_ring_node.sv",
    "rtl/mrd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mrd_tb",
    "files": ["tb/mrd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_reads",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls_long",
      "+test=lengths",
      "+test=masks",
      "+test=saturation",
      "+test=noise",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mrd_func.sdc"]},
  "goal": {"figure": "bench_sector_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
