// Unit testbench for hce_async_fifo under random rates and one-sided resets.
`timescale 1ns/1ps
module hce_async_fifo_tb;

  localparam int WIDTH = 10;
  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PEEK_BIT = 8;

  // CLOCKS
  real wr_half_period = 3.75;
  real rd_half_period = 5.0;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always #(wr_half_period) wr_clk = ~wr_clk;
  always #(rd_half_period) rd_clk = ~rd_clk;

  // DUT
  logic                  wr_reset_n = 1'b0;
  logic                  rd_reset_n = 1'b0;
  logic                  wr_valid = 1'b0;
  logic [WIDTH-1:0]      wr_data = '0;
  logic                  wr_ready;
  logic [DEPTH_LOG2:0]   wr_free;
  logic                  wr_side_ready;
  logic                  rd_valid;
  logic [WIDTH-1:0]      rd_data;
  logic                  rd_ready = 1'b0;
  logic [DEPTH_LOG2:0]   rd_fill;
  logic                  rd_side_ready;
  logic [DEPTH_LOG2-1:0] rd_peek_offset = '0;
  logic                  rd_peek;

  hce_async_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2),
    .PEEK_BIT   (PEEK_BIT)
  ) dut (
    .test_mode (1'b0),
    .*
  );

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int peeks = 0;
  int write_percent = 50;
  int read_percent = 50;
  logic [WIDTH-1:0] next_value = '0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // Any reset request empties the FIFO at once, on both sides.
  always @(negedge wr_reset_n or negedge rd_reset_n) begin
    expected.delete();
  end

  // WRITER
  always @(posedge wr_clk) begin
    if (wr_side_ready && !dut.rd_alive) begin
      fail("write side ready while the read side is still in reset");
    end
    if (!(wr_reset_n && rd_reset_n) && (wr_ready || wr_side_ready)) begin
      fail("write side ready during a reset request");
    end
    if (wr_side_ready && int'(wr_free) > DEPTH - expected.size()) begin
      fail($sformatf("wr_free %0d above true free %0d", wr_free, DEPTH - expected.size()));
    end
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      writes++;
      next_value <= next_value + 1'b1;
      wr_data <= next_value + 1'b1;
    end
    if (expected.size() > DEPTH) begin
      fail("more entries accepted than the FIFO holds");
    end
    wr_valid <= ($urandom_range(99) < write_percent);
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_side_ready && !dut.wr_alive) begin
      fail("read side ready while the write side is still in reset");
    end
    if (!(wr_reset_n && rd_reset_n) && (rd_valid || rd_side_ready)) begin
      fail("read side ready during a reset request");
    end
    if (rd_side_ready && int'(rd_fill) > expected.size()) begin
      fail($sformatf("rd_fill %0d above true fill %0d", rd_fill, expected.size()));
    end
    if (rd_valid && int'(rd_peek_offset) < int'(rd_fill)) begin
      if (int'(rd_peek_offset) < expected.size() && rd_peek !== expected[rd_peek_offset][PEEK_BIT]) begin
        fail($sformatf("peek at offset %0d returned %b", rd_peek_offset, rd_peek));
      end
      peeks++;
    end
    if (rd_valid && rd_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("read %h from a FIFO that should be empty", rd_data));
      end else begin
        if (rd_data !== expected[0]) begin
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      reads++;
    end
    rd_ready <= ($urandom_range(99) < read_percent);
    rd_peek_offset <= DEPTH_LOG2'($urandom_range(DEPTH - 1));
  end

  // PHASES
  task automatic run_phase(int write_rate, int read_rate, int cycles);
    write_percent = write_rate;
    read_percent = read_rate;
    repeat (cycles) @(posedge rd_clk);
  endtask

  task automatic wait_both_ready();
    int timeout = 0;
    while (!(wr_side_ready && rd_side_ready)) begin
      @(posedge rd_clk);
      timeout++;
      if (timeout > 200) begin
        fail("side ready did not return after reset");
        return;
      end
    end
  endtask

  // Reset one side at a time offset from every clock edge.
  task automatic pulse_reset(bit write_side, int length);
    @(posedge rd_clk);
    #2.3;
    if (write_side) begin
      wr_reset_n = 1'b0;
    end else begin
      rd_reset_n = 1'b0;
    end
    #(length * 10.0 + 0.9);
    if (write_side) begin
      wr_reset_n = 1'b1;
    end else begin
      rd_reset_n = 1'b1;
    end
    wait_both_ready();
  endtask

  initial begin
    #23.1;
    wr_reset_n = 1'b1;
    rd_reset_n = 1'b1;
    wait_both_ready();

    for (int round = 0; round < 2; round++) begin
      run_phase(90, 20, 2000);
      run_phase(20, 90, 2000);
      run_phase(100, 100, 2000);
      run_phase(60, 60, 2000);
      for (int i = 0; i < 16; i++) begin
        run_phase($urandom_range(30, 100), $urandom_range(30, 100), $urandom_range(5, 60));
        pulse_reset(i % 2 == 0, $urandom_range(1, 4));
      end
      run_phase(70, 70, 2000);

      // Swap the clock ratio for the second round.
      wr_half_period = 5.0;
      rd_half_period = 3.75;
    end

    // One very slow side, so that the fast side leaves reset long before it.
    for (int i = 0; i < 8; i++) begin
      wr_half_period = (i < 4) ? 40.0 : 3.75;
      rd_half_period = (i < 4) ? 3.75 : 40.0;
      run_phase(80, 80, 200);
      pulse_reset(i % 2 == 0, 2);
    end
    wr_half_period = 3.75;
    rd_half_period = 5.0;

    // DRAIN
    write_percent = 0;
    read_percent = 100;
    repeat (100) @(posedge rd_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never came out", expected.size()));
    end

    $display("hce_async_fifo_tb: %0d writes, %0d reads, %0d peeks checked", writes, reads, peeks);
    if (errors == 0 && reads > 1000) begin
      $display("hce_async_fifo_tb: 1 passed, 0 failed");
    end else begin
      $display("hce_async_fifo_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "hce_async_fifo_tb failed");
    end
    $finish;
  end

endmodule
