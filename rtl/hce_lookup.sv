// Compressor context lookup with learning, acknowledgment, aging and clearing.
module hce_lookup
  import hce_pkg::KIND_RAW;
  import hce_pkg::KIND_SETUP;
  import hce_pkg::KIND_COMPRESSED;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // LOOKUP REQUEST
  input  logic         lk_req_valid,
  output logic         lk_req_ready,
  input  logic [3:0]   lk_req_profile,
  input  logic [255:0] lk_req_template,
  input  logic [31:0]  lk_req_signature,
  input  logic [15:0]  lk_req_check,
  input  logic         lk_req_window,

  // LOOKUP RESULT
  output logic         lk_res_valid,
  input  logic         lk_res_ready,
  output logic [1:0]   lk_res_kind,
  output logic [7:0]   lk_res_index,
  output logic [2:0]   lk_res_gen,
  output logic [3:0]   lk_res_profile,

  // RECEIVED ACKNOWLEDGMENTS
  input  logic         ack_in_valid,
  output logic         ack_in_ready,
  input  logic         ack_in_nack,
  input  logic [7:0]   ack_in_index,
  input  logic [2:0]   ack_in_gen,
  input  logic [15:0]  ack_in_check,

  // CONTROL
  input  logic [15:0]  aging_interval,
  input  logic [3:0]   aging_limit,
  input  logic [23:0]  quiet_cycles,
  input  logic         quiet_restart,
  input  logic         cmp_clear_start,
  output logic         cmp_clear_done,
  input  logic         bist_selected,        // functional ports wait
  input  logic         lookup_hold,
  output logic         lookup_idle,

  // EVENTS
  output logic         ev_learned,
  output logic         ev_aged,
  output logic         ev_ack_accepted,
  output logic         ev_nack_accepted,

  // BIST STATE BANK
  input  logic         bist_enable_cmp_state,
  input  logic         bist_memory_enable_cmp_state,
  input  logic         bist_write_cmp_state,
  input  logic         bist_read_cmp_state,
  input  logic [7:0]   bist_address_cmp_state,
  input  logic [63:0]  bist_write_data_cmp_state,
  output logic [63:0]  bist_read_data_cmp_state,

  // BIST TEMPLATE BANK 0
  input  logic         bist_enable_cmp_tmpl0,
  input  logic         bist_memory_enable_cmp_tmpl0,
  input  logic         bist_write_cmp_tmpl0,
  input  logic         bist_read_cmp_tmpl0,
  input  logic [7:0]   bist_address_cmp_tmpl0,
  input  logic [63:0]  bist_write_data_cmp_tmpl0,
  output logic [63:0]  bist_read_data_cmp_tmpl0,

  // BIST TEMPLATE BANK 1
  input  logic         bist_enable_cmp_tmpl1,
  input  logic         bist_memory_enable_cmp_tmpl1,
  input  logic         bist_write_cmp_tmpl1,
  input  logic         bist_read_cmp_tmpl1,
  input  logic [7:0]   bist_address_cmp_tmpl1,
  input  logic [63:0]  bist_write_data_cmp_tmpl1,
  output logic [63:0]  bist_read_data_cmp_tmpl1,

  // BIST TEMPLATE BANK 2
  input  logic         bist_enable_cmp_tmpl2,
  input  logic         bist_memory_enable_cmp_tmpl2,
  input  logic         bist_write_cmp_tmpl2,
  input  logic         bist_read_cmp_tmpl2,
  input  logic [7:0]   bist_address_cmp_tmpl2,
  input  logic [63:0]  bist_write_data_cmp_tmpl2,
  output logic [63:0]  bist_read_data_cmp_tmpl2,

  // BIST TEMPLATE BANK 3
  input  logic         bist_enable_cmp_tmpl3,
  input  logic         bist_memory_enable_cmp_tmpl3,
  input  logic         bist_write_cmp_tmpl3,
  input  logic         bist_read_cmp_tmpl3,
  input  logic [7:0]   bist_address_cmp_tmpl3,
  input  logic [63:0]  bist_write_data_cmp_tmpl3,
  output logic [63:0]  bist_read_data_cmp_tmpl3
);

  // STATE WORD
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_ACKED = 2'd2;

  typedef struct packed {
    logic        valid;
    logic [1:0]  state;
    logic [2:0]  gen;
    logic [3:0]  age;
    logic [3:0]  profile;
    logic [23:0] tag;
    logic [15:0] check;
    logic [9:0]  zero;
  } state_word_t;

  localparam int RESULT_DEPTH = 4;

  // ISSUE STAGE SIGNALS
  logic        accepting;
  logic        port_free;
  logic        request_in_flight;
  logic        other_in_flight;
  logic [2:0]  results_reserved;
  logic        request_can_issue;
  logic        issue_request;
  logic        issue_lookup;
  logic        issue_raw;
  logic [23:0] quiet_remaining;
  logic        quiet_active;
  logic        issue_ack;
  logic        issue_age;
  logic        issue_read;
  logic [7:0]  issue_index;

  // READ STAGE REGISTERS
  logic        s1_lookup;
  logic        s1_raw;
  logic        s1_ack;
  logic        s1_nack;
  logic        s1_age;
  logic        s1_valid;
  logic        s1_memory;
  logic [7:0]  s1_index;
  logic [23:0] s1_tag;
  logic [3:0]  s1_profile;
  logic [15:0] s1_check;
  logic [2:0]  s1_gen;

  // DECIDE STAGE REGISTERS
  logic        s2_lookup;
  logic        s2_raw;
  logic        s2_ack;
  logic        s2_nack;
  logic        s2_age;
  logic        s2_valid;
  logic        s2_memory;
  logic [7:0]  s2_index;
  logic [23:0] s2_tag;
  logic [3:0]  s2_profile;
  logic [15:0] s2_check;
  logic [2:0]  s2_gen;
  logic        s2_same_index;                  // s2 read before the previous op wrote

  // BYPASS
  state_word_t bypass_word;

  // DECIDE
  state_word_t stored_word;
  state_word_t next_word;
  logic [63:0] state_read_data;
  logic [3:0]  template_match;
  logic        key_match;
  logic        hit;
  logic        learn;
  logic        ack_match;
  logic        nack_match;
  logic        slot_aged;
  logic [4:0]  next_age;
  logic [1:0]  result_kind;
  logic [2:0]  result_gen;
  logic [3:0]  result_profile;
  logic        result_push;

  // STATE BANK PORT
  logic        state_enable;
  logic        state_write_enable;
  logic [7:0]  state_address;
  logic [63:0] state_write_data;

  // TEMPLATE BANK PORT
  logic         template_enable;
  logic         template_write_enable;
  logic [7:0]   template_address;
  logic [255:0] template_write_data;
  logic [255:0] template_read_data;

  // RESULT FIFO
  logic [1:0]  result_kind_fifo [RESULT_DEPTH];
  logic [7:0]  result_index_fifo [RESULT_DEPTH];
  logic [2:0]  result_gen_fifo [RESULT_DEPTH];
  logic [3:0]  result_profile_fifo [RESULT_DEPTH];
  logic [1:0]  result_write_pointer;
  logic [1:0]  result_read_pointer;
  logic [2:0]  result_count;
  logic        result_pop;

  // AGING
  logic [15:0] aging_counter;
  logic        aging_pending;
  logic        aging_tick;
  logic [7:0]  aging_pointer;

  // CLEARING SWEEP
  logic        sweep_pending;
  logic        sweep_active;
  logic        sweep_step;
  logic [7:0]  sweep_index;

  // ISSUE RULES
  // A read may not take the edge on which the op in the decide stage writes, so
  // any memory op there blocks the port whether it writes or not. A request never
  // issues on the edge after another request, and at most one other op is in flight.
  // This keeps the template banks free of a bypass. Acks and aging visits also wait
  // while the parser has a header open, so a lookup never waits behind one of them.
  // The one cycle that such a wait cost put the latency 1.8 ns over its limit.
  assign accepting = !lookup_hold && !sweep_active && !sweep_pending;
  assign port_free = !s2_memory;
  assign request_in_flight = s1_lookup || s1_raw;
  assign other_in_flight = s1_ack || s1_nack || s1_age || s2_ack || s2_nack || s2_age;
  assign results_reserved = result_count + {2'd0, s1_lookup || s1_raw} + {2'd0, s2_lookup || s2_raw};
  assign request_can_issue = accepting && port_free && !request_in_flight && results_reserved < 3'(RESULT_DEPTH);

  assign lk_req_ready = request_can_issue;
  assign ack_in_ready = accepting && port_free && !other_in_flight && !lk_req_window && !(lk_req_valid && request_can_issue);

  assign issue_request = lk_req_valid && request_can_issue;
  assign issue_lookup = issue_request && lk_req_profile != 4'd0 && !quiet_active;
  assign issue_raw = issue_request && (lk_req_profile == 4'd0 || quiet_active);
  assign issue_ack = ack_in_valid && ack_in_ready;
  assign issue_age = aging_pending && ack_in_ready && !ack_in_valid;
  assign issue_read = issue_lookup || issue_ack || issue_age;

  always_comb begin
    if (issue_request) begin
      issue_index = lk_req_signature[7:0];
    end else if (issue_ack) begin
      issue_index = ack_in_index;
    end else begin
      issue_index = aging_pointer;
    end
  end

  // READ STAGE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_lookup <= 1'b0;
      s1_raw <= 1'b0;
      s1_ack <= 1'b0;
      s1_nack <= 1'b0;
      s1_age <= 1'b0;
    end else begin
      s1_lookup <= issue_lookup;
      s1_raw <= issue_raw;
      s1_ack <= issue_ack && !ack_in_nack;
      s1_nack <= issue_ack && ack_in_nack;
      s1_age <= issue_age;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= issue_index;
    s1_tag <= lk_req_signature[31:8];
    s1_profile <= lk_req_profile;
    s1_gen <= ack_in_gen;
    if (issue_request) begin
      s1_check <= lk_req_check;
    end else begin
      s1_check <= ack_in_check;
    end
  end

  assign s1_valid = s1_lookup || s1_raw || s1_ack || s1_nack || s1_age;
  assign s1_memory = s1_lookup || s1_ack || s1_nack || s1_age;

  // DECIDE STAGE REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_lookup <= 1'b0;
      s2_raw <= 1'b0;
      s2_ack <= 1'b0;
      s2_nack <= 1'b0;
      s2_age <= 1'b0;
      s2_same_index <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_raw <= s1_raw;
      s2_ack <= s1_ack;
      s2_nack <= s1_nack;
      s2_age <= s1_age;
      s2_same_index <= s1_memory && s2_memory && s1_index == s2_index;
    end
  end

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s2_profile <= s1_profile;
    s2_check <= s1_check;
    s2_gen <= s1_gen;
    bypass_word <= next_word;
  end

  assign s2_valid = s2_lookup || s2_raw || s2_ack || s2_nack || s2_age;
  assign s2_memory = s2_lookup || s2_ack || s2_nack || s2_age;

  // DECIDE
  assign stored_word = s2_same_index ? bypass_word : state_word_t'(state_read_data);

  assign key_match = stored_word.valid && stored_word.tag == s2_tag && stored_word.profile == s2_profile;
  assign hit = key_match && &template_match;
  assign learn = !stored_word.valid;
  assign ack_match = stored_word.valid && stored_word.state == STATE_PENDING && stored_word.gen == s2_gen && stored_word.check == s2_check;
  assign nack_match = stored_word.valid && stored_word.gen == s2_gen;
  assign next_age = {1'b0, stored_word.age} + 5'd1;
  assign slot_aged = next_age >= {1'b0, aging_limit};

  always_comb begin
    next_word = stored_word;
    next_word.zero = '0;
    result_kind = KIND_RAW;
    result_gen = '0;
    result_profile = '0;

    if (s2_lookup && hit) begin
      next_word.age = '0;
      result_gen = stored_word.gen;
      result_profile = s2_profile;
      if (stored_word.state == STATE_ACKED) begin
        result_kind = KIND_COMPRESSED;
      end else begin
        result_kind = KIND_SETUP;
      end
    end

    if (s2_lookup && learn) begin
      next_word.valid = 1'b1;
      next_word.state = STATE_PENDING;
      next_word.gen = stored_word.gen + 3'd1;
      next_word.age = '0;
      next_word.profile = s2_profile;
      next_word.tag = s2_tag;
      next_word.check = s2_check;
      result_kind = KIND_SETUP;
      result_gen = stored_word.gen + 3'd1;
      result_profile = s2_profile;
    end

    if (s2_ack && ack_match) begin
      next_word.state = STATE_ACKED;
    end

    if (s2_nack && nack_match) begin
      next_word.state = STATE_PENDING;
    end

    // Aging frees a slot by clearing valid only. The generation is kept so that
    // the next flow learned on the slot moves on to a new one.
    if (s2_age && stored_word.valid) begin
      if (slot_aged) begin
        next_word.valid = 1'b0;
        next_word.state = STATE_FREE;
        next_word.age = '0;
      end else begin
        next_word.age = next_age[3:0];
      end
    end
  end

  assign result_push = s2_lookup || s2_raw;

  // EVENTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_learned <= 1'b0;
      ev_aged <= 1'b0;
      ev_ack_accepted <= 1'b0;
      ev_nack_accepted <= 1'b0;
    end else begin
      ev_learned <= s2_lookup && learn;
      ev_aged <= s2_age && stored_word.valid && slot_aged;
      ev_ack_accepted <= s2_ack && ack_match;
      ev_nack_accepted <= s2_nack && nack_match;
    end
  end

  // STATE BANK PORT
  always_comb begin
    if (sweep_active) begin
      state_enable = sweep_step;
      state_write_enable = 1'b1;
      state_address = sweep_index;
      state_write_data = '0;
    end else if (s2_memory) begin
      // Every operation in the decide stage writes its word back, changed or not.
      // The enable then needs no compare result, which would miss the macro's
      // enable setup; the data pins take the result almost a nanosecond later.
      state_enable = 1'b1;
      state_write_enable = 1'b1;
      state_address = s2_index;
      state_write_data = next_word;
    end else begin
      state_enable = issue_read;
      state_write_enable = 1'b0;
      state_address = issue_index;
      state_write_data = next_word;
    end
  end

  hce_sram_256x64 u_cmp_state (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (state_enable),
    .write              (state_write_enable),
    .address            (state_address),
    .write_data         (state_write_data),
    .read_data          (state_read_data),
    .bist_enable        (bist_enable_cmp_state),
    .bist_memory_enable (bist_memory_enable_cmp_state),
    .bist_write         (bist_write_cmp_state),
    .bist_read          (bist_read_cmp_state),
    .bist_address       (bist_address_cmp_state),
    .bist_write_data    (bist_write_data_cmp_state)
  );

  assign bist_read_data_cmp_state = state_read_data;

  // TEMPLATE BANK PORT
  // Templates are written only by a learning lookup. The next lookup reads three
  // edges later at the earliest, so no bypass is needed here.
  always_comb begin
    if (s2_lookup && learn) begin
      template_enable = 1'b1;
      template_write_enable = 1'b1;
      template_address = s2_index;
    end else begin
      template_enable = issue_lookup;
      template_write_enable = 1'b0;
      template_address = lk_req_signature[7:0];
    end
  end

  hce_sram_256x64 u_cmp_tmpl0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (template_write_enable),
    .address            (template_address),
    .write_data         (template_write_data[63:0]),
    .read_data          (template_read_data[63:0]),
    .bist_enable        (bist_enable_cmp_tmpl0),
    .bist_memory_enable (bist_memory_enable_cmp_tmpl0),
    .bist_write         (bist_write_cmp_tmpl0),
    .bist_read          (bist_read_cmp_tmpl0),
    .bist_address       (bist_address_cmp_tmpl0),
    .bist_write_data    (bist_write_data_cmp_tmpl0)
  );

  hce_sram_256x64 u_cmp_tmpl1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (template_write_enable),
    .address            (template_address),
    .write_data         (template_write_data[127:64]),
    .read_data          (template_read_data[127:64]),
    .bist_enable        (bist_enable_cmp_tmpl1),
    .bist_memory_enable (bist_memory_enable_cmp_tmpl1),
    .bist_write         (bist_write_cmp_tmpl1),
    .bist_read          (bist_read_cmp_tmpl1),
    .bist_address       (bist_address_cmp_tmpl1),
    .bist_write_data    (bist_write_data_cmp_tmpl1)
  );

  hce_sram_256x64 u_cmp_tmpl2 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (template_write_enable),
    .address            (template_address),
    .write_data         (template_write_data[191:128]),
    .read_data          (template_read_data[191:128]),
    .bist_enable        (bist_enable_cmp_tmpl2),
    .bist_memory_enable (bist_memory_enable_cmp_tmpl2),
    .bist_write         (bist_write_cmp_tmpl2),
    .bist_read          (bist_read_cmp_tmpl2),
    .bist_address       (bist_address_cmp_tmpl2),
    .bist_write_data    (bist_write_data_cmp_tmpl2)
  );

  hce_sram_256x64 u_cmp_tmpl3 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (template_write_enable),
    .address            (template_address),
    .write_data         (template_write_data[255:192]),
    .read_data          (template_read_data[255:192]),
    .bist_enable        (bist_enable_cmp_tmpl3),
    .bist_memory_enable (bist_memory_enable_cmp_tmpl3),
    .bist_write         (bist_write_cmp_tmpl3),
    .bist_read          (bist_read_cmp_tmpl3),
    .bist_address       (bist_address_cmp_tmpl3),
    .bist_write_data    (bist_write_data_cmp_tmpl3)
  );

  assign bist_read_data_cmp_tmpl0 = template_read_data[63:0];
  assign bist_read_data_cmp_tmpl1 = template_read_data[127:64];
  assign bist_read_data_cmp_tmpl2 = template_read_data[191:128];
  assign bist_read_data_cmp_tmpl3 = template_read_data[255:192];

  // COMPARE SLICES
  hce_compare_slice u_cmp_slice0 (
    .clk           (clk),
    .load          (issue_lookup),
    .request_data  (lk_req_template[63:0]),
    .read_data     (template_read_data[63:0]),
    .template_data (template_write_data[63:0]),
    .match         (template_match[0])
  );

  hce_compare_slice u_cmp_slice1 (
    .clk           (clk),
    .load          (issue_lookup),
    .request_data  (lk_req_template[127:64]),
    .read_data     (template_read_data[127:64]),
    .template_data (template_write_data[127:64]),
    .match         (template_match[1])
  );

  hce_compare_slice u_cmp_slice2 (
    .clk           (clk),
    .load          (issue_lookup),
    .request_data  (lk_req_template[191:128]),
    .read_data     (template_read_data[191:128]),
    .template_data (template_write_data[191:128]),
    .match         (template_match[2])
  );

  hce_compare_slice u_cmp_slice3 (
    .clk           (clk),
    .load          (issue_lookup),
    .request_data  (lk_req_template[255:192]),
    .read_data     (template_read_data[255:192]),
    .template_data (template_write_data[255:192]),
    .match         (template_match[3])
  );

  // RESULT FIFO
  assign result_pop = lk_res_valid && lk_res_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      result_write_pointer <= '0;
      result_read_pointer <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        result_write_pointer <= result_write_pointer + 2'd1;
      end
      if (result_pop) begin
        result_read_pointer <= result_read_pointer + 2'd1;
      end
      result_count <= result_count + {2'd0, result_push} - {2'd0, result_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_kind_fifo[result_write_pointer] <= result_kind;
      result_index_fifo[result_write_pointer] <= s2_index;
      result_gen_fifo[result_write_pointer] <= result_gen;
      result_profile_fifo[result_write_pointer] <= result_profile;
    end
  end

  assign lk_res_valid = result_count != 3'd0;
  assign lk_res_kind = result_kind_fifo[result_read_pointer];
  assign lk_res_index = result_index_fifo[result_read_pointer];
  assign lk_res_gen = result_gen_fifo[result_read_pointer];
  assign lk_res_profile = result_profile_fifo[result_read_pointer];

  // AGING TIMER
  assign aging_tick = aging_interval != 16'd0 && {1'b0, aging_counter} + 17'd1 >= {1'b0, aging_interval};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      aging_counter <= '0;
      aging_pending <= 1'b0;
      aging_pointer <= '0;
    end else begin
      if (aging_interval == 16'd0 || aging_tick) begin
        aging_counter <= '0;
      end else begin
        aging_counter <= aging_counter + 16'd1;
      end

      if (aging_interval == 16'd0) begin
        aging_pending <= 1'b0;
      end else if (aging_tick) begin
        aging_pending <= 1'b1;
      end else if (issue_age) begin
        aging_pending <= 1'b0;
      end

      if (issue_age) begin
        aging_pointer <= aging_pointer + 8'd1;
      end
    end
  end

  // CLEARING SWEEP
  // Reset starts a sweep directly. A later request waits for the pipeline to
  // drain, since the sweep owns the state bank port while it runs.
  assign sweep_step = sweep_active && !bist_selected;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else begin
      if (cmp_clear_start) begin
        sweep_pending <= 1'b1;
      end else if (sweep_pending && !sweep_active && !s1_valid && !s2_valid) begin
        sweep_pending <= 1'b0;
      end

      if (sweep_step) begin
        sweep_index <= sweep_index + 8'd1;
        if (sweep_index == 8'd255) begin
          sweep_active <= 1'b0;
        end
      end else if (!sweep_active && sweep_pending && !cmp_clear_start && !s1_valid && !s2_valid) begin
        sweep_active <= 1'b1;
        sweep_index <= '0;
      end
    end
  end

  assign cmp_clear_done = !sweep_active && !sweep_pending;

  // QUIET TIME
  // Generations restart from 0 after every sweep, so nothing is learned until an
  // acknowledgment sent before the sweep can no longer be on the link. A write
  // of QUIET restarts the time with the new value.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet_remaining <= '0;
      quiet_active <= 1'b0;
    end else if ((sweep_step && sweep_index == 8'd255) || quiet_restart) begin
      quiet_remaining <= quiet_cycles;
      quiet_active <= quiet_cycles != 24'd0;
    end else if (quiet_active) begin
      quiet_remaining <= quiet_remaining - 24'd1;
      quiet_active <= quiet_remaining != 24'd1;
    end
  end
  assign lookup_idle = lookup_hold && !s1_valid && !s2_valid && cmp_clear_done;

endmodule
