{
  "top": "casarca",
  "files": [
    "rtl/hce_pkg.sv",
    "rtl/hce_sync.sv",
    "rtl/hce_reset_sync.sv",
    "rtl/hce_clock_gate.sv",
    "rtl/hce_async_fifo.sv",
    "rtl/hce_port_rx.sv",
    "rtl/hce_port_tx.sv",
    "rtl/hce_sw_port.sv",
    "rtl/hce_rd_port.sv",
    "rtl/hce_sram_256x64.sv",
    "rtl/hce_sram_256x16.sv",
    "rtl/hce_parser.sv",
    "rtl/hce_frame_buffer.sv",
    "rtl/hce_compare_slice.sv",
    "rtl/hce_lookup.sv",
    "rtl/hce_builder.sv",
    "rtl/hce_restorer_ack_queue.sv",
    "rtl/hce_restorer.sv",
    "rtl/hce_spi_slave.sv",
    "rtl/hce_regs.sv",
    "rtl/hce_tap.sv",
    "rtl/hce_bist.sv",
    "rtl/hce_core.sv",
    "rtl/casarca.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "sw_rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "rd_rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "casarca_tb",
    "files": ["model/hce_reference.sv", "tb/casarca_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_hazards +fault_macro=u_rst_tmpl2",
      "+test=resets",
      "+test=profiles,latency",
      "+test=errors",
      "+test=bursts,admission",
      "+test=aging",
      "+test=tap_spi",
      "+test=review",
      "+test=offset",
      "+test=corners"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hce_reference.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_line_rate_mbps", "claimed": 800},
  "lineage": {"kind": "own", "documents": []}
}
