{
  "top": "fraser_roi",
  "files": [
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/stream_rx.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/partition/adc_capture.sv",
    "build/eco/src/rtl/partition/hit_finder.sv",
    "build/eco/src/rtl/partition/ped_filter.sv",
    "build/eco/src/rtl/partition/prim_fifo.sv",
    "build/eco/src/rtl/partition/retrieval.sv",
    "build/eco/src/rtl/partition/roi_partition.sv",
    "build/eco/src/rtl/partition/sample_buffer.sv",
    "build/eco/src/rtl/partition/slot_valid.sv",
    "build/eco/src/rtl/partition/sram_256x32.sv",
    "build/eco/src/rtl/partition/sram_512x32.sv",
    "build/eco/src/rtl/top/apb_regs.sv",
    "build/eco/src/rtl/top/cfg_handshake.sv",
    "build/eco/src/rtl/top/clk_ctrl.sv",
    "build/eco/src/rtl/top/clock_mux.sv",
    "build/eco/src/rtl/top/clock_or.sv",
    "build/eco/src/rtl/top/coinc_map.sv",
    "build/eco/src/rtl/top/desc_queue.sv",
    "build/eco/src/rtl/top/event_counters.sv",
    "build/eco/src/rtl/top/fraser_roi.sv",
    "build/eco/src/rtl/top/output_stage.sv",
    "build/eco/src/rtl/top/period_timer.sv",
    "build/eco/src/rtl/top/readout_merger.sv",
    "build/eco/src/rtl/top/status_handshake.sv",
    "sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sim/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_b",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fraser_roi_tb",
    "files": [
      "build/eco/src/tb/fraser_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.case",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=random_ready +seed=1",
      "+test=random_ready +seed=2",
      "+test=age",
      "+test=collision",
      "+test=skew",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mode_switch"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/roi_model.py",
  "macros": [
    "roi_partition",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fraser_roi/setup.tcl",
    "sdc": [
      "constraints/fraser_roi/func_a.sdc",
      "constraints/fraser_roi/func_b.sdc",
      "constraints/fraser_roi/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
