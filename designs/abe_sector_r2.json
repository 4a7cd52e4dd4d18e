{
  "top": "abe_sector",
  "files": [
    "build/r2/rtl/abe_pkg.sv",
    "build/r2/rtl/abe_clock_gate.sv",
    "build/r2/rtl/abe_sram_1p.sv",
    "build/r2/rtl/abe_sram_2p.sv",
    "build/r2/rtl/abe_hit_map.sv",
    "build/r2/rtl/abe_claim_bank.sv",
    "build/r2/rtl/abe_track_store.sv",
    "build/r2/rtl/abe_square_root.sv",
    "build/r2/rtl/abe_span_bounds.sv",
    "build/r2/rtl/abe_tile_walker.sv",
    "build/r2/rtl/abe_classifier.sv",
    "build/r2/rtl/abe_recip_table.sv",
    "build/r2/rtl/abe_collect.sv",
    "build/r2/rtl/abe_group_queue.sv",
    "build/r2/rtl/abe_rasterizer.sv",
    "build/r2/rtl/abe_sector_control.sv",
    "build/r2/rtl/abe_sum_output.sv",
    "build/r2/rtl/abe_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "abe_tb",
    "files": [
      "build/r2/rtl/abe_sync.sv",
      "build/r2/rtl/abe_reset_sync.sv",
      "build/r2/rtl/abe_counter.sv",
      "build/r2/rtl/abe_input_stage.sv",
      "build/r2/rtl/abe_event_timer.sv",
      "build/r2/rtl/abe_track_table.sv",
      "build/r2/rtl/abe_hit_steer.sv",
      "build/r2/rtl/abe_accumulate.sv",
      "build/r2/rtl/abe_divider.sv",
      "build/r2/rtl/abe_finalize.sv",
      "build/r2/rtl/abe_output_stage.sv",
      "build/r2/rtl/abe_regs.sv",
      "build/r2/rtl/abe_cfg_port.sv",
      "build/r2/rtl/abe.sv",
      "tb/abe_tb_pkg.sv",
      "tb/abe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=tests/cases/r2_arith.txt",
      "+test=framing +cases=tests/cases/r2_framing.txt",
      "+test=deadline +cases=tests/cases/r2_deadline.txt",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/abe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sector/config.mk",
    "sdc": [
      "flow/sector/abe_sector.sdc"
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
