{
  "top": "sos_top",
  "files": [
    "rtl/common/sos_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1024x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/part/part_capture.sv",
    "rtl/part/part_divider.sv",
    "rtl/part/part_energy.sv",
    "rtl/part/part_history.sv",
    "rtl/part/part_lane.sv",
    "rtl/part/part_operand.sv",
    "rtl/part/part_peak.sv",
    "rtl/part/part_peak_bank.sv",
    "rtl/part/part_record_fifo.sv",
    "rtl/part/part_ring.sv",
    "rtl/part/part_row_fetch.sv",
    "rtl/part/part_settings.sv",
    "rtl/part/part_window_seq.sv",
    "rtl/part/sos_part.sv",
    "rtl/top/fp_add.sv",
    "rtl/top/fp_mul.sv",
    "rtl/top/fp_recip.sv",
    "rtl/top/fp_serial.sv",
    "rtl/top/fp_square.sv",
    "rtl/top/sos_top.sv",
    "rtl/top/top_core_settings.sv",
    "rtl/top/top_datapath.sv",
    "rtl/top/top_fit.sv",
    "rtl/top/top_fit_seq.sv",
    "rtl/top/top_freeze_core.sv",
    "rtl/top/top_freeze_ring.sv",
    "rtl/top/top_profile.sv",
    "rtl/top/top_results.sv",
    "rtl/top/top_ring.sv",
    "rtl/top/top_seq.sv",
    "rtl/top/top_speed.sv",
    "rtl/top/top_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sos_tb",
    "files": [
      "tb/sos_tb_pkg.sv",
      "tb/sos_ring_host.sv",
      "tb/sos_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=settings",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=illegal",
      "+test=case_faults",
      "+test=case_speeds",
      "+test=case_settings",
      "+test=both_resets +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sos_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "sos_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top_settings.tcl",
    "sdc": [
      "sdc/sos_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
