{
  "top": "carnlough_trk",
  "files": [
    "build/eco2/src/rtl/trk_pkg.sv",
    "build/eco2/src/rtl/trk_tables_pkg.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_bit.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/gray_sync.sv",
    "build/eco2/src/rtl/event_counter.sv",
    "build/eco2/src/rtl/rx_capture.sv",
    "build/eco2/src/rtl/rx_fifo.sv",
    "build/eco2/src/rtl/mult_2stage.sv",
    "build/eco2/src/rtl/fir_channel.sv",
    "build/eco2/src/rtl/matched_filter.sv",
    "build/eco2/src/rtl/farrow_interp.sv",
    "build/eco2/src/rtl/gardner_detector.sv",
    "build/eco2/src/rtl/timing_control.sv",
    "build/eco2/src/rtl/timing_recovery.sv",
    "build/eco2/src/rtl/sincos_table.sv",
    "build/eco2/src/rtl/slicer.sv",
    "build/eco2/src/rtl/amp_tracker.sv",
    "build/eco2/src/rtl/carrier_recovery.sv",
    "build/eco2/src/rtl/sram_1024x8.sv",
    "build/eco2/src/rtl/delay_line.sv",
    "build/eco2/src/rtl/decision_queue.sv",
    "build/eco2/src/rtl/diff_align.sv",
    "build/eco2/src/rtl/correlator.sv",
    "build/eco2/src/rtl/normalizer.sv",
    "build/eco2/src/rtl/err_stream.sv",
    "build/eco2/src/rtl/trk_core.sv",
    "build/eco2/src/rtl/revision_ties.sv",
    "build/eco2/src/rtl/cfg_regs.sv",
    "build/eco2/src/rtl/carnlough_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.3333,
      "target_ns": 13.3333
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.6666,
      "target_ns": 26.6666
    },
    {
      "port": "rx_fclk",
      "period_ns": 16.6666,
      "target_ns": 16.6666
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carnlough_trk_tb",
    "files": [
      "build/eco2/src/tb/carnlough_trk_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=32apsk_3sps +then=zero_waiting",
      "+test=8psk_4sps +then=zero_offered",
      "+test=limits +then=idle_cfg",
      "+test=qpsk_level +then=zero_idle",
      "+test=reset_cfg",
      "+test=reset_core +scan_clock",
      "+test=reset_min +then=error_resets",
      "+test=reset_rx",
      "+test=skew1000 +then=idle_both",
      "+test=skew_write +then=zero_taken",
      "+test=stream +then=error_stream"
    ],
    "defines": [
      "CASE_FOLDER=\"build/eco2/src/tests/cases\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/trk_top_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/carnlough_trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
