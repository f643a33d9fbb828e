// Shared constants, profile table and CRC functions of Casarca-HCE.
package hce_pkg;

  // Constants of every unit live here, so each unit leaves most of them unused.
  /* verilator lint_off UNUSEDPARAM */

  // SIZING
  parameter int HDR_BYTES = 64;                  // longest compressible header, 48 to 96
  localparam int TEMPLATE_BYTES = 32;
  localparam int TEMPLATE_BITS = 8 * TEMPLATE_BYTES;
  localparam int FRAME_BUFFER_DEPTH = 1 << $clog2(2 * HDR_BYTES);
  localparam int FRAME_BUFFER_DEPTH_LOG2 = $clog2(FRAME_BUFFER_DEPTH);

  // PROFILE CODES
  // A profile is {tags[1:0], l4[1:0]}. Zero means the frame is sent raw.
  localparam logic [3:0] PROFILE_RAW = 4'h0;
  localparam logic [3:0] PROFILE_UDP = 4'h1;
  localparam logic [3:0] PROFILE_TCP = 4'h2;
  localparam logic [3:0] PROFILE_GTPU = 4'h3;
  localparam logic [3:0] PROFILE_VLAN_UDP = 4'h5;
  localparam logic [3:0] PROFILE_VLAN_TCP = 4'h6;
  localparam logic [3:0] PROFILE_VLAN_GTPU = 4'h7;
  localparam logic [3:0] PROFILE_QINQ_UDP = 4'h9;
  localparam logic [3:0] PROFILE_QINQ_TCP = 4'hA;
  localparam logic [3:0] PROFILE_QINQ_GTPU = 4'hB;

  localparam logic [1:0] L4_UDP = 2'd1;
  localparam logic [1:0] L4_TCP = 2'd2;
  localparam logic [1:0] L4_GTPU = 2'd3;

  // BYTE CLASSES
  localparam logic [1:0] CLASS_IMPLIED = 2'd0;
  localparam logic [1:0] CLASS_STORED = 2'd1;
  localparam logic [1:0] CLASS_CARRIED = 2'd2;
  localparam logic [1:0] CLASS_COMPUTED = 2'd3;

  // PROTOCOL CONSTANTS
  localparam logic [15:0] TPID_CTAG = 16'h8100;
  localparam logic [15:0] TPID_STAG = 16'h88A8;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0] IPV4_VERSION_IHL = 8'h45;
  localparam logic [7:0] IP_PROTOCOL_UDP = 8'd17;
  localparam logic [7:0] IP_PROTOCOL_TCP = 8'd6;
  localparam logic [15:0] GTPU_PORT = 16'd2152;
  localparam logic [7:0] GTPU_FLAGS = 8'h30;
  localparam logic [7:0] GTPU_TYPE_GPDU = 8'hFF;
  localparam logic [3:0] TCP_DATA_OFFSET = 4'd5;

  // LINK FRAME
  localparam logic [1:0] KIND_RAW = 2'd0;
  localparam logic [1:0] KIND_SETUP = 2'd1;
  localparam logic [1:0] KIND_COMPRESSED = 2'd2;
  localparam logic [1:0] KIND_ACK_ONLY = 2'd3;
  localparam int TYPE_ACK_BIT = 2;

  // CRC CONSTANTS
  localparam logic [31:0] CRC32_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;  // register after a good frame and its FCS
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;
  localparam logic [15:0] CRC16_POLY = 16'h1021;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_AGING = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_QUIET = 7'h04;
  localparam logic [6:0] REG_CNT_SW_FRAMES_IN = 7'h10;
  localparam logic [6:0] REG_CNT_FCS_ERRORS = 7'h11;
  localparam logic [6:0] REG_CNT_RAW_SENT = 7'h12;
  localparam logic [6:0] REG_CNT_SETUP_SENT = 7'h13;
  localparam logic [6:0] REG_CNT_COMPRESSED_SENT = 7'h14;
  localparam logic [6:0] REG_CNT_ACK_ONLY_SENT = 7'h15;
  localparam logic [6:0] REG_CNT_LINK_FRAMES_IN = 7'h16;
  localparam logic [6:0] REG_CNT_LINK_CRC_ERRORS = 7'h17;
  localparam logic [6:0] REG_CNT_RESTORED = 7'h18;
  localparam logic [6:0] REG_CNT_ROOM_DROPS = 7'h19;
  localparam logic [6:0] REG_CNT_CONTEXT_DROPS = 7'h1A;
  localparam logic [6:0] REG_CNT_ACKS_ACCEPTED = 7'h1B;
  localparam logic [6:0] REG_CNT_NACKS_ACCEPTED = 7'h1C;
  localparam logic [6:0] REG_CNT_AGED = 7'h1D;
  localparam logic [6:0] REG_CNT_LEARNED = 7'h1E;
  localparam logic [6:0] REG_CNT_NACKS_SENT = 7'h1F;

  localparam logic [31:0] CHIP_ID = 32'hCA5C0001;
  localparam logic [31:0] AGING_RESET = 32'h00041000;
  localparam logic [23:0] QUIET_RESET = 24'h020000;         // about 1 ms, above the link round trip
  localparam logic [31:0] JTAG_IDCODE = 32'h1CA5C001;

  // CRC UPDATES
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0]) begin
        next = (next >> 1) ^ CRC32_POLY;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] next;
    next = crc ^ {data, 8'd0};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[15]) begin
        next = (next << 1) ^ CRC16_POLY;
      end else begin
        next = next << 1;
      end
    end
    return next;
  endfunction

  // PROFILE TABLE
  function automatic logic profile_valid(logic [3:0] profile);
    return (profile[1:0] != 2'd0) && (profile[3:2] != 2'd3);
  endfunction

  // Only the tag count moves the IPv4 and layer-4 headers.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] ip_offset(logic [3:0] profile);
    return 7'd14 + {3'd0, profile[3:2], 2'b00};
  endfunction

  function automatic logic [6:0] l4_offset(logic [3:0] profile);
    return 7'd34 + {3'd0, profile[3:2], 2'b00};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [6:0] header_length(logic [3:0] profile);
    logic [6:0] length;
    case (profile[1:0])
      L4_UDP: length = l4_offset(profile) + 7'd8;
      L4_TCP: length = l4_offset(profile) + 7'd20;
      L4_GTPU: length = l4_offset(profile) + 7'd16;
      default: length = 7'd0;
    endcase
    if (!profile_valid(profile)) begin
      length = 7'd0;
    end
    return length;
  endfunction

  function automatic logic [4:0] carried_count(logic [3:0] profile);
    logic [4:0] count;
    case (profile[1:0])
      L4_UDP: count = 5'd6;
      L4_TCP: count = 5'd20;
      L4_GTPU: count = 5'd6;
      default: count = 5'd0;
    endcase
    if (profile[3:2] == 2'd2) begin
      count = count + 5'd2;
    end
    if (!profile_valid(profile)) begin
      count = 5'd0;
    end
    return count;
  endfunction

  function automatic logic [5:0] stored_count(logic [3:0] profile);
    logic [5:0] count;
    count = (profile[1:0] == L4_GTPU) ? 6'd30 : 6'd28;
    if (profile[3:2] != 2'd0) begin
      count = count + 6'd2;
    end
    if (!profile_valid(profile)) begin
      count = 6'd0;
    end
    return count;
  endfunction

  // Bytes past the header (payload) are carried. An invalid profile marks every byte carried.
  function automatic logic [1:0] header_class(logic [3:0] profile, logic [6:0] offset);
    logic [1:0] tags;
    logic [1:0] l4;
    logic [6:0] ip_start;
    logic [6:0] l4_start;
    logic [4:0] ip_rel;
    logic [6:0] l4_rel;
    logic [1:0] result;
    tags = profile[3:2];
    l4 = profile[1:0];
    ip_start = ip_offset(profile);
    l4_start = l4_offset(profile);
    ip_rel = offset[4:0] - ip_start[4:0];
    l4_rel = offset - l4_start;
    result = CLASS_CARRIED;

    if (offset < 7'd12) begin
      result = CLASS_STORED;
    end else if (offset < ip_start - 7'd2) begin
      result = offset[1] ? CLASS_STORED : CLASS_IMPLIED;
    end else if (offset < ip_start) begin
      result = CLASS_IMPLIED;
    end else if (offset < l4_start) begin
      case (ip_rel)
        5'd0: result = CLASS_IMPLIED;
        5'd1: result = (tags == 2'd2) ? CLASS_CARRIED : CLASS_STORED;
        5'd2, 5'd3, 5'd4, 5'd5: result = CLASS_CARRIED;
        5'd6, 5'd7: result = CLASS_STORED;
        5'd8: result = (tags == 2'd2) ? CLASS_CARRIED : CLASS_STORED;
        5'd9: result = CLASS_IMPLIED;
        5'd10, 5'd11: result = CLASS_COMPUTED;
        default: result = CLASS_STORED;
      endcase
    end else if (offset < header_length(profile)) begin
      if (l4 == L4_TCP) begin
        result = (l4_rel < 7'd4) ? CLASS_STORED : CLASS_CARRIED;
      end else begin
        case (l4_rel[3:0])
          4'd0, 4'd1: result = CLASS_STORED;
          4'd2, 4'd3: result = (l4 == L4_GTPU) ? CLASS_IMPLIED : CLASS_STORED;
          4'd4, 4'd5: result = CLASS_COMPUTED;
          4'd6, 4'd7: result = CLASS_CARRIED;
          4'd8, 4'd9: result = CLASS_IMPLIED;
          4'd10, 4'd11: result = CLASS_COMPUTED;
          default: result = CLASS_STORED;
        endcase
      end
    end

    if (!profile_valid(profile)) begin
      result = CLASS_CARRIED;
    end
    return result;
  endfunction

  // Zero for every byte that is not implied.
  function automatic logic [7:0] implied_byte(logic [3:0] profile, logic [6:0] offset);
    logic [1:0] tags;
    logic [1:0] l4;
    logic [6:0] ip_start;
    logic [6:0] l4_start;
    logic [2:0] tag_rel;
    logic [6:0] ip_rel;
    logic [6:0] l4_rel;
    logic [7:0] value;
    tags = profile[3:2];
    l4 = profile[1:0];
    ip_start = ip_offset(profile);
    l4_start = l4_offset(profile);
    tag_rel = offset[2:0] - 3'd4;
    ip_rel = offset - ip_start;
    l4_rel = offset - l4_start;
    value = 8'h00;

    if (offset < 7'd12) begin
      value = 8'h00;
    end else if (offset < ip_start - 7'd2) begin
      case (tag_rel)
        3'd0: value = (tags == 2'd2) ? TPID_STAG[15:8] : TPID_CTAG[15:8];
        3'd1: value = (tags == 2'd2) ? TPID_STAG[7:0] : TPID_CTAG[7:0];
        3'd4: value = TPID_CTAG[15:8];
        3'd5: value = TPID_CTAG[7:0];
        default: value = 8'h00;
      endcase
    end else if (offset == ip_start - 7'd2) begin
      value = ETHERTYPE_IPV4[15:8];
    end else if (offset == ip_start - 7'd1) begin
      value = ETHERTYPE_IPV4[7:0];
    end else if (offset < l4_start) begin
      if (ip_rel == 7'd0) begin
        value = IPV4_VERSION_IHL;
      end else if (ip_rel == 7'd9) begin
        value = (l4 == L4_TCP) ? IP_PROTOCOL_TCP : IP_PROTOCOL_UDP;
      end
    end else if (l4 == L4_GTPU) begin
      case (l4_rel)
        7'd2: value = GTPU_PORT[15:8];
        7'd3: value = GTPU_PORT[7:0];
        7'd8: value = GTPU_FLAGS;
        7'd9: value = GTPU_TYPE_GPDU;
        default: value = 8'h00;
      endcase
    end

    if (!profile_valid(profile)) begin
      value = 8'h00;
    end
    return value;
  endfunction

  /* verilator lint_on UNUSEDPARAM */

endpackage
