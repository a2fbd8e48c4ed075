{
  "top": "fld_part",
  "files": [
    "rtl/sg13g2/sram_2p_512x32.v",
    "rtl/sg13g2/clk_gate.v",
    "rtl/sync_2ff.v",
    "rtl/rst_sync.v",
    "rtl/fld_accum.v",
    "rtl/fld_bank.v",
    "rtl/fld_chan_table.v",
    "rtl/fld_delay.v",
    "rtl/fld_detector.v",
    "rtl/fld_drain.v",
    "rtl/fld_front.v",
    "rtl/fld_lane.v",
    "rtl/fld_phase.v",
    "rtl/fld_requant.v",
    "rtl/fld_rotator.v",
    "rtl/fld_seed_queue.v",
    "rtl/fld_skid.v",
    "rtl/fld_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quorn_fld_tb",
    "files": [
      "rtl/sg13g2/sram_1p_512x64.v",
      "rtl/qf_apb_back.v",
      "rtl/qf_apb_front.v",
      "rtl/qf_avg_lane.v",
      "rtl/qf_control.v",
      "rtl/qf_counter.v",
      "rtl/qf_fifo.v",
      "rtl/qf_framer.v",
      "rtl/qf_gated_reg.v",
      "rtl/qf_merger.v",
      "rtl/qf_part_port.v",
      "rtl/qf_predictor.v",
      "rtl/qf_regs.v",
      "rtl/qf_thru.v",
      "rtl/quorn_fld.v",
      "tb/quorn_fld_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop +case=loop+edges",
      "+test=average +collide",
      "+test=commit_table",
      "+test=errors +case=errors+tail +ready=tail +pause=blocks",
      "+test=saturate +case=saturate+quant",
      "+test=restart",
      "+test=backpressure +case=stall",
      "+test=reset_core +case=after_reset",
      "+test=reset_apb +case=after_reset",
      "+test=reset_both +case=after_reset",
      "+test=reset_random +case=after_reset +seed=7"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": "model/quorn_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/fld_part.func.sdc"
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
