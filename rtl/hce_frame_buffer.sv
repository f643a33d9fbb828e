// Byte FIFO carrying parsed frames from the parser to the builder.
module hce_frame_buffer
  import hce_pkg::*;
#(
  parameter int DEPTH = FRAME_BUFFER_DEPTH,
  parameter int WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       reset_n,

  input  logic                       write_valid,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH):0]     free,

  output logic                       read_valid,
  output logic [WIDTH-1:0]           read_data,
  input  logic                       read_ready,
  output logic                       empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;                 // entries in storage, output register excluded
  logic                    storage_read;
  logic                    storage_write;

  // STORAGE
  // The writer checks free before it commits bytes, so a write is never refused here.
  assign storage_write = write_valid && (fill != (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (storage_write) begin
      storage[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (storage_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // OUTPUT REGISTER
  assign storage_read = (fill != '0) && (!read_valid || read_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else begin
      if (storage_read) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (storage_read) begin
      read_data <= storage[read_pointer];
    end
  end

  // FILL LEVEL
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
    end else if (storage_write && !storage_read) begin
      fill <= fill + 1'b1;
    end else if (storage_read && !storage_write) begin
      fill <= fill - 1'b1;
    end
  end

  assign free = (POINTER_BITS + 1)'(DEPTH) - fill;
  assign empty = (fill == '0) && !read_valid;

endmodule
