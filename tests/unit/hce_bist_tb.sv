`timescale 1ns/1ps

module hce_bist_tb;

  localparam real CLOCK_PERIOD = 7.5;
  localparam int CYCLE_LIMIT = 30000;


  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        bist_request = 1'b0;

  logic        rx_close;
  logic        rx_hold;
  logic        lookup_hold;
  logic        ack_flush;
  logic        sw_rx_idle = 1'b1;
  logic        rd_rx_idle = 1'b1;
  logic        parser_idle = 1'b1;
  logic        restorer_idle = 1'b1;
  logic        lookup_idle = 1'b0;
  logic        ack_queues_empty = 1'b0;
  logic        clear_start;
  logic        cmp_clear_done = 1'b1;
  logic        rst_clear_done = 1'b0;

  logic        bist_enable;
  logic        bist_selected;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [9:0]  bist_fail_map;

  logic [9:0]  enable = '0;                // functional port, one per macro
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data [10];
  logic [15:0] read_data_short;

  int          errors = 0;
  int          run_cycles = 0;
  logic [9:0]  expected_map = '0;

  always #(CLOCK_PERIOD / 2.0) clk = !clk;

  // MEMORIES
  hce_sram_256x64 u_cmp_state (.clk(clk), .enable(enable[0]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[0]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_cmp_tmpl0 (.clk(clk), .enable(enable[1]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[1]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_cmp_tmpl1 (.clk(clk), .enable(enable[2]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[2]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_cmp_tmpl2 (.clk(clk), .enable(enable[3]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[3]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_cmp_tmpl3 (.clk(clk), .enable(enable[4]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[4]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_rst_tmpl0 (.clk(clk), .enable(enable[5]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[5]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_rst_tmpl1 (.clk(clk), .enable(enable[6]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[6]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_rst_tmpl2 (.clk(clk), .enable(enable[7]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[7]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x64 u_rst_tmpl3 (.clk(clk), .enable(enable[8]), .write(write), .address(address), .write_data(write_data), .read_data(read_data[8]), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data));
  hce_sram_256x16 u_rst_state (.clk(clk), .enable(enable[9]), .write(write), .address(address), .write_data(write_data[15:0]), .read_data(read_data_short), .bist_enable(bist_enable), .bist_memory_enable(bist_memory_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address), .bist_write_data(bist_write_data[15:0]));

  assign read_data[9] = {48'h0, read_data_short};

  // ENGINE
  hce_bist u_bist (
    .clk                 (clk),
    .reset_n             (reset_n),
    .test_enable         (1'b0),
    .bist_request        (bist_request),
    .rx_close            (rx_close),
    .rx_hold             (rx_hold),
    .lookup_hold         (lookup_hold),
    .ack_flush           (ack_flush),
    .sw_rx_idle          (sw_rx_idle),
    .rd_rx_idle          (rd_rx_idle),
    .parser_idle         (parser_idle),
    .restorer_idle       (restorer_idle),
    .lookup_idle         (lookup_idle),
    .ack_queues_empty    (ack_queues_empty),
    .clear_start         (clear_start),
    .cmp_clear_done      (cmp_clear_done),
    .rst_clear_done      (rst_clear_done),
    .bist_enable         (bist_enable),
    .bist_selected       (bist_selected),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .read_data_cmp_state (read_data[0]),
    .read_data_cmp_tmpl0 (read_data[1]),
    .read_data_cmp_tmpl1 (read_data[2]),
    .read_data_cmp_tmpl2 (read_data[3]),
    .read_data_cmp_tmpl3 (read_data[4]),
    .read_data_rst_tmpl0 (read_data[5]),
    .read_data_rst_tmpl1 (read_data[6]),
    .read_data_rst_tmpl2 (read_data[7]),
    .read_data_rst_tmpl3 (read_data[8]),
    .read_data_rst_state (read_data_short),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_map       (bist_fail_map)
  );

  // HELPERS
  function automatic string macro_name(int macro);
    case (macro)
      0: return "u_cmp_state";
      1: return "u_cmp_tmpl0";
      2: return "u_cmp_tmpl1";
      3: return "u_cmp_tmpl2";
      4: return "u_cmp_tmpl3";
      5: return "u_rst_tmpl0";
      6: return "u_rst_tmpl1";
      7: return "u_rst_tmpl2";
      8: return "u_rst_tmpl3";
      default: return "u_rst_state";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] pattern(int macro, int word);
    return {8{8'hA5 ^ 8'(macro) ^ 8'(word)}} ^ {word[7:0], 56'h0};
  endfunction

  function automatic logic [63:0] width_mask(int macro);
    return (macro == 9) ? 64'h000000000000FFFF : '1;
  endfunction

  task automatic write_word(int macro, int word, logic [63:0] data);
    enable = 10'b1 << macro;
    write = 1'b1;
    address = 8'(word);
    write_data = data;
    cycles(1);
    enable = '0;
    write = 1'b0;
  endtask

  // Read data must appear one edge after the read edge, not at it.
  task automatic read_check(int macro, int word, logic [63:0] expected, logic [63:0] previous);
    enable = 10'b1 << macro;
    write = 1'b0;
    address = 8'(word);
    cycles(1);
    enable = '0;
    check(read_data[macro] === (previous & width_mask(macro)), $sformatf("%s word %0d: data early", macro_name(macro), word));
    cycles(1);
    check(read_data[macro] === (expected & width_mask(macro)), $sformatf("%s word %0d: read %h, expected %h", macro_name(macro), word, read_data[macro], expected & width_mask(macro)));
  endtask

  // DRAIN RESPONDERS
  // Each path stays busy for its own number of cycles after the close, as if
  // frames admitted just before it were still on their way through.
  int sw_rx_busy = 60;
  int rd_rx_busy = 5;
  int parser_busy = 40;
  int restorer_busy = 25;

  task automatic respond(ref logic idle, ref int busy);
    forever begin
      do @(negedge clk); while (!rx_close);
      if (busy > 0) begin
        idle = 1'b0;
        cycles(busy);
        idle = 1'b1;
      end
      do @(negedge clk); while (rx_close);
    end
  endtask

  initial respond(sw_rx_idle, sw_rx_busy);
  initial respond(rd_rx_idle, rd_rx_busy);
  initial respond(parser_idle, parser_busy);
  initial respond(restorer_idle, restorer_busy);

  initial begin
    forever begin
      do @(negedge clk); while (!lookup_hold);
      cycles(3);
      lookup_idle = 1'b1;
      do @(negedge clk); while (lookup_hold);
      lookup_idle = 1'b0;
    end
  end

  initial begin
    forever begin
      do @(negedge clk); while (!ack_flush);
      cycles(2);
      ack_queues_empty = 1'b1;
      do @(negedge clk); while (ack_flush);
      ack_queues_empty = 1'b0;
    end
  end

  // CLEARING SWEEPS
  // The compressor side reports with a level and the restorer side with a pulse.
  initial begin
    forever begin
      do @(negedge clk); while (!clear_start);
      cmp_clear_done = 1'b0;
      for (int word = 0; word < 256; word++) begin
        enable = 10'b1000000001;
        write = 1'b1;
        address = 8'(word);
        write_data = '0;
        cycles(1);
      end
      enable = '0;
      write = 1'b0;
      cmp_clear_done = 1'b1;
      cycles(3);
      rst_clear_done = 1'b1;
      cycles(1);
      rst_clear_done = 1'b0;
    end
  end

  // PROTOCOL MONITOR
  logic lookup_hold_previous = 1'b0;
  logic bist_enable_previous = 1'b0;
  int   close_cycles = 0;

  always @(negedge clk) begin
    close_cycles = rx_close ? close_cycles + 1 : 0;
    check(!rx_hold || rx_close, "consumers held with the ports open");
    if (lookup_hold && !lookup_hold_previous) begin
      check(sw_rx_idle && rd_rx_idle && parser_idle && restorer_idle, "lookup_hold raised before both receive paths were idle");
      check(rx_hold, "consumers not held after the drain");
      check(close_cycles > 10, $sformatf("drain ended %0d cycles after the close, before the ports could answer", close_cycles));
    end
    if (rx_close && !lookup_hold) begin
      check(!rx_hold, "consumers held before the drain completed");
    end
    if (bist_enable && !bist_enable_previous) begin
      check(rx_close && rx_hold && lookup_hold && ack_flush && lookup_idle && ack_queues_empty, "A_BIST_EN raised before the drain completed");
    end
    if (bist_memory_enable) begin
      check(bist_enable, "BIST port active while A_BIST_EN is low");
    end
    if (clear_start) begin
      check(!bist_enable, "clearing sweep started with A_BIST_EN high");
    end
    if (bist_running && !bist_done) begin
      check(rx_close, "receive paths open during a run");
    end
    lookup_hold_previous <= lookup_hold;
    bist_enable_previous <= bist_enable;
  end

  // ENABLE CHANGE MARGIN
  // Two quiet edges are kept on each side of every A_BIST_EN change, one more
  // than the macro model itself demands.
  logic [3:0] access_history = '0;
  logic [3:0] enable_history = '0;

  logic [3:0] reset_history = '0;

  // A reset keeps only the single idle edge that the macro model checks.
  always @(negedge clk) begin
    access_history = {access_history[2:0], (|enable) || bist_memory_enable};
    enable_history = {enable_history[2:0], bist_enable};
    reset_history = {reset_history[2:0], !reset_n};
    if (enable_history[2] != enable_history[1] && reset_history == 4'b0000) begin
      check(access_history == 4'b0000, $sformatf("access within two edges of an A_BIST_EN change (%b)", access_history));
    end
  end

  // RESULT ORDER MONITOR
  logic [10:0] result_history [3];
  logic [2:0]  done_history = '0;
  logic [2:0]  running_history = '0;
  bit          run_started = 0;

  always @(negedge clk) begin
    result_history[2] = result_history[1];
    result_history[1] = result_history[0];
    result_history[0] = {bist_fail, bist_fail_map};
    done_history = {done_history[1:0], bist_done};
    running_history = {running_history[1:0], bist_running};
    if (!reset_n) begin
      run_started = 0;
    end
    else begin
      if (done_history[1:0] == 2'b01) begin
        check(result_history[0] === result_history[1] && result_history[1] === result_history[2],
              "fail or fail map changed within two cycles before done rose");
      end
      if (running_history[1:0] == 2'b10) begin
        check(done_history == 3'b111, "running fell less than two cycles after done rose");
      end
      if (done_history[1:0] == 2'b10) begin
        check(running_history == 3'b111, "done fell less than two cycles after running rose");
      end
      run_started = run_started || bist_running;
      check(!run_started || bist_done || bist_running, "done and running both low after a run started");
    end
  end

  // RESET DURING MARCH C-
  // The state bank sweeps want their port from the reset on, as in the lookup
  // and the restorer, and wait for bist_selected to fall.
  bit sweep_mimic = 0;

  always @(negedge clk) begin
    if (sweep_mimic) begin
      enable = bist_selected ? '0 : 10'b1000000001;
      write = 1'b1;
      address = '0;
      write_data = '0;
    end
  end

  task automatic reset_in_march(int delay, real offset, int length);
    #2.1;
    bist_request = 1'b1;
    do @(negedge clk); while (!bist_memory_enable);
    cycles(delay);
    #(offset);
    reset_n = 1'b0;
    sweep_mimic = 1;
    #(CLOCK_PERIOD * length);
    reset_n = 1'b1;
    cycles(6);
    sweep_mimic = 0;
    cycles(1);
    enable = '0;
    write = 1'b0;
    bist_request = 1'b0;
    cycles(10);
    check(!bist_enable && !bist_selected, "A_BIST_EN still high after a reset");
  endtask

  // RUN
  task automatic bist_run(int number);
    int timeout;

    // The request comes from TCK, so it is deliberately off the clock grid.
    #2.1;
    bist_request = 1'b1;
    do @(negedge clk); while (!u_bist.request_sync);
    run_cycles = 0;
    timeout = 0;
    do begin
      cycles(1);
      run_cycles++;
      timeout++;
      if (run_cycles == 3) begin
        check(bist_running && !bist_done && !bist_fail && bist_fail_map == '0, "result not cleared at run start");
      end
    end while (!(bist_done && run_cycles > 3) && timeout < 2 * CYCLE_LIMIT);
    check(bist_done, $sformatf("run %0d did not finish", number));
    cycles(2);
    check(!bist_running, "running still set two cycles after done");
    check(!rx_close && !rx_hold && !lookup_hold && !ack_flush, "receive paths not reopened");
    check(run_cycles < CYCLE_LIMIT, $sformatf("run took %0d cycles", run_cycles));
    check(bist_fail_map === expected_map, $sformatf("run %0d fail map %b, expected %b", number, bist_fail_map, expected_map));
    check(bist_fail === (expected_map != 0), $sformatf("run %0d fail flag %b", number, bist_fail));
    $display("run %0d: bist_cycles %0d fail %b map %b", number, run_cycles, bist_fail, bist_fail_map);

    #1.3;
    bist_request = 1'b0;
    cycles(8);
    check(bist_done && bist_fail_map === expected_map, "result not held after the request fell");
  endtask

  initial begin
    string target;
    int model_violations;

    if ($value$plusargs("fault_macro=%s", target)) begin
      for (int macro = 0; macro < 10; macro++) begin
        expected_map[macro] = contains({"hce_bist_tb.", macro_name(macro), ".u_macro"}, target);
      end
      $display("fault injected in %s, expected map %b", target, expected_map);
    end

    cycles(3);
    reset_n = 1'b1;
    cycles(3);

    // Functional port and read latency
    for (int macro = 0; macro < 10; macro++) begin
      write_word(macro, 10, pattern(macro, 10));
      write_word(macro, 11, pattern(macro, 11));
    end
    for (int macro = 0; macro < 10; macro++) begin
      read_check(macro, 11, pattern(macro, 11), read_data[macro]);
      read_check(macro, 10, pattern(macro, 10), pattern(macro, 11));
    end
    cycles(4);

    // Two runs, then the sweep result
    bist_run(1);
    for (int macro = 0; macro < 10; macro++) begin
      read_check(macro, 10, '0, read_data[macro]);
    end
    cycles(20);
    bist_run(2);

    // Everything idle at the close, then the radio port last
    sw_rx_busy = 0;
    rd_rx_busy = 0;
    parser_busy = 0;
    restorer_busy = 0;
    cycles(20);
    bist_run(3);
    rd_rx_busy = 90;
    parser_busy = 10;
    restorer_busy = 30;
    cycles(20);
    bist_run(4);

    // Resets at several points of March C-, with and without a stuck bit read
    reset_in_march(10, 1.7, 3);
    reset_in_march(700, 5.2, 1);
    reset_in_march(1333, 0.4, 2);
    reset_in_march(2550, 3.9, 8);
    bist_run(5);

    // Reset clears the result
    reset_n = 1'b0;
    cycles(2);
    check(!bist_done && !bist_fail && bist_fail_map == '0, "reset left a result");
    reset_n = 1'b1;
    cycles(2);

    model_violations = u_cmp_state.u_macro.violations + u_cmp_tmpl0.u_macro.violations + u_cmp_tmpl1.u_macro.violations
                     + u_cmp_tmpl2.u_macro.violations + u_cmp_tmpl3.u_macro.violations + u_rst_tmpl0.u_macro.violations
                     + u_rst_tmpl1.u_macro.violations + u_rst_tmpl2.u_macro.violations + u_rst_tmpl3.u_macro.violations
                     + u_rst_state.u_macro.violations;
    check(model_violations == 0, $sformatf("%0d macro access violations", model_violations));

    if (errors == 0) begin
      $display("hce_bist_tb: PASS (bist_cycles %0d)", run_cycles);
    end
    else begin
      $fatal(1, "hce_bist_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(CLOCK_PERIOD * 100000);
    $fatal(1, "hce_bist_tb: FAIL (timeout)");
  end

endmodule
