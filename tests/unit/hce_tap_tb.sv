`timescale 1ns/1ps

module hce_tap_tb;

  localparam real TCK_PERIOD = 40.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  logic       tck = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic       tdo_enable;
  logic       test_mode;
  logic       bist_request;
  logic       bist_done = 1'b0;
  logic       bist_fail = 1'b0;
  logic       bist_running = 1'b0;
  logic [9:0] bist_fail_map = '0;

  int         errors = 0;
  logic [63:0] captured;

  always #(TCK_PERIOD / 2.0) tck = !tck;

  hce_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_enable    (tdo_enable),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_running  (bist_running),
    .bist_fail_map (bist_fail_map)
  );

  // HELPERS
  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // The tester drives after the falling edge and samples TDO at the rising edge.
  task automatic clock(logic tms_value, logic tdi_value, output logic tdo_value, output logic enable_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    enable_value = tdo_enable;
    @(negedge tck);
  endtask

  task automatic move(logic tms_value);
    logic unused_tdo;
    logic enable_value;
    clock(tms_value, 1'b0, unused_tdo, enable_value);
    check(!enable_value, "tdo_enable high outside a shift state");
  endtask

  // From Run-Test/Idle through a full DR or IR scan back to Run-Test/Idle,
  // optionally passing through Pause after half the bits.
  task automatic scan(bit instruction_scan, int length, logic [63:0] data_in, output logic [63:0] data_out, input bit pause = 1'b0);
    logic tdo_value;
    logic enable_value;

    data_out = '0;
    move(1'b1);
    if (instruction_scan) begin
      move(1'b1);
    end
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1 || (pause && i == length / 2 - 1), data_in[i], tdo_value, enable_value);
      check(enable_value, "tdo_enable low during a shift");
      data_out[i] = tdo_value;
      if (pause && i == length / 2 - 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    logic [63:0] ir_out;
    scan(1'b1, 4, {60'h0, instruction}, ir_out);
    check(ir_out[3:0] == 4'b0001, $sformatf("IR capture %b, expected 0001", ir_out[3:0]));
  endtask

  task automatic reset_through_tms;
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // TDO LAUNCH EDGE
  always @(tdo) begin
    if (trst_n === 1'b1) begin
      check(tck === 1'b0, "tdo changed away from a falling TCK edge");
    end
  end

  initial begin
    logic [63:0] pattern;

    #(TCK_PERIOD * 3.3);
    trst_n = 1'b1;
    @(negedge tck);
    reset_through_tms();
    check(!test_mode && !bist_request, "mode outputs set after reset");

    // IDCODE after reset, then the shift path
    scan(1'b0, 32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", captured[31:0]));
    pattern = 64'h3C5A_0FF0_0000_0000;
    scan(1'b0, 64, pattern, captured, 1'b1);
    check(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE through Pause-DR %h", captured[31:0]));
    check(captured[63:32] == pattern[31:0], "IDCODE register does not pass TDI through");

    // BYPASS
    load_instruction(IR_BYPASS);
    pattern = 64'h0000_0000_0000_B5A3;
    scan(1'b0, 17, pattern, captured);
    check(captured[0] == 1'b0, "BYPASS capture not 0");
    check(captured[16:1] == pattern[15:0], $sformatf("BYPASS delay wrong: %h", captured[16:0]));

    // Unused codes fall back to BYPASS
    load_instruction(4'b0101);
    scan(1'b0, 9, 64'h0FF, captured);
    check(captured[8:0] == 9'h1FE, $sformatf("code 0101 not BYPASS: %h", captured[8:0]));

    // IDCODE loaded explicitly
    load_instruction(IR_IDCODE);
    scan(1'b0, 32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, "IDCODE not selected by its code");

    // SCAN
    load_instruction(IR_SCAN);
    check(test_mode && !bist_request, "SCAN does not set test_mode alone");
    scan(1'b0, 5, 64'h0F, captured);
    check(captured[4:0] == 5'b11110, "SCAN data register is not BYPASS");

    // BIST_RUN
    load_instruction(IR_BIST_RUN);
    check(!test_mode && bist_request, "BIST_RUN does not set bist_request alone");

    // BIST_STATUS capture
    bist_done = 1'b1;
    bist_fail = 1'b1;
    bist_running = 1'b0;
    bist_fail_map = 10'b10_1000_0101;
    load_instruction(IR_BIST_STATUS);
    check(!test_mode && !bist_request, "BIST_STATUS left a mode output set");
    scan(1'b0, 16, 64'h0, captured);
    check(captured[15:0] == 16'b1100_0010_1000_0101, $sformatf("BIST_STATUS %b", captured[15:0]));
    bist_done = 1'b0;
    bist_fail = 1'b0;
    bist_running = 1'b1;
    bist_fail_map = 10'b00_0000_0010;
    repeat (3) move(1'b0);
    pattern = 64'h0000_0000_A5A5_0000;
    scan(1'b0, 32, pattern, captured);
    check(captured[15:0] == 16'b0010_0000_0000_0010, $sformatf("BIST_STATUS recapture %b", captured[15:0]));
    check(captured[31:16] == pattern[15:0], "BIST_STATUS register is not 16 bits");

    // Test-Logic-Reset by TMS
    load_instruction(IR_SCAN);
    check(test_mode, "SCAN not loaded");
    reset_through_tms();
    check(!test_mode, "test_mode survives Test-Logic-Reset");
    scan(1'b0, 32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, "IDCODE not selected after Test-Logic-Reset");

    // Asynchronous reset
    load_instruction(IR_BIST_RUN);
    check(bist_request, "BIST_RUN not loaded");
    #(TCK_PERIOD * 0.3);
    trst_n = 1'b0;
    #1;
    check(!bist_request && !test_mode && !tdo_enable, "trst_n does not clear the TAP at once");
    #(TCK_PERIOD * 2.0);
    trst_n = 1'b1;
    @(negedge tck);
    reset_through_tms();
    scan(1'b0, 32, 64'h0, captured);
    check(captured[31:0] == IDCODE_VALUE, "IDCODE not selected after trst_n");

    if (errors == 0) begin
      $display("hce_tap_tb: PASS");
    end
    else begin
      $fatal(1, "hce_tap_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
