// IEEE 1149.1 test access port with IDCODE, BYPASS, SCAN and BIST instructions.
module hce_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_enable,
  output logic       test_mode,
  output logic       bist_request,
  input  logic       bist_done,          // clk_core domain
  input  logic       bist_fail,          // clk_core domain
  input  logic       bist_running,       // clk_core domain
  input  logic [9:0] bist_fail_map       // clk_core domain
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        tap_reset_n;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;                // IDCODE and BIST_STATUS share it
  logic        bypass_shift;
  logic [12:0] status_sync;
  logic        select_idcode;
  logic        select_status;
  logic        dr_serial;

  // RESET
  // The TAP flops are not scanned, so the release synchronizer needs no test bypass.
  hce_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (1'b0),
    .reset_n   (tap_reset_n)
  );

  // STATUS SYNCHRONIZER
  // The engine orders the status bits a few core cycles apart: running rises
  // before the old result clears, fail and the map are final before done rises,
  // and running falls after it. Each bit is sampled by the same TCK edges, so a
  // capture that shows done also shows the final result, and none shows done
  // and running both low once a run has started.
  hce_sync #(
    .WIDTH (13)
  ) u_status_sync (
    .clk     (tck),
    .reset_n (tap_reset_n),
    .d       ({bist_done, bist_fail, bist_running, bist_fail_map}),
    .q       (status_sync)
  );

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end
    else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      ir_shift <= IR_IDCODE;
    end
    else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end
    else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update on the falling edge so the decoded outputs change only from flops.
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_request <= 1'b0;
    end
    else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      test_mode <= 1'b0;
      bist_request <= 1'b0;
    end
    else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      test_mode <= ir_shift == IR_SCAN;
      bist_request <= ir_shift == IR_BIST_RUN;
    end
  end

  // DATA REGISTERS
  assign select_idcode = instruction == IR_IDCODE;
  assign select_status = instruction == IR_BIST_STATUS;

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift <= '0;
    end
    else if (state == CAPTURE_DR && select_idcode) begin
      data_shift <= IDCODE_VALUE;
    end
    else if (state == CAPTURE_DR && select_status) begin
      data_shift <= {16'h0000, status_sync[12:10], 3'b000, status_sync[9:0]};
    end
    else if (state == SHIFT_DR && select_idcode) begin
      data_shift <= {tdi, data_shift[31:1]};
    end
    else if (state == SHIFT_DR && select_status) begin
      data_shift <= {16'h0000, tdi, data_shift[15:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      bypass_shift <= 1'b0;
    end
    else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
    end
    else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
    end
  end

  assign dr_serial = (select_idcode || select_status) ? data_shift[0] : bypass_shift;

  // TDO
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end
    else begin
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end
      else if (state == SHIFT_DR) begin
        tdo <= dr_serial;
      end
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
