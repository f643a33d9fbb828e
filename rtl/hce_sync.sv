// Two-flop synchronizer for signals entering a clock domain.
module hce_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_reg_stage1;            // metastable stage
  logic [WIDTH-1:0] sync_reg_stage2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_reg_stage1 <= '0;
      sync_reg_stage2 <= '0;
    end else begin
      sync_reg_stage1 <= d;
      sync_reg_stage2 <= sync_reg_stage1;
    end
  end

  assign q = sync_reg_stage2;

endmodule
