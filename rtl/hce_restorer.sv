// Restores Ethernet frames from received link frames and learns contexts from setup frames.
module hce_restorer
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,

  // RADIO RECEIVE FIFO
  input  logic        rd_rx_valid,
  output logic        rd_rx_ready,
  input  logic [7:0]  rd_rx_data,
  input  logic        rd_rx_last,
  input  logic        rd_rx_error,
  input  logic [7:0]  rd_rx_fill,

  // SWITCH TRANSMIT FIFO
  output logic        sw_tx_valid,
  input  logic        sw_tx_ready,
  output logic [7:0]  sw_tx_data,
  output logic        sw_tx_last,
  input  logic [7:0]  sw_tx_free,
  input  logic        sw_tx_side_ready,

  // ACKNOWLEDGMENTS TO THE BUILDER
  output logic        ack_out_valid,
  input  logic        ack_out_ready,
  output logic        ack_out_nack,
  output logic [7:0]  ack_out_index,
  output logic [2:0]  ack_out_gen,
  output logic [15:0] ack_out_check,

  // ACKNOWLEDGMENTS TO THE LOOKUP
  output logic        ack_in_valid,
  input  logic        ack_in_ready,
  output logic        ack_in_nack,
  output logic [7:0]  ack_in_index,
  output logic [2:0]  ack_in_gen,
  output logic [15:0] ack_in_check,

  // CONTROL
  input  logic        rx_hold,
  output logic        restorer_idle,
  input  logic        ack_flush,
  output logic        ack_queues_empty,
  input  logic        rst_clear_start,
  output logic        rst_clear_done,
  input  logic        bist_selected,        // functional ports wait

  // EVENTS
  output logic        ev_link_in,
  output logic        ev_crc_error,
  output logic        ev_restored,
  output logic        ev_room_drop,
  output logic        ev_context_drop,
  output logic        ev_nack_sent,

  // BIST U_RST_STATE
  input  logic        bist_enable_rst_state,
  input  logic        bist_memory_enable_rst_state,
  input  logic        bist_write_rst_state,
  input  logic        bist_read_rst_state,
  input  logic [7:0]  bist_address_rst_state,
  input  logic [15:0] bist_write_data_rst_state,
  output logic [15:0] bist_read_data_rst_state,

  // BIST U_RST_TMPL0
  input  logic        bist_enable_rst_tmpl0,
  input  logic        bist_memory_enable_rst_tmpl0,
  input  logic        bist_write_rst_tmpl0,
  input  logic        bist_read_rst_tmpl0,
  input  logic [7:0]  bist_address_rst_tmpl0,
  input  logic [63:0] bist_write_data_rst_tmpl0,
  output logic [63:0] bist_read_data_rst_tmpl0,

  // BIST U_RST_TMPL1
  input  logic        bist_enable_rst_tmpl1,
  input  logic        bist_memory_enable_rst_tmpl1,
  input  logic        bist_write_rst_tmpl1,
  input  logic        bist_read_rst_tmpl1,
  input  logic [7:0]  bist_address_rst_tmpl1,
  input  logic [63:0] bist_write_data_rst_tmpl1,
  output logic [63:0] bist_read_data_rst_tmpl1,

  // BIST U_RST_TMPL2
  input  logic        bist_enable_rst_tmpl2,
  input  logic        bist_memory_enable_rst_tmpl2,
  input  logic        bist_write_rst_tmpl2,
  input  logic        bist_read_rst_tmpl2,
  input  logic [7:0]  bist_address_rst_tmpl2,
  input  logic [63:0] bist_write_data_rst_tmpl2,
  output logic [63:0] bist_read_data_rst_tmpl2,

  // BIST U_RST_TMPL3
  input  logic        bist_enable_rst_tmpl3,
  input  logic        bist_memory_enable_rst_tmpl3,
  input  logic        bist_write_rst_tmpl3,
  input  logic        bist_read_rst_tmpl3,
  input  logic [7:0]  bist_address_rst_tmpl3,
  input  logic [63:0] bist_write_data_rst_tmpl3,
  output logic [63:0] bist_read_data_rst_tmpl3
);

  // TYPES AND CONSTANTS
  // Admission needs room for the worst header growth, the transmit gap ahead and clock offset.
  // A link frame whose type byte finds less room waits for the switch FIFO to drain, while
  // the radio receive path keeps its bytes; it is refused only if the switch port is not
  // accepting, or once the backlog limit below is passed.
  localparam logic [7:0] ROOM_THRESHOLD = 8'd80;

  // Frames are refused while more than 36 entries wait in the radio receive
  // path (64 in the async FIFO and 32 in the core), so that header expansion
  // cannot overrun it. An admitted frame stops reading for at most 64 core cycles
  // (two tags with GTP-U: 4 context cycles, 50 header bytes not carried, 3 for
  // the checksum, then verdict, commit and four FCS cycles when the frame is
  // short), in which 49 radio bytes can arrive. rd_rx_fill lags the writes by two
  // synchronizer flops and two registers, so 5 more bytes are allowed for. The
  // peak is 36 + 5 + 49 = 90 of 96, and the write side, which sees the read
  // pointer up to 3 entries late, still finds room.
  localparam logic [7:0] BACKLOG_LIMIT = 8'd36;

  localparam logic [1:0] FIELD_CHECKSUM = 2'd0;
  localparam logic [1:0] FIELD_UDP_LENGTH = 2'd1;
  localparam logic [1:0] FIELD_GTPU_LENGTH = 2'd2;
  localparam logic [1:0] FIELD_NONE = 2'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_ACK,
    STATE_INDEX,
    STATE_PROFILE,
    STATE_CONTEXT_READ,
    STATE_CONTEXT_WAIT,
    STATE_CONTEXT_LOAD,
    STATE_CONTEXT_CHECK,
    STATE_HEADER,
    STATE_PASS,
    STATE_TRAIL,
    STATE_VERDICT,
    STATE_COMMIT,
    STATE_FCS
  } state_t;

  typedef struct packed {
    logic       error;
    logic       last;
    logic [7:0] data;
  } link_entry_t;

  typedef struct packed {
    logic [1:0] byte_class;
    logic [7:0] implied;
    logic [1:0] field;        // computed field of a CLASS_COMPUTED byte
    logic       high_byte;
    logic       sum_valid;    // IPv4 bytes 0 to 9 enter the checksum as they are emitted
    logic       sum_final;
    logic       length_high;
    logic       length_low;
    logic       final_byte;
  } descriptor_t;

  function automatic descriptor_t describe(logic [3:0] profile, logic [6:0] offset);
    descriptor_t result;
    logic [6:0]  ip_start;
    logic [6:0]  l4_start;
    logic [6:0]  ip_relative;
    logic [6:0]  l4_relative;
    logic        in_ip;
    ip_start = ip_offset(profile);
    l4_start = l4_offset(profile);
    ip_relative = offset - ip_start;
    l4_relative = offset - l4_start;
    in_ip = (offset >= ip_start) && (offset < l4_start);

    result.byte_class = header_class(profile, offset);
    result.implied = implied_byte(profile, offset);
    result.high_byte = !offset[0];

    result.field = FIELD_NONE;
    if (result.byte_class == CLASS_COMPUTED) begin
      if (in_ip) begin
        result.field = FIELD_CHECKSUM;
      end
      else if (l4_relative < 7'd8) begin
        result.field = FIELD_UDP_LENGTH;
      end
      else begin
        result.field = FIELD_GTPU_LENGTH;
      end
    end

    result.sum_valid = in_ip && (ip_relative < 7'd10);
    result.sum_final = in_ip && (ip_relative == 7'd9);
    result.length_high = in_ip && (ip_relative == 7'd2);
    result.length_low = in_ip && (ip_relative == 7'd3);
    result.final_byte = (offset == header_length(profile) - 7'd1);
    return result;
  endfunction

  // SIGNALS
  state_t       state;

  link_entry_t  head;
  link_entry_t  spare;
  logic         head_valid;
  logic         spare_valid;
  logic         take;
  logic         consume;

  logic [1:0]   type_kind;
  logic         type_ack;
  logic         type_malformed;
  logic         type_admitted;
  logic         room_ok;
  logic         room_wait;
  state_t       type_next_state;
  state_t       body_state;

  logic [1:0]   link_kind;
  logic         ack_present;
  logic         malformed;
  logic         admitted;
  logic [1:0]   ack_count;
  logic         ack_complete;
  logic         ack_nack;
  logic [2:0]   ack_gen;
  logic [7:0]   ack_index;
  logic [15:0]  ack_check;
  logic [7:0]   link_index;
  logic [3:0]   link_profile;
  logic [2:0]   link_gen;
  logic         profile_ok;
  logic         head_profile_ok;
  logic         learning;
  logic         context_drop;
  logic         frame_bad;
  logic         truncating;
  logic         link_good;
  logic         emitted_any;
  logic [31:0]  link_crc;
  logic [31:0]  link_crc_base;

  logic [7:0]   delay_line [4];
  logic [2:0]   line_count;
  logic         line_full;
  logic         line_out;

  descriptor_t  descriptor;
  descriptor_t  descriptor_next;
  logic         descriptor_restart;
  logic         descriptor_advance;
  logic [6:0]   header_offset;
  logic [6:0]   describe_offset;
  logic         header_done;
  logic         header_advance;
  logic         header_stall;
  logic [7:0]   header_byte;
  logic [15:0]  computed_word;

  logic [255:0] template_bytes;
  logic         template_load;
  logic [7:0]   stored_byte;
  logic [7:0]   state_word;
  logic         context_ok;
  logic [15:0]  check_crc;
  logic [5:0]   stored_total;
  logic         stored_gather;
  logic         gather_valid;
  logic [7:0]   gather_byte;
  logic [5:0]   check_count;
  logic         pad_step;
  logic         pad_done;

  logic [63:0]  address_bytes;
  logic [16:0]  pair_source;
  logic [16:0]  pair_destination;
  logic         checksum_init;
  logic         sum_add_valid;
  logic [7:0]   sum_add_byte;
  logic         sum_add_high;
  logic         sum_add_final;
  logic [19:0]  checksum_sum;
  logic         sum_complete;
  logic [16:0]  fold_sum;
  logic         fold_complete;
  logic [15:0]  checksum;
  logic         checksum_ready;
  logic [15:0]  total_length;
  logic [15:0]  udp_length;
  logic [15:0]  gtpu_length;

  logic         store_needed;
  logic         commit_go;
  logic         store_write;
  logic         context_read;
  logic         out_ack_push;
  logic         out_ack_accepted;
  logic         in_ack_push;
  logic         out_queue_empty;
  logic         in_queue_empty;

  logic         sweep_active;
  logic         sweep_step;
  logic         hold_registered;
  logic [7:0]   sweep_address;

  logic         emit_load;
  logic [7:0]   emit_load_data;
  logic         emit_load_fcs;
  logic [1:0]   fcs_count;
  logic         emit_valid;
  logic [7:0]   emit_data;
  logic         emit_fcs;
  logic [1:0]   emit_fcs_index;
  logic         emit_free;
  logic         emit_move;
  logic [7:0]   move_data;
  logic         move_last;
  logic         fcs_invert;
  logic [31:0]  out_crc;
  logic         output_cut;

  logic [1:0]   out_count;
  logic [7:0]   out_data [2];
  logic         out_last [2];
  logic         out_room;
  logic         out_push;
  logic         out_pop;

  logic         state_enable;
  logic         state_write;
  logic [7:0]   state_address;
  logic [15:0]  state_write_data;
  logic [15:0]  state_read_data;
  logic         template_enable;
  logic [63:0]  template_read_data [4];

  // INPUT BUFFER
  // Two entries with a fixed head register, so every decision works from a flop
  // and rd_rx_ready does not depend on the switch side.
  assign rd_rx_ready = !spare_valid;
  assign take = rd_rx_valid && !spare_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (consume) begin
      head_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end
    else if (take) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && spare_valid) begin
      head <= spare;
    end
    else if (take && (consume || !head_valid)) begin
      head <= {rd_rx_error, rd_rx_last, rd_rx_data};
    end
    if (take && head_valid && !consume) begin
      spare <= {rd_rx_error, rd_rx_last, rd_rx_data};
    end
  end

  // TYPE BYTE DECODE
  assign type_kind = head.data[1:0];
  assign type_ack = head.data[TYPE_ACK_BIT];
  assign type_malformed = (head.data[7:3] != 5'd0) || ((type_kind == KIND_ACK_ONLY) && !type_ack);
  assign room_ok = (sw_tx_free >= ROOM_THRESHOLD) && (rd_rx_fill <= BACKLOG_LIMIT);
  assign room_wait = !type_malformed && (type_kind != KIND_ACK_ONLY) && sw_tx_side_ready
                  && (sw_tx_free < ROOM_THRESHOLD) && (rd_rx_fill <= BACKLOG_LIMIT);
  assign type_admitted = !type_malformed && (type_kind != KIND_ACK_ONLY) && room_ok;
  assign head_profile_ok = profile_valid(head.data[7:4]) && !head.data[3];

  always_comb begin
    if (type_malformed || !type_admitted) begin
      type_next_state = STATE_TRAIL;
    end
    else if (type_kind == KIND_RAW) begin
      type_next_state = STATE_PASS;
    end
    else begin
      type_next_state = STATE_INDEX;
    end
    if (type_ack && !type_malformed) begin
      type_next_state = STATE_ACK;
    end
  end

  always_comb begin
    if (malformed || !admitted) begin
      body_state = STATE_TRAIL;
    end
    else if (link_kind == KIND_RAW) begin
      body_state = STATE_PASS;
    end
    else begin
      body_state = STATE_INDEX;
    end
  end

  // CONSUME AND EMIT
  assign out_room = (out_count != 2'd2);
  assign emit_free = !emit_valid || out_room;
  assign line_full = line_count[2];

  assign header_stall = !emit_free
                     || ((descriptor.byte_class == CLASS_CARRIED) && !head_valid)
                     || ((descriptor.byte_class == CLASS_COMPUTED) && (descriptor.field == FIELD_CHECKSUM) && !checksum_ready);
  assign header_advance = (state == STATE_HEADER) && !header_stall;

  always_comb begin
    case (descriptor.byte_class)
      CLASS_IMPLIED: header_byte = descriptor.implied;
      CLASS_STORED: header_byte = stored_byte;
      CLASS_CARRIED: header_byte = head.data;
      default: header_byte = descriptor.high_byte ? computed_word[15:8] : computed_word[7:0];
    endcase
  end

  always_comb begin
    case (descriptor.field)
      FIELD_CHECKSUM: computed_word = checksum;
      FIELD_UDP_LENGTH: computed_word = udp_length;
      default: computed_word = gtpu_length;
    endcase
  end

  always_comb begin
    consume = 1'b0;
    emit_load = 1'b0;
    emit_load_data = delay_line[3];
    emit_load_fcs = 1'b0;
    case (state)
      STATE_IDLE: begin
        consume = head_valid && !hold_registered && !sweep_active && !room_wait;
      end
      STATE_ACK, STATE_INDEX, STATE_PROFILE, STATE_TRAIL: begin
        consume = head_valid;
      end
      STATE_HEADER: begin
        consume = header_advance && (descriptor.byte_class == CLASS_CARRIED);
        emit_load = header_advance && !((descriptor.byte_class == CLASS_CARRIED) && head.last);
        emit_load_data = header_byte;
      end
      STATE_PASS: begin
        consume = head_valid && (!line_full || emit_free);
        emit_load = consume && line_full;
      end
      STATE_FCS: begin
        emit_load = emit_free;
        emit_load_fcs = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign line_out = (state == STATE_PASS) && consume && line_full;
  assign link_crc_base = (state == STATE_IDLE) ? CRC32_INIT : link_crc;

  // A last byte ends the frame early everywhere except in the trailer and in
  // the pass state once three earlier bytes can complete the CRC.
  assign truncating = (state != STATE_TRAIL) && !((state == STATE_PASS) && (line_count >= 3'd3));

  // COMMIT DECISION
  assign store_needed = learning && header_done && link_good;
  assign commit_go = (state == STATE_COMMIT) && !(store_needed && (!pad_done || sweep_active));
  assign store_write = commit_go && store_needed;
  assign context_read = (state == STATE_CONTEXT_READ) && !sweep_active;
  assign out_ack_push = commit_go && (store_needed || (context_drop && link_good));
  assign in_ack_push = commit_go && link_good && ack_present && ack_complete;
  assign context_ok = state_word[7] && (state_word[6:4] == link_gen) && (state_word[3:0] == link_profile) && profile_ok;

  // FRAME STATE MACHINE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      link_kind <= KIND_RAW;
      ack_present <= 1'b0;
      malformed <= 1'b0;
      admitted <= 1'b0;
      ack_count <= 2'd0;
      ack_complete <= 1'b0;
      profile_ok <= 1'b0;
      learning <= 1'b0;
      context_drop <= 1'b0;
      frame_bad <= 1'b0;
      link_good <= 1'b0;
      emitted_any <= 1'b0;
      line_count <= 3'd0;
      fcs_count <= 2'd0;
      fcs_invert <= 1'b0;
      descriptor_restart <= 1'b0;
      checksum_init <= 1'b0;
      template_load <= 1'b0;
      ev_link_in <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_restored <= 1'b0;
      ev_room_drop <= 1'b0;
      ev_context_drop <= 1'b0;
      ev_nack_sent <= 1'b0;
    end
    else begin
      descriptor_restart <= 1'b0;
      checksum_init <= 1'b0;
      template_load <= (state == STATE_CONTEXT_WAIT);
      ev_link_in <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_restored <= 1'b0;
      ev_room_drop <= 1'b0;
      ev_context_drop <= 1'b0;
      ev_nack_sent <= 1'b0;

      // common to every consumed byte
      if (consume) begin
        frame_bad <= frame_bad || head.error || (head.last && truncating);
        if (head.last) begin
          state <= STATE_VERDICT;
        end
      end

      if (line_out || ((state == STATE_HEADER) && emit_load)) begin
        emitted_any <= 1'b1;
      end

      if ((state == STATE_PASS) && consume && !line_full) begin
        line_count <= line_count + 3'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (consume) begin
            link_kind <= type_kind;
            ack_present <= type_ack && !type_malformed;
            malformed <= type_malformed;
            admitted <= type_admitted;
            learning <= 1'b0;
            context_drop <= 1'b0;
            profile_ok <= 1'b0;
            frame_bad <= head.error || head.last;
            emitted_any <= 1'b0;
            line_count <= 3'd0;
            ack_count <= 2'd0;
            ack_complete <= 1'b0;
            ev_link_in <= 1'b1;
            ev_room_drop <= !type_malformed && (type_kind != KIND_ACK_ONLY) && !room_ok;
            if (!head.last) begin
              state <= type_next_state;
            end
          end
        end

        STATE_ACK: begin
          if (consume) begin
            ack_count <= ack_count + 2'd1;
            if (ack_count == 2'd3) begin
              ack_complete <= 1'b1;
              if (!head.last) begin
                state <= body_state;
              end
            end
          end
        end

        STATE_INDEX: begin
          if (consume && !head.last) begin
            state <= STATE_PROFILE;
          end
        end

        STATE_PROFILE: begin
          if (consume) begin
            profile_ok <= head_profile_ok;
            learning <= (link_kind == KIND_SETUP) && head_profile_ok;
            descriptor_restart <= 1'b1;
            if (!head.last) begin
              if (link_kind == KIND_SETUP) begin
                state <= STATE_PASS;
              end
              else begin
                state <= STATE_CONTEXT_READ;
              end
            end
          end
        end

        STATE_CONTEXT_READ: begin
          if (context_read) begin
            state <= STATE_CONTEXT_WAIT;
          end
        end

        STATE_CONTEXT_WAIT: begin
          state <= STATE_CONTEXT_LOAD;
        end

        STATE_CONTEXT_LOAD: begin
          state <= STATE_CONTEXT_CHECK;
        end

        STATE_CONTEXT_CHECK: begin
          if (context_ok) begin
            state <= STATE_HEADER;
            checksum_init <= 1'b1;
          end
          else begin
            state <= STATE_TRAIL;
            context_drop <= 1'b1;
          end
        end

        STATE_HEADER: begin
          if (header_advance && descriptor.final_byte && !(consume && head.last)) begin
            state <= STATE_PASS;
          end
        end

        STATE_VERDICT: begin
          link_good <= (link_crc == CRC32_RESIDUE) && !frame_bad && !malformed;
          state <= STATE_COMMIT;
        end

        STATE_COMMIT: begin
          if (commit_go) begin
            fcs_invert <= !link_good;
            fcs_count <= 2'd0;
            ev_crc_error <= !link_good;
            ev_context_drop <= context_drop && link_good;
            ev_nack_sent <= context_drop && link_good && out_ack_accepted;
            ev_restored <= emitted_any;
            if (emitted_any) begin
              state <= STATE_FCS;
            end
            else begin
              state <= STATE_IDLE;
            end
          end
        end

        STATE_FCS: begin
          if (emit_load) begin
            fcs_count <= fcs_count + 2'd1;
            if (fcs_count == 2'd3) begin
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // FRAME FIELDS
  always_ff @(posedge clk) begin
    if (consume) begin
      link_crc <= crc32_byte(link_crc_base, head.data);
    end
    if ((state == STATE_ACK) && consume) begin
      case (ack_count)
        2'd0: begin
          ack_nack <= head.data[7];
          ack_gen <= head.data[2:0];
        end
        2'd1: ack_index <= head.data;
        2'd2: ack_check[15:8] <= head.data;
        default: ack_check[7:0] <= head.data;
      endcase
    end
    if ((state == STATE_INDEX) && consume) begin
      link_index <= head.data;
    end
    if ((state == STATE_PROFILE) && consume) begin
      link_profile <= head.data[7:4];
      link_gen <= head.data[2:0];
    end
    if ((state == STATE_PASS) && consume) begin
      delay_line[0] <= head.data;
      delay_line[1] <= delay_line[0];
      delay_line[2] <= delay_line[1];
      delay_line[3] <= delay_line[2];
    end
  end

  // HEADER POSITION
  // The descriptor of the next header byte is prepared a cycle ahead, so the
  // profile table never sits in front of the byte multiplexer.
  assign descriptor_advance = header_advance || (line_out && learning && !header_done);
  assign describe_offset = descriptor_restart ? 7'd0 : header_offset + 7'd1;
  assign descriptor_next = describe(link_profile, describe_offset);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      header_offset <= 7'd0;
      header_done <= 1'b0;
      descriptor <= '0;
    end
    else if ((state == STATE_IDLE) && consume) begin
      header_done <= 1'b0;
    end
    else if (descriptor_restart) begin
      header_offset <= 7'd0;
      header_done <= 1'b0;
      descriptor <= descriptor_next;
    end
    else if (descriptor_advance) begin
      header_offset <= describe_offset;
      descriptor <= descriptor_next;
      if (descriptor.final_byte) begin
        header_done <= 1'b1;
      end
    end
  end

  // TEMPLATE AND CHECK
  // Stored bytes are written and read in place at stored_total, which keeps the
  // per-byte consume decision off a 256-flop enable. The check takes each
  // stored byte a cycle later from a register, then zero bytes up to 32.
  assign stored_gather = line_out && learning && !header_done && (descriptor.byte_class == CLASS_STORED);
  assign pad_done = check_count[5];
  assign pad_step = learning && header_done && !gather_valid && !pad_done;
  assign stored_byte = template_bytes[8*stored_total[4:0] +: 8];

  always_ff @(posedge clk) begin
    if (template_load) begin
      template_bytes <= {template_read_data[3], template_read_data[2], template_read_data[1], template_read_data[0]};
      state_word <= state_read_data[15:8];
    end
    else if (descriptor_restart) begin
      template_bytes <= '0;
    end
    else if (stored_gather) begin
      // Every byte slot is decoded on its own. Yosys writes a variable part-select
      // as a shift by a negative amount, which Verilator evaluates to zero.
      for (int slot = 0; slot < TEMPLATE_BYTES; slot++) begin
        if (stored_total[4:0] == slot[4:0]) begin
          template_bytes[8*slot +: 8] <= delay_line[3];
        end
      end
    end

    if (stored_gather) begin
      gather_byte <= delay_line[3];
    end

    if ((state == STATE_PROFILE) && consume) begin
      check_crc <= crc16_byte(CRC16_INIT, {4'd0, head.data[7:4]});
    end
    else if (gather_valid || pad_step) begin
      check_crc <= crc16_byte(check_crc, gather_valid ? gather_byte : 8'h00);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stored_total <= 6'd0;
      check_count <= 6'd0;
      gather_valid <= 1'b0;
    end
    else begin
      gather_valid <= stored_gather;
      if ((state == STATE_PROFILE) && consume) begin
        stored_total <= 6'd0;
        check_count <= 6'd0;
      end
      else begin
        if (stored_gather || (header_advance && (descriptor.byte_class == CLASS_STORED))) begin
          stored_total <= stored_total + 6'd1;
        end
        if (gather_valid || pad_step) begin
          check_count <= check_count + 6'd1;
        end
      end
    end
  end

  // IPV4 CHECKSUM AND LENGTHS
  // Addresses are stored for every profile and follow the checksum, so their
  // words are summed from the template before emission. The carried and
  // implied words up to the protocol byte are added as they are emitted, and
  // the checksum byte waits until the fold has settled (about two cycles).
  assign address_bytes = (link_profile[3:2] == 2'd0) ? template_bytes[8*16 +: 64] : template_bytes[8*18 +: 64];

  always_ff @(posedge clk) begin
    if (state == STATE_CONTEXT_CHECK) begin
      pair_source <= {1'b0, address_bytes[7:0], address_bytes[15:8]} + {1'b0, address_bytes[23:16], address_bytes[31:24]};
      pair_destination <= {1'b0, address_bytes[39:32], address_bytes[47:40]} + {1'b0, address_bytes[55:48], address_bytes[63:56]};
    end

    if ((state == STATE_HEADER) && emit_load) begin
      sum_add_byte <= header_byte;
      sum_add_high <= descriptor.high_byte;
      sum_add_final <= descriptor.sum_final;
      if (descriptor.length_high) begin
        total_length[15:8] <= header_byte;
      end
      if (descriptor.length_low) begin
        total_length[7:0] <= header_byte;
      end
    end

    if (checksum_init) begin
      checksum_sum <= {3'd0, pair_source} + {3'd0, pair_destination};
    end
    else if (sum_add_valid) begin
      checksum_sum <= checksum_sum + (sum_add_high ? {4'd0, sum_add_byte, 8'd0} : {12'd0, sum_add_byte});
    end

    fold_sum <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    checksum <= ~(fold_sum[15:0] + {15'd0, fold_sum[16]});
    udp_length <= total_length - 16'd20;
    gtpu_length <= total_length - 16'd36;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_add_valid <= 1'b0;
      sum_complete <= 1'b0;
      fold_complete <= 1'b0;
      checksum_ready <= 1'b0;
    end
    else begin
      sum_add_valid <= (state == STATE_HEADER) && emit_load && descriptor.sum_valid;
      if (checksum_init) begin
        sum_complete <= 1'b0;
      end
      else if (sum_add_valid && sum_add_final) begin
        sum_complete <= 1'b1;
      end
      fold_complete <= sum_complete;
      checksum_ready <= fold_complete;
    end
  end

  // ACKNOWLEDGMENT QUEUES
  hce_restorer_ack_queue #(
    .DEPTH_LOG2 (2)
  ) u_out_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (ack_flush),
    .push_valid    (out_ack_push),
    .push_nack     (context_drop),
    .push_index    (link_index),
    .push_gen      (link_gen),
    .push_check    (context_drop ? 16'h0000 : check_crc),
    .push_accepted (out_ack_accepted),
    .pop_valid     (ack_out_valid),
    .pop_nack      (ack_out_nack),
    .pop_index     (ack_out_index),
    .pop_gen       (ack_out_gen),
    .pop_check     (ack_out_check),
    .pop_ready     (ack_out_ready),
    .empty         (out_queue_empty)
  );

  // The lookup takes an acknowledgment within a few cycles, and link frames are
  // at least 17 radio cycles apart, so two entries are enough. A received
  // acknowledgment that still finds it full is dropped, which the far end's
  // repeated setup frames cover.
  /* verilator lint_off PINCONNECTEMPTY */
  hce_restorer_ack_queue #(
    .DEPTH_LOG2 (1)
  ) u_in_queue (
    .clk           (clk),
    .reset_n       (reset_n),
    .flush         (ack_flush),
    .push_valid    (in_ack_push),
    .push_nack     (ack_nack),
    .push_index    (ack_index),
    .push_gen      (ack_gen),
    .push_check    (ack_check),
    .push_accepted (),
    .pop_valid     (ack_in_valid),
    .pop_nack      (ack_in_nack),
    .pop_index     (ack_in_index),
    .pop_gen       (ack_in_gen),
    .pop_check     (ack_in_check),
    .pop_ready     (ack_in_ready),
    .empty         (in_queue_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign ack_queues_empty = out_queue_empty && in_queue_empty;
  // RECEIVE HOLD
  // The hold is registered to keep the input pin off the consume fan-out. Idle
  // is withheld while a byte waits in the input buffer with no hold in effect,
  // and for the one cycle in which a new hold is not yet in effect, because a
  // frame could still start then.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hold_registered <= 1'b0;
    end
    else begin
      hold_registered <= rx_hold;
    end
  end

  assign restorer_idle = (state == STATE_IDLE) && !emit_valid && (out_count == 2'd0)
                      && (hold_registered || (!rx_hold && !head_valid));

  // CLEARING SWEEP
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
    end
    else if (rst_clear_start) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
    end
    else if (sweep_step) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_step = sweep_active && !bist_selected;
  assign rst_clear_done = !sweep_active;

  // EMIT REGISTER
  assign emit_move = emit_valid && out_room;
  assign move_last = emit_fcs && (emit_fcs_index == 2'd3);
  assign move_data = emit_fcs ? (out_crc[8*emit_fcs_index +: 8] ^ {8{!fcs_invert}}) : emit_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
      emit_fcs <= 1'b0;
      emit_fcs_index <= 2'd0;
      out_crc <= CRC32_INIT;
      output_cut <= 1'b0;
    end
    else begin
      if (emit_load) begin
        emit_valid <= 1'b1;
        emit_fcs <= emit_load_fcs;
        emit_fcs_index <= fcs_count;
      end
      else if (emit_move) begin
        emit_valid <= 1'b0;
      end

      if (emit_move) begin
        if (!emit_fcs) begin
          out_crc <= crc32_byte(out_crc, emit_data);
        end
        else if (move_last) begin
          out_crc <= CRC32_INIT;
        end
      end

      // A switch port reset cuts the frame in flight, and its remaining bytes
      // are discarded up to its FCS so that no partial frame reaches sw_tx.
      if (!sw_tx_side_ready) begin
        output_cut <= 1'b1;
      end
      else if ((emit_move && move_last) || ((state == STATE_IDLE) && !emit_valid)) begin
        output_cut <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_load) begin
      emit_data <= emit_load_data;
    end
  end

  // OUTPUT FIFO
  assign out_push = emit_move && !output_cut;
  assign out_pop = sw_tx_valid && sw_tx_ready;
  assign sw_tx_valid = (out_count != 2'd0);
  assign sw_tx_data = out_data[0];
  assign sw_tx_last = out_last[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      out_count <= 2'd0;
    end
    else if (!sw_tx_side_ready) begin
      out_count <= 2'd0;
    end
    else if (out_push && !out_pop) begin
      out_count <= out_count + 2'd1;
    end
    else if (out_pop && !out_push) begin
      out_count <= out_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      out_data[0] <= out_data[1];
      out_last[0] <= out_last[1];
    end
    if (out_push) begin
      if ((out_count == 2'd0) || ((out_count == 2'd1) && out_pop)) begin
        out_data[0] <= move_data;
        out_last[0] <= move_last;
      end
      else begin
        out_data[1] <= move_data;
        out_last[1] <= move_last;
      end
    end
  end

  // CONTEXT MEMORIES
  assign state_enable = sweep_step || context_read || store_write;
  assign state_write = sweep_active || store_write;
  assign state_address = sweep_active ? sweep_address : link_index;
  assign state_write_data = sweep_active ? 16'h0000 : {1'b1, link_gen, link_profile, 8'h00};
  assign template_enable = context_read || store_write;

  hce_sram_256x16 u_rst_state (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (state_enable),
    .write              (state_write),
    .address            (state_address),
    .write_data         (state_write_data),
    .read_data          (state_read_data),
    .bist_enable        (bist_enable_rst_state),
    .bist_memory_enable (bist_memory_enable_rst_state),
    .bist_write         (bist_write_rst_state),
    .bist_read          (bist_read_rst_state),
    .bist_address       (bist_address_rst_state),
    .bist_write_data    (bist_write_data_rst_state)
  );

  hce_sram_256x64 u_rst_tmpl0 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (store_write),
    .address            (link_index),
    .write_data         (template_bytes[63:0]),
    .read_data          (template_read_data[0]),
    .bist_enable        (bist_enable_rst_tmpl0),
    .bist_memory_enable (bist_memory_enable_rst_tmpl0),
    .bist_write         (bist_write_rst_tmpl0),
    .bist_read          (bist_read_rst_tmpl0),
    .bist_address       (bist_address_rst_tmpl0),
    .bist_write_data    (bist_write_data_rst_tmpl0)
  );

  hce_sram_256x64 u_rst_tmpl1 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (store_write),
    .address            (link_index),
    .write_data         (template_bytes[127:64]),
    .read_data          (template_read_data[1]),
    .bist_enable        (bist_enable_rst_tmpl1),
    .bist_memory_enable (bist_memory_enable_rst_tmpl1),
    .bist_write         (bist_write_rst_tmpl1),
    .bist_read          (bist_read_rst_tmpl1),
    .bist_address       (bist_address_rst_tmpl1),
    .bist_write_data    (bist_write_data_rst_tmpl1)
  );

  hce_sram_256x64 u_rst_tmpl2 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (store_write),
    .address            (link_index),
    .write_data         (template_bytes[191:128]),
    .read_data          (template_read_data[2]),
    .bist_enable        (bist_enable_rst_tmpl2),
    .bist_memory_enable (bist_memory_enable_rst_tmpl2),
    .bist_write         (bist_write_rst_tmpl2),
    .bist_read          (bist_read_rst_tmpl2),
    .bist_address       (bist_address_rst_tmpl2),
    .bist_write_data    (bist_write_data_rst_tmpl2)
  );

  hce_sram_256x64 u_rst_tmpl3 (
    .clk                (clk),
    .test_mode          (test_mode),
    .enable             (template_enable),
    .write              (store_write),
    .address            (link_index),
    .write_data         (template_bytes[255:192]),
    .read_data          (template_read_data[3]),
    .bist_enable        (bist_enable_rst_tmpl3),
    .bist_memory_enable (bist_memory_enable_rst_tmpl3),
    .bist_write         (bist_write_rst_tmpl3),
    .bist_read          (bist_read_rst_tmpl3),
    .bist_address       (bist_address_rst_tmpl3),
    .bist_write_data    (bist_write_data_rst_tmpl3)
  );

  assign bist_read_data_rst_state = state_read_data;
  assign bist_read_data_rst_tmpl0 = template_read_data[0];
  assign bist_read_data_rst_tmpl1 = template_read_data[1];
  assign bist_read_data_rst_tmpl2 = template_read_data[2];
  assign bist_read_data_rst_tmpl3 = template_read_data[3];

endmodule
