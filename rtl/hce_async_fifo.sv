// Dual-clock FIFO with Gray-coded pointers, flop storage and a joint reset of both sides.
module hce_async_fifo #(
  parameter int WIDTH      = 9,
  parameter int DEPTH_LOG2 = 4,
  parameter int PEEK_BIT   = 0
) (
  input  logic                  test_mode,

  // WRITE SIDE
  input  logic                  wr_clk,
  input  logic                  wr_reset_n,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_side_ready,

  // READ SIDE
  input  logic                  rd_clk,
  input  logic                  rd_reset_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic [DEPTH_LOG2:0]   rd_fill,
  output logic                  rd_side_ready,
  input  logic [DEPTH_LOG2-1:0] rd_peek_offset,  // entries past the head
  output logic                  rd_peek          // bit PEEK_BIT of that entry
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] DEPTH_COUNT = (DEPTH_LOG2 + 1)'(DEPTH);

  function automatic logic [DEPTH_LOG2:0] binary_to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // JOINT RESET
  // A reset request from either side clears both sides at once, so the pointers
  // never disagree. Each side then leaves reset on its own clock.
  logic joint_reset_n;
  logic wr_local_reset_n;
  logic rd_local_reset_n;

  assign joint_reset_n = wr_reset_n & rd_reset_n;

  hce_reset_sync u_wr_reset_sync (
    .clk       (wr_clk),
    .rst_n     (joint_reset_n),
    .test_mode (test_mode),
    .reset_n   (wr_local_reset_n)
  );

  hce_reset_sync u_rd_reset_sync (
    .clk       (rd_clk),
    .rst_n     (joint_reset_n),
    .test_mode (test_mode),
    .reset_n   (rd_local_reset_n)
  );

  // SIDE READY HANDSHAKE
  logic wr_alive;
  logic rd_alive;

  always_ff @(posedge wr_clk or negedge wr_local_reset_n) begin
    if (!wr_local_reset_n) begin
      wr_alive <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_local_reset_n) begin
    if (!rd_local_reset_n) begin
      rd_alive <= 1'b0;
    end else begin
      rd_alive <= 1'b1;
    end
  end

  hce_sync u_rd_alive_sync (
    .clk     (wr_clk),
    .reset_n (wr_local_reset_n),
    .d       (rd_alive),
    .q       (wr_side_ready)
  );

  hce_sync u_wr_alive_sync (
    .clk     (rd_clk),
    .reset_n (rd_local_reset_n),
    .d       (wr_alive),
    .q       (rd_side_ready)
  );

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE POINTER
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_synced;
  logic [DEPTH_LOG2:0] rd_binary_synced;
  logic                write_enable;

  assign write_enable = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (DEPTH_LOG2 + 1)'(write_enable);

  always_ff @(posedge wr_clk or negedge wr_local_reset_n) begin
    if (!wr_local_reset_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= binary_to_gray(wr_binary_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  hce_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_pointer_sync (
    .clk     (wr_clk),
    .reset_n (wr_local_reset_n),
    .d       (rd_gray),
    .q       (rd_gray_synced)
  );

  assign rd_binary_synced = gray_to_binary(rd_gray_synced);

  // Free space is taken from the synchronized read pointer, so it can only be
  // lower than the truth.
  always_ff @(posedge wr_clk or negedge wr_local_reset_n) begin
    if (!wr_local_reset_n) begin
      wr_free <= DEPTH_COUNT;
    end else begin
      wr_free <= DEPTH_COUNT - (wr_binary_next - rd_binary_synced);
    end
  end

  assign wr_ready = wr_side_ready & (wr_free != '0);

  // READ POINTER
  logic [DEPTH_LOG2:0]   rd_binary;
  logic [DEPTH_LOG2:0]   rd_binary_next;
  logic [DEPTH_LOG2:0]   wr_gray_synced;
  logic [DEPTH_LOG2:0]   wr_binary_synced;
  logic [DEPTH_LOG2-1:0] peek_address;
  logic                  read_enable;

  assign read_enable = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (DEPTH_LOG2 + 1)'(read_enable);

  always_ff @(posedge rd_clk or negedge rd_local_reset_n) begin
    if (!rd_local_reset_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= binary_to_gray(rd_binary_next);
    end
  end

  hce_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_pointer_sync (
    .clk     (rd_clk),
    .reset_n (rd_local_reset_n),
    .d       (wr_gray),
    .q       (wr_gray_synced)
  );

  assign wr_binary_synced = gray_to_binary(wr_gray_synced);

  always_ff @(posedge rd_clk or negedge rd_local_reset_n) begin
    if (!rd_local_reset_n) begin
      rd_fill <= '0;
    end else begin
      rd_fill <= wr_binary_synced - rd_binary_next;
    end
  end

  assign rd_valid = rd_side_ready & (rd_fill != '0);
  assign rd_data = storage[rd_binary[DEPTH_LOG2-1:0]];

  // Only entries below rd_fill are valid to peek at.
  assign peek_address = rd_binary[DEPTH_LOG2-1:0] + rd_peek_offset;
  assign rd_peek = storage[peek_address][PEEK_BIT];

endmodule
