// Radio port with its own reset domain, receive FIFO to the core and transmit FIFO from it.
module hce_rd_port (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       rst_n,                   // raw pin reset
  input  logic       test_mode,
  input  logic       soft_reset,              // CONTROL[2] pulse
  input  logic       core_ready,

  // PINS
  input  logic       rd_rx_clk,
  input  logic [7:0] rd_rxd,
  input  logic       rd_rx_dv,
  output logic [7:0] rd_txd,
  output logic       rd_tx_en,

  // TO RESTORER
  output logic       rd_rx_valid,
  output logic [7:0] rd_rx_data,
  output logic       rd_rx_last,
  output logic       rd_rx_error,
  input  logic       rd_rx_ready,
  output logic [7:0] rd_rx_fill,
  output logic       rd_rx_idle,

  // FROM BUILDER
  input  logic       rd_tx_valid,
  input  logic [7:0] rd_tx_data,
  input  logic       rd_tx_last,
  output logic       rd_tx_ready,
  output logic       rd_tx_empty
);

  // PORT RESET
  // The soft reset is masked in test mode so that scan data never reaches an
  // asynchronous reset.
  logic port_reset_request_n;
  logic port_reset_n;

  assign port_reset_request_n = rst_n & ~(soft_reset & ~test_mode);

  hce_reset_sync u_port_reset_sync (
    .clk       (rd_rx_clk),
    .rst_n     (port_reset_request_n),
    .test_mode (test_mode),
    .reset_n   (port_reset_n)
  );

  // RECEIVE
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_last;
  logic       rx_error;
  logic       rx_ready;
  logic [6:0] rx_fill;
  logic       rx_idle;

  hce_port_rx #(
    .DEPTH_LOG2 (6)
  ) u_rx (
    .test_mode    (test_mode),
    .port_clk     (rd_rx_clk),
    .port_reset_n (port_reset_n),
    .rxd          (rd_rxd),
    .rx_dv        (rd_rx_dv),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .core_ready   (core_ready),
    .out_valid    (rx_valid),
    .out_data     (rx_data),
    .out_last     (rx_last),
    .out_error    (rx_error),
    .out_ready    (rx_ready),
    .out_fill     (rx_fill),
    .out_idle     (rx_idle)
  );

  // RECEIVE EXTENSION
  // A 32-entry FIFO in the core domain takes link bytes while the restorer
  // expands a header, so 96 entries wait in all before the async FIFO fills.
  logic [9:0] extension [32];
  logic [4:0] extension_write;
  logic [4:0] extension_read;
  logic [5:0] extension_count;
  logic       extension_push;
  logic       extension_pop;

  assign rx_ready = (extension_count != 6'd32);
  assign extension_push = rx_valid & rx_ready;
  assign extension_pop = rd_rx_valid & rd_rx_ready;
  assign rd_rx_valid = (extension_count != 6'd0);
  assign {rd_rx_error, rd_rx_last, rd_rx_data} = extension[extension_read];
  assign rd_rx_idle = rx_idle & (extension_count == 6'd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      extension_write <= '0;
      extension_read <= '0;
      extension_count <= '0;
      rd_rx_fill <= '0;
    end else begin
      if (extension_push) begin
        extension_write <= extension_write + 5'd1;
      end
      if (extension_pop) begin
        extension_read <= extension_read + 5'd1;
      end
      extension_count <= extension_count + 6'(extension_push) - 6'(extension_pop);
      rd_rx_fill <= 8'(rx_fill) + 8'(extension_count);
    end
  end

  always_ff @(posedge clk) begin
    if (extension_push) begin
      extension[extension_write] <= {rx_error, rx_last, rx_data};
    end
  end

  // TRANSMIT
  // The free count only lags the port side, so a full count means every byte has left the FIFO.
  logic [5:0] tx_free;

  assign rd_tx_empty = (tx_free == 6'd32);

  /* verilator lint_off PINCONNECTEMPTY */
  hce_port_tx #(
    .DEPTH_LOG2 (5),
    .GAP         (8),
    .SHORT_GAP   (8),
    .WATERMARK   (32),
    .START_BYTES (1)
  ) u_tx (
    .test_mode     (test_mode),
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .in_valid      (rd_tx_valid),
    .in_data       (rd_tx_data),
    .in_last       (rd_tx_last),
    .in_ready      (rd_tx_ready),
    .in_free       (tx_free),
    .in_side_ready (),
    .port_clk      (rd_rx_clk),
    .port_reset_n  (port_reset_n),
    .txd           (rd_txd),
    .tx_en         (rd_tx_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
