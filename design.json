{
  "top": "pfe_top",
  "files": [
    "rtl/pfe_tables_pkg.sv",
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
    "rtl/pfe_cluster.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset.sv",
    "rtl/pfe_sram_256x128.sv",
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
    "rtl/pfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=updates",
      "+test=cases",
      "+test=workload",
      "+test=registers",
      "+test=apb_sweep",
      "+test=apb_core_reset",
      "+test=core_resets",
      "+test=apb_resets",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "pfe_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfe_top/config.mk",
    "sdc": [
      "constraints/pfe_top.sdc"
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
