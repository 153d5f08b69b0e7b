{
  "top": "carnlough_trk",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_tables_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/gray_sync.sv",
    "rtl/event_counter.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/mult_2stage.sv",
    "rtl/fir_channel.sv",
    "rtl/matched_filter.sv",
    "rtl/farrow_interp.sv",
    "rtl/gardner_detector.sv",
    "rtl/timing_control.sv",
    "rtl/timing_recovery.sv",
    "rtl/sincos_table.sv",
    "rtl/slicer.sv",
    "rtl/amp_tracker.sv",
    "rtl/carrier_recovery.sv",
    "rtl/sram_1024x8.sv",
    "rtl/delay_line.sv",
    "rtl/decision_queue.sv",
    "rtl/diff_align.sv",
    "rtl/correlator.sv",
    "rtl/normalizer.sv",
    "rtl/err_stream.sv",
    "rtl/trk_core.sv",
    "rtl/revision_ties.sv",
    "rtl/cfg_regs.sv",
    "rtl/carnlough_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.3333, "target_ns": 13.3333},
    {"port": "clk_cfg", "period_ns": 26.6666, "target_ns": 26.6666},
    {"port": "rx_fclk", "period_ns": 16.6666, "target_ns": 16.6666},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_rx_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "carnlough_trk_tb",
    "files": ["tb/carnlough_trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=32apsk_3sps +then=zero_waiting",
      "+test=8psk_4sps +then=zero_offered",
      "+test=limits +then=idle_cfg",
      "+test=qpsk_level +then=zero_idle",
      "+test=reset_cfg +then=reset_rx:reset_counts:overlap",
      "+test=reset_core +scan_clock",
      "+test=reset_min +then=error_resets",
      "+test=skew1000 +then=idle_both",
      "+test=skew_write +then=zero_taken:stream:error_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_top_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["flow/sdc/carnlough_trk_func.sdc"]
  },
  "goal": {"figure": "bench_input_msps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
