// SPI mode 0 slave oversampled by the core clock.
module hce_spi_slave (
  input  logic        clk,
  input  logic        reset_n,

  // PINS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // REGISTER ACCESS
  output logic [6:0]  address,
  input  logic [31:0] read_data,             // sampled the cycle after the command byte
  output logic        write_strobe,          // cycle after the 32nd data bit
  output logic [31:0] write_data
);

  // PIN SYNCHRONIZERS
  // Select is synchronized active high so that the synchronizer reset value
  // means deselected.
  logic sclk_synced;
  logic select_synced;
  logic mosi_synced;

  hce_sync #(.WIDTH(3)) u_pin_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       ({spi_sclk, ~spi_cs_n, spi_mosi}),
    .q       ({sclk_synced, select_synced, mosi_synced})
  );

  // EDGE DETECTION
  logic sclk_previous;
  logic sclk_rise;
  logic sclk_fall;
  logic sclk_fall_reg;

  assign sclk_rise = sclk_synced & ~sclk_previous & select_synced;
  assign sclk_fall = ~sclk_synced & sclk_previous & select_synced;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sclk_previous <= 1'b0;
      sclk_fall_reg <= 1'b0;
    end else begin
      sclk_previous <= sclk_synced;
      sclk_fall_reg <= sclk_fall;
    end
  end

  // RECEIVE SHIFT
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [30:0] data_shift;
  logic        command_done;
  logic        data_done;
  logic        read_strobe;

  assign command_done = sclk_rise & (bit_count == 6'd7);
  assign data_done = sclk_rise & (bit_count == 6'd39);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bit_count <= '0;
      command <= '0;
      data_shift <= '0;
    end else if (!select_synced) begin
      bit_count <= '0;
    end else if (sclk_rise) begin
      if (bit_count < 6'd8) begin
        command <= {command[6:0], mosi_synced};
      end else begin
        data_shift <= {data_shift[29:0], mosi_synced};
      end
      if (bit_count != 6'd40) begin
        bit_count <= bit_count + 1'b1;
      end
    end
  end

  assign address = command[6:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_strobe <= 1'b0;
      write_strobe <= 1'b0;
      write_data <= '0;
    end else begin
      read_strobe <= command_done & command[6];
      write_strobe <= data_done & ~command[7];
      if (data_done) begin
        write_data <= {data_shift, mosi_synced};
      end
    end
  end

  // TRANSMIT SHIFT
  // The falling edge is registered once more before it moves miso, which puts
  // every change 3 to 4 core cycles after the pin edge.
  logic [31:0] miso_shift;
  logic        miso_reg;
  logic        miso_enable_reg;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      miso_shift <= '0;
      miso_reg <= 1'b0;
      miso_enable_reg <= 1'b0;
    end else begin
      miso_enable_reg <= select_synced;
      if (!select_synced) begin
        miso_shift <= '0;
      end else if (read_strobe) begin
        miso_shift <= read_data;
      end else if (sclk_fall_reg) begin
        miso_shift <= {miso_shift[30:0], 1'b0};
      end
      if (sclk_fall_reg) begin
        miso_reg <= miso_shift[31];
      end
    end
  end

  assign spi_miso = miso_reg;
  assign spi_miso_enable = miso_enable_reg;

  // MISO HOLD CHECK
  // spi_miso is constrained as a multicycle path of two, which is safe only
  // while every value stays for at least two core cycles.
`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!reset_n)
                   $changed(miso_reg) |-> $past(miso_reg, 1) == $past(miso_reg, 2));
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
