// Register file with SPI access, event counters, soft resets and status.
module hce_regs (
  input  logic        clk,
  input  logic        reset_n,                // pin reset only
  input  logic        core_reset_n,           // pin or core soft reset
  input  logic        scan_en,

  // PINS
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,

  // EVENTS AND STATUS
  input  logic [15:0] events,                 // bit i counts at address 0x10 + i
  input  logic        core_ready,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  bist_fail_map,

  // CONTROLS
  output logic [15:0] aging_interval,
  output logic [3:0]  aging_limit,
  output logic [23:0] quiet_cycles,
  output logic        quiet_restart,
  output logic        soft_reset_core,
  output logic        soft_reset_switch,
  output logic        soft_reset_radio
);

  // SPI SLAVE
  logic [6:0]  address;
  logic [31:0] read_data;
  logic        write_strobe;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;                    // upper bits are not stored anywhere
  /* verilator lint_on UNUSEDSIGNAL */

  hce_spi_slave u_spi (
    .clk             (clk),
    .reset_n         (reset_n),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .address         (address),
    .read_data       (read_data),
    .write_strobe    (write_strobe),
    .write_data      (write_data)
  );

  // CONTROL, AGING AND QUIET TIME
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      soft_reset_core <= 1'b0;
      soft_reset_switch <= 1'b0;
      soft_reset_radio <= 1'b0;
      aging_interval <= hce_pkg::AGING_RESET[15:0];
      aging_limit <= hce_pkg::AGING_RESET[19:16];
      quiet_cycles <= hce_pkg::QUIET_RESET;
      quiet_restart <= 1'b0;
    end else begin
      quiet_restart <= write_strobe & (address == hce_pkg::REG_QUIET);
      soft_reset_core <= write_strobe & (address == hce_pkg::REG_CONTROL) & write_data[0];
      soft_reset_switch <= write_strobe & (address == hce_pkg::REG_CONTROL) & write_data[1];
      soft_reset_radio <= write_strobe & (address == hce_pkg::REG_CONTROL) & write_data[2];
      if (write_strobe && address == hce_pkg::REG_AGING) begin
        aging_interval <= write_data[15:0];
        aging_limit <= write_data[19:16];
      end
      if (write_strobe && address == hce_pkg::REG_QUIET) begin
        quiet_cycles <= write_data[23:0];
      end
    end
  end

  // COUNTER BANK
  // The bank is clocked only in cycles with an event or a counter write. A
  // clear wins over an increment in the same cycle.
  logic              counter_write;
  logic              counter_clock_enable;
  logic              counter_clock;
  logic [31:0]       counters [16];

  assign counter_write = write_strobe & (address[6:4] == 3'b001);
  assign counter_clock_enable = counter_write | (|events);

  hce_clock_gate u_counter_clock_gate (
    .clk         (clk),
    .enable      (counter_clock_enable),
    .test_enable (scan_en),
    .gated_clock (counter_clock)
  );

  for (genvar i = 0; i < 16; i++) begin : gen_counter
    always_ff @(posedge counter_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        counters[i] <= '0;
      end else if (counter_write && address[3:0] == 4'(i)) begin
        counters[i] <= '0;
      end else if (events[i]) begin
        counters[i] <= counters[i] + 1'b1;
      end
    end
  end

  // READ MUX
  // The SPI slave samples this in the cycle after the command byte, so a
  // count includes every event up to the cycle that completed the command.
  always_comb begin
    read_data = '0;
    if (address[6:4] == 3'b001) begin
      read_data = counters[address[3:0]];
    end else begin
      case (address)
        hce_pkg::REG_ID:      read_data = hce_pkg::CHIP_ID;
        hce_pkg::REG_AGING:   read_data = {12'h000, aging_limit, aging_interval};
        hce_pkg::REG_STATUS:  read_data = {18'h00000, bist_fail_map, bist_fail, bist_done, bist_running, core_ready};
        hce_pkg::REG_QUIET:   read_data = {8'h00, quiet_cycles};
        default:     read_data = '0;
      endcase
    end
  end

endmodule
