// Transmit half of a port: FIFO from the core, frame start rule, idle gap and pad register.
module hce_port_tx #(
  parameter int DEPTH_LOG2  = 7,
  parameter int GAP         = 20,             // idle cycles between frames
  parameter int SHORT_GAP   = 16,             // idle cycles above the watermark
  parameter int WATERMARK   = 64,             // fill that selects the short gap
  parameter int START_BYTES = 16,
  parameter bit CUT_DISCARD = 1'b1            // sink the tail of a frame cut by a reset
) (
  input  logic                test_mode,

  // CORE CLOCK DOMAIN
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                in_valid,
  input  logic [7:0]          in_data,
  input  logic                in_last,
  output logic                in_ready,
  output logic [DEPTH_LOG2:0] in_free,
  output logic                in_side_ready,

  // PORT CLOCK DOMAIN
  input  logic                port_clk,
  input  logic                port_reset_n,
  output logic [7:0]          txd,
  output logic                tx_en
);

  localparam int GAP_WIDTH = $clog2(GAP + 1);
  localparam int SCAN_WIDTH = (START_BYTES > 2) ? $clog2(START_BYTES) : 1;

  // FIFO
  logic                  fifo_wr_valid;
  logic                  fifo_wr_ready;
  logic [DEPTH_LOG2:0]   fifo_wr_free;
  logic                  fifo_wr_side_ready;
  logic                  fifo_rd_valid;
  logic [8:0]            fifo_rd_data;
  logic                  fifo_rd_ready;
  logic [DEPTH_LOG2:0]   fifo_rd_fill;
  logic                  fifo_rd_side_ready;
  logic [DEPTH_LOG2-1:0] peek_offset;
  logic                  peek_last;

  hce_async_fifo #(
    .WIDTH      (9),
    .DEPTH_LOG2 (DEPTH_LOG2),
    .PEEK_BIT   (8)
  ) u_fifo (
    .test_mode      (test_mode),
    .wr_clk         (clk),
    .wr_reset_n     (core_reset_n),
    .wr_valid       (fifo_wr_valid),
    .wr_data        ({in_last, in_data}),
    .wr_ready       (fifo_wr_ready),
    .wr_free        (fifo_wr_free),
    .wr_side_ready  (fifo_wr_side_ready),
    .rd_clk         (port_clk),
    .rd_reset_n     (port_reset_n),
    .rd_valid       (fifo_rd_valid),
    .rd_data        (fifo_rd_data),
    .rd_ready       (fifo_rd_ready),
    .rd_fill        (fifo_rd_fill),
    .rd_side_ready  (fifo_rd_side_ready),
    .rd_peek_offset (peek_offset),
    .rd_peek        (peek_last)
  );

  // CORE SIDE
  // If the port is reset while a frame is being written, the rest of that
  // frame is accepted and thrown away, so the FIFO never holds a frame tail.
  // A writer that drops the frame itself on in_side_ready low must not use
  // this, because its next frame would be taken for the tail.
  logic frame_open;
  logic discarding;
  logic discard_now;
  logic take;

  assign discard_now = CUT_DISCARD & (discarding | (frame_open & ~fifo_wr_side_ready));
  assign in_ready = discard_now | fifo_wr_ready;
  assign fifo_wr_valid = in_valid & ~discard_now;
  assign take = in_valid & in_ready;
  assign in_free = fifo_wr_side_ready ? fifo_wr_free : '0;
  assign in_side_ready = fifo_wr_side_ready;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_open <= 1'b0;
      discarding <= 1'b0;
    end else begin
      if (take) begin
        frame_open <= ~in_last;
      end
      discarding <= discard_now & ~(take & in_last);
    end
  end

  // FRAME END LOOKAHEAD
  // While idle, one entry per cycle is checked for a last flag, so a frame
  // shorter than START_BYTES can start once it is complete.
  logic                  sending;
  logic                  dropping;
  logic [SCAN_WIDTH-1:0] scan_offset;
  logic                  last_seen;
  logic                  scan_step;

  assign peek_offset = DEPTH_LOG2'(scan_offset);
  assign scan_step = ~sending & ~dropping & ~last_seen
                   & ((DEPTH_LOG2 + 1)'(scan_offset) < fifo_rd_fill);

  // GAP AND START
  logic [GAP_WIDTH-1:0] gap_count;             // idle cycles so far, minus one
  logic                 gap_done;
  logic                 frame_ready;
  logic                 start;

  // The count is stale while the last byte of a frame is still on the wire.
  assign gap_done = ~tx_en
                  & ((fifo_rd_fill > (DEPTH_LOG2 + 1)'(WATERMARK))
                     ? (gap_count >= GAP_WIDTH'(SHORT_GAP - 1))
                     : (gap_count >= GAP_WIDTH'(GAP - 1)));
  assign frame_ready = last_seen | (fifo_rd_fill >= (DEPTH_LOG2 + 1)'(START_BYTES));
  assign start = ~sending & ~dropping & gap_done & frame_ready & fifo_rd_valid;
  assign fifo_rd_ready = start | sending | dropping;

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      scan_offset <= '0;
      last_seen <= 1'b0;
    end else if (start || sending || dropping || !fifo_rd_side_ready) begin
      scan_offset <= '0;
      last_seen <= 1'b0;
    end else if (scan_step) begin
      if (peek_last) begin
        last_seen <= 1'b1;
      end else if (scan_offset != SCAN_WIDTH'(START_BYTES - 1)) begin
        scan_offset <= scan_offset + 1'b1;
      end
    end
  end

  // OUTPUT REGISTERS
  // An underrun cuts the frame on the wire and the rest of it is dropped.
  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      txd <= '0;
      tx_en <= 1'b0;
      sending <= 1'b0;
      dropping <= 1'b0;
    end else if (!fifo_rd_side_ready) begin
      tx_en <= 1'b0;
      sending <= 1'b0;
      dropping <= 1'b0;
    end else if (start || (sending && fifo_rd_valid)) begin
      txd <= fifo_rd_data[7:0];
      tx_en <= 1'b1;
      sending <= ~fifo_rd_data[8];
    end else if (sending) begin
      tx_en <= 1'b0;
      sending <= 1'b0;
      dropping <= 1'b1;
    end else begin
      tx_en <= 1'b0;
      if (dropping && fifo_rd_valid && fifo_rd_data[8]) begin
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      gap_count <= '0;
    end else if (tx_en) begin
      gap_count <= '0;
    end else if (gap_count != GAP_WIDTH'(GAP)) begin
      gap_count <= gap_count + 1'b1;
    end
  end

endmodule
