// Casarca-HCE chip top with the pad ring, forwarded port clocks and the test-mode pin map.
module casarca (
  input  wire       clk,
  input  wire       rst_n,

  // SWITCH PORT
  input  wire       sw_rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0] sw_rxd,                   // read through pads only
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire       sw_rx_dv,
  output wire       sw_tx_clk,
  output wire [7:0] sw_txd,
  output wire       sw_tx_en,

  // RADIO PORT
  input  wire       rd_rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0] rd_rxd,                   // read through pads only
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire       rd_rx_dv,
  output wire       rd_tx_clk,
  output wire [7:0] rd_txd,
  output wire       rd_tx_en,

  // SPI
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  // JTAG
  input  wire       tck,
  input  wire       tms,
  input  wire       tdi,
  input  wire       trst_n,
  output wire       tdo
);

  // Pad supply pins are left open here and joined by the power grid's global
  // connections. Verilator takes the input pads' bidirectional pad pin for a
  // driver of the top port, so that check is off for the pad instances.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // INPUT PADS
  wire       clk_core;
  wire       rst_n_core;
  wire       sw_rx_clk_core;
  wire [7:0] sw_rxd_core;
  wire       sw_rx_dv_core;
  wire       rd_rx_clk_core;
  wire [7:0] rd_rxd_core;
  wire       rd_rx_dv_core;
  wire       spi_sclk_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       tck_core;
  wire       tms_core;
  wire       tdi_core;
  wire       trst_n_core;

  sg13g2_IOPadIn u_pad_clk       (.pad(clk),       .p2c(clk_core));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_sw_rx_clk (.pad(sw_rx_clk), .p2c(sw_rx_clk_core));
  sg13g2_IOPadIn u_pad_sw_rxd0   (.pad(sw_rxd[0]), .p2c(sw_rxd_core[0]));
  sg13g2_IOPadIn u_pad_sw_rxd1   (.pad(sw_rxd[1]), .p2c(sw_rxd_core[1]));
  sg13g2_IOPadIn u_pad_sw_rxd2   (.pad(sw_rxd[2]), .p2c(sw_rxd_core[2]));
  sg13g2_IOPadIn u_pad_sw_rxd3   (.pad(sw_rxd[3]), .p2c(sw_rxd_core[3]));
  sg13g2_IOPadIn u_pad_sw_rxd4   (.pad(sw_rxd[4]), .p2c(sw_rxd_core[4]));
  sg13g2_IOPadIn u_pad_sw_rxd5   (.pad(sw_rxd[5]), .p2c(sw_rxd_core[5]));
  sg13g2_IOPadIn u_pad_sw_rxd6   (.pad(sw_rxd[6]), .p2c(sw_rxd_core[6]));
  sg13g2_IOPadIn u_pad_sw_rxd7   (.pad(sw_rxd[7]), .p2c(sw_rxd_core[7]));
  sg13g2_IOPadIn u_pad_sw_rx_dv  (.pad(sw_rx_dv),  .p2c(sw_rx_dv_core));
  sg13g2_IOPadIn u_pad_rd_rx_clk (.pad(rd_rx_clk), .p2c(rd_rx_clk_core));
  sg13g2_IOPadIn u_pad_rd_rxd0   (.pad(rd_rxd[0]), .p2c(rd_rxd_core[0]));
  sg13g2_IOPadIn u_pad_rd_rxd1   (.pad(rd_rxd[1]), .p2c(rd_rxd_core[1]));
  sg13g2_IOPadIn u_pad_rd_rxd2   (.pad(rd_rxd[2]), .p2c(rd_rxd_core[2]));
  sg13g2_IOPadIn u_pad_rd_rxd3   (.pad(rd_rxd[3]), .p2c(rd_rxd_core[3]));
  sg13g2_IOPadIn u_pad_rd_rxd4   (.pad(rd_rxd[4]), .p2c(rd_rxd_core[4]));
  sg13g2_IOPadIn u_pad_rd_rxd5   (.pad(rd_rxd[5]), .p2c(rd_rxd_core[5]));
  sg13g2_IOPadIn u_pad_rd_rxd6   (.pad(rd_rxd[6]), .p2c(rd_rxd_core[6]));
  sg13g2_IOPadIn u_pad_rd_rxd7   (.pad(rd_rxd[7]), .p2c(rd_rxd_core[7]));
  sg13g2_IOPadIn u_pad_rd_rx_dv  (.pad(rd_rx_dv),  .p2c(rd_rx_dv_core));
  sg13g2_IOPadIn u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(spi_mosi_core));
  sg13g2_IOPadIn u_pad_tck       (.pad(tck),       .p2c(tck_core));
  sg13g2_IOPadIn u_pad_tms       (.pad(tms),       .p2c(tms_core));
  sg13g2_IOPadIn u_pad_tdi       (.pad(tdi),       .p2c(tdi_core));
  sg13g2_IOPadIn u_pad_trst_n    (.pad(trst_n),    .p2c(trst_n_core));

  // FORWARDED CLOCKS
  wire sw_tx_clk_core;
  wire rd_tx_clk_core;

  // The forwarded clocks leave inverted, so that the receiver's rising edge falls in
  // the middle of the data launched on the port clock's rising edge.
  sg13g2_inv_8 u_sw_tx_clk_inv (.A(sw_rx_clk_core), .Y(sw_tx_clk_core));
  sg13g2_inv_8 u_rd_tx_clk_inv (.A(rd_rx_clk_core), .Y(rd_tx_clk_core));

  // CORE
  wire [7:0] core_sw_txd;
  wire       core_sw_tx_en;
  wire [7:0] core_rd_txd;
  wire       core_rd_tx_en;
  wire       spi_miso_core;
  wire       spi_miso_enable;
  wire       tdo_core;
  wire       tdo_enable;
  wire       test_mode;
  wire       scan_en;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  assign scan_en = test_mode & sw_rx_dv_core;
  assign scan_in = {rd_rxd_core[3:0], sw_rxd_core[3:0]};

  hce_core u_core (
    .clk             (clk_core),
    .rst_n_pad       (rst_n_core),
    .sw_rx_clk       (sw_rx_clk_core),
    .sw_rxd          (sw_rxd_core),
    .sw_rx_dv        (sw_rx_dv_core),
    .sw_txd          (core_sw_txd),
    .sw_tx_en        (core_sw_tx_en),
    .rd_rx_clk       (rd_rx_clk_core),
    .rd_rxd          (rd_rxd_core),
    .rd_rx_dv        (rd_rx_dv_core),
    .rd_txd          (core_rd_txd),
    .rd_tx_en        (core_rd_tx_en),
    .spi_sclk        (spi_sclk_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .spi_miso_enable (spi_miso_enable),
    .tck             (tck_core),
    .tms             (tms_core),
    .tdi             (tdi_core),
    .trst_n          (trst_n_core),
    .tdo             (tdo_core),
    .tdo_enable      (tdo_enable),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // TEST-MODE OUTPUT MAP
  wire [7:0] sw_txd_pad;
  wire       sw_tx_en_pad;
  wire [7:0] rd_txd_pad;
  wire       rd_tx_en_pad;

  assign sw_txd_pad = {core_sw_txd[7:4], test_mode ? scan_out[3:0] : core_sw_txd[3:0]};
  assign rd_txd_pad = {core_rd_txd[7:4], test_mode ? scan_out[7:4] : core_rd_txd[3:0]};
  assign sw_tx_en_pad = core_sw_tx_en & ~test_mode;
  assign rd_tx_en_pad = core_rd_tx_en & ~test_mode;

  // OUTPUT PADS
  sg13g2_IOPadOut30mA u_pad_sw_tx_clk (.pad(sw_tx_clk), .c2p(sw_tx_clk_core));
  sg13g2_IOPadOut30mA u_pad_sw_txd0   (.pad(sw_txd[0]), .c2p(sw_txd_pad[0]));
  sg13g2_IOPadOut30mA u_pad_sw_txd1   (.pad(sw_txd[1]), .c2p(sw_txd_pad[1]));
  sg13g2_IOPadOut30mA u_pad_sw_txd2   (.pad(sw_txd[2]), .c2p(sw_txd_pad[2]));
  sg13g2_IOPadOut30mA u_pad_sw_txd3   (.pad(sw_txd[3]), .c2p(sw_txd_pad[3]));
  sg13g2_IOPadOut30mA u_pad_sw_txd4   (.pad(sw_txd[4]), .c2p(sw_txd_pad[4]));
  sg13g2_IOPadOut30mA u_pad_sw_txd5   (.pad(sw_txd[5]), .c2p(sw_txd_pad[5]));
  sg13g2_IOPadOut30mA u_pad_sw_txd6   (.pad(sw_txd[6]), .c2p(sw_txd_pad[6]));
  sg13g2_IOPadOut30mA u_pad_sw_txd7   (.pad(sw_txd[7]), .c2p(sw_txd_pad[7]));
  sg13g2_IOPadOut30mA u_pad_sw_tx_en  (.pad(sw_tx_en),  .c2p(sw_tx_en_pad));
  sg13g2_IOPadOut30mA u_pad_rd_tx_clk (.pad(rd_tx_clk), .c2p(rd_tx_clk_core));
  sg13g2_IOPadOut30mA u_pad_rd_txd0   (.pad(rd_txd[0]), .c2p(rd_txd_pad[0]));
  sg13g2_IOPadOut30mA u_pad_rd_txd1   (.pad(rd_txd[1]), .c2p(rd_txd_pad[1]));
  sg13g2_IOPadOut30mA u_pad_rd_txd2   (.pad(rd_txd[2]), .c2p(rd_txd_pad[2]));
  sg13g2_IOPadOut30mA u_pad_rd_txd3   (.pad(rd_txd[3]), .c2p(rd_txd_pad[3]));
  sg13g2_IOPadOut30mA u_pad_rd_txd4   (.pad(rd_txd[4]), .c2p(rd_txd_pad[4]));
  sg13g2_IOPadOut30mA u_pad_rd_txd5   (.pad(rd_txd[5]), .c2p(rd_txd_pad[5]));
  sg13g2_IOPadOut30mA u_pad_rd_txd6   (.pad(rd_txd[6]), .c2p(rd_txd_pad[6]));
  sg13g2_IOPadOut30mA u_pad_rd_txd7   (.pad(rd_txd[7]), .c2p(rd_txd_pad[7]));
  sg13g2_IOPadOut30mA u_pad_rd_tx_en  (.pad(rd_tx_en),  .c2p(rd_tx_en_pad));

  sg13g2_IOPadTriOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core), .c2p_en(spi_miso_enable));
  sg13g2_IOPadTriOut30mA u_pad_tdo      (.pad(tdo),      .c2p(tdo_core),      .c2p_en(tdo_enable));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east    ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east    ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north   ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south0  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south0  ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south1  ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south1  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east  ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east  ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
