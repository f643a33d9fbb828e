// Equality compare of one 64-bit template slice against its bank's read data.
module hce_compare_slice (
  input  logic        clk,
  input  logic        load,
  input  logic [63:0] request_data,
  input  logic [63:0] read_data,
  output logic [63:0] template_data,
  output logic        match
);

  // REQUEST REGISTER
  // Also the write data of the bank on a learning lookup, so it must hold until
  // the write edge. The lookup pipeline never loads it while a lookup is in flight.
  always_ff @(posedge clk) begin
    if (load) begin
      template_data <= request_data;
    end
  end

  // COMPARE
  assign match = template_data == read_data;

endmodule
