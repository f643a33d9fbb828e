`timescale 1ns / 1ps

module casarca_tb #(
  parameter real LATENCY_LIMIT_NS = 170.0
);

  import hce_reference::*;
  import hce_pkg::HDR_BYTES;

  // SETTINGS
  string test_name = "workload";
  string fault_macro = "";
  real core_period = 7.5;
  real sw_period = 10.0;
  real rd_period = 10.0;
  real tck_period = 40.0;
  real far_switch_period = 10.0;
  real watchdog_ns = 1_500_000.0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sw_rx_clk = 1'b0;
  logic [7:0] sw_rxd = 8'h00;
  logic sw_rx_dv = 1'b0;
  logic rd_rx_clk = 1'b0;
  logic [7:0] rd_rxd = 8'h00;
  logic rd_rx_dv = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire sw_tx_clk;
  wire [7:0] sw_txd;
  wire sw_tx_en;
  wire rd_tx_clk;
  wire [7:0] rd_txd;
  wire rd_tx_en;
  wire spi_miso;
  wire tdo;

  casarca dut (
    .clk(clk),
    .rst_n(rst_n),
    .sw_rx_clk(sw_rx_clk),
    .sw_rxd(sw_rxd),
    .sw_rx_dv(sw_rx_dv),
    .rd_rx_clk(rd_rx_clk),
    .rd_rxd(rd_rxd),
    .rd_rx_dv(rd_rx_dv),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .sw_tx_clk(sw_tx_clk),
    .sw_txd(sw_txd),
    .sw_tx_en(sw_tx_en),
    .rd_tx_clk(rd_tx_clk),
    .rd_txd(rd_txd),
    .rd_tx_en(rd_tx_en),
    .spi_miso(spi_miso),
    .tdo(tdo)
  );

  // REGISTER MAP
  localparam int REG_ID = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_AGING = 'h02;
  localparam int REG_STATUS = 'h03;
  localparam int REG_QUIET = 'h04;
  localparam logic [31:0] QUIET_RESET = 32'h00020000;
  localparam logic [31:0] QUIET_BENCH = 32'h00000040;
  localparam int REG_SW_IN = 'h10;
  localparam int REG_FCS_ERRORS = 'h11;
  localparam int REG_RAW_SENT = 'h12;
  localparam int REG_SETUP_SENT = 'h13;
  localparam int REG_COMPRESSED_SENT = 'h14;
  localparam int REG_ACK_ONLY_SENT = 'h15;
  localparam int REG_LINK_IN = 'h16;
  localparam int REG_CRC_ERRORS = 'h17;
  localparam int REG_RESTORED = 'h18;
  localparam int REG_ROOM_DROPS = 'h19;
  localparam int REG_CONTEXT_DROPS = 'h1A;
  localparam int REG_ACKS_ACCEPTED = 'h1B;
  localparam int REG_NACKS_ACCEPTED = 'h1C;
  localparam int REG_AGED = 'h1D;
  localparam int REG_LEARNED = 'h1E;
  localparam int REG_NACKS_SENT = 'h1F;

  localparam logic [31:0] CHIP_ID = 32'hCA5C0001;
  localparam logic [31:0] IDCODE = 32'h1CA5C001;
  localparam logic [31:0] AGING_RESET = 32'h00041000;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // disturbance kinds
  localparam int DISTURB_CORE = 0;
  localparam int DISTURB_SWITCH = 1;
  localparam int DISTURB_RADIO = 2;
  localparam int DISTURB_BIST = 3;

  // loopback fault actions
  localparam int FAULT_DROP = 0;
  localparam int FAULT_CORRUPT = 1;
  localparam int FAULT_SET_GEN = 2;
  localparam int MATCH_ACK_PRESENT = 4;

  // REPORTING
  int error_count = 0;
  bit monitors_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60)
      $display("[%0.1f ns] BENCH ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic string bytes_text(byte_queue_t data, int first, int count);
    /*verilator no_inline_task*/
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x ", data[i])};
    return text;
  endfunction

  function automatic int first_difference(byte_queue_t seen, byte_queue_t expected);
    /*verilator no_inline_task*/
    int length;
    length = (seen.size() < expected.size()) ? seen.size() : expected.size();
    for (int i = 0; i < length; i++)
      if (seen[i] != expected[i])
        return i;
    if (seen.size() != expected.size())
      return length;
    return -1;
  endfunction

  function automatic bit is_prefix(byte_queue_t part, byte_queue_t whole, int part_length);
    /*verilator no_inline_task*/
    if (part_length > whole.size() || part_length > part.size())
      return 0;
    for (int i = 0; i < part_length; i++)
      if (part[i] != whole[i])
        return 0;
    return 1;
  endfunction

  // FRAME BUILDING
  typedef struct {
    int tags;
    int l4;
    logic [47:0] da;
    logic [47:0] sa;
    logic [15:0] tci_outer;
    logic [15:0] tci_inner;
    logic [7:0] dscp;
    logic [7:0] ttl;
    logic [31:0] source;
    logic [31:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] teid;
    int padding;
  } flow_spec_t;

  int spec_number = 1;
  bit index_used[256];

  function automatic flow_spec_t basic_spec(int number, int tags, int l4);
    /*verilator no_inline_task*/
    flow_spec_t spec;
    spec.tags = tags;
    spec.l4 = l4;
    spec.da = 48'h02_1C_A5_00_00_00 + 48'(number * 17);
    spec.sa = 48'h02_1C_A5_80_00_00 + 48'(number * 29);
    spec.tci_outer = 16'h0064 + 16'(number);
    spec.tci_inner = 16'h2200 + 16'(number);
    spec.dscp = 8'h28;
    spec.ttl = 8'd63;
    spec.source = 32'h0A01_0000 + 32'(number * 3);
    spec.destination = 32'hC0A8_0000 + 32'(number * 5);
    spec.source_port = 16'd4000 + 16'(number);
    spec.destination_port = (l4 == L4_GTPU) ? 16'(GTPU_PORT) : 16'd6000 + 16'(number);
    spec.teid = 32'h5100_0000 + 32'(number * 11);
    spec.padding = 0;
    return spec;
  endfunction

  function automatic void put16(ref byte_queue_t data, input logic [15:0] value);
    /*verilator no_inline_task*/
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref byte_queue_t data, input logic [31:0] value);
    /*verilator no_inline_task*/
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic int spec_header_length(flow_spec_t spec);
    /*verilator no_inline_task*/
    return 14 + 4 * spec.tags + 20 + l4_length(spec.l4);
  endfunction

  function automatic void set_ip_checksum(ref byte_queue_t frame, input int ip);
    /*verilator no_inline_task*/
    logic [15:0] sum;
    sum = ipv4_checksum(frame, ip);
    frame[ip+10] = sum[15:8];
    frame[ip+11] = sum[7:0];
  endfunction

  function automatic byte_queue_t refresh_fcs(byte_queue_t frame);
    /*verilator no_inline_task*/
    byte_queue_t body;
    body = frame[0:frame.size()-5];
    return append_fcs(body, 0);
  endfunction

  // Whole frame with FCS, frame_length counts the FCS
  function automatic byte_queue_t make_frame(flow_spec_t spec, int frame_length, int serial);
    /*verilator no_inline_task*/
    byte_queue_t frame;
    int ip;
    int total_length;
    int payload;
    ip = 14 + 4 * spec.tags;
    total_length = frame_length - 4 - ip - spec.padding;
    payload = total_length - 20 - l4_length(spec.l4);
    if (payload < 0)
      return frame;

    // Ethernet and tags
    put32(frame, spec.da[47:16]);
    put16(frame, spec.da[15:0]);
    put32(frame, spec.sa[47:16]);
    put16(frame, spec.sa[15:0]);
    if (spec.tags == 1) begin
      put16(frame, 16'h8100);
      put16(frame, spec.tci_outer);
    end
    if (spec.tags == 2) begin
      put16(frame, 16'h88A8);
      put16(frame, spec.tci_outer);
      put16(frame, 16'h8100);
      put16(frame, spec.tci_inner);
    end
    put16(frame, 16'h0800);

    // IPv4
    frame.push_back(8'h45);
    frame.push_back(spec.dscp);
    put16(frame, 16'(total_length));
    put16(frame, 16'(serial * 7 + 1));
    put16(frame, 16'h4000);
    frame.push_back(spec.ttl);
    frame.push_back((spec.l4 == L4_TCP) ? 8'd6 : 8'd17);
    put16(frame, 16'h0000);
    put32(frame, spec.source);
    put32(frame, spec.destination);
    set_ip_checksum(frame, ip);

    // transport
    if (spec.l4 == L4_TCP) begin
      put16(frame, spec.source_port);
      put16(frame, spec.destination_port);
      put32(frame, 32'h1000_0000 + 32'(serial * 1460));
      put32(frame, 32'h2000_0000 + 32'(serial * 3));
      put16(frame, 16'h5018);
      put16(frame, 16'h4000 + 16'(serial));
      put16(frame, 16'hC000 ^ 16'(serial * 13));
      put16(frame, 16'(serial & 3));
    end else begin
      put16(frame, spec.source_port);
      put16(frame, spec.destination_port);
      put16(frame, 16'(total_length - 20));
      put16(frame, 16'hA000 ^ 16'(serial * 5));
      if (spec.l4 == L4_GTPU) begin
        frame.push_back(8'h30);
        frame.push_back(8'hFF);
        put16(frame, 16'(total_length - 36));
        put32(frame, spec.teid);
      end
    end

    // payload and padding
    for (int i = 0; i < payload; i++)
      frame.push_back(8'(serial * 3 + i * 7 + 1));
    for (int i = 0; i < spec.padding; i++)
      frame.push_back(8'h00);
    return append_fcs(frame, 0);
  endfunction

  // Pick spec numbers until the flow lands on an unused index
  function automatic flow_spec_t unique_spec(int tags, int l4);
    flow_spec_t spec;
    flow_t flow;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      spec = basic_spec(spec_number, tags, l4);
      spec_number++;
      flow = classify(make_frame(spec, spec_header_length(spec) + 4 + 8, 0));
      if (flow.profile == 0) begin
        fail($sformatf("bench flow spec tags %0d l4 %0d is not compressible", tags, l4));
        return spec;
      end
      if (!index_used[flow.index]) begin
        index_used[flow.index] = 1'b1;
        return spec;
      end
    end
    fail("no free index for a bench flow");
    return spec;
  endfunction

  function automatic int spec_index(flow_spec_t spec);
    flow_t flow;
    flow = classify(make_frame(spec, spec_header_length(spec) + 4 + 8, 0));
    return flow.index;
  endfunction

  // SWITCH FRAMES
  class switch_frame;
    int id;
    byte_queue_t bytes;
    bit fcs_bad;
    flow_t flow;
    int header_bytes;
    int gap;
    bit started;
    realtime t_first;
    realtime t_header;
    realtime t_end;
    bit optional;
    bit cut_ok;
    bit must_vanish;
    int kind_seen;
    realtime t_link;
    realtime t_link_end;
    int link_number;
    realtime t_restored;
    bit restored;
  endclass

  int next_frame_id = 0;
  switch_frame sw_pending[$];
  switch_frame sw_inflight[$];
  switch_frame frames_by_id[int];

  function automatic switch_frame new_switch_frame(byte_queue_t bytes, int gap);
    switch_frame frame;
    if (bytes.size() == 0)
      fail("bench frame is too short for its header");
    frame = new();
    frame.id = next_frame_id;
    next_frame_id++;
    frame.bytes = bytes;
    frame.flow = classify(bytes);
    frame.fcs_bad = (fcs_status(bytes) != 1) || frame.flow.fcs_in_header;
    if (frame.flow.profile != 0)
      frame.header_bytes = frame.flow.header_length;
    else
      frame.header_bytes = (bytes.size() < HDR_BYTES) ? bytes.size() : HDR_BYTES;
    frame.gap = gap;
    frame.kind_seen = -1;
    frame.t_restored = 0;
    frame.restored = 0;
    frames_by_id[frame.id] = frame;
    return frame;
  endfunction

  function automatic switch_frame queue_frame(byte_queue_t bytes, int gap = 20);
    switch_frame frame;
    frame = new_switch_frame(bytes, gap);
    sw_pending.push_back(frame);
    return frame;
  endfunction

  function automatic byte_queue_t with_bad_fcs(byte_queue_t frame);
    /*verilator no_inline_task*/
    byte_queue_t result;
    result = frame;
    result[result.size()-1] = result[result.size()-1] ^ 8'h5A;
    return result;
  endfunction

  // DISTURBANCE WINDOWS
  // A window covers the frames that a reset or BIST run may lose. It closes when the receive paths
  // accept frames again: after the sweep and the ready synchronizers for the core, and after the FIFO
  // release for a port. A BIST window stays open for BIST_READ_NS after the bench reads done, because
  // done is seen up to a TAP poll after the paths reopen, and only then does the bench clear its
  // context model.
  localparam real SWEEP_NS = 2500.0;         // 256 sweep cycles and the synchronizers
  localparam real PORT_RESET_NS = 500.0;
  localparam real BIST_READ_NS = 3000.0;

  class window_t;
    realtime from_time;
    realtime to_time;
    bit cut;
  endclass

  window_t windows[$];
  bit tallies_exact = 1'b1;

  // 0 clear of every window, 1 inside one, 2 inside one that may cut
  function automatic int window_overlap(realtime start_time, realtime end_time);
    int result;
    result = 0;
    foreach (windows[i]) begin
      if (end_time >= windows[i].from_time && start_time <= windows[i].to_time) begin
        if (windows[i].cut)
          result = 2;
        else if (result == 0)
          result = 1;
      end
    end
    return result;
  endfunction

  function automatic window_t open_window(realtime from_time, realtime to_time, bit cut);
    window_t window;
    window = new();
    window.from_time = from_time;
    window.to_time = to_time;
    window.cut = cut;
    windows.push_back(window);
    return window;
  endfunction

  // COMPRESSOR TRACKER
  bit slot_valid[256];
  bit slot_acked[256];
  int slot_gen[256];
  int slot_profile[256];
  logic [255:0] slot_template[256];
  logic [15:0] slot_check[256];
  bit slot_maybe_ack[256];
  bit slot_maybe_nack[256];
  bit slot_uncertain[256];
  bit slot_early_ack[256];
  ack_t early_ack[256];
  realtime slot_last_use[256];
  realtime tracker_clear_time = 0;
  int aging_interval = 'h1000;
  int aging_limit = 4;
  int quiet_cycles = 'h20000;
  realtime quiet_sure_until = 1.0e12;    // lookups before this must answer raw
  realtime quiet_maybe_until = 1.0e12;   // and up to this they may

  function automatic void tracker_clear();
    for (int i = 0; i < 256; i++) begin
      slot_valid[i] = 0;
      slot_acked[i] = 0;
      slot_gen[i] = 0;
      slot_profile[i] = 0;
      slot_template[i] = '0;
      slot_check[i] = '0;
      slot_maybe_ack[i] = 0;
      slot_maybe_nack[i] = 0;
      slot_uncertain[i] = 0;
      slot_early_ack[i] = 0;
      slot_last_use[i] = $realtime;
    end
    tracker_clear_time = $realtime;
  endfunction

  function automatic bit may_have_aged(int index, realtime lookup_time);
    real sweep;
    int visits;
    if (aging_interval == 0)
      return 0;
    sweep = 256.0 * aging_interval * core_period;
    visits = (aging_limit > 0) ? aging_limit - 1 : 0;
    return (lookup_time - slot_last_use[index]) >= visits * sweep - 300.0;
  endfunction

  // link decision tallies
  int tally_learned = 0;
  int tally_ack_transitions = 0;
  int tally_sw_in = 0;
  int tally_fcs_errors = 0;
  int tally_kind[4] = '{0, 0, 0, 0};
  int tally_link_in = 0;
  int tally_crc_errors = 0;
  int tally_restored = 0;
  int tally_context_drops = 0;
  int tally_nacks_possible = 0;
  int tally_nacks_sent = 0;
  int tally_room_missing = 0;

  function automatic void clear_tallies();
    tally_learned = 0;
    tally_ack_transitions = 0;
    tally_sw_in = 0;
    tally_fcs_errors = 0;
    tally_kind = '{0, 0, 0, 0};
    tally_link_in = 0;
    tally_crc_errors = 0;
    tally_restored = 0;
    tally_context_drops = 0;
    tally_nacks_possible = 0;
    tally_nacks_sent = 0;
    tally_room_missing = 0;
    tallies_exact = 1'b1;
  endfunction

  function automatic void learn_slot(int index, int gen, flow_t flow, realtime lookup_time);
    slot_valid[index] = 1;
    slot_acked[index] = 0;
    slot_gen[index] = gen;
    slot_profile[index] = flow.profile;
    slot_template[index] = flow.template_bits;
    slot_check[index] = flow.check;
    slot_maybe_ack[index] = 0;
    slot_maybe_nack[index] = 0;
    slot_uncertain[index] = 0;
    slot_last_use[index] = lookup_time;
    if (slot_early_ack[index] && early_ack[index].gen == gen && early_ack[index].check == flow.check)
      slot_maybe_ack[index] = 1;
    slot_early_ack[index] = 0;
    tally_learned++;
  endfunction

  // Judge one lookup decision against the tracked compressor state
  function automatic void check_decision(switch_frame frame, int kind, int index, int gen, int profile);
    flow_t flow;
    int slot;
    bit same;
    string who;
    flow = frame.flow;
    who = $sformatf("switch frame %0d (profile %0d index %0d)", frame.id, flow.profile, flow.index);
    if (flow.profile == 0) begin
      if (kind != KIND_RAW)
        fail($sformatf("%s is not compressible but went out as kind %0d", who, kind));
      return;
    end
    slot = flow.index;
    if (frame.t_header < quiet_sure_until) begin
      if (kind != KIND_RAW)
        fail($sformatf("%s went out as kind %0d during the quiet time", who, kind));
      return;
    end
    if (kind == KIND_RAW && frame.t_header < quiet_maybe_until)
      return;
    if (kind != KIND_RAW && (index != slot || profile != flow.profile)) begin
      fail($sformatf("%s went out with index %0d profile %0d", who, index, profile));
      return;
    end
    same = slot_valid[slot] && slot_profile[slot] == flow.profile && slot_template[slot] == flow.template_bits;

    // slot state unknown after a skipped frame
    if (slot_uncertain[slot]) begin
      if (kind != KIND_RAW) begin
        slot_valid[slot] = 1;
        slot_acked[slot] = (kind == KIND_COMPRESSED);
        slot_gen[slot] = gen;
        slot_profile[slot] = flow.profile;
        slot_template[slot] = flow.template_bits;
        slot_check[slot] = flow.check;
        slot_maybe_ack[slot] = kind == KIND_SETUP && slot_early_ack[slot] && early_ack[slot].gen == gen
                               && early_ack[slot].check == flow.check;
        slot_maybe_nack[slot] = 0;
        slot_uncertain[slot] = 0;
        slot_early_ack[slot] = 0;
        slot_last_use[slot] = frame.t_header;
      end
      return;
    end

    if (kind == KIND_RAW) begin
      if (!slot_valid[slot])
        fail($sformatf("%s went out raw on a free slot", who));
      else if (same)
        fail($sformatf("%s went out raw although its context is live", who));
      return;
    end

    if (!slot_valid[slot] || (!same && may_have_aged(slot, frame.t_header))
        || (same && kind == KIND_SETUP && gen != slot_gen[slot] && may_have_aged(slot, frame.t_header))) begin
      if (kind == KIND_SETUP && gen == ((slot_gen[slot] + 1) % 8)) begin
        learn_slot(slot, gen, flow, frame.t_header);
        return;
      end
      if (!slot_valid[slot]) begin
        fail($sformatf("%s on a free slot went out as kind %0d gen %0d, expected setup gen %0d", who, kind,
                       gen, (slot_gen[slot] + 1) % 8));
        return;
      end
    end

    if (!same) begin
      fail($sformatf("%s collides with a live context but went out as kind %0d", who, kind));
      return;
    end
    if (gen != slot_gen[slot]) begin
      fail($sformatf("%s went out with gen %0d, context has gen %0d", who, gen, slot_gen[slot]));
      return;
    end
    if (kind == KIND_SETUP && slot_acked[slot]) begin
      if (slot_maybe_nack[slot]) begin
        slot_acked[slot] = 0;
        slot_maybe_nack[slot] = 0;
      end else begin
        fail($sformatf("%s went out as setup although its context was acknowledged", who));
      end
    end
    if (kind == KIND_COMPRESSED && !slot_acked[slot]) begin
      if (slot_maybe_ack[slot]) begin
        slot_acked[slot] = 1;
        slot_maybe_ack[slot] = 0;
        tally_ack_transitions++;
      end else begin
        fail($sformatf("%s went out compressed without a matching acknowledgment", who));
      end
    end
    slot_last_use[slot] = frame.t_header;
  endfunction

  // An ack or nack reached the lookup inside a good link frame. An ack can reach the chip after it has
  // learned the slot again but before the bench has seen that setup frame leave, or while the bench is
  // unsure of the slot after a reset, so it is kept for the setup frame that follows.
  function automatic void ack_delivered(ack_t ack);
    int slot;
    slot = ack.index;
    if (slot_uncertain[slot]) begin
      if (!ack.nack) begin
        slot_early_ack[slot] = 1;
        early_ack[slot] = ack;
      end
      return;
    end
    if (ack.nack) begin
      if (slot_valid[slot] && slot_gen[slot] == ack.gen) begin
        slot_maybe_nack[slot] = 1;
        slot_maybe_ack[slot] = 0;
        tally_nacks_possible++;
      end
      return;
    end
    if (slot_valid[slot] && slot_gen[slot] == ack.gen && slot_check[slot] == ack.check) begin
      slot_maybe_ack[slot] = 1;
      slot_maybe_nack[slot] = 0;
    end
    if (!slot_valid[slot]) begin
      slot_early_ack[slot] = 1;
      early_ack[slot] = ack;
    end
  endfunction

  // EXPECTED ACKNOWLEDGMENTS
  class ack_expect;
    ack_t ack;
    bit optional;
    real idle_ns;
    bit reported;
  endclass

  ack_expect acks_expected[$];

  // The outgoing queue holds four acks and drops new ones when full, so an ack behind three others may vanish.
  function automatic void expect_ack(ack_t ack, bit optional);
    ack_expect entry;
    int waiting;
    waiting = 0;
    foreach (acks_expected[i])
      if (!acks_expected[i].optional)
        waiting++;
    entry = new();
    entry.ack = ack;
    entry.optional = optional || waiting >= 3;
    entry.idle_ns = 0;
    entry.reported = 0;
    acks_expected.push_back(entry);
  endfunction

  function automatic bit same_ack(ack_t seen, ack_t expected);
    /*verilator no_inline_task*/
    if (seen.nack != expected.nack || seen.index != expected.index || seen.gen != expected.gen)
      return 0;
    return seen.nack || seen.check == expected.check;
  endfunction

  // FAR END
  context_table near_table = new();
  context_table far_table = new();
  bit near_uncertain[256];
  bit far_mode = 1'b0;
  bit rd_hold = 1'b0;

  // far compressor state, driven by acks seen on rd_tx
  bit far_valid[256];
  bit far_acked[256];
  int far_gen[256];
  logic [255:0] far_template[256];
  int far_profile[256];
  logic [15:0] far_check[256];
  ack_t far_acks[$];

  class link_item;
    byte_queue_t bytes;
    realtime not_before;
    int gap;
    int origin;            // switch frame id, or -1 for a far or injected frame
    byte_queue_t original; // far frame the far compressor sent
    real spacing;          // least time from the previous delivery start
  endclass

  realtime last_capture_start = -1.0;
  realtime last_delivery_start = -1.0e6;

  link_item link_queue[$];
  int deliveries = 0;
  bit delivering = 1'b0;
  bit delivering_cut_seen = 1'b0;
  byte_queue_t delivering_frame;

  class fault_rule;
    int match;             // link kind, or MATCH_ACK_PRESENT
    int action;
    int count;
    int value;
  endclass

  fault_rule fault_rules[$];

  function automatic void add_fault(int match, int action, int count, int value = 0);
    fault_rule rule;
    rule = new();
    rule.match = match;
    rule.action = action;
    rule.count = count;
    rule.value = value;
    fault_rules.push_back(rule);
  endfunction

  function automatic void queue_link(byte_queue_t bytes, int origin, int gap = 8, realtime not_before = 0);
    link_item item;
    item = new();
    item.bytes = bytes;
    item.origin = origin;
    item.gap = gap;
    item.not_before = not_before;
    item.spacing = 0.0;
    link_queue.push_back(item);
  endfunction

  function automatic void far_snoop_ack(ack_t ack);
    if (ack.nack || !far_valid[ack.index])
      return;
    if (far_gen[ack.index] == ack.gen && far_check[ack.index] == ack.check)
      far_acked[ack.index] = 1;
  endfunction

  // Far compressor: link frame for one far switch frame
  function automatic byte_queue_t far_compress(byte_queue_t frame, output int kind);
    flow_t flow;
    ack_t ack;
    int slot;
    flow = classify(frame);
    ack = no_ack();
    if (far_acks.size() > 0)
      ack = far_acks.pop_front();
    if (flow.profile == 0) begin
      kind = KIND_RAW;
      return build_link(KIND_RAW, 0, 0, 0, ack, frame, 0);
    end
    slot = flow.index;
    if (!far_valid[slot] || far_template[slot] != flow.template_bits || far_profile[slot] != flow.profile) begin
      far_valid[slot] = 1;
      far_acked[slot] = 0;
      far_gen[slot] = (far_gen[slot] + 1) % 8;
      far_template[slot] = flow.template_bits;
      far_profile[slot] = flow.profile;
      far_check[slot] = flow.check;
    end
    kind = far_acked[slot] ? KIND_COMPRESSED : KIND_SETUP;
    return build_link(kind, slot, far_gen[slot], flow.profile, ack, frame, 0);
  endfunction

  // EXPECTED SWITCH OUTPUT
  class output_expect;
    byte_queue_t bytes;
    bit bad_fcs;
    bit optional;
    bit cut_ok;
    bit room_drop_ok;
    int origin;
  endclass

  output_expect outputs_expected[$];

  function automatic void expect_output(byte_queue_t bytes, bit bad_fcs, bit optional, bit cut_ok, int origin);
    output_expect entry;
    entry = new();
    entry.bytes = bytes;
    entry.bad_fcs = bad_fcs;
    entry.optional = optional;
    entry.cut_ok = cut_ok;
    entry.room_drop_ok = 0;
    entry.origin = origin;
    outputs_expected.push_back(entry);
  endfunction

  bit allow_room_drops = 1'b0;

  // A link frame has been fully delivered on rd_rx
  function automatic void link_delivered(link_item item, realtime start_time, realtime end_time);
    restore_result result;
    int overlap;
    bit uncertain;
    bit context_uncertain;
    overlap = window_overlap(start_time, end_time);
    uncertain = (overlap != 0);
    context_uncertain = 0;
    if (item.bytes.size() >= 7 && (item.bytes[0] & 8'hFB) == KIND_COMPRESSED) begin
      if (item.bytes[0][2])
        context_uncertain = near_uncertain[item.bytes[5]];
      else
        context_uncertain = near_uncertain[item.bytes[1]];
    end
    result = near_table.restore(item.bytes);
    if (!uncertain) begin
      tally_link_in++;
      if (result.crc != 1)
        tally_crc_errors++;
    end
    if (result.ack_in.present)
      ack_delivered(result.ack_in);
    if (result.store)
      near_uncertain[result.index] = uncertain;

    case (result.action)
      ACTION_OUTPUT: begin
        if (!delivering_cut_seen) begin
          expect_output(result.frame, result.frame_bad, uncertain || context_uncertain || allow_room_drops,
                        overlap == 2, item.origin);
          if (allow_room_drops)
            outputs_expected[$].room_drop_ok = 1;
        end
        if (!uncertain && !context_uncertain && item.original.size() > 0 && result.crc == 1
            && result.frame != item.original)
          fail($sformatf("reference restore of a far frame differs from the frame at byte %0d",
                         first_difference(result.frame, item.original)));
        if (context_uncertain)
          expect_ack(result.ack_out.present ? result.ack_out : no_ack(), 1);
      end
      ACTION_CONTEXT: begin
        if (!uncertain && !context_uncertain && !allow_room_drops) begin
          tally_context_drops++;
          tally_nacks_sent++;
        end
        expect_ack(result.ack_out, uncertain || context_uncertain || allow_room_drops);
      end
      default: ;
    endcase
    if (result.store || (result.kind == KIND_SETUP && uncertain && result.ack_out.present))
      expect_ack(result.ack_out, uncertain || allow_room_drops);
  endfunction

  // Far restorer: our link frame arrives at the far end
  function automatic void far_receive(byte_queue_t link, switch_frame frame);
    restore_result result;
    result = far_table.restore(link);
    if (result.ack_in.present)
      far_snoop_ack(result.ack_in);
    if (result.store)
      far_acks.push_back(result.ack_out);
    if (result.action == ACTION_CONTEXT)
      fail($sformatf("far end has no context for compressed link frame of switch frame %0d",
                     frame == null ? -1 : frame.id));
    if (result.action == ACTION_OUTPUT && frame != null && !frame.fcs_bad && !frame.cut_ok
        && result.frame != frame.bytes)
      fail($sformatf("far end restores switch frame %0d wrongly at byte %0d", frame.id,
                     first_difference(result.frame, frame.bytes)));
  endfunction

  // Looped frames keep the spacing they had on rd_tx, so that store and forward adds no bursts of its own.
  function automatic void forward_link(byte_queue_t link, switch_frame frame, int kind, realtime first_time);
    byte_queue_t bytes;
    int position;
    real spacing;
    bytes = link;
    if (rd_loop) begin
      link_item item;
      item = new();
      item.bytes = bytes;
      item.origin = (frame == null) ? -1 : frame.id;
      link_delivered(item, first_time, $realtime);
      return;
    end
    if (far_mode) begin
      far_receive(bytes, frame);
      return;
    end
    spacing = (last_capture_start < 0.0) ? 0.0 : first_time - last_capture_start;
    last_capture_start = first_time;
    foreach (fault_rules[i]) begin
      if (fault_rules[i].count == 0)
        continue;
      if (fault_rules[i].match == MATCH_ACK_PRESENT ? !bytes[0][2] : fault_rules[i].match != kind)
        continue;
      fault_rules[i].count--;
      case (fault_rules[i].action)
        FAULT_DROP: begin
          note($sformatf("far end drops a kind %0d link frame (switch frame %0d)", kind,
                         frame == null ? -1 : frame.id));
          return;
        end
        FAULT_CORRUPT: begin
          bytes[bytes.size()-5] = bytes[bytes.size()-5] ^ 8'h10;
          note($sformatf("far end corrupts a kind %0d link frame (switch frame %0d)", kind,
                         frame == null ? -1 : frame.id));
        end
        FAULT_SET_GEN: begin
          position = bytes[0][2] ? 6 : 2;
          bytes = bytes[0:bytes.size()-5];
          bytes[position] = (bytes[position] & 8'hF8) | 8'(fault_rules[i].value & 7);
          bytes = append_fcs(bytes, 0);
          note($sformatf("far end rewrites the gen of switch frame %0d to %0d", frame == null ? -1 : frame.id,
                         fault_rules[i].value & 7));
        end
        default: ;
      endcase
      break;
    end
    queue_link(bytes, frame == null ? -1 : frame.id);
    link_queue[$].spacing = spacing;
  endfunction

  // LINK FRAME CHECK
  realtime previous_data_last = -1000.0;
  real latency_max = 0.0;
  int latency_frame = -1;
  real profile_latency_max[16];
  int profile_latency_frame[16];
  int profile_latency_count[16];
  int link_frames_seen = 0;
  int ack_watch_index = -1;              // far flow whose ack is followed
  int ack_watch_frame = -1;
  int ack_watch_kind = -1;
  realtime ack_watch_time = 0;

  // every frame seen on rd_tx and sw_tx, as length and FCS state
  int link_log_length[$];
  int link_log_crc[$];
  int switch_log_length[$];
  int switch_log_crc[$];
  bit keep_switch_frames = 1'b0;
  output_expect switch_frames_kept[$];

  function automatic bit link_matches(switch_frame frame, byte_queue_t link, int kind, int crc_state,
                                      int index, int gen, int profile, ack_t ack);
    byte_queue_t expected;
    expected = build_link(kind, index, gen, profile, ack, frame.bytes, frame.fcs_bad);
    if (link == expected)
      return 1;
    if (frame.cut_ok && crc_state == 2)
      return is_prefix(link, expected, link.size() - 4);
    return 0;
  endfunction

  // A link frame cut by a reset carries a correct prefix of what its switch frame would have made,
  // and then either no CRC at all or an inverted one. Only frames exposed to a cutting window qualify.
  function automatic int cut_fragment_of(byte_queue_t link, int crc_state);
    byte_queue_t head;
    byte_queue_t expected;
    ack_t ack;
    int position;
    int index;
    int gen;
    int profile;
    head = link;
    while (head.size() < 12)
      head.push_back(8'h00);
    ack = no_ack();
    position = 1;
    if (head[0][2]) begin
      ack.present = 1;
      ack.nack = head[1][7];
      ack.gen = head[1] & 7;
      ack.index = head[2];
      ack.check = {head[3], head[4]};
      position = 5;
    end
    index = head[position];
    profile = head[position+1] >> 4;
    gen = head[position+1] & 7;
    for (int i = 0, mandatory = 0; i < sw_inflight.size() && mandatory < 16; i++) begin
      if (!sw_inflight[i].started)
        break;
      if (!sw_inflight[i].optional)
        mandatory++;
      if (!sw_inflight[i].cut_ok)
        continue;
      expected = build_link(head[0] & 3, index, gen, profile, ack, sw_inflight[i].bytes, sw_inflight[i].fcs_bad);
      if (link.size() < expected.size() && crc_state != 1 && is_prefix(link, expected, link.size()))
        return i;
      if (link.size() > 4 && crc_state == 2 && is_prefix(link, expected, link.size() - 4))
        return i;
    end
    return -1;
  endfunction

  function automatic void check_ack_field(ack_t ack, bit tolerant);
    int match;
    match = -1;
    for (int i = 0; i < acks_expected.size(); i++) begin
      if (same_ack(ack, acks_expected[i].ack)) begin
        match = i;
        break;
      end
      if (!acks_expected[i].optional)
        break;
    end
    if (match < 0) begin
      if (!tolerant)
        fail($sformatf("unexpected %s (index %0d gen %0d check %04x) on rd_tx, next expected %s",
                       ack.nack ? "nack" : "ack", ack.index, ack.gen, ack.check,
                       acks_expected.size() ? $sformatf("%s index %0d gen %0d check %04x",
                         acks_expected[0].ack.nack ? "nack" : "ack", acks_expected[0].ack.index,
                         acks_expected[0].ack.gen, acks_expected[0].ack.check) : "none"));
      return;
    end
    for (int i = 0; i <= match; i++)
      void'(acks_expected.pop_front());
    far_snoop_ack(ack);
  endfunction

  function automatic void check_link_frame(byte_queue_t link, realtime first_time, realtime last_time);
    int crc_state;
    int kind;
    int index;
    int gen;
    int profile;
    int position;
    int overlap;
    bit tolerant;
    ack_t ack;
    switch_frame frame;
    int skipped;
    real reference;
    real latency;

    link_frames_seen++;
    link_log_length.push_back(link.size());
    link_log_crc.push_back(fcs_status(link));
    overlap = window_overlap(first_time, last_time);
    tolerant = (overlap != 0);
    crc_state = fcs_status(link);
    if (link.size() < 5 || crc_state == 0 || (link[0] & 8'hF8) != 0) begin
      // a cut ack-only frame loses an ack and no frame
      if (overlap == 2 && link.size() < 9 && crc_state != 1 && link[0] == {5'b0, 1'b1, 2'(KIND_ACK_ONLY)})
        return;
      skipped = cut_fragment_of(link, crc_state);
      if (skipped < 0) begin
        fail($sformatf("link frame of %0d bytes on rd_tx has a bad CRC or type and is no cut switch frame: %s",
                       link.size(), bytes_text(link, 0, 16)));
        return;
      end
      for (int i = 0; i <= skipped; i++) begin
        switch_frame lost;
        lost = sw_inflight.pop_front();
        if (!lost.optional)
          fail($sformatf("switch frame %0d never reached the link", lost.id));
        if (lost.flow.profile != 0)
          slot_uncertain[lost.flow.index] = 1;
      end
      return;
    end
    kind = link[0] & 3;
    ack = no_ack();
    position = 1;
    if (link[0][2]) begin
      if (link.size() < 9) begin
        fail("link frame too short for its ack field");
        return;
      end
      ack.present = 1;
      ack.nack = link[1][7];
      ack.gen = link[1] & 7;
      ack.index = link[2];
      ack.check = {link[3], link[4]};
      if ((link[1] & 8'h78) != 0)
        fail($sformatf("ack field byte 0 has reserved bits set: %02x", link[1]));
      position = 5;
      check_ack_field(ack, tolerant);
      if (!ack.nack && ack.index == ack_watch_index) begin
        ack_watch_frame = link_frames_seen;
        ack_watch_kind = kind;
        ack_watch_time = first_time;
      end
    end

    // ack-only
    if (kind == KIND_ACK_ONLY) begin
      if (!ack.present || link.size() != 9 || crc_state != 1)
        fail($sformatf("malformed ack-only frame: %s", bytes_text(link, 0, link.size())));
      tally_kind[KIND_ACK_ONLY]++;
      forward_link(link, null, kind, first_time);
      return;
    end

    index = 0;
    gen = 0;
    profile = 0;
    if (kind != KIND_RAW) begin
      if (link.size() < position + 6) begin
        fail("link frame too short for index and profile");
        return;
      end
      index = link[position];
      profile = link[position+1] >> 4;
      gen = link[position+1] & 7;
      if (link[position+1][3])
        fail($sformatf("profile byte %02x has bit 3 set", link[position+1]));
    end

    // find the switch frame it carries
    frame = null;
    skipped = 0;
    for (int i = 0, mandatory = 0; i < sw_inflight.size() && mandatory < 16; i++) begin
      if (!sw_inflight[i].started)
        break;
      if (!sw_inflight[i].optional)
        mandatory++;
      if (link_matches(sw_inflight[i], link, kind, crc_state, index, gen, profile, ack)) begin
        frame = sw_inflight[i];
        skipped = i;
        break;
      end
    end
    if (frame == null) begin
      if (sw_inflight.size() > 0) begin
        byte_queue_t expected;
        expected = build_link(kind, index, gen, profile, ack, sw_inflight[0].bytes, sw_inflight[0].fcs_bad);
        fail($sformatf("kind %0d link frame (%0d bytes) matches no switch frame; against frame %0d it differs at byte %0d: seen %s expected %s",
                       kind, link.size(), sw_inflight[0].id, first_difference(link, expected),
                       bytes_text(link, first_difference(link, expected), 6),
                       bytes_text(expected, first_difference(link, expected), 6)));
      end else begin
        fail($sformatf("kind %0d link frame (%0d bytes) with no switch frame in flight", kind, link.size()));
      end
      return;
    end
    for (int i = 0; i < skipped; i++) begin
      switch_frame lost;
      lost = sw_inflight.pop_front();
      if (!lost.optional)
        fail($sformatf("switch frame %0d never reached the link", lost.id));
      if (lost.flow.profile != 0)
        slot_uncertain[lost.flow.index] = 1;
    end
    void'(sw_inflight.pop_front());
    if (frame.must_vanish)
      fail($sformatf("switch frame %0d started before the receive path was ready but reached the link", frame.id));
    frame.kind_seen = kind;
    frame.t_link = first_time;
    frame.t_link_end = last_time;
    frame.link_number = link_frames_seen;

    // tallies and decision
    tally_kind[kind]++;
    tally_sw_in++;
    if (crc_state == 2)
      tally_fcs_errors++;
    if (crc_state == 2 && !frame.fcs_bad && !frame.cut_ok)
      fail($sformatf("switch frame %0d had a good FCS but its link CRC is inverted", frame.id));
    if (first_time >= tracker_clear_time && !tolerant && !frame.optional)
      check_decision(frame, kind, index, gen, profile);
    else if (frame.flow.profile != 0)
      slot_uncertain[frame.flow.index] = 1;

    // latency from the later of header end and the end of the previous gap
    reference = frame.t_header;
    if (previous_data_last + 9.0 * rd_period > reference)
      reference = previous_data_last + 9.0 * rd_period;
    latency = first_time - reference;
    if (!frame.optional && !tolerant) begin
      if (latency > LATENCY_LIMIT_NS)
        fail($sformatf("switch frame %0d (kind %0d, profile %0d, %0d bytes) latency %0.3f ns exceeds %0.0f ns",
                       frame.id, kind, frame.flow.profile, frame.bytes.size(), latency, LATENCY_LIMIT_NS));
      if (latency > latency_max) begin
        latency_max = latency;
        latency_frame = frame.id;
      end
      if (profile_latency_count[frame.flow.profile] == 0 || latency > profile_latency_max[frame.flow.profile]) begin
        profile_latency_max[frame.flow.profile] = latency;
        profile_latency_frame[frame.flow.profile] = frame.id;
      end
      profile_latency_count[frame.flow.profile]++;
    end
    previous_data_last = last_time;
    forward_link(link, frame, kind, first_time);
  endfunction

  // ack-only frames may not start while a switch frame is arriving
  localparam real ACK_ONLY_LATEST_NS = 130.0;   // after the switch frame's first byte, at the pins

  function automatic void check_ack_only_start(realtime first_time);
    foreach (sw_inflight[i]) begin
      if (!sw_inflight[i].started)
        break;
      if (sw_inflight[i].optional)
        continue;
      if (first_time > sw_inflight[i].t_first + ACK_ONLY_LATEST_NS && first_time < sw_inflight[i].t_end + 1000.0)
        fail($sformatf("ack-only frame starts %0.1f ns after switch frame %0d began to arrive",
                       first_time - sw_inflight[i].t_first, sw_inflight[i].id));
      break;
    end
  endfunction

  // SWITCH OUTPUT CHECK
  // The restorer starts sw_tx before its link frame has fully arrived, so a frame cut by a reset or
  // run dry on a slow link can end before the bench has its expected copy. Such a frame is judged
  // against a preview restore of the link frame in delivery.
  function automatic bit cut_from_delivery(byte_queue_t frame);
    if (!delivering || delivering_cut_seen || fcs_status(frame) == 1 || frame.size() >= delivering_frame.size())
      return 0;
    if (!is_prefix(frame, delivering_frame, frame.size())
        && !(frame.size() > 4 && is_prefix(frame, delivering_frame, frame.size() - 4)))
      return 0;
    delivering_cut_seen = 1'b1;
    return 1;
  endfunction

  function automatic void check_switch_output(byte_queue_t frame, realtime first_time);
    int match;
    bit cut;
    match = -1;
    cut = 0;
    switch_log_length.push_back(frame.size());
    switch_log_crc.push_back(fcs_status(frame));
    if (keep_switch_frames) begin
      output_expect kept;
      kept = new();
      kept.bytes = frame;
      switch_frames_kept.push_back(kept);
    end
    for (int i = 0; i < outputs_expected.size(); i++) begin
      output_expect entry;
      entry = outputs_expected[i];
      if (frame == entry.bytes) begin
        match = i;
        break;
      end
      if (entry.cut_ok && frame.size() < entry.bytes.size() && fcs_status(frame) != 1) begin
        if (is_prefix(frame, entry.bytes, frame.size())
            || (frame.size() > 4 && is_prefix(frame, entry.bytes, frame.size() - 4))) begin
          match = i;
          cut = 1;
          break;
        end
      end
      if (!entry.optional)
        break;
    end
    if (match < 0) begin
      for (int i = 0; i < outputs_expected.size() && i < 40; i++)
        if (frame == outputs_expected[i].bytes) begin
          match = i;
          break;
        end
      for (int i = 0; i < match; i++)
        if (!outputs_expected[i].optional)
          fail($sformatf("restored frame (%0d bytes, from %s) is missing on sw_tx", outputs_expected[i].bytes.size(),
                         outputs_expected[i].origin >= 0 ? $sformatf("switch frame %0d", outputs_expected[i].origin)
                                                         : "a far-end link frame"));
    end
    if (match < 0) begin
      if (window_overlap(first_time, $realtime) == 2 && cut_from_delivery(frame))
        return;
      if (outputs_expected.size() > 0)
        fail($sformatf("frame of %0d bytes (FCS %s) on sw_tx is not the next expected one (%0d bytes, from frame %0d), first difference at byte %0d: seen %s expected %s",
                       frame.size(), fcs_status(frame) == 1 ? "good" : "bad", outputs_expected[0].bytes.size(),
                       outputs_expected[0].origin,
                       first_difference(frame, outputs_expected[0].bytes),
                       bytes_text(frame, first_difference(frame, outputs_expected[0].bytes), 6),
                       bytes_text(outputs_expected[0].bytes, first_difference(frame, outputs_expected[0].bytes), 6)));
      else
        fail($sformatf("unexpected frame of %0d bytes on sw_tx (%0d link frames delivered so far): %s", frame.size(),
                       deliveries, bytes_text(frame, 0, 16)));
      return;
    end
    for (int i = 0; i < match; i++) begin
      output_expect skipped;
      skipped = outputs_expected.pop_front();
      if (skipped.room_drop_ok)
        tally_room_missing++;
    end
    begin
      output_expect entry;
      entry = outputs_expected.pop_front();
      tally_restored++;
      if (entry.origin >= 0 && frames_by_id.exists(entry.origin) && !cut) begin
        frames_by_id[entry.origin].restored = 1;
        frames_by_id[entry.origin].t_restored = first_time;
        if (!entry.bad_fcs && frame != frames_by_id[entry.origin].bytes && !frames_by_id[entry.origin].fcs_bad)
          fail($sformatf("switch frame %0d comes back different at byte %0d", entry.origin,
                         first_difference(frame, frames_by_id[entry.origin].bytes)));
      end
    end
  endfunction

  // MONITORS
  // With +corrupt_in_window the monitors flip one byte of the first frame that each sees inside a
  // disturbance window, before judging it. The run must then fail, which shows that frames around
  // resets and BIST are checked byte for byte.
  bit corrupt_in_window = 1'b0;
  bit link_corrupted = 1'b0;
  bit switch_corrupted = 1'b0;
  byte_queue_t rd_tx_bytes;
  bit rd_tx_active = 1'b0;
  realtime rd_tx_first = 0;
  realtime rd_tx_last = 0;
  int rd_tx_idle = 1000;
  realtime last_activity = 0;

  always @(posedge rd_tx_clk) begin
    if (monitors_on && rd_tx_en === 1'b1) begin
      if (!rd_tx_active) begin
        if (rd_tx_idle < 8 && window_overlap($realtime - 100.0, $realtime) == 0)
          fail($sformatf("only %0d idle cycles between link frames on rd_tx", rd_tx_idle));
        rd_tx_active = 1'b1;
        rd_tx_bytes = {};
        rd_tx_first = $realtime - rd_period / 2.0;
        if ((rd_txd & 8'h03) == KIND_ACK_ONLY)
          check_ack_only_start(rd_tx_first);
      end
      rd_tx_bytes.push_back(rd_txd);
      rd_tx_last = $realtime - rd_period / 2.0;
      rd_tx_idle = 0;
      last_activity = $realtime;
    end else if (monitors_on) begin
      if (rd_tx_active) begin
        rd_tx_active = 1'b0;
        if (corrupt_in_window && !link_corrupted && rd_tx_bytes.size() > 20
            && window_overlap(rd_tx_first, rd_tx_last) != 0) begin
          link_corrupted = 1'b1;
          rd_tx_bytes[rd_tx_bytes.size() / 2] ^= 8'h01;
          note($sformatf("self-test: byte %0d of a %0d-byte link frame flipped", rd_tx_bytes.size() / 2,
                         rd_tx_bytes.size()));
        end
        check_link_frame(rd_tx_bytes, rd_tx_first, rd_tx_last);
      end
      rd_tx_idle++;
      foreach (acks_expected[i]) begin
        if (acks_expected[i].optional)
          continue;
        acks_expected[i].idle_ns += rd_period;
        if (acks_expected[i].idle_ns > 2500.0 && !acks_expected[i].reported) begin
          acks_expected[i].reported = 1;
          fail($sformatf("%s index %0d gen %0d waited 2500 ns of idle link without leaving on rd_tx",
                         acks_expected[i].ack.nack ? "nack" : "ack", acks_expected[i].ack.index,
                         acks_expected[i].ack.gen));
        end
        break;
      end
    end
  end

  byte_queue_t sw_tx_bytes;
  bit sw_tx_active = 1'b0;
  realtime sw_tx_first = 0;
  int sw_tx_idle = 1000;
  int sw_tx_short_gaps = 0;

  always @(posedge sw_tx_clk) begin
    if (monitors_on && sw_tx_en === 1'b1) begin
      if (!sw_tx_active) begin
        if (sw_tx_idle < 16 && window_overlap($realtime - 200.0, $realtime) == 0)
          fail($sformatf("only %0d idle cycles between frames on sw_tx", sw_tx_idle));
        if (sw_tx_idle < 20)
          sw_tx_short_gaps++;
        sw_tx_active = 1'b1;
        sw_tx_bytes = {};
        sw_tx_first = $realtime - sw_period / 2.0;
      end
      sw_tx_bytes.push_back(sw_txd);
      sw_tx_idle = 0;
      last_activity = $realtime;
    end else if (monitors_on) begin
      if (sw_tx_active) begin
        sw_tx_active = 1'b0;
        if (corrupt_in_window && !switch_corrupted && sw_tx_bytes.size() > 20
            && window_overlap(sw_tx_first, $realtime) == 2) begin
          switch_corrupted = 1'b1;
          sw_tx_bytes[sw_tx_bytes.size() / 2] ^= 8'h01;
          note($sformatf("self-test: byte %0d of a %0d-byte frame on sw_tx flipped", sw_tx_bytes.size() / 2,
                         sw_tx_bytes.size()));
        end
        check_switch_output(sw_tx_bytes, sw_tx_first);
      end
      sw_tx_idle++;
    end
  end

  // TRANSMIT TIMING
  // The receivers sample on the rising edge of the forwarded clock, half a port cycle after the
  // launch edge, so txd and tx_en must hold still for TX_WINDOW_NS on each side of it. Resets assert
  // asynchronously and test mode puts chain ends on txd[3:0], so windows that may cut are skipped.
  localparam real TX_WINDOW_NS = 2.0;
  realtime sw_tx_changed = -1.0e6;
  realtime sw_tx_rose = -1.0e6;
  realtime rd_tx_changed = -1.0e6;
  realtime rd_tx_rose = -1.0e6;
  int tx_edge_errors = 0;

  function automatic bit tx_edge_judged();
    return monitors_on && rst_n === 1'b1 && window_overlap($realtime - 100.0, $realtime) != 2;
  endfunction

  function automatic void tx_edge_fail(string port, real distance);
    tx_edge_errors++;
    if (tx_edge_errors <= 5)
      fail($sformatf("%s_txd or %s_tx_en changes %0.2f ns from the rising edge of %s_tx_clk", port, port, distance,
                     port));
  endfunction

  always @(sw_txd or sw_tx_en) begin
    sw_tx_changed = $realtime;
    if (tx_edge_judged() && $realtime - sw_tx_rose < TX_WINDOW_NS)
      tx_edge_fail("sw", $realtime - sw_tx_rose);
  end

  always @(posedge sw_tx_clk) begin
    sw_tx_rose = $realtime;
    if (tx_edge_judged() && $realtime - sw_tx_changed < TX_WINDOW_NS)
      tx_edge_fail("sw", sw_tx_changed - $realtime);
  end

  always @(rd_txd or rd_tx_en) begin
    rd_tx_changed = $realtime;
    if (tx_edge_judged() && $realtime - rd_tx_rose < TX_WINDOW_NS)
      tx_edge_fail("rd", $realtime - rd_tx_rose);
  end

  always @(posedge rd_tx_clk) begin
    rd_tx_rose = $realtime;
    if (tx_edge_judged() && $realtime - rd_tx_changed < TX_WINDOW_NS)
      tx_edge_fail("rd", rd_tx_changed - $realtime);
  end

  // SWITCH DRIVER
  // Each byte is driven at the latest time the input budget allows after the rising edge that launches
  // it. The frame times are those launch edges, the reference of the compressor latency.
  localparam real SW_INPUT_DELAY_NS = 4.0;
  bit sw_driver_busy = 1'b0;
  int sw_idle = 1000;

  task automatic switch_launch();
    @(posedge sw_rx_clk);
    #(SW_INPUT_DELAY_NS);
  endtask

  task automatic switch_driver();
    switch_frame frame;
    int overlap;
    forever begin
      switch_launch();
      if (sw_pending.size() > 0 && sw_idle >= sw_pending[0].gap) begin
        frame = sw_pending.pop_front();
        sw_driver_busy = 1'b1;
        frame.started = 1'b1;
        frame.t_first = $realtime - SW_INPUT_DELAY_NS;
        frame.t_header = frame.t_first + (frame.header_bytes - 1) * sw_period;
        frame.t_end = frame.t_first + (frame.bytes.size() - 1) * sw_period;
        overlap = window_overlap(frame.t_first - 50.0, frame.t_end + 50.0);
        if (overlap != 0)
          frame.optional = 1'b1;
        if (overlap == 2)
          frame.cut_ok = 1'b1;
        sw_inflight.push_back(frame);
        for (int i = 0; i < frame.bytes.size(); i++) begin
          if (i > 0)
            switch_launch();
          sw_rx_dv = 1'b1;
          sw_rxd = frame.bytes[i];
        end
        last_activity = $realtime;
        switch_launch();
        sw_rx_dv = 1'b0;
        sw_rxd = 8'h00;
        sw_idle = 1;
        sw_driver_busy = 1'b0;
      end else begin
        sw_rx_dv = 1'b0;
        sw_rxd = 8'h00;
        sw_idle++;
      end
    end
  endtask

  // RADIO DRIVER
  // The restore is previewed when delivery starts, before a reset during the frame clears the
  // reference contexts that the chip was still restoring from.
  function automatic void preview_delivery(link_item item);
    context_table preview;
    restore_result result;
    preview = new();
    preview.entry = near_table.entry;
    result = preview.restore(item.bytes);
    delivering = 1'b1;
    delivering_cut_seen = 1'b0;
    delivering_frame = {};
    if (result.action == ACTION_OUTPUT)
      delivering_frame = result.frame;
  endfunction

  bit rd_driver_busy = 1'b0;
  int rd_idle = 1000;
  // With rd_loop set, each rd_txd byte is driven on rd_rxd at the falling rd_rx_clk edge after its launch, so
  // the chip samples its own link output one radio cycle late. The link queue must be empty meanwhile.
  bit rd_loop = 1'b0;

  task automatic radio_driver();
    link_item item;
    realtime start_time;
    forever begin
      @(negedge rd_rx_clk);
      if (!rd_hold && link_queue.size() > 0 && rd_idle >= link_queue[0].gap
          && $realtime >= link_queue[0].not_before
          && $realtime + rd_period / 2.0 >= last_delivery_start + link_queue[0].spacing - 1.0) begin
        item = link_queue.pop_front();
        rd_driver_busy = 1'b1;
        preview_delivery(item);
        start_time = $realtime + rd_period / 2.0;
        last_delivery_start = start_time;
        for (int i = 0; i < item.bytes.size(); i++) begin
          if (i > 0)
            @(negedge rd_rx_clk);
          rd_rx_dv = 1'b1;
          rd_rxd = item.bytes[i];
        end
        last_activity = $realtime;
        @(negedge rd_rx_clk);
        rd_rx_dv = 1'b0;
        rd_rxd = 8'h00;
        rd_idle = 1;
        deliveries++;
        link_delivered(item, start_time, $realtime);
        delivering = 1'b0;
        rd_driver_busy = 1'b0;
      end else begin
        rd_rx_dv = rd_loop && rd_tx_en === 1'b1;
        rd_rxd = rd_loop ? rd_txd : 8'h00;
        rd_idle++;
      end
    end
  endtask

  // SPI MASTER
  // Every transaction runs in one server process, so the bit loop is compiled once and not at every call.
  bit spi_busy = 1'b0;
  bit spi_go = 1'b0;
  bit spi_go_read = 1'b0;
  int spi_go_address = 0;
  logic [31:0] spi_go_data = '0;
  int spi_go_extra = 0;
  logic [31:0] spi_result = '0;
  realtime spi_command_time = 0;
  bit spi_data_done = 1'b0;

  task automatic spi_server();
    logic [7:0] command;
    logic early;
    forever begin
      wait (spi_go);
      command = {spi_go_read, 7'(spi_go_address)};
      spi_result = '0;
      spi_cs_n = 1'b0;
      for (int i = 7; i >= 0; i--) begin
        spi_mosi = command[i];
        #(50.0);
        spi_sclk = 1'b1;
        if (i == 0)
          spi_command_time = $realtime;
        #(50.0);
        spi_sclk = 1'b0;
      end
      for (int i = 31; i >= -spi_go_extra; i--) begin
        spi_mosi = (i >= 0) ? spi_go_data[i] : 1'b1;
        #(4.0 * core_period + 2.0);
        early = spi_miso;
        #(48.0 - 4.0 * core_period);
        spi_sclk = 1'b1;
        if (i == 0)
          spi_data_done = 1'b1;
        if (i >= 0)
          spi_result[i] = spi_miso;
        if (spi_go_read && i >= 0 && early !== spi_miso)
          fail($sformatf("spi_miso bit %0d of register %02x not settled 4 core cycles after the falling edge", i,
                         spi_go_address));
        #(50.0);
        if (i > -spi_go_extra)
          spi_sclk = 1'b0;
      end
      #(20.0);
      spi_sclk = 1'b0;
      #(30.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(100.0);
      spi_go = 1'b0;
    end
  endtask

  task automatic spi_transfer(input bit read, input int address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input int extra = 0);
    while (spi_busy)
      #(10.0);
    spi_busy = 1'b1;
    spi_go_read = read;
    spi_go_address = address;
    spi_go_data = write_data;
    spi_go_extra = extra;
    spi_data_done = 1'b0;
    spi_go = 1'b1;
    wait (!spi_go);
    read_data = spi_result;
    spi_busy = 1'b0;
  endtask

  task automatic spi_read(input int address, output logic [31:0] value);
    spi_transfer(1'b1, address, 32'h0, value);
  endtask

  task automatic spi_write(input int address, input logic [31:0] value);
    logic [31:0] unused;
    spi_transfer(1'b0, address, value, unused);
  endtask

  task automatic spi_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("SPI register %02x (%s) reads %08x, expected %08x", address, what, value, expected));
  endtask

  task automatic set_quiet(input logic [31:0] value);
    spi_write(REG_QUIET, value);
    quiet_cycles = value;
    quiet_sure_until = $realtime - 200.0;
    quiet_maybe_until = $realtime + value * core_period + 100.0;
  endtask

  task automatic set_aging(input int interval, input int limit);
    spi_write(REG_AGING, {12'h0, 4'(limit), 16'(interval)});
    aging_interval = interval;
    aging_limit = limit;
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling TCK edge, TDO is sampled on the rising one.
  localparam int TAP_IDLE = 0;
  localparam int TAP_RESET = 1;
  localparam int TAP_INSTRUCTION = 2;
  localparam int TAP_DATA = 3;

  bit tap_go = 1'b0;
  int tap_go_kind = TAP_IDLE;
  int tap_go_length = 0;
  logic [63:0] tap_go_data = '0;
  logic [63:0] tap_result = '0;
  realtime tap_update_time = 0;
  realtime tap_capture_time = 0;

  task automatic tap_server();
    logic sampled;
    int steps;
    logic [7:0] path;
    forever begin
      wait (tap_go);
      tap_result = '0;

      // walk from Run-Test/Idle to Shift
      case (tap_go_kind)
        TAP_IDLE: begin
          path = 8'b0;
          steps = tap_go_length;
        end
        TAP_RESET: begin
          path = 8'b0011_1111;
          steps = 7;
        end
        TAP_INSTRUCTION: begin
          path = 8'b0000_0011;
          steps = 4;
        end
        default: begin
          path = 8'b0000_0001;
          steps = 3;
        end
      endcase
      for (int i = 0; i < steps; i++) begin
        @(negedge tck);
        tms = (i < 8) ? path[i] : 1'b0;
        tdi = 1'b0;
        @(posedge tck);
        if (i == steps - 1 && tap_go_kind >= TAP_INSTRUCTION)
          tap_capture_time = $realtime;
      end

      // shift, then Exit1, Update and back to Run-Test/Idle
      if (tap_go_kind >= TAP_INSTRUCTION) begin
        for (int i = 0; i < tap_go_length; i++) begin
          @(negedge tck);
          tms = (i == tap_go_length - 1);
          tdi = tap_go_data[i];
          #(tck_period / 2.0 - 1.0);
          sampled = tdo;
          @(posedge tck);
          tap_result[i] = tdo;
          #(1.0);
          if (sampled !== tap_result[i] || tdo !== tap_result[i])
            fail($sformatf("tdo not stable around the rising TCK edge in bit %0d of a %0d-bit scan", i, tap_go_length));
        end
        @(negedge tck);
        tms = 1'b1;
        tdi = 1'b0;
        @(posedge tck);
        tap_update_time = $realtime + tck_period / 2.0;
        @(negedge tck);
        tms = 1'b0;
        @(posedge tck);
      end
      tap_go = 1'b0;
    end
  endtask

  task automatic tap_request(input int kind, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out);
    tap_go_kind = kind;
    tap_go_length = length;
    tap_go_data = data_in;
    tap_go = 1'b1;
    wait (!tap_go);
    data_out = tap_result;
  endtask

  task automatic tap_idle(input int cycles);
    logic [63:0] unused;
    tap_request(TAP_IDLE, cycles, 64'h0, unused);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] unused;
    tap_request(TAP_RESET, 0, 64'h0, unused);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_request(TAP_INSTRUCTION, 4, {60'h0, instruction}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture reads %04b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_request(TAP_DATA, length, data_in, data_out);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s reads %08x", when, value[31:0]));
  endtask

  // TAP WALK
  // Follows any TMS path from Run-Test/Idle, so that the pause and exit states are visited too.
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPDATE_IR : SHIFT_IR;
      default: return tms_value ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // A path must end in Run-Test/Idle. The pad's high impedance reads as 0 in Verilator, so tdo is judged only
  // while shifting.
  task automatic tap_walk(input string path, input logic [63:0] data_in, output logic [63:0] data_out,
                          output int shifted);
    tap_state_t state;
    bit in_shift;
    state = RUN_TEST_IDLE;
    shifted = 0;
    data_out = '0;
    for (int i = 0; i < path.len(); i++) begin
      @(negedge tck);
      tms = (path[i] == 8'h31);
      tdi = (shifted < 64) ? data_in[shifted] : 1'b0;
      @(posedge tck);
      in_shift = (state == SHIFT_DR || state == SHIFT_IR);
      if (in_shift) begin
        if (tdo !== 1'b0 && tdo !== 1'b1)
          fail($sformatf("tdo is %b in %s, step %0d of TMS path %s", tdo, state.name(), i, path));
        if (shifted < 64)
          data_out[shifted] = tdo;
        shifted++;
      end
      state = tap_next(state, tms);
    end
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    if (state != RUN_TEST_IDLE)
      fail($sformatf("TMS path %s ends in %s", path, state.name()));
  endtask

  // RUN CONTROL
  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  task automatic wait_sent();
    while (sw_pending.size() > 0 || sw_driver_busy)
      @(negedge sw_rx_clk);
  endtask

  // Everything sent, delivered and quiet for the given time
  task automatic wait_quiet(input real quiet_ns, input real limit_ns = 400000.0);
    realtime start;
    start = $realtime;
    forever begin
      @(posedge clk);
      if (sw_pending.size() == 0 && !sw_driver_busy && link_queue.size() == 0 && !rd_driver_busy
          && !rd_tx_active && !sw_tx_active && $realtime - last_activity > quiet_ns)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("traffic did not settle within %0.0f ns", limit_ns));
        break;
      end
    end
  endtask

  task automatic wait_core_ready(input real limit_ns = 20000.0);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      spi_read(REG_STATUS, status);
      if (status[0])
        break;
      if ($realtime - start > limit_ns) begin
        fail("STATUS.core_ready never rose");
        break;
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    trst_n = 1'b0;
    tracker_clear();
    near_table.clear();
    far_table.clear();
    #(200.0);
    @(posedge tck);
    #(3.0);
    trst_n = 1'b1;
    #(37.0);
    rst_n = 1'b1;
    #(50.0);
    monitors_on = 1'b1;
    tap_idle(3);
    wait_core_ready();
    // The default quiet time after reset is about 1 ms of raw frames, so the
    // bench shortens it to reach compression within a short run.
    set_quiet(QUIET_BENCH);
  endtask

  // Mark everything the disturbance may lose as optional, and what it may cut as cut_ok
  function automatic window_t disturb(int kind, real lead_time, real after);
    bit cut;
    window_t window;
    cut = (kind != DISTURB_BIST);
    window = open_window($realtime - lead_time, $realtime + after, cut);
    tallies_exact = 1'b0;
    // BIST lets the frames that have started drain, so only frames that start later may be missing.
    if (cut) begin
      foreach (sw_inflight[i]) begin
        sw_inflight[i].optional = 1'b1;
        sw_inflight[i].cut_ok = 1'b1;
      end
      foreach (outputs_expected[i]) begin
        outputs_expected[i].optional = 1'b1;
        outputs_expected[i].cut_ok = 1'b1;
      end
    end
    if (kind != DISTURB_SWITCH)
      foreach (acks_expected[i])
        acks_expected[i].optional = 1'b1;
    if (kind == DISTURB_CORE) begin
      quiet_sure_until = 0;
      quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;
      tracker_clear();
      near_table.clear();
      for (int i = 0; i < 256; i++)
        near_uncertain[i] = 0;
    end
    return window;
  endfunction

  // A soft reset takes effect a few core cycles after the 32nd data edge of its write, so the window
  // opens at that edge and closes once the paths behind the reset accept frames again.
  task automatic soft_reset(input logic [31:0] bits, input int kind, input real after, output window_t window);
    fork
      spi_write(REG_CONTROL, bits);
    join_none
    wait (spi_go);
    wait (spi_data_done);
    window = disturb(kind, 0.0, after);
    wait (!spi_busy);
  endtask

  // CHECKS AT THE END
  task automatic check_counters(input bit exact);
    logic [31:0] value[32];
    int maybe_acks;
    for (int address = REG_SW_IN; address <= REG_NACKS_SENT; address++)
      spi_read(address, value[address]);
    note($sformatf("counters: in %0d fcs %0d raw %0d setup %0d comp %0d ackonly %0d linkin %0d crc %0d restored %0d room %0d ctx %0d ack %0d nack %0d aged %0d learned %0d nacksent %0d",
                   value[16], value[17], value[18], value[19], value[20], value[21], value[22], value[23],
                   value[24], value[25], value[26], value[27], value[28], value[29], value[30], value[31]));
    if (!exact)
      return;
    maybe_acks = 0;
    for (int i = 0; i < 256; i++)
      if (slot_maybe_ack[i])
        maybe_acks++;
    check_counter(value[REG_SW_IN], tally_sw_in, "switch frames in");
    check_counter(value[REG_FCS_ERRORS], tally_fcs_errors, "input FCS errors");
    check_counter(value[REG_RAW_SENT], tally_kind[KIND_RAW], "raw sent");
    check_counter(value[REG_SETUP_SENT], tally_kind[KIND_SETUP], "setup sent");
    check_counter(value[REG_COMPRESSED_SENT], tally_kind[KIND_COMPRESSED], "compressed sent");
    check_counter(value[REG_ACK_ONLY_SENT], tally_kind[KIND_ACK_ONLY], "ack-only sent");
    check_counter(value[REG_LINK_IN], tally_link_in, "link frames in");
    check_counter(value[REG_CRC_ERRORS], tally_crc_errors, "link CRC errors");
    check_counter(value[REG_RESTORED], tally_restored, "frames restored");
    check_counter(value[REG_ROOM_DROPS], tally_room_missing, "room drops");
    check_counter(value[REG_CONTEXT_DROPS], tally_context_drops, "context drops");
    check_counter(value[REG_LEARNED], tally_learned, "contexts learned");
    check_counter(value[REG_NACKS_SENT], tally_nacks_sent, "nacks sent");
    if (value[REG_ACKS_ACCEPTED] < tally_ack_transitions || value[REG_ACKS_ACCEPTED] > tally_ack_transitions + maybe_acks)
      fail($sformatf("counter acks accepted is %0d, expected %0d to %0d", value[REG_ACKS_ACCEPTED],
                     tally_ack_transitions, tally_ack_transitions + maybe_acks));
    if (value[REG_NACKS_ACCEPTED] > tally_nacks_possible)
      fail($sformatf("counter nacks accepted is %0d, at most %0d nacks matched a context", value[REG_NACKS_ACCEPTED],
                     tally_nacks_possible));
  endtask

  function automatic void check_counter(logic [31:0] seen, int expected, string what);
    if (seen != 32'(expected))
      fail($sformatf("counter %s is %0d, expected %0d", what, seen, expected));
  endfunction

  task automatic clear_counters();
    for (int address = REG_SW_IN; address <= REG_NACKS_SENT; address++)
      spi_write(address, 32'h0);
    clear_tallies();
  endtask

  function automatic void check_leftovers();
    foreach (sw_inflight[i])
      if (!sw_inflight[i].optional)
        fail($sformatf("switch frame %0d never reached the link", sw_inflight[i].id));
    foreach (outputs_expected[i])
      if (!outputs_expected[i].optional)
        fail($sformatf("restored frame from switch frame %0d never left on sw_tx (%0d bytes)",
                       outputs_expected[i].origin, outputs_expected[i].bytes.size()));
    foreach (outputs_expected[i])
      if (outputs_expected[i].room_drop_ok)
        tally_room_missing++;
    foreach (acks_expected[i])
      if (!acks_expected[i].optional)
        fail($sformatf("%s index %0d gen %0d never left on rd_tx", acks_expected[i].ack.nack ? "nack" : "ack",
                       acks_expected[i].ack.index, acks_expected[i].ack.gen));
    if (sw_pending.size() > 0)
      fail($sformatf("%0d switch frames were never sent", sw_pending.size()));
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void report_latency();
    for (int profile = 1; profile < 16; profile++)
      if (profile_latency_count[profile] > 0)
        note($sformatf("profile 0x%0h: largest compressor latency %0.1f ns over %0d frames (switch frame %0d)",
                       profile, profile_latency_max[profile], profile_latency_count[profile],
                       profile_latency_frame[profile]));
    note($sformatf("largest compressor latency %0.1f ns (switch frame %0d)", latency_max, latency_frame));
    $display("FIGURE compress_latency_ns %0d", int'($ceil(latency_max)));
  endfunction

  // TRAFFIC
  function automatic void queue_round(flow_spec_t specs[$], int rounds, int frame_length, ref int serial,
                                      input int gap = 20);
    for (int round = 0; round < rounds; round++)
      foreach (specs[i]) begin
        void'(queue_frame(make_frame(specs[i], frame_length, serial), gap));
        serial++;
      end
  endfunction

  // Setup, ack, then compressed: every flow must end up compressed
  function automatic void check_flow_compressed(flow_spec_t spec, string what);
    int index;
    int last_kind;
    index = spec_index(spec);
    last_kind = -1;
    foreach (frames_by_id[id])
      if (frames_by_id[id].flow.profile != 0 && frames_by_id[id].flow.index == index && frames_by_id[id].kind_seen >= 0)
        last_kind = frames_by_id[id].kind_seen;
    if (last_kind != KIND_COMPRESSED)
      fail($sformatf("flow %s (index %0d) never reached compressed frames, last kind %0d", what, index, last_kind));
  endfunction

  // TESTS
  // WORKLOAD
  task automatic test_workload();
    flow_spec_t specs[$];
    int serial;
    int first_id;
    int window_first;
    int window_count;
    int link_count;
    int switch_count;
    int not_compressed;
    realtime link_first;
    realtime link_last;
    realtime switch_first;
    realtime switch_last;
    real link_rate;
    real switch_rate;
    real rate;
    real offered;
    real input_span;
    serial = 0;
    specs.push_back(unique_spec(0, L4_UDP));
    specs.push_back(unique_spec(1, L4_UDP));
    specs.push_back(unique_spec(2, L4_UDP));
    specs.push_back(unique_spec(0, L4_GTPU));
    specs.push_back(unique_spec(1, L4_TCP));
    specs.push_back(unique_spec(0, L4_TCP));
    first_id = next_frame_id;
    queue_round(specs, 60, 64, serial);
    wait_quiet(3000.0);

    // measurement window after every context is acknowledged
    window_first = first_id + 120;
    window_count = next_frame_id - window_first;
    link_count = 0;
    switch_count = 0;
    not_compressed = 0;
    link_first = 0;
    link_last = 0;
    switch_first = 0;
    switch_last = 0;
    for (int id = window_first; id < next_frame_id; id++) begin
      switch_frame frame;
      frame = frames_by_id[id];
      if (frame.kind_seen >= 0) begin
        if (link_count == 0)
          link_first = frame.t_link;
        link_last = frame.t_link;
        link_count++;
      end
      if (frame.kind_seen != KIND_COMPRESSED)
        not_compressed++;
      if (frame.restored) begin
        if (switch_count == 0)
          switch_first = frame.t_restored;
        switch_last = frame.t_restored;
        switch_count++;
      end
    end
    if (not_compressed > 0)
      fail($sformatf("%0d frames of the measurement window did not go out compressed", not_compressed));

    // delivered rate, and a backlog would show as output spread wider than input
    offered = 672.0 / (84.0 * sw_period) * 1000.0;
    link_rate = offered * link_count / window_count;
    switch_rate = offered * switch_count / window_count;
    rate = (link_rate < switch_rate) ? link_rate : switch_rate;
    input_span = frames_by_id[next_frame_id - 1].t_first - frames_by_id[window_first].t_first;
    if (link_last - link_first > input_span + 2000.0)
      fail($sformatf("link output spreads over %0.0f ns for %0.0f ns of input", link_last - link_first, input_span));
    if (switch_last - switch_first > input_span + 2000.0)
      fail($sformatf("switch output spreads over %0.0f ns for %0.0f ns of input", switch_last - switch_first,
                     input_span));
    note($sformatf("window of %0d frames: %0d on the link (%0.1f Mb/s), %0d restored (%0.1f Mb/s), %0d short sw_tx gaps",
                   window_count, link_count, link_rate, switch_count, switch_rate, sw_tx_short_gaps));
    $display("FIGURE line_rate_mbps %0d", int'($floor(rate + 0.001)));
    report_latency();
    if (link_count != window_count || switch_count != window_count)
      fail($sformatf("%0d of %0d frames crossed the link and %0d came back", link_count, window_count, switch_count));
    check_counters(tallies_exact);
  endtask

  // BIST
  function automatic bit name_contains(string name, string part);
    /*verilator no_inline_task*/
    if (part.len() == 0 || part.len() > name.len())
      return 0;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic logic [9:0] expected_fail_map();
    string names[10];
    logic [9:0] map;
    names = '{"u_cmp_state", "u_cmp_tmpl0", "u_cmp_tmpl1", "u_cmp_tmpl2", "u_cmp_tmpl3",
              "u_rst_tmpl0", "u_rst_tmpl1", "u_rst_tmpl2", "u_rst_tmpl3", "u_rst_state"};
    map = '0;
    for (int i = 0; i < 10; i++)
      map[i] = name_contains(names[i], fault_macro);
    return map;
  endfunction

  task automatic run_bist(input bit reset_tap, input string when, output int cycles);
    logic [63:0] status;
    logic [31:0] register;
    logic [9:0] map;
    realtime start;
    bit running_seen;
    map = expected_fail_map();
    running_seen = 0;
    tap_instruction(IR_BIST_RUN);
    start = tap_update_time;
    if (reset_tap) begin
      @(negedge tck);
      trst_n = 1'b0;
      #(100.0);
      trst_n = 1'b1;
      tap_idle(3);
      forever begin
        spi_read(REG_STATUS, register);
        if (register[1])
          running_seen = 1;
        if (register[2])
          break;
        if ($realtime - start > 400000.0) begin
          fail("BIST did not finish after the TAP reset");
          break;
        end
      end
      tap_expect_idcode("after a TAP reset during BIST");
      tap_instruction(IR_BIST_STATUS);
      tap_data(16, 64'h0, status);
    end else begin
      tap_instruction(IR_BIST_STATUS);
      forever begin
        tap_data(16, 64'h0, status);
        if (status[13])
          running_seen = 1;
        if (status[15])
          break;
        if ($realtime - start > 400000.0) begin
          fail("BIST_STATUS never showed done");
          break;
        end
      end
    end
    cycles = int'((tap_capture_time - start) / core_period);
    // running falls two core cycles after done, so the first capture of done may still show it
    if (status[13])
      tap_data(16, 64'h0, status);
    note($sformatf("BIST %s: status %04x after %0d core cycles", when, status[15:0], cycles));
    if (!running_seen)
      fail($sformatf("BIST %s: running was never seen", when));
    if (status[14] !== (map != 0) || status[9:0] !== map || status[13] !== 1'b0 || status[12:10] !== 3'b000)
      fail($sformatf("BIST %s: BIST_STATUS %04x, expected done with fail %0d and map %03x", when, status[15:0],
                     map != 0, map));
    spi_read(REG_STATUS, register);
    if (register[3:0] !== {map != 0, 1'b1, 1'b0, 1'b1} || register[13:4] !== map || register[31:14] !== '0)
      fail($sformatf("BIST %s: STATUS register %08x, expected map %03x", when, register, map));
    if (cycles >= 30000)
      fail($sformatf("BIST %s took %0d core cycles", when, cycles));
  endtask

  task automatic test_bist();
    flow_spec_t specs[$];
    int serial;
    int cycles;
    window_t window;
    logic [63:0] status;
    serial = 0;

    // quiet run, status before and after
    tap_instruction(IR_BIST_STATUS);
    tap_data(16, 64'h0, status);
    if (status[15:0] !== 16'h0000)
      fail($sformatf("BIST_STATUS before any run reads %04x", status[15:0]));
    run_bist(1'b0, "on an idle chip", cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    tracker_clear();
    near_table.clear();
    quiet_sure_until = 0;
    quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;
    if (fault_macro.len() > 0) begin
      note($sformatf("fault injected in %s, expected map %03x", fault_macro, expected_fail_map()));
      return;
    end

    // the result is held and the contexts start over
    specs.push_back(unique_spec(0, L4_UDP));
    specs.push_back(unique_spec(1, L4_TCP));
    specs.push_back(unique_spec(0, L4_GTPU));
    queue_round(specs, 1, 80, serial);
    wait_quiet(2000.0);
    queue_round(specs, 3, 80, serial);
    wait_quiet(2000.0);
    tap_data(16, 64'h0, status);
    if (status[15:0] !== 16'h8000)
      fail($sformatf("BIST_STATUS after traffic reads %04x, expected the held 8000", status[15:0]));

    // TAP reset during a run, then traffic, with aging visits in flight when lookups stop
    set_aging(1, 15);
    run_bist(1'b1, "with a TAP reset while it runs", cycles);
    tracker_clear();
    near_table.clear();
    quiet_sure_until = 0;
    quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;

    // during traffic
    queue_round(specs, 40, 80, serial);
    wait_ns(15000.0);
    window = disturb(DISTURB_BIST, 0.0, 500000.0);
    run_bist(1'b0, "during traffic", cycles);
    tracker_clear();
    near_table.clear();
    quiet_sure_until = 0;
    quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;
    for (int i = 0; i < 256; i++)
      near_uncertain[i] = 0;
    window.to_time = $realtime + BIST_READ_NS;
    set_aging('h1000, 4);
    wait_quiet(3000.0);
    queue_round(specs, 4, 80, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], $sformatf("%0d after BIST", i));
    check_counters(0);
  endtask

  // RESETS
  task automatic test_resets();
    flow_spec_t specs[$];
    int serial;
    switch_frame frame;
    window_t window;
    serial = 0;

    // rst_n in mid-traffic, then a frame and an SPI access in the first cycle
    set_aging('h0100, 3);
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP), unique_spec(0, L4_TCP)};
    queue_round(specs, 12, 64, serial);
    wait_ns(14000.0);
    sw_pending.delete();
    while (!sw_driver_busy)
      @(negedge sw_rx_clk);
    repeat (20)
      @(negedge sw_rx_clk);
    note("rst_n asserted");
    window = disturb(DISTURB_CORE, 0.0, 1.0e6);
    rst_n = 1'b0;
    quiet_cycles = 'h20000;
    quiet_sure_until = 1.0e12;
    quiet_maybe_until = 1.0e12;
    wait_sent();
    #(100.0);
    @(posedge sw_rx_clk);
    #(SW_INPUT_DELAY_NS - 1.0);
    rst_n = 1'b1;
    window.to_time = $realtime + SWEEP_NS;
    specs = {unique_spec(0, L4_UDP), unique_spec(2, L4_UDP), unique_spec(1, L4_GTPU)};
    frame = new_switch_frame(make_frame(specs[0], 64, serial), 0);
    serial++;
    frame.optional = 1'b1;
    frame.must_vanish = 1'b1;
    sw_pending.push_front(frame);
    spi_expect(REG_ID, CHIP_ID, "first access after rst_n");
    aging_interval = 'h1000;
    aging_limit = 4;
    spi_expect(REG_AGING, AGING_RESET, "after rst_n");
    spi_expect(REG_QUIET, QUIET_RESET, "after rst_n");
    wait_core_ready();
    spi_expect(REG_SW_IN, 32'h0, "switch frames in after rst_n");
    frame = queue_frame(make_frame(specs[1], 64, serial++));
    wait_quiet(2500.0);
    if (frame.kind_seen != KIND_RAW)
      fail($sformatf("frame in the quiet time after rst_n went out as kind %0d", frame.kind_seen));
    set_quiet(QUIET_BENCH);
    clear_tallies();
    queue_round(specs, 10, 64, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], "after rst_n");

    // core soft reset
    queue_round(specs, 14, 64, serial);
    wait_ns(6000.0);
    soft_reset(32'h1, DISTURB_CORE, SWEEP_NS, window);
    note("core soft reset written");
    fork
      spi_expect(REG_ID, CHIP_ID, "first access after the core soft reset");
      begin
        frame = new_switch_frame(make_frame(specs[1], 64, serial), 0);
        serial++;
        sw_pending.push_front(frame);
      end
    join
    wait_quiet(3000.0);
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after the core soft reset");
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP), unique_spec(0, L4_TCP)};
    queue_round(specs, 10, 64, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], "after the core soft reset");

    // switch port reset
    queue_round(specs, 14, 64, serial);
    wait_ns(6000.0);
    soft_reset(32'h2, DISTURB_SWITCH, PORT_RESET_NS, window);
    note("switch port reset written");
    fork
      spi_expect(REG_ID, CHIP_ID, "first access after the switch port reset");
      begin
        frame = new_switch_frame(make_frame(specs[2], 64, serial), 0);
        serial++;
        sw_pending.push_front(frame);
      end
    join
    wait_quiet(3000.0);
    queue_round(specs, 6, 64, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], "after the switch port reset");

    // radio port reset
    queue_round(specs, 14, 64, serial);
    wait_ns(6000.0);
    soft_reset(32'h4, DISTURB_RADIO, PORT_RESET_NS, window);
    note("radio port reset written");
    fork
      spi_expect(REG_ID, CHIP_ID, "first access after the radio port reset");
      begin
        link_item item;
        item = new();
        item.bytes = build_link(KIND_RAW, 0, 0, 0, no_ack(), make_frame(specs[0], 72, 999), 0);
        item.gap = 0;
        item.origin = -1;
        item.not_before = 0;
        link_queue.push_front(item);
      end
    join
    wait_quiet(3000.0);
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP), unique_spec(2, L4_UDP)};
    queue_round(specs, 8, 64, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], "after the radio port reset");

    // TAP reset leaves traffic alone
    tap_instruction(IR_BYPASS);
    clear_counters();
    queue_round(specs, 12, 64, serial);
    wait_ns(5000.0);
    @(negedge tck);
    note("trst_n asserted");
    trst_n = 1'b0;
    #(90.0);
    @(posedge tck);
    #(tck_period / 2.0 - 1.0);
    trst_n = 1'b1;
    tap_idle(3);
    tap_expect_idcode("first access after trst_n");
    wait_quiet(3000.0);
    check_counters(tallies_exact);
  endtask

  // PROFILES
  function automatic byte_queue_t edit_frame(byte_queue_t frame, int offset, byte unsigned value);
    /*verilator no_inline_task*/
    byte_queue_t result;
    result = frame;
    result[offset] = value;
    return result;
  endfunction

  function automatic byte_queue_t fix_checksum(byte_queue_t frame, int ip);
    /*verilator no_inline_task*/
    byte_queue_t result;
    result = frame;
    set_ip_checksum(result, ip);
    return refresh_fcs(result);
  endfunction

  // Checksum field 0xFFFF, with the identification chosen so that the other
  // header words sum to 0xFFFF and the sum check passes.
  function automatic byte_queue_t negative_zero_checksum(byte_queue_t frame, int ip);
    /*verilator no_inline_task*/
    byte_queue_t result;
    logic [15:0] sum;
    result = frame;
    result[ip+4] = 8'h00;
    result[ip+5] = 8'h00;
    sum = ipv4_checksum(result, ip);
    result[ip+4] = sum[15:8];
    result[ip+5] = sum[7:0];
    result[ip+10] = 8'hFF;
    result[ip+11] = 8'hFF;
    return refresh_fcs(result);
  endfunction

  task automatic test_profiles();
    flow_spec_t specs[$];
    flow_spec_t tunnel;
    flow_spec_t other_tunnel;
    flow_spec_t ack_spec;
    flow_spec_t long_spec;
    flow_spec_t bare_spec;
    byte_queue_t tunnel_frame;
    flow_spec_t base;
    byte_queue_t raw_frames[$];
    byte_queue_t frame;
    byte_queue_t arp;
    int serial;
    serial = 0;

    // one flow of each profile
    for (int tags = 0; tags < 3; tags++)
      for (int l4 = 1; l4 < 4; l4++)
        specs.push_back(unique_spec(tags, l4));

    // two tunnels apart only in TEID
    tunnel = unique_spec(0, L4_GTPU);
    other_tunnel = tunnel;
    for (int attempt = 0; attempt < 200; attempt++) begin
      other_tunnel.teid = tunnel.teid + 32'(attempt + 1);
      if (!index_used[spec_index(other_tunnel)])
        break;
    end
    index_used[spec_index(other_tunnel)] = 1'b1;
    specs.push_back(tunnel);
    specs.push_back(other_tunnel);

    // padded TCP ACK, a full-size frame and a UDP header without payload
    ack_spec = unique_spec(0, L4_TCP);
    ack_spec.padding = 6;
    long_spec = unique_spec(0, L4_UDP);
    bare_spec = unique_spec(0, L4_UDP);

    foreach (specs[i]) begin
      void'(queue_frame(make_frame(specs[i], spec_header_length(specs[i]) + 4 + 20 + 3 * i, serial)));
      serial++;
    end
    void'(queue_frame(make_frame(ack_spec, 64, serial)));
    void'(queue_frame(make_frame(long_spec, 1518, serial)));
    void'(queue_frame(make_frame(bare_spec, 46, serial)));
    serial++;
    wait_quiet(3000.0);

    // raw cases
    base = basic_spec(900, 0, L4_UDP);
    frame = make_frame(base, 80, 1);
    raw_frames.push_back(refresh_fcs(edit_frame(edit_frame(frame, 12, 8'h86), 13, 8'hDD)));
    arp = {};
    for (int i = 0; i < 6; i++)
      arp.push_back(8'hFF);
    for (int i = 6; i < 12; i++)
      arp.push_back(frame[i]);
    arp.push_back(8'h08);
    arp.push_back(8'h06);
    for (int i = 0; i < 46; i++)
      arp.push_back(8'(i * 5));
    raw_frames.push_back(append_fcs(arp, 0));
    raw_frames.push_back(fix_checksum(edit_frame(frame, 20, 8'h20), 14));
    raw_frames.push_back(fix_checksum(edit_frame(edit_frame(frame, 20, 8'h00), 21, 8'hB9), 14));
    raw_frames.push_back(refresh_fcs(edit_frame(frame, 25, frame[25] ^ 8'h01)));
    raw_frames.push_back(refresh_fcs(edit_frame(frame, 39, frame[39] + 8'd1)));
    raw_frames.push_back(fix_checksum(edit_frame(frame, 23, 8'd1), 14));
    raw_frames.push_back(fix_checksum(edit_frame(frame, 14, 8'h46), 14));
    raw_frames.push_back(refresh_fcs(edit_frame(edit_frame(make_frame(basic_spec(901, 1, L4_UDP), 80, 1), 16, 8'h86), 17, 8'hDD)));
    raw_frames.push_back(refresh_fcs(edit_frame(make_frame(basic_spec(902, 2, L4_UDP), 80, 1), 16, 8'h91)));
    raw_frames.push_back(refresh_fcs(edit_frame(make_frame(basic_spec(903, 0, L4_TCP), 90, 1), 46, 8'h60)));
    raw_frames.push_back(refresh_fcs(edit_frame(make_frame(basic_spec(904, 0, L4_GTPU), 90, 1), 42, 8'h32)));
    raw_frames.push_back(append_fcs(frame[0:11], 0));
    raw_frames.push_back(negative_zero_checksum(frame, 14));
    tunnel_frame = make_frame(basic_spec(905, 0, L4_GTPU), 90, 1);
    raw_frames.push_back(refresh_fcs(edit_frame(tunnel_frame, 45, tunnel_frame[45] + 8'd1)));
    raw_frames.push_back(fix_checksum(edit_frame(edit_frame(frame, 17, 8'd24), 39, 8'd4), 14));
    foreach (raw_frames[i]) begin
      if (classify(raw_frames[i]).profile != 0)
        fail($sformatf("raw case %0d is compressible in the reference model", i));
      void'(queue_frame(raw_frames[i]));
      void'(queue_frame(raw_frames[i]));
    end
    wait_quiet(3000.0);

    // the flows again, now through acknowledged contexts
    for (int round = 0; round < 3; round++) begin
      foreach (specs[i]) begin
        void'(queue_frame(make_frame(specs[i], spec_header_length(specs[i]) + 4 + 20 + 3 * i + round, serial)));
        serial++;
      end
      void'(queue_frame(make_frame(ack_spec, 64, serial)));
      void'(queue_frame(make_frame(long_spec, 1518 - round, serial)));
      void'(queue_frame(make_frame(bare_spec, 46, serial)));
      serial++;
    end
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], $sformatf("profile %0d", classify(make_frame(specs[i], 100, 0)).profile));
    check_flow_compressed(ack_spec, "padded TCP ACK");
    check_flow_compressed(long_spec, "1518-byte frames");
    check_flow_compressed(bare_spec, "UDP header without payload");
    check_counters(tallies_exact);
  endtask

  // ERRORS
  task automatic inject_link(byte_queue_t bytes);
    int count;
    count = deliveries;
    queue_link(bytes, -1);
    while (deliveries == count)
      @(negedge rd_rx_clk);
  endtask

  // Ends tail bytes after the last header byte, with a good FCS over what is left
  function automatic byte_queue_t short_frame(flow_spec_t spec, int tail, int serial);
    byte_queue_t frame;
    int length;
    length = spec_header_length(spec) + tail;
    frame = make_frame(spec, spec_header_length(spec) + 4, serial);
    return append_fcs(frame[0:length-5], 0);
  endfunction

  task automatic test_errors();
    flow_spec_t short_flow;
    flow_spec_t short_tunnel;
    switch_frame short_frames[$];
    byte_queue_t short_bytes;
    flow_t short_class;
    flow_spec_t first;
    flow_spec_t second;
    flow_spec_t third;
    flow_spec_t fourth;
    flow_spec_t spare;
    int spare_index;
    byte_queue_t frame;
    byte_queue_t link;
    byte_queue_t nothing;
    ack_t ack;
    int serial;
    int index;
    serial = 1;
    first = unique_spec(0, L4_UDP);
    second = unique_spec(1, L4_UDP);
    third = unique_spec(0, L4_TCP);
    fourth = unique_spec(0, L4_GTPU);
    index = spec_index(first);

    // a flow to work with
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(first, 80, serial++)));
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);

    // bad input FCS: raw, setup, compressed
    frame = make_frame(basic_spec(910, 0, L4_UDP), 80, 1);
    void'(queue_frame(with_bad_fcs(edit_frame(frame, 12, 8'h86))));
    void'(queue_frame(with_bad_fcs(make_frame(second, 80, serial++))));
    wait_quiet(3000.0);
    void'(queue_frame(make_frame(second, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(second, 80, serial++)));
    void'(queue_frame(with_bad_fcs(make_frame(first, 80, serial++))));
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);

    // setup frames whose FCS overlaps the end of the header
    // Overlapped UDP checksum bytes pass every check, so the flow learns its own context, which the
    // far end neither stores nor acknowledges. Overlapped TEID bytes learn a foreign template.
    short_flow = unique_spec(0, L4_UDP);
    short_tunnel = unique_spec(1, L4_GTPU);
    for (int tail = 3; tail >= 0; tail--) begin
      short_bytes = short_frame(short_flow, tail, serial++);
      short_class = classify(short_bytes);
      if ((tail == 0 && short_class.profile != 0) || (tail >= 2 && !short_class.fcs_in_header))
        fail($sformatf("UDP frame ending %0d bytes after its header is profile %0d, FCS in header %0d", tail,
                       short_class.profile, short_class.fcs_in_header));
      short_frames.push_back(queue_frame(short_bytes));
      short_bytes = short_frame(short_tunnel, tail, serial++);
      short_class = classify(short_bytes);
      if (short_class.profile == 0 || !index_used[short_class.index]) begin
        if (short_class.profile != 0)
          index_used[short_class.index] = 1'b1;
        void'(queue_frame(short_bytes));
      end
      wait_quiet(2500.0);
    end
    if (short_frames[0].kind_seen != KIND_SETUP)
      fail($sformatf("first frame of a flow with its FCS in the header went out as kind %0d, expected setup",
                     short_frames[0].kind_seen));
    for (int round = 0; round < 3; round++) begin
      void'(queue_frame(make_frame(short_flow, 80, serial++)));
      void'(queue_frame(make_frame(short_tunnel, 90, serial++)));
      wait_quiet(2500.0);
    end
    check_flow_compressed(short_flow, "after a setup frame with its FCS in the header");
    check_flow_compressed(short_tunnel, "tunnel after frames with the FCS in the TEID");
    short_frames.push_back(queue_frame(short_frame(short_flow, 3, serial++)));
    wait_quiet(2500.0);
    if (short_frames[$].kind_seen != KIND_COMPRESSED)
      fail($sformatf("acknowledged flow's frame with its FCS in the header went out as kind %0d",
                     short_frames[$].kind_seen));
    void'(queue_frame(make_frame(short_flow, 80, serial++)));
    wait_quiet(2500.0);
    check_flow_compressed(short_flow, "after a compressed frame with its FCS in the header");

    // bad link CRC: raw, setup, compressed
    add_fault(KIND_RAW, FAULT_CORRUPT, 1);
    void'(queue_frame(refresh_fcs(edit_frame(frame, 12, 8'h86))));
    wait_quiet(2500.0);
    add_fault(KIND_SETUP, FAULT_CORRUPT, 1);
    void'(queue_frame(make_frame(third, 80, serial++)));
    wait_quiet(3000.0);
    void'(queue_frame(make_frame(third, 80, serial++)));
    wait_quiet(2500.0);
    add_fault(KIND_COMPRESSED, FAULT_CORRUPT, 1);
    void'(queue_frame(make_frame(first, 80, serial++)));
    void'(queue_frame(make_frame(third, 80, serial++)));
    wait_quiet(2500.0);

    // link loss of setup, ack and compressed frames
    add_fault(KIND_SETUP, FAULT_DROP, 1);
    void'(queue_frame(make_frame(fourth, 80, serial++)));
    wait_quiet(3000.0);
    add_fault(MATCH_ACK_PRESENT, FAULT_DROP, 1);
    void'(queue_frame(make_frame(fourth, 80, serial++)));
    wait_quiet(3000.0);
    void'(queue_frame(make_frame(fourth, 80, serial++)));
    wait_quiet(2500.0);
    add_fault(KIND_COMPRESSED, FAULT_DROP, 1);
    void'(queue_frame(make_frame(fourth, 80, serial++)));
    void'(queue_frame(make_frame(fourth, 80, serial++)));
    wait_quiet(2500.0);

    // corrupted generation: the restorer drops and sends a nack
    add_fault(KIND_COMPRESSED, FAULT_SET_GEN, 1, slot_gen[index] + 3);
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);

    // a nack for a live context sends the flow back to setup frames
    ack = no_ack();
    ack.present = 1;
    ack.nack = 1;
    ack.index = index;
    ack.gen = slot_gen[index];
    inject_link(build_link(KIND_ACK_ONLY, 0, 0, 0, ack, nothing, 0));
    wait_quiet(1000.0);
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(first, 80, serial++)));
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);

    // a setup frame with an invalid profile is restored raw and stores nothing
    spare = unique_spec(0, L4_UDP);
    spare_index = spec_index(spare);
    link = make_frame(spare, 80, serial++);
    inject_link(build_link(KIND_SETUP, spare_index, 1, 4, no_ack(), link, 0));
    wait_quiet(2500.0);
    inject_link(build_link(KIND_COMPRESSED, spare_index, 1, 4, no_ack(), link, 0));
    wait_quiet(2500.0);

    // reserved type bits
    link = build_link(KIND_RAW, 0, 0, 0, no_ack(), frame, 0);
    link = link[0:link.size()-5];
    link[0] = 8'h08;
    inject_link(append_fcs(link, 0));
    wait_quiet(2500.0);

    // link frames that end inside their head bytes restore nothing
    inject_link({8'h04, 8'h00, 8'h10, 8'h20, 8'h30});
    inject_link({8'h01, 8'h10});
    inject_link({8'h01, 8'h10, 8'h10});
    inject_link({8'h02, 8'h10, 8'h11});
    wait_quiet(2500.0);
    foreach (fault_rules[i])
      if (fault_rules[i].count != 0)
        fail($sformatf("fault rule %0d was never applied", i));
    check_flow_compressed(first, "first");
    check_flow_compressed(second, "second");
    check_flow_compressed(third, "third");
    check_flow_compressed(fourth, "fourth");
    check_counters(tallies_exact);
  endtask

  // BURSTS
  // Expected frames that never left are room drops once traffic has settled
  function automatic void settle_room_drops();
    for (int i = outputs_expected.size() - 1; i >= 0; i--)
      if (outputs_expected[i].room_drop_ok) begin
        tally_room_missing++;
        outputs_expected.delete(i);
      end
  endfunction

  task automatic queue_far_frame(input byte_queue_t frame, output int kind);
    link_item item;
    item = new();
    item.bytes = far_compress(frame, kind);
    item.original = frame;
    item.gap = 8;
    item.origin = -1;
    link_queue.push_back(item);
  endtask

  task automatic queue_far_frame_as(input byte_queue_t frame, input int expected_kind, input string what);
    int kind;
    queue_far_frame(frame, kind);
    if (kind != expected_kind)
      fail($sformatf("far %s frame went out as kind %0d", what, kind));
  endtask

  // A compressed frame stops the restorer while it expands the header, so the
  // setup frame and the long raw frame behind it wait in the radio FIFO. Each
  // payload byte of the compressed frame shifts the backlog by about a third of a
  // core cycle. From 36 to 50 bytes the setup frame is admitted and the raw
  // frame's type byte is taken in the first cycle after the setup frame ends.
  // The raw frame must store nothing and queue no ack.
  task automatic check_setup_then_raw(input flow_spec_t expanded, ref int serial);
    flow_spec_t setup_spec;
    int restored_before;
    int complete;
    complete = 0;
    allow_room_drops = 1'b1;
    for (int payload = 32; payload < 56; payload++) begin
      setup_spec = unique_spec(0, L4_UDP);
      restored_before = tally_restored;
      // A looped ack-only frame would otherwise keep its spacing from a capture
      // long before, and wait that long on rd_rx.
      last_capture_start = -1.0;
      queue_far_frame_as(make_frame(expanded, 46 + payload, serial++), KIND_COMPRESSED, "expanded");
      queue_far_frame_as(make_frame(setup_spec, spec_header_length(setup_spec) + 4, serial++), KIND_SETUP, "setup");
      queue_far_frame_as(plain_frame(200, serial++), KIND_RAW, "raw");
      wait_quiet(2500.0);
      if (tally_restored - restored_before == 3)
        complete++;
    end
    allow_room_drops = 1'b0;
    settle_room_drops();
    note($sformatf("setup then raw behind a header expansion: %0d of 24 groups restored whole", complete));
    if (complete < 12)
      fail($sformatf("only %0d groups of setup then raw frames were restored whole", complete));
  endtask

  task automatic test_bursts();
    flow_spec_t spec;
    flow_spec_t local_specs[$];
    logic [31:0] drops;
    int kind;
    int serial;
    int index;
    int restored_before;
    int received;
    serial = 0;
    spec = unique_spec(0, L4_UDP);
    index = spec_index(spec);

    // far flow set up and acknowledged
    queue_far_frame(make_frame(spec, 64, serial++), kind);
    wait_quiet(3000.0);
    if (!far_acked[index])
      fail("the far flow was never acknowledged");

    // 32 compressed frames at 8 idle cycles
    restored_before = tally_restored;
    allow_room_drops = 1'b1;
    for (int i = 0; i < 32; i++) begin
      queue_far_frame(make_frame(spec, 64, serial++), kind);
      if (kind != KIND_COMPRESSED)
        fail("far burst frame is not compressed");
    end
    wait_quiet(3000.0);
    allow_room_drops = 1'b0;
    settle_room_drops();
    received = tally_restored - restored_before;
    spi_read(REG_ROOM_DROPS, drops);
    note($sformatf("burst of 32: %0d restored, %0d missing, room drop counter %0d", received, tally_room_missing, drops));
    if (drops != 32'(tally_room_missing))
      fail($sformatf("room drop counter %0d, but %0d burst frames never left", drops, tally_room_missing));
    if (received + tally_room_missing != 32)
      fail($sformatf("%0d restored plus %0d dropped is not 32", received, tally_room_missing));
    if (received < 2)
      fail($sformatf("only %0d frames of the burst were restored", received));

    // setup and raw frames queued behind a header expansion
    check_setup_then_raw(spec, serial);

    // normal traffic afterwards
    local_specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_TCP)};
    queue_round(local_specs, 1, 64, serial);
    wait_quiet(2500.0);
    queue_round(local_specs, 8, 64, serial);
    wait_quiet(3000.0);
    foreach (local_specs[i])
      check_flow_compressed(local_specs[i], "after the burst");
    check_counters(tallies_exact);
  endtask

  // RADIO ADMISSION
  // Link frames start at radio cycles counted from a falling rd_rx_clk edge, so that a schedule that
  // keeps to the delivery rule is met exactly.
  localparam int PAIR_SPACING = 168;
  localparam int BURST_REPEATS = 12;
  localparam int LOOP_FRAMES = 600;
  localparam int LOOP_SEED = 1;
  // The switch FIFO has about one entry less free at a looped raw frame's type byte when the radio edges come
  // 3 ns or more after the switch edges, so the loop runs at a 4.2 ns lag.
  localparam real LOOP_RADIO_LAG = 4.2;
  localparam int LIMIT_FRAMES = 160;
  localparam int LIMIT_SEEDS[2] = '{1, 2};
  flow_spec_t admission_flows[$];
  realtime schedule_origin;

  task automatic start_schedule();
    @(negedge rd_rx_clk);
    schedule_origin = $realtime + 20.0 * rd_period;
    switch_frames_kept = {};
    pace_seen.clear();
  endtask

  function automatic realtime cycle_time(int cycle);
    return schedule_origin + cycle * rd_period - 1.0;
  endfunction

  task automatic queue_far_at(input byte_queue_t frame, input int cycle, output int link_length);
    queue_far_frame_as(frame, (classify(frame).profile != 0) ? KIND_COMPRESSED : KIND_RAW, "admission");
    link_queue[$].not_before = cycle_time(cycle);
    link_length = link_queue[$].bytes.size();
  endtask

  function automatic bit left_whole(byte_queue_t frame);
    foreach (switch_frames_kept[i])
      if (switch_frames_kept[i].bytes == frame)
        return 1;
    return 0;
  endfunction

  // DELIVERY PACE
  localparam int PACE_LEAD = 60;
  localparam int LINK_GAP = 8;

  // Length of the frame that a link frame restores, or -1 for an ack-only frame
  function automatic int restored_length(byte_queue_t link);
    int head;
    int profile;
    head = link[0][2] ? 5 : 1;
    case (link[0] & 3)
      KIND_RAW: return link.size() - head;
      KIND_SETUP: return link.size() - head - 2;
      KIND_COMPRESSED: begin
        profile = link[head+1] >> 4;
        return link.size() - head - 2 - carried_count(profile) + header_length(profile);
      end
      default: return -1;
    endcase
  endfunction

  // Start cycles and lengths of link frames in order, against the delivery rule
  class pace_tracker;
    bit started;
    int pace;                // p of the last frame that restores one
    int restored;            // its L
    int next_start;          // earliest start after the minimum gap
    int frames;
    int ahead_max;
    int at_lead;
    int at_gap;
    int broken;

    function new();
      clear();
    endfunction

    function void clear();
      started = 0;
      next_start = -1000000;
      frames = 0;
      ahead_max = 0;
      at_lead = 0;
      at_gap = 0;
      broken = 0;
    endfunction

    function int on_pace();
      return started ? pace + restored + 20 : next_start;
    endfunction

    function int earliest();
      return (on_pace() - PACE_LEAD > next_start) ? on_pace() - PACE_LEAD : next_start;
    endfunction

    // Returns the lead over the pace. An ack-only frame has restored_length -1 and only keeps the gap.
    function int add(int start, int length, int restored_length);
      int ahead;
      if (start < next_start)
        broken++;
      if (start == next_start)
        at_gap++;
      next_start = start + length + LINK_GAP;
      if (restored_length < 0)
        return 0;
      pace = (started && on_pace() > start) ? on_pace() : start;
      ahead = pace - start;
      restored = restored_length;
      started = 1;
      frames++;
      if (ahead > PACE_LEAD)
        broken++;
      if (ahead == PACE_LEAD)
        at_lead++;
      if (ahead > ahead_max)
        ahead_max = ahead;
      return ahead;
    endfunction
  endclass

  pace_tracker pace_seen = new();
  bit pace_watch = 1'b0;
  byte_queue_t rd_rx_bytes;
  int rd_rx_cycle = 0;
  int rd_rx_start = 0;

  always @(posedge rd_rx_clk) begin
    rd_rx_cycle++;
    if (pace_watch && rd_rx_dv === 1'b1) begin
      if (rd_rx_bytes.size() == 0)
        rd_rx_start = rd_rx_cycle;
      rd_rx_bytes.push_back(rd_rxd);
    end else if (rd_rx_bytes.size() > 0) begin
      void'(pace_seen.add(rd_rx_start, rd_rx_bytes.size(), restored_length(rd_rx_bytes)));
      rd_rx_bytes = {};
    end
  end

  // Four far flows of one profile, set up and acknowledged at our restorer
  task automatic set_up_far_flows(input int profile, ref int serial);
    for (int i = 0; i < 4; i++) begin
      admission_flows.push_back(unique_spec(profile_tags(profile), profile_l4(profile)));
      queue_far_frame_as(make_frame(admission_flows[$], shortest_frame(profile), serial++), KIND_SETUP, "setup");
    end
    wait_quiet(3000.0);
    for (int i = admission_flows.size() - 4; i < admission_flows.size(); i++)
      if (!far_acked[spec_index(admission_flows[i])])
        fail($sformatf("far flow of profile 0x%0h at index %0d was never acknowledged", profile,
                       spec_index(admission_flows[i])));
  endtask

  // Pairs at the minimum gap, one pair per two frame slots
  task automatic admission_pairs(input int profile, input int first_flow, ref int serial, output int refused);
    byte_queue_t sent[$];
    int length;
    int refused_second;
    start_schedule();
    for (int pair = 0; pair < 20; pair++) begin
      sent.push_back(make_frame(admission_flows[first_flow + (2 * pair) % 4], shortest_frame(profile), serial++));
      queue_far_at(sent[$], PAIR_SPACING * pair, length);
      sent.push_back(make_frame(admission_flows[first_flow + (2 * pair + 1) % 4], shortest_frame(profile), serial++));
      queue_far_at(sent[$], PAIR_SPACING * pair + length + 8, length);
    end
    wait_quiet(3000.0);
    settle_room_drops();
    refused = 0;
    refused_second = 0;
    foreach (sent[i])
      if (!left_whole(sent[i])) begin
        refused++;
        if (i % 2 == 1)
          refused_second++;
      end
    note($sformatf("pairs of profile 0x%0h: %0d of 40 link frames refused, %0d of them second in their pair",
                   profile, refused, refused_second));
  endtask

  // Link frames 8 idle cycles apart: a 1518-byte frame, four 64-byte frames and one of 200 to 1500 bytes
  task automatic admission_bursts(input int first_flow, ref int serial);
    byte_queue_t sent[$];
    int refused[6];
    int length;
    start_schedule();
    for (int repeat_number = 0; repeat_number < BURST_REPEATS; repeat_number++) begin
      sent.push_back(make_frame(admission_flows[first_flow], 1518, serial++));
      queue_far_at(sent[$], 6000 * repeat_number, length);
      for (int i = 0; i < 5; i++) begin
        sent.push_back(make_frame(admission_flows[first_flow + (i + 1) % 4], (i < 4) ? 64 : $urandom_range(1500, 200),
                                  serial++));
        queue_far_frame_as(sent[$], KIND_COMPRESSED, "burst");
      end
    end
    wait_quiet(3000.0, 1.0e6);
    settle_room_drops();
    refused = '{0, 0, 0, 0, 0, 0};
    foreach (sent[i])
      if (!left_whole(sent[i]))
        refused[i % 6]++;
    note($sformatf("bursts beyond the delivery rule, %0d times: refused %0d of the 1518-byte, %0d %0d %0d %0d of the 64-byte and %0d of the long link frames",
                   BURST_REPEATS, refused[0], refused[1], refused[2], refused[3], refused[4], refused[5]));
  endtask

  // Random stream under the rule: any gap of at least 8 idle cycles, and each link frame starts at least
  // PAIR_SPACING cycles after the start of the one two before it
  task automatic admission_stream(input int frames, ref int serial, output int refused);
    byte_queue_t sent[$];
    int starts[$];
    int profile_number;
    int cycle;
    int finish;
    int length;
    start_schedule();
    finish = -8;
    for (int i = 0; i < frames; i++) begin
      profile_number = $urandom_range($size(COMPRESSIBLE_PROFILES) - 1, 0);
      cycle = finish + 8 + (($urandom_range(1, 0) == 0) ? 0 : $urandom_range(120, 0));
      if (i >= 2 && cycle < starts[i-2] + PAIR_SPACING)
        cycle = starts[i-2] + PAIR_SPACING;
      sent.push_back(make_frame(admission_flows[4 * profile_number + $urandom_range(3, 0)],
                                shortest_frame(COMPRESSIBLE_PROFILES[profile_number]), serial++));
      queue_far_at(sent[$], cycle, length);
      starts.push_back(cycle);
      finish = cycle + length;
    end
    wait_quiet(3000.0);
    settle_room_drops();
    refused = 0;
    foreach (sent[i])
      if (!left_whole(sent[i]))
        refused++;
    note($sformatf("random stream under the delivery rule: %0d of %0d link frames refused", refused, frames));
  endtask

  // Pair at the minimum gap, then link frames that keep sw_tx's pace
  task automatic admission_catch_up(input int profile, input int frame_lengths[$], input int starts[$],
                                    ref int serial);
    byte_queue_t sent[$];
    pace_tracker plan;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    string lengths_text;
    string aheads_text;
    string refused_text;
    int first_flow;
    int length;
    set_up_far_flows(profile, serial);
    first_flow = admission_flows.size() - 4;
    spi_read(REG_ROOM_DROPS, drops_before);

    // schedule, checked against the rule
    plan = new();
    lengths_text = "";
    aheads_text = "";
    start_schedule();
    foreach (starts[i]) begin
      sent.push_back(make_frame(admission_flows[first_flow + i], frame_lengths[i], serial++));
      queue_far_at(sent[$], starts[i], length);
      lengths_text = {lengths_text, $sformatf(" %0d", length)};
      aheads_text = {aheads_text, $sformatf(" %0d", plan.add(starts[i], length, frame_lengths[i]))};
    end
    if (plan.broken > 0)
      fail($sformatf("profile 0x%0h pair and pace schedule breaks the delivery rule", profile));

    wait_quiet(3000.0);
    settle_room_drops();
    spi_read(REG_ROOM_DROPS, drops_after);
    refused_text = "";
    foreach (sent[i])
      if (!left_whole(sent[i]))
        refused_text = {refused_text, $sformatf(" %0d", i + 1)};
    note($sformatf("pair then pace, profile 0x%0h: link frames of%s bytes, ahead of the pace by%s (on rd_rxd at most %0d), refused:%s, room drop counter rose by %0d",
                   profile, lengths_text, aheads_text, pace_seen.ahead_max, (refused_text == "") ? " none" : refused_text,
                   drops_after - drops_before));
    if (pace_seen.broken > 0)
      fail($sformatf("profile 0x%0h pair and pace link frames break the delivery rule on rd_rxd", profile));
    if (refused_text != "")
      fail($sformatf("profile 0x%0h pair and pace link frames refused:%s", profile, refused_text));
    if (drops_after != drops_before)
      fail($sformatf("room drop counter rose by %0d in a pair and pace schedule", drops_after - drops_before));
  endtask

  // Radio clock edges moved to a given lag after the switch clock edges, by one longer radio cycle. The clock
  // generator reads rd_period at each edge, so the period is changed a nanosecond after a rising edge.
  task automatic set_radio_phase(input real lag);
    realtime switch_edge;
    real period;
    real slip;
    period = rd_period;
    @(posedge sw_rx_clk);
    switch_edge = $realtime;
    @(posedge rd_rx_clk);
    slip = lag - ($realtime - switch_edge);
    while (slip < 0.0)
      slip += period;
    #(1.0);
    rd_period = period + slip;
    @(posedge rd_rx_clk);
    #(1.0);
    rd_period = period;
  endtask

  // Switch frames at line rate, with the chip's own link output looped to rd_rxd
  task automatic admission_loop(input int frames, ref int serial);
    flow_spec_t specs[$];
    switch_frame sent[$];
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    byte_queue_t frame;
    realtime last_restored;
    int missing_before;
    int length;
    int raw;
    int whole;
    int refused;
    wait_quiet(3000.0);
    set_radio_phase(LOOP_RADIO_LAG);
    far_mode = 1'b0;
    rd_loop = 1'b1;

    // flows learned and acknowledged through the loop
    foreach (COMPRESSIBLE_PROFILES[p])
      if (COMPRESSIBLE_PROFILES[p] != 'hA)
        for (int i = 0; i < 3; i++)
          specs.push_back(unique_spec(profile_tags(COMPRESSIBLE_PROFILES[p]), profile_l4(COMPRESSIBLE_PROFILES[p])));
    repeat (2) begin
      queue_round(specs, 1, 64, serial);
      wait_quiet(3000.0);
    end
    foreach (specs[i])
      check_flow_compressed(specs[i], "looped");

    // stream of a fixed mix
    spi_read(REG_ROOM_DROPS, drops_before);
    missing_before = tally_room_missing;
    pace_seen.clear();
    void'($urandom(LOOP_SEED));
    raw = 0;
    for (int i = 0; i < frames; i++) begin
      length = ($urandom_range(1, 0) == 0) ? 64
             : ($urandom_range(4, 0) == 0) ? $urandom_range(1518, 364) : $urandom_range(363, 64);
      if ($urandom_range(2, 0) == 0) begin
        frame = plain_frame(length, serial, 16'h86DD);
        raw++;
      end else begin
        frame = make_frame(specs[$urandom_range(specs.size() - 1, 0)], length, serial);
      end
      serial++;
      sent.push_back(queue_frame(frame));
    end
    wait_quiet(3000.0, 3.0e6);
    settle_room_drops();
    spi_read(REG_ROOM_DROPS, drops_after);

    whole = 0;
    last_restored = 0;
    foreach (sent[i])
      if (sent[i].restored && sent[i].t_restored > last_restored) begin
        whole++;
        last_restored = sent[i].t_restored;
      end
    refused = tally_room_missing - missing_before;
    note($sformatf("looped stream: %0d of %0d frames (%0d raw) left sw_tx whole and in order, %0d refused, room drop counter rose by %0d",
                   whole, frames, raw, refused, drops_after - drops_before));
    note($sformatf("looped link frames: at most %0d cycles ahead of the pace over %0d frames, %0d at the minimum gap",
                   pace_seen.ahead_max, pace_seen.frames, pace_seen.at_gap));
    if (whole != frames)
      fail($sformatf("%0d of %0d looped frames did not leave sw_tx whole and in order", frames - whole, frames));
    if (drops_after != drops_before)
      fail($sformatf("room drop counter rose by %0d in the looped stream", drops_after - drops_before));
    if (pace_seen.ahead_max > PACE_LEAD)
      fail($sformatf("the chip's own link output ran %0d cycles ahead of the pace", pace_seen.ahead_max));
    rd_loop = 1'b0;
    far_mode = 1'b1;
  endtask

  // Random stream at the limits of the rule. Each group is a pair of the shortest frames, the first on the pace
  // and the second at the minimum gap, then one to three frames of any length, most as far ahead as allowed.
  task automatic admission_limits(input int seed, input int frames, ref int serial);
    byte_queue_t sent[$];
    byte_queue_t frame;
    pace_tracker plan;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int profile_number;
    int shortest;
    int cycle;
    int length;
    int raw;
    int refused;
    spi_read(REG_ROOM_DROPS, drops_before);
    void'($urandom(seed));
    plan = new();
    raw = 0;
    start_schedule();
    while (sent.size() < frames) begin
      // pair
      profile_number = $urandom_range($size(COMPRESSIBLE_PROFILES) - 1, 0);
      for (int i = 0; i < 2; i++) begin
        sent.push_back(make_frame(admission_flows[4 * profile_number + $urandom_range(3, 0)],
                                  shortest_frame(COMPRESSIBLE_PROFILES[profile_number]), serial++));
        cycle = (plan.frames == 0) ? 0 : (i == 0) ? plan.on_pace() : plan.earliest();
        queue_far_at(sent[$], cycle, length);
        void'(plan.add(cycle, length, sent[$].size()));
      end

      // frames of any length, one in four raw
      repeat ($urandom_range(3, 1)) begin
        profile_number = $urandom_range($size(COMPRESSIBLE_PROFILES) - 1, 0);
        shortest = shortest_frame(COMPRESSIBLE_PROFILES[profile_number]);
        length = ($urandom_range(2, 0) == 0) ? $urandom_range(1518, 364) : $urandom_range(363, shortest);
        if ($urandom_range(3, 0) == 0) begin
          frame = plain_frame(length, serial);
          raw++;
        end else begin
          frame = make_frame(admission_flows[4 * profile_number + $urandom_range(3, 0)], length, serial);
        end
        serial++;
        sent.push_back(frame);
        cycle = plan.earliest() + (($urandom_range(4, 0) == 0) ? $urandom_range(40, 1) : 0);
        queue_far_at(sent[$], cycle, length);
        void'(plan.add(cycle, length, sent[$].size()));
      end
    end
    if (plan.broken > 0)
      fail($sformatf("stream %0d breaks the delivery rule %0d times", seed, plan.broken));

    wait_quiet(3000.0, 2.0e6);
    settle_room_drops();
    spi_read(REG_ROOM_DROPS, drops_after);
    refused = 0;
    foreach (sent[i])
      if (!left_whole(sent[i]))
        refused++;
    note($sformatf("stream %0d at the rule's limits: %0d link frames (%0d raw), %0d at %0d cycles ahead of the pace and %0d at the minimum gap (on rd_rxd %0d and %0d, at most %0d ahead), %0d refused, room drop counter rose by %0d",
                   seed, sent.size(), raw, plan.at_lead, PACE_LEAD, plan.at_gap, pace_seen.at_lead, pace_seen.at_gap,
                   pace_seen.ahead_max, refused, drops_after - drops_before));
    if (pace_seen.broken > 0)
      fail($sformatf("stream %0d breaks the delivery rule on rd_rxd %0d times", seed, pace_seen.broken));
    if (refused > 0)
      fail($sformatf("%0d link frames of stream %0d at the rule's limits were refused", refused, seed));
    if (drops_after != drops_before)
      fail($sformatf("room drop counter rose by %0d in stream %0d", drops_after - drops_before, seed));
  endtask

  task automatic test_admission();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    int missing_before;
    int refused;
    int pairs_refused;
    int serial;
    serial = 0;
    far_mode = 1'b1;
    allow_room_drops = 1'b1;
    keep_switch_frames = 1'b1;

    // pairs within the stated delivery
    rd_period = 10.0;
    spi_read(REG_ROOM_DROPS, drops_before);
    spi_read(REG_CRC_ERRORS, errors_before);
    missing_before = tally_room_missing;
    pairs_refused = 0;
    foreach (COMPRESSIBLE_PROFILES[p]) begin
      set_up_far_flows(COMPRESSIBLE_PROFILES[p], serial);
      admission_pairs(COMPRESSIBLE_PROFILES[p], 4 * p, serial, refused);
      pairs_refused += refused;
    end
    spi_read(REG_ROOM_DROPS, drops_after);
    spi_read(REG_CRC_ERRORS, errors_after);
    if (pairs_refused > 0)
      fail($sformatf("%0d of %0d link frames in pairs at the minimum gap were refused", pairs_refused,
                     40 * $size(COMPRESSIBLE_PROFILES)));
    if (drops_after - drops_before != 32'(tally_room_missing - missing_before))
      fail($sformatf("room drop counter rose by %0d for %0d refused link frames", drops_after - drops_before,
                     tally_room_missing - missing_before));
    if (errors_after != errors_before)
      fail($sformatf("link CRC error counter rose by %0d in pairs with good CRCs", errors_after - errors_before));

    // longer bursts on a slow radio clock
    rd_period = 10.001;
    spi_read(REG_ROOM_DROPS, drops_before);
    spi_read(REG_CRC_ERRORS, errors_before);
    missing_before = tally_room_missing;
    set_up_far_flows(11, serial);
    admission_bursts(admission_flows.size() - 4, serial);
    spi_read(REG_ROOM_DROPS, drops_after);
    spi_read(REG_CRC_ERRORS, errors_after);
    note($sformatf("bursts: %0d link frames refused, room drop counter rose by %0d, link CRC error counter by %0d",
                   tally_room_missing - missing_before, drops_after - drops_before, errors_after - errors_before));
    if (drops_after - drops_before != 32'(tally_room_missing - missing_before))
      fail($sformatf("room drop counter rose by %0d for %0d refused link frames", drops_after - drops_before,
                     tally_room_missing - missing_before));
    if (errors_after != errors_before)
      fail($sformatf("link CRC error counter rose by %0d in bursts with good CRCs", errors_after - errors_before));

    // random stream under the delivery rule
    spi_read(REG_ROOM_DROPS, drops_before);
    admission_stream(200, serial, refused);
    spi_read(REG_ROOM_DROPS, drops_after);
    if (refused > 0)
      fail($sformatf("%0d link frames of a random stream under the delivery rule were refused", refused));
    if (drops_after - drops_before != 32'(refused))
      fail($sformatf("room drop counter rose by %0d for %0d refused link frames", drops_after - drops_before,
                     refused));

    // pairs then frames at the pace limit
    rd_period = 10.0;
    pace_watch = 1'b1;
    admission_catch_up(11, {64, 64, 200, 81}, {0, 25, 109, 329}, serial);
    admission_catch_up(7, {64, 64, 200, 318}, {0, 27, 111, 331}, serial);

    // own link output looped back
    admission_loop(LOOP_FRAMES, serial);

    // random streams at the limits of the rule
    foreach (LIMIT_SEEDS[i])
      admission_limits(LIMIT_SEEDS[i], LIMIT_FRAMES, serial);
    pace_watch = 1'b0;
    allow_room_drops = 1'b0;
    keep_switch_frames = 1'b0;
    check_counters(tallies_exact);
  endtask

  // AGING
  bit keep_busy = 1'b0;

  task automatic test_aging();
    flow_spec_t idle_flow;
    flow_spec_t busy_flow;

    switch_frame frame;
    logic [31:0] aged;
    int serial;
    int index;
    int old_gen;
    int busy_index;
    bit busy_compressed;
    real sweep;
    serial = 0;
    set_aging(4, 2);
    spi_expect(REG_AGING, 32'h00020004, "after writing AGING");
    sweep = 256.0 * 4 * core_period;
    idle_flow = unique_spec(0, L4_UDP);
    busy_flow = unique_spec(1, L4_TCP);
    index = spec_index(idle_flow);
    busy_index = spec_index(busy_flow);

    void'(queue_frame(make_frame(idle_flow, 80, serial++)));
    void'(queue_frame(make_frame(busy_flow, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(idle_flow, 80, serial++)));
    wait_quiet(1000.0);
    old_gen = slot_gen[index];
    check_flow_compressed(idle_flow, "idle flow before aging");

    // A frame of the busy flow every 3000 ns keeps it well inside one sweep of 7680 ns.
    keep_busy = 1'b1;
    fork
      while (keep_busy) begin
        void'(queue_frame(make_frame(busy_flow, 80, 1000 + serial++)));
        wait_ns(3000.0);
      end
    join_none

    // the idle flow ages out after two visits
    wait_ns(sweep * 4.5);
    spi_read(REG_AGED, aged);
    if (aged != 1)
      fail($sformatf("contexts aged counter is %0d, expected 1", aged));
    frame = queue_frame(make_frame(idle_flow, 80, serial++));
    wait_ns(4000.0);
    if (frame.kind_seen != KIND_SETUP || slot_gen[index] != (old_gen + 1) % 8)
      fail($sformatf("aged flow came back as kind %0d gen %0d, expected setup gen %0d", frame.kind_seen,
                     slot_gen[index], (old_gen + 1) % 8));
    for (int i = 0; i < 2; i++) begin
      void'(queue_frame(make_frame(idle_flow, 80, serial++)));
      wait_ns(4000.0);
    end
    check_flow_compressed(idle_flow, "idle flow after aging");

    // interval 0 stops aging
    set_aging(0, 2);
    keep_busy = 1'b0;
    wait_ns(sweep * 4);
    spi_read(REG_AGED, aged);
    if (aged != 1)
      fail($sformatf("contexts aged counter is %0d with aging off, expected 1", aged));
    void'(queue_frame(make_frame(idle_flow, 80, serial++)));
    void'(queue_frame(make_frame(busy_flow, 80, serial++)));
    wait_quiet(1000.0);
    check_flow_compressed(idle_flow, "idle flow with aging off");
    check_flow_compressed(busy_flow, "busy flow with aging off");

    // once acknowledged, the busy flow never fell back to setup frames
    busy_compressed = 0;
    foreach (frames_by_id[id])
      if (frames_by_id[id].flow.profile != 0 && frames_by_id[id].flow.index == busy_index) begin
        if (frames_by_id[id].kind_seen == KIND_COMPRESSED)
          busy_compressed = 1;
        else if (busy_compressed)
          fail($sformatf("busy flow frame %0d went out as kind %0d after its context was acknowledged", id,
                         frames_by_id[id].kind_seen));
      end

    check_counters(tallies_exact);
  endtask

  // TAP AND SPI
  task automatic check_bypass(input string what);
    logic [63:0] value;
    logic [15:0] pattern;
    pattern = 16'hB4E1;
    tap_data(16, {48'h0, pattern}, value);
    if (value[0] !== 1'b0 || value[15:1] !== pattern[14:0])
      fail($sformatf("%s: 16-bit scan through the bypass returned %04x for %04x", what, value[15:0], pattern));
  endtask

  function automatic string repeat_text(string text, int count);
    string result;
    result = "";
    for (int i = 0; i < count; i++)
      result = {result, text};
    return result;
  endfunction

  // SCAN ENTRY AND EXIT
  bit tx_off_watch = 1'b0;
  bit tx_off_reported = 1'b0;
  string tx_off_phase = "";

  always @(posedge clk)
    if (tx_off_watch && !tx_off_reported && (sw_tx_en !== 1'b0 || rd_tx_en !== 1'b0)) begin
      tx_off_reported = 1'b1;
      fail($sformatf("%s: sw_tx_en %b rd_tx_en %b", tx_off_phase, sw_tx_en, rd_tx_en));
    end

  function automatic void watch_tx_off(string phase);
    tx_off_phase = phase;
    tx_off_reported = 1'b0;
    tx_off_watch = 1'b1;
  endfunction

  // The window stays open until the core is ready again after the reset.
  task automatic enter_scan(output window_t window);
    window = disturb(DISTURB_CORE, 0.0, 0.0);
    window.to_time = 1.0e12;
    tap_instruction(IR_SCAN);
    watch_tx_off("test mode");
  endtask

  // Shift and capture leave every core register arbitrary, so the chip is
  // reset out of SCAN: rst_n falls while SCAN is current, the next instruction
  // is loaded under reset, and only then does rst_n rise.
  task automatic leave_scan(input window_t window, input string when);
    while (link_queue.size() > 0 || rd_driver_busy)
      @(negedge rd_rx_clk);
    watch_tx_off($sformatf("rst_n low in test mode (%s)", when));
    void'(disturb(DISTURB_CORE, 0.0, 0.0));
    rst_n = 1'b0;
    quiet_cycles = QUIET_RESET;
    quiet_sure_until = 1.0e12;
    quiet_maybe_until = 1.0e12;
    aging_interval = int'(AGING_RESET[15:0]);
    aging_limit = int'(AGING_RESET[19:16]);
    #(100.0);
    tap_instruction(IR_IDCODE);
    watch_tx_off($sformatf("rst_n low with IDCODE loaded (%s)", when));
    #(100.0);
    rst_n = 1'b1;
    watch_tx_off($sformatf("clearing sweep (%s)", when));
    wait_core_ready();
    tx_off_watch = 1'b0;
    window.to_time = $realtime;

    // Frames that were in flight are lost to the reset, so they are dropped
    // here rather than leave their slots uncertain for the checks that follow.
    // The loop also forgets the spacing of the last frame it forwarded, which
    // would otherwise delay every later link frame by that frame's length.
    sw_inflight.delete();
    last_capture_start = -1.0;
    tap_expect_idcode(when);
    spi_expect(REG_QUIET, QUIET_RESET, when);
    spi_expect(REG_AGING, AGING_RESET, when);
    set_quiet(QUIET_BENCH);
  endtask

  task automatic test_tap_spi();
    flow_spec_t specs[$];
    switch_frame frame;
    byte_queue_t scan_bytes;
    logic [63:0] value;
    logic [31:0] register;
    logic [31:0] previous;
    realtime clear_time;
    window_t scan_window;
    logic [3:0] sw_upper;
    logic [3:0] rd_upper;
    int serial;
    int lower;
    int upper;
    int shifted;
    int unmapped[6];
    serial = 0;
    unmapped = '{6, 5, 15, 32, 63, 127};

    // TAP instructions
    tap_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    tap_instruction(IR_BYPASS);
    check_bypass("BYPASS");
    tap_instruction(4'b0101);
    check_bypass("unused code 0101");
    tap_instruction(4'b1000);
    check_bypass("unused code 1000");
    tap_instruction(IR_BIST_STATUS);
    tap_data(16, 64'h0, value);
    if (value[15:0] !== 16'h0)
      fail($sformatf("BIST_STATUS before any run reads %04x", value[15:0]));
    tap_logic_reset();
    tap_expect_idcode("after Test-Logic-Reset from BIST_STATUS");

    // trst_n, then an access in the first cycle
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    trst_n = 1'b0;
    #(100.0);
    @(posedge tck);
    #(tck_period / 2.0 - 1.0);
    trst_n = 1'b1;
    tap_idle(3);
    tap_expect_idcode("first access after trst_n");

    // IDCODE paused in mid-shift
    tap_instruction(IR_IDCODE);
    tap_walk({"100", repeat_text("0", 9), "1", "0001", "0", repeat_text("0", 21), "1", "10"}, 64'h0, value, shifted);
    if (shifted != 32 || value[31:0] !== IDCODE)
      fail($sformatf("IDCODE shifted with a pause reads %08x in %0d bits", value[31:0], shifted));

    // bypass paused after the last bit, then a DR scan of no bits
    tap_instruction(IR_BYPASS);
    tap_walk({"100", repeat_text("0", 7), "1", "0110"}, 64'hA5, value, shifted);
    if (shifted != 8 || value[7:0] !== 8'h4A)
      fail($sformatf("bypass shifted with a pause returned %02x in %0d bits for a5", value[7:0], shifted));
    tap_walk("10110", 64'h0, value, shifted);
    if (shifted != 0)
      fail($sformatf("DR scan from Capture-DR straight to Exit1-DR shifted %0d bits", shifted));
    check_bypass("after a DR scan of no bits");

    // IR paused twice, then an IR scan of no bits loads the captured 0001
    tap_instruction(IR_IDCODE);
    tap_walk({"1100", "01", "001", "0", "01", "011", "0"}, 64'hF, value, shifted);
    if (shifted != 4 || value[3:0] !== 4'b0001)
      fail($sformatf("IR shifted with pauses captured %04b in %0d bits", value[3:0], shifted));
    check_bypass("BYPASS loaded with pauses");
    tap_walk("110110", 64'h0, value, shifted);
    if (shifted != 0)
      fail($sformatf("IR scan from Capture-IR straight to Exit1-IR shifted %0d bits", shifted));
    tap_expect_idcode("after an IR scan of no bits");

    // SCAN without shifting, then the reset out of it
    // With scan_en low every clock is a capture of the idle chip, so the upper
    // transmit bits keep their functional values. The lower ones are chain ends.
    sw_upper = sw_txd[7:4];
    rd_upper = rd_txd[7:4];
    enter_scan(scan_window);
    repeat (150) begin
      @(posedge clk);
      if (sw_txd[7:4] !== sw_upper || rd_txd[7:4] !== rd_upper)
        fail($sformatf("test mode: sw_txd[7:4] %01x rd_txd[7:4] %01x, expected %01x and %01x", sw_txd[7:4],
                       rd_txd[7:4], sw_upper, rd_upper));
    end
    leave_scan(scan_window, "after SCAN");

    // register reset values
    spi_expect(REG_ID, CHIP_ID, "ID");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL");
    spi_expect(REG_AGING, AGING_RESET, "AGING");
    spi_expect(REG_STATUS, 32'h1, "STATUS");
    for (int address = REG_SW_IN; address <= REG_NACKS_SENT; address++)
      spi_expect(address, 32'h0, "counter");
    foreach (unmapped[i])
      spi_expect(unmapped[i], 32'h0, "unmapped");
    spi_expect(REG_QUIET, QUIET_BENCH, "QUIET as the bench set it");

    // writes
    spi_write(REG_AGING, 32'h000A0123);
    spi_expect(REG_AGING, 32'h000A0123, "AGING after a write");
    spi_write(REG_AGING, AGING_RESET);
    spi_expect(REG_AGING, AGING_RESET, "AGING written back");
    spi_write(REG_ID, 32'h12345678);
    spi_expect(REG_ID, CHIP_ID, "ID after a write");
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    spi_expect(REG_STATUS, 32'h1, "STATUS after a write");
    spi_write(5, 32'hFFFFFFFF);
    spi_expect(5, 32'h0, "unmapped after a write");
    spi_write(REG_CONTROL, 32'h0);
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after writing 0");

    // clocks after the 32nd data bit change nothing
    spi_transfer(1'b0, REG_AGING, 32'h00030456, register, 8);
    spi_expect(REG_AGING, 32'h00030456, "AGING after a write with 8 more clocks");
    spi_transfer(1'b1, REG_ID, 32'h0, register, 8);
    if (register !== CHIP_ID)
      fail($sformatf("ID read with 8 more clocks returns %08x", register));
    spi_write(REG_AGING, AGING_RESET);

    // counter read while it counts
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP)};
    queue_round(specs, 20, 64, serial);
    previous = 0;
    for (int i = 0; i < 5; i++) begin
      wait_ns(4000.0);
      spi_read(REG_SW_IN, register);
      lower = 0;
      upper = 0;
      foreach (frames_by_id[id]) begin
        if (frames_by_id[id].started && frames_by_id[id].t_end + 600.0 < spi_command_time)
          lower++;
        if (frames_by_id[id].started && frames_by_id[id].t_first < spi_command_time)
          upper++;
      end
      if (register < lower || register > upper || register < previous)
        fail($sformatf("switch frames in reads %0d while counting, expected %0d to %0d", register, lower, upper));
      previous = register;
    end

    // write-clear while it counts
    spi_write(REG_SW_IN, 32'h0);
    clear_time = $realtime - 180.0;
    spi_read(REG_SW_IN, register);
    lower = 0;
    upper = 0;
    foreach (frames_by_id[id]) begin
      if (frames_by_id[id].started && frames_by_id[id].t_first > clear_time && frames_by_id[id].t_end + 600.0 < spi_command_time)
        lower++;
      if (frames_by_id[id].started && frames_by_id[id].t_end > clear_time - 600.0 && frames_by_id[id].t_first < spi_command_time)
        upper++;
    end
    if (register < lower || register > upper)
      fail($sformatf("switch frames in reads %0d after a clear, expected %0d to %0d", register, lower, upper));
    wait_quiet(3000.0);

    // SCAN loaded while both transmitters send
    // Without shifting, only the test-mode hold at the pads stops the frames,
    // which are cut when SCAN takes effect.
    queue_round(specs, 1, 400, serial);
    for (int cycle = 0; cycle < 4000 && !(sw_tx_en === 1'b1 && rd_tx_en === 1'b1); cycle++)
      @(posedge clk);
    if (sw_tx_en !== 1'b1 || rd_tx_en !== 1'b1)
      fail("sw_tx and rd_tx never sent at the same time before SCAN");
    enter_scan(scan_window);

    // scan_en pulses, then the reset out of SCAN
    // The pulses are three bytes long, so that a chip left in functional mode
    // takes them as frames too short to send.
    scan_bytes = {8'h0F, 8'h05, 8'h0A};
    for (int i = 0; i < 4; i++) begin
      frame = queue_frame(scan_bytes);
      frame.optional = 1'b1;
    end
    wait_sent();
    repeat (20)
      @(posedge clk);
    leave_scan(scan_window, "after SCAN with scan_en pulses");

    // counters cleared by the reset, then exact over a clean stretch
    for (int address = REG_SW_IN; address <= REG_NACKS_SENT; address++)
      spi_expect(address, 32'h0, "counter after the reset out of SCAN");
    clear_tallies();
    queue_round(specs, 6, 64, serial);
    wait_quiet(3000.0);
    check_counters(1);
    foreach (specs[i])
      check_flow_compressed(specs[i], "after the reset out of SCAN");
  endtask

  // REVIEW CASES
  task automatic test_review();
    flow_spec_t first;
    flow_spec_t second;
    flow_spec_t udp;
    flow_spec_t tcp;
    flow_spec_t long_flow;
    flow_spec_t specs[$];
    switch_frame frames[$];
    byte_queue_t link;
    byte_queue_t frame;
    byte_queue_t nothing;
    ack_t stale;
    int serial;
    int index;
    int number;
    serial = 0;

    // stale ack after a core reset, next setup frame lost
    first = unique_spec(0, L4_UDP);
    index = spec_index(first);
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(first, 80, serial++)));
    wait_quiet(1000.0);
    stale = no_ack();
    stale.present = 1;
    stale.index = index;
    stale.gen = slot_gen[index];
    stale.check = slot_check[index];
    if (stale.gen != 1)
      fail($sformatf("first flow learned gen %0d, expected 1", stale.gen));
    void'(disturb(DISTURB_CORE, 0.0, 200.0 + SWEEP_NS));
    rst_n = 1'b0;
    quiet_cycles = 'h20000;
    quiet_sure_until = 1.0e12;
    quiet_maybe_until = 1.0e12;
    #(200.0);
    rst_n = 1'b1;
    wait_core_ready();
    set_quiet(QUIET_BENCH);
    number = 5000;
    do begin
      second = basic_spec(number, 0, L4_UDP);
      number++;
    end while (spec_index(second) != index && number < 20000);
    if (spec_index(second) != index)
      fail("no second flow on the same index");
    add_fault(KIND_SETUP, FAULT_DROP, 2);
    frames.push_back(queue_frame(make_frame(second, 80, serial++)));
    wait_quiet(500.0);
    inject_link(build_link(KIND_ACK_ONLY, 0, 0, 0, stale, nothing, 0));
    wait_quiet(1500.0);
    frames.push_back(queue_frame(make_frame(second, 80, serial++)));
    wait_quiet(2500.0);
    frames.push_back(queue_frame(make_frame(second, 80, serial++)));
    wait_quiet(2500.0);
    frames.push_back(queue_frame(make_frame(second, 80, serial++)));
    frames.push_back(queue_frame(make_frame(second, 80, serial++)));
    wait_quiet(2500.0);
    for (int i = 0; i < 3; i++)
      if (frames[i].kind_seen != KIND_SETUP)
        fail($sformatf("stale ack case: frame %0d of the new flow went out as kind %0d", i, frames[i].kind_seen));
    check_flow_compressed(second, "new flow after the stale ack");

    // UDP and TCP flows on the same addresses and ports
    do begin
      udp = unique_spec(0, L4_UDP);
      tcp = udp;
      tcp.l4 = L4_TCP;
    end while (index_used[spec_index(tcp)]);
    index_used[spec_index(tcp)] = 1'b1;
    void'(queue_frame(make_frame(udp, 80, serial++)));
    void'(queue_frame(make_frame(tcp, 80, serial++)));
    wait_quiet(2500.0);
    for (int i = 0; i < 3; i++) begin
      void'(queue_frame(make_frame(udp, 80, serial++)));
      void'(queue_frame(make_frame(tcp, 80, serial++)));
    end
    wait_quiet(2500.0);
    check_flow_compressed(udp, "UDP twin");
    check_flow_compressed(tcp, "TCP twin");
    index = spec_index(udp);
    frame = make_frame(tcp, 80, serial++);
    inject_link(build_link(KIND_COMPRESSED, index, slot_gen[index], classify(frame).profile, no_ack(), frame, 0));
    wait_quiet(2500.0);
    for (int i = 0; i < 3; i++) begin
      void'(queue_frame(make_frame(udp, 80, serial++)));
      wait_quiet(2500.0);
    end
    check_flow_compressed(udp, "UDP twin after a wrong-profile frame");

    // acks and aging back to back with lookups
    set_aging(1, 15);
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP), unique_spec(0, L4_GTPU), unique_spec(2, L4_UDP)};
    queue_round(specs, 25, 64, serial);
    wait_quiet(2500.0);
    set_aging('h1000, 4);
    foreach (specs[i])
      check_flow_compressed(specs[i], "with aging every cycle");

    // ack-only frame held back while a switch frame arrives
    long_flow = unique_spec(0, L4_UDP);
    void'(queue_frame(make_frame(long_flow, 300, serial++)));
    wait_quiet(2500.0);
    for (int trial = 0; trial < 10; trial++) begin
      flow_spec_t far_spec;
      int far_index;
      far_spec = unique_spec(trial % 3, L4_UDP);
      far_index = spec_index(far_spec);
      frame = make_frame(far_spec, 64, trial);
      inject_link(build_link(KIND_SETUP, far_index, 1, classify(frame).profile, no_ack(), frame, 0));
      wait_ns(300.0 + 80.0 * trial);
      void'(queue_frame(make_frame(long_flow, 300, serial++)));
      wait_quiet(2500.0);
    end
    check_flow_compressed(long_flow, "long flow");
  endtask

  // CLOCK OFFSET
  task automatic test_offset();
    flow_spec_t local_specs[$];
    flow_spec_t far_specs[$];
    logic [31:0] drops;
    realtime start;
    int serial;
    int far_frames;
    serial = 0;
    far_frames = 400;
    far_mode = 1'b1;
    local_specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_TCP), unique_spec(0, L4_GTPU)};
    far_specs = {unique_spec(0, L4_UDP), unique_spec(2, L4_UDP), unique_spec(0, L4_TCP)};
    queue_round(local_specs, far_frames / 3, 64, serial);
    start = $realtime + 1000.0;
    for (int i = 0; i < far_frames; i++) begin
      int kind;
      while ($realtime < start + i * 84.0 * far_switch_period)
        @(negedge rd_rx_clk);
      queue_far_frame(make_frame(far_specs[i % 3], 64, i), kind);
    end
    wait_quiet(3000.0);
    spi_read(REG_ROOM_DROPS, drops);
    note($sformatf("%0d far frames, %0d restored, %0d room drops, %0d short sw_tx gaps", far_frames, tally_restored,
                   drops, sw_tx_short_gaps));
    if (drops != 0)
      fail($sformatf("%0d room drops with the far switch running fast", drops));
    foreach (local_specs[i])
      check_flow_compressed(local_specs[i], "local flow");
    check_counters(tallies_exact);
  endtask

  // LATENCY
  localparam int COMPRESSIBLE_PROFILES[9] = '{1, 2, 3, 5, 6, 7, 9, 10, 11};

  function automatic int shortest_frame(int profile);
    return (header_length(profile) + 4 > 64) ? header_length(profile) + 4 : 64;
  endfunction

  // ACK BEHIND A LONG FRAME
  // A far setup frame arrives while the builder writes a long setup frame, so its ack reaches the wait
  // limit there. The builder finishes the long frame about 32 radio cycles before its tail leaves rd_txd,
  // and a short setup frame follows on sw_rx close behind. The ack must leave in the link frame right
  // after the long one, in an ack-only frame or in the short frame, and cost the short frame nothing.
  localparam int ACK_WAIT_CYCLES = 112;
  localparam int TAIL_CYCLES = 50;          // radio FIFO and port registers, with margin

  int ack_behind_cases = 0;
  int ack_behind_alone = 0;
  int ack_behind_carried = 0;
  real ack_behind_latency = 0.0;
  real ack_behind_lead_min = 1.0e6;
  real ack_behind_lead_max = -1.0e6;
  real ack_behind_alone_after = -1.0e6;     // ack-only start after the short frame's first byte

  task automatic ack_behind_case(input int long_length, input int short_length, input int gap, input real far_delay,
                                 input int far_length, ref int serial);
    switch_frame long_frame;
    switch_frame short_frame;
    flow_spec_t far_spec;
    realtime far_start;
    realtime far_end;
    realtime reference;
    real latency;
    real lead;
    int count;

    long_frame = queue_frame(make_frame(unique_spec(0, L4_UDP), long_length, serial++));
    short_frame = queue_frame(make_frame(unique_spec(0, L4_UDP), short_length, serial++), gap);
    far_spec = unique_spec(0, L4_UDP);
    ack_watch_index = spec_index(far_spec);
    ack_watch_frame = -1;
    while (!long_frame.started)
      @(negedge sw_rx_clk);

    // far setup frame while the long frame is on its way
    count = deliveries;
    queue_far_frame_as(make_frame(far_spec, far_length, serial++), KIND_SETUP, "setup");
    link_queue[$].not_before = long_frame.t_first + far_delay;
    while (deliveries == count)
      @(negedge rd_rx_clk);
    far_start = last_delivery_start;
    far_end = $realtime;
    if (acks_expected.size() != 1 || acks_expected[0].optional)
      fail("ack behind a long frame: the far setup frame left no owed ack");
    wait_quiet(3000.0);

    ack_behind_cases++;
    if (long_frame.optional || short_frame.optional)
      fail($sformatf("ack behind a long frame: switch frame %0d or %0d was excused", long_frame.id, short_frame.id));
    if (long_frame.kind_seen != KIND_SETUP || short_frame.kind_seen != KIND_SETUP) begin
      fail($sformatf("ack behind a long frame: switch frames %0d and %0d went out as kinds %0d and %0d, not setup",
                     long_frame.id, short_frame.id, long_frame.kind_seen, short_frame.kind_seen));
      return;
    end
    if (long_frame.t_link > far_start)
      fail($sformatf("ack behind a long frame: link frame of switch frame %0d started after the far frame", long_frame.id));
    if (far_end + ACK_WAIT_CYCLES * core_period > long_frame.t_link_end - TAIL_CYCLES * rd_period)
      fail($sformatf("ack behind a long frame: the far ack may not have reached its wait limit %0.1f ns before switch frame %0d left the builder",
                     long_frame.t_link_end - TAIL_CYCLES * rd_period - far_end - ACK_WAIT_CYCLES * core_period, long_frame.id));
    if (ack_watch_frame != long_frame.link_number + 1)
      fail($sformatf("ack behind a long frame: ack index %0d left in link frame %0d, not in the one after frame %0d (switch frame %0d)",
                     ack_watch_index, ack_watch_frame, long_frame.link_number, long_frame.id));
    else if (ack_watch_kind == KIND_ACK_ONLY) begin
      ack_behind_alone++;
      if (ack_watch_time - short_frame.t_first > ack_behind_alone_after)
        ack_behind_alone_after = ack_watch_time - short_frame.t_first;
    end else if (ack_watch_frame == short_frame.link_number)
      ack_behind_carried++;
    ack_watch_index = -1;

    // the bench reference, without the limit
    reference = short_frame.t_header;
    if (long_frame.t_link_end + 9.0 * rd_period > reference)
      reference = long_frame.t_link_end + 9.0 * rd_period;
    latency = short_frame.t_link - reference;
    lead = long_frame.t_link_end - short_frame.t_first;
    if (latency > ack_behind_latency)
      ack_behind_latency = latency;
    if (lead < ack_behind_lead_min)
      ack_behind_lead_min = lead;
    if (lead > ack_behind_lead_max)
      ack_behind_lead_max = lead;
  endtask

  function automatic void clear_ack_behind();
    ack_behind_cases = 0;
    ack_behind_alone = 0;
    ack_behind_carried = 0;
    ack_behind_latency = 0.0;
    ack_behind_lead_min = 1.0e6;
    ack_behind_lead_max = -1.0e6;
    ack_behind_alone_after = -1.0e6;
  endfunction

  function automatic void report_ack_behind(string group);
    note($sformatf("ack behind a long frame, %s: %0d cases, short frame %0.1f to %0.1f ns ahead of the long frame's tail, largest short frame latency %0.3f ns",
                   group, ack_behind_cases, ack_behind_lead_min, ack_behind_lead_max, ack_behind_latency));
    note($sformatf("ack behind a long frame, %s: ack in the short setup frame %0d times, alone %0d times%s", group,
                   ack_behind_carried, ack_behind_alone,
                   (ack_behind_alone > 0) ? $sformatf(" (at most %0.1f ns after the short frame's first byte)",
                                                      ack_behind_alone_after) : ""));
  endfunction

  task automatic latency_ack_behind(ref int serial);
    int long_lengths[3] = '{1400, 1459, 1518};
    int variant;
    far_mode = 1'b1;
    variant = 0;

    // short frame right behind
    clear_ack_behind();
    foreach (long_lengths[l])
      for (int gap = 23; gap <= 28; gap++) begin
        ack_behind_case(long_lengths[l], 64 + 8 * (variant % 6), gap, 2500.0 + 250.0 * (variant % 5),
                        64 + 4 * (variant % 5), serial);
        variant++;
      end
    report_ack_behind("23 to 28 idle cycles");

    // short frame about when the radio FIFO runs empty
    clear_ack_behind();
    for (int gap = 50; gap <= 64; gap++) begin
      ack_behind_case(1518, 64 + 8 * (variant % 6), gap, 2500.0 + 250.0 * (variant % 5), 64 + 4 * (variant % 5),
                      serial);
      variant++;
    end
    report_ack_behind("50 to 64 idle cycles");
    far_mode = 1'b0;
  endtask

  // At 100 ppm the radio clock slips one port cycle against the switch clock in 100 us, so each profile
  // runs that long with compressed frames to meet every phase.
  task automatic test_latency();
    flow_spec_t specs[$];
    int profile;
    int serial;
    serial = 0;
    rd_period = 10.001;
    foreach (COMPRESSIBLE_PROFILES[p]) begin
      profile = COMPRESSIBLE_PROFILES[p];
      specs = {};
      for (int i = 0; i < 4; i++)
        specs.push_back(unique_spec(profile_tags(profile), profile_l4(profile)));
      for (int round = 0; round < 26; round++)
        foreach (specs[i]) begin
          void'(queue_frame(make_frame(specs[i], $urandom_range(100, shortest_frame(profile)), serial),
                            $urandom_range(32, 20)));
          serial++;
        end
      wait_quiet(3000.0);
      foreach (specs[i])
        check_flow_compressed(specs[i], $sformatf("of profile 0x%0h", profile));
    end

    // setup frames behind a long frame with an ack waiting
    latency_ack_behind(serial);
    report_latency();
    check_counters(tallies_exact);
  endtask

  // CORNER CASES
  function automatic void check_outputs_left(string what);
    for (int i = outputs_expected.size() - 1; i >= 0; i--)
      if (!outputs_expected[i].optional) begin
        fail($sformatf("%s: restored frame of %0d bytes never left on sw_tx", what, outputs_expected[i].bytes.size()));
        outputs_expected.delete(i);
      end
  endfunction

  // Long frame that is never compressible (EtherType 0x88B5 unless another is given)
  function automatic byte_queue_t plain_frame(int length, int serial, logic [15:0] ethertype = 16'h88B5);
    byte_queue_t frame;
    frame = make_frame(basic_spec(930 + serial, 0, L4_UDP), length, serial);
    frame[12] = ethertype[15:8];
    frame[13] = ethertype[7:0];
    return refresh_fcs(frame);
  endfunction

  // Total length beyond the end of the frame, with lengths and checksum made consistent
  function automatic byte_queue_t truncated_packet(flow_spec_t spec, int frame_length, int missing, int serial);
    byte_queue_t frame;
    int ip;
    logic [15:0] total_length;
    frame = make_frame(spec, frame_length, serial);
    ip = 14 + 4 * spec.tags;
    total_length = {frame[ip+2], frame[ip+3]} + 16'(missing);
    frame[ip+2] = total_length[15:8];
    frame[ip+3] = total_length[7:0];
    frame[ip+24] = 8'((total_length - 16'd20) >> 8);
    frame[ip+25] = 8'(total_length - 16'd20);
    if (spec.l4 == L4_GTPU) begin
      frame[ip+30] = 8'((total_length - 16'd36) >> 8);
      frame[ip+31] = 8'(total_length - 16'd36);
    end
    set_ip_checksum(frame, ip);
    return refresh_fcs(frame);
  endfunction

  // Same signature as the given flow, but template byte 28 (high byte of the
  // one-tag UDP destination port) differs in bit 5. The source address takes
  // up the CRC difference, solved over GF(2) since the CRC is affine.
  function automatic flow_spec_t colliding_spec(flow_spec_t spec);
    flow_spec_t other;
    flow_spec_t trial;
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] basis_value[32];
    logic [31:0] basis_mask[32];
    bit basis_set[32];
    other = spec;
    other.destination_port[13] = ~other.destination_port[13];
    base = classify(make_frame(other, 80, 0)).signature;
    for (int i = 0; i < 32; i++)
      basis_set[i] = 0;

    // basis of the source bit columns
    for (int column = 0; column < 32; column++) begin
      trial = other;
      trial.source[column] = ~trial.source[column];
      value = classify(make_frame(trial, 80, 0)).signature ^ base;
      mask = 32'h1 << column;
      for (int pivot = 31; pivot >= 0; pivot--) begin
        if (!value[pivot])
          continue;
        if (!basis_set[pivot]) begin
          basis_set[pivot] = 1;
          basis_value[pivot] = value;
          basis_mask[pivot] = mask;
          break;
        end
        value ^= basis_value[pivot];
        mask ^= basis_mask[pivot];
      end
    end

    // source bits that cancel the difference
    value = classify(make_frame(spec, 80, 0)).signature ^ base;
    mask = 0;
    for (int pivot = 31; pivot >= 0; pivot--) begin
      if (!value[pivot])
        continue;
      if (!basis_set[pivot]) begin
        fail("no source address gives a colliding signature");
        return other;
      end
      value ^= basis_value[pivot];
      mask ^= basis_mask[pivot];
    end
    other.source ^= mask;
    return other;
  endfunction

  task automatic test_corners();
    flow_spec_t specs[$];
    flow_spec_t spec;
    flow_spec_t far_spec;
    flow_spec_t other;
    flow_t first_flow;
    flow_t second_flow;
    logic [255:0] difference;
    switch_frame colliding[$];
    switch_frame queued[$];
    switch_frame frame;
    switch_frame follow;
    window_t window;
    byte_queue_t body;
    byte_queue_t bytes;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int addresses[6];
    int serial;
    int links;
    int outputs;
    int cycles;
    int far_index;
    serial = 0;
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_TCP), unique_spec(2, L4_GTPU)};
    queue_round(specs, 3, 80, serial);
    wait_quiet(2500.0);

    // signature collision with a live context
    spec = unique_spec(1, L4_UDP);
    other = colliding_spec(spec);
    first_flow = classify(make_frame(spec, 80, 0));
    second_flow = classify(make_frame(other, 80, 0));
    difference = second_flow.template_bits ^ first_flow.template_bits;
    if (second_flow.profile != first_flow.profile || second_flow.signature != first_flow.signature
        || difference[8*28 +: 8] != 8'h20)
      fail("colliding flow does not match the first flow's signature");
    for (int k = 0; k < TEMPLATE_BYTES; k++)
      if (difference[8*k +: 8] != 0 && k != 28 && (k < 18 || k > 21))
        fail($sformatf("colliding flow differs in template byte %0d", k));
    void'(queue_frame(make_frame(spec, 80, serial++)));
    wait_quiet(2500.0);
    void'(queue_frame(make_frame(spec, 80, serial++)));
    wait_quiet(1500.0);
    colliding = {};
    for (int i = 0; i < 4; i++) begin
      colliding.push_back(queue_frame(make_frame(other, 80, serial++)));
      void'(queue_frame(make_frame(spec, 80, serial++)));
    end
    wait_quiet(2500.0);
    foreach (colliding[i])
      if (colliding[i].kind_seen != KIND_RAW)
        fail($sformatf("frame %0d of a flow colliding with a live context went out as kind %0d", i,
                       colliding[i].kind_seen));
    check_flow_compressed(spec, "holding the collided slot");

    // restored frames shorter than the sw_tx start threshold
    for (int length = 1; length <= 13; length += 3) begin
      body = {};
      for (int i = 0; i < length; i++)
        body.push_back(8'(i * 37 + length));
      inject_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), append_fcs(body, 0), 0));
      wait_quiet(1500.0);
      check_outputs_left($sformatf("raw link frame with %0d bytes", length));
    end

    // switch frames of one to six bytes, each followed by a normal frame
    for (int length = 1; length <= 6; length++) begin
      bytes = {};
      for (int i = 0; i < length; i++)
        bytes.push_back(8'(8'h5A + i * 19));
      frame = queue_frame(bytes);
      frame.optional = 1'b1;
      void'(queue_frame(make_frame(specs[length % 3], 72, serial++)));
    end
    wait_quiet(2500.0);

    // IPv4 packets longer than their frames
    // Lengths and checksum agree with the header, so the frame is compressed
    // like any other and must come back byte for byte.
    for (int missing = 1; missing <= 12; missing++) begin
      spec = basic_spec(940 + missing, missing % 3, (missing % 2) ? L4_UDP : L4_GTPU);
      bytes = truncated_packet(spec, 70 + missing, (missing > 6) ? missing * 5 : missing, missing);
      if (classify(bytes).profile == 0)
        fail($sformatf("truncated packet case %0d is raw in the reference model", missing));
      for (int copy = 0; copy < 2; copy++)
        void'(queue_frame(bytes));
    end
    wait_quiet(2500.0);

    // CONTROL bits written to other addresses reset nothing
    clear_counters();
    addresses = '{REG_ID, REG_STATUS, 'h05, 'h0F, 'h21, 'h41};
    for (int i = 0; i < 12; i++) begin
      void'(queue_frame(plain_frame(200 + 10 * i, i)));
      void'(queue_frame(make_frame(specs[i % 3], 90, serial++)));
    end
    while (!sw_driver_busy)
      @(negedge sw_rx_clk);
    foreach (addresses[i])
      spi_write(addresses[i], 32'h7);
    wait_quiet(3000.0);
    check_outputs_left("writes to other addresses");
    spi_expect(REG_CONTROL, 32'h0, "CONTROL after writes elsewhere");
    check_counters(tallies_exact);

    // switch port reset while a frame arrives
    spi_read(REG_SW_IN, count_before);
    links = link_frames_seen;
    frame = queue_frame(plain_frame(1200, 20));
    while (!sw_driver_busy)
      @(negedge sw_rx_clk);
    repeat (30)
      @(negedge sw_rx_clk);
    soft_reset(32'h2, DISTURB_SWITCH, PORT_RESET_NS, window);
    note("switch port reset written during a 1200-byte frame");
    wait_quiet(3000.0);
    if (link_frames_seen != links + 1)
      fail($sformatf("%0d link frames for one switch frame cut by the switch port reset", link_frames_seen - links));
    else if (link_log_crc[$] != 2 || link_log_length[$] >= 1197)
      fail($sformatf("switch frame cut by the port reset left as %0d link bytes with CRC state %0d", link_log_length[$],
                     link_log_crc[$]));
    spi_read(REG_SW_IN, count_after);
    if (count_after < count_before)
      fail($sformatf("switch frames in went from %0d to %0d over a switch port reset", count_before, count_after));
    follow = queue_frame(make_frame(specs[0], 80, serial++));
    void'(queue_frame(plain_frame(300, 21)));
    wait_quiet(2500.0);
    if (follow.kind_seen < 0)
      fail("first switch frame after the switch port reset never reached the link");

    // radio port reset while link frames leave and arrive
    spi_read(REG_SW_IN, count_before);
    links = link_frames_seen;
    outputs = switch_log_length.size();
    frame = queue_frame(plain_frame(1200, 22));
    while (!rd_tx_active)
      @(posedge rd_tx_clk);
    queue_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), plain_frame(1000, 23), 0), -1);
    while (!rd_driver_busy)
      @(negedge rd_rx_clk);
    soft_reset(32'h4, DISTURB_RADIO, PORT_RESET_NS, window);
    note("radio port reset written during link frames both ways");
    wait_quiet(3000.0);
    if (link_frames_seen != links + 1)
      fail($sformatf("%0d frames on rd_tx around the radio port reset, expected the cut one alone",
                     link_frames_seen - links));
    else if (link_log_crc[$] == 1 || link_log_length[$] >= 1197)
      fail($sformatf("link frame on rd_tx was not cut by the radio port reset (%0d bytes, CRC state %0d)",
                     link_log_length[$], link_log_crc[$]));
    if (switch_log_length.size() != outputs + 1)
      fail($sformatf("%0d frames on sw_tx around the radio port reset, expected one", switch_log_length.size() - outputs));
    else if (switch_log_crc[$] != 2 || switch_log_length[$] >= 1000)
      fail($sformatf("frame restored across the radio port reset has %0d bytes and FCS state %0d", switch_log_length[$],
                     switch_log_crc[$]));
    spi_read(REG_SW_IN, count_after);
    if (count_after < count_before)
      fail($sformatf("switch frames in went from %0d to %0d over a radio port reset", count_before, count_after));
    follow = queue_frame(make_frame(specs[1], 80, serial++));
    wait_quiet(2500.0);
    inject_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), plain_frame(120, 24), 0));
    wait_quiet(2500.0);
    check_outputs_left("after the radio port reset");
    if (follow.kind_seen < 0)
      fail("first switch frame after the radio port reset never reached the link");

    // BIST while an ack waits for the link: the ack queues are emptied
    far_spec = unique_spec(0, L4_UDP);
    far_index = spec_index(far_spec);
    bytes = make_frame(far_spec, 400, 1);
    links = link_frames_seen;
    queue_link(build_link(KIND_SETUP, far_index, 1, classify(bytes).profile, no_ack(), bytes, 0), -1);
    while (!rd_driver_busy)
      @(negedge rd_rx_clk);
    window = disturb(DISTURB_BIST, 0.0, 1.0e6);
    run_bist(1'b0, "with an ack waiting", cycles);
    window.to_time = $realtime + BIST_READ_NS;
    tracker_clear();
    near_table.clear();
    quiet_sure_until = 0;
    quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;
    for (int i = 0; i < 256; i++)
      near_uncertain[i] = 0;
    wait_quiet(3000.0);
    if (link_frames_seen != links)
      fail($sformatf("%0d link frames left on rd_tx although BIST empties the ack queues", link_frames_seen - links));

    // everything compresses again
    queue_round(specs, 1, 80, serial);
    wait_quiet(3000.0);
    queue_round(specs, 3, 80, serial);
    wait_quiet(3000.0);
    foreach (specs[i])
      check_flow_compressed(specs[i], $sformatf("%0d after the corner cases", i));

    // sw_tx slower than the link, so that its FIFO fills within one frame
    // An 800-byte frame gains 160 bytes at this ratio, which fills the 128
    // entries and stalls the restorer without overrunning the radio FIFO.
    sw_period = 12.5;
    for (int i = 0; i < 3; i++) begin
      inject_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), plain_frame(800 + 7 * i, 30 + i), 0));
      wait_quiet(3000.0);
    end
    check_outputs_left("sw_tx slower than the link");

    // a setup frame and a raw one close behind it while the restorer stalls
    far_spec = unique_spec(0, L4_UDP);
    far_index = spec_index(far_spec);
    bytes = make_frame(far_spec, 800, 2);
    allow_room_drops = 1'b1;
    queue_link(build_link(KIND_SETUP, far_index, 1, classify(bytes).profile, no_ack(), bytes, 0), -1);
    queue_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), plain_frame(200, 33), 0), -1);
    wait_quiet(3000.0);
    allow_room_drops = 1'b0;
    for (int i = outputs_expected.size() - 1; i >= 0; i--)
      if (outputs_expected[i].room_drop_ok)
        outputs_expected.delete(i);
    inject_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), plain_frame(120, 34), 0));
    wait_quiet(2000.0);
    check_outputs_left("after the restorer stalled on a full sw_tx FIFO");
    sw_period = 10.0;

    // link slower than sw_tx, so that a restored frame runs dry on the wire
    // The frame is then cut and its rest dropped, so only a prefix may leave.
    rd_period = 12.5;
    window = open_window($realtime, $realtime + 1.0e6, 1'b1);
    keep_switch_frames = 1'b1;
    for (int i = 0; i < 2; i++) begin
      bytes = plain_frame(300 + 9 * i, 40 + i);
      switch_frames_kept = {};
      inject_link(build_link(KIND_RAW, 0, 0, 0, no_ack(), bytes, 0));
      wait_quiet(2000.0);
      if (switch_frames_kept.size() != 1)
        fail($sformatf("%0d frames on sw_tx for one link frame that ran dry", switch_frames_kept.size()));
      foreach (switch_frames_kept[k])
        if (!is_prefix(switch_frames_kept[k].bytes, bytes, switch_frames_kept[k].bytes.size()))
          fail($sformatf("frame that ran dry on sw_tx differs from the restored one at byte %0d",
                         first_difference(switch_frames_kept[k].bytes, bytes)));
    end
    keep_switch_frames = 1'b0;
    window.to_time = $realtime;
    rd_period = 10.0;

    // link at half the switch rate, so that frames wait in the frame buffer
    // A long frame holds the link while short ones queue behind it in the
    // frame buffer. Latency is not judged at this rate.
    // Link frames go to the far restorer, because restored frames would run
    // dry on sw_tx at this rate.
    rd_period = 20.0;
    far_mode = 1'b1;
    queued = {};
    queued.push_back(queue_frame(plain_frame(200, 50)));
    for (int i = 0; i < 9; i++) begin
      body = {8'(8'hC0 + i), 8'(8'h3C ^ i)};
      queued.push_back(queue_frame(append_fcs(body, 0)));
    end
    foreach (queued[i])
      queued[i].optional = 1'b1;
    wait_quiet(3000.0);
    foreach (queued[i])
      if (queued[i].kind_seen != KIND_RAW)
        fail($sformatf("frame %0d of the queue behind a slow link went out as kind %0d", i, queued[i].kind_seen));

    // a long frame overruns the switch receive FIFO
    spi_read(REG_FCS_ERRORS, count_before);
    links = link_frames_seen;
    frame = queue_frame(plain_frame(1000, 51));
    frame.optional = 1'b1;
    frame.cut_ok = 1'b1;
    wait_quiet(3000.0);
    if (link_frames_seen != links + 1)
      fail($sformatf("%0d link frames for one switch frame that overran its FIFO", link_frames_seen - links));
    else if (link_log_crc[$] != 2 || link_log_length[$] >= 1000)
      fail($sformatf("switch frame that overran its FIFO left as %0d link bytes with CRC state %0d", link_log_length[$],
                     link_log_crc[$]));
    spi_read(REG_FCS_ERRORS, count_after);
    if (count_after != count_before + 1)
      fail($sformatf("input FCS errors went from %0d to %0d over a receive FIFO overrun", count_before, count_after));
    rd_period = 10.0;
    far_mode = 1'b0;
    follow = queue_frame(make_frame(specs[2], 80, serial++));
    wait_quiet(2500.0);
    if (follow.kind_seen < 0)
      fail("first switch frame after the receive FIFO overrun never reached the link");
    check_outputs_left("after the receive FIFO overrun");
  endtask

  // BIST HAZARDS
  // Contexts and the quiet time start over after a run
  function automatic void forget_after_bist();
    tracker_clear();
    near_table.clear();
    near_uncertain = '{default: 1'b0};
    quiet_sure_until = 0;
    quiet_maybe_until = $realtime + (400.0 + quiet_cycles) * core_period;
  endfunction

  // Every capture during a run shows running, and every capture that shows done holds the final result.
  // Fail may show before done, but only with the final map, and running may still show in the first capture of
  // done.
  // TCK runs slightly slow in each run, so that the captures meet the core clock at many phases. All status
  // bits of one core edge reach the synchronizer together here, so a split by metastability is not seen.
  task automatic test_bist_capture();
    logic [63:0] status;
    logic [9:0] map;
    realtime start;
    int captures;
    int done_captures;
    map = expected_fail_map();
    for (int run = 0; run < 4; run++) begin
      tck_period = 40.0 + 0.26 * run + 0.13;
      tap_instruction(IR_BIST_RUN);
      start = tap_update_time;
      tap_idle(1 + run);
      tap_instruction(IR_BIST_STATUS);
      captures = 0;
      done_captures = 0;
      while (done_captures < 6) begin
        tap_idle(captures % 3);
        tap_data(16, 64'h0, status);
        captures++;
        if (status[15]) begin
          done_captures++;
          if (status[14] !== (map != 0) || (status[13] !== 1'b0 && done_captures > 1) || status[12:10] !== 3'b000
              || status[9:0] !== map)
            fail($sformatf("BIST capture %0d of run %0d reads %04x, done with a result other than fail %0d map %03x",
                           captures, run, status[15:0], map != 0, map));
        end else begin
          if (done_captures > 0 || status[13] !== 1'b1)
            fail($sformatf("BIST capture %0d of run %0d reads %04x, neither running nor done", captures, run,
                           status[15:0]));
          if ((status[14] !== 1'b0 && status[14] !== (map != 0)) || status[12:10] !== 3'b000
              || (status[9:0] & ~map) !== 10'h000 || (status[14] === 1'b1 && status[9:0] !== map))
            fail($sformatf("BIST capture %0d of run %0d reads %04x while running", captures, run, status[15:0]));
        end
        if ($realtime - start > 400000.0) begin
          fail($sformatf("BIST run %0d never showed done", run));
          break;
        end
      end
      note($sformatf("BIST run %0d with TCK at %0.2f ns: %0d captures, final %04x", run, tck_period, captures,
                     status[15:0]));
    end
    tck_period = 40.0;
    forget_after_bist();
  endtask

  // The next Update-IR after BIST_RUN is loaded comes ten TCK cycles later.
  realtime entry_update_time = 0.0;

  always @(tap_update_time)
    if (entry_update_time != 0.0 && tap_update_time < entry_update_time + 2.0 * tck_period) begin
      if (tap_update_time < entry_update_time - 0.01 || tap_update_time > entry_update_time + 0.01)
        fail($sformatf("Update-IR fell at %0.1f ns, expected %0.1f ns", tap_update_time, entry_update_time));
      else
        entry_update_time = 0.0;
    end

  // One frame per run, with its first byte between 50 ns before and 40 ns after the falling TCK edge in
  // Update-IR that loads BIST_RUN. The frame leaves byte for byte or is ignored and counted nowhere. Every
  // other link frame is 17 bytes long, so that it fits behind the restorer's backlog limit.
  task automatic test_bist_entry();
    flow_spec_t far_spec;
    flow_spec_t local_specs[$];
    logic [31:0] value;
    int far_slot;
    int serial;
    int left_count;
    serial = 0;
    left_count = 0;
    far_mode = 1'b1;
    far_spec = unique_spec(2, L4_GTPU);
    far_slot = spec_index(far_spec);
    local_specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_TCP), unique_spec(0, L4_GTPU)};
    wait_quiet(2000.0);
    clear_counters();

    for (int run = 0; run < 20; run++) begin
      switch_frame frame;
      link_item item;
      byte_queue_t far_frame;
      logic [31:0] in_before;
      logic [31:0] in_after;
      logic [31:0] restored_before;
      logic [31:0] restored_after;
      realtime update_time;
      realtime first_time;
      real offset;
      real delay;
      bit radio;
      bit left;
      int length;
      int kind;
      int cycles;
      int outputs_before;
      radio = run % 2;
      offset = -50.0 + 10.0 * (run / 2);
      length = 61 + (run * 13) % 40;
      if (radio && run % 4 == 1)
        length = 64;

      // context at our restorer
      if (radio) begin
        far_valid[far_slot] = 1'b0;
        queue_far_frame_as(make_frame(far_spec, 80, serial++), KIND_SETUP, "setup");
        wait_quiet(2500.0);
        if (!far_acked[far_slot])
          fail($sformatf("BIST entry run %0d: the far setup frame was never acknowledged", run));
      end
      spi_read(radio ? REG_LINK_IN : REG_SW_IN, in_before);
      spi_read(REG_RESTORED, restored_before);
      outputs_before = switch_log_length.size();

      // The instruction scan starts at the next falling TCK edge.
      @(posedge tck);
      update_time = $realtime + 9.5 * tck_period;
      if (radio) begin
        far_frame = make_frame(far_spec, length, serial++);
        item = new();
        item.bytes = far_compress(far_frame, kind);
        item.original = far_frame;
        item.gap = 8;
        item.origin = -1;
        item.not_before = update_time + offset - rd_period;
        item.spacing = 0.0;
        if (kind != KIND_COMPRESSED)
          fail($sformatf("BIST entry run %0d: far frame went out as kind %0d", run, kind));
        void'(open_window(item.not_before, item.not_before + (item.bytes.size() + 2) * rd_period, 1'b0));
        link_queue.push_back(item);
      end else begin
        frame = new_switch_frame(make_frame(local_specs[run % 3], length, serial++), 0);
        frame.optional = 1'b1;
        delay = update_time + offset - sw_period - $realtime;
        fork
          begin
            #(delay);
            sw_pending.push_back(frame);
          end
        join_none
      end
      entry_update_time = update_time;
      run_bist(1'b0, $sformatf("entry run %0d", run), cycles);
      if (entry_update_time != 0.0)
        fail($sformatf("BIST entry run %0d: Update-IR did not fall at %0.1f ns", run, update_time));
      forget_after_bist();
      wait_quiet(3000.0);

      // left whole, or ignored and counted nowhere
      first_time = radio ? last_delivery_start : frame.t_first;
      left = radio ? switch_log_length.size() > outputs_before : frame.kind_seen >= 0;
      spi_read(radio ? REG_LINK_IN : REG_SW_IN, in_after);
      spi_read(REG_RESTORED, restored_after);
      note($sformatf("BIST entry run %0d: %s frame of %0d bytes, first byte %0.1f ns from the update edge, %s", run,
                     radio ? "link" : "switch", length, first_time - update_time, left ? "left" : "ignored"));
      if (in_after - in_before != 32'(left))
        fail($sformatf("BIST entry run %0d: %s frames in went from %0d to %0d for a frame that %s", run,
                       radio ? "link" : "switch", in_before, in_after, left ? "left" : "was ignored"));
      if (restored_after - restored_before != 32'(radio && left))
        fail($sformatf("BIST entry run %0d: frames restored went from %0d to %0d", run, restored_before,
                       restored_after));
      if (left)
        left_count++;
    end

    // no frame lost on the way
    note($sformatf("BIST entry: %0d of 20 frames left, the rest were ignored", left_count));
    for (int address = REG_FCS_ERRORS; address <= REG_NACKS_SENT; address++) begin
      if (address != REG_FCS_ERRORS && address != REG_CRC_ERRORS && address != REG_ROOM_DROPS
          && address != REG_CONTEXT_DROPS && address != REG_NACKS_SENT)
        continue;
      spi_read(address, value);
      if (value != 0)
        fail($sformatf("BIST entry: counter %02x reads %0d, expected 0", address, value));
    end
  endtask

  // rst_n for a few core cycles, or a core soft reset, during March C-. The macros' models report any access
  // next to an A_BIST_EN change as an error, which fails the run.
  task automatic test_bist_reset();
    flow_spec_t specs[$];
    real pin_times[6];
    real soft_times[2];
    realtime start;
    window_t window;
    logic [63:0] status;
    int serial;
    serial = 0;
    far_mode = 1'b0;
    specs = {unique_spec(0, L4_UDP), unique_spec(1, L4_UDP), unique_spec(0, L4_TCP)};
    pin_times = '{520.0, 3330.0, 7145.0, 11262.0, 15377.0, 18994.0};
    soft_times = '{6000.0, 16000.0};

    for (int trial = 0; trial < 8; trial++) begin
      bit by_spi;
      real after;
      by_spi = trial >= 6;
      after = by_spi ? soft_times[trial - 6] : pin_times[trial];
      tap_instruction(IR_BIST_RUN);
      start = tap_update_time;
      tap_instruction(IR_BIST_STATUS);

      // The soft reset acts at the end of its SPI write, about 4 us after it starts.
      if (by_spi) begin
        #(start + after - 4000.0 - $realtime);
        soft_reset(32'h1, DISTURB_CORE, SWEEP_NS, window);
        note($sformatf("core soft reset %0.2f us after the BIST request", ($realtime - start) / 1000.0));
      end else begin
        #(start + after - $realtime);
        note($sformatf("rst_n asserted %0.2f us after the BIST request", after / 1000.0));
        window = disturb(DISTURB_CORE, 0.0, 1.0e6);
        rst_n = 1'b0;
        quiet_cycles = 'h20000;
        quiet_sure_until = 1.0e12;
        quiet_maybe_until = 1.0e12;
        #((2 + trial % 4) * core_period);
        rst_n = 1'b1;
        window.to_time = $realtime + SWEEP_NS;
        wait_core_ready();
        set_quiet(QUIET_BENCH);
      end

      // result cleared, chip carries frames
      wait_quiet(3000.0);
      tap_data(16, 64'h0, status);
      if (status[15:0] !== 16'h0000)
        fail($sformatf("BIST_STATUS after a core reset during BIST reads %04x", status[15:0]));
      queue_round(specs, 6, 64, serial);
      wait_quiet(3000.0);
      foreach (specs[i])
        check_flow_compressed(specs[i], $sformatf("%0d after a core reset during BIST", i));
    end
  endtask

  task automatic test_bist_hazards();
    // The failing macro's stuck bit is in word 37, so no flow uses that index.
    index_used[37] = 1'b1;
    test_bist();
    test_bist_capture();
    test_bist_entry();
    test_bist_reset();
  endtask

  // MAIN
  // Delays round to whole picoseconds, which would turn a 10.001 ns period into 10.002 ns and 9.999 ns
  // into 10.000 ns. The first half is therefore rounded down and the second half takes the rest.
  function automatic real first_half(real period);
    return $floor(period * 500.0 + 0.001) / 1000.0;
  endfunction

  initial begin
    string text;
    for (int i = 0; i < 256; i++) begin
      index_used[i] = 1'b0;
      near_uncertain[i] = 1'b0;
      far_valid[i] = 1'b0;
      far_acked[i] = 1'b0;
      far_gen[i] = 0;
      far_template[i] = '0;
      far_profile[i] = 0;
      far_check[i] = '0;
    end
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("fault_macro=%s", text))
      fault_macro = text;
    corrupt_in_window = $test$plusargs("corrupt_in_window");
    // The port clocks drift slowly against the core clock in the workload, so every phase occurs once and the
    // latency figure is a worst case. The offset run makes the far switch 1% fast to reach a backlog quickly.
    if (test_name == "workload") begin
      sw_period = 9.999;
      rd_period = 10.001;
    end
    if (test_name == "bist_hazards") begin
      sw_period = 9.999;
      rd_period = 10.001;
      watchdog_ns = 4_000_000.0;
    end
    if (test_name == "offset") begin
      sw_period = 9.99;
      far_switch_period = 9.9;
    end
    if (name_contains(test_name, "latency"))
      watchdog_ns = 4_000_000.0;
    if (name_contains(test_name, "admission"))
      watchdog_ns = 6_000_000.0;
    note($sformatf("test %s, core clock %0.3f ns", test_name, core_period));

    fork
      forever #(core_period / 2.0) clk = ~clk;
      begin
        #(1.3);
        forever begin
          #(first_half(sw_period)) sw_rx_clk = ~sw_rx_clk;
          #(sw_period - first_half(sw_period)) sw_rx_clk = ~sw_rx_clk;
        end
      end
      begin
        #(3.1);
        forever begin
          #(first_half(rd_period)) rd_rx_clk = ~rd_rx_clk;
          #(rd_period - first_half(rd_period)) rd_rx_clk = ~rd_rx_clk;
        end
      end
      begin
        #(0.7);
        forever #(tck_period / 2.0) tck = ~tck;
      end
      switch_driver();
      radio_driver();
      spi_server();
      tap_server();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    power_on();
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "resets": test_resets();
      "profiles": test_profiles();
      "errors": test_errors();
      "bursts": test_bursts();
      "aging": test_aging();
      "tap_spi": test_tap_spi();
      "review": test_review();
      "offset": test_offset();
      "corners": test_corners();
      "latency": test_latency();
      "admission": test_admission();
      // paired with related tests, since the sign-off bench takes twelve runs at most
      "profiles,latency": begin
        test_profiles();
        test_latency();
      end
      "bursts,admission": begin
        test_bursts();
        test_admission();
      end
      "bist_hazards": test_bist_hazards();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_leftovers();
    finish_run();
  end

endmodule
