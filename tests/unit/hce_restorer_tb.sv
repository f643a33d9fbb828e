// Unit testbench of the restorer with link frames built from the link format.
`timescale 1ns / 1ps

// Monitors keep bench bookkeeping in blocking assignments and drive the DUT with
// nonblocking ones, and unused BIST read data stays open.
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off PINCONNECTEMPTY */

module hce_restorer_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n = 1'b0;
  always #3.75 clk = ~clk;

  // DUT SIGNALS
  logic        rd_rx_valid;
  logic        rd_rx_ready;
  logic [7:0]  rd_rx_data;
  logic        rd_rx_last;
  logic        rd_rx_error;
  logic [7:0]  rd_rx_fill;
  logic        sw_tx_valid;
  logic        sw_tx_ready;
  logic [7:0]  sw_tx_data;
  logic        sw_tx_last;
  logic [7:0]  sw_tx_free;
  logic        sw_tx_side_ready = 1'b1;
  logic        ack_out_valid;
  logic        ack_out_ready = 1'b0;
  logic        ack_out_nack;
  logic [7:0]  ack_out_index;
  logic [2:0]  ack_out_gen;
  logic [15:0] ack_out_check;
  logic        ack_in_valid;
  logic        ack_in_ready = 1'b0;
  logic        ack_in_nack;
  logic [7:0]  ack_in_index;
  logic [2:0]  ack_in_gen;
  logic [15:0] ack_in_check;
  logic        rx_hold = 1'b0;
  logic        restorer_idle;
  logic        ack_flush = 1'b0;
  logic        ack_queues_empty;
  logic        rst_clear_start = 1'b0;
  logic        rst_clear_done;
  logic        ev_link_in;
  logic        ev_crc_error;
  logic        ev_restored;
  logic        ev_room_drop;
  logic        ev_context_drop;
  logic        ev_nack_sent;

  hce_restorer dut (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .rd_rx_valid                  (rd_rx_valid),
    .rd_rx_ready                  (rd_rx_ready),
    .rd_rx_data                   (rd_rx_data),
    .rd_rx_last                   (rd_rx_last),
    .rd_rx_error                  (rd_rx_error),
    .rd_rx_fill                   (rd_rx_fill),
    .sw_tx_valid                  (sw_tx_valid),
    .sw_tx_ready                  (sw_tx_ready),
    .sw_tx_data                   (sw_tx_data),
    .sw_tx_last                   (sw_tx_last),
    .sw_tx_free                   (sw_tx_free),
    .sw_tx_side_ready             (sw_tx_side_ready),
    .ack_out_valid                (ack_out_valid),
    .ack_out_ready                (ack_out_ready),
    .ack_out_nack                 (ack_out_nack),
    .ack_out_index                (ack_out_index),
    .ack_out_gen                  (ack_out_gen),
    .ack_out_check                (ack_out_check),
    .ack_in_valid                 (ack_in_valid),
    .ack_in_ready                 (ack_in_ready),
    .ack_in_nack                  (ack_in_nack),
    .ack_in_index                 (ack_in_index),
    .ack_in_gen                   (ack_in_gen),
    .ack_in_check                 (ack_in_check),
    .rx_hold                      (rx_hold),
    .restorer_idle                (restorer_idle),
    .ack_flush                    (ack_flush),
    .ack_queues_empty             (ack_queues_empty),
    .rst_clear_start              (rst_clear_start),
    .rst_clear_done               (rst_clear_done),
    .bist_selected                (1'b0),
    .ev_link_in                   (ev_link_in),
    .ev_crc_error                 (ev_crc_error),
    .ev_restored                  (ev_restored),
    .ev_room_drop                 (ev_room_drop),
    .ev_context_drop              (ev_context_drop),
    .ev_nack_sent                 (ev_nack_sent),
    .bist_enable_rst_state        (1'b0),
    .bist_memory_enable_rst_state (1'b0),
    .bist_write_rst_state         (1'b0),
    .bist_read_rst_state          (1'b0),
    .bist_address_rst_state       (8'd0),
    .bist_write_data_rst_state    (16'd0),
    .bist_read_data_rst_state     (),
    .bist_enable_rst_tmpl0        (1'b0),
    .bist_memory_enable_rst_tmpl0 (1'b0),
    .bist_write_rst_tmpl0         (1'b0),
    .bist_read_rst_tmpl0          (1'b0),
    .bist_address_rst_tmpl0       (8'd0),
    .bist_write_data_rst_tmpl0    (64'd0),
    .bist_read_data_rst_tmpl0     (),
    .bist_enable_rst_tmpl1        (1'b0),
    .bist_memory_enable_rst_tmpl1 (1'b0),
    .bist_write_rst_tmpl1         (1'b0),
    .bist_read_rst_tmpl1          (1'b0),
    .bist_address_rst_tmpl1       (8'd0),
    .bist_write_data_rst_tmpl1    (64'd0),
    .bist_read_data_rst_tmpl1     (),
    .bist_enable_rst_tmpl2        (1'b0),
    .bist_memory_enable_rst_tmpl2 (1'b0),
    .bist_write_rst_tmpl2         (1'b0),
    .bist_read_rst_tmpl2          (1'b0),
    .bist_address_rst_tmpl2       (8'd0),
    .bist_write_data_rst_tmpl2    (64'd0),
    .bist_read_data_rst_tmpl2     (),
    .bist_enable_rst_tmpl3        (1'b0),
    .bist_memory_enable_rst_tmpl3 (1'b0),
    .bist_write_rst_tmpl3         (1'b0),
    .bist_read_rst_tmpl3          (1'b0),
    .bist_address_rst_tmpl3       (8'd0),
    .bist_write_data_rst_tmpl3    (64'd0),
    .bist_read_data_rst_tmpl3     ()
  );

  // BENCH STATE
  typedef logic [7:0] byte_queue_t [$];

  localparam int CLASS_I = 0;
  localparam int CLASS_S = 1;
  localparam int CLASS_C = 2;
  localparam int CLASS_K = 3;

  int errors = 0;
  int link_sequence = 0;                // link frames queued so far
  int link_done = 0;                    // link frames whose last byte was taken
  logic [9:0]  link_stream [$];         // {error, last, data}
  logic [8:0]  expected_out [$];        // {last, data}
  logic [27:0] expected_ack_out [$];    // {nack, index, gen, check}
  logic [27:0] expected_ack_in [$];
  int          expected_ack_in_frame [$];
  int          ready_percent = 80;
  int          valid_percent = 85;
  int          ack_out_percent = 70;

  int count_link_in = 0;
  int count_crc_error = 0;
  int count_restored = 0;
  int count_room_drop = 0;
  int count_context_drop = 0;
  int count_nack_sent = 0;
  int want_link_in = 0;
  int want_crc_error = 0;
  int want_restored = 0;
  int want_room_drop = 0;
  int want_context_drop = 0;
  int want_nack_sent = 0;
  int frames_checked = 0;

  // bytes and classes of the frame built last
  logic [7:0] frame_bytes [$];
  int         frame_classes [$];

  // REFERENCE CRCS
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_of(byte_queue_t bytes);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (bytes[i]) begin
      crc = crc32_update(crc, bytes[i]);
    end
    return crc;
  endfunction

  function automatic logic [7:0] random_byte();
    return 8'($urandom());
  endfunction

  // FRAME BUILDER
  // Each field is appended with its class, written from the profile table in
  // the link format description rather than from the package functions.
  task automatic put(logic [7:0] value, int byte_class);
    frame_bytes.push_back(value);
    frame_classes.push_back(byte_class);
  endtask

  task automatic put_word(logic [15:0] value, int byte_class);
    put(value[15:8], byte_class);
    put(value[7:0], byte_class);
  endtask

  task automatic build_frame(input int tags, input int l4, input int payload_length, input int pad_to);
    logic [7:0]  ip [20];
    logic [15:0] total_length;
    logic [31:0] sum;
    int          ip_start;
    int          l4_header;
    int          dscp_class;
    frame_bytes.delete();
    frame_classes.delete();

    // ethernet
    for (int i = 0; i < 12; i++) begin
      put(random_byte(), CLASS_S);
    end
    if (tags == 1) begin
      put_word(16'h8100, CLASS_I);
      put_word(16'($urandom()), CLASS_S);
    end
    if (tags == 2) begin
      put_word(16'h88A8, CLASS_I);
      put_word(16'($urandom()), CLASS_S);
      put_word(16'h8100, CLASS_I);
      put_word(16'($urandom()), CLASS_S);
    end
    put_word(16'h0800, CLASS_I);

    // ipv4
    l4_header = (l4 == 2) ? 20 : ((l4 == 3) ? 16 : 8);
    total_length = 16'(20 + l4_header + payload_length);
    dscp_class = (tags == 2) ? CLASS_C : CLASS_S;
    ip[0] = 8'h45;
    ip[1] = random_byte();
    ip[2] = total_length[15:8];
    ip[3] = total_length[7:0];
    ip[4] = random_byte();
    ip[5] = random_byte();
    ip[6] = ($urandom() % 2 == 0) ? 8'h40 : 8'h00;
    ip[7] = 8'h00;
    ip[8] = random_byte();
    ip[9] = (l4 == 2) ? 8'd6 : 8'd17;
    ip[10] = 8'h00;
    ip[11] = 8'h00;
    for (int i = 12; i < 20; i++) begin
      ip[i] = random_byte();
    end
    sum = 0;
    for (int i = 0; i < 20; i += 2) begin
      sum += 32'({ip[i], ip[i + 1]});
    end
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    ip[10] = ~sum[15:8];
    ip[11] = ~sum[7:0];
    ip_start = frame_bytes.size();
    put(ip[0], CLASS_I);
    put(ip[1], dscp_class);
    put(ip[2], CLASS_C);
    put(ip[3], CLASS_C);
    put(ip[4], CLASS_C);
    put(ip[5], CLASS_C);
    put(ip[6], CLASS_S);
    put(ip[7], CLASS_S);
    put(ip[8], dscp_class);
    put(ip[9], CLASS_I);
    put(ip[10], CLASS_K);
    put(ip[11], CLASS_K);
    for (int i = 12; i < 20; i++) begin
      put(ip[i], CLASS_S);
    end

    // transport
    if (l4 == 2) begin
      for (int i = 0; i < 4; i++) begin
        put(random_byte(), CLASS_S);
      end
      for (int i = 0; i < 8; i++) begin
        put(random_byte(), CLASS_C);
      end
      put(8'h50, CLASS_C);
      put(random_byte(), CLASS_C);
      for (int i = 0; i < 6; i++) begin
        put(random_byte(), CLASS_C);
      end
    end
    else begin
      put_word(16'($urandom()), CLASS_S);
      if (l4 == 3) begin
        put_word(16'd2152, CLASS_I);
      end
      else begin
        put_word(16'($urandom()), CLASS_S);
      end
      put_word(total_length - 16'd20, CLASS_K);
      put_word(16'($urandom()), CLASS_C);
      if (l4 == 3) begin
        put(8'h30, CLASS_I);
        put(8'hFF, CLASS_I);
        put_word(total_length - 16'd36, CLASS_K);
        for (int i = 0; i < 4; i++) begin
          put(random_byte(), CLASS_S);
        end
      end
    end
    if (frame_bytes.size() - ip_start != 20 + l4_header) begin
      $display("ERROR bench header length %0d", frame_bytes.size() - ip_start);
      errors++;
    end

    // payload and ethernet padding
    for (int i = 0; i < payload_length; i++) begin
      put(random_byte(), CLASS_C);
    end
    while (frame_bytes.size() < pad_to) begin
      put(8'h00, CLASS_C);
    end
  endtask

  task automatic build_raw_frame(input int length);
    frame_bytes.delete();
    frame_classes.delete();
    for (int i = 0; i < length; i++) begin
      put(random_byte(), CLASS_C);
    end
  endtask

  function automatic int header_bytes(int tags, int l4);
    return 14 + 4 * tags + 20 + ((l4 == 2) ? 20 : ((l4 == 3) ? 16 : 8));
  endfunction

  // template and check of the frame built last
  task automatic frame_context(input logic [3:0] profile, input int header_length, output logic [15:0] check);
    logic [7:0] template_bytes [32];
    int         stored;
    stored = 0;
    for (int i = 0; i < 32; i++) begin
      template_bytes[i] = 8'h00;
    end
    for (int i = 0; i < header_length; i++) begin
      if (frame_classes[i] == CLASS_S) begin
        template_bytes[stored] = frame_bytes[i];
        stored++;
      end
    end
    check = crc16_update(16'hFFFF, {4'd0, profile});
    for (int i = 0; i < 32; i++) begin
      check = crc16_update(check, template_bytes[i]);
    end
  endtask

  // LINK FRAME BUILDER
  // link frame without its CRC
  function automatic byte_queue_t link_bytes(logic [7:0] type_byte, logic [27:0] ack, int kind, logic [7:0] index,
                                             logic [7:0] profile_byte, byte_queue_t body);
    byte_queue_t link;
    link.push_back(type_byte);
    if (type_byte[2]) begin
      link.push_back({ack[27], 4'd0, ack[18:16]});
      link.push_back(ack[26:19]);
      link.push_back(ack[15:8]);
      link.push_back(ack[7:0]);
    end
    if (kind == 1 || kind == 2) begin
      link.push_back(index);
      link.push_back(profile_byte);
    end
    foreach (body[i]) begin
      link.push_back(body[i]);
    end
    return link;
  endfunction

  task automatic send_link(input logic [7:0] type_byte, input logic [27:0] ack, input int kind, input logic [7:0] index,
                           input logic [7:0] profile_byte, input byte_queue_t body, input bit corrupt_crc,
                           input bit error_flag);
    byte_queue_t link;
    logic [31:0] crc;
    link = link_bytes(type_byte, ack, kind, index, profile_byte, body);
    crc = ~crc32_of(link);
    if (corrupt_crc) begin
      crc = crc ^ 32'h00010000;
    end
    for (int i = 0; i < 4; i++) begin
      link.push_back(crc[8 * i +: 8]);
    end
    foreach (link[i]) begin
      link_stream.push_back({(i == link.size() - 1) && error_flag, i == link.size() - 1, link[i]});
    end
    link_sequence++;
    want_link_in++;
  endtask

  task automatic expect_frame(input byte_queue_t bytes, input bit inverted);
    logic [31:0] fcs;
    fcs = ~crc32_of(bytes);
    if (inverted) begin
      fcs = ~fcs;
    end
    foreach (bytes[i]) begin
      expected_out.push_back({1'b0, bytes[i]});
    end
    for (int i = 0; i < 4; i++) begin
      expected_out.push_back({i == 3, fcs[8 * i +: 8]});
    end
    want_restored++;
  endtask

  function automatic logic [27:0] ack_word(logic nack, logic [7:0] index, logic [2:0] gen, logic [15:0] check);
    return {nack, index, gen, check};
  endfunction

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (link_stream.size() == 0 && burst_stream.size() == 0 && fifo_storage.size() == 0 && restorer_idle
          && !sw_tx_valid && !ack_out_valid && !ack_in_valid && switch_storage.size() == 0) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
    end
  endtask

  // DRIVERS AND MONITORS
  // Link bytes come straight from the bench with no backlog, or in burst mode
  // through the radio receive FIFO model.
  bit         burst_mode = 1'b0;
  logic       bench_valid = 1'b0;
  logic [9:0] bench_entry = '0;
  logic       fifo_valid;
  logic [9:0] fifo_head = '0;
  logic [7:0] fifo_fill = '0;

  assign rd_rx_valid = burst_mode ? fifo_valid : bench_valid;
  assign rd_rx_error = burst_mode ? fifo_head[9] : bench_entry[9];
  assign rd_rx_last = burst_mode ? fifo_head[8] : bench_entry[8];
  assign rd_rx_data = burst_mode ? fifo_head[7:0] : bench_entry[7:0];
  assign rd_rx_fill = burst_mode ? fifo_fill : 8'd0;

  always @(posedge clk) begin
    if (!burst_mode && rd_rx_valid && rd_rx_ready) begin
      if (rd_rx_last) begin
        link_done++;
      end
      void'(link_stream.pop_front());
    end
    if (link_stream.size() != 0 && ($urandom() % 100) < valid_percent) begin
      bench_valid <= 1'b1;
      bench_entry <= link_stream[0];
    end
    else begin
      bench_valid <= 1'b0;
    end
  end

  // RADIO RECEIVE FIFO MODEL
  // The 96 entries (async FIFO and core-side extension) are written at the radio
  // rate. Each side sees the other side's count through three flops, one more
  // than the RTL synchronizers, to cover a first flop that resolves late, and
  // the core's fill count has one register more.
  localparam int FIFO_DEPTH = 96;
  localparam int SYNC_STAGES = 3;
  localparam int FILL_STAGES = 4;

  logic       rd_clk = 1'b0;
  always #5 rd_clk = ~rd_clk;

  logic [9:0] burst_stream [$];         // one radio cycle each: {idle, last, data}
  logic [9:0] fifo_storage [$];         // {error, last, data}
  int         fifo_written = 0;
  int         fifo_read = 0;
  int         fifo_free = FIFO_DEPTH;
  int         fifo_peak = 0;
  int         fifo_overruns = 0;
  int         read_sync [SYNC_STAGES];
  int         write_sync [FILL_STAGES];
  bit         fifo_discarding = 1'b0;
  bit         fifo_error_pending = 1'b0;

  initial begin
    for (int i = 0; i < SYNC_STAGES; i++) begin
      read_sync[i] = 0;
    end
    for (int i = 0; i < FILL_STAGES; i++) begin
      write_sync[i] = 0;
    end
  end

  // An overrun ends the frame with an error entry and drops its remaining bytes,
  // as the port does.
  always @(posedge rd_clk) begin
    logic [9:0] entry;
    bit         write;
    write = 1'b0;
    if (burst_stream.size() != 0) begin
      entry = burst_stream.pop_front();
      if (!entry[9]) begin
        if (fifo_discarding) begin
          fifo_discarding = !entry[8];
        end
        else if (fifo_error_pending || fifo_free == 0) begin
          if (!fifo_error_pending) begin
            $display("ERROR radio receive FIFO overrun at %0t", $time);
            errors++;
            fifo_overruns++;
            fifo_error_pending = 1'b1;
          end
          fifo_discarding = !entry[8];
        end
        else begin
          fifo_storage.push_back({1'b0, entry[8:0]});
          write = 1'b1;
        end
      end
    end
    if (!write && fifo_error_pending && fifo_free != 0) begin
      fifo_storage.push_back(10'b11_0000_0000);
      fifo_error_pending = 1'b0;
      write = 1'b1;
    end
    if (write) begin
      fifo_written++;
    end
    if (fifo_storage.size() > fifo_peak) begin
      fifo_peak = fifo_storage.size();
    end
    fifo_free = FIFO_DEPTH - (fifo_written - read_sync[SYNC_STAGES - 1]);
    for (int i = SYNC_STAGES - 1; i > 0; i--) begin
      read_sync[i] = read_sync[i - 1];
    end
    read_sync[0] = fifo_read;
  end

  always @(posedge clk) begin
    if (burst_mode && rd_rx_valid && rd_rx_ready) begin
      if (rd_rx_last) begin
        link_done++;
      end
      void'(fifo_storage.pop_front());
      fifo_read++;
    end
    fifo_fill <= 8'(write_sync[FILL_STAGES - 1] - fifo_read);
    for (int i = FILL_STAGES - 1; i > 0; i--) begin
      write_sync[i] = write_sync[i - 1];
    end
    write_sync[0] = fifo_written;
    if (fifo_storage.size() != 0) begin
      fifo_head <= fifo_storage[0];
    end
  end

  assign fifo_valid = (fifo_fill != 8'd0);

  // SWITCH TRANSMIT FIFO MODEL
  // The 128 entries are written from sw_tx and sent at the switch port rate
  // under the port's gap and start rules. Each side sees the other side's count
  // through three flops, as in the radio model. Outside the cases that use it,
  // sw_tx_ready and sw_tx_free come from the bench.
  localparam int SWITCH_DEPTH = 128;
  localparam int SWITCH_GAP = 20;
  localparam int SWITCH_SHORT_GAP = 16;
  localparam int SWITCH_WATERMARK = 32;
  localparam int SWITCH_START_BYTES = 16;

  logic       sw_clk = 1'b0;
  initial begin
    #2;                                 // off the radio clock edges
    forever #5 sw_clk = ~sw_clk;
  end

  logic       bench_tx_ready = 1'b0;
  logic [7:0] bench_tx_free = 8'd128;
  bit         switch_model = 1'b0;
  logic [8:0] switch_storage [$];       // {last, data}
  int         switch_written = 0;
  int         switch_read = 0;
  int         switch_read_sync [SYNC_STAGES];
  int         switch_write_sync [SYNC_STAGES];
  logic [7:0] switch_free = 8'(SWITCH_DEPTH);
  int         switch_peak = 0;
  int         switch_underruns = 0;
  int         switch_idle = SWITCH_GAP; // idle cycles on the wire so far
  bit         switch_sending = 1'b0;
  bit         switch_dropping = 1'b0;

  assign sw_tx_ready = switch_model ? (switch_free != 8'd0) : bench_tx_ready;
  assign sw_tx_free = switch_model ? switch_free : bench_tx_free;

  always @(posedge clk) begin
    if (switch_model && sw_tx_valid && sw_tx_ready && sw_tx_side_ready) begin
      switch_storage.push_back({sw_tx_last, sw_tx_data});
      switch_written++;
    end
    if (switch_storage.size() > switch_peak) begin
      switch_peak = switch_storage.size();
    end
    switch_free <= 8'(SWITCH_DEPTH - (switch_written - switch_read_sync[SYNC_STAGES - 1]));
    for (int i = SYNC_STAGES - 1; i > 0; i--) begin
      switch_read_sync[i] = switch_read_sync[i - 1];
    end
    switch_read_sync[0] = switch_read;
  end

  function automatic bit switch_frame_ready(int waiting);
    if (waiting >= SWITCH_START_BYTES) begin
      return 1'b1;
    end
    for (int i = 0; i < waiting; i++) begin
      if (switch_storage[i][8]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An underrun cuts the frame on the wire and drops the rest of it, as the port does.
  always @(posedge sw_clk) begin
    int         waiting;
    logic [8:0] entry;
    bit         sent;
    waiting = switch_write_sync[SYNC_STAGES - 1] - switch_read;
    if (!switch_sending && !switch_dropping && waiting != 0 && switch_frame_ready(waiting)
        && switch_idle >= ((waiting > SWITCH_WATERMARK) ? SWITCH_SHORT_GAP : SWITCH_GAP)) begin
      switch_sending = 1'b1;
    end
    if (switch_sending && waiting == 0) begin
      $display("ERROR switch transmit FIFO underrun at %0t", $time);
      errors++;
      switch_underruns++;
      switch_sending = 1'b0;
      switch_dropping = 1'b1;
    end
    sent = 1'b0;
    if ((switch_sending || switch_dropping) && waiting != 0) begin
      entry = switch_storage.pop_front();
      switch_read++;
      sent = switch_sending;
      switch_sending = switch_sending && !entry[8];
      switch_dropping = switch_dropping && !entry[8];
    end
    switch_idle = sent ? 0 : switch_idle + 1;
    for (int i = SYNC_STAGES - 1; i > 0; i--) begin
      switch_write_sync[i] = switch_write_sync[i - 1];
    end
    switch_write_sync[0] = switch_written;
  end

  // Restored bytes are compared one by one against the expected stream.
  int delivered_in_frame = 0;
  logic cut_seen = 1'b0;

  always @(posedge clk) begin
    if (!sw_tx_side_ready && !cut_seen && delivered_in_frame != 0) begin
      while (expected_out.size() != 0 && !expected_out[0][8]) begin
        void'(expected_out.pop_front());
      end
      void'(expected_out.pop_front());
      delivered_in_frame = 0;
    end
    cut_seen <= !sw_tx_side_ready;
    if (!burst_mode && sw_tx_valid && sw_tx_ready && sw_tx_side_ready) begin
      delivered_in_frame = sw_tx_last ? 0 : delivered_in_frame + 1;
      if (expected_out.size() == 0) begin
        $display("ERROR unexpected sw_tx byte %02x last %0d at %0t", sw_tx_data, sw_tx_last, $time);
        errors++;
      end
      else begin
        if (expected_out[0] != {sw_tx_last, sw_tx_data}) begin
          $display("ERROR sw_tx byte %02x last %0d, expected %02x last %0d at %0t", sw_tx_data, sw_tx_last,
                   expected_out[0][7:0], expected_out[0][8], $time);
          errors++;
        end
        if (sw_tx_last) begin
          frames_checked++;
        end
        void'(expected_out.pop_front());
      end
    end
    bench_tx_ready <= ($urandom() % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (ack_out_valid && ack_out_ready) begin
      if (expected_ack_out.size() == 0) begin
        $display("ERROR unexpected ack_out nack %0d index %0d gen %0d check %04x", ack_out_nack, ack_out_index,
                 ack_out_gen, ack_out_check);
        errors++;
      end
      else begin
        if (expected_ack_out[0] != ack_word(ack_out_nack, ack_out_index, ack_out_gen, ack_out_check)) begin
          $display("ERROR ack_out %07x expected %07x", ack_word(ack_out_nack, ack_out_index, ack_out_gen,
                   ack_out_check), expected_ack_out[0]);
          errors++;
        end
        void'(expected_ack_out.pop_front());
      end
    end
    ack_out_ready <= ($urandom() % 100) < ack_out_percent;
  end

  // A received acknowledgment must not appear before the last byte of its link frame was taken.
  always @(posedge clk) begin
    if (ack_in_valid && ack_in_ready) begin
      if (expected_ack_in.size() == 0) begin
        $display("ERROR unexpected ack_in nack %0d index %0d gen %0d check %04x", ack_in_nack, ack_in_index,
                 ack_in_gen, ack_in_check);
        errors++;
      end
      else begin
        if (expected_ack_in[0] != ack_word(ack_in_nack, ack_in_index, ack_in_gen, ack_in_check)) begin
          $display("ERROR ack_in %07x expected %07x", ack_word(ack_in_nack, ack_in_index, ack_in_gen, ack_in_check),
                   expected_ack_in[0]);
          errors++;
        end
        if (link_done < expected_ack_in_frame[0]) begin
          $display("ERROR ack_in delivered before its link frame %0d ended", expected_ack_in_frame[0]);
          errors++;
        end
        void'(expected_ack_in.pop_front());
        void'(expected_ack_in_frame.pop_front());
      end
    end
    ack_in_ready <= ($urandom() % 100) < 60;
  end

  // Once idle has been reported under hold, no link frame may start until the hold drops.
  logic held_idle_seen = 1'b0;
  always @(posedge clk) begin
    if (held_idle_seen && ev_link_in) begin
      $display("ERROR link frame started after restorer_idle under rx_hold at %0t", $time);
      errors++;
    end
    held_idle_seen <= rx_hold && (held_idle_seen || restorer_idle);
  end

  always @(posedge clk) begin
    count_link_in += int'(ev_link_in);
    count_crc_error += int'(ev_crc_error);
    count_restored += int'(ev_restored);
    count_room_drop += int'(ev_room_drop);
    count_context_drop += int'(ev_context_drop);
    count_nack_sent += int'(ev_nack_sent);
  end

  // radio backlog behind the type byte the restorer took last
  int         type_fill = 0;
  logic [7:0] fill_before = '0;

  always @(posedge clk) begin
    if (ev_link_in) begin
      type_fill = int'(fill_before);
    end
    fill_before = rd_rx_fill;
  end

  // BURST MONITOR
  // Frames may be dropped in a burst, so each restored frame is matched against
  // the offered frames from the last match on. A partial frame matches none.
  byte_queue_t burst_expected [$];      // restored frame with FCS, one per link frame
  byte_queue_t burst_collected;
  int          burst_next = 0;
  int          burst_restored = 0;
  bit          burst_lost [$];          // one per offered frame, cleared as it is matched

  function automatic bit same_bytes(byte_queue_t left, byte_queue_t right);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[i]) begin
      if (left[i] != right[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int found;
    if (burst_mode && sw_tx_valid && sw_tx_ready && sw_tx_side_ready) begin
      burst_collected.push_back(sw_tx_data);
      if (sw_tx_last) begin
        found = -1;
        for (int j = burst_next; j < burst_expected.size() && found < 0; j++) begin
          if (same_bytes(burst_collected, burst_expected[j])) begin
            found = j;
          end
        end
        if (found < 0) begin
          $display("ERROR burst frame of %0d bytes is not a whole offered frame at %0t", burst_collected.size(),
                   $time);
          errors++;
        end
        else begin
          burst_next = found + 1;
          burst_restored++;
          burst_lost[found] = 1'b0;
        end
        burst_collected.delete();
      end
    end
  end

  // SCENARIOS
  logic [15:0] context_check;
  logic [3:0]  profiles [9];
  logic [2:0]  gens [9];
  byte_queue_t originals [9];
  logic [15:0] checks [9];
  byte_queue_t body;
  byte_queue_t original;

  task automatic queue_ack_in(input logic [27:0] ack);
    expected_ack_in.push_back(ack);
    expected_ack_in_frame.push_back(link_sequence);
  endtask

  // new frame of a learned flow: fresh dynamic fields, stored bytes from the flow's first frame
  task automatic build_variant(input int tags, input int l4, input byte_queue_t base, input int payload_length,
                               input int pad_to);
    int          ip_start;
    logic [31:0] sum;
    build_frame(tags, l4, payload_length, pad_to);
    for (int i = 0; i < header_bytes(tags, l4); i++) begin
      if (frame_classes[i] == CLASS_S) begin
        frame_bytes[i] = base[i];
      end
    end
    ip_start = 14 + 4 * tags;
    frame_bytes[ip_start + 10] = 8'h00;
    frame_bytes[ip_start + 11] = 8'h00;
    sum = 0;
    for (int i = 0; i < 20; i += 2) begin
      sum += 32'({frame_bytes[ip_start + i], frame_bytes[ip_start + i + 1]});
    end
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame_bytes[ip_start + 10] = ~sum[15:8];
    frame_bytes[ip_start + 11] = ~sum[7:0];
  endtask

  // setup frame of a new flow, restored as it is, and its acknowledgment to the builder
  task automatic learn_flow(input logic [3:0] profile, input logic [7:0] index, input logic [2:0] gen,
                            output byte_queue_t base, output logic [15:0] check);
    int tags;
    int l4;
    tags = int'(profile[3:2]);
    l4 = int'(profile[1:0]);
    build_frame(tags, l4, 30, 0);
    frame_context(profile, header_bytes(tags, l4), check);
    base = frame_bytes;
    send_link(8'h01, '0, 1, index, {profile, 1'b0, gen}, frame_bytes, 1'b0, 1'b0);
    expect_frame(base, 1'b0);
    expected_ack_out.push_back(ack_word(1'b0, index, gen, check));
  endtask

  // compressed body of the frame built last: carried header bytes, then the rest
  function automatic byte_queue_t compressed_body(int header_length);
    byte_queue_t result;
    foreach (frame_bytes[i]) begin
      if (i >= header_length || frame_classes[i] == CLASS_C) begin
        result.push_back(frame_bytes[i]);
      end
    end
    return result;
  endfunction

  // link frame with its CRC into the radio stream, one byte per radio cycle
  task automatic radio_link(input byte_queue_t link);
    logic [31:0] crc;
    crc = ~crc32_of(link);
    for (int i = 0; i < 4; i++) begin
      link.push_back(crc[8 * i +: 8]);
    end
    foreach (link[i]) begin
      burst_stream.push_back({1'b0, i == link.size() - 1, link[i]});
    end
    link_sequence++;
  endtask

  // compressed link frame of the frame built last into the radio stream, then the gap
  task automatic send_burst_link(input logic [7:0] index, input logic [7:0] profile_byte, input int header_length,
                                 input int gap);
    radio_link(link_bytes(8'h02, '0, 2, index, profile_byte, compressed_body(header_length)));
    repeat (gap) burst_stream.push_back(10'b10_0000_0000);
    expect_burst_frame();
  endtask

  // frame built last, with its FCS, as the next frame a burst may restore
  task automatic expect_burst_frame();
    byte_queue_t restored;
    logic [31:0] crc;
    restored = frame_bytes;
    crc = ~crc32_of(frame_bytes);
    for (int i = 0; i < 4; i++) begin
      restored.push_back(crc[8 * i +: 8]);
    end
    burst_expected.push_back(restored);
    burst_lost.push_back(1'b1);
  endtask

  // BURST BOOKKEEPING
  int burst_start_link_in;
  int burst_start_room_drop;
  int burst_start_crc_error;
  int burst_start_restored;

  task automatic start_burst();
    burst_expected.delete();
    burst_lost.delete();
    burst_next = 0;
    burst_restored = 0;
    fifo_peak = 0;
    fifo_overruns = 0;
    switch_peak = 0;
    switch_underruns = 0;
    burst_start_link_in = count_link_in;
    burst_start_room_drop = count_room_drop;
    burst_start_crc_error = count_crc_error;
    burst_start_restored = count_restored;
    burst_mode = 1'b1;
  endtask

  // waits for the radio stream to drain, then checks whole frames and drop counts
  task automatic finish_burst(input string name, input bit lossless);
    int    offered;
    int    dropped;
    string lost;
    offered = burst_expected.size();
    wait_quiet();

    dropped = count_room_drop - burst_start_room_drop;
    $display("%0s: %0d restored, %0d room drops, FIFO peak %0d of %0d, %0d overruns", name, burst_restored,
             dropped, fifo_peak, FIFO_DEPTH, fifo_overruns);
    if (switch_model) begin
      $display("%0s: switch FIFO peak %0d of %0d, %0d underruns", name, switch_peak, SWITCH_DEPTH,
               switch_underruns);
    end
    if (count_link_in - burst_start_link_in != offered || burst_restored + dropped != offered
        || count_restored - burst_start_restored != burst_restored) begin
      $display("ERROR %0s: %0d link frames, %0d restored, %0d room drops, %0d restore events", name,
               count_link_in - burst_start_link_in, burst_restored, dropped, count_restored - burst_start_restored);
      errors++;
    end
    if (count_crc_error != burst_start_crc_error) begin
      $display("ERROR %0s: %0d CRC errors", name, count_crc_error - burst_start_crc_error);
      errors++;
    end
    if (burst_restored == 0) begin
      $display("ERROR %0s: no frame restored", name);
      errors++;
    end
    if (lossless && dropped != 0) begin
      lost = "";
      foreach (burst_lost[i]) begin
        if (burst_lost[i]) begin
          lost = {lost, $sformatf(" %0d", i + 1)};
        end
      end
      $display("ERROR %0s: %0d frames dropped, link frames%0s", name, dropped, lost);
      errors++;
    end
    want_link_in += count_link_in - burst_start_link_in;
    want_room_drop += dropped;
    want_restored += burst_restored;
    want_crc_error += count_crc_error - burst_start_crc_error;
    burst_mode = 1'b0;
  endtask

  // 32 compressed frames at the radio rate, checked for overrun, whole frames and drop counts.
  // In pairs, every second frame follows at 8 idle cycles and the next pair starts 168 radio
  // cycles after this one, which the restorer must carry without a drop.
  task automatic run_burst(input string name, input int profile_choice, input int payload_limit,
                           input bit short_frames, input bit pairs = 1'b0);
    int pair_start;
    int p;
    int tags;
    int l4;
    int header_length;
    int payload_length;
    start_burst();

    for (int i = 0; i < 32; i++) begin
      p = (profile_choice < 0) ? int'($urandom() % 9) : profile_choice;
      tags = int'(profiles[p][3:2]);
      l4 = int'(profiles[p][1:0]);
      header_length = header_bytes(tags, l4);
      if (short_frames) begin
        payload_length = 60 - header_length;
      end
      else begin
        payload_length = int'($urandom() % (payload_limit + 1));
      end
      build_variant(tags, l4, originals[p], payload_length, 60);
      if (pairs && i % 2 == 0) begin
        pair_start = burst_stream.size();
      end
      send_burst_link(8'(17 * p + 3), {profiles[p], 1'b0, gens[p]}, header_length, 8);
      if (pairs && i % 2 == 1) begin
        repeat (168 - (burst_stream.size() - pair_start)) burst_stream.push_back(10'b10_0000_0000);
      end
    end
    finish_burst({name, " burst"}, pairs);
  endtask

  // DELIVERY RULE
  // Each link frame of the radio stream, before it is sent, against the minimum
  // gap of 8 idle cycles and the limit of 60 cycles ahead of the pace.
  task automatic check_pace(input string name);
    int    start;
    int    frame;
    int    pace;
    int    previous_end;
    int    previous_length;
    int    most_ahead;
    int    at_limit;
    int    at_gap;
    string layout;
    start = -1;
    frame = 0;
    most_ahead = 0;
    at_limit = 0;
    at_gap = 0;
    layout = "";
    foreach (burst_stream[i]) begin
      if (!burst_stream[i][9] && start < 0) begin
        start = i;
      end
      if (!burst_stream[i][9] && burst_stream[i][8]) begin
        if (frame == 0) begin
          pace = start;
        end
        else begin
          pace = (start > pace + previous_length + 20) ? start : pace + previous_length + 20;
          if (start < previous_end + 8 || start < pace - 60) begin
            $display("ERROR %0s: link frame %0d at radio cycle %0d breaks the delivery rule (pace %0d)", name,
                     frame, start, pace);
            errors++;
          end
          most_ahead = (pace - start > most_ahead) ? pace - start : most_ahead;
          at_limit += int'(pace - start == 60);
          at_gap += int'(start == previous_end + 8);
        end
        layout = {layout, $sformatf(" %0d:%0d", start, i + 1 - start)};
        previous_end = i + 1;
        previous_length = burst_expected[frame].size();
        start = -1;
        frame++;
      end
    end
    $display("%0s: %0d link frames, %0d at the minimum gap, %0d at 60 cycles ahead, at most %0d ahead", name,
             frame, at_gap, at_limit, most_ahead);
    $display("%0s: radio cycle:link bytes%0s", name, layout);
  endtask

  // four learned flows of one profile, one frame each at the given radio cycles
  task automatic run_pace_case(input string name, input logic [3:0] profile, input logic [7:0] first_index,
                               input int lengths [4], input int starts [4]);
    byte_queue_t bases [4];
    logic [15:0] check;
    int          tags;
    int          l4;
    int          header_length;
    tags = int'(profile[3:2]);
    l4 = int'(profile[1:0]);
    header_length = header_bytes(tags, l4);
    for (int i = 0; i < 4; i++) begin
      learn_flow(profile, first_index + 8'(i), 3'd6, bases[i], check);
    end
    wait_quiet();

    start_burst();
    switch_model = 1'b1;
    for (int i = 0; i < 4; i++) begin
      build_variant(tags, l4, bases[i], lengths[i] - 4 - header_length, 0);
      repeat (starts[i] - burst_stream.size()) burst_stream.push_back(10'b10_0000_0000);
      send_burst_link(first_index + 8'(i), {profile, 1'b0, 3'd6}, header_length, 0);
    end
    check_pace(name);
    finish_burst(name, 1'b1);
    switch_model = 1'b0;
  endtask

  // The stream's lengths, flows and waits come from their own generator, so that the
  // schedule does not depend on how many cycles the steps before it took.
  int unsigned stream_state = 32'h2545F491;

  function automatic int stream_draw(int unsigned range);
    stream_state ^= stream_state << 13;
    stream_state ^= stream_state >> 17;
    stream_state ^= stream_state << 5;
    return int'(stream_state % range);
  endfunction

  // Random frames of 64 to 1518 bytes, raw or of a learned flow. Each link frame is
  // placed at the earliest radio cycle the delivery rule allows, or a third of them on
  // or behind the pace, so that the next one falls at the minimum gap.
  task automatic run_pace_stream(input string name, input int count);
    int due;
    int previous_end;
    int earliest;
    int start;
    int length;
    int p;
    int tags;
    int l4;
    int header_length;
    start_burst();
    switch_model = 1'b1;
    due = 0;
    previous_end = 0;

    for (int k = 0; k < count; k++) begin
      case (stream_draw(3))
        0: length = 64;
        1: length = 65 + stream_draw(236);
        default: length = 301 + stream_draw(1218);
      endcase

      earliest = (k == 0) ? 0 : ((previous_end + 8 > due - 60) ? previous_end + 8 : due - 60);
      start = earliest;
      if (k != 0 && stream_draw(3) == 0) begin
        start = due + stream_draw(40);
        start = (start > earliest) ? start : earliest;
      end
      repeat (start - burst_stream.size()) burst_stream.push_back(10'b10_0000_0000);

      p = stream_draw(10);
      if (p == 9) begin
        build_raw_frame(length - 4);
        radio_link(link_bytes(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes));
        expect_burst_frame();
      end
      else begin
        tags = int'(profiles[p][3:2]);
        l4 = int'(profiles[p][1:0]);
        header_length = header_bytes(tags, l4);
        build_variant(tags, l4, originals[p], (length - 4 > header_length) ? length - 4 - header_length : 0,
                      length - 4);
        send_burst_link(8'(17 * p + 3), {profiles[p], 1'b0, gens[p]}, header_length, 0);
      end
      previous_end = burst_stream.size();
      due = ((start > due) ? start : due) + frame_bytes.size() + 4 + 20;
    end
    check_pace(name);
    finish_burst(name, 1'b1);
    switch_model = 1'b0;
  endtask

  initial begin
    int tags;
    int l4;
    int header_length;
    logic [7:0] index;
    logic [27:0] piggy;
    int waiting_bytes;
    int start_link_in;
    int start_room_drop;
    int start_restored;

    // reset and clearing sweep
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    @(posedge clk);
    if (rst_clear_done) begin
      $display("ERROR rst_clear_done high during the sweep");
      errors++;
    end
    repeat (300) @(posedge clk);
    if (!rst_clear_done) begin
      $display("ERROR rst_clear_done low after 300 cycles");
      errors++;
    end

    // raw frame
    build_raw_frame(64);
    original = frame_bytes;
    send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    wait_quiet();
    $display("raw frame done");

    // setup then compressed for all nine profiles
    profiles = '{4'h1, 4'h2, 4'h3, 4'h5, 4'h6, 4'h7, 4'h9, 4'hA, 4'hB};
    for (int p = 0; p < 9; p++) begin
      tags = int'(profiles[p][3:2]);
      l4 = int'(profiles[p][1:0]);
      header_length = header_bytes(tags, l4);
      index = 8'(17 * p + 3);
      gens[p] = 3'(p + 1);

      learn_flow(profiles[p], index, gens[p], original, checks[p]);
      originals[p] = original;

      // same flow, new dynamic fields, with an acknowledgment riding along
      for (int variant = 0; variant < 3; variant++) begin
        build_variant(tags, l4, original, (variant == 2) ? 0 : 10 + 97 * variant, (variant == 2) ? 60 : 0);
        body = compressed_body(header_length);
        piggy = ack_word(variant == 1, 8'(p * 5 + variant), 3'(variant), 16'($urandom()));
        send_link((variant == 0) ? 8'h02 : 8'h06, piggy, 2, index, {profiles[p], 1'b0, gens[p]}, body, 1'b0, 1'b0);
        if (variant != 0) begin
          queue_ack_in(piggy);
        end
        expect_frame(frame_bytes, 1'b0);
      end
      wait_quiet();
      $display("profile %0h done", profiles[p]);
    end

    // random mix of raw, setup and compressed frames back to back, some with bad CRCs
    for (int n = 0; n < 150; n++) begin
      int p;
      int choice;
      bit corrupt;
      logic [7:0] type_byte;
      p = int'($urandom() % 9);
      tags = int'(profiles[p][3:2]);
      l4 = int'(profiles[p][1:0]);
      header_length = header_bytes(tags, l4);
      index = 8'(17 * p + 3);
      choice = int'($urandom() % 4);
      corrupt = ($urandom() % 10) == 0;
      piggy = ack_word(1'($urandom()), random_byte(), 3'($urandom()), 16'($urandom()));
      type_byte = {5'd0, 1'($urandom()), 2'd0};
      if (choice == 0) begin
        build_raw_frame(20 + int'($urandom() % 180));
        send_link(type_byte, piggy, 0, 8'd0, 8'd0, frame_bytes, corrupt, 1'b0);
        expect_frame(frame_bytes, corrupt);
      end
      else if (choice == 1) begin
        build_variant(tags, l4, originals[p], int'($urandom() % 120), 0);
        type_byte[1:0] = 2'd1;
        send_link(type_byte, piggy, 1, index, {profiles[p], 1'b0, gens[p]}, frame_bytes, corrupt, 1'b0);
        expect_frame(frame_bytes, corrupt);
        if (!corrupt) begin
          expected_ack_out.push_back(ack_word(1'b0, index, gens[p], checks[p]));
        end
      end
      else begin
        build_variant(tags, l4, originals[p], int'($urandom() % 120), ($urandom() % 2 == 0) ? 60 : 0);
        type_byte[1:0] = 2'd2;
        send_link(type_byte, piggy, 2, index, {profiles[p], 1'b0, gens[p]}, compressed_body(header_length), corrupt,
                  1'b0);
        expect_frame(frame_bytes, corrupt);
      end
      if (corrupt) begin
        want_crc_error++;
      end
      else if (type_byte[2]) begin
        queue_ack_in(piggy);
      end
    end
    wait_quiet();
    $display("random mix done");

    // bad link CRC on a setup frame with an acknowledgment
    build_frame(0, 1, 20, 0);
    original = frame_bytes;
    piggy = ack_word(1'b0, 8'd200, 3'd5, 16'h1234);
    send_link(8'h05, piggy, 1, 8'd250, {4'h1, 1'b0, 3'd2}, frame_bytes, 1'b1, 1'b0);
    expect_frame(original, 1'b1);
    want_crc_error++;
    wait_quiet();
    // nothing stored, so a compressed frame for that slot is dropped with a nack
    build_frame(0, 1, 20, 0);
    send_link(8'h02, '0, 2, 8'd250, {4'h1, 1'b0, 3'd2}, compressed_body(42), 1'b0, 1'b0);
    expected_ack_out.push_back(ack_word(1'b1, 8'd250, 3'd2, 16'h0000));
    want_context_drop++;
    want_nack_sent++;
    wait_quiet();
    $display("bad setup CRC done");

    // wrong generation on a learned slot
    build_frame(0, 1, 20, 0);
    send_link(8'h02, '0, 2, 8'd3, {4'h1, 1'b0, 3'd6}, compressed_body(42), 1'b0, 1'b0);
    expected_ack_out.push_back(ack_word(1'b1, 8'd3, 3'd6, 16'h0000));
    want_context_drop++;
    want_nack_sent++;
    // wrong profile on a learned slot
    build_frame(0, 2, 20, 0);
    send_link(8'h02, '0, 2, 8'd3, {4'h2, 1'b0, 3'd1}, compressed_body(54), 1'b0, 1'b0);
    expected_ack_out.push_back(ack_word(1'b1, 8'd3, 3'd1, 16'h0000));
    want_context_drop++;
    want_nack_sent++;
    wait_quiet();
    $display("context drops done");

    // admission: below 80 free entries the link frame waits at its type byte, then goes whole at 80
    bench_tx_free <= 8'd79;
    build_raw_frame(70);
    original = frame_bytes;
    piggy = ack_word(1'b0, 8'd9, 3'd3, 16'hBEEF);
    send_link(8'h04, piggy, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    queue_ack_in(piggy);
    expect_frame(original, 1'b0);
    waiting_bytes = link_stream.size();
    start_link_in = count_link_in;
    start_room_drop = count_room_drop;
    repeat (300) @(posedge clk);
    $display("admission at 79 free: %0d link bytes taken, %0d link frames started, %0d room drops",
             waiting_bytes - link_stream.size(), count_link_in - start_link_in, count_room_drop - start_room_drop);
    if (waiting_bytes - link_stream.size() > 2 || count_link_in != start_link_in
        || count_room_drop != start_room_drop) begin
      $display("ERROR link frame not held at its type byte");
      errors++;
    end
    // A refused frame leaves the expected stream, so that the later steps still line up.
    if (count_room_drop != start_room_drop) begin
      expected_out.delete();
      want_restored--;
      want_room_drop++;
    end
    bench_tx_free <= 8'd80;
    wait_quiet();
    bench_tx_free <= 8'd128;

    // switch port in reset, so the free count reads 0: refused whole, acknowledgment still taken
    sw_tx_side_ready <= 1'b0;
    bench_tx_free <= 8'd0;
    build_raw_frame(70);
    piggy = ack_word(1'b0, 8'd10, 3'd4, 16'hCAFE);
    send_link(8'h04, piggy, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    queue_ack_in(piggy);
    want_room_drop++;
    wait_quiet();
    sw_tx_side_ready <= 1'b1;

    // radio backlog over 36 at 79 free: refused whole, whether the backlog builds while
    // the frame waits at its type byte or is already there when the hold drops
    bench_tx_free <= 8'd79;
    start_burst();
    for (int backlog_first = 0; backlog_first < 2; backlog_first++) begin
      start_room_drop = count_room_drop;
      start_restored = count_restored;
      rx_hold <= backlog_first[0];
      @(posedge clk);
      build_raw_frame(70);
      piggy = ack_word(1'b1, 8'(11 + backlog_first), 3'd5, 16'hF00D);
      radio_link(link_bytes(8'h04, piggy, 0, 8'd0, 8'd0, frame_bytes));
      queue_ack_in(piggy);
      want_link_in++;
      want_room_drop++;
      while (burst_stream.size() != 0) begin
        @(posedge clk);
      end
      repeat (20) @(posedge clk);
      rx_hold <= 1'b0;
      wait_quiet();
      $display("admission at 79 free, %0s: %0d room drops, %0d restored, taken with %0d bytes behind",
               backlog_first ? "backlog first" : "held first", count_room_drop - start_room_drop,
               count_restored - start_restored, type_fill);
      if (count_room_drop != start_room_drop + 1 || count_restored != start_restored || type_fill <= 36) begin
        $display("ERROR link frame not refused whole for its radio backlog");
        errors++;
      end
    end
    burst_mode = 1'b0;
    bench_tx_free <= 8'd128;
    $display("admission done");

    // acknowledgment-only frames, good and bad
    body.delete();
    piggy = ack_word(1'b1, 8'd77, 3'd7, 16'h0000);
    send_link(8'h07, piggy, 3, 8'd0, 8'd0, body, 1'b0, 1'b0);
    queue_ack_in(piggy);
    piggy = ack_word(1'b0, 8'd78, 3'd1, 16'h5555);
    send_link(8'h07, piggy, 3, 8'd0, 8'd0, body, 1'b1, 1'b0);
    want_crc_error++;
    wait_quiet();
    $display("ack-only done");

    // reserved type bits, dropped and counted as CRC errors
    build_raw_frame(64);
    send_link(8'h40, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    want_crc_error++;
    piggy = ack_word(1'b0, 8'd79, 3'd1, 16'h6666);
    send_link(8'h0C, piggy, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    want_crc_error++;
    wait_quiet();
    $display("reserved bits done");

    // receive error flag on a raw frame
    build_raw_frame(64);
    original = frame_bytes;
    send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b1);
    expect_frame(original, 1'b1);
    want_crc_error++;
    wait_quiet();
    $display("receive error done");

    // setup with an invalid profile is restored raw and stores nothing
    build_frame(0, 1, 20, 0);
    original = frame_bytes;
    send_link(8'h01, '0, 1, 8'd120, {4'h4, 1'b0, 3'd1}, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    build_frame(0, 1, 20, 0);
    send_link(8'h02, '0, 2, 8'd120, {4'h4, 1'b0, 3'd1}, compressed_body(42), 1'b0, 1'b0);
    expected_ack_out.push_back(ack_word(1'b1, 8'd120, 3'd1, 16'h0000));
    want_context_drop++;
    want_nack_sent++;
    wait_quiet();
    $display("invalid profile done");

    // bad CRC on a compressed frame of a live context
    build_frame(1, 3, 40, 0);
    frame_context(4'h7, header_bytes(1, 3), context_check);
    original = frame_bytes;
    send_link(8'h01, '0, 1, 8'd60, {4'h7, 1'b0, 3'd4}, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    expected_ack_out.push_back(ack_word(1'b0, 8'd60, 3'd4, context_check));
    send_link(8'h02, '0, 2, 8'd60, {4'h7, 1'b0, 3'd4}, compressed_body(header_bytes(1, 3)), 1'b1, 1'b0);
    expect_frame(original, 1'b1);
    want_crc_error++;
    wait_quiet();
    $display("bad compressed CRC done");

    // back-to-back bursts, each 64-byte frame must fit the 112-cycle frame slot
    valid_percent = 100;
    ready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      send_link(8'h02, '0, 2, 8'd60, {4'h7, 1'b0, 3'd4}, compressed_body(header_bytes(1, 3)), 1'b0, 1'b0);
      expect_frame(original, 1'b0);
    end
    wait_quiet();

    build_frame(0, 1, 18, 0);
    frame_context(4'h1, 42, context_check);
    original = frame_bytes;
    send_link(8'h01, '0, 1, 8'd61, {4'h1, 1'b0, 3'd3}, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    expected_ack_out.push_back(ack_word(1'b0, 8'd61, 3'd3, context_check));
    wait_quiet();
    for (int kind = 0; kind < 2; kind++) begin
      int start_frames;
      time start_time;
      start_frames = frames_checked;
      for (int i = 0; i < 16; i++) begin
        if (kind == 0) begin
          send_link(8'h00, '0, 0, 8'd0, 8'd0, original, 1'b0, 1'b0);
        end
        else begin
          send_link(8'h02, '0, 2, 8'd61, {4'h1, 1'b0, 3'd3}, compressed_body(42), 1'b0, 1'b0);
        end
        expect_frame(original, 1'b0);
      end
      // measured between the ends of the first and the last restored frame
      while (frames_checked == start_frames) begin
        @(posedge clk);
      end
      start_time = $time;
      while (frames_checked != start_frames + 16) begin
        @(posedge clk);
      end
      $display("%0s 64-byte frames: %0d core cycles each", (kind == 0) ? "raw" : "compressed",
               int'(($time - start_time) / 7.5ns) / 15);
      if (($time - start_time) / 7.5ns > 15 * 112) begin
        $display("ERROR restorer slower than one 64-byte frame per 112 core cycles");
        errors++;
      end
    end
    wait_quiet();
    valid_percent = 85;
    ready_percent = 80;
    $display("burst done");

    // radio bursts with 8 idle cycles between link frames
    ready_percent = 100;
    run_burst("64-byte one-tag UDP", 3, 0, 1'b1);
    run_burst("two-tag GTP-U", 8, 300, 1'b0);
    run_burst("mixed", -1, 120, 1'b0);
    run_burst("64-byte two-tag GTP-U", 8, 0, 1'b1);
    for (int p = 0; p < 9; p++) begin
      run_burst($sformatf("profile %0d", p), p, 0, 1'b1, 1'b1);
    end
    ready_percent = 80;
    $display("radio burst done");

    // link frames on the delivery rule, through the switch transmit FIFO model
    run_pace_case("two-tag GTP-U pace", 4'hB, 8'd200, '{64, 64, 200, 81}, '{0, 25, 109, 329});
    run_pace_case("one-tag GTP-U pace", 4'h7, 8'd204, '{64, 64, 200, 318}, '{0, 27, 111, 331});
    run_pace_stream("random pace", 100);
    $display("switch pace done");

    // receive hold: no new frame is accepted until it drops
    rx_hold <= 1'b1;
    @(posedge clk);
    build_raw_frame(64);
    original = frame_bytes;
    send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    repeat (200) @(posedge clk);
    if (link_done != link_sequence - 1) begin
      $display("ERROR frame accepted while rx_hold was asserted");
      errors++;
    end
    rx_hold <= 1'b0;
    wait_quiet();

    // hold raised around a frame start, idle must only be reported with no frame open
    for (int delay = 0; delay < 4; delay++) begin
      build_raw_frame(64);
      original = frame_bytes;
      send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
      expect_frame(original, 1'b0);
      // the type byte reaches the restorer's head register at this handshake
      @(posedge clk);
      while (!(rd_rx_valid && rd_rx_ready)) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge clk);
      rx_hold <= 1'b1;
      @(posedge clk);
      while (!restorer_idle) begin
        @(posedge clk);
      end
      repeat (30) @(posedge clk);
      rx_hold <= 1'b0;
      wait_quiet();
    end
    $display("receive hold done");

    // switch port reset in the middle of a restored frame
    ready_percent = 100;
    build_raw_frame(400);
    send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    expect_frame(frame_bytes, 1'b0);
    while (delivered_in_frame < 100) begin
      @(posedge clk);
    end
    sw_tx_side_ready <= 1'b0;
    repeat (6) @(posedge clk);
    sw_tx_side_ready <= 1'b1;
    build_raw_frame(64);
    original = frame_bytes;
    send_link(8'h00, '0, 0, 8'd0, 8'd0, frame_bytes, 1'b0, 1'b0);
    expect_frame(original, 1'b0);
    wait_quiet();
    ready_percent = 80;
    $display("switch port cut done");

    // flush of queued acknowledgments
    ack_out_percent = 0;
    for (int i = 0; i < 2; i++) begin
      build_frame(0, 2, 20, 0);
      original = frame_bytes;
      send_link(8'h01, '0, 1, 8'(90 + i), {4'h2, 1'b0, 3'd1}, frame_bytes, 1'b0, 1'b0);
      expect_frame(original, 1'b0);
    end
    while (link_stream.size() != 0 || !restorer_idle || expected_out.size() != 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (ack_queues_empty || !ack_out_valid) begin
      $display("ERROR acknowledgments not queued before the flush");
      errors++;
    end
    ack_flush <= 1'b1;
    @(posedge clk);
    ack_flush <= 1'b0;
    @(posedge clk);
    if (!ack_queues_empty || ack_out_valid) begin
      $display("ERROR acknowledgment queues not empty after the flush");
      errors++;
    end
    ack_out_percent = 70;
    wait_quiet();
    $display("ack flush done");

    // clearing sweep on request
    rst_clear_start <= 1'b1;
    @(posedge clk);
    rst_clear_start <= 1'b0;
    @(posedge clk);
    if (rst_clear_done) begin
      $display("ERROR rst_clear_done high after a sweep request");
      errors++;
    end
    repeat (260) @(posedge clk);
    if (!rst_clear_done) begin
      $display("ERROR sweep did not finish");
      errors++;
    end
    send_link(8'h02, '0, 2, 8'd60, {4'h7, 1'b0, 3'd4}, compressed_body(header_bytes(1, 3)), 1'b0, 1'b0);
    expected_ack_out.push_back(ack_word(1'b1, 8'd60, 3'd4, 16'h0000));
    want_context_drop++;
    want_nack_sent++;
    wait_quiet();
    $display("sweep done");

    // FINAL CHECKS
    if (expected_out.size() != 0 || expected_ack_out.size() != 0 || expected_ack_in.size() != 0) begin
      $display("ERROR left over: %0d bytes, %0d ack_out, %0d ack_in", expected_out.size(), expected_ack_out.size(),
               expected_ack_in.size());
      errors++;
    end
    if (count_link_in != want_link_in || count_crc_error != want_crc_error || count_restored != want_restored
        || count_room_drop != want_room_drop || count_context_drop != want_context_drop
        || count_nack_sent != want_nack_sent) begin
      $display("ERROR events link_in %0d/%0d crc_error %0d/%0d restored %0d/%0d room_drop %0d/%0d context_drop %0d/%0d nack_sent %0d/%0d",
               count_link_in, want_link_in, count_crc_error, want_crc_error, count_restored, want_restored,
               count_room_drop, want_room_drop, count_context_drop, want_context_drop, count_nack_sent,
               want_nack_sent);
      errors++;
    end
    $display("frames checked %0d, link frames %0d", frames_checked, link_sequence);
    if (errors == 0) begin
      $display("PASS hce_restorer_tb");
    end
    else begin
      $display("FAIL hce_restorer_tb with %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL hce_restorer_tb timeout");
    $finish;
  end

endmodule
