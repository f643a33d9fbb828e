// Unit testbench for hce_regs: SPI access to every register, counter races and soft resets.
`timescale 1ns/1ps
module hce_regs_tb;

  // CLOCK
  logic clk = 1'b0;

  always #3.75 clk = ~clk;

  // DUT
  logic        reset_n = 1'b0;
  logic        core_reset_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_enable;
  logic [15:0] events = '0;
  logic        core_ready = 1'b0;
  logic        bist_running = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic [9:0]  bist_fail_map = '0;
  logic [15:0] aging_interval;
  logic [3:0]  aging_limit;
  logic [23:0] quiet_cycles;
  logic        quiet_restart;
  logic        soft_reset_core;
  logic        soft_reset_switch;
  logic        soft_reset_radio;

  hce_regs dut (
    .scan_en (1'b0),
    .*
  );

  int errors = 0;
  int quiet_restarts = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  task automatic expect_equal(string what, logic [31:0] actual, logic [31:0] wanted);
    checks++;
    if (actual !== wanted) begin
      fail($sformatf("%s read %h, expected %h", what, actual, wanted));
    end
  endtask

  // EVENT SOURCES
  // Events leave flops on the core clock, as they do in the core.
  int          event_percent [16];
  int unsigned event_total [16];               // events issued so far
  int unsigned total_at_command [16];          // up to the cycle the command byte completed
  int unsigned total_at_clear [16];            // up to the cycle a clear was applied

  always @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (events[i]) begin
        event_total[i]++;
      end
      if (dut.u_spi.command_done) begin
        total_at_command[i] = event_total[i];
      end
      if (dut.u_spi.write_strobe && dut.u_spi.address == 7'(8'h10 + i)) begin
        total_at_clear[i] = event_total[i];
      end
      events[i] <= ($urandom_range(99) < event_percent[i]);
    end
  end

  // SOFT RESET PULSES
  int soft_pulses [3];

  always @(posedge clk) begin
    if (soft_reset_core) soft_pulses[0]++;
    if (soft_reset_switch) soft_pulses[1]++;
    if (soft_reset_radio) soft_pulses[2]++;
  end

  // SPI MASTER
  // Mode 0: mosi changes while sclk is low, both sides sample on the rising edge.
  real sclk_half_period = 50.0;

  task automatic spi_transfer(input logic [7:0] command, input logic [31:0] write_value,
                              output logic [31:0] read_value);
    logic [39:0] out_bits;
    out_bits = {command, write_value};
    read_value = '0;
    spi_cs_n = 1'b0;
    #(sclk_half_period);
    for (int i = 39; i >= 0; i--) begin
      spi_mosi = out_bits[i];
      #(sclk_half_period);
      spi_sclk = 1'b1;
      if (i < 32) begin
        if (spi_miso_enable !== 1'b1) begin
          fail("miso not enabled during a transfer");
        end
        read_value[i] = spi_miso;
      end
      #(sclk_half_period);
      spi_sclk = 1'b0;
    end
    #(sclk_half_period);
    spi_cs_n = 1'b1;
    #(sclk_half_period * 2.0);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] value);
    spi_transfer({1'b1, address}, 32'h0, value);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    spi_transfer({1'b0, address}, value, ignored);
  endtask

  // MISO TIMING
  // Every change of spi_miso must come 3 to 4 core cycles after a falling sclk.
  realtime last_fall = 0;
  int      miso_changes = 0;

  always @(negedge spi_sclk) begin
    last_fall = $realtime;
  end

  always @(spi_miso) begin
    if (reset_n && !spi_cs_n) begin
      miso_changes++;
      if ($realtime - last_fall < 3 * 7.5 || $realtime - last_fall > 4 * 7.5 + 0.01) begin
        fail($sformatf("miso changed %0.1f ns after the falling sclk", $realtime - last_fall));
      end
    end
  end

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] status;
  logic [6:0]  counter_address;
  logic [6:0]  unmapped [5] = '{7'h05, 7'h0F, 7'h20, 7'h55, 7'h7F};

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < 16; i++) begin
      event_percent[i] = 0;
    end
    #31.3;
    reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (5) @(posedge clk);

    if ($test$plusargs("fast_sclk")) begin
      // Too fast for the oversampling on purpose: the miso hold assertion must fire.
      sclk_half_period = 8.0;
    end

    // RESET VALUES
    spi_read(7'h00, value);
    expect_equal("ID", value, 32'hCA5C0001);
    spi_read(7'h01, value);
    expect_equal("CONTROL", value, 32'h0);
    spi_read(7'h02, value);
    expect_equal("AGING", value, 32'h00041000);
    for (int i = 0; i < 16; i++) begin
      spi_read(7'(8'h10 + i), value);
      expect_equal($sformatf("counter %0d after reset", i), value, 32'h0);
    end

    // AGING
    spi_write(7'h02, 32'hFFFF_FFFF);
    spi_read(7'h02, value);
    expect_equal("AGING all ones", value, 32'h000F_FFFF);
    expect_equal("aging outputs", {12'h0, aging_limit, aging_interval}, 32'h000F_FFFF);
    spi_write(7'h02, 32'h0002_0030);
    spi_read(7'h02, value);
    expect_equal("AGING", value, 32'h0002_0030);
    expect_equal("aging outputs", {12'h0, aging_limit, aging_interval}, 32'h0002_0030);

    // QUIET
    spi_read(7'h04, value);
    expect_equal("QUIET after reset", value, 32'h0002_0000);
    fork
      spi_write(7'h04, 32'hFF00_0123);
      begin
        @(posedge quiet_restart);
        quiet_restarts++;
      end
    join
    spi_read(7'h04, value);
    expect_equal("QUIET", value, 32'h0000_0123);
    expect_equal("quiet outputs", {8'h0, quiet_cycles}, 32'h0000_0123);
    expect_equal("quiet restart pulses", quiet_restarts, 1);

    // READ-ONLY AND UNMAPPED
    spi_write(7'h00, 32'h1234_5678);
    spi_read(7'h00, value);
    expect_equal("ID after a write", value, 32'hCA5C0001);
    for (int i = 0; i < 5; i++) begin
      spi_write(unmapped[i], 32'hFFFF_FFFF);
      spi_read(unmapped[i], value);
      expect_equal($sformatf("unmapped %h", unmapped[i]), value, 32'h0);
    end
    spi_read(7'h02, value);
    expect_equal("AGING after unmapped writes", value, 32'h0002_0030);

    // STATUS
    for (int i = 0; i < 4; i++) begin
      status = $urandom;
      {bist_fail_map, bist_fail, bist_done, bist_running, core_ready} = status[13:0];
      spi_read(7'h03, value);
      expect_equal("STATUS", value, {18'h0, status[13:0]});
    end

    // CONTROL
    spi_write(7'h01, 32'h0000_0007);
    spi_write(7'h01, 32'h0000_0002);
    spi_write(7'h01, 32'hFFFF_FFF8);
    repeat (4) @(posedge clk);
    expect_equal("core soft reset pulses", soft_pulses[0], 1);
    expect_equal("switch soft reset pulses", soft_pulses[1], 2);
    expect_equal("radio soft reset pulses", soft_pulses[2], 1);
    spi_read(7'h01, value);
    expect_equal("CONTROL after pulses", value, 32'h0);

    // COUNTERS, ONE AT A TIME
    for (int i = 0; i < 16; i++) begin
      int pulses = i + 3;
      counter_address = 7'(8'h10 + i);
      for (int n = 0; n < pulses; n++) begin
        @(negedge clk);
        event_percent[i] = 100;
        @(negedge clk);
        event_percent[i] = 0;
        repeat (2) @(negedge clk);
      end
      repeat (3) @(negedge clk);
      for (int j = 0; j < 16; j++) begin
        spi_read(7'(8'h10 + j), value);
        expect_equal($sformatf("counter %0d with events on %0d", j, i), value,
                     (j == i) ? 32'(pulses) : 32'h0);
      end
      spi_write(counter_address, 32'hFFFF_FFFF);
      spi_read(counter_address, value);
      expect_equal($sformatf("counter %0d after clear", i), value, 32'h0);
      for (int j = 0; j < 16; j++) begin
        event_total[j] = 0;
      end
    end

    // INCREMENTS DURING A READ, CLEARS DURING INCREMENTS
    for (int i = 0; i < 16; i++) begin
      event_percent[i] = 50;
    end
    repeat (3) begin
      for (int i = 0; i < 16; i++) begin
        spi_write(7'(8'h10 + i), 32'h0);
      end
      for (int i = 0; i < 16; i++) begin
        spi_read(7'(8'h10 + i), value);
        expect_equal($sformatf("counter %0d while counting", i), value,
                     total_at_command[i] - total_at_clear[i]);
      end
    end

    // Every event source on every cycle, so every clear meets an increment.
    for (int i = 0; i < 16; i++) begin
      event_percent[i] = 100;
    end
    for (int i = 0; i < 16; i++) begin
      spi_write(7'(8'h10 + i), 32'h0);
      spi_read(7'(8'h10 + i), value);
      expect_equal($sformatf("counter %0d cleared under load", i), value,
                   total_at_command[i] - total_at_clear[i]);
    end

    // CORE RESET
    for (int i = 0; i < 16; i++) begin
      event_percent[i] = 0;
    end
    repeat (4) @(posedge clk);
    #1.1;
    core_reset_n = 1'b0;
    #10.0;
    core_reset_n = 1'b1;
    for (int i = 0; i < 16; i++) begin
      spi_read(7'(8'h10 + i), value);
      expect_equal($sformatf("counter %0d after core reset", i), value, 32'h0);
    end
    spi_read(7'h02, value);
    expect_equal("AGING kept over a core reset", value, 32'h0002_0030);

    // SLOWER SCLK
    sclk_half_period = 250.0;
    spi_read(7'h00, value);
    expect_equal("ID at 2 MHz", value, 32'hCA5C0001);

    $display("hce_regs_tb: %0d register checks, %0d miso changes timed", checks, miso_changes);
    if (errors == 0) begin
      $display("hce_regs_tb: 1 passed, 0 failed");
    end else begin
      $display("hce_regs_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "hce_regs_tb failed");
    end
    $finish;
  end

endmodule
