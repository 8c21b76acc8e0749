{
  "top": "pitcairn_dcr",
  "files": [
    "rtl/dcr_channel_pkg.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_sync.sv",
    "rtl/dcr_reset_sync.sv",
    "rtl/dcr_sram_256x32.sv",
    "rtl/dcr_frame_counter.sv",
    "rtl/dcr_sample_delay.sv",
    "rtl/dcr_template_store.sv",
    "rtl/dcr_window_tracker.sv",
    "rtl/dcr_loop_filter.sv",
    "rtl/dcr_span_accumulator.sv",
    "rtl/dcr_decimator.sv",
    "rtl/dcr_result_formatter.sv",
    "rtl/dcr_channel.sv",
    "rtl/dcr_sram_256x16.sv",
    "rtl/dcr_async_fifo.sv",
    "rtl/dcr_template_bridge.sv",
    "rtl/dcr_stop_controller.sv",
    "rtl/dcr_channel_slice.sv",
    "rtl/dcr_coarse_search.sv",
    "rtl/dcr_register_file.sv",
    "rtl/dcr_skid_buffer.sv",
    "rtl/dcr_stream_arbiter.sv",
    "rtl/pitcairn_dcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "ch_clk0",
      "period_ns": 7.499,
      "target_ns": 7.499
    },
    {
      "port": "ch_clk1",
      "period_ns": 7.499,
      "target_ns": 7.499
    },
    {
      "port": "ch_clk2",
      "period_ns": 7.499,
      "target_ns": 7.499
    },
    {
      "port": "ch_clk3",
      "period_ns": 7.499,
      "target_ns": 7.499
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pitcairn_dcr_tb",
    "files": [
      "tb/dcr_tb_clock.sv",
      "tb/dcr_tb_axil_master.sv",
      "tb/dcr_tb_stream_monitor.sv",
      "tb/pitcairn_dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acceptance",
      "+test=reset",
      "+test=registers",
      "+test=templates",
      "+test=stalls",
      "+test=tracking",
      "+test=restarts",
      "+test=search",
      "+test=maxima",
      "+test=aborts",
      "+test=readout"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "dcr_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pitcairn_dcr/config.mk",
    "sdc": [
      "constraints/pitcairn_dcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}