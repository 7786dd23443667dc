{
  "top": "trg",
  "files": [
    "rtl/trg_sync.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_clock_buf.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_clock_divider.sv",
    "rtl/trg_clocks.sv",
    "rtl/trg_reset_ctrl.sv",
    "rtl/trg_intake.sv",
    "rtl/trg_crc32c.sv",
    "rtl/trg_stage_match.sv",
    "rtl/trg_update_age.sv",
    "rtl/trg_update_compare.sv",
    "rtl/trg_update_flags.sv",
    "rtl/trg_update_front.sv",
    "rtl/trg_update_history.sv",
    "rtl/trg_update_step.sv",
    "rtl/trg_update.sv",
    "rtl/trg_bank.sv",
    "rtl/trg_bank_arbiter.sv",
    "rtl/trg_sweep.sv",
    "rtl/trg_lookup_pipe.sv",
    "rtl/trg_lookup.sv",
    "rtl/trg_program_store.sv",
    "rtl/trg_counter.sv",
    "rtl/trg_regs.sv",
    "rtl/trg_fire_stage.sv",
    "rtl/trg_capture.sv",
    "rtl/trg_fire_queue.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_ring_bridge.sv",
    "rtl/trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_model.sv",
      "tb/trg_ring_master.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=program,prog_change",
      "+test=disorder",
      "+test=fires",
      "+test=ring,ring_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=clocks",
      "+test=storm",
      "+test=far_stamps",
      "+test=starve"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/trg_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}