// Unit testbench of the parser and frame buffer.
module hce_parser_tb;
  import hce_pkg::*;

  localparam int I = 0;
  localparam int S = 1;
  localparam int C = 2;
  localparam int K = 3;

  // FAULTS APPLIED TO A FRAME
  localparam int F_NONE = 0;
  localparam int F_INNER_TPID = 1;
  localparam int F_MORE_FRAGMENTS = 2;
  localparam int F_FRAGMENT_OFFSET = 3;
  localparam int F_CHECKSUM = 4;
  localparam int F_UDP_LENGTH = 5;
  localparam int F_TCP_OPTIONS = 6;
  localparam int F_FCS = 7;
  localparam int F_ETHERTYPE = 8;
  localparam int F_PROTOCOL = 9;
  localparam int F_GTPU_FLAGS = 10;
  localparam int F_GTPU_LENGTH = 11;
  localparam int F_PACKET_CUT = 12;
  localparam int F_TOTAL_LENGTH_SMALL = 13;
  localparam int F_PORT_ERROR = 14;
  localparam int F_HEADER_CUT = 15;
  localparam int F_RUNT = 16;
  localparam int F_OUTER_TPID = 17;
  localparam int F_FCS_IN_HEADER = 18;

  // The lookup request leaves three cycles after the header's last byte is accepted: input,
  // decode and request registers.
  localparam int REQUEST_CYCLES = 3;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;
  always #1 clk = !clk;

  // DUT SIGNALS
  logic                sw_rx_valid = 1'b0;
  logic [7:0]          sw_rx_data = '0;
  logic                sw_rx_last = 1'b0;
  logic                sw_rx_error = 1'b0;
  logic                sw_rx_ready;
  logic                fb_write_valid;
  logic [10:0]         fb_write_data;
  logic [FRAME_BUFFER_DEPTH_LOG2:0] fb_free;
  logic [FRAME_BUFFER_DEPTH_LOG2:0] fb_read_fill;
  logic                fb_end_valid;
  logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_end_offset;
  logic                fb_drain = 1'b0;
  logic                lk_req_valid;
  logic [3:0]          lk_req_profile;
  logic [255:0]        lk_req_template;
  logic [31:0]         lk_req_signature;
  logic [15:0]         lk_req_check;
  logic                lk_req_ready = 1'b0;
  logic                lk_res_taken = 1'b0;
  logic                rx_hold = 1'b0;
  logic                parser_idle;
  logic                sw_frame_active;
  logic                ev_frame_in;
  logic                ev_fcs_error;

  hce_parser u_parser (
    .clk, .reset_n,
    .sw_rx_valid, .sw_rx_data, .sw_rx_last, .sw_rx_error, .sw_rx_ready,
    .fb_write_valid, .fb_write_data, .fb_free,
    .lk_req_valid, .lk_req_profile, .lk_req_template, .lk_req_signature, .lk_req_check, .lk_req_ready, .lk_req_window (),
    .lk_res_taken,
    .rx_hold, .parser_idle, .sw_frame_active, .ev_frame_in, .ev_fcs_error
  );

  hce_frame_buffer u_frame_buffer (
    .clk, .reset_n,
    .write_valid(fb_write_valid), .write_data(fb_write_data), .free(fb_free),
    .read_seek(1'b0), .read_seek_offset('0), .read_step(1'b0), .read_enable(1'b0), .read_data(), .read_fill(fb_read_fill), .read_arriving(),
    .end_valid(fb_end_valid), .end_offset(fb_end_offset), .end_bad(),
    .pop_valid(fb_drain && (fb_read_fill != 0) && !(fb_end_valid && fb_end_offset == 0)),
    .pop_count(FRAME_BUFFER_DEPTH_LOG2'(1)),
    .pop_frame(fb_drain && fb_end_valid && fb_end_offset == 0)
  );

  // REFERENCE CRCS
  function automatic logic [31:0] ref_crc32(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc;
    for (int k = 0; k < 8; k++) begin
      value = ((value ^ {31'd0, data[k]}) & 32'd1) != 0 ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [15:0] ref_crc16(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value = crc;
    for (int k = 7; k >= 0; k--) begin
      value = (value[15] ^ data[k]) ? (value << 1) ^ 16'h1021 : value << 1;
    end
    return value;
  endfunction

  // FRAME UNDER CONSTRUCTION
  logic [7:0] frame_bytes [$];
  int         frame_class [$];

  task automatic put(logic [7:0] value, int byte_class);
    frame_bytes.push_back(value);
    frame_class.push_back(byte_class);
  endtask

  task automatic put_random(int count, int byte_class);
    for (int k = 0; k < count; k++) begin
      put(8'($urandom), byte_class);
    end
  endtask

  // EXPECTED RESULTS
  logic [3:0]   expect_profile [$];
  logic [255:0] expect_template [$];
  logic [31:0]  expect_signature [$];
  logic [15:0]  expect_check [$];
  logic [10:0]  expect_entry [$];
  logic         expect_carry_checked [$];
  int           expect_header_length [$];

  // STIMULUS QUEUE
  logic [9:0]   stimulus [$];                // {error, last, byte}
  logic         stimulus_first [$];
  logic         stimulus_counted [$];        // frame produces a lookup result
  int           stimulus_header_end [$];     // 1 on the last header byte of a compressible frame

  int errors = 0;
  int frames_sent = 0;
  int fcs_errors_sent = 0;

  // Builds one frame with the given profile and fault, queues it and its expected results.
  task automatic make_frame(int tags, int l4, int payload, int fault);
    int ip_start;
    int l4_start;
    int header_length;
    int total_length;
    int l4_header;
    logic [15:0] sum;
    logic [31:0] crc;
    logic [31:0] signature;
    logic [15:0] check;
    logic [255:0] template_value;
    logic [3:0] profile;
    int stored;
    int frame_length;
    logic compressible;
    logic fcs_bad;
    logic request;
    logic [15:0] word;
    int header_classes [$];
    int cut;

    frame_bytes.delete();
    frame_class.delete();
    l4_header = (l4 == 1) ? 8 : (l4 == 2) ? 20 : 16;
    ip_start = 14 + 4 * tags;
    l4_start = ip_start + 20;
    header_length = l4_start + l4_header;
    total_length = 20 + l4_header + payload;
    if (fault == F_TOTAL_LENGTH_SMALL) begin
      total_length = 20 + l4_header - 2;
    end
    if (fault == F_PACKET_CUT) begin
      total_length = total_length + 30;
    end

    // Ethernet and tags
    put_random(12, S);
    if (tags == 1) begin
      put((fault == F_OUTER_TPID) ? 8'h91 : 8'h81, I);
      put(8'h00, I);
      put_random(2, S);
    end else if (tags == 2) begin
      put(8'h88, I);
      put(8'hA8, I);
      put_random(2, S);
      put(8'h81, I);
      put((fault == F_INNER_TPID) ? 8'hA8 : 8'h00, I);
      put_random(2, S);
    end
    put(8'h08, I);
    put((fault == F_ETHERTYPE) ? 8'h06 : 8'h00, I);

    // IPv4
    put(8'h45, I);
    put(8'($urandom), (tags == 2) ? C : S);
    put(8'(total_length >> 8), C);
    put(8'(total_length), C);
    put_random(2, C);
    put((fault == F_MORE_FRAGMENTS) ? 8'h20 : 8'h40, S);
    put((fault == F_FRAGMENT_OFFSET) ? 8'h08 : 8'h00, S);
    put(8'($urandom), (tags == 2) ? C : S);
    put((fault == F_PROTOCOL) ? 8'd1 : (l4 == 2) ? 8'd6 : 8'd17, I);
    put(8'h00, K);
    put(8'h00, K);
    put_random(8, S);
    sum = 16'd0;
    for (int k = 0; k < 20; k += 2) begin
      word = {frame_bytes[ip_start + k], frame_bytes[ip_start + k + 1]};
      sum = 16'(({1'b0, sum} + {1'b0, word}) + (({1'b0, sum} + {1'b0, word}) >> 16));
    end
    sum = ~sum;
    if (fault == F_CHECKSUM) begin
      sum = sum ^ 16'h0100;
    end
    frame_bytes[ip_start + 10] = sum[15:8];
    frame_bytes[ip_start + 11] = sum[7:0];

    // Layer 4
    if (l4 == 2) begin
      put_random(4, S);
      put_random(8, C);
      put((fault == F_TCP_OPTIONS) ? 8'h60 : 8'h50, C);
      put_random(7, C);
      if (fault == F_TCP_OPTIONS) begin
        put_random(4, C);
      end
    end else begin
      put_random(2, S);
      if (l4 == 3) begin
        put(8'h08, I);
        put(8'h68, I);
      end else begin
        put(8'h13, S);
        put(8'h89, S);
      end
      word = 16'(total_length - 20 + ((fault == F_UDP_LENGTH) ? 1 : 0));
      put(word[15:8], K);
      put(word[7:0], K);
      put_random(2, C);
      if (l4 == 3) begin
        put((fault == F_GTPU_FLAGS) ? 8'h32 : 8'h30, I);
        put(8'hFF, I);
        word = 16'(total_length - 36 + ((fault == F_GTPU_LENGTH) ? 1 : 0));
        put(word[15:8], K);
        put(word[7:0], K);
        put_random(4, S);
      end
    end

    // Payload and padding
    put_random(payload, C);
    while (frame_bytes.size() < 60) begin
      put(8'h00, C);
    end
    if (fault == F_HEADER_CUT) begin
      while (frame_bytes.size() > header_length - 7) begin
        void'(frame_bytes.pop_back());
        void'(frame_class.pop_back());
      end
    end
    // The FCS takes the place of the last one to three header bytes, and only bytes that no check
    // reads, so the frame still classifies as compressible.
    cut = (l4 == 1) ? 1 + tags % 2 : 1 + tags;
    if (fault == F_FCS_IN_HEADER) begin
      header_classes = frame_class;
      while (frame_bytes.size() > header_length - cut) begin
        void'(frame_bytes.pop_back());
        void'(frame_class.pop_back());
      end
    end
    if (fault == F_RUNT) begin
      while (frame_bytes.size() > 0) begin
        void'(frame_bytes.pop_back());
        void'(frame_class.pop_back());
      end
    end

    // FCS
    crc = 32'hFFFFFFFF;
    foreach (frame_bytes[k]) begin
      crc = ref_crc32(crc, frame_bytes[k]);
    end
    crc = ~crc;
    if (fault == F_FCS) begin
      crc = crc ^ 32'h00010000;
    end
    for (int k = 0; k < 4; k++) begin
      put(crc[8*k +: 8], C);
    end
    if (fault == F_RUNT) begin
      void'(frame_bytes.pop_back());
      void'(frame_class.pop_back());
    end
    if (fault == F_FCS_IN_HEADER) begin
      for (int k = header_length - cut; k < header_length; k++) begin
        frame_class[k] = header_classes[k];
      end
    end
    frame_length = frame_bytes.size();

    // Expected outcome
    compressible = (fault == F_NONE) || (fault == F_FCS) || (fault == F_PACKET_CUT) || (fault == F_PORT_ERROR)
                || (fault == F_FCS_IN_HEADER);
    // A frame that ends before its IPv4 packet does is compressed as usual, since the
    // restorer rebuilds it byte for byte from the carried length.
    fcs_bad = (fault == F_FCS) || (fault == F_PORT_ERROR) || (fault == F_RUNT) || (fault == F_FCS_IN_HEADER);
    request = (fault != F_RUNT);
    profile = compressible ? 4'(tags * 4 + l4) : 4'd0;
    stored = 0;
    template_value = '0;
    for (int k = 0; k < header_length && k < frame_length; k++) begin
      if (frame_class[k] == S) begin
        template_value[8 * stored +: 8] = frame_bytes[k];
        stored++;
      end
    end
    crc = ref_crc32(32'hFFFFFFFF, {4'd0, profile});
    check = ref_crc16(16'hFFFF, {4'd0, profile});
    for (int k = 0; k < 32; k++) begin
      crc = ref_crc32(crc, template_value[8 * k +: 8]);
      check = ref_crc16(check, template_value[8 * k +: 8]);
    end
    signature = ~crc;

    if (request) begin
      expect_profile.push_back(profile);
      expect_template.push_back(template_value);
      expect_signature.push_back(signature);
      expect_check.push_back(check);
      expect_header_length.push_back(compressible ? header_length : 0);
      for (int k = 0; k < frame_length - 4; k++) begin
        expect_entry.push_back({(k == frame_length - 5) && fcs_bad, k == frame_length - 5,
                                frame_class[k] == C, frame_bytes[k]});
        expect_carry_checked.push_back(compressible);
      end
    end

    for (int k = 0; k < frame_length; k++) begin
      stimulus.push_back({(k == frame_length - 1) && (fault == F_PORT_ERROR), k == frame_length - 1, frame_bytes[k]});
      stimulus_first.push_back(k == 0);
      stimulus_counted.push_back(request);
      stimulus_header_end.push_back((compressible && k == header_length - 1) ? 1 : 0);
    end
    frames_sent++;
    if (fcs_bad) begin
      fcs_errors_sent++;
    end
  endtask

  // DRIVER
  int gap_percent = 30;
  int header_end_cycle [$];
  int active_expected = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (sw_rx_valid && sw_rx_ready) begin
        if (stimulus_first[0] && stimulus_counted[0]) begin
          active_expected++;
        end
        if (stimulus_first[0] && rx_hold) begin
          $display("ERROR: frame accepted during rx_hold");
          errors++;
        end
        if (stimulus_header_end[0] != 0) begin
          header_end_cycle.push_back(cycle);
        end
        void'(stimulus.pop_front());
        void'(stimulus_first.pop_front());
        void'(stimulus_counted.pop_front());
        void'(stimulus_header_end.pop_front());
      end
      if (stimulus.size() > 0 && ($urandom_range(99) >= gap_percent || (sw_rx_valid && !sw_rx_ready))) begin
        sw_rx_valid <= 1'b1;
        sw_rx_data <= stimulus[0][7:0];
        sw_rx_last <= stimulus[0][8];
        sw_rx_error <= stimulus[0][9];
      end else begin
        sw_rx_valid <= 1'b0;
      end
    end
  end

  // LOOKUP SIDE
  int requests_seen = 0;
  int taken_due [$];
  int latency_max = 0;
  int latency_worst [16];
  int ready_percent = 70;

  logic request_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    request_seen <= lk_req_valid && !lk_req_ready;
    if (reset_n && lk_req_valid && !request_seen && lk_req_profile != 4'd0 && header_end_cycle.size() > 0) begin
      if (cycle - header_end_cycle[0] > latency_max) begin
        latency_max = cycle - header_end_cycle[0];
      end
      if (cycle - header_end_cycle[0] > latency_worst[lk_req_profile]) begin
        latency_worst[lk_req_profile] = cycle - header_end_cycle[0];
      end
    end
    lk_req_ready <= ($urandom_range(99) < ready_percent);
    lk_res_taken <= 1'b0;
    if (taken_due.size() > 0 && taken_due[0] <= cycle) begin
      void'(taken_due.pop_front());
      lk_res_taken <= 1'b1;
    end
    if (reset_n && lk_req_valid && lk_req_ready) begin
      requests_seen++;
      taken_due.push_back(cycle + 6);
      if (expect_profile.size() == 0) begin
        $display("ERROR: unexpected lookup request profile %h", lk_req_profile);
        errors++;
      end else begin
        if (lk_req_profile != expect_profile[0]) begin
          $display("ERROR: request %0d profile %h, expected %h", requests_seen, lk_req_profile, expect_profile[0]);
          errors++;
        end else if (lk_req_profile != 4'd0) begin
          if (lk_req_template != expect_template[0]) begin
            $display("ERROR: request %0d template %h, expected %h", requests_seen, lk_req_template, expect_template[0]);
            errors++;
          end
          if (lk_req_signature != expect_signature[0] || lk_req_check != expect_check[0]) begin
            $display("ERROR: request %0d signature %h check %h, expected %h %h", requests_seen,
                     lk_req_signature, lk_req_check, expect_signature[0], expect_check[0]);
            errors++;
          end
        end
        if (expect_header_length[0] != 0 && header_end_cycle.size() > 0) begin
          void'(header_end_cycle.pop_front());
        end
        void'(expect_profile.pop_front());
        void'(expect_template.pop_front());
        void'(expect_signature.pop_front());
        void'(expect_check.pop_front());
        void'(expect_header_length.pop_front());
      end
    end
  end

  // BUILDER SIDE
  // Entries are checked as the parser writes them, and the buffer is drained one entry at a time.
  int entries_seen = 0;
  int read_percent = 80;

  always @(posedge clk) begin
    fb_drain <= ($urandom_range(99) < read_percent);
    if (reset_n && fb_write_valid) begin
      entries_seen++;
      if (expect_entry.size() == 0) begin
        $display("ERROR: unexpected buffer entry %h", fb_write_data);
        errors++;
      end else begin
        if ((fb_write_data & (expect_carry_checked[0] ? 11'h7FF : 11'h6FF))
            != (expect_entry[0] & (expect_carry_checked[0] ? 11'h7FF : 11'h6FF))) begin
          $display("ERROR: buffer entry %0d is %h, expected %h", entries_seen, fb_write_data, expect_entry[0]);
          errors++;
        end
        void'(expect_entry.pop_front());
        void'(expect_carry_checked.pop_front());
      end
    end
  end

  // FRAME ACTIVITY AND HOLD
  int frames_in = 0;
  int fcs_errors_in = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (active_expected > 0 && !sw_frame_active) begin
        $display("ERROR: sw_frame_active low with %0d frames unresolved", active_expected);
        errors++;
      end
      if (lk_res_taken) begin
        active_expected--;
      end
      if (ev_frame_in) begin
        frames_in++;
      end
      if (ev_fcs_error) begin
        fcs_errors_in++;
      end
    end
  end

  task automatic wait_drained();
    int limit = 0;
    while ((stimulus.size() > 0 || expect_entry.size() > 0 || expect_profile.size() > 0 || taken_due.size() > 0
            || fb_read_fill != 0) && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (10) @(posedge clk);
    if (limit >= 200000) begin
      $display("ERROR: traffic did not drain (%0d bytes, %0d entries, %0d requests left)",
               stimulus.size(), expect_entry.size(), expect_profile.size());
      errors++;
    end
  endtask

  // TEST SEQUENCE
  int profiles [9][2] = '{'{0, 1}, '{0, 2}, '{0, 3}, '{1, 1}, '{1, 2}, '{1, 3}, '{2, 1}, '{2, 2}, '{2, 3}};
  int fault_list [18] = '{F_INNER_TPID, F_OUTER_TPID, F_MORE_FRAGMENTS, F_FRAGMENT_OFFSET, F_CHECKSUM,
                          F_UDP_LENGTH, F_TCP_OPTIONS, F_FCS, F_ETHERTYPE, F_PROTOCOL, F_GTPU_FLAGS,
                          F_GTPU_LENGTH, F_PACKET_CUT, F_TOTAL_LENGTH_SMALL, F_PORT_ERROR, F_HEADER_CUT, F_RUNT,
                          F_FCS_IN_HEADER};

  initial begin
    int tags;
    int l4;
    int fault;
    logic [3:0] profile;

    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    // every profile, short and long payloads
    for (int round = 0; round < 3; round++) begin
      foreach (profiles[p]) begin
        make_frame(profiles[p][0], profiles[p][1], (round == 0) ? 0 : (round == 1) ? 18 : 300, F_NONE);
      end
    end
    wait_drained();
    $display("profiles: %0d frames, %0d requests, %0d entries, errors %0d", frames_sent, requests_seen, entries_seen, errors);

    // every fault on every profile where it applies
    foreach (fault_list[f]) begin
      fault = fault_list[f];
      foreach (profiles[p]) begin
        tags = profiles[p][0];
        l4 = profiles[p][1];
        if ((fault == F_INNER_TPID && tags != 2) || (fault == F_OUTER_TPID && tags != 1)
            || (fault == F_UDP_LENGTH && l4 == 2) || (fault == F_TCP_OPTIONS && l4 != 2)
            || ((fault == F_GTPU_FLAGS || fault == F_GTPU_LENGTH) && l4 != 3)) begin
          continue;
        end
        make_frame(tags, l4, 20, fault);
      end
    end
    wait_drained();
    $display("faults: %0d frames, %0d requests, %0d entries, errors %0d", frames_sent, requests_seen, entries_seen, errors);

    // back to back, lookup and buffer slow
    gap_percent = 0;
    ready_percent = 10;
    read_percent = 15;
    for (int k = 0; k < 40; k++) begin
      make_frame($urandom_range(2), $urandom_range(1, 3), $urandom_range(0, 200), ($urandom_range(9) == 0) ? F_FCS : F_NONE);
    end
    wait_drained();
    $display("back to back: %0d frames, %0d requests, %0d entries, errors %0d", frames_sent, requests_seen, entries_seen, errors);

    // request latency of every profile, lookup always ready
    ready_percent = 100;
    read_percent = 100;
    foreach (latency_worst[p]) begin
      latency_worst[p] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      gap_percent = (round == 0) ? 0 : 30;
      foreach (profiles[p]) begin
        for (int k = 0; k < 4; k++) begin
          make_frame(profiles[p][0], profiles[p][1], $urandom_range(0, 60), F_NONE);
        end
      end
      wait_drained();
    end
    foreach (profiles[p]) begin
      profile = 4'(profiles[p][0] * 4 + profiles[p][1]);
      $display("request latency: profile %h, %0d cycles after the last header byte", profile, latency_worst[profile]);
      if (latency_worst[profile] > REQUEST_CYCLES) begin
        $display("ERROR: profile %h requests %0d cycles after its last header byte, limit %0d",
                 profile, latency_worst[profile], REQUEST_CYCLES);
        errors++;
      end
    end

    // receive hold: the frame in progress finishes, the next waits
    gap_percent = 20;
    ready_percent = 70;
    read_percent = 80;
    make_frame(0, 1, 100, F_NONE);
    make_frame(1, 2, 10, F_NONE);
    repeat (30) @(posedge clk);
    rx_hold = 1'b1;
    repeat (400) @(posedge clk);
    if (expect_profile.size() != 1 || stimulus.size() == 0) begin
      $display("ERROR: rx_hold did not stop at the frame boundary (%0d requests pending)", expect_profile.size());
      errors++;
    end
    if (!parser_idle) begin
      $display("ERROR: parser not idle under rx_hold");
      errors++;
    end
    rx_hold = 1'b0;
    wait_drained();

    // results
    if (sw_frame_active || !parser_idle || fb_read_fill != 0) begin
      $display("ERROR: not idle at the end (active %0d idle %0d)", sw_frame_active, parser_idle);
      errors++;
    end
    if (frames_in != frames_sent || fcs_errors_in != fcs_errors_sent) begin
      $display("ERROR: events frame_in %0d of %0d, fcs_error %0d of %0d", frames_in, frames_sent, fcs_errors_in, fcs_errors_sent);
      errors++;
    end
    $display("frames %0d requests %0d entries %0d, worst request latency %0d cycles after the last header byte",
             frames_sent, requests_seen, entries_seen, latency_max);
    if (errors == 0) begin
      $display("PASS hce_parser_tb");
    end else begin
      $display("FAIL hce_parser_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
