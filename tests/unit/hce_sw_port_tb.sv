// Unit testbench for hce_sw_port: frame admission, overrun, resets and transmit gaps.
`timescale 1ns/1ps
module hce_sw_port_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic sw_rx_clk = 1'b0;
  bit   sw_clock_on = 1;                     // a tester may stop the port clock

  always #3.75 clk = ~clk;
  always #5.0 if (sw_clock_on) sw_rx_clk = ~sw_rx_clk;

  // DUT
  logic       core_reset_n = 1'b0;
  logic       rst_n = 1'b0;
  logic       soft_reset = 1'b0;
  logic       core_ready = 1'b0;
  logic [7:0] sw_rxd = '0;
  logic       sw_rx_dv = 1'b0;
  logic [7:0] sw_txd;
  logic       sw_tx_en;
  logic       sw_rx_valid;
  logic [7:0] sw_rx_data;
  logic       sw_rx_last;
  logic       sw_rx_error;
  logic       sw_rx_ready = 1'b1;
  logic       sw_rx_idle;
  logic       sw_tx_valid = 1'b0;
  logic [7:0] sw_tx_data = '0;
  logic       sw_tx_last = 1'b0;
  logic       sw_tx_ready;
  logic [7:0] sw_tx_free;
  logic       sw_tx_side_ready;

  hce_sw_port dut (
    .test_mode (1'b0),
    .*
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // RECEIVE CHECKER
  typedef logic [7:0] byte_queue_t [$];

  byte_queue_t rx_expected [$];                // frames the core must see
  byte_queue_t rx_current;
  int          rx_frames_good = 0;
  int          rx_frames_error = 0;
  int          rx_ready_percent = 100;
  bit          rx_expect_error = 0;            // next frame ends in an error entry

  always @(posedge clk) begin
    if (core_reset_n && sw_rx_valid && sw_rx_ready) begin
      if (!sw_rx_error) begin
        rx_current.push_back(sw_rx_data);
      end
      if (sw_rx_last) begin
        if (sw_rx_error) begin
          if (!rx_expect_error) begin
            fail("unexpected error entry");
          end
          rx_expect_error = 0;
          rx_frames_error++;
          if (rx_expected.size() > 0) begin
            void'(rx_expected.pop_front());
          end
        end else if (rx_expected.size() == 0) begin
          fail($sformatf("unexpected frame of %0d bytes", rx_current.size()));
        end else begin
          if (rx_current != rx_expected[0]) begin
            fail($sformatf("frame of %0d bytes differs from the %0d bytes sent",
                           rx_current.size(), rx_expected[0].size()));
          end
          void'(rx_expected.pop_front());
          rx_frames_good++;
        end
        rx_current.delete();
      end
    end
    sw_rx_ready <= ($urandom_range(99) < rx_ready_percent);
  end

  // A core reset drops whatever part of a frame the core had taken.
  always @(negedge core_reset_n) begin
    rx_current.delete();
  end

  // IDLE CHECKER
  // Once the port reports idle with admission closed for 15 cycles, which is
  // what the BIST drain waits, nothing more may come out until it reopens.
  int closed_cycles = 0;
  bit closed_idle = 0;

  always @(posedge clk) begin
    closed_cycles = core_ready ? 0 : closed_cycles + 1;
    if (core_ready || !core_reset_n) begin
      closed_idle = 0;
    end else begin
      if (closed_idle && sw_rx_valid) begin
        fail("entry delivered after the closed port reported idle");
      end
      if (closed_cycles >= 15 && sw_rx_idle) begin
        closed_idle = 1;
      end
    end
  end

  task automatic send_frame(int length, bit expect_delivery, int gap = 20);
    byte_queue_t frame;
    for (int i = 0; i < length; i++) begin
      frame.push_back(8'($urandom));
    end
    if (expect_delivery) begin
      rx_expected.push_back(frame);
    end
    for (int i = 0; i < length; i++) begin
      @(posedge sw_rx_clk);
      sw_rxd <= frame[i];
      sw_rx_dv <= 1'b1;
    end
    @(posedge sw_rx_clk);
    sw_rx_dv <= 1'b0;
    sw_rxd <= 8'hxx;
    repeat (gap - 1) @(posedge sw_rx_clk);
  endtask

  task automatic rx_wait_idle();
    repeat (60) @(posedge clk);
    if (rx_expected.size() != 0) begin
      fail($sformatf("%0d frames still expected", rx_expected.size()));
      rx_expected.delete();
    end
  endtask

  // TRANSMIT CHECKER
  byte_queue_t tx_expected [$];
  byte_queue_t tx_writing;
  byte_queue_t tx_wire;
  int          tx_frames_good = 0;
  int          tx_short_gaps = 0;
  int          tx_idle = 100;
  bit          tx_fill_high = 0;
  int          tx_minimum_gap = 100;

  always @(posedge sw_rx_clk) begin
    if (sw_tx_en) begin
      if (tx_wire.size() == 0) begin
        if (tx_idle < 16 || (tx_idle < 20 && !tx_fill_high)) begin
          fail($sformatf("gap of %0d cycles, fill above watermark %0b", tx_idle, tx_fill_high));
        end
        if (tx_idle < 20) begin
          tx_short_gaps++;
        end
        if (tx_idle < tx_minimum_gap) begin
          tx_minimum_gap = tx_idle;
        end
      end
      tx_wire.push_back(sw_txd);
      tx_idle = 0;
    end else begin
      if (tx_wire.size() != 0) begin
        if (tx_expected.size() == 0) begin
          fail($sformatf("unexpected frame of %0d bytes on the wire", tx_wire.size()));
        end else begin
          if (tx_wire != tx_expected[0]) begin
            fail($sformatf("wire frame of %0d bytes differs from the %0d bytes written",
                           tx_wire.size(), tx_expected[0].size()));
            for (int i = 0; i < tx_wire.size(); i++) begin
              if (tx_wire[i] != tx_expected[0][i]) begin
                $display("  first difference at byte %0d: %h against %h", i, tx_wire[i], tx_expected[0][i]);
                break;
              end
            end
          end
          void'(tx_expected.pop_front());
          tx_frames_good++;
        end
        tx_wire.delete();
      end
      tx_idle++;
    end
    // The fill that the transmitter sees when it decides to start.
    tx_fill_high = (dut.u_tx.fifo_rd_fill > 32);
  end

  // A port reset cuts the frame on the wire and empties the FIFO.
  always @(posedge soft_reset) begin
    tx_wire.delete();
    tx_expected.delete();
    tx_writing.delete();
    tx_idle = 0;
  end

  // Inputs change on the falling edge, where sw_tx_ready already holds the
  // value that decides the next rising edge. Like the restorer, the writer
  // gives up the rest of a frame once sw_tx_side_ready falls.
  task automatic write_frame(int length, int valid_percent, int stall_cycles = 0);
    byte_queue_t frame;
    for (int i = 0; i < length; i++) begin
      frame.push_back(8'($urandom));
    end
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      while ($urandom_range(99) >= valid_percent) begin
        sw_tx_valid = 1'b0;
        @(negedge clk);
      end
      sw_tx_valid = 1'b1;
      sw_tx_data = frame[i];
      sw_tx_last = (i == length - 1);
      while (!sw_tx_ready) begin
        if (i > 0 && !sw_tx_side_ready) begin
          break;
        end
        @(negedge clk);
      end
      if (!sw_tx_ready) begin
        break;
      end
      @(posedge clk);
      tx_writing.push_back(frame[i]);
      if (i == 2 && stall_cycles > 0) begin
        @(negedge clk);
        sw_tx_valid = 1'b0;
        repeat (stall_cycles - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    sw_tx_valid = 1'b0;
    // A frame cut by a port reset while it was written never reaches the wire.
    if (tx_writing.size() == length) begin
      tx_expected.push_back(frame);
    end
    tx_writing.delete();
  endtask

  task automatic tx_wait_idle();
    int timeout = 0;
    while ((tx_expected.size() != 0 || sw_tx_en) && timeout < 20000) begin
      @(posedge sw_rx_clk);
      timeout++;
    end
    if (tx_expected.size() != 0) begin
      fail($sformatf("%0d written frames never left", tx_expected.size()));
      tx_expected.delete();
    end
  endtask

  task automatic pulse_soft_reset();
    @(posedge clk);
    soft_reset <= 1'b1;
    @(posedge clk);
    soft_reset <= 1'b0;
  endtask

  // SEQUENCE
  int count_before;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #31.3;
    rst_n = 1'b1;
    #7.1;
    core_reset_n = 1'b1;
    repeat (10) @(posedge clk);
    core_ready = 1'b1;
    repeat (10) @(posedge sw_rx_clk);

    $display("receive: normal frames");
    rx_ready_percent = 95;
    for (int i = 0; i < 40; i++) begin
      send_frame($urandom_range(1, 120), 1, $urandom_range(20, 30));
    end
    rx_wait_idle();

    $display("receive: frame started before core_ready is ignored");
    core_ready = 1'b0;
    repeat (4) @(posedge sw_rx_clk);
    fork
      send_frame(60, 0);
      begin
        repeat (15) @(posedge sw_rx_clk);
        core_ready = 1'b1;
      end
    join
    send_frame(64, 1);
    rx_wait_idle();

    $display("receive: overrun ends the frame with an error entry");
    rx_expect_error = 1;
    count_before = rx_frames_error;
    fork
      send_frame(80, 0);
      begin
        repeat (10) @(posedge clk);
        rx_ready_percent = 0;
        repeat (60) @(posedge clk);
        rx_ready_percent = 100;
      end
    join
    send_frame(64, 1);
    rx_wait_idle();
    if (rx_frames_error != count_before + 1) begin
      fail("overrun did not produce exactly one error entry");
    end

    $display("receive: port reset in mid-frame");
    rx_expect_error = 1;
    count_before = rx_frames_error;
    fork
      send_frame(100, 0);
      begin
        repeat (30) @(posedge sw_rx_clk);
        pulse_soft_reset();
      end
    join
    send_frame(64, 1);
    send_frame(70, 1);
    rx_wait_idle();
    if (rx_frames_error != count_before + 1) begin
      fail("port reset did not close the open frame with an error entry");
    end

    $display("receive: core reset in mid-frame, then the sweep");
    fork
      send_frame(100, 0);
      begin
        repeat (30) @(posedge sw_rx_clk);
        #1.3;
        core_reset_n = 1'b0;
        core_ready = 1'b0;
        #20.0;
        core_reset_n = 1'b1;
      end
    join
    send_frame(64, 0);
    fork
      send_frame(64, 0);
      begin
        repeat (20) @(posedge clk);
        core_ready = 1'b1;
      end
    join
    send_frame(64, 1);
    send_frame(65, 1);
    rx_wait_idle();

    $display("receive: admission closes around a frame start");
    for (int offset = 0; offset < 48; offset++) begin
      int length;
      length = $urandom_range(20, 100);
      fork
        begin
          #20.0;
          send_frame(length, 1);
        end
        begin
          #(1.3 * offset);
          core_ready = 1'b0;
        end
      join
      repeat (40) @(posedge clk);
      if (!sw_rx_idle || !closed_idle) begin
        fail($sformatf("port not idle 40 cycles after a frame of %0d bytes, close at offset %0d", length, offset));
      end
      if (rx_expected.size() != 0) begin
        void'(rx_expected.pop_front());
      end
      core_ready = 1'b1;
      repeat (4) @(posedge sw_rx_clk);
    end
    rx_wait_idle();

    $display("receive: port clock stopped between frames, then in mid-frame");
    sw_clock_on = 0;
    core_ready = 1'b0;
    repeat (20) @(posedge clk);
    if (!sw_rx_idle) begin
      fail("a stopped port between frames is not idle");
    end
    sw_clock_on = 1;
    core_ready = 1'b1;
    repeat (4) @(posedge sw_rx_clk);
    fork
      send_frame(80, 1);
      begin
        repeat (30) @(posedge sw_rx_clk);
        sw_clock_on = 0;
        core_ready = 1'b0;
        repeat (40) @(posedge clk);
        if (sw_rx_idle) begin
          fail("a port stopped in mid-frame reports idle");
        end
        sw_clock_on = 1;
      end
    join
    repeat (40) @(posedge clk);
    if (!sw_rx_idle) begin
      fail("port not idle after the stopped frame ended");
    end
    core_ready = 1'b1;
    rx_wait_idle();

    $display("transmit: mixed lengths");
    for (int i = 0; i < 40; i++) begin
      write_frame($urandom_range(1, 100), 90);
    end
    tx_wait_idle();

    $display("transmit: back-to-back load above the watermark");
    count_before = tx_short_gaps;
    for (int i = 0; i < 40; i++) begin
      write_frame(64, 100);
    end
    tx_wait_idle();
    if (tx_short_gaps == count_before) begin
      fail("the short gap was never used");
    end

    $display("transmit: writer stalls after the third byte of a frame into an empty FIFO");
    for (int i = 0; i < 10; i++) begin
      write_frame($urandom_range(20, 100), 100, 14);
      tx_wait_idle();
      repeat (25) @(posedge sw_rx_clk);
    end

    $display("transmit: port reset while a frame is on the wire");
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          write_frame(90, 100);
        end
      end
      begin
        @(posedge sw_tx_en);
        repeat (30) @(posedge sw_rx_clk);
        pulse_soft_reset();
        @(posedge sw_rx_clk);
        #1;
        if (sw_tx_en) begin
          fail("sw_tx_en still high after the port reset");
        end
      end
    join
    for (int i = 0; i < 4; i++) begin
      write_frame(70, 95);
    end
    tx_wait_idle();

    $display("hce_sw_port_tb: %0d frames received, %0d error entries, %0d frames sent, %0d short gaps, minimum gap %0d",
             rx_frames_good, rx_frames_error, tx_frames_good, tx_short_gaps, tx_minimum_gap);
    if (errors == 0) begin
      $display("hce_sw_port_tb: 1 passed, 0 failed");
    end else begin
      $display("hce_sw_port_tb: 0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "hce_sw_port_tb failed");
    end
    $finish;
  end

endmodule
