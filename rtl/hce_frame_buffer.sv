// Byte store for parsed frames, read by the builder one registered entry at a time.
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
  input  logic                       read_seek,    // address := read pointer + read_seek_offset
  input  logic [$clog2(DEPTH)-1:0]   read_seek_offset,
  input  logic                       read_step,    // address := address + 1
  input  logic                       read_enable,  // read_data := entry at the address
  output logic [7:0]                 read_data,
  output logic [$clog2(DEPTH):0]     read_fill,
  output logic                       read_arriving, // entry at offset read_fill written at this edge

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
  localparam int GROUP_BITS = 4;
  localparam int GROUP_SIZE = 1 << GROUP_BITS;
  localparam int GROUPS = DEPTH / GROUP_SIZE;

  logic [7:0]              storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fill;
  logic                    storage_write;

  logic [POINTER_BITS-1:0] read_address;         // group select, bypass compare and step
  logic [POINTER_BITS-1:0] read_address_next;
  logic [POINTER_BITS-1:0] seek_address;
  logic [7:0]              group_data [GROUPS];
  logic [7:0]              read_word;
  logic                    read_bypass;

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

  // READ ADDRESS
  // The sum and the step are formed a cycle ahead, so the address registers drive the read mux
  // directly.
  assign seek_address = read_pointer + read_seek_offset;

  always_comb begin
    read_address_next = read_address;
    if (read_seek) begin
      read_address_next = seek_address;
    end else if (read_step) begin
      read_address_next = read_address + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
    end else begin
      read_address <= read_address_next;
    end
  end

  // REGISTERED READ
  // Each nibble of each group of 16 entries has its own copy of the low address bits, to keep
  // the select fanout of every register near 32 loads. Every copy steps from its own value,
  // because copies that share one next-state net are merged back into one register by synthesis.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    for (genvar n = 0; n < 2; n++) begin : gen_nibble
      logic [GROUP_BITS-1:0] entry_select;

      always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
          entry_select <= '0;
        end else if (read_seek) begin
          entry_select <= seek_address[GROUP_BITS-1:0];
        end else if (read_step) begin
          entry_select <= entry_select + 1'b1;
        end
      end

      assign group_data[g][4 * n +: 4] = storage[g * GROUP_SIZE + int'(entry_select)][4 * n +: 4];
    end
  end

  assign read_word = group_data[read_address[POINTER_BITS-1:GROUP_BITS]];

  // An entry written at the read edge is taken from the write port, so a byte can leave in the
  // cycle after it is written.
  assign read_bypass = storage_write && (write_pointer == read_address);

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_data <= read_bypass ? write_data[7:0] : read_word;
    end
  end

  assign read_fill = fill;
  assign read_arriving = storage_write;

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
