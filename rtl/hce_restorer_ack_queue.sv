// Small acknowledgment FIFO of the restorer, dropping pushes while full.
module hce_restorer_ack_queue #(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,

  input  logic        push_valid,
  input  logic        push_nack,
  input  logic [7:0]  push_index,
  input  logic [2:0]  push_gen,
  input  logic [15:0] push_check,
  output logic        push_accepted,

  output logic        pop_valid,
  output logic        pop_nack,
  output logic [7:0]  pop_index,
  output logic [2:0]  pop_gen,
  output logic [15:0] pop_check,
  input  logic        pop_ready,

  output logic        empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef struct packed {
    logic        nack;
    logic [7:0]  index;
    logic [2:0]  gen;
    logic [15:0] check;
  } entry_t;

  entry_t                storage [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [DEPTH_LOG2:0]   count;
  logic                  full;
  logic                  pop;
  entry_t                head;

  // FLAGS
  assign full = count[DEPTH_LOG2];
  assign empty = (count == '0);
  assign push_accepted = push_valid && !full && !flush;
  assign pop = pop_valid && pop_ready;

  // POINTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (push_accepted) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push_accepted && !pop) begin
        count <= count + 1'b1;
      end
      else if (pop && !push_accepted) begin
        count <= count - 1'b1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push_accepted) begin
      storage[write_pointer] <= {push_nack, push_index, push_gen, push_check};
    end
  end

  // HEAD
  assign head = storage[read_pointer];
  assign pop_valid = !empty && !flush;
  assign pop_nack = head.nack;
  assign pop_index = head.index;
  assign pop_gen = head.gen;
  assign pop_check = head.check;

endmodule
