// Switch port with its own reset domain, receive FIFO to the core and transmit FIFO from it.
module hce_sw_port (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       rst_n,                   // raw pin reset
  input  logic       test_mode,
  input  logic       soft_reset,              // CONTROL[1] pulse
  input  logic       core_ready,

  // PINS
  input  logic       sw_rx_clk,
  input  logic [7:0] sw_rxd,
  input  logic       sw_rx_dv,
  output logic [7:0] sw_txd,
  output logic       sw_tx_en,

  // TO PARSER
  output logic       sw_rx_valid,
  output logic [7:0] sw_rx_data,
  output logic       sw_rx_last,
  output logic       sw_rx_error,
  input  logic       sw_rx_ready,
  output logic       sw_rx_idle,

  // FROM RESTORER
  input  logic       sw_tx_valid,
  input  logic [7:0] sw_tx_data,
  input  logic       sw_tx_last,
  output logic       sw_tx_ready,
  output logic [7:0] sw_tx_free,
  output logic       sw_tx_side_ready
);

  // PORT RESET
  // The soft reset is masked in test mode so that scan data never reaches an
  // asynchronous reset.
  logic port_reset_request_n;
  logic port_reset_n;

  assign port_reset_request_n = rst_n & ~(soft_reset & ~test_mode);

  hce_reset_sync u_port_reset_sync (
    .clk       (sw_rx_clk),
    .rst_n     (port_reset_request_n),
    .test_mode (test_mode),
    .reset_n   (port_reset_n)
  );

  // RECEIVE
  /* verilator lint_off PINCONNECTEMPTY */
  hce_port_rx #(
    .DEPTH_LOG2 (4)
  ) u_rx (
    .test_mode    (test_mode),
    .port_clk     (sw_rx_clk),
    .port_reset_n (port_reset_n),
    .rxd          (sw_rxd),
    .rx_dv        (sw_rx_dv),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .core_ready   (core_ready),
    .out_valid    (sw_rx_valid),
    .out_data     (sw_rx_data),
    .out_last     (sw_rx_last),
    .out_error    (sw_rx_error),
    .out_ready    (sw_rx_ready),
    .out_fill     (),
    .out_idle     (sw_rx_idle)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // TRANSMIT
  hce_port_tx #(
    .DEPTH_LOG2 (7),
    .GAP         (20),
    .SHORT_GAP   (16),
    .WATERMARK   (32),
    .START_BYTES (16),
    .CUT_DISCARD (1'b0)
  ) u_tx (
    .test_mode     (test_mode),
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .in_valid      (sw_tx_valid),
    .in_data       (sw_tx_data),
    .in_last       (sw_tx_last),
    .in_ready      (sw_tx_ready),
    .in_free       (sw_tx_free),
    .in_side_ready (sw_tx_side_ready),
    .port_clk      (sw_rx_clk),
    .port_reset_n  (port_reset_n),
    .txd           (sw_txd),
    .tx_en         (sw_tx_en)
  );

endmodule
