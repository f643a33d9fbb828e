// March C- memory test engine for the ten SRAM macros, started from the TAP.
module hce_bist (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        bist_request,            // tck domain

  // DRAIN AND CLOSE
  output logic        rx_close,                // ports admit no new frame
  output logic        rx_hold,                 // consumers start no new frame
  output logic        lookup_hold,
  output logic        ack_flush,
  input  logic        sw_rx_idle,
  input  logic        rd_rx_idle,
  input  logic        parser_idle,
  input  logic        restorer_idle,
  input  logic        lookup_idle,
  input  logic        ack_queues_empty,

  // CLEARING SWEEPS
  output logic        clear_start,
  input  logic        cmp_clear_done,
  input  logic        rst_clear_done,

  // MACRO BIST PORTS
  output logic        bist_enable,
  output logic        bist_selected,           // A_BIST_EN high now or on the last edge
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_write_data,
  input  logic [63:0] read_data_cmp_state,
  input  logic [63:0] read_data_cmp_tmpl0,
  input  logic [63:0] read_data_cmp_tmpl1,
  input  logic [63:0] read_data_cmp_tmpl2,
  input  logic [63:0] read_data_cmp_tmpl3,
  input  logic [63:0] read_data_rst_tmpl0,
  input  logic [63:0] read_data_rst_tmpl1,
  input  logic [63:0] read_data_rst_tmpl2,
  input  logic [63:0] read_data_rst_tmpl3,
  input  logic [15:0] read_data_rst_state,

  // STATUS
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_map
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    HOLD,
    FLUSH,
    ENTER_IDLE,
    ENTER_SETTLE,
    MARCH,
    LEAVE_IDLE,
    LEAVE_SETTLE,
    CLEAR_WAIT,
    FINISH
  } bist_state_t;

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        gate_enable;
  logic        gated_clock;

  // A frame admitted just before the close reaches the ports shows in their
  // idle flags at most 10 cycles after rx_close rises: one core cycle to
  // core_ready, three port cycles to the admission, one port cycle to the flag
  // and four core cycles back (75 ns at 7.5 ns and 10 ns). 16 leaves margin.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  bist_state_t state;
  logic [1:0]  wait_count;
  logic [4:0]  drain_count;
  logic [2:0]  element;                    // March C- element 0 to 5
  logic [7:0]  count;
  logic        phase;                      // 0 read, 1 write in two-operation elements
  logic        data_value;                 // background of the registered operation
  logic        read_stage1;
  logic        read_stage2;
  logic        expected_stage1;
  logic        expected_stage2;
  logic [9:0]  mismatch;
  logic        cmp_clear_previous;
  logic        rst_clear_previous;
  logic        cmp_clear_seen;
  logic        rst_clear_seen;
  logic        cmp_clear_rise;
  logic        rst_clear_rise;
  logic        clear_finished;
  logic        reset_seen_n;
  logic        enable_last;
  logic        result_clear;

  // REQUEST DETECT
  hce_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .d       (bist_request),
    .q       (request_sync)
  );

  // Runs on the free clock so that a request falling while the engine is
  // stopped is still seen, and the next rise starts a new run.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
    end
    else begin
      request_seen <= request_sync;
    end
  end

  assign start = request_sync && !request_seen;

  // ENGINE CLOCK
  assign gate_enable = start || state != IDLE;

  hce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  // MARCH C- DECODE
  logic       element_single;
  logic       element_descending;
  logic       operation_read;
  logic       operation_value;
  logic       operation_last;
  logic [7:0] operation_address;

  assign element_single = element == 3'd0 || element == 3'd5;
  assign element_descending = element == 3'd3 || element == 3'd4;
  assign operation_read = element == 3'd5 || (element != 3'd0 && !phase);
  assign operation_value = operation_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign operation_last = element == 3'd5 && count == 8'hFF;
  assign operation_address = element_descending ? ~count : count;

  // SEQUENCER
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= '0;
      drain_count <= '0;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
      rx_close <= 1'b0;
      rx_hold <= 1'b0;
      lookup_hold <= 1'b0;
      ack_flush <= 1'b0;
      clear_start <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      data_value <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end
    else begin
      clear_start <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            drain_count <= '0;
            rx_close <= 1'b1;
            bist_running <= 1'b1;
          end
        end

        // Frames already admitted still need lookups, so the lookup is held
        // only after both receive paths have gone quiet.
        DRAIN: begin
          if (result_clear) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
          if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 5'd1;
          end
          else if (sw_rx_idle && rd_rx_idle && parser_idle && restorer_idle) begin
            state <= HOLD;
            rx_hold <= 1'b1;
            lookup_hold <= 1'b1;
          end
        end

        HOLD: begin
          if (lookup_idle) begin
            state <= FLUSH;
            ack_flush <= 1'b1;
          end
        end

        FLUSH: begin
          if (ack_queues_empty) begin
            state <= ENTER_IDLE;
            wait_count <= '0;
          end
        end

        ENTER_IDLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= ENTER_SETTLE;
            wait_count <= '0;
          end
        end

        ENTER_SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
            element <= '0;
            count <= '0;
            phase <= 1'b0;
          end
        end

        MARCH: begin
          bist_memory_enable <= 1'b1;
          bist_read <= operation_read;
          bist_write <= !operation_read;
          bist_address <= operation_address;
          data_value <= operation_value;

          if (!element_single && !phase) begin
            phase <= 1'b1;
          end
          else begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'hFF) begin
              element <= element + 3'd1;
            end
          end

          if (operation_last) begin
            state <= LEAVE_IDLE;
            wait_count <= '0;
          end
        end

        // Three edges here: the last access, then two idle ones. The last read
        // is compared on the third, so A_BIST_EN can drop with it.
        LEAVE_IDLE: begin
          bist_memory_enable <= 1'b0;
          bist_read <= 1'b0;
          bist_write <= 1'b0;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= LEAVE_SETTLE;
            wait_count <= '0;
          end
        end

        LEAVE_SETTLE: begin
          bist_fail <= |bist_fail_map;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= CLEAR_WAIT;
            clear_start <= 1'b1;
          end
        end

        CLEAR_WAIT: begin
          if (clear_finished) begin
            state <= FINISH;
            wait_count <= '0;
            rx_close <= 1'b0;
            rx_hold <= 1'b0;
            lookup_hold <= 1'b0;
            ack_flush <= 1'b0;
            bist_done <= 1'b1;
          end
        end

        FINISH: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= IDLE;
            bist_running <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_write_data = {64{data_value}};

  // A_BIST_EN
  // A reset clears the BIST port's enables at once but A_BIST_EN only two edges
  // later, from a sample of the reset, so no macro sees an access on the edges
  // around the change. The flop has no asynchronous reset for that reason, and
  // the sample keeps an asynchronous pin reset from reaching it directly. It
  // runs on the free clock because the engine clock stops in reset.
  always_ff @(posedge clk) begin
    reset_seen_n <= reset_n;
    if (!reset_seen_n) begin
      bist_enable <= 1'b0;
    end
    else if (state == ENTER_IDLE && wait_count == 2'd1) begin
      bist_enable <= 1'b1;
    end
    else if (state == LEAVE_IDLE && wait_count == 2'd2) begin
      bist_enable <= 1'b0;
    end
  end

  // The functional ports wait for bist_selected, which covers A_BIST_EN and the
  // edge after it falls. Reset sets it, so the clearing sweeps start only once
  // A_BIST_EN is known low.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_last <= 1'b1;
    end
    else begin
      enable_last <= bist_enable;
    end
  end

  assign bist_selected = bist_enable | enable_last;

  // SWEEP COMPLETION
  // A rising edge of each done is required, so that both a pulse and a level
  // that drops while its sweep runs are accepted.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      cmp_clear_previous <= 1'b0;
      rst_clear_previous <= 1'b0;
      cmp_clear_seen <= 1'b0;
      rst_clear_seen <= 1'b0;
    end
    else begin
      cmp_clear_previous <= cmp_clear_done;
      rst_clear_previous <= rst_clear_done;
      if (state != CLEAR_WAIT) begin
        cmp_clear_seen <= 1'b0;
        rst_clear_seen <= 1'b0;
      end
      else begin
        if (cmp_clear_rise) begin
          cmp_clear_seen <= 1'b1;
        end
        if (rst_clear_rise) begin
          rst_clear_seen <= 1'b1;
        end
      end
    end
  end

  assign cmp_clear_rise = cmp_clear_done && !cmp_clear_previous;
  assign rst_clear_rise = rst_clear_done && !rst_clear_previous;
  assign clear_finished = (cmp_clear_seen || cmp_clear_rise) && (rst_clear_seen || rst_clear_rise);

  // READ COMPARE
  function automatic logic word_fails(logic [63:0] data, logic expected);
    return expected ? !(&data) : |data;
  endfunction

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      expected_stage1 <= 1'b0;
      expected_stage2 <= 1'b0;
    end
    else begin
      read_stage1 <= bist_memory_enable && bist_read;
      read_stage2 <= read_stage1;
      expected_stage1 <= data_value;
      expected_stage2 <= expected_stage1;
    end
  end

  assign mismatch[0] = word_fails(read_data_cmp_state, expected_stage2);
  assign mismatch[1] = word_fails(read_data_cmp_tmpl0, expected_stage2);
  assign mismatch[2] = word_fails(read_data_cmp_tmpl1, expected_stage2);
  assign mismatch[3] = word_fails(read_data_cmp_tmpl2, expected_stage2);
  assign mismatch[4] = word_fails(read_data_cmp_tmpl3, expected_stage2);
  assign mismatch[5] = word_fails(read_data_rst_tmpl0, expected_stage2);
  assign mismatch[6] = word_fails(read_data_rst_tmpl1, expected_stage2);
  assign mismatch[7] = word_fails(read_data_rst_tmpl2, expected_stage2);
  assign mismatch[8] = word_fails(read_data_rst_tmpl3, expected_stage2);
  assign mismatch[9] = word_fails({{48{expected_stage2}}, read_data_rst_state}, expected_stage2);

  // RESULT ORDER
  // The status bits reach TCK through separate synchronizers, so they change a
  // few cycles apart. Running rises two cycles before the old result clears,
  // fail and the map are final two cycles before done rises, and running falls
  // two cycles after it.
  assign result_clear = state == DRAIN && drain_count == 5'd1;

  // FAIL MAP
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail_map <= '0;
    end
    else if (result_clear) begin
      bist_fail_map <= '0;
    end
    else if (read_stage2) begin
      bist_fail_map <= bist_fail_map | mismatch;
    end
  end

endmodule
