// Link frame builder of the compressor: raw, setup, compressed and ack-only frames.
module hce_builder
  import hce_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,

  // LOOKUP RESULTS
  input  logic                               lk_res_valid,
  output logic                               lk_res_ready,
  input  logic [1:0]                         lk_res_kind,
  input  logic [7:0]                         lk_res_index,
  input  logic [2:0]                         lk_res_gen,
  input  logic [3:0]                         lk_res_profile,

  // FRAME BUFFER
  output logic                               fb_read_seek,
  output logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_read_seek_offset,
  output logic                               fb_read_step,
  output logic                               fb_read_enable,
  input  logic [7:0]                         fb_read_data,
  input  logic [FRAME_BUFFER_DEPTH_LOG2:0]   fb_read_fill,
  input  logic                               fb_read_arriving,
  input  logic                               fb_end_valid,
  input  logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_end_offset,
  input  logic                               fb_end_bad,
  output logic                               fb_pop_valid,
  output logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_pop_count,
  output logic                               fb_pop_frame,

  // OUTGOING ACKNOWLEDGMENTS
  input  logic                               ack_out_valid,
  output logic                               ack_out_ready,
  input  logic                               ack_out_nack,
  input  logic [7:0]                         ack_out_index,
  input  logic [2:0]                         ack_out_gen,
  input  logic [15:0]                        ack_out_check,

  input  logic                               sw_frame_active,

  // RADIO TRANSMIT FIFO
  output logic                               rd_tx_valid,
  output logic [7:0]                         rd_tx_data,
  output logic                               rd_tx_last,
  input  logic                               rd_tx_ready,
  input  logic                               rd_tx_empty,

  // EVENTS
  output logic                               ev_raw_sent,
  output logic                               ev_setup_sent,
  output logic                               ev_compressed_sent,
  output logic                               ev_ack_only_sent
);

  localparam int ACK_WAIT_LIMIT = 112;
  localparam int OFFSET_BITS = FRAME_BUFFER_DEPTH_LOG2;

  typedef enum logic [1:0] {
    IDLE,
    HEAD,
    BODY,
    TRAILER
  } state_t;

  state_t      state;
  logic [2:0]  position;                          // head byte: type, four ack bytes, index, profile
  logic [1:0]  kind;
  logic        ack_present;
  logic        ack_nack;
  logic [2:0]  ack_gen;
  logic [7:0]  ack_index;
  logic [15:0] ack_check;
  logic [7:0]  context_index;
  logic [2:0]  context_gen;
  logic [3:0]  context_profile;
  logic        fcs_bad;
  logic [31:0] crc;
  logic        crc_pending;                       // rd_tx_data not yet in the CRC
  logic [6:0]  ack_wait;

  logic [OFFSET_BITS-1:0] read_offset;            // entry sent next, from the buffer head
  logic [OFFSET_BITS-1:0] next_offset;            // entry after it, from the same head
  logic [OFFSET_BITS-1:0] later_offset;           // carried entry after next_offset
  logic [OFFSET_BITS-1:0] header_end;
  logic                   in_header;              // on the carried bytes of a compressed header
  logic                   fetched;                // fb_read_data holds the entry at read_offset
  logic                   fetch_aimed;            // buffer address is on the entry to fetch next

  logic        output_free;
  logic        start_frame;
  logic        start_ack_only;
  logic        start_compressed;
  logic [6:0]  start_offset;
  logic        in_frame;
  logic [OFFSET_BITS-1:0] fetch_offset;
  logic        fetch_ready;
  logic        fetch_issue;
  logic        fetch_jump;
  logic        load;
  logic [7:0]  load_byte;
  logic        load_last;
  logic        load_crc;
  logic        frame_final;
  logic        frame_gone;
  logic        body_send;
  logic        body_close;
  logic [7:0]  head_byte;
  logic [2:0]  head_next;
  logic        head_done;
  logic        context_bytes;
  logic        frame_bad;
  logic [31:0] crc_next;
  logic [31:0] link_fcs;

  // CARRIED HEADER RUNS
  // The L4 run of GTP-U ends at the UDP checksum, so its payload follows a gap of eight bytes.
  function automatic logic [6:0] first_carried(logic [3:0] profile);
    return ip_offset(profile) + ((profile[3:2] == 2'd2) ? 7'd1 : 7'd2);
  endfunction

  function automatic logic [6:0] carried_after(logic [3:0] profile, logic [6:0] offset);
    logic       two_tags;
    logic [6:0] ip_start;
    logic [6:0] l4_first;
    logic [6:0] l4_last;
    logic [6:0] next;
    two_tags = (profile[3:2] == 2'd2);
    ip_start = ip_offset(profile);
    l4_first = l4_offset(profile) + ((profile[1:0] == L4_TCP) ? 7'd4 : 7'd6);
    l4_last = l4_offset(profile) + ((profile[1:0] == L4_TCP) ? 7'd19 : 7'd7);
    next = offset + 7'd1;
    if (offset == ip_start + 7'd5) begin
      next = two_tags ? ip_start + 7'd8 : l4_first;
    end
    if (two_tags && (offset == ip_start + 7'd8)) begin
      next = l4_first;
    end
    if (offset == l4_last) begin
      next = header_length(profile);
    end
    return next;
  endfunction

  assign output_free = !rd_tx_valid || rd_tx_ready;

  // FRAME START
  assign start_frame = (state == IDLE) && lk_res_valid;
  assign start_ack_only = (state == IDLE) && !lk_res_valid && ack_out_valid
                       && (ack_wait == 7'(ACK_WAIT_LIMIT)) && !sw_frame_active
                       && !rd_tx_valid && rd_tx_empty;
  assign start_compressed = (lk_res_kind == KIND_COMPRESSED) && profile_valid(lk_res_profile);
  assign start_offset = first_carried(lk_res_profile);

  assign lk_res_ready = start_frame;
  assign ack_out_ready = start_frame || start_ack_only;

  // An acknowledgment that finds no carrier within the limit leaves in its own frame. A switch
  // frame on its way holds it back, because that frame will carry it sooner. So do link bytes
  // not yet sent, because an ack-only frame queued behind them would delay the next frame.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ack_wait <= '0;
    end else if (!ack_out_valid || ack_out_ready) begin
      ack_wait <= '0;
    end else if (ack_wait != 7'(ACK_WAIT_LIMIT)) begin
      ack_wait <= ack_wait + 7'd1;
    end
  end

  // HEAD BYTES
  assign context_bytes = (kind == KIND_SETUP) || (kind == KIND_COMPRESSED);

  always_comb begin
    case (position)
      3'd0: head_byte = {5'd0, ack_present, kind};
      3'd1: head_byte = {ack_nack, 4'd0, ack_gen};
      3'd2: head_byte = ack_index;
      3'd3: head_byte = ack_check[15:8];
      3'd4: head_byte = ack_check[7:0];
      3'd5: head_byte = context_index;
      default: head_byte = {context_profile, 1'b0, context_gen};
    endcase
  end

  always_comb begin
    head_next = position + 3'd1;
    head_done = 1'b0;
    if ((position == 3'd0) && !ack_present) begin
      head_next = 3'd5;
      head_done = !context_bytes;
    end
    if (position == 3'd4) begin
      head_done = !context_bytes;
    end
    if (position == 3'd6) begin
      head_done = 1'b1;
    end
  end

  // BODY BYTES
  // A frame cut inside its header can end in a gap between carried runs. Its first CRC byte is
  // then loaded in the cycle that finds the end, in place of a body byte.
  assign frame_final = fb_end_valid && (fb_end_offset < next_offset);
  assign frame_gone = fb_end_valid && (fb_end_offset < read_offset);

  assign body_send = (state == BODY) && output_free && fetched && !frame_gone;
  assign body_close = (state == BODY) && output_free && frame_gone;

  // Carried header bytes stay in the buffer. The first payload byte pops the header with it.
  assign fb_pop_count = read_offset + 1'b1;
  assign fb_pop_frame = body_close || (body_send && frame_final);
  assign fb_pop_valid = body_send && !frame_final && !in_header;

  // BUFFER FETCH
  // Read data is registered in the buffer, so every entry is fetched a cycle before it is sent.
  // While an entry is held the address waits on the one after it, which is fetched in the cycle
  // the held entry leaves. An entry written at the fetch edge counts as ready.
  assign in_frame = (state == HEAD) || (state == BODY);
  assign fetch_offset = fetched ? next_offset : read_offset;
  assign fetch_ready = ({1'b0, fetch_offset} < fb_read_fill)
                    || (fb_read_arriving && ({1'b0, fetch_offset} == fb_read_fill));
  assign fetch_issue = in_frame && fetch_aimed && fetch_ready && (!fetched || body_send);
  assign fetch_jump = in_header && (!fetched || (next_offset != header_end));

  // Outside a frame the address rests on the buffer head, ready for a raw or setup frame.
  // A compressed frame moves it to its first carried byte in its first head cycle.
  assign fb_read_enable = fetch_issue;
  assign fb_read_seek = !in_frame || !fetch_aimed || (fetch_issue && fetch_jump);
  assign fb_read_step = fetch_issue && !fetch_jump;

  always_comb begin
    if (!in_frame) begin
      fb_read_seek_offset = '0;
    end else if (!fetch_aimed) begin
      fb_read_seek_offset = read_offset;
    end else if (fetched) begin
      fb_read_seek_offset = later_offset;
    end else begin
      fb_read_seek_offset = next_offset;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetched <= 1'b0;
      fetch_aimed <= 1'b0;
    end else if (!in_frame) begin
      fetched <= 1'b0;
      fetch_aimed <= start_frame && !start_compressed;
    end else begin
      fetched <= fetch_issue || (fetched && !body_send);
      fetch_aimed <= 1'b1;
    end
  end

  // LINK CRC
  // The CRC takes each byte from the output register one cycle after it is loaded, to keep the
  // buffer read mux out of the CRC path. The trailer uses the updated value directly.
  assign crc_next = crc_pending ? crc32_byte(crc, rd_tx_data) : crc;
  assign frame_bad = (state == BODY) ? fb_end_bad : fcs_bad;
  assign link_fcs = frame_bad ? crc_next : ~crc_next;

  always_comb begin
    load = 1'b0;
    load_byte = head_byte;
    load_last = 1'b0;
    load_crc = 1'b0;
    case (state)
      HEAD: begin
        load = output_free;
        load_crc = 1'b1;
      end
      BODY: begin
        load = body_send || body_close;
        load_byte = body_close ? link_fcs[7:0] : fb_read_data;
        load_crc = body_send;
      end
      TRAILER: begin
        load = output_free;
        load_byte = link_fcs[8 * position[1:0] +: 8];
        load_last = (position == 3'd3);
      end
      default: begin
        load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      crc <= CRC32_INIT;
      crc_pending <= 1'b0;
    end else begin
      crc_pending <= load && load_crc;
      if (state == IDLE) begin
        crc <= CRC32_INIT;
      end else begin
        crc <= crc_next;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      position <= '0;
      kind <= KIND_RAW;
      ack_present <= 1'b0;
      ack_nack <= 1'b0;
      ack_gen <= '0;
      ack_index <= '0;
      ack_check <= '0;
      context_index <= '0;
      context_gen <= '0;
      context_profile <= '0;
      fcs_bad <= 1'b0;
      read_offset <= '0;
      next_offset <= '0;
      later_offset <= '0;
      header_end <= '0;
      in_header <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          position <= '0;
          fcs_bad <= 1'b0;
          if (start_frame || start_ack_only) begin
            state <= HEAD;
            kind <= start_frame ? lk_res_kind : KIND_ACK_ONLY;
            ack_present <= ack_out_valid;
            ack_nack <= ack_out_nack;
            ack_gen <= ack_out_gen;
            ack_index <= ack_out_index;
            ack_check <= ack_out_check;
            context_index <= lk_res_index;
            context_gen <= lk_res_gen;
            context_profile <= lk_res_profile;
            header_end <= OFFSET_BITS'(header_length(lk_res_profile));
            // The first three carried bytes are adjacent in every profile (DSCP and total length
            // with two tags, otherwise total length and identification), so the next two offsets
            // need no table lookup.
            if (start_compressed) begin
              in_header <= 1'b1;
              read_offset <= OFFSET_BITS'(start_offset);
              next_offset <= OFFSET_BITS'(start_offset + 7'd1);
              later_offset <= OFFSET_BITS'(start_offset + 7'd2);
            end else begin
              in_header <= 1'b0;
              read_offset <= '0;
              next_offset <= OFFSET_BITS'(1);
              later_offset <= OFFSET_BITS'(2);
            end
          end
        end
        HEAD: begin
          if (load) begin
            position <= head_next;
            if (head_done) begin
              if (kind == KIND_ACK_ONLY) begin
                state <= TRAILER;
              end else begin
                state <= BODY;
              end
              position <= '0;
            end
          end
        end
        BODY: begin
          if (body_close) begin
            state <= TRAILER;
            position <= 3'd1;
            fcs_bad <= fb_end_bad;
          end else if (body_send) begin
            if (frame_final) begin
              state <= TRAILER;
              position <= '0;
              fcs_bad <= fb_end_bad;
            end else if (in_header) begin
              read_offset <= next_offset;
              if (next_offset == header_end) begin
                next_offset <= header_end + 1'b1;
                in_header <= 1'b0;
              end else begin
                next_offset <= later_offset;
                later_offset <= OFFSET_BITS'(carried_after(context_profile, 7'(later_offset)));
              end
            end else begin
              read_offset <= '0;
              next_offset <= OFFSET_BITS'(1);
            end
          end
        end
        default: begin
          if (load) begin
            position <= position + 3'd1;
            if (load_last) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rd_tx_valid <= 1'b0;
      rd_tx_data <= '0;
      rd_tx_last <= 1'b0;
    end else if (load) begin
      rd_tx_valid <= 1'b1;
      rd_tx_data <= load_byte;
      rd_tx_last <= load_last;
    end else if (rd_tx_ready) begin
      rd_tx_valid <= 1'b0;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ev_raw_sent <= 1'b0;
      ev_setup_sent <= 1'b0;
      ev_compressed_sent <= 1'b0;
      ev_ack_only_sent <= 1'b0;
    end else begin
      ev_raw_sent <= load && load_last && (kind == KIND_RAW);
      ev_setup_sent <= load && load_last && (kind == KIND_SETUP);
      ev_compressed_sent <= load && load_last && (kind == KIND_COMPRESSED);
      ev_ack_only_sent <= load && load_last && (kind == KIND_ACK_ONLY);
    end
  end

endmodule
