{
  "top": "bdm",
  "files": [
    "rtl/bdm_sync.sv",
    "rtl/bdm_reset_sync.sv",
    "rtl/bdm_clock_gate.sv",
    "rtl/bdm_sram_2p.sv",
    "rtl/bdm_async_fifo.sv",
    "rtl/bdm_capture.sv",
    "rtl/bdm_bank_control.sv",
    "rtl/bdm_sample_buffer.sv",
    "rtl/bdm_ahb_regs.sv",
    "rtl/bdm_cordic.sv",
    "rtl/bdm_rotator.sv",
    "rtl/bdm_correlator.sv",
    "rtl/bdm_peak_search.sv",
    "rtl/bdm_aligner.sv",
    "rtl/bdm_combiner.sv",
    "rtl/bdm_sequencer.sv",
    "rtl/bdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "clk_smp", "period_ns": 16.666, "target_ns": 16.666},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bdm_tb",
    "files": ["tb/bdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=case +case=unequal_snr,start_offset,drops,edge_lags,low_level,freq_between_bins,window_error",
      "+test=case +case=queue_full_start,negative_lags,weak_beam_a,missed_window",
      "+test=case +case=reset_mid_burst,reset_mid_search",
      "+test=case +case=start_offset,reset_mid_search +ready=random +ready_pct=70 +drift_ps=3 +segment_reset=hresetn +seed=6",
      "+test=ahb +case=start_offset +seed=7",
      "+test=reset +reset=core +case=start_offset +seed=8",
      "+test=reset +reset=smp +case=start_offset +seed=2",
      "+test=reset +reset=hclk +case=unequal_snr +seed=3",
      "+test=sweep +case=start_offset +seed=4",
      "+test=window +reset=both +case=unequal_snr +seed=11",
      "+test=window +reset=both +case=unequal_snr +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdm_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bdm_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
