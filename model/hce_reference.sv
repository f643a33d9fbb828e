package hce_reference;

  import hce_pkg::HDR_BYTES;

  typedef byte unsigned byte_queue_t[$];

  // CODES
  localparam int CLASS_IMPLIED = 0;
  localparam int CLASS_STORED = 1;
  localparam int CLASS_CARRIED = 2;
  localparam int CLASS_COMPUTED = 3;

  localparam int KIND_RAW = 0;
  localparam int KIND_SETUP = 1;
  localparam int KIND_COMPRESSED = 2;
  localparam int KIND_ACK_ONLY = 3;

  localparam int L4_UDP = 1;
  localparam int L4_TCP = 2;
  localparam int L4_GTPU = 3;

  localparam int GTPU_PORT = 2152;
  localparam int TEMPLATE_BYTES = 32;

  // CRC AND CHECKSUM
  function automatic logic [31:0] crc32_update(logic [31:0] crc, byte unsigned data);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
    return value;
  endfunction

  function automatic logic [15:0] crc16_update(logic [15:0] crc, byte unsigned data);
    /*verilator no_inline_task*/
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    return value;
  endfunction

  // Ethernet FCS over every byte of the queue, as the value whose low byte is sent first
  function automatic logic [31:0] fcs_of(byte_queue_t data);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i])
      crc = crc32_update(crc, data[i]);
    return ~crc;
  endfunction

  function automatic byte_queue_t append_fcs(byte_queue_t data, bit invert);
    /*verilator no_inline_task*/
    byte_queue_t result;
    logic [31:0] fcs;
    result = data;
    fcs = fcs_of(data);
    if (invert)
      fcs = ~fcs;
    for (int i = 0; i < 4; i++)
      result.push_back(fcs[8*i +: 8]);
    return result;
  endfunction

  // 0 bad, 1 good, 2 exactly inverted
  function automatic int fcs_status(byte_queue_t data);
    /*verilator no_inline_task*/
    byte_queue_t body;
    logic [31:0] expected;
    logic [31:0] seen;
    int length;
    length = data.size();
    if (length < 5)
      return 0;
    body = data[0:length-5];
    expected = fcs_of(body);
    seen = {data[length-1], data[length-2], data[length-3], data[length-4]};
    if (seen == expected)
      return 1;
    if (seen == ~expected)
      return 2;
    return 0;
  endfunction

  function automatic logic [15:0] ipv4_checksum(byte_queue_t data, int start);
    /*verilator no_inline_task*/
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) begin
      if (i == 10)
        continue;
      sum += {data[start+i], data[start+i+1]};
    end
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // PROFILE TABLE
  function automatic int profile_tags(int profile);
    /*verilator no_inline_task*/
    return (profile >> 2) & 3;
  endfunction

  function automatic int profile_l4(int profile);
    /*verilator no_inline_task*/
    return profile & 3;
  endfunction

  function automatic bit profile_valid(int profile);
    /*verilator no_inline_task*/
    return profile >= 0 && profile < 16 && profile_tags(profile) <= 2 && profile_l4(profile) != 0;
  endfunction

  function automatic int l4_length(int l4);
    /*verilator no_inline_task*/
    case (l4)
      L4_UDP: return 8;
      L4_TCP: return 20;
      L4_GTPU: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic int header_length(int profile);
    /*verilator no_inline_task*/
    if (!profile_valid(profile))
      return 0;
    return 14 + 4 * profile_tags(profile) + 20 + l4_length(profile_l4(profile));
  endfunction

  function automatic int header_class(int profile, int offset);
    /*verilator no_inline_task*/
    int tags;
    int l4;
    int ip;
    int relative;
    tags = profile_tags(profile);
    l4 = profile_l4(profile);
    ip = 14 + 4 * tags;

    // Ethernet and tags
    if (offset < 12)
      return CLASS_STORED;
    if (offset < ip - 2)
      return ((offset - 12) % 4 < 2) ? CLASS_IMPLIED : CLASS_STORED;
    if (offset < ip)
      return CLASS_IMPLIED;

    // IPv4
    relative = offset - ip;
    if (relative < 20) begin
      case (relative)
        0, 9: return CLASS_IMPLIED;
        1, 8: return (tags == 2) ? CLASS_CARRIED : CLASS_STORED;
        2, 3, 4, 5: return CLASS_CARRIED;
        10, 11: return CLASS_COMPUTED;
        default: return CLASS_STORED;
      endcase
    end

    // TCP, UDP and GTP-U
    relative = offset - ip - 20;
    if (l4 == L4_TCP)
      return (relative < 4) ? CLASS_STORED : CLASS_CARRIED;
    case (relative)
      0, 1: return CLASS_STORED;
      2, 3: return (l4 == L4_GTPU) ? CLASS_IMPLIED : CLASS_STORED;
      4, 5: return CLASS_COMPUTED;
      6, 7: return CLASS_CARRIED;
      8, 9: return CLASS_IMPLIED;
      10, 11: return CLASS_COMPUTED;
      default: return CLASS_STORED;
    endcase
  endfunction

  function automatic byte unsigned implied_byte(int profile, int offset);
    /*verilator no_inline_task*/
    int tags;
    int ip;
    tags = profile_tags(profile);
    ip = 14 + 4 * tags;
    if (tags == 1 && offset == 12) return 8'h81;
    if (tags == 1 && offset == 13) return 8'h00;
    if (tags == 2 && offset == 12) return 8'h88;
    if (tags == 2 && offset == 13) return 8'hA8;
    if (tags == 2 && offset == 16) return 8'h81;
    if (tags == 2 && offset == 17) return 8'h00;
    if (offset == ip - 2) return 8'h08;
    if (offset == ip - 1) return 8'h00;
    if (offset == ip) return 8'h45;
    if (offset == ip + 9) return (profile_l4(profile) == L4_TCP) ? 8'd6 : 8'd17;
    if (offset == ip + 22) return 8'h08;
    if (offset == ip + 23) return 8'h68;
    if (offset == ip + 28) return 8'h30;
    if (offset == ip + 29) return 8'hFF;
    return 8'h00;
  endfunction

  function automatic int carried_count(int profile);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int offset = 0; offset < header_length(profile); offset++)
      if (header_class(profile, offset) == CLASS_CARRIED)
        count++;
    return count;
  endfunction

  function automatic int stored_count(int profile);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int offset = 0; offset < header_length(profile); offset++)
      if (header_class(profile, offset) == CLASS_STORED)
        count++;
    return count;
  endfunction

  // FLOW CLASSIFICATION
  typedef struct {
    int profile;                  // 0 for a raw frame
    int header_length;
    logic [255:0] template_bits;
    logic [31:0] signature;
    logic [15:0] check;
    int index;
    bit fcs_in_header;            // compressible, but the FCS overlaps the header: link CRC inverted
  } flow_t;

  // Template, signature and check of a frame read with a given profile
  function automatic flow_t flow_of(int profile, byte_queue_t frame);
    /*verilator no_inline_task*/
    flow_t flow;
    int slot;
    logic [31:0] crc;
    logic [15:0] check;
    flow.profile = profile;
    flow.header_length = header_length(profile);
    flow.template_bits = '0;
    slot = 0;
    for (int offset = 0; offset < flow.header_length; offset++) begin
      if (header_class(profile, offset) != CLASS_STORED)
        continue;
      if (offset < frame.size() && slot < TEMPLATE_BYTES)
        flow.template_bits[8*slot +: 8] = frame[offset];
      slot++;
    end
    crc = crc32_update(32'hFFFFFFFF, 8'(profile));
    check = crc16_update(16'hFFFF, 8'(profile));
    for (int i = 0; i < TEMPLATE_BYTES; i++) begin
      crc = crc32_update(crc, flow.template_bits[8*i +: 8]);
      check = crc16_update(check, flow.template_bits[8*i +: 8]);
    end
    flow.signature = ~crc;
    flow.check = check;
    flow.index = int'(flow.signature[7:0]);
    flow.fcs_in_header = 0;
    return flow;
  endfunction

  function automatic flow_t raw_flow();
    /*verilator no_inline_task*/
    flow_t flow;
    flow.profile = 0;
    flow.header_length = 0;
    flow.template_bits = '0;
    flow.signature = '0;
    flow.check = '0;
    flow.index = 0;
    flow.fcs_in_header = 0;
    return flow;
  endfunction

  // Frame includes its FCS. The parser decides at the header end, before it can tell the FCS from
  // the header, so the header may run into the FCS as long as it ends before the last byte. Such a
  // frame is classified on those bytes and marked to have its link CRC inverted.
  function automatic flow_t classify(byte_queue_t frame);
    /*verilator no_inline_task*/
    int length;
    int tags;
    int ip;
    int l4_start;
    int l4;
    int total_length;
    int profile;
    logic [15:0] ethertype;
    logic [15:0] sum_check;
    flow_t flow;
    length = frame.size() - 1;
    if (frame.size() < 18)
      return raw_flow();

    // tags and EtherType
    tags = 0;
    ethertype = {frame[12], frame[13]};
    if (ethertype == 16'h88A8) begin
      if (length < 20 || {frame[16], frame[17]} != 16'h8100)
        return raw_flow();
      tags = 2;
    end else if (ethertype == 16'h8100) begin
      tags = 1;
    end
    ip = 14 + 4 * tags;
    if (length < ip + 20)
      return raw_flow();
    if ({frame[ip-2], frame[ip-1]} != 16'h0800)
      return raw_flow();

    // IPv4 header
    if (frame[ip] != 8'h45)
      return raw_flow();
    if ((frame[ip+6] & 8'h3F) != 0 || frame[ip+7] != 0)
      return raw_flow();
    sum_check = ipv4_checksum(frame, ip);
    if (sum_check != {frame[ip+10], frame[ip+11]})
      return raw_flow();
    total_length = {frame[ip+2], frame[ip+3]};
    l4_start = ip + 20;

    // transport
    if (frame[ip+9] == 8'd17) begin
      if (length < l4_start + 8)
        return raw_flow();
      if ({frame[l4_start+4], frame[l4_start+5]} != 16'(total_length - 20))
        return raw_flow();
      l4 = L4_UDP;
      if ({frame[l4_start+2], frame[l4_start+3]} == 16'(GTPU_PORT)) begin
        if (length < l4_start + 16)
          return raw_flow();
        if (frame[l4_start+8] != 8'h30 || frame[l4_start+9] != 8'hFF)
          return raw_flow();
        if ({frame[l4_start+10], frame[l4_start+11]} != 16'(total_length - 36))
          return raw_flow();
        l4 = L4_GTPU;
      end
    end else if (frame[ip+9] == 8'd6) begin
      if (length < l4_start + 20)
        return raw_flow();
      if (frame[l4_start+12][7:4] != 4'd5)
        return raw_flow();
      l4 = L4_TCP;
    end else begin
      return raw_flow();
    end

    // lengths
    profile = 4 * tags + l4;
    if (header_length(profile) > HDR_BYTES)
      return raw_flow();
    if (total_length < 20 + l4_length(l4))
      return raw_flow();
    flow = flow_of(profile, frame);
    flow.fcs_in_header = (frame.size() - 4 < flow.header_length);
    return flow;
  endfunction

  // LINK FRAMES
  typedef struct {
    bit present;
    bit nack;
    int index;
    int gen;
    logic [15:0] check;
  } ack_t;

  function automatic ack_t no_ack();
    /*verilator no_inline_task*/
    ack_t ack;
    ack.present = 0;
    ack.nack = 0;
    ack.index = 0;
    ack.gen = 0;
    ack.check = '0;
    return ack;
  endfunction

  function automatic byte unsigned profile_gen_byte(int profile, int gen);
    /*verilator no_inline_task*/
    return {4'(profile), 1'b0, 3'(gen)};
  endfunction

  // Frame includes its FCS, which is not carried
  function automatic byte_queue_t build_link(int kind, int index, int gen, int profile, ack_t ack,
                                             byte_queue_t frame, bit invert_crc);
    /*verilator no_inline_task*/
    byte_queue_t link;
    int body_length;
    int hlen;
    link.push_back({5'b0, ack.present, 2'(kind)});
    if (ack.present) begin
      link.push_back({ack.nack, 4'b0, 3'(ack.gen)});
      link.push_back(8'(ack.index));
      link.push_back(ack.check[15:8]);
      link.push_back(ack.check[7:0]);
    end
    body_length = frame.size() - 4;
    case (kind)
      KIND_RAW: begin
        for (int i = 0; i < body_length; i++)
          link.push_back(frame[i]);
      end
      KIND_SETUP: begin
        link.push_back(8'(index));
        link.push_back(profile_gen_byte(profile, gen));
        for (int i = 0; i < body_length; i++)
          link.push_back(frame[i]);
      end
      KIND_COMPRESSED: begin
        link.push_back(8'(index));
        link.push_back(profile_gen_byte(profile, gen));
        hlen = header_length(profile);
        for (int i = 0; i < hlen && i < body_length; i++)
          if (header_class(profile, i) == CLASS_CARRIED)
            link.push_back(frame[i]);
        for (int i = hlen; i < body_length; i++)
          link.push_back(frame[i]);
      end
      default: ;
    endcase
    return append_fcs(link, invert_crc);
  endfunction

  // Header restore from context and carried bytes, computed fields filled in
  function automatic byte_queue_t expand_header(int profile, logic [255:0] template_bits, byte_queue_t carried);
    /*verilator no_inline_task*/
    byte_queue_t header;
    int hlen;
    int ip;
    int l4_start;
    int stored_slot;
    int carried_slot;
    int total_length;
    logic [15:0] sum;
    hlen = header_length(profile);
    ip = 14 + 4 * profile_tags(profile);
    l4_start = ip + 20;
    stored_slot = 0;
    carried_slot = 0;
    for (int offset = 0; offset < hlen; offset++) begin
      case (header_class(profile, offset))
        CLASS_IMPLIED: header.push_back(implied_byte(profile, offset));
        CLASS_STORED: begin
          header.push_back(template_bits[8*stored_slot +: 8]);
          stored_slot++;
        end
        CLASS_CARRIED: begin
          header.push_back(carried_slot < carried.size() ? carried[carried_slot] : 8'h00);
          carried_slot++;
        end
        default: header.push_back(8'h00);
      endcase
    end
    total_length = {header[ip+2], header[ip+3]};
    if (profile_l4(profile) != L4_TCP) begin
      header[l4_start+4] = 8'((total_length - 20) >> 8);
      header[l4_start+5] = 8'(total_length - 20);
    end
    if (profile_l4(profile) == L4_GTPU) begin
      header[l4_start+10] = 8'((total_length - 36) >> 8);
      header[l4_start+11] = 8'(total_length - 36);
    end
    sum = ipv4_checksum(header, ip);
    header[ip+10] = sum[15:8];
    header[ip+11] = sum[7:0];
    return header;
  endfunction

  // RESTORER
  typedef struct {
    bit valid;
    int gen;
    int profile;
    logic [255:0] template_bits;
  } context_t;

  localparam int ACTION_NONE = 0;       // ack-only, or dropped for reserved type bits
  localparam int ACTION_OUTPUT = 1;     // frame leaves on the switch port
  localparam int ACTION_CONTEXT = 2;    // compressed frame without a matching context

  class restore_result;
    int crc;                  // fcs_status of the link frame
    bit reserved;
    int kind;
    ack_t ack_in;             // ack field, delivered only with a good CRC
    int action;
    byte_queue_t frame;       // restored frame with its FCS
    bit frame_bad;
    bit store;
    int index;
    int gen;
    int profile;
    context_t stored;
    ack_t ack_out;            // pushed into the outgoing queue
  endclass

  class context_table;
    context_t entry[256];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (entry[i]) begin
        entry[i].valid = 0;
        entry[i].gen = 0;
        entry[i].profile = 0;
        entry[i].template_bits = '0;
      end
    endfunction

    // Apply one whole link frame (CRC included) and say what leaves
    function restore_result restore(byte_queue_t link);
      restore_result result;
      byte_queue_t body;
      byte_queue_t carried;
      int position;
      int end_position;
      int count;
      flow_t flow;
      result = new();
      result.crc = fcs_status(link);
      result.ack_in = no_ack();
      result.ack_out = no_ack();
      result.action = ACTION_NONE;
      result.store = 0;
      result.frame_bad = (result.crc != 1);
      if (link.size() < 5) begin
        result.crc = 0;
        return result;
      end
      end_position = link.size() - 4;
      result.kind = link[0] & 3;
      result.reserved = (link[0] & 8'hF8) != 0;
      if (result.reserved) begin
        result.crc = 0;
        return result;
      end

      // ack field
      position = 1;
      if (link[0][2]) begin
        if (end_position < 5) begin
          result.crc = 0;
          return result;
        end
        result.ack_in.present = (result.crc == 1);
        result.ack_in.nack = link[1][7];
        result.ack_in.gen = link[1] & 7;
        result.ack_in.index = link[2];
        result.ack_in.check = {link[3], link[4]};
        position = 5;
      end

      case (result.kind)
        KIND_RAW: begin
          for (int i = position; i < end_position; i++)
            body.push_back(link[i]);
          result.action = ACTION_OUTPUT;
          result.frame = append_fcs(body, result.frame_bad);
        end

        KIND_SETUP: begin
          if (end_position < position + 2) begin
            result.crc = 0;
            return result;
          end
          result.index = link[position];
          result.profile = link[position+1] >> 4;
          result.gen = link[position+1] & 7;
          for (int i = position + 2; i < end_position; i++)
            body.push_back(link[i]);
          result.action = ACTION_OUTPUT;
          result.frame = append_fcs(body, result.frame_bad);
          if (result.crc == 1 && profile_valid(result.profile)) begin
            flow = flow_of(result.profile, result.frame);
            result.store = 1;
            result.stored.valid = 1;
            result.stored.gen = result.gen;
            result.stored.profile = result.profile;
            result.stored.template_bits = flow.template_bits;
            result.ack_out.present = 1;
            result.ack_out.nack = 0;
            result.ack_out.index = result.index;
            result.ack_out.gen = result.gen;
            result.ack_out.check = flow.check;
            entry[result.index] = result.stored;
          end
        end

        KIND_COMPRESSED: begin
          if (end_position < position + 2) begin
            result.crc = 0;
            return result;
          end
          result.index = link[position];
          result.profile = link[position+1] >> 4;
          result.gen = link[position+1] & 7;
          if (!entry[result.index].valid || entry[result.index].gen != result.gen
              || entry[result.index].profile != result.profile) begin
            result.action = ACTION_CONTEXT;
            result.ack_out.present = 1;
            result.ack_out.nack = 1;
            result.ack_out.index = result.index;
            result.ack_out.gen = result.gen;
            result.ack_out.check = '0;
            return result;
          end
          count = carried_count(result.profile);
          position += 2;
          // The restorer cannot tell the link CRC from carried bytes until the frame ends, so a
          // frame cut inside its header takes CRC bytes into the header (its FCS is then bad).
          for (int i = 0; i < count && position < link.size(); i++) begin
            carried.push_back(link[position]);
            position++;
          end
          body = expand_header(result.profile, entry[result.index].template_bits, carried);
          for (int i = position; i < end_position; i++)
            body.push_back(link[i]);
          result.action = ACTION_OUTPUT;
          result.frame = append_fcs(body, result.frame_bad);
        end

        default: begin
          result.action = ACTION_NONE;
        end
      endcase
      return result;
    endfunction
  endclass

endpackage
