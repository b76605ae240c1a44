{
  "top": "pji_chip",
  "files": [
    "rtl/b3_check.v",
    "rtl/sync_cell.v",
    "rtl/clk_ctrl.v",
    "rtl/clock_gate.v",
    "rtl/lane_events.v",
    "rtl/sram_dp_256x32.v",
    "rtl/counters.v",
    "rtl/es_read.v",
    "rtl/es_write.v",
    "rtl/frame_pn.v",
    "rtl/framer.v",
    "rtl/ptr_gen.v",
    "rtl/ptr_interp.v",
    "rtl/sram_es_512x16.v",
    "rtl/lane.v",
    "rtl/los_detect.v",
    "rtl/march_ctrl.v",
    "rtl/mbist.v",
    "rtl/reg_bank.v",
    "rtl/reset_sync.v",
    "rtl/reset_ctrl.v",
    "rtl/rx_fifo.v",
    "rtl/sram_sp_512x32.v",
    "rtl/rx_toh.v",
    "rtl/scrambler.v",
    "rtl/seq_engine.v",
    "rtl/seq_step.v",
    "rtl/sram_sp_256x32.v",
    "rtl/seq_engines.v",
    "rtl/spi_slave.v",
    "rtl/tx_fifo.v",
    "rtl/tx_timing.v",
    "rtl/tx_toh.v",
    "rtl/pji_core.v",
    "rtl/scan_retime.v",
    "rtl/scan_tap.v",
    "rtl/pji_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "tx_ref_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pji_chip_tb",
    "files": [
      "tb/pji_chip_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=sts12",
      "+test=mbist",
      "+test=resets",
      "+test=los",
      "+test=pointer",
      "+test=spi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pji_model",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pji_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
