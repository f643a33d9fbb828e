// Receive half of a port: pad register, frame admission and the FIFO into the core.
module hce_port_rx #(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic       test_mode,

  // PORT CLOCK DOMAIN
  input  logic       port_clk,
  input  logic       port_reset_n,
  input  logic [7:0] rxd,
  input  logic       rx_dv,

  // CORE CLOCK DOMAIN
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       core_ready,
  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_last,
  output logic       out_error,
  input  logic       out_ready,
  output logic [DEPTH_LOG2:0] out_fill,       // stored entries seen in the core
  output logic       out_idle                 // no admitted frame left to deliver
);

  // INPUT REGISTERS
  logic [7:0] rxd_reg;
  logic       rx_dv_reg;
  logic       rx_dv_previous;

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      rxd_reg <= '0;
      rx_dv_reg <= 1'b0;
      rx_dv_previous <= 1'b0;
    end else begin
      rxd_reg <= rxd;
      rx_dv_reg <= rx_dv;
      rx_dv_previous <= rx_dv_reg;
    end
  end

  // FIFO
  logic       fifo_wr_valid;
  logic [9:0] fifo_wr_data;
  logic       fifo_wr_ready;
  logic       fifo_wr_side_ready;
  logic       fifo_rd_valid;
  logic [9:0] fifo_rd_data;
  logic       fifo_rd_ready;
  logic       fifo_rd_side_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  hce_async_fifo #(
    .WIDTH      (10),
    .DEPTH_LOG2 (DEPTH_LOG2)
  ) u_fifo (
    .test_mode      (test_mode),
    .wr_clk         (port_clk),
    .wr_reset_n     (port_reset_n),
    .wr_valid       (fifo_wr_valid),
    .wr_data        (fifo_wr_data),
    .wr_ready       (fifo_wr_ready),
    .wr_free        (),
    .wr_side_ready  (fifo_wr_side_ready),
    .rd_clk         (clk),
    .rd_reset_n     (core_reset_n),
    .rd_valid       (fifo_rd_valid),
    .rd_data        (fifo_rd_data),
    .rd_ready       (fifo_rd_ready),
    .rd_fill        (out_fill),
    .rd_side_ready  (fifo_rd_side_ready),
    .rd_peek_offset ('0),
    .rd_peek        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FRAME ADMISSION
  logic core_ready_synced;
  logic frame_start;
  logic receiving;                              // frame accepted, byte held
  logic closing;                                // held byte is the last one
  logic error_pending;                          // overrun entry still to write
  logic [7:0] held_byte;

  hce_sync u_core_ready_sync (
    .clk     (port_clk),
    .reset_n (port_reset_n),
    .d       (core_ready),
    .q       (core_ready_synced)
  );

  // A frame is taken only from its first byte, and only while the core and
  // both FIFO sides are up. Anything else is ignored to the end of the frame.
  assign frame_start = rx_dv_reg & ~rx_dv_previous;

  // FIFO WRITE
  // The port runs one byte behind the pins so that the last flag can be
  // written together with the final byte.
  always_comb begin
    fifo_wr_valid = 1'b0;
    fifo_wr_data = {2'b00, held_byte};
    if (receiving) begin
      fifo_wr_valid = 1'b1;
      fifo_wr_data = {1'b0, ~rx_dv_reg, held_byte};
    end else if (closing) begin
      fifo_wr_valid = 1'b1;
      fifo_wr_data = {2'b01, held_byte};
    end else if (error_pending) begin
      fifo_wr_valid = 1'b1;
      fifo_wr_data = 10'b11_0000_0000;
    end
  end

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      receiving <= 1'b0;
      closing <= 1'b0;
      error_pending <= 1'b0;
      held_byte <= '0;
    end else if (!fifo_wr_side_ready) begin
      receiving <= 1'b0;
      closing <= 1'b0;
      error_pending <= 1'b0;
    end else if (receiving) begin
      if (!fifo_wr_ready && rx_dv_reg) begin
        receiving <= 1'b0;
        error_pending <= 1'b1;
      end else if (!fifo_wr_ready) begin
        receiving <= 1'b0;
        closing <= 1'b1;
      end else if (!rx_dv_reg) begin
        receiving <= 1'b0;
      end
      if (rx_dv_reg) begin
        held_byte <= rxd_reg;
      end
    end else if (closing || error_pending) begin
      if (fifo_wr_ready) begin
        closing <= 1'b0;
        error_pending <= 1'b0;
      end
    end else if (frame_start && core_ready_synced) begin
      receiving <= 1'b1;
      held_byte <= rxd_reg;
    end
  end

  // FRAME OPEN FLAG
  // Registered from the admission state, so it falls one port cycle after the
  // frame's last FIFO write. The write pointer then reaches the core first.
  logic frame_open;

  always_ff @(posedge port_clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= receiving | closing | error_pending;
    end
  end

  // CORE SIDE
  // When the port is reset in the middle of a frame the FIFO empties, so the
  // core side closes the frame with an entry of its own marked as an error.
  logic in_frame;
  logic abort_pending;
  logic abort_now;
  logic take;
  logic frame_open_synced;
  logic frame_open_core;

  assign abort_now = abort_pending | (in_frame & ~fifo_rd_side_ready);
  assign out_valid = abort_now | fifo_rd_valid;
  assign out_data = abort_now ? 8'h00 : fifo_rd_data[7:0];
  assign out_last = abort_now | fifo_rd_data[8];
  assign out_error = abort_now | fifo_rd_data[9];
  assign fifo_rd_ready = out_ready & ~abort_now;
  assign take = out_valid & out_ready;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_frame <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (take) begin
        in_frame <= ~out_last;
      end
      abort_pending <= abort_now & ~take;
    end
  end

  // IDLE
  // The flag takes one more register after its synchronizer, to match the
  // stage that rd_fill adds behind the write pointer synchronizer.
  hce_sync u_frame_open_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (frame_open),
    .q       (frame_open_synced)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_open_core <= 1'b0;
    end else begin
      frame_open_core <= frame_open_synced;
    end
  end

  assign out_idle = ~frame_open_core & ~out_valid & ~in_frame;

endmodule
