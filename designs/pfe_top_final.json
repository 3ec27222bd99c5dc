{
  "top": "pfe_top",
  "files": [
    "build/rtl_final/pfe_tables_pkg.sv",
    "build/rtl_final/pfe_sram_256x64.sv",
    "build/rtl_final/pfe_sram_64x28.sv",
    "build/rtl_final/pfe_clock_gate.sv",
    "build/rtl_final/pfe_noise.sv",
    "build/rtl_final/pfe_motion.sv",
    "build/rtl_final/pfe_particle_store.sv",
    "build/rtl_final/pfe_event_counter.sv",
    "build/rtl_final/pfe_cluster_ctrl.sv",
    "build/rtl_final/pfe_beam_setup.sv",
    "build/rtl_final/pfe_map_store.sv",
    "build/rtl_final/pfe_tile_walker.sv",
    "build/rtl_final/pfe_marcher.sv",
    "build/rtl_final/pfe_scorer.sv",
    "build/rtl_final/pfe_weight_collector.sv",
    "build/rtl_final/pfe_cluster.sv",
    "build/rtl_final/pfe_sync.sv",
    "build/rtl_final/pfe_reset.sv",
    "build/rtl_final/pfe_sram_256x128.sv",
    "build/rtl_final/pfe_apb_regs.sv",
    "build/rtl_final/pfe_registers.sv",
    "build/rtl_final/pfe_map_reader.sv",
    "build/rtl_final/pfe_beam_in.sv",
    "build/rtl_final/pfe_sequencer.sv",
    "build/rtl_final/pfe_bank_accumulator.sv",
    "build/rtl_final/pfe_normalizer.sv",
    "build/rtl_final/pfe_resampler.sv",
    "build/rtl_final/pfe_exchange.sv",
    "build/rtl_final/pfe_pose_out.sv",
    "build/rtl_final/pfe_top.sv"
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
      "+test=updates +revision=1",
      "+test=cases +revision=1",
      "+test=workload +revision=1",
      "+test=registers +revision=1",
      "+test=apb_sweep +revision=1",
      "+test=apb_core_reset +revision=1",
      "+test=core_resets +revision=1",
      "+test=apb_resets +revision=1",
      "+test=errors +revision=1",
      "+test=random +seed=1 +revision=1",
      "+test=random +seed=2 +revision=1",
      "+test=range_noise +revision=1"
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
