{
  "top": "hornsea_ubr",
  "files": [
    "rtl/ubr_sync.sv",
    "rtl/ubr_reset_sync.sv",
    "rtl/ubr_set_reset_flag.sv",
    "rtl/ubr_clock_mux.sv",
    "rtl/ubr_clock_gate.sv",
    "rtl/ubr_scan_mux.sv",
    "rtl/ubr_bypass_mux.sv",
    "rtl/ubr_pad_in.sv",
    "rtl/ubr_pad_out.sv",
    "rtl/ubr_async_fifo.sv",
    "rtl/ubr_bist_collar.sv",
    "rtl/ubr_sram_256x32.sv",
    "rtl/ubr_sram_512x64.sv",
    "rtl/ubr_lane.sv",
    "rtl/ubr_tap_file.sv",
    "rtl/ubr_window_file.sv",
    "rtl/ubr_slicer.sv",
    "rtl/ubr_eq_control.sv",
    "rtl/ubr_equalizer.sv",
    "rtl/ubr_farrow.sv",
    "rtl/ubr_burst_buffer.sv",
    "rtl/ubr_scheduler.sv",
    "rtl/ubr_tap_store.sv",
    "rtl/ubr_core.sv",
    "rtl/ubr_sample_port.sv",
    "rtl/ubr_desc_port.sv",
    "rtl/ubr_symbol_port.sv",
    "rtl/ubr_spi.sv",
    "rtl/ubr_regs.sv",
    "rtl/ubr_bist_ctrl.sv",
    "rtl/hornsea_ubr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.138
    },
    {
      "port": "sample_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "mac_clk",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hornsea_ubr_tb",
    "files": [
      "tb/hornsea_ubr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strobes",
      "+test=bist",
      "+test=resets",
      "+test=errors",
      "+test=profiles",
      "+test=macstop",
      "+test=overload",
      "+test=untrained",
      "+test=spi",
      "+test=truncation",
      "+test=keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/hornsea_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design study of a 0.25 um video signal processor"
    ]
  }
}
