{
  "top": "colfax_l2c",
  "files": [
    "rtl/l2c_pkg.sv",
    "rtl/cache_pkg.sv",
    "rtl/tmr_flop.sv",
    "rtl/sync_chain.sv",
    "rtl/arbiter.sv",
    "rtl/async_fifo.sv",
    "rtl/bch_decode.sv",
    "rtl/bch_encode.sv",
    "rtl/cache_pipeline.sv",
    "rtl/clock_gate.sv",
    "rtl/colfax_l2c.sv",
    "rtl/count_sync.sv",
    "rtl/data_path.sv",
    "rtl/ddr_out.sv",
    "rtl/error_manager.sv",
    "rtl/event_counter.sv",
    "rtl/gray_counter.sv",
    "rtl/gray_to_binary.sv",
    "rtl/init_clear.sv",
    "rtl/l2c_core.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/lookup_control.sv",
    "rtl/lookup_result.sv",
    "rtl/mbist.sv",
    "rtl/mode_control.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/pending_miss.sv",
    "rtl/registers.sv",
    "rtl/request.sv",
    "rtl/reset_sync.sv",
    "rtl/response.sv",
    "rtl/rx_flush.sv",
    "rtl/scan_mux.sv",
    "rtl/scoreboard.sv",
    "rtl/scrubber.sv",
    "rtl/soft_reset.sv",
    "rtl/spi_port.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/sync_tmr.sv",
    "rtl/tag_path.sv",
    "rtl/tmr_launch.sv",
    "rtl/tmr_reg.sv",
    "rtl/voter.sv",
    "rtl/write_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "colfax_l2c_tb",
    "files": [
      "tb/l2c_tb_pkg.sv",
      "tb/colfax_l2c_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=collide",
      "+test=resets",
      "+test=errors",
      "+test=retire+places",
      "+test=pending",
      "+test=mbist",
      "+test=scrub",
      "+test=flow",
      "+test=workload",
      "+test=directed+pipeline",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "HydRA: A System-on-Chip to Run Software in Radiation-Exposed Areas (background on triplication and protected memories)"
    ]
  }
}