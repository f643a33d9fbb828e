// Unit testbench for the compressor context lookup.
`timescale 1ns / 1ps

module hce_lookup_tb;

  localparam real CLOCK_PERIOD = 7.5;
  localparam int TIMEOUT_CYCLES = 200000;

  localparam logic [1:0] KIND_RAW = 2'd0;
  localparam logic [1:0] KIND_SETUP = 2'd1;
  localparam logic [1:0] KIND_COMPRESSED = 2'd2;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_ACKED = 2'd2;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         lk_req_valid = 1'b0;
  logic         lk_req_ready;
  logic [3:0]   lk_req_profile = '0;
  logic [255:0] lk_req_template = '0;
  logic [31:0]  lk_req_signature = '0;
  logic [15:0]  lk_req_check = '0;
  logic         lk_req_window = 1'b0;
  logic         lk_res_valid;
  logic         lk_res_ready = 1'b1;
  logic [1:0]   lk_res_kind;
  logic [7:0]   lk_res_index;
  logic [2:0]   lk_res_gen;
  logic [3:0]   lk_res_profile;
  logic         ack_in_valid = 1'b0;
  logic         ack_in_ready;
  logic         ack_in_nack = 1'b0;
  logic [7:0]   ack_in_index = '0;
  logic [2:0]   ack_in_gen = '0;
  logic [15:0]  ack_in_check = '0;
  logic [15:0]  aging_interval = '0;
  logic [3:0]   aging_limit = 4'd4;
  logic         cmp_clear_start = 1'b0;
  logic         cmp_clear_done;
  logic         lookup_hold = 1'b0;
  logic         lookup_idle;
  logic         ev_learned;
  logic         ev_aged;
  logic         ev_ack_accepted;
  logic         ev_nack_accepted;
  logic [63:0]  bist_read_data [5];

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  hce_lookup dut (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .lk_req_valid                 (lk_req_valid),
    .lk_req_ready                 (lk_req_ready),
    .lk_req_profile               (lk_req_profile),
    .lk_req_template              (lk_req_template),
    .lk_req_signature             (lk_req_signature),
    .lk_req_check                 (lk_req_check),
    .lk_req_window                (lk_req_window),
    .lk_res_valid                 (lk_res_valid),
    .lk_res_ready                 (lk_res_ready),
    .lk_res_kind                  (lk_res_kind),
    .lk_res_index                 (lk_res_index),
    .lk_res_gen                   (lk_res_gen),
    .lk_res_profile               (lk_res_profile),
    .ack_in_valid                 (ack_in_valid),
    .ack_in_ready                 (ack_in_ready),
    .ack_in_nack                  (ack_in_nack),
    .ack_in_index                 (ack_in_index),
    .ack_in_gen                   (ack_in_gen),
    .ack_in_check                 (ack_in_check),
    .aging_interval               (aging_interval),
    .aging_limit                  (aging_limit),
    .cmp_clear_start              (cmp_clear_start),
    .cmp_clear_done               (cmp_clear_done),
    .bist_selected                (1'b0),
    .lookup_hold                  (lookup_hold),
    .lookup_idle                  (lookup_idle),
    .ev_learned                   (ev_learned),
    .ev_aged                      (ev_aged),
    .ev_ack_accepted              (ev_ack_accepted),
    .ev_nack_accepted             (ev_nack_accepted),
    .bist_enable_cmp_state        (1'b0),
    .bist_memory_enable_cmp_state (1'b0),
    .bist_write_cmp_state         (1'b0),
    .bist_read_cmp_state          (1'b0),
    .bist_address_cmp_state       (8'd0),
    .bist_write_data_cmp_state    (64'd0),
    .bist_read_data_cmp_state     (bist_read_data[0]),
    .bist_enable_cmp_tmpl0        (1'b0),
    .bist_memory_enable_cmp_tmpl0 (1'b0),
    .bist_write_cmp_tmpl0         (1'b0),
    .bist_read_cmp_tmpl0          (1'b0),
    .bist_address_cmp_tmpl0       (8'd0),
    .bist_write_data_cmp_tmpl0    (64'd0),
    .bist_read_data_cmp_tmpl0     (bist_read_data[1]),
    .bist_enable_cmp_tmpl1        (1'b0),
    .bist_memory_enable_cmp_tmpl1 (1'b0),
    .bist_write_cmp_tmpl1         (1'b0),
    .bist_read_cmp_tmpl1          (1'b0),
    .bist_address_cmp_tmpl1       (8'd0),
    .bist_write_data_cmp_tmpl1    (64'd0),
    .bist_read_data_cmp_tmpl1     (bist_read_data[2]),
    .bist_enable_cmp_tmpl2        (1'b0),
    .bist_memory_enable_cmp_tmpl2 (1'b0),
    .bist_write_cmp_tmpl2         (1'b0),
    .bist_read_cmp_tmpl2          (1'b0),
    .bist_address_cmp_tmpl2       (8'd0),
    .bist_write_data_cmp_tmpl2    (64'd0),
    .bist_read_data_cmp_tmpl2     (bist_read_data[3]),
    .bist_enable_cmp_tmpl3        (1'b0),
    .bist_memory_enable_cmp_tmpl3 (1'b0),
    .bist_write_cmp_tmpl3         (1'b0),
    .bist_read_cmp_tmpl3          (1'b0),
    .bist_address_cmp_tmpl3       (8'd0),
    .bist_write_data_cmp_tmpl3    (64'd0),
    .bist_read_data_cmp_tmpl3     (bist_read_data[4])
  );

  // REFERENCE MODEL
  // Every operation is applied at its handshake, in issue order. The pipeline
  // must give the same answers as this sequential model.
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] index;
    logic [2:0] gen;
    logic [3:0] profile;
  } result_t;

  bit           model_valid [256];
  bit [1:0]     model_state [256];
  bit [2:0]     model_gen [256];
  bit [3:0]     model_age [256];
  bit [3:0]     model_profile [256];
  bit [23:0]    model_tag [256];
  bit [15:0]    model_check [256];
  bit [255:0]   model_template [256];

  logic [16:0]  expected_results [$];         // packed result_t
  logic [16:0]  observed_results [$];

  int errors = 0;
  int expected_learned = 0;
  int expected_aged = 0;
  int expected_acks = 0;
  int expected_nacks = 0;
  int seen_learned = 0;
  int seen_aged = 0;
  int seen_acks = 0;
  int seen_nacks = 0;
  int requests_accepted = 0;
  int requests_sent = 0;
  int results_taken = 0;

  function automatic void model_clear();
    for (int i = 0; i < 256; i++) begin
      model_valid[i] = 1'b0;
      model_state[i] = STATE_FREE;
      model_gen[i] = '0;
      model_age[i] = '0;
      model_profile[i] = '0;
      model_tag[i] = '0;
      model_check[i] = '0;
    end
  endfunction

  function automatic result_t model_lookup(logic [3:0] profile, logic [255:0] template_bits,
                                           logic [31:0] signature, logic [15:0] check);
    result_t result;
    int index;
    index = int'(signature[7:0]);
    result.kind = KIND_RAW;
    result.index = signature[7:0];
    result.gen = '0;
    result.profile = '0;
    if (profile == 4'd0) begin
      return result;
    end
    if (model_valid[index] && model_tag[index] == signature[31:8] && model_profile[index] == profile
        && model_template[index] == template_bits) begin
      model_age[index] = '0;
      result.kind = (model_state[index] == STATE_ACKED) ? KIND_COMPRESSED : KIND_SETUP;
      result.gen = model_gen[index];
      result.profile = profile;
    end else if (!model_valid[index]) begin
      model_valid[index] = 1'b1;
      model_state[index] = STATE_PENDING;
      model_gen[index] = model_gen[index] + 3'd1;
      model_age[index] = '0;
      model_profile[index] = profile;
      model_tag[index] = signature[31:8];
      model_check[index] = check;
      model_template[index] = template_bits;
      expected_learned++;
      result.kind = KIND_SETUP;
      result.gen = model_gen[index];
      result.profile = profile;
    end
    return result;
  endfunction

  function automatic void model_ack(logic nack, logic [7:0] index, logic [2:0] gen, logic [15:0] check);
    if (nack) begin
      if (model_valid[index] && model_gen[index] == gen) begin
        model_state[index] = STATE_PENDING;
        expected_nacks++;
      end
    end else if (model_valid[index] && model_state[index] == STATE_PENDING && model_gen[index] == gen
                 && model_check[index] == check) begin
      model_state[index] = STATE_ACKED;
      expected_acks++;
    end
  endfunction

  function automatic void model_age_visit(logic [7:0] index);
    if (model_valid[index]) begin
      if (int'(model_age[index]) + 1 >= int'(aging_limit)) begin
        model_valid[index] = 1'b0;
        model_state[index] = STATE_FREE;
        model_age[index] = '0;
        expected_aged++;
      end else begin
        model_age[index] = model_age[index] + 4'd1;
      end
    end
  endfunction

  // MONITOR AND SCOREBOARD
  int request_wait = 0;
  int max_request_wait = 0;
  int last_request_wait = 0;
  int bypass_count [5];
  int state_reads_while_raw = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      // Unknown outputs, seen only in a four-state simulator
      if ((^{lk_req_ready, ack_in_ready, lk_res_valid, cmp_clear_done, lookup_idle, ev_learned, ev_aged,
             ev_ack_accepted, ev_nack_accepted}) === 1'bx
          || (lk_res_valid && (^{lk_res_kind, lk_res_index, lk_res_gen, lk_res_profile}) === 1'bx)) begin
        $display("ERROR: unknown control output at %0t", $time);
        errors++;
      end

      if (lk_req_window && (ack_in_ready || dut.issue_age)) begin
        $display("ERROR: acknowledgment or aging visit issued while a header is open at %0t", $time);
        errors++;
      end

      if (lk_req_valid && lk_req_ready && ack_in_valid && ack_in_ready) begin
        $display("ERROR: request and acknowledgment issued on the same edge at %0t", $time);
        errors++;
      end

      if (lk_req_valid && lk_req_ready) begin
        expected_results.push_back(model_lookup(lk_req_profile, lk_req_template, lk_req_signature, lk_req_check));
        requests_accepted++;
      end
      if (ack_in_valid && ack_in_ready) begin
        model_ack(ack_in_nack, ack_in_index, ack_in_gen, ack_in_check);
      end
      if (dut.issue_age) begin
        model_age_visit(dut.aging_pointer);
      end

      if (lk_res_valid && lk_res_ready) begin
        result_t observed;
        result_t expected;
        observed.kind = lk_res_kind;
        observed.index = lk_res_index;
        observed.gen = lk_res_gen;
        observed.profile = lk_res_profile;
        observed_results.push_back(observed);
        results_taken++;
        if (expected_results.size() == 0) begin
          $display("ERROR: unexpected result kind %0d index %0d at %0t", observed.kind, observed.index, $time);
          errors++;
        end else begin
          expected = expected_results.pop_front();
          if (observed.kind != expected.kind
              || (expected.kind != KIND_RAW && (observed.index != expected.index || observed.gen != expected.gen
                                                || observed.profile != expected.profile))) begin
            $display("ERROR: result kind %0d index %0d gen %0d profile %0d, model expects kind %0d index %0d gen %0d profile %0d at %0t",
                     observed.kind, observed.index, observed.gen, observed.profile,
                     expected.kind, expected.index, expected.gen, expected.profile, $time);
            errors++;
          end
        end
      end

      seen_learned += int'(ev_learned);
      seen_aged += int'(ev_aged);
      seen_acks += int'(ev_ack_accepted);
      seen_nacks += int'(ev_nack_accepted);

      // Lookup wait. A request that meets an empty result path may wait one cycle at most.
      if (lk_req_valid && !lk_req_ready && cmp_clear_done && !lookup_hold && requests_accepted == results_taken) begin
        request_wait++;
        if (request_wait > 1) begin
          $display("ERROR: lookup request waited %0d cycles at %0t", request_wait, $time);
          errors++;
        end
      end else if (lk_req_valid && lk_req_ready) begin
        last_request_wait = request_wait;
        if (request_wait > max_request_wait) begin
          max_request_wait = request_wait;
        end
        request_wait = 0;
      end else begin
        request_wait = 0;
      end

      // Bypass coverage by the op that used it
      if (dut.s2_same_index) begin
        if (dut.s2_lookup) bypass_count[0]++;
        if (dut.s2_ack) bypass_count[1]++;
        if (dut.s2_nack) bypass_count[2]++;
        if (dut.s2_age) bypass_count[3]++;
      end

      if (dut.s1_raw && dut.u_cmp_state.enable && !dut.u_cmp_state.write) begin
        state_reads_while_raw++;
      end

      if (int'(dut.s1_ack) + int'(dut.s1_nack) + int'(dut.s1_age) + int'(dut.s2_ack) + int'(dut.s2_nack)
          + int'(dut.s2_age) > 1) begin
        $display("ERROR: two operations other than lookups in flight at %0t", $time);
        errors++;
      end
    end
  end

  // DRIVERS
  // Inputs change only at the falling edge and ready is sampled shortly after it,
  // so the drivers never race the design's registers or the monitor.
  task automatic send_request(logic [3:0] profile, logic [255:0] template_bits, logic [31:0] signature,
                              logic [15:0] check);
    @(negedge clk);
    lk_req_valid = 1'b1;
    lk_req_profile = profile;
    lk_req_template = template_bits;
    lk_req_signature = signature;
    lk_req_check = check;
    #1;
    while (!lk_req_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    requests_sent++;
    @(negedge clk);
    lk_req_valid = 1'b0;
  endtask

  task automatic send_ack(logic nack, logic [7:0] index, logic [2:0] gen, logic [15:0] check);
    @(negedge clk);
    ack_in_valid = 1'b1;
    ack_in_nack = nack;
    ack_in_index = index;
    ack_in_gen = gen;
    ack_in_check = check;
    #1;
    while (!ack_in_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    @(negedge clk);
    ack_in_valid = 1'b0;
  endtask

  task automatic wait_results();
    int cycles;
    cycles = 0;
    while (results_taken < requests_sent) begin
      @(posedge clk);
      cycles++;
      if (cycles > 100) begin
        $display("ERROR: results missing, %0d sent, %0d taken", requests_sent, results_taken);
        errors++;
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_lookup(string name, logic [3:0] profile, logic [255:0] template_bits, logic [31:0] signature,
                               logic [15:0] check, logic [1:0] kind, logic [2:0] gen);
    result_t observed;
    observed_results.delete();
    send_request(profile, template_bits, signature, check);
    wait_results();
    if (observed_results.size() != 1) begin
      $display("ERROR: %s: %0d results", name, observed_results.size());
      errors++;
      return;
    end
    observed = observed_results.pop_front();
    if (observed.kind != kind || (kind != KIND_RAW && (observed.gen != gen || observed.index != signature[7:0]
                                                       || observed.profile != profile))) begin
      $display("ERROR: %s: kind %0d gen %0d index %0d, expected kind %0d gen %0d index %0d", name,
               observed.kind, observed.gen, observed.index, kind, gen, signature[7:0]);
      errors++;
    end else begin
      $display("ok    %s", name);
    end
  endtask

  task automatic check_events(string name);
    repeat (4) @(posedge clk);
    if (seen_learned != expected_learned || seen_aged != expected_aged || seen_acks != expected_acks
        || seen_nacks != expected_nacks) begin
      $display("ERROR: %s: events learned %0d/%0d aged %0d/%0d acks %0d/%0d nacks %0d/%0d (seen/model)", name,
               seen_learned, expected_learned, seen_aged, expected_aged, seen_acks, expected_acks,
               seen_nacks, expected_nacks);
      errors++;
    end
  endtask

  task automatic expect_counter(string name, int seen, int count_before, int increment);
    if (seen - count_before != increment) begin
      $display("ERROR: %s: counter moved by %0d, expected %0d", name, seen - count_before, increment);
      errors++;
    end else begin
      $display("ok    %s", name);
    end
  endtask

  function automatic logic [255:0] make_template(int seed);
    logic [255:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[i * 32 +: 32] = 32'(seed + 1) * 32'h9E3779B1 ^ 32'(i) * 32'h85EBCA6B;
    end
    return bits;
  endfunction

  task automatic wait_sweep(string name);
    int cycles;
    cycles = 0;
    while (!cmp_clear_done) begin
      if (lk_req_ready || ack_in_ready) begin
        $display("ERROR: %s: ready during the clearing sweep", name);
        errors++;
      end
      @(posedge clk);
      cycles++;
      if (cycles > 400) begin
        $display("ERROR: %s: clearing sweep does not end", name);
        errors++;
        return;
      end
    end
    if (cycles < 256 || cycles > 258) begin
      $display("ERROR: %s: clearing sweep took %0d cycles", name, cycles);
      errors++;
    end else begin
      $display("ok    %s (%0d cycles)", name, cycles);
    end
  endtask

  // STIMULUS
  localparam logic [31:0] SIGNATURE_A = 32'h12345607;
  localparam logic [31:0] SIGNATURE_B = 32'h65432107;
  localparam logic [31:0] SIGNATURE_E = 32'h0BAD0009;
  localparam logic [15:0] CHECK_A = 16'hBEEF;
  localparam logic [15:0] CHECK_E = 16'h5A5A;

  logic [255:0] template_a;
  logic [255:0] template_e;
  logic [255:0] template_other;
  int count_before;
  logic [7:0] aging_slot;
  int aging_waits;
  int random_lookups;

  initial begin
    if (!$value$plusargs("random_lookups=%d", random_lookups)) begin
      random_lookups = 3000;
    end
    template_a = make_template(1);
    template_e = make_template(5);
    model_clear();

    // Reset and clearing sweep
    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    wait_sweep("sweep after reset");

    // Learn, hit pending, acknowledge, hit acknowledged
    expect_lookup("learn on a free slot", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd1);
    expect_counter("learn event", seen_learned, 0, 1);
    expect_lookup("hit pending", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd1);

    count_before = seen_acks;
    send_ack(1'b0, 8'd7, 3'd1, 16'hBEEE);
    send_ack(1'b0, 8'd7, 3'd2, CHECK_A);
    send_ack(1'b0, 8'd8, 3'd1, CHECK_A);
    repeat (4) @(posedge clk);
    expect_counter("ack with wrong check, generation or index ignored", seen_acks, count_before, 0);
    expect_lookup("still pending", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd1);
    send_ack(1'b0, 8'd7, 3'd1, CHECK_A);
    repeat (4) @(posedge clk);
    expect_counter("ack accepted", seen_acks, count_before, 1);
    expect_lookup("hit acknowledged", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_COMPRESSED, 3'd1);

    // Negative acknowledgment
    count_before = seen_nacks;
    send_ack(1'b1, 8'd7, 3'd3, 16'h0000);
    repeat (4) @(posedge clk);
    expect_counter("nack with wrong generation ignored", seen_nacks, count_before, 0);
    expect_lookup("still acknowledged", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_COMPRESSED, 3'd1);
    send_ack(1'b1, 8'd7, 3'd1, 16'h0000);
    repeat (4) @(posedge clk);
    expect_counter("nack accepted", seen_nacks, count_before, 1);
    expect_lookup("back to pending after nack", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd1);
    send_ack(1'b0, 8'd7, 3'd1, CHECK_A);
    expect_lookup("acknowledged again", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_COMPRESSED, 3'd1);

    // Misses on a live slot
    expect_lookup("miss on live slot, other tag", 4'd1, template_a, SIGNATURE_B, CHECK_A, KIND_RAW, 3'd0);
    template_other = template_a;
    template_other[200] = ~template_other[200];
    expect_lookup("miss on live slot, template slice 3", 4'd1, template_other, SIGNATURE_A, CHECK_A, KIND_RAW, 3'd0);
    template_other = template_a;
    template_other[0] = ~template_other[0];
    expect_lookup("miss on live slot, template slice 0", 4'd1, template_other, SIGNATURE_A, CHECK_A, KIND_RAW, 3'd0);
    expect_lookup("miss on live slot, other profile", 4'd2, template_a, SIGNATURE_A, CHECK_A, KIND_RAW, 3'd0);
    expect_lookup("profile 0 is raw", 4'd0, template_a, SIGNATURE_A, CHECK_A, KIND_RAW, 3'd0);
    if (state_reads_while_raw != 0) begin
      $display("ERROR: state bank read for a profile 0 request");
      errors++;
    end
    expect_lookup("slot unchanged by misses", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_COMPRESSED, 3'd1);
    check_events("directed handshake");

    // Aging frees the slot and keeps its generation
    count_before = seen_aged;
    @(negedge clk);
    aging_limit = 4'd2;
    aging_interval = 16'd2;
    while (seen_aged == count_before) begin
      @(negedge clk);
    end
    aging_interval = 16'd0;
    repeat (8) @(posedge clk);
    expect_counter("aging frees the slot", seen_aged, count_before, 1);
    expect_lookup("relearn after aging, next generation", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd2);
    check_events("aging");

    // Bypass, acknowledgment reading one edge after a learning lookup
    count_before = seen_acks;
    fork
      send_request(4'd3, template_e, SIGNATURE_E, CHECK_E);
      send_ack(1'b0, 8'd9, 3'd1, CHECK_E);
    join
    wait_results();
    expect_counter("bypass, ack right after learn", seen_acks, count_before, 1);
    expect_lookup("compressed after bypassed ack", 4'd3, template_e, SIGNATURE_E, CHECK_E, KIND_COMPRESSED, 3'd1);

    // Bypass, lookup reading one edge after a nack and then an ack
    fork
      send_ack(1'b1, 8'd9, 3'd1, 16'h0000);
      begin
        @(posedge clk);
        send_request(4'd3, template_e, SIGNATURE_E, CHECK_E);
      end
    join
    wait_results();
    fork
      send_ack(1'b0, 8'd9, 3'd1, CHECK_E);
      begin
        @(posedge clk);
        send_request(4'd3, template_e, SIGNATURE_E, CHECK_E);
      end
    join
    wait_results();
    check_events("bypass");
    if (bypass_count[0] < 2 || bypass_count[1] < 1) begin
      $display("ERROR: bypass not exercised (lookup %0d, ack %0d)", bypass_count[0], bypass_count[1]);
      errors++;
    end else begin
      $display("ok    bypass on same index (lookup %0d, ack %0d)", bypass_count[0], bypass_count[1]);
    end

    // Bypass, aging visit reading one edge after a learning lookup
    // The lookup must write, so it hits a live slot or learns a free one.
    count_before = bypass_count[3];
    aging_slot = dut.aging_pointer;
    fork
      begin
        @(negedge clk);
        aging_limit = 4'd15;
        aging_interval = 16'd1;
      end
      if (model_valid[aging_slot]) begin
        send_request(model_profile[aging_slot], model_template[aging_slot], {model_tag[aging_slot], aging_slot},
                     model_check[aging_slot]);
      end else begin
        send_request(4'd2, template_e, {24'h0C0FFE, aging_slot}, CHECK_E);
      end
    join
    @(negedge clk);
    aging_interval = 16'd0;
    wait_results();
    if (bypass_count[3] == count_before) begin
      $display("ERROR: aging visit did not take the bypass");
      errors++;
    end else begin
      $display("ok    bypass, aging right after learn");
    end
    check_events("aging bypass");

    // Ack and aging back to back with a lookup
    max_request_wait = 0;
    for (int offset = 0; offset < 3; offset++) begin
      send_ack(1'b0, 8'd7, 3'd2, CHECK_A);
      repeat (offset) @(negedge clk);
      send_request(4'd1, template_a, SIGNATURE_A, CHECK_A);
      wait_results();
      $display("      lookup %0d cycles after ack, waited %0d", offset + 1, last_request_wait);
      if (offset == 0 && last_request_wait != 1) begin
        $display("ERROR: lookup on the write edge of an ack did not wait");
        errors++;
      end
    end
    @(negedge clk);
    aging_interval = 16'd1;
    aging_waits = 0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      @(negedge clk);
      while (!dut.s1_age) begin
        @(negedge clk);
      end
      send_request(4'd1, template_a, SIGNATURE_A, CHECK_A);
      wait_results();
      aging_waits += last_request_wait;
    end
    if (aging_waits != 3) begin
      $display("ERROR: lookups on an aging write edge waited %0d cycles in total, expected 3", aging_waits);
      errors++;
    end else begin
      $display("ok    lookup on an aging write edge waits one cycle");
    end
    for (int offset = 0; offset < 6; offset++) begin
      fork
        send_ack(1'b1, 8'd7, 3'd5, 16'h0000);
        begin
          repeat (offset) @(negedge clk);
          send_request(4'd1, template_a, SIGNATURE_A, CHECK_A);
        end
      join
      wait_results();
      $display("      lookup %0d cycles after ack with aging running, waited %0d", offset, last_request_wait);
    end
    @(negedge clk);
    aging_interval = 16'd0;
    repeat (4) @(posedge clk);
    check_events("ack and aging against lookup");
    if (max_request_wait != 1) begin
      $display("ERROR: worst lookup wait %0d, the one-cycle case was not reached", max_request_wait);
      errors++;
    end else begin
      $display("ok    lookup waits one cycle at most behind ack and aging");
    end

    // Random traffic against the model
    random_traffic(random_lookups);
    check_events("random traffic");
    $display("      bypass uses: lookup %0d ack %0d nack %0d aging %0d, worst lookup wait %0d",
             bypass_count[0], bypass_count[1], bypass_count[2], bypass_count[3], max_request_wait);
    if (bypass_count[2] == 0) begin
      $display("ERROR: random traffic missed the nack bypass");
      errors++;
    end

    // Hold and idle
    @(negedge clk);
    lookup_hold = 1'b1;
    repeat (3) @(negedge clk);
    if (!lookup_idle) begin
      $display("ERROR: lookup_idle low under hold with nothing in flight");
      errors++;
    end
    lk_req_valid = 1'b1;
    lk_req_profile = 4'd1;
    ack_in_valid = 1'b1;
    repeat (10) begin
      @(negedge clk);
      if (lk_req_ready || ack_in_ready) begin
        $display("ERROR: ready under lookup_hold");
        errors++;
      end
    end
    lk_req_valid = 1'b0;
    ack_in_valid = 1'b0;
    $display("ok    hold stops requests and acknowledgments");

    // Clearing sweep on request
    cmp_clear_start = 1'b1;
    @(negedge clk);
    cmp_clear_start = 1'b0;
    model_clear();
    @(negedge clk);
    lookup_hold = 1'b0;
    wait_sweep("sweep on request");
    expect_lookup("slot cleared by sweep, first generation", 4'd1, template_a, SIGNATURE_A, CHECK_A, KIND_SETUP, 3'd1);
    check_events("sweep");

    if (errors == 0) begin
      $display("PASS hce_lookup_tb: %0d results checked", results_taken);
    end else begin
      $display("FAIL hce_lookup_tb: %0d errors", errors);
    end
    $finish;
  end

  // RANDOM TRAFFIC
  // A few flows on two indexes, acknowledgments with right and wrong fields,
  // fast aging and a stalling result reader.
  task automatic random_traffic(int lookups);
    bit done;
    done = 1'b0;
    @(negedge clk);
    aging_limit = 4'd3;
    aging_interval = 16'd3;
    fork
      begin
        for (int n = 0; n < lookups; n++) begin
          int flow;
          logic [31:0] signature;
          logic [3:0] profile;
          flow = int'($urandom_range(0, 7));
          signature = {8'hA0 + 8'(flow % 3), 16'h00C0, 8'd20 + 8'(flow % 2)};
          profile = (flow == 7) ? 4'd0 : ((flow % 4 == 1) ? 4'd6 : 4'd1);
          repeat ($urandom_range(0, 3)) @(posedge clk);
          send_request(profile, make_template(10 + flow % 5), signature, 16'(flow * 16'h1111));
        end
        done = 1'b1;
      end
      begin
        while (!done) begin
          int index;
          index = 20 + int'($urandom_range(0, 1));
          repeat ($urandom_range(0, 4)) @(posedge clk);
          send_ack(($urandom_range(0, 3) == 0), 8'(index),
                   ($urandom_range(0, 3) == 0) ? 3'($urandom) : model_gen[index],
                   ($urandom_range(0, 3) == 0) ? 16'($urandom) : model_check[index]);
        end
      end
      begin
        while (!done) begin
          @(negedge clk);
          lk_res_ready = ($urandom_range(0, 3) != 0);
          lk_req_window = ($urandom_range(0, 2) == 0);
        end
        lk_res_ready = 1'b1;
        lk_req_window = 1'b0;
      end
    join
    @(negedge clk);
    aging_interval = 16'd0;
    wait_results();
  endtask

  // WATCHDOG
  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("FAIL hce_lookup_tb: timeout");
    $finish;
  end

endmodule
