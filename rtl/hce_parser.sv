// Header parser of the compressor: classifies switch frames and requests one lookup each.
module hce_parser
  import hce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // SWITCH RECEIVE FIFO
  input  logic                          sw_rx_valid,
  input  logic [7:0]                    sw_rx_data,
  input  logic                          sw_rx_last,
  input  logic                          sw_rx_error,
  output logic                          sw_rx_ready,

  // FRAME BUFFER
  output logic                          fb_write_valid,
  output logic [10:0]                   fb_write_data,   // {fcs_bad, last, carry, byte}
  input  logic [FRAME_BUFFER_DEPTH_LOG2:0] fb_free,

  // LOOKUP REQUEST
  output logic                          lk_req_valid,
  output logic [3:0]                    lk_req_profile,
  output logic [TEMPLATE_BITS-1:0]      lk_req_template,
  output logic [31:0]                   lk_req_signature,
  output logic [15:0]                   lk_req_check,
  input  logic                          lk_req_ready,
  output logic                          lk_req_window,   // a request may come before the frame's next one
  input  logic                          lk_res_taken,    // builder takes one lookup result

  // CONTROL AND STATUS
  input  logic                          rx_hold,
  output logic                          parser_idle,
  output logic                          sw_frame_active,
  output logic                          ev_frame_in,
  output logic                          ev_fcs_error
);

  // SIGNATURE CORRECTION
  // The template stream is hashed as if the profile byte were zero, because the profile is only
  // final late in the header. The CRC is affine, so the true value differs by a constant that
  // depends only on the profile: the profile byte's own effect shifted through 32 template bytes.
  function automatic logic [31:0] crc32_zero_run(logic [31:0] state, int count);
    logic [31:0] next;
    next = state;
    for (int index = 0; index < count; index++) begin
      next = crc32_byte(next, 8'h00);
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_zero_run(logic [15:0] state, int count);
    logic [15:0] next;
    next = state;
    for (int index = 0; index < count; index++) begin
      next = crc16_byte(next, 8'h00);
    end
    return next;
  endfunction

  localparam logic [31:0] CRC32_START = crc32_byte(CRC32_INIT, 8'h00);
  localparam logic [15:0] CRC16_START = crc16_byte(CRC16_INIT, 8'h00);
  localparam logic [31:0] CRC32_DELTA0 = crc32_zero_run(crc32_byte(32'd0, 8'h01), TEMPLATE_BYTES);
  localparam logic [31:0] CRC32_DELTA1 = crc32_zero_run(crc32_byte(32'd0, 8'h02), TEMPLATE_BYTES);
  localparam logic [31:0] CRC32_DELTA2 = crc32_zero_run(crc32_byte(32'd0, 8'h04), TEMPLATE_BYTES);
  localparam logic [31:0] CRC32_DELTA3 = crc32_zero_run(crc32_byte(32'd0, 8'h08), TEMPLATE_BYTES);
  localparam logic [15:0] CRC16_DELTA0 = crc16_zero_run(crc16_byte(16'd0, 8'h01), TEMPLATE_BYTES);
  localparam logic [15:0] CRC16_DELTA1 = crc16_zero_run(crc16_byte(16'd0, 8'h02), TEMPLATE_BYTES);
  localparam logic [15:0] CRC16_DELTA2 = crc16_zero_run(crc16_byte(16'd0, 8'h04), TEMPLATE_BYTES);
  localparam logic [15:0] CRC16_DELTA3 = crc16_zero_run(crc16_byte(16'd0, 8'h08), TEMPLATE_BYTES);

  // TEMPLATE PADDING
  localparam int PAD_SLOT_FIRST = 28;            // fewest stored bytes of any profile
  localparam int PAD_LAST = TEMPLATE_BYTES - 2;  // the ahead CRCs hold the last two pad bytes
  localparam logic [31:0] AHEAD32_START = crc32_zero_run(CRC32_START, 2);
  localparam logic [15:0] AHEAD16_START = crc16_zero_run(CRC16_START, 2);

  // FRAME CONTROL
  logic        frame_start;
  logic        frame_reset;                   // one cycle after frame_start
  logic        in_frame;                      // between first and last byte at the input
  logic        frame_active;                  // first byte accepted, frame not yet finished
  logic        request_sent;
  logic        last_seen;
  logic [3:0]  outstanding;                   // requests whose result the builder has not taken

  // INPUT STAGE
  logic        in_valid;
  logic [7:0]  in_byte;
  logic [7:0]  in_previous;
  logic        in_last;
  logic        in_error;
  logic        in_first;
  logic [6:0]  in_offset;                     // saturates at 127, past every header
  logic [6:0]  next_offset;

  // PROFILE STATE
  logic [1:0]  tags;
  logic [1:0]  l4;
  logic        profile_final;
  logic [3:0]  profile;
  logic [6:0]  ip_start;
  logic [6:0]  l4_start;
  logic [6:0]  ip_rel;
  logic [6:0]  l4_rel;
  logic        in_ip;
  logic        in_l4;
  logic        decode_raw;
  logic [15:0] in_word;

  // DECODE STAGE
  logic        dec_valid;
  logic [7:0]  dec_byte;
  logic        dec_last;
  logic        dec_error;
  logic        dec_fcs_good;
  logic [1:0]  dec_class;
  logic [7:0]  dec_implied;
  logic        dec_check_implied;
  logic        dec_in_ip;
  logic        dec_in_l4;
  logic [4:0]  dec_ip_rel;
  logic [4:0]  dec_l4_rel;
  logic        dec_header_last;
  logic        dec_raw;
  logic        dec_port_first;
  logic        dec_port_second;
  logic [31:0] fcs_crc;
  logic [31:0] fcs_next;

  // CHECK STAGE
  logic        raw;
  logic        raw_next;
  logic        header_done;
  logic        header_done_next;
  logic [1:0]  header_tail;                   // bytes after the last header byte, saturates at 3
  logic        header_short;                  // the FCS overlaps the header of a compressible frame
  logic [15:0] total_length;
  logic [15:0] udp_length_expected;
  logic [15:0] gtpu_length_expected;
  logic        length_short_udp;
  logic        length_short_tcp;
  logic        length_short_gtpu;
  logic        length_short;
  logic [7:0]  field_high;
  logic [11:0] checksum_high;
  logic [11:0] checksum_low;
  logic [19:0] checksum_wide;
  logic [16:0] checksum_folded;
  logic [15:0] checksum_final;
  logic [3:0]  checksum_step;
  logic        checksum_done;                 // folded sum valid until the next frame
  logic        checksum_good;

  // TEMPLATE STREAM
  logic [7:0]  port_held;
  logic        deferred_valid;
  logic [7:0]  deferred_byte;
  logic        append_valid;
  logic [7:0]  append_byte;
  logic [5:0]  stream_count;
  logic [5:0]  stream_count_next;
  logic [31:0] stream_crc32;
  logic [15:0] stream_crc16;
  logic [31:0] stream_crc32_next;
  logic [15:0] stream_crc16_next;
  logic [31:0] ahead_crc32;                   // stream CRC followed by two zero bytes
  logic [15:0] ahead_crc16;
  logic [31:0] ahead_crc32_next;
  logic [15:0] ahead_crc16_next;
  logic        template_full;                 // profile stores all 32 template bytes
  logic [31:0] request_crc32;
  logic [15:0] request_crc16;
  logic [TEMPLATE_BITS-1:0] template_bytes;

  // DELAY LINE
  logic [7:0]  delay_byte [4];
  logic [3:0]  delay_carry;
  logic [2:0]  delay_count;

  // REQUEST
  logic        issue_compressed;
  logic        issue_raw;
  logic        request_done_next;

  // INPUT ACCEPT
  // Four free entries cover the byte offered plus one in each stage and the buffer write register.
  // A new frame waits until the previous one has left the pipeline and its request is accepted,
  // because the request presents the template register itself.
  assign sw_rx_ready = (fb_free >= (FRAME_BUFFER_DEPTH_LOG2 + 1)'(4))
                    && (in_frame || (!frame_active && !lk_req_valid && !rx_hold));
  assign frame_start = sw_rx_valid && sw_rx_ready && !in_frame;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      next_offset <= '0;
    end else if (sw_rx_valid && sw_rx_ready) begin
      in_frame <= !sw_rx_last;
      if (frame_start) begin
        next_offset <= 7'd1;
      end else if (next_offset != 7'd127) begin
        next_offset <= next_offset + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_byte <= '0;
      in_previous <= '0;
      in_last <= 1'b0;
      in_error <= 1'b0;
      in_first <= 1'b0;
      in_offset <= '0;
    end else begin
      in_valid <= sw_rx_valid && sw_rx_ready;
      if (sw_rx_valid && sw_rx_ready) begin
        in_byte <= sw_rx_data;
        in_previous <= in_byte;
        in_last <= sw_rx_last;
        in_error <= sw_rx_error;
        in_first <= frame_start;
        in_offset <= frame_start ? 7'd0 : next_offset;
      end
    end
  end

  // BYTE DECODE
  // Per-frame state is cleared from the registered first-byte flag to keep the accept path short.
  // The first byte still decodes against the old profile, which is harmless because byte 0 is
  // stored under every profile.
  assign frame_reset = in_valid && in_first;

  assign profile = {tags, l4};
  assign ip_start = ip_offset(profile);
  assign l4_start = l4_offset(profile);
  assign ip_rel = in_offset - ip_start;
  assign l4_rel = in_offset - l4_start;
  assign in_ip = (in_offset >= ip_start) && (in_offset < l4_start);
  assign in_l4 = (in_offset >= l4_start) && (in_offset < header_length(profile));
  assign in_word = {in_previous, in_byte};

  always_comb begin
    decode_raw = 1'b0;
    if (in_offset == 7'd13) begin
      decode_raw = (in_word != ETHERTYPE_IPV4) && (in_word != TPID_CTAG) && (in_word != TPID_STAG);
    end
    if (in_ip && (ip_rel == 7'd9)) begin
      decode_raw = (in_byte != IP_PROTOCOL_UDP) && (in_byte != IP_PROTOCOL_TCP);
    end
  end

  // Profile state follows the bytes seen so far. Until the protocol byte the profile reads as UDP,
  // which classifies every IPv4 byte correctly.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tags <= 2'd0;
      l4 <= L4_UDP;
      profile_final <= 1'b0;
    end else if (frame_reset) begin
      tags <= 2'd0;
      l4 <= L4_UDP;
      profile_final <= 1'b0;
    end else if (in_valid) begin
      if (in_offset == 7'd13) begin
        if (in_word == TPID_CTAG) begin
          tags <= 2'd1;
        end else if (in_word == TPID_STAG) begin
          tags <= 2'd2;
        end
      end
      if (in_ip && (ip_rel == 7'd9) && (in_byte == IP_PROTOCOL_TCP)) begin
        l4 <= L4_TCP;
        profile_final <= 1'b1;
      end
      if (in_l4 && (l4 == L4_UDP) && (l4_rel == 7'd3)) begin
        if (in_word == GTPU_PORT) begin
          l4 <= L4_GTPU;
        end
        profile_final <= 1'b1;
      end
    end
  end

  // INPUT FCS
  assign fcs_next = crc32_byte(in_first ? CRC32_INIT : fcs_crc, in_byte);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fcs_crc <= CRC32_INIT;
    end else if (in_valid) begin
      fcs_crc <= fcs_next;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dec_valid <= 1'b0;
      dec_byte <= '0;
      dec_last <= 1'b0;
      dec_error <= 1'b0;
      dec_fcs_good <= 1'b0;
      dec_class <= CLASS_CARRIED;
      dec_implied <= '0;
      dec_check_implied <= 1'b0;
      dec_in_ip <= 1'b0;
      dec_in_l4 <= 1'b0;
      dec_ip_rel <= '0;
      dec_l4_rel <= '0;
      dec_header_last <= 1'b0;
      dec_raw <= 1'b0;
      dec_port_first <= 1'b0;
      dec_port_second <= 1'b0;
    end else begin
      dec_valid <= in_valid;
      if (in_valid) begin
        dec_byte <= in_byte;
        dec_last <= in_last;
        dec_error <= in_error;
        dec_fcs_good <= (fcs_next == CRC32_RESIDUE);
        dec_class <= header_class(profile, in_offset);
        dec_implied <= implied_byte(profile, in_offset);
        dec_check_implied <= !(in_ip && (ip_rel == 7'd9)) && (in_offset != 7'd12) && (in_offset != 7'd13);
        dec_in_ip <= in_ip;
        dec_in_l4 <= in_l4;
        dec_ip_rel <= ip_rel[4:0];
        dec_l4_rel <= l4_rel[4:0];
        dec_header_last <= (in_offset == header_length(profile) - 7'd1);
        dec_raw <= decode_raw;
        dec_port_first <= in_l4 && (l4 == L4_UDP) && (l4_rel == 7'd2);
        dec_port_second <= in_l4 && (l4 == L4_UDP) && (l4_rel == 7'd3);
      end
    end
  end

  // FIELD CHECKS
  always_comb begin
    case (l4)
      L4_TCP: length_short = length_short_tcp;
      L4_GTPU: length_short = length_short_gtpu;
      default: length_short = length_short_udp;
    endcase
  end

  always_comb begin
    raw_next = raw;
    header_done_next = header_done;
    if (dec_valid) begin
      if (dec_raw) begin
        raw_next = 1'b1;
      end
      if ((dec_class == CLASS_IMPLIED) && dec_check_implied && (dec_byte != dec_implied)) begin
        raw_next = 1'b1;
      end
      if (dec_in_ip && (dec_ip_rel == 5'd6) && (dec_byte[5:0] != 6'd0)) begin
        raw_next = 1'b1;
      end
      if (dec_in_ip && (dec_ip_rel == 5'd7) && (dec_byte != 8'd0)) begin
        raw_next = 1'b1;
      end
      // A checksum of 0xFFFF passes the sum check wherever 0x0000 is the computed
      // value, and the restorer would write 0x0000, so such a header goes raw.
      if (dec_in_ip && (dec_ip_rel == 5'd11) && ({field_high, dec_byte} == 16'hFFFF)) begin
        raw_next = 1'b1;
      end
      if (dec_in_l4 && (l4 != L4_TCP) && (dec_l4_rel == 5'd5) && ({field_high, dec_byte} != udp_length_expected)) begin
        raw_next = 1'b1;
      end
      if (dec_in_l4 && (l4 == L4_GTPU) && (dec_l4_rel == 5'd11) && ({field_high, dec_byte} != gtpu_length_expected)) begin
        raw_next = 1'b1;
      end
      if (dec_in_l4 && (l4 == L4_TCP) && (dec_l4_rel == 5'd12) && (dec_byte[7:4] != TCP_DATA_OFFSET)) begin
        raw_next = 1'b1;
      end
      if (dec_header_last) begin
        header_done_next = 1'b1;
        if (length_short || (header_length(profile) > 7'(HDR_BYTES))) begin
          raw_next = 1'b1;
        end
      end
      if (dec_last && !header_done) begin
        raw_next = 1'b1;
      end
    end
    if (checksum_done && !checksum_good) begin
      raw_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      raw <= 1'b0;
      header_done <= 1'b0;
      header_tail <= '0;
    end else if (frame_reset) begin
      raw <= 1'b0;
      header_done <= 1'b0;
      header_tail <= '0;
    end else begin
      raw <= raw_next;
      header_done <= header_done_next;
      if (dec_valid && header_done && (header_tail != 2'd3)) begin
        header_tail <= header_tail + 2'd1;
      end
    end
  end

  // SHORT FRAME
  // The lookup goes out at the header end, before the FCS can be told from the header. A frame
  // that ends one to three bytes after its last header byte was classified with FCS bytes in its
  // header, so it is marked bad as for an FCS error and the far restorer stores nothing from it.
  assign header_short = dec_valid && dec_last && header_done && (header_tail != 2'd3) && !raw;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      field_high <= '0;
      total_length <= '0;
      udp_length_expected <= '0;
      gtpu_length_expected <= '0;
      length_short_udp <= 1'b0;
      length_short_tcp <= 1'b0;
      length_short_gtpu <= 1'b0;
    end else begin
      if (dec_valid) begin
        field_high <= dec_byte;
        if (dec_in_ip && (dec_ip_rel == 5'd3)) begin
          total_length <= {field_high, dec_byte};
        end
        if (dec_in_ip && (dec_ip_rel == 5'd4)) begin
          udp_length_expected <= total_length - 16'd20;
          gtpu_length_expected <= total_length - 16'd36;
          length_short_udp <= total_length < 16'd28;
          length_short_tcp <= total_length < 16'd40;
          length_short_gtpu <= total_length < 16'd36;
        end
      end
    end
  end

  // IPV4 CHECKSUM
  // Even and odd header bytes are summed apart without end-around carry, then folded after the
  // last header byte, to keep each cycle to one short adder.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checksum_high <= '0;
      checksum_low <= '0;
      checksum_wide <= '0;
      checksum_folded <= '0;
      checksum_final <= '0;
      checksum_step <= '0;
      checksum_done <= 1'b0;
    end else if (frame_reset) begin
      checksum_high <= '0;
      checksum_low <= '0;
      checksum_step <= '0;
      checksum_done <= 1'b0;
    end else begin
      if (checksum_step[3]) begin
        checksum_done <= 1'b1;
      end
      if (dec_valid && dec_in_ip) begin
        if (dec_ip_rel[0]) begin
          checksum_low <= checksum_low + {4'd0, dec_byte};
        end else begin
          checksum_high <= checksum_high + {4'd0, dec_byte};
        end
      end
      checksum_step <= {checksum_step[2:0], dec_valid && dec_in_ip && (dec_ip_rel == 5'd19)};
      checksum_wide <= {checksum_high, 8'd0} + {8'd0, checksum_low};
      checksum_folded <= {1'b0, checksum_wide[15:0]} + {13'd0, checksum_wide[19:16]};
      checksum_final <= checksum_folded[15:0] + {15'd0, checksum_folded[16]};
    end
  end

  assign checksum_good = (checksum_final == 16'hFFFF);

  // TEMPLATE STREAM
  // Template bytes past the stored count are zero. They are cleared at the frame start, and zero
  // bytes are appended up to 30, so that no pad byte falls after the header's last byte. The UDP
  // destination port is stored for UDP but implied for GTP-U, so both port bytes are held
  // until the second one decides. The second byte goes in one cycle late, into the slot of the UDP
  // length byte, which is never stored.
  always_comb begin
    append_valid = 1'b0;
    append_byte = 8'h00;
    if (deferred_valid) begin
      append_valid = 1'b1;
      append_byte = deferred_byte;
    end else if (dec_valid && dec_port_second) begin
      append_valid = (l4 == L4_UDP);
      append_byte = port_held;
    end else if (dec_valid && !dec_port_first && (dec_class == CLASS_STORED)) begin
      append_valid = 1'b1;
      append_byte = dec_byte;
    end else if (profile_final && (stream_count >= stored_count(profile)) && (stream_count < 6'(PAD_LAST))) begin
      append_valid = 1'b1;
    end
    if (stream_count[5]) begin
      append_valid = 1'b0;
    end
  end

  assign stream_count_next = append_valid ? stream_count + 6'd1 : stream_count;
  assign stream_crc32_next = append_valid ? crc32_byte(stream_crc32, append_byte) : stream_crc32;
  assign stream_crc16_next = append_valid ? crc16_byte(stream_crc16, append_byte) : stream_crc16;

  // A zero byte through a CRC is a fixed linear map, so the CRCs two zero bytes ahead take each
  // appended byte through a fixed map of their own.
  assign ahead_crc32_next = append_valid ? crc32_byte(ahead_crc32, 8'h00) ^ crc32_zero_run(crc32_byte(32'd0, append_byte), 2)
                                         : ahead_crc32;
  assign ahead_crc16_next = append_valid ? crc16_byte(ahead_crc16, 8'h00) ^ crc16_zero_run(crc16_byte(16'd0, append_byte), 2)
                                         : ahead_crc16;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stream_count <= '0;
      stream_crc32 <= CRC32_START;
      stream_crc16 <= CRC16_START;
      ahead_crc32 <= AHEAD32_START;
      ahead_crc16 <= AHEAD16_START;
      port_held <= '0;
      deferred_valid <= 1'b0;
      deferred_byte <= '0;
    end else if (frame_reset) begin
      stream_count <= '0;
      stream_crc32 <= CRC32_START;
      stream_crc16 <= CRC16_START;
      ahead_crc32 <= AHEAD32_START;
      ahead_crc16 <= AHEAD16_START;
      deferred_valid <= 1'b0;
    end else begin
      stream_count <= stream_count_next;
      stream_crc32 <= stream_crc32_next;
      stream_crc16 <= stream_crc16_next;
      ahead_crc32 <= ahead_crc32_next;
      ahead_crc16 <= ahead_crc16_next;
      if (dec_valid && dec_port_first) begin
        port_held <= dec_byte;
      end
      deferred_valid <= dec_valid && dec_port_second && (l4 == L4_UDP);
      deferred_byte <= dec_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      // Every byte slot is decoded on its own. Yosys writes a variable part-select
      // as a shift by a negative amount, which Verilator evaluates to zero.
      for (int slot = 0; slot < TEMPLATE_BYTES; slot++) begin
        if (stream_count[4:0] == slot[4:0]) begin
          template_bytes[8*slot +: 8] <= append_byte;
        end
      end
    end
    if (frame_reset) begin
      template_bytes[TEMPLATE_BITS-1:8*PAD_SLOT_FIRST] <= '0;
    end
  end

  // FRAME BUFFER WRITE
  // Bytes wait four places in the delay line, so the FCS is known when the frame ends and never
  // reaches the buffer. A frame of four bytes or fewer leaves nothing and requests nothing.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      delay_count <= '0;
      delay_carry <= '0;
      fb_write_valid <= 1'b0;
      fb_write_data <= '0;
    end else begin
      fb_write_valid <= dec_valid && (delay_count == 3'd4);
      fb_write_data <= {dec_last && (dec_error || !dec_fcs_good || header_short), dec_last, delay_carry[3], delay_byte[3]};
      if (dec_valid) begin
        delay_carry <= {delay_carry[2:0], dec_class == CLASS_CARRIED};
        if (dec_last) begin
          delay_count <= '0;
        end else if (delay_count != 3'd4) begin
          delay_count <= delay_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      delay_byte[0] <= dec_byte;
      delay_byte[1] <= delay_byte[0];
      delay_byte[2] <= delay_byte[1];
      delay_byte[3] <= delay_byte[2];
    end
  end

  // LOOKUP REQUEST
  // No profile stores a byte after its last header byte, and padding to 30 ends at least one cycle
  // before it, so the template is complete with the header. A profile of fewer than 32 stored bytes
  // takes the CRCs two zero bytes ahead. The request CRCs take the decoded byte in place of the
  // appended one, because no port or pad byte can be appended at the header's last byte. This keeps
  // the append decision alone late in the cycle.
  assign template_full = (stored_count(profile) == 6'(TEMPLATE_BYTES));

  always_comb begin
    if (template_full) begin
      request_crc32 = append_valid ? crc32_byte(stream_crc32, dec_byte) : stream_crc32;
      request_crc16 = append_valid ? crc16_byte(stream_crc16, dec_byte) : stream_crc16;
    end else begin
      request_crc32 = append_valid ? crc32_byte(ahead_crc32, 8'h00) ^ crc32_zero_run(crc32_byte(32'd0, dec_byte), 2)
                                   : ahead_crc32;
      request_crc16 = append_valid ? crc16_byte(ahead_crc16, 8'h00) ^ crc16_zero_run(crc16_byte(16'd0, dec_byte), 2)
                                   : ahead_crc16;
    end
  end
  assign issue_compressed = header_done_next && !raw_next && checksum_done;
  assign issue_raw = raw_next && !(dec_valid && dec_last && (delay_count != 3'd4));
  assign request_done_next = request_sent || (dec_valid && dec_last && (delay_count != 3'd4));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lk_req_valid <= 1'b0;
      lk_req_profile <= PROFILE_RAW;
      lk_req_signature <= '0;
      lk_req_check <= '0;
      request_sent <= 1'b0;
    end else begin
      if (lk_req_valid && lk_req_ready) begin
        lk_req_valid <= 1'b0;
      end
      if (frame_start) begin
        request_sent <= 1'b0;
      end else if (!request_sent && frame_active && !frame_reset) begin
        if (issue_raw || issue_compressed) begin
          lk_req_valid <= 1'b1;
          lk_req_profile <= issue_raw ? PROFILE_RAW : profile;
          lk_req_signature <= ~(request_crc32
                                ^ (profile[0] ? CRC32_DELTA0 : 32'd0)
                                ^ (profile[1] ? CRC32_DELTA1 : 32'd0)
                                ^ (profile[2] ? CRC32_DELTA2 : 32'd0)
                                ^ (profile[3] ? CRC32_DELTA3 : 32'd0));
          lk_req_check <= request_crc16
                          ^ (profile[0] ? CRC16_DELTA0 : 16'd0)
                          ^ (profile[1] ? CRC16_DELTA1 : 16'd0)
                          ^ (profile[2] ? CRC16_DELTA2 : 16'd0)
                          ^ (profile[3] ? CRC16_DELTA3 : 16'd0);
          request_sent <= 1'b1;
        end else if (request_done_next) begin
          request_sent <= 1'b1;
        end
      end
    end
  end

  assign lk_req_template = template_bytes;
  assign lk_req_window = frame_active && !request_sent;

  // FRAME STATUS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      last_seen <= 1'b0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      last_seen <= 1'b0;
    end else begin
      if (dec_valid && dec_last) begin
        last_seen <= 1'b1;
      end
      if (last_seen && request_sent) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else if ((lk_req_valid && lk_req_ready) && !lk_res_taken) begin
      outstanding <= outstanding + 4'd1;
    end else if (!(lk_req_valid && lk_req_ready) && lk_res_taken && (outstanding != 4'd0)) begin
      outstanding <= outstanding - 4'd1;
    end
  end

  assign parser_idle = !frame_active && !lk_req_valid;
  assign sw_frame_active = frame_active || lk_req_valid || (outstanding != 4'd0);

  // EVENTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_frame_in <= 1'b0;
      ev_fcs_error <= 1'b0;
    end else begin
      ev_frame_in <= dec_valid && dec_last;
      ev_fcs_error <= dec_valid && dec_last && (dec_error || !dec_fcs_good || header_short);
    end
  end

endmodule
