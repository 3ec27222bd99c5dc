{
  "top": "pfe_cluster",
  "files": [
    "rtl/pfe_sram_256x64.sv",
    "rtl/pfe_sram_64x28.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_noise.sv",
    "rtl/pfe_motion.sv",
    "rtl/pfe_particle_store.sv",
    "rtl/pfe_event_counter.sv",
    "rtl/pfe_cluster_ctrl.sv",
    "rtl/pfe_beam_setup.sv",
    "rtl/pfe_map_store.sv",
    "rtl/pfe_tile_walker.sv",
    "rtl/pfe_marcher.sv",
    "rtl/pfe_scorer.sv",
    "rtl/pfe_weight_collector.sv",
    "rtl/pfe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfe_tb",
    "files": [
      "rtl/pfe_tables_pkg.sv",
      "rtl/pfe_sram_256x128.sv",
      "rtl/pfe_sync.sv",
      "rtl/pfe_reset.sv",
      "rtl/pfe_apb_regs.sv",
      "rtl/pfe_registers.sv",
      "rtl/pfe_map_reader.sv",
      "rtl/pfe_beam_in.sv",
      "rtl/pfe_sequencer.sv",
      "rtl/pfe_bank_accumulator.sv",
      "rtl/pfe_normalizer.sv",
      "rtl/pfe_resampler.sv",
      "rtl/pfe_exchange.sv",
      "rtl/pfe_pose_out.sv",
      "rtl/pfe_top.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfe_cluster/config.mk",
    "sdc": [
      "constraints/pfe_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "scoring_cycles_per_particle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
