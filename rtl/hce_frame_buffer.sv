// Byte store for parsed frames, read by the builder at an offset from its head.
module hce_frame_buffer
  import hce_pkg::*;
#(
  parameter int DEPTH = FRAME_BUFFER_DEPTH,
  parameter int FRAMES = 8                        // frame ends held, a power of two
) (
  input  logic                       clk,
  input  logic                       reset_n,

  // WRITE SIDE
  input  logic                       write_valid,
  input  logic [10:0]                write_data,   // {fcs_bad, last, carry, byte}
  output logic [$clog2(DEPTH):0]     free,

  // READ SIDE
  input  logic [$clog2(DEPTH)-1:0]   read_offset,
  output logic [7:0]                 read_data,
  output logic [$clog2(DEPTH):0]     read_fill,

  // END OF THE HEAD FRAME
  output logic                       end_valid,
  output logic [$clog2(DEPTH)-1:0]   end_offset,
  output logic                       end_bad,

  // POP
  input  logic                       pop_valid,
  input  logic [$clog2(DEPTH)-1:0]   pop_count,
  input  logic                       pop_frame
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FRAME_BITS = $clog2(FRAMES);

  logic [7:0]              storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    storage_write;
  logic [POINTER_BITS-1:0] read_address;

  logic [POINTER_BITS-1:0] end_pointer [FRAMES];
  logic                    end_flag [FRAMES];
  logic [FRAME_BITS-1:0]   end_write_index;
  logic [FRAME_BITS-1:0]   end_read_index;
  logic [FRAME_BITS:0]     end_count;
  logic                    end_push;
  logic [POINTER_BITS-1:0] end_head;
  logic [POINTER_BITS-1:0] end_second;
  logic [POINTER_BITS-1:0] head_offset;          // head record from the read pointer
  logic [POINTER_BITS-1:0] head_offset_next;

  logic [POINTER_BITS:0]   fill_written;
  logic [POINTER_BITS:0]   fill_popped;
  logic [POINTER_BITS:0]   fill_frame_popped;

  // The carry flag is not stored. The builder takes the carried offsets from the profile table.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    write_carry;
  assign write_carry = write_data[8];
  /* verilator lint_on UNUSEDSIGNAL */

  // STORAGE
  // The writer checks free before it commits bytes, so a write is never refused here.
  assign storage_write = write_valid && (fill != (POINTER_BITS + 1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (storage_write) begin
      storage[write_pointer] <= write_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (storage_write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // RANDOM READ
  assign read_address = read_pointer + read_offset;
  assign read_data = storage[read_address];
  assign read_fill = fill;

  // FRAME ENDS
  // One record per frame, pushed with its last entry. The writer can have one more last entry in
  // flight after free drops, so free reads zero while only one record is left.
  assign end_push = storage_write && write_data[9];

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_pointer[end_write_index] <= write_pointer;
      end_flag[end_write_index] <= write_data[10];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      end_write_index <= '0;
      end_read_index <= '0;
      end_count <= '0;
    end else begin
      if (end_push) begin
        end_write_index <= end_write_index + 1'b1;
      end
      if (pop_frame) begin
        end_read_index <= end_read_index + 1'b1;
      end
      if (end_push && !pop_frame) begin
        end_count <= end_count + 1'b1;
      end else if (pop_frame && !end_push) begin
        end_count <= end_count - 1'b1;
      end
    end
  end

  assign end_head = end_pointer[end_read_index];
  assign end_second = end_pointer[end_read_index + 1'b1];
  assign end_valid = (end_count != '0);
  assign end_offset = head_offset;
  assign end_bad = end_flag[end_read_index];

  // The offset of the head record is kept in a register to take the subtraction out of the
  // builder's pop decision. Without a record it follows the fill, ready for a record pushed in
  // that cycle.
  always_comb begin
    if (pop_frame) begin
      if (end_count > (FRAME_BITS + 1)'(1)) begin
        head_offset_next = end_second - end_head - 1'b1;
      end else begin
        head_offset_next = write_pointer - end_head - 1'b1;
      end
    end else if (pop_valid) begin
      if (end_valid) begin
        head_offset_next = head_offset - pop_count;
      end else begin
        head_offset_next = fill[POINTER_BITS-1:0] - pop_count;
      end
    end else if (end_valid) begin
      head_offset_next = head_offset;
    end else begin
      head_offset_next = fill[POINTER_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_offset <= '0;
    end else begin
      head_offset <= head_offset_next;
    end
  end

  // POP
  // Every candidate is formed from registers, so the late pop decision only selects.
  assign fill_written = fill + {{POINTER_BITS{1'b0}}, storage_write};
  assign fill_popped = fill_written - {1'b0, pop_count};
  assign fill_frame_popped = fill_written - {1'b0, end_offset} - 1'b1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer <= '0;
      fill <= '0;
    end else if (pop_frame) begin
      read_pointer <= end_head + 1'b1;
      fill <= fill_frame_popped;
    end else if (pop_valid) begin
      read_pointer <= read_pointer + pop_count;
      fill <= fill_popped;
    end else begin
      fill <= fill_written;
    end
  end

  assign free = (end_count >= (FRAME_BITS + 1)'(FRAMES - 1)) ? '0 : (POINTER_BITS + 1)'(DEPTH) - fill;

endmodule
