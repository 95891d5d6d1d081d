{
  "top": "roi_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/stream_rx.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/adc_capture.sv",
    "rtl/partition/hit_finder.sv",
    "rtl/partition/ped_filter.sv",
    "rtl/partition/prim_fifo.sv",
    "rtl/partition/retrieval.sv",
    "rtl/partition/roi_partition.sv",
    "rtl/partition/sample_buffer.sv",
    "rtl/partition/slot_valid.sv",
    "rtl/partition/sram_256x32.sv",
    "rtl/partition/sram_512x32.sv",
    "sim/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "sim/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fraser_roi_tb",
    "files": [
      "rtl/top/apb_regs.sv",
      "rtl/top/cfg_handshake.sv",
      "rtl/top/clk_ctrl.sv",
      "rtl/top/clock_mux.sv",
      "rtl/top/clock_or.sv",
      "rtl/top/coinc_map.sv",
      "rtl/top/desc_queue.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/fraser_roi.sv",
      "rtl/top/output_stage.sv",
      "rtl/top/period_timer.sv",
      "rtl/top/readout_merger.sv",
      "rtl/top/status_handshake.sv",
      "tb/fraser_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.case",
      "tests/cases/*.exp"
    ],
    "instance": "dut.u_part0",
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
  "model": "model/roi_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/roi_partition/setup.tcl",
    "sdc": [
      "constraints/roi_partition/func_a.sdc",
      "constraints/roi_partition/func_b.sdc",
      "constraints/roi_partition/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
