// Unit testbench of the link frame builder with its frame buffer.
module hce_builder_tb;
  import hce_pkg::*;

  localparam int POINTER_BITS = FRAME_BUFFER_DEPTH_LOG2;
  localparam int FRAMES = 8;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;
  always #1 clk = !clk;

  // DUT SIGNALS
  logic                    lk_res_valid = 1'b0;
  logic                    lk_res_ready;
  logic [1:0]              lk_res_kind = '0;
  logic [7:0]              lk_res_index = '0;
  logic [2:0]              lk_res_gen = '0;
  logic [3:0]              lk_res_profile = '0;
  logic                    fb_write_valid = 1'b0;
  logic [10:0]             fb_write_data = '0;
  logic [POINTER_BITS:0]   fb_free;
  logic                    fb_read_seek;
  logic [POINTER_BITS-1:0] fb_read_seek_offset;
  logic                    fb_read_step;
  logic                    fb_read_enable;
  logic [7:0]              fb_read_data;
  logic [POINTER_BITS:0]   fb_read_fill;
  logic                    fb_read_arriving;
  logic                    fb_end_valid;
  logic [POINTER_BITS-1:0] fb_end_offset;
  logic                    fb_end_bad;
  logic                    fb_pop_valid;
  logic [POINTER_BITS-1:0] fb_pop_count;
  logic                    fb_pop_frame;
  logic                    ack_out_valid = 1'b0;
  logic                    ack_out_ready;
  logic                    ack_out_nack = 1'b0;
  logic [7:0]              ack_out_index = '0;
  logic [2:0]              ack_out_gen = '0;
  logic [15:0]             ack_out_check = '0;
  logic                    sw_frame_active = 1'b0;
  logic                    rd_tx_valid;
  logic [7:0]              rd_tx_data;
  logic                    rd_tx_last;
  logic                    rd_tx_ready;
  logic                    rd_tx_empty;
  logic                    ev_raw_sent;
  logic                    ev_setup_sent;
  logic                    ev_compressed_sent;
  logic                    ev_ack_only_sent;

  hce_frame_buffer #(.FRAMES(FRAMES)) u_frame_buffer (
    .clk, .reset_n,
    .write_valid      (fb_write_valid),
    .write_data       (fb_write_data),
    .free             (fb_free),
    .read_seek        (fb_read_seek),
    .read_seek_offset (fb_read_seek_offset),
    .read_step        (fb_read_step),
    .read_enable      (fb_read_enable),
    .read_data        (fb_read_data),
    .read_fill        (fb_read_fill),
    .read_arriving    (fb_read_arriving),
    .end_valid        (fb_end_valid),
    .end_offset       (fb_end_offset),
    .end_bad          (fb_end_bad),
    .pop_valid        (fb_pop_valid),
    .pop_count        (fb_pop_count),
    .pop_frame        (fb_pop_frame)
  );

  hce_builder u_builder (
    .clk, .reset_n,
    .lk_res_valid, .lk_res_ready, .lk_res_kind, .lk_res_index, .lk_res_gen, .lk_res_profile,
    .fb_read_seek, .fb_read_seek_offset, .fb_read_step, .fb_read_enable, .fb_read_data, .fb_read_fill,
    .fb_read_arriving, .fb_end_valid, .fb_end_offset, .fb_end_bad,
    .fb_pop_valid, .fb_pop_count, .fb_pop_frame,
    .ack_out_valid, .ack_out_ready, .ack_out_nack, .ack_out_index, .ack_out_gen, .ack_out_check,
    .sw_frame_active,
    .rd_tx_valid, .rd_tx_data, .rd_tx_last, .rd_tx_ready, .rd_tx_empty,
    .ev_raw_sent, .ev_setup_sent, .ev_compressed_sent, .ev_ack_only_sent
  );

  function automatic logic [31:0] ref_crc32(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value = crc;
    for (int k = 0; k < 8; k++) begin
      value = ((value ^ {31'd0, data[k]}) & 32'd1) != 0 ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  // Valid profiles in code order, so a loop can cover all nine.
  localparam logic [3:0] PROFILES [9] = '{4'h1, 4'h2, 4'h3, 4'h5, 4'h6, 4'h7, 4'h9, 4'hA, 4'hB};

  // SOURCES
  logic [17:0] result_queue [$];                  // {kind, index, gen, profile, pad}
  logic [10:0] entry_queue [$];
  logic [27:0] ack_queue [$];                     // {nack, index, gen, check}
  int          entries_queued = 0;                // entries ever queued, used as entry numbers
  logic        result_hold = 1'b0;

  // EXPECTED LINK FRAMES
  logic [7:0]  expect_bytes [$];                  // frame bytes after the head, before the CRC
  int          expect_source [$];                 // entry number of each of those bytes
  int          expect_length [$];
  int          expect_end [$];                    // entry number of the frame's last entry
  logic [1:0]  expect_kind [$];
  logic [14:0] expect_context [$];                // {index, gen, profile}
  logic        expect_bad [$];
  logic [27:0] expect_ack [$];
  int          ack_offered_cycle [$];

  int errors = 0;
  int frames_seen = 0;
  int ack_only_seen = 0;
  int acks_seen = 0;
  int events [4] = '{0, 0, 0, 0};
  int entry_gap_percent = 20;
  int tx_ready_percent = 75;
  int ack_only_min_wait = 1000000;
  int ack_only_max_wait = 0;
  int rate_violations = 0;
  int rate_checked = 0;
  int compressed_per_profile [16];
  int end_records_max = 0;

  // Queues one lookup result with its buffer entries and the frame expected on the link. Compressed
  // entries carry the class of the profile table, as the parser writes them.
  task automatic add_frame(logic [1:0] kind, logic [3:0] profile, int length, logic bad);
    logic [7:0] index = 8'($urandom);
    logic [2:0] gen = 3'($urandom);
    int header = header_length(profile);
    int sent = 0;
    logic carry;
    logic [7:0] value;
    if (kind == KIND_RAW) begin
      profile = PROFILE_RAW;
    end
    result_queue.push_back({kind, index, gen, profile, 1'b0});
    for (int k = 0; k < length; k++) begin
      carry = (k >= header) || (header_class(profile, 7'(k)) == CLASS_CARRIED);
      value = 8'($urandom);
      entry_queue.push_back({bad && (k == length - 1), k == length - 1, carry, value});
      if (kind != KIND_COMPRESSED || carry) begin
        expect_bytes.push_back(value);
        expect_source.push_back(entries_queued + k);
        sent++;
      end
    end
    entries_queued += length;
    expect_length.push_back(sent);
    expect_end.push_back(entries_queued - 1);
    expect_kind.push_back(kind);
    expect_context.push_back({index, gen, profile});
    expect_bad.push_back(bad);
    if (kind == KIND_COMPRESSED) begin
      compressed_per_profile[profile]++;
    end
  endtask

  // A compressed frame either holds its whole header or is cut inside it and marked bad.
  task automatic add_random_frame(int max_payload, int cut_percent, int bad_percent);
    logic [1:0] kind = 2'($urandom_range(2));
    logic [3:0] profile = PROFILES[$urandom_range(8)];
    int header = header_length(profile);
    if (kind == KIND_COMPRESSED && $urandom_range(99) < cut_percent) begin
      add_frame(kind, profile, $urandom_range(1, header - 1), 1'b1);
    end else begin
      add_frame(kind, profile, header + $urandom_range(max_payload), $urandom_range(99) < bad_percent);
    end
  endtask

  task automatic add_ack(logic nack);
    logic [27:0] ack = {nack, 8'($urandom), 3'($urandom), 16'($urandom)};
    ack_queue.push_back(ack);
    expect_ack.push_back(ack);
  endtask

  // RESULT AND ACK SOURCES
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lk_res_valid && lk_res_ready) begin
      void'(result_queue.pop_front());
    end
    lk_res_valid <= (result_queue.size() > 0) && !result_hold;
    if (result_queue.size() > 0) begin
      {lk_res_kind, lk_res_index, lk_res_gen, lk_res_profile} <= result_queue[0][17:1];
    end
    if (ack_out_valid && ack_out_ready) begin
      void'(ack_queue.pop_front());
    end
    ack_out_valid <= (ack_queue.size() > 0);
    if (ack_queue.size() > 0) begin
      {ack_out_nack, ack_out_index, ack_out_gen, ack_out_check} <= ack_queue[0];
    end
  end

  // The cycle each acknowledgment first appears at the head of the queue.
  logic ack_valid_previous = 1'b0;
  logic ack_taken_previous = 1'b0;

  always @(posedge clk) begin
    ack_valid_previous <= ack_out_valid;
    ack_taken_previous <= ack_out_valid && ack_out_ready;
    if (ack_out_valid && (!ack_valid_previous || ack_taken_previous)) begin
      ack_offered_cycle.push_back(cycle);
    end
  end

  // BUFFER WRITER
  // Free is sampled one cycle before the write lands, so two free entries are required.
  always @(posedge clk) begin
    if (fb_write_valid) begin
      void'(entry_queue.pop_front());
    end
    fb_write_valid <= (entry_queue.size() > 0) && (fb_free >= 2) && ($urandom_range(99) >= entry_gap_percent);
    if (entry_queue.size() > 0) begin
      fb_write_data <= entry_queue[0];
    end
  end

  // RADIO FIFO MODEL
  // The port takes one byte in a cycle with tx_drain_percent chance. Every other section runs at 100
  // percent, where the FIFO holds one byte at most, for a cycle after it was taken.
  localparam int TX_FIFO_DEPTH = 32;

  int   tx_fifo_count = 0;
  int   tx_drain_percent = 100;
  logic tx_ready_draw = 1'b0;
  logic hold_last = 1'b0;                         // keep the last byte of a frame in the output register

  assign rd_tx_ready = tx_ready_draw && (tx_fifo_count < TX_FIFO_DEPTH) && !(hold_last && rd_tx_valid && rd_tx_last);
  assign rd_tx_empty = (tx_fifo_count == 0);

  always @(posedge clk) begin
    int drained;
    drained = (tx_fifo_count > 0 && (tx_drain_percent >= 100 || $urandom_range(99) < tx_drain_percent)) ? 1 : 0;
    tx_fifo_count <= tx_fifo_count - drained + ((reset_n && rd_tx_valid && rd_tx_ready) ? 1 : 0);
  end

  // ACK-ONLY START
  // An ack taken without a lookup result starts an ack-only frame.
  int ack_only_starts = 0;
  int ack_only_start_cycle = -1;

  always @(posedge clk) begin
    if (reset_n && ack_out_valid && ack_out_ready && !(lk_res_valid && lk_res_ready)) begin
      ack_only_starts++;
      ack_only_start_cycle = cycle;
      if (!rd_tx_empty || rd_tx_valid) begin
        $display("ERROR: cycle %0d ack-only frame starts with %0d bytes in the radio FIFO and rd_tx_valid %0b",
                 cycle, tx_fifo_count, rd_tx_valid);
        errors++;
      end
    end
  end

  // LINK MONITOR
  logic [7:0] link [$];
  int         link_start_cycle = 0;
  logic       suppress_violation = 1'b0;
  int         written = 0;                        // entries written up to the last edge
  int         written_before = 0;                 // entries written up to the edge before that

  task automatic check_link_frame();
    logic [31:0] crc = 32'hFFFFFFFF;
    logic [31:0] fcs;
    logic [1:0] kind;
    logic ack_present;
    int position;
    int length;
    logic [27:0] ack;
    logic [14:0] frame_context;
    logic bad;

    frames_seen++;
    for (int k = 0; k < link.size() - 4; k++) begin
      crc = ref_crc32(crc, link[k]);
    end
    fcs = {link[link.size() - 1], link[link.size() - 2], link[link.size() - 3], link[link.size() - 4]};
    kind = link[0][1:0];
    ack_present = link[0][2];
    if (link[0][7:3] != 5'd0) begin
      $display("ERROR: frame %0d type byte %h has reserved bits set", frames_seen, link[0]);
      errors++;
    end
    position = 1;
    if (ack_present) begin
      acks_seen++;
      ack = {link[1][7], link[2], link[1][2:0], link[3], link[4]};
      if (expect_ack.size() == 0 || ack != expect_ack[0] || link[1][6:3] != 4'd0) begin
        $display("ERROR: frame %0d ack bytes %h %h %h %h unexpected", frames_seen, link[1], link[2], link[3], link[4]);
        errors++;
      end
      if (expect_ack.size() > 0) begin
        void'(expect_ack.pop_front());
      end
      if (ack_offered_cycle.size() > 0) begin
        if (kind == KIND_ACK_ONLY) begin
          if (link_start_cycle - ack_offered_cycle[0] < ack_only_min_wait) begin
            ack_only_min_wait = link_start_cycle - ack_offered_cycle[0];
          end
          if (link_start_cycle - ack_offered_cycle[0] > ack_only_max_wait) begin
            ack_only_max_wait = link_start_cycle - ack_offered_cycle[0];
          end
        end
        void'(ack_offered_cycle.pop_front());
      end
      position = 5;
    end
    if (kind == KIND_ACK_ONLY) begin
      ack_only_seen++;
      if (!ack_present || link.size() != 9) begin
        $display("ERROR: ack-only frame %0d malformed (%0d bytes)", frames_seen, link.size());
        errors++;
      end
      if (fcs != ~crc) begin
        $display("ERROR: ack-only frame %0d CRC %h, expected %h", frames_seen, fcs, ~crc);
        errors++;
      end
      return;
    end
    if (expect_kind.size() == 0) begin
      $display("ERROR: unexpected link frame %0d", frames_seen);
      errors++;
      return;
    end
    if (kind != expect_kind[0]) begin
      $display("ERROR: frame %0d kind %0d, expected %0d", frames_seen, kind, expect_kind[0]);
      errors++;
    end
    if (kind != KIND_RAW) begin
      frame_context = {link[position], link[position + 1][2:0], link[position + 1][7:4]};
      if (frame_context != expect_context[0] || link[position + 1][3]) begin
        $display("ERROR: frame %0d context bytes %h %h, expected %h", frames_seen, link[position], link[position + 1], expect_context[0]);
        errors++;
      end
      position += 2;
    end
    length = link.size() - 4 - position;
    if (length != expect_length[0]) begin
      $display("ERROR: frame %0d carries %0d bytes, expected %0d", frames_seen, length, expect_length[0]);
      errors++;
    end
    for (int k = 0; k < expect_length[0]; k++) begin
      if (k < length && link[position + k] != expect_bytes[0]) begin
        $display("ERROR: frame %0d byte %0d is %h, expected %h", frames_seen, k, link[position + k], expect_bytes[0]);
        errors++;
      end
      void'(expect_bytes.pop_front());
      void'(expect_source.pop_front());
    end
    bad = expect_bad[0];
    if (fcs != (bad ? crc : ~crc)) begin
      $display("ERROR: frame %0d CRC %h, expected %h", frames_seen, fcs, bad ? crc : ~crc);
      errors++;
    end
    void'(expect_length.pop_front());
    void'(expect_end.pop_front());
    void'(expect_kind.pop_front());
    void'(expect_context.pop_front());
    void'(expect_bad.pop_front());
  endtask

  // Entry number the next link byte of the frame in progress comes from, or -1 for a byte the
  // builder makes itself.
  function automatic int next_byte_source();
    int head;
    int body;
    if (link[0][1:0] == KIND_ACK_ONLY || expect_kind.size() == 0) begin
      return -1;
    end
    head = 1 + (link[0][2] ? 4 : 0) + ((link[0][1:0] != KIND_RAW) ? 2 : 0);
    body = link.size() - head;
    if (body < 0 || body > expect_length[0]) begin
      return -1;
    end
    if (body == expect_length[0]) begin
      return expect_end[0];
    end
    return expect_source[body];
  endfunction

  // RATE CHECK AND LINK CAPTURE
  // After a byte of a link frame is taken, the next one must be offered in the following cycle.
  // The only excuse is an entry it needs that was not yet written two edges back, which is the
  // last edge whose write the builder could see before loading the byte. The check runs before
  // the capture in the same process, so it sees the bytes taken at earlier edges only.
  always @(posedge clk) begin
    int source;
    if (reset_n && link.size() > 0 && !rd_tx_valid) begin
      source = next_byte_source();
      rate_checked++;
      if (source < 0 || source < written_before) begin
        rate_violations++;
        if (rate_violations <= 10) begin
          $display("ERROR: cycle %0d link frame %0d stalls before byte %0d (entry %0d, %0d entries written)",
                   cycle, frames_seen + 1, link.size(), source, written_before);
        end
        errors++;
      end
    end
    written_before = written;
    if (fb_write_valid) begin
      written++;
    end

    tx_ready_draw <= ($urandom_range(99) < tx_ready_percent);
    if (reset_n && rd_tx_valid && rd_tx_ready) begin
      if (link.size() == 0) begin
        link_start_cycle = cycle;
        if (rd_tx_data[1:0] == KIND_ACK_ONLY && sw_frame_active) begin
          suppress_violation = 1'b1;
        end
      end
      link.push_back(rd_tx_data);
      if (rd_tx_last) begin
        check_link_frame();
        link.delete();
      end
    end
    if (reset_n) begin
      if (ev_raw_sent) events[0]++;
      if (ev_setup_sent) events[1]++;
      if (ev_compressed_sent) events[2]++;
      if (ev_ack_only_sent) events[3]++;
    end
  end

  // FRAME BUFFER RECORDS
  always @(posedge clk) begin
    if (reset_n && u_frame_buffer.end_count > end_records_max) begin
      end_records_max = u_frame_buffer.end_count;
    end
    if (reset_n && u_frame_buffer.end_count > FRAMES) begin
      $display("ERROR: %0d frame end records held", u_frame_buffer.end_count);
      errors++;
    end
  end

  // FIRST BYTE LATENCY
  // Cycles from the cycle of the result handshake to the first cycle each byte is offered. The
  // type byte must be offered two cycles later, and the first buffer byte right after the head.
  localparam int FIRST_BYTE_CYCLES = 2;

  int result_taken_cycle = -1;
  int head_bytes = 0;
  int bytes_taken = 0;
  int first_byte_latency = -1;
  int first_entry_latency = -1;

  always @(posedge clk) begin
    if (reset_n && lk_res_valid && lk_res_ready) begin
      result_taken_cycle = cycle;
      head_bytes = 1 + (ack_out_valid ? 4 : 0) + ((lk_res_kind != KIND_RAW) ? 2 : 0);
      bytes_taken = 0;
      first_byte_latency = -1;
      first_entry_latency = -1;
    end else if (reset_n && result_taken_cycle >= 0 && rd_tx_valid) begin
      if (first_byte_latency < 0) begin
        first_byte_latency = cycle - result_taken_cycle;
      end
      if (bytes_taken == head_bytes && first_entry_latency < 0) begin
        first_entry_latency = cycle - result_taken_cycle;
      end
      if (rd_tx_ready) begin
        bytes_taken++;
      end
    end
  end

  task automatic wait_drained();
    int limit = 0;
    while ((result_queue.size() > 0 || entry_queue.size() > 0 || expect_kind.size() > 0 || expect_ack.size() > 0
            || link.size() > 0) && limit < 50000) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    if (limit >= 50000) begin
      $display("ERROR: traffic did not drain (%0d results, %0d entries, %0d acks)", result_queue.size(),
               entry_queue.size(), expect_ack.size());
      errors++;
    end
    if (fb_read_fill != 0 || fb_end_valid) begin
      $display("ERROR: frame buffer holds %0d entries after the traffic", fb_read_fill);
      errors++;
    end
  endtask

  // TEST SEQUENCE
  int expected_events [4] = '{0, 0, 0, 0};

  initial begin
    int frames_before;

    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    // formats without acks, good and bad FCS, compressed frames cut inside the header
    for (int k = 0; k < 30; k++) begin
      if (k % 3 == 2 && k % 5 == 4) begin
        add_frame(KIND_COMPRESSED, PROFILES[k % 9], $urandom_range(1, header_length(PROFILES[k % 9]) - 1), 1'b1);
      end else begin
        add_frame(2'(k % 3), PROFILES[k % 9], header_length(PROFILES[k % 9]) + $urandom_range(60), k % 7 == 3);
      end
      expected_events[k % 3]++;
    end
    wait_drained();
    $display("formats: %0d frames, errors %0d", frames_seen, errors);

    // acks ride in frames that are waiting
    for (int k = 0; k < 10; k++) begin
      add_ack(k % 3 == 0);
      add_frame(2'(k % 3), PROFILES[k % 9], header_length(PROFILES[k % 9]) + $urandom_range(30), 1'b0);
      expected_events[k % 3]++;
    end
    wait_drained();
    if (ack_only_seen != 0) begin
      $display("ERROR: ack-only frame sent while frames were waiting");
      errors++;
    end
    $display("piggyback: %0d frames, %0d acks, errors %0d", frames_seen, acks_seen, errors);

    // acks without frames leave in ack-only frames after the wait
    for (int k = 0; k < 4; k++) begin
      add_ack(k == 2);
      expected_events[3]++;
      repeat (200) @(posedge clk);
    end
    wait_drained();
    if (ack_only_seen != 4 || ack_only_min_wait < 112 || ack_only_max_wait > 120) begin
      $display("ERROR: %0d ack-only frames, waits %0d to %0d cycles", ack_only_seen, ack_only_min_wait, ack_only_max_wait);
      errors++;
    end
    $display("ack-only: %0d frames, waits %0d to %0d cycles, errors %0d", ack_only_seen, ack_only_min_wait, ack_only_max_wait, errors);

    // a switch frame in progress holds the ack back, then the ack rides in that frame
    frames_before = ack_only_seen;
    sw_frame_active = 1'b1;
    add_ack(1'b0);
    repeat (400) @(posedge clk);
    if (ack_only_seen != frames_before || expect_ack.size() != 1) begin
      $display("ERROR: ack-only frame sent while a switch frame was active");
      errors++;
    end
    add_frame(KIND_COMPRESSED, PROFILE_UDP, 60, 1'b0);
    expected_events[2]++;
    wait_drained();
    sw_frame_active = 1'b0;
    if (ack_only_seen != frames_before || suppress_violation) begin
      $display("ERROR: held ack did not ride in the next frame");
      errors++;
    end
    $display("suppression: %0d frames, errors %0d", frames_seen, errors);

    // an ack at its limit waits for the radio FIFO to run empty
    begin
      int empty_cycle;
      int limit;
      tx_ready_percent = 100;
      tx_drain_percent = 50;
      frames_before = ack_only_seen;
      add_frame(KIND_SETUP, PROFILE_UDP, 200, 1'b0);
      expected_events[1]++;
      while (link.size() == 0) begin
        @(posedge clk);
      end
      add_ack(1'b0);
      while (expect_kind.size() > 0) begin
        @(posedge clk);
      end
      tx_drain_percent = 0;
      repeat (300) @(posedge clk);
      if (ack_only_seen != frames_before || expect_ack.size() != 1 || rd_tx_empty
          || cycle - ack_offered_cycle[0] < 112 + 300) begin
        $display("ERROR: ack left or lost its wait with %0d bytes in the radio FIFO", tx_fifo_count);
        errors++;
      end
      tx_drain_percent = 100;
      while (!rd_tx_empty) begin
        @(posedge clk);
      end
      empty_cycle = cycle;
      limit = 0;
      while (ack_only_seen == frames_before && limit < 100) begin
        @(posedge clk);
        limit++;
      end
      if (ack_only_seen != frames_before + 1 || ack_only_start_cycle - empty_cycle > 2) begin
        $display("ERROR: %0d ack-only frames, the last one %0d cycles after the radio FIFO ran empty",
                 ack_only_seen - frames_before, ack_only_start_cycle - empty_cycle);
        errors++;
      end
      $display("radio FIFO: ack-only frame starts %0d cycles after the FIFO ran empty, errors %0d",
               ack_only_start_cycle - empty_cycle, errors);

      // and for the last byte to leave the output register
      frames_before = ack_only_seen;
      hold_last = 1'b1;
      add_frame(KIND_RAW, PROFILE_RAW, 40, 1'b0);
      expected_events[0]++;
      while (link.size() == 0) begin
        @(posedge clk);
      end
      add_ack(1'b0);
      while (!(rd_tx_valid && rd_tx_last)) begin
        @(posedge clk);
      end
      repeat (300) @(posedge clk);
      if (ack_only_seen != frames_before || expect_ack.size() != 1 || !rd_tx_empty || !rd_tx_valid) begin
        $display("ERROR: ack left while the last byte of a frame was held");
        errors++;
      end
      hold_last = 1'b0;
      while (rd_tx_valid) begin
        @(posedge clk);
      end
      while (!rd_tx_empty) begin
        @(posedge clk);
      end
      empty_cycle = cycle;
      wait_drained();
      if (ack_only_seen != frames_before + 1 || ack_only_start_cycle - empty_cycle > 2) begin
        $display("ERROR: %0d ack-only frames, the last one %0d cycles after the last byte left",
                 ack_only_seen - frames_before, ack_only_start_cycle - empty_cycle);
        errors++;
      end
      $display("output register: ack-only frame starts %0d cycles after the last byte left, errors %0d",
               ack_only_start_cycle - empty_cycle, errors);
    end

    // every profile at the port rate into an open radio FIFO, result ahead of the entries
    entry_gap_percent = 25;
    tx_ready_percent = 100;
    for (int round = 0; round < 4; round++) begin
      foreach (PROFILES[p]) begin
        if (round == 1) begin
          add_ack(1'b0);
        end
        add_frame(KIND_COMPRESSED, PROFILES[p], header_length(PROFILES[p]) + $urandom_range(80), round == 2);
        expected_events[2]++;
        add_frame(round == 3 ? KIND_RAW : KIND_SETUP, PROFILES[p], header_length(PROFILES[p]) + $urandom_range(40), 1'b0);
        expected_events[round == 3 ? 0 : 1]++;
        wait_drained();
      end
    end
    foreach (PROFILES[p]) begin
      if (compressed_per_profile[PROFILES[p]] < 4) begin
        $display("ERROR: profile %h sent in %0d compressed frames", PROFILES[p], compressed_per_profile[PROFILES[p]]);
        errors++;
      end
    end
    $display("profiles: %0d frames, %0d stalls checked, errors %0d", frames_seen, rate_checked, errors);

    // first byte latency of every kind and profile, with and without an ack, entries in place
    entry_gap_percent = 0;
    tx_ready_percent = 100;
    for (int kind = KIND_RAW; kind <= KIND_COMPRESSED; kind++) begin
      for (int ack = 0; ack < 2; ack++) begin
        int byte_min;
        int byte_max;
        int entry_min;
        int entry_max;
        int limit;
        byte_min = 1000;
        byte_max = 0;
        entry_min = 1000;
        entry_max = 0;
        foreach (PROFILES[p]) begin
          result_hold = 1'b1;
          add_frame(2'(kind), PROFILES[p], header_length(PROFILES[p]) + 20, 1'b0);
          expected_events[kind]++;
          while (entry_queue.size() > 0) begin
            @(posedge clk);
          end
          if (ack == 1) begin
            add_ack(1'b0);
          end
          repeat (3) @(posedge clk);
          result_taken_cycle = -1;
          result_hold = 1'b0;
          wait_drained();
          limit = FIRST_BYTE_CYCLES + 1 + 4 * ack + ((kind != KIND_RAW) ? 2 : 0);
          if (first_byte_latency < 0 || first_byte_latency > FIRST_BYTE_CYCLES || first_entry_latency < 0
              || first_entry_latency > limit) begin
            $display("ERROR: kind %0d profile %h ack %0d: first byte after %0d cycles, first buffer byte after %0d, limits %0d and %0d",
                     kind, PROFILES[p], ack, first_byte_latency, first_entry_latency, FIRST_BYTE_CYCLES, limit);
            errors++;
          end
          byte_min = (first_byte_latency < byte_min) ? first_byte_latency : byte_min;
          byte_max = (first_byte_latency > byte_max) ? first_byte_latency : byte_max;
          entry_min = (first_entry_latency < entry_min) ? first_entry_latency : entry_min;
          entry_max = (first_entry_latency > entry_max) ? first_entry_latency : entry_max;
        end
        $display("latency: kind %0d ack %0d, first byte %0d to %0d cycles, first buffer byte %0d to %0d cycles",
                 kind, ack, byte_min, byte_max, entry_min, entry_max);
      end
    end
    $display("latency: %0d frames, errors %0d", frames_seen, errors);

    // random mix under back-pressure, with frames queued behind each other
    entry_gap_percent = 40;
    tx_ready_percent = 40;
    for (int k = 0; k < 80; k++) begin
      if ($urandom_range(3) == 0) begin
        add_ack($urandom_range(1) == 1);
      end
      add_random_frame(100, 15, 10);
      expected_events[expect_kind[expect_kind.size() - 1]]++;
    end
    wait_drained();
    $display("mix: %0d frames, %0d acks, errors %0d", frames_seen, acks_seen, errors);

    // short frames fill the frame end records before the entries
    entry_gap_percent = 0;
    tx_ready_percent = 10;
    for (int k = 0; k < 40; k++) begin
      add_frame(KIND_RAW, PROFILE_RAW, $urandom_range(1, 4), $urandom_range(3) == 0);
      expected_events[0]++;
    end
    wait_drained();
    if (end_records_max < FRAMES - 1) begin
      $display("ERROR: frame end records reached only %0d", end_records_max);
      errors++;
    end
    $display("short frames: %0d frames, %0d end records at most, errors %0d", frames_seen, end_records_max, errors);

    expected_events[3] = ack_only_seen;
    foreach (events[k]) begin
      if (events[k] != expected_events[k]) begin
        $display("ERROR: event %0d pulsed %0d times, expected %0d", k, events[k], expected_events[k]);
        errors++;
      end
    end
    $display("rate: %0d stalls inside link frames checked, %0d violations", rate_checked, rate_violations);
    if (ack_only_starts != ack_only_seen) begin
      $display("ERROR: %0d ack-only starts seen for %0d ack-only frames", ack_only_starts, ack_only_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS hce_builder_tb");
    end else begin
      $display("FAIL hce_builder_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
