// Link frame builder of the compressor: raw, setup, compressed and ack-only frames.
module hce_builder
  import hce_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // LOOKUP RESULTS
  input  logic        lk_res_valid,
  output logic        lk_res_ready,
  input  logic [1:0]  lk_res_kind,
  input  logic [7:0]  lk_res_index,
  input  logic [2:0]  lk_res_gen,
  input  logic [3:0]  lk_res_profile,

  // FRAME BUFFER
  input  logic        fb_read_valid,
  input  logic [10:0] fb_read_data,               // {fcs_bad, last, carry, byte}
  output logic        fb_read_ready,

  // OUTGOING ACKNOWLEDGMENTS
  input  logic        ack_out_valid,
  output logic        ack_out_ready,
  input  logic        ack_out_nack,
  input  logic [7:0]  ack_out_index,
  input  logic [2:0]  ack_out_gen,
  input  logic [15:0] ack_out_check,

  input  logic        sw_frame_active,

  // RADIO TRANSMIT FIFO
  output logic        rd_tx_valid,
  output logic [7:0]  rd_tx_data,
  output logic        rd_tx_last,
  input  logic        rd_tx_ready,

  // EVENTS
  output logic        ev_raw_sent,
  output logic        ev_setup_sent,
  output logic        ev_compressed_sent,
  output logic        ev_ack_only_sent
);

  localparam int ACK_WAIT_LIMIT = 112;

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
  logic [6:0]  ack_wait;

  logic        output_free;
  logic        start_frame;
  logic        start_ack_only;
  logic        load;
  logic [7:0]  load_byte;
  logic        load_last;
  logic        body_skip;
  logic        body_send;
  logic [7:0]  head_byte;
  logic [2:0]  head_next;
  logic        head_done;
  logic        context_bytes;
  logic [31:0] link_fcs;

  assign output_free = !rd_tx_valid || rd_tx_ready;

  // FRAME START
  assign start_frame = (state == IDLE) && lk_res_valid;
  assign start_ack_only = (state == IDLE) && !lk_res_valid && ack_out_valid
                       && (ack_wait == 7'(ACK_WAIT_LIMIT)) && !sw_frame_active;

  assign lk_res_ready = start_frame;
  assign ack_out_ready = start_frame || start_ack_only;

  // An acknowledgment that finds no carrier within the limit leaves in its own frame. A switch
  // frame on its way holds it back, because that frame will carry it sooner.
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
  // Header bytes that a compressed frame leaves out are drained from the buffer without a slot
  // on the link.
  assign body_skip = (state == BODY) && fb_read_valid && (kind == KIND_COMPRESSED) && !fb_read_data[8];
  assign body_send = (state == BODY) && fb_read_valid && !body_skip && output_free;
  assign fb_read_ready = body_skip || body_send;

  // LINK CRC
  assign link_fcs = fcs_bad ? crc : ~crc;

  always_comb begin
    load = 1'b0;
    load_byte = head_byte;
    load_last = 1'b0;
    case (state)
      HEAD: begin
        load = output_free;
      end
      BODY: begin
        load = body_send;
        load_byte = fb_read_data[7:0];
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
      crc <= CRC32_INIT;
    end else begin
      case (state)
        IDLE: begin
          position <= '0;
          crc <= CRC32_INIT;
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
          end
        end
        HEAD: begin
          if (load) begin
            crc <= crc32_byte(crc, load_byte);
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
          if (load) begin
            crc <= crc32_byte(crc, load_byte);
          end
          if (fb_read_valid && fb_read_ready && fb_read_data[9]) begin
            fcs_bad <= fb_read_data[10];
            state <= TRAILER;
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
