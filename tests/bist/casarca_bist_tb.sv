`timescale 1ns / 1ps

module casarca_bist_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real PORT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int CYCLE_LIMIT = 30000;
  localparam logic [31:0] IDCODE = 32'h1CA5C001;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [6:0] REG_STATUS = 7'h03;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sw_rx_clk = 1'b0;
  logic [7:0] sw_rxd = 8'h00;
  logic sw_rx_dv = 1'b0;
  logic rd_rx_clk = 1'b0;
  logic [7:0] rd_rxd = 8'h00;
  logic rd_rx_dv = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  wire sw_tx_clk;
  wire [7:0] sw_txd;
  wire sw_tx_en;
  wire rd_tx_clk;
  wire [7:0] rd_txd;
  wire rd_tx_en;
  wire spi_miso;
  wire tdo;

  casarca dut (
    .clk(clk),
    .rst_n(rst_n),
    .sw_rx_clk(sw_rx_clk),
    .sw_rxd(sw_rxd),
    .sw_rx_dv(sw_rx_dv),
    .rd_rx_clk(rd_rx_clk),
    .rd_rxd(rd_rxd),
    .rd_rx_dv(rd_rx_dv),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .sw_tx_clk(sw_tx_clk),
    .sw_txd(sw_txd),
    .sw_tx_en(sw_tx_en),
    .rd_tx_clk(rd_tx_clk),
    .rd_txd(rd_txd),
    .rd_tx_en(rd_tx_en),
    .spi_miso(spi_miso),
    .tdo(tdo)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(PORT_PERIOD / 2.0) sw_rx_clk = ~sw_rx_clk;
  always #(PORT_PERIOD / 2.0) rd_rx_clk = ~rd_rx_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  int core_cycles = 0;

  always @(posedge clk) begin
    core_cycles++;
  end

  // VERDICT
  string label = "run";

  task automatic fail(input string reason);
    $display("BIST FAIL %s: %s", label, reason);
    $fatal(1);
  endtask

  // TAP
  // TMS and TDI change on the falling TCK edge and TDO is sampled on the rising one.
  int capture_cycle = 0;
  int update_cycle = 0;

  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // Both scans start and end in Run-Test/Idle. The shifted bit goes through a plain
  // local because Icarus crashes when a bit of this task's output is passed as an output.
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out);
    logic unused;
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);                  // Select-DR-Scan
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);                // Select-IR-Scan
    end
    tap_step(1'b0, 1'b0, unused);                  // Capture
    tap_step(1'b0, 1'b0, unused);                  // Shift
    capture_cycle = core_cycles;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], sampled);
      data_out[i] = sampled;
    end
    tap_step(1'b1, 1'b0, unused);                  // Update
    @(negedge tck);
    update_cycle = core_cycles;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'h0, instruction}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] value;
    tap_scan(1'b0, 16, 32'h0, value);
    status = value[15:0];
  endtask

  // SPI
  // Mode 0 at 5 MHz. MISO is sampled just before the rising edge, long after the
  // four core cycles the slave needs to present each bit.
  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] command;
    command = {1'b1, address};
    value = '0;
    spi_cs_n = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = command[i];
      #100.0;
      spi_sclk = 1'b1;
      #100.0;
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    for (int i = 31; i >= 0; i--) begin
      #100.0;
      value[i] = spi_miso;
      spi_sclk = 1'b1;
      #100.0;
      spi_sclk = 1'b0;
    end
    #100.0;
    spi_cs_n = 1'b1;
    #200.0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic ignored;
    logic [15:0] status;
    logic [9:0] expected_map;
    int request_cycle;
    int cycles;
    bit running_seen;

    if (!$value$plusargs("label=%s", label)) begin
      label = "run";
    end
    if (!$value$plusargs("expect_map=%h", expected_map)) begin
      fail("no +expect_map=<hex fail map>");
    end

    // reset
    // Both resets fall at 1 ns instead of starting low, so every flop is reset before the
    // first clock edge. Otherwise the macro models see A_BIST_EN leave X next to an access.
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #200.0;
    @(negedge tck);
    trst_n = 1'b1;
    #37.0;
    rst_n = 1'b1;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_step(1'b0, 1'b0, ignored);                // Run-Test/Idle

    // core ready after the clearing sweep
    for (int poll = 0; ; poll++) begin
      spi_read(REG_STATUS, value);
      if (value[0] === 1'b1) begin
        break;
      end
      if (poll == 20) begin
        fail($sformatf("STATUS.core_ready never rose, STATUS reads %08x", value));
      end
    end
    if (value !== 32'h00000001) begin
      fail($sformatf("STATUS reads %08x before any run", value));
    end

    // TAP path
    tap_scan(1'b0, 32, 32'h0, value);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE reads %08x", value));
    end
    load_instruction(IR_BIST_STATUS);
    read_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("BIST_STATUS reads %04x before any run", status));
    end

    // run and poll
    // The request rises at the falling TCK edge of Update-IR. Loading BIST_STATUS
    // afterwards drops it again, which must not stop the run.
    load_instruction(IR_BIST_RUN);
    request_cycle = update_cycle;
    load_instruction(IR_BIST_STATUS);
    running_seen = 1'b0;
    forever begin
      read_status(status);
      cycles = capture_cycle - request_cycle;
      if (status[13] === 1'b1) begin
        running_seen = 1'b1;
      end
      if (status[15] === 1'b1 || cycles >= CYCLE_LIMIT) begin
        break;
      end
    end
    $display("FIGURE bist_cycles %0d", cycles);
    if (status[15] !== 1'b1 || cycles >= CYCLE_LIMIT) begin
      fail($sformatf("not done within %0d core cycles, BIST_STATUS %04x", CYCLE_LIMIT, status));
    end

    // result
    if (!running_seen) begin
      fail($sformatf("running was never seen before done, BIST_STATUS %04x", status));
    end
    if (status !== {1'b1, expected_map != 0, 4'b0000, expected_map}) begin
      fail($sformatf("BIST_STATUS %04x, expected done with fail map %03x", status, expected_map));
    end
    spi_read(REG_STATUS, value);
    if (value !== {18'h0, expected_map, expected_map != 0, 3'b101}) begin
      fail($sformatf("STATUS register %08x, expected fail map %03x", value, expected_map));
    end
    read_status(status);
    if (status !== {1'b1, expected_map != 0, 4'b0000, expected_map}) begin
      fail($sformatf("BIST_STATUS %04x on a second read", status));
    end

    $display("BIST PASS %s: done after %0d core cycles, fail %0d, fail map %03x", label, cycles, status[14],
             status[9:0]);
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(2.0 * CYCLE_LIMIT * CORE_PERIOD + 100000.0);
    fail("watchdog expired");
  end

endmodule

// The bond pads carry no function.
module bondpad_70x70 (
  inout wire pad
);
endmodule
