// Core of the header compressor: ports, compressor, restorer, registers and test logic.
module hce_core
  import hce_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_pad,

  input  logic       sw_rx_clk,
  input  logic [7:0] sw_rxd,
  input  logic       sw_rx_dv,
  output logic [7:0] sw_txd,
  output logic       sw_tx_en,

  input  logic       rd_rx_clk,
  input  logic [7:0] rd_rxd,
  input  logic       rd_rx_dv,
  output logic [7:0] rd_txd,
  output logic       rd_tx_en,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,

  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_enable,

  output logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,                 // chain heads, joined by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // RESETS
  logic pin_reset_n;
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;                         // also sampled by the BIST enable
  /* verilator lint_on SYNCASYNCNET */
  logic core_reset_request_n;
  logic soft_reset_core;
  logic soft_reset_switch;
  logic soft_reset_radio;

  hce_reset_sync u_pin_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n_pad),
    .test_mode (test_mode),
    .reset_n   (pin_reset_n)
  );

  // The soft reset is masked in test mode so that scan data never reaches an
  // asynchronous reset.
  assign core_reset_request_n = rst_n_pad & ~(soft_reset_core & ~test_mode);

  hce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (core_reset_request_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  // Chains are stitched after placement and drive these outputs then.
  assign scan_out = 8'h00;

  // CORE STATUS
  logic cmp_clear_done;
  logic rst_clear_done;
  logic rx_close;
  logic rx_hold;
  logic core_ready;

  // Registered so that the port synchronizers see one clean clk_core signal
  // rather than a gate output that can glitch while its inputs change.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= cmp_clear_done & rst_clear_done & ~rx_close;
    end
  end

  // SWITCH PORT
  logic       sw_rx_valid;
  logic [7:0] sw_rx_data;
  logic       sw_rx_last;
  logic       sw_rx_error;
  logic       sw_rx_ready;
  logic       sw_rx_idle;
  logic       sw_tx_valid;
  logic [7:0] sw_tx_data;
  logic       sw_tx_last;
  logic       sw_tx_ready;
  logic [7:0] sw_tx_free;
  logic       sw_tx_side_ready;

  hce_sw_port u_sw_port (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .rst_n            (rst_n_pad),
    .test_mode        (test_mode),
    .soft_reset       (soft_reset_switch),
    .core_ready       (core_ready),
    .sw_rx_clk        (sw_rx_clk),
    .sw_rxd           (sw_rxd),
    .sw_rx_dv         (sw_rx_dv),
    .sw_txd           (sw_txd),
    .sw_tx_en         (sw_tx_en),
    .sw_rx_valid      (sw_rx_valid),
    .sw_rx_data       (sw_rx_data),
    .sw_rx_last       (sw_rx_last),
    .sw_rx_error      (sw_rx_error),
    .sw_rx_ready      (sw_rx_ready),
    .sw_rx_idle       (sw_rx_idle),
    .sw_tx_valid      (sw_tx_valid),
    .sw_tx_data       (sw_tx_data),
    .sw_tx_last       (sw_tx_last),
    .sw_tx_ready      (sw_tx_ready),
    .sw_tx_free       (sw_tx_free),
    .sw_tx_side_ready (sw_tx_side_ready)
  );

  // RADIO PORT
  logic       rd_rx_valid;
  logic [7:0] rd_rx_data;
  logic       rd_rx_last;
  logic       rd_rx_error;
  logic       rd_rx_ready;
  logic [7:0] rd_rx_fill;
  logic       rd_rx_idle;
  logic       rd_tx_valid;
  logic [7:0] rd_tx_data;
  logic       rd_tx_last;
  logic       rd_tx_ready;
  logic       rd_tx_empty;

  hce_rd_port u_rd_port (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .rst_n        (rst_n_pad),
    .test_mode    (test_mode),
    .soft_reset   (soft_reset_radio),
    .core_ready   (core_ready),
    .rd_rx_clk    (rd_rx_clk),
    .rd_rxd       (rd_rxd),
    .rd_rx_dv     (rd_rx_dv),
    .rd_txd       (rd_txd),
    .rd_tx_en     (rd_tx_en),
    .rd_rx_valid  (rd_rx_valid),
    .rd_rx_data   (rd_rx_data),
    .rd_rx_last   (rd_rx_last),
    .rd_rx_error  (rd_rx_error),
    .rd_rx_ready  (rd_rx_ready),
    .rd_rx_fill   (rd_rx_fill),
    .rd_rx_idle   (rd_rx_idle),
    .rd_tx_valid  (rd_tx_valid),
    .rd_tx_data   (rd_tx_data),
    .rd_tx_last   (rd_tx_last),
    .rd_tx_ready  (rd_tx_ready),
    .rd_tx_empty  (rd_tx_empty)
  );

  // PARSER AND FRAME BUFFER
  logic                              fb_write_valid;
  logic [10:0]                       fb_write_data;
  logic [FRAME_BUFFER_DEPTH_LOG2:0]  fb_free;
  logic                              fb_read_seek;
  logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_read_seek_offset;
  logic                              fb_read_step;
  logic                              fb_read_enable;
  logic [7:0]                        fb_read_data;
  logic [FRAME_BUFFER_DEPTH_LOG2:0]  fb_read_fill;
  logic                              fb_read_arriving;
  logic                              fb_end_valid;
  logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_end_offset;
  logic                              fb_end_bad;
  logic                              fb_pop_valid;
  logic [FRAME_BUFFER_DEPTH_LOG2-1:0] fb_pop_count;
  logic                              fb_pop_frame;
  logic                              lk_req_valid;
  logic [3:0]                        lk_req_profile;
  logic [TEMPLATE_BITS-1:0]          lk_req_template;
  logic [31:0]                       lk_req_signature;
  logic [15:0]                       lk_req_check;
  logic                              lk_req_window;
  logic                              lk_req_ready;
  logic                              lk_res_valid;
  logic                              lk_res_ready;
  logic [1:0]                        lk_res_kind;
  logic [7:0]                        lk_res_index;
  logic [2:0]                        lk_res_gen;
  logic [3:0]                        lk_res_profile;
  logic                              parser_idle;
  logic                              sw_frame_active;
  logic                              ev_frame_in;
  logic                              ev_fcs_error;

  hce_parser u_parser (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .sw_rx_valid      (sw_rx_valid),
    .sw_rx_data       (sw_rx_data),
    .sw_rx_last       (sw_rx_last),
    .sw_rx_error      (sw_rx_error),
    .sw_rx_ready      (sw_rx_ready),
    .fb_write_valid   (fb_write_valid),
    .fb_write_data    (fb_write_data),
    .fb_free          (fb_free),
    .lk_req_valid     (lk_req_valid),
    .lk_req_profile   (lk_req_profile),
    .lk_req_template  (lk_req_template),
    .lk_req_signature (lk_req_signature),
    .lk_req_check     (lk_req_check),
    .lk_req_ready     (lk_req_ready),
    .lk_req_window    (lk_req_window),
    .lk_res_taken     (lk_res_valid & lk_res_ready),
    .rx_hold          (rx_hold),
    .parser_idle      (parser_idle),
    .sw_frame_active  (sw_frame_active),
    .ev_frame_in      (ev_frame_in),
    .ev_fcs_error     (ev_fcs_error)
  );

  hce_frame_buffer u_frame_buffer (
    .clk              (clk),
    .reset_n          (core_reset_n),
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

  // BIST PORTS OF THE TEN MACROS
  logic        bist_enable;
  logic        bist_selected;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] read_data_cmp_state;
  logic [63:0] read_data_cmp_tmpl0;
  logic [63:0] read_data_cmp_tmpl1;
  logic [63:0] read_data_cmp_tmpl2;
  logic [63:0] read_data_cmp_tmpl3;
  logic [63:0] read_data_rst_tmpl0;
  logic [63:0] read_data_rst_tmpl1;
  logic [63:0] read_data_rst_tmpl2;
  logic [63:0] read_data_rst_tmpl3;
  logic [15:0] read_data_rst_state;

  // LOOKUP
  logic        ack_in_valid;
  logic        ack_in_ready;
  logic        ack_in_nack;
  logic [7:0]  ack_in_index;
  logic [2:0]  ack_in_gen;
  logic [15:0] ack_in_check;
  logic [15:0] aging_interval;
  logic [3:0]  aging_limit;
  logic [23:0] quiet_cycles;
  logic        quiet_restart;
  logic        clear_start;
  logic        lookup_hold;
  logic        lookup_idle;
  logic        ev_learned;
  logic        ev_aged;
  logic        ev_ack_accepted;
  logic        ev_nack_accepted;

  hce_lookup u_lookup (
    .clk                          (clk),
    .reset_n                      (core_reset_n),
    .test_mode                    (test_mode),
    .lk_req_valid                 (lk_req_valid),
    .lk_req_ready                 (lk_req_ready),
    .lk_req_profile               (lk_req_profile),
    .lk_req_template              (lk_req_template),
    .lk_req_signature             (lk_req_signature),
    .lk_req_check                 (lk_req_check),
    .lk_req_window                (lk_req_window),
    .lk_res_valid                 (lk_res_valid),
    .lk_res_ready                 (lk_res_ready),
    .lk_res_kind                  (lk_res_kind),
    .lk_res_index                 (lk_res_index),
    .lk_res_gen                   (lk_res_gen),
    .lk_res_profile               (lk_res_profile),
    .ack_in_valid                 (ack_in_valid),
    .ack_in_ready                 (ack_in_ready),
    .ack_in_nack                  (ack_in_nack),
    .ack_in_index                 (ack_in_index),
    .ack_in_gen                   (ack_in_gen),
    .ack_in_check                 (ack_in_check),
    .aging_interval               (aging_interval),
    .aging_limit                  (aging_limit),
    .quiet_cycles                 (quiet_cycles),
    .quiet_restart                (quiet_restart),
    .cmp_clear_start              (clear_start),
    .cmp_clear_done               (cmp_clear_done),
    .bist_selected                (bist_selected),
    .lookup_hold                  (lookup_hold),
    .lookup_idle                  (lookup_idle),
    .ev_learned                   (ev_learned),
    .ev_aged                      (ev_aged),
    .ev_ack_accepted              (ev_ack_accepted),
    .ev_nack_accepted             (ev_nack_accepted),
    .bist_enable_cmp_state        (bist_enable),
    .bist_memory_enable_cmp_state (bist_memory_enable),
    .bist_write_cmp_state         (bist_write),
    .bist_read_cmp_state          (bist_read),
    .bist_address_cmp_state       (bist_address),
    .bist_write_data_cmp_state    (bist_write_data),
    .bist_read_data_cmp_state     (read_data_cmp_state),
    .bist_enable_cmp_tmpl0        (bist_enable),
    .bist_memory_enable_cmp_tmpl0 (bist_memory_enable),
    .bist_write_cmp_tmpl0         (bist_write),
    .bist_read_cmp_tmpl0          (bist_read),
    .bist_address_cmp_tmpl0       (bist_address),
    .bist_write_data_cmp_tmpl0    (bist_write_data),
    .bist_read_data_cmp_tmpl0     (read_data_cmp_tmpl0),
    .bist_enable_cmp_tmpl1        (bist_enable),
    .bist_memory_enable_cmp_tmpl1 (bist_memory_enable),
    .bist_write_cmp_tmpl1         (bist_write),
    .bist_read_cmp_tmpl1          (bist_read),
    .bist_address_cmp_tmpl1       (bist_address),
    .bist_write_data_cmp_tmpl1    (bist_write_data),
    .bist_read_data_cmp_tmpl1     (read_data_cmp_tmpl1),
    .bist_enable_cmp_tmpl2        (bist_enable),
    .bist_memory_enable_cmp_tmpl2 (bist_memory_enable),
    .bist_write_cmp_tmpl2         (bist_write),
    .bist_read_cmp_tmpl2          (bist_read),
    .bist_address_cmp_tmpl2       (bist_address),
    .bist_write_data_cmp_tmpl2    (bist_write_data),
    .bist_read_data_cmp_tmpl2     (read_data_cmp_tmpl2),
    .bist_enable_cmp_tmpl3        (bist_enable),
    .bist_memory_enable_cmp_tmpl3 (bist_memory_enable),
    .bist_write_cmp_tmpl3         (bist_write),
    .bist_read_cmp_tmpl3          (bist_read),
    .bist_address_cmp_tmpl3       (bist_address),
    .bist_write_data_cmp_tmpl3    (bist_write_data),
    .bist_read_data_cmp_tmpl3     (read_data_cmp_tmpl3)
  );

  // BUILDER
  logic        ack_out_valid;
  logic        ack_out_ready;
  logic        ack_out_nack;
  logic [7:0]  ack_out_index;
  logic [2:0]  ack_out_gen;
  logic [15:0] ack_out_check;
  logic        ev_raw_sent;
  logic        ev_setup_sent;
  logic        ev_compressed_sent;
  logic        ev_ack_only_sent;

  hce_builder u_builder (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .lk_res_valid        (lk_res_valid),
    .lk_res_ready        (lk_res_ready),
    .lk_res_kind         (lk_res_kind),
    .lk_res_index        (lk_res_index),
    .lk_res_gen          (lk_res_gen),
    .lk_res_profile      (lk_res_profile),
    .fb_read_seek        (fb_read_seek),
    .fb_read_seek_offset (fb_read_seek_offset),
    .fb_read_step        (fb_read_step),
    .fb_read_enable      (fb_read_enable),
    .fb_read_data        (fb_read_data),
    .fb_read_fill        (fb_read_fill),
    .fb_read_arriving    (fb_read_arriving),
    .fb_end_valid        (fb_end_valid),
    .fb_end_offset       (fb_end_offset),
    .fb_end_bad          (fb_end_bad),
    .fb_pop_valid        (fb_pop_valid),
    .fb_pop_count        (fb_pop_count),
    .fb_pop_frame        (fb_pop_frame),
    .ack_out_valid       (ack_out_valid),
    .ack_out_ready       (ack_out_ready),
    .ack_out_nack        (ack_out_nack),
    .ack_out_index       (ack_out_index),
    .ack_out_gen         (ack_out_gen),
    .ack_out_check       (ack_out_check),
    .sw_frame_active     (sw_frame_active),
    .rd_tx_valid         (rd_tx_valid),
    .rd_tx_data          (rd_tx_data),
    .rd_tx_last          (rd_tx_last),
    .rd_tx_ready         (rd_tx_ready),
    .rd_tx_empty         (rd_tx_empty),
    .ev_raw_sent         (ev_raw_sent),
    .ev_setup_sent       (ev_setup_sent),
    .ev_compressed_sent  (ev_compressed_sent),
    .ev_ack_only_sent    (ev_ack_only_sent)
  );

  // RESTORER
  logic restorer_idle;
  logic ack_flush;
  logic ack_queues_empty;
  logic ev_link_in;
  logic ev_crc_error;
  logic ev_restored;
  logic ev_room_drop;
  logic ev_context_drop;
  logic ev_nack_sent;

  hce_restorer u_restorer (
    .clk                          (clk),
    .reset_n                      (core_reset_n),
    .test_mode                    (test_mode),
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
    .rst_clear_start              (clear_start),
    .rst_clear_done               (rst_clear_done),
    .bist_selected                (bist_selected),
    .ev_link_in                   (ev_link_in),
    .ev_crc_error                 (ev_crc_error),
    .ev_restored                  (ev_restored),
    .ev_room_drop                 (ev_room_drop),
    .ev_context_drop              (ev_context_drop),
    .ev_nack_sent                 (ev_nack_sent),
    .bist_enable_rst_state        (bist_enable),
    .bist_memory_enable_rst_state (bist_memory_enable),
    .bist_write_rst_state         (bist_write),
    .bist_read_rst_state          (bist_read),
    .bist_address_rst_state       (bist_address),
    .bist_write_data_rst_state    (bist_write_data[15:0]),
    .bist_read_data_rst_state     (read_data_rst_state),
    .bist_enable_rst_tmpl0        (bist_enable),
    .bist_memory_enable_rst_tmpl0 (bist_memory_enable),
    .bist_write_rst_tmpl0         (bist_write),
    .bist_read_rst_tmpl0          (bist_read),
    .bist_address_rst_tmpl0       (bist_address),
    .bist_write_data_rst_tmpl0    (bist_write_data),
    .bist_read_data_rst_tmpl0     (read_data_rst_tmpl0),
    .bist_enable_rst_tmpl1        (bist_enable),
    .bist_memory_enable_rst_tmpl1 (bist_memory_enable),
    .bist_write_rst_tmpl1         (bist_write),
    .bist_read_rst_tmpl1          (bist_read),
    .bist_address_rst_tmpl1       (bist_address),
    .bist_write_data_rst_tmpl1    (bist_write_data),
    .bist_read_data_rst_tmpl1     (read_data_rst_tmpl1),
    .bist_enable_rst_tmpl2        (bist_enable),
    .bist_memory_enable_rst_tmpl2 (bist_memory_enable),
    .bist_write_rst_tmpl2         (bist_write),
    .bist_read_rst_tmpl2          (bist_read),
    .bist_address_rst_tmpl2       (bist_address),
    .bist_write_data_rst_tmpl2    (bist_write_data),
    .bist_read_data_rst_tmpl2     (read_data_rst_tmpl2),
    .bist_enable_rst_tmpl3        (bist_enable),
    .bist_memory_enable_rst_tmpl3 (bist_memory_enable),
    .bist_write_rst_tmpl3         (bist_write),
    .bist_read_rst_tmpl3          (bist_read),
    .bist_address_rst_tmpl3       (bist_address),
    .bist_write_data_rst_tmpl3    (bist_write_data),
    .bist_read_data_rst_tmpl3     (read_data_rst_tmpl3)
  );

  // REGISTERS
  logic [15:0] events;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [9:0]  bist_fail_map;

  assign events = {ev_nack_sent, ev_learned, ev_aged, ev_nack_accepted,
                   ev_ack_accepted, ev_context_drop, ev_room_drop, ev_restored,
                   ev_crc_error, ev_link_in, ev_ack_only_sent, ev_compressed_sent,
                   ev_setup_sent, ev_raw_sent, ev_fcs_error, ev_frame_in};

  hce_regs u_regs (
    .clk               (clk),
    .reset_n           (pin_reset_n),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .spi_sclk          (spi_sclk),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_miso_enable   (spi_miso_enable),
    .events            (events),
    .core_ready        (core_ready),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map),
    .aging_interval    (aging_interval),
    .aging_limit       (aging_limit),
    .quiet_cycles      (quiet_cycles),
    .quiet_restart     (quiet_restart),
    .soft_reset_core   (soft_reset_core),
    .soft_reset_switch (soft_reset_switch),
    .soft_reset_radio  (soft_reset_radio)
  );

  // TEST ACCESS PORT
  logic bist_request;

  hce_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_enable    (tdo_enable),
    .test_mode     (test_mode),
    .bist_request  (bist_request),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_running  (bist_running),
    .bist_fail_map (bist_fail_map)
  );

  // MEMORY BIST
  hce_bist u_bist (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .test_enable         (scan_en),
    .bist_request        (bist_request),
    .rx_close            (rx_close),
    .rx_hold             (rx_hold),
    .lookup_hold         (lookup_hold),
    .ack_flush           (ack_flush),
    .sw_rx_idle          (sw_rx_idle),
    .rd_rx_idle          (rd_rx_idle),
    .parser_idle         (parser_idle),
    .restorer_idle       (restorer_idle),
    .lookup_idle         (lookup_idle),
    .ack_queues_empty    (ack_queues_empty),
    .clear_start         (clear_start),
    .cmp_clear_done      (cmp_clear_done),
    .rst_clear_done      (rst_clear_done),
    .bist_enable         (bist_enable),
    .bist_selected       (bist_selected),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .read_data_cmp_state (read_data_cmp_state),
    .read_data_cmp_tmpl0 (read_data_cmp_tmpl0),
    .read_data_cmp_tmpl1 (read_data_cmp_tmpl1),
    .read_data_cmp_tmpl2 (read_data_cmp_tmpl2),
    .read_data_cmp_tmpl3 (read_data_cmp_tmpl3),
    .read_data_rst_tmpl0 (read_data_rst_tmpl0),
    .read_data_rst_tmpl1 (read_data_rst_tmpl1),
    .read_data_rst_tmpl2 (read_data_rst_tmpl2),
    .read_data_rst_tmpl3 (read_data_rst_tmpl3),
    .read_data_rst_state (read_data_rst_state),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_fail_map       (bist_fail_map)
  );

endmodule
