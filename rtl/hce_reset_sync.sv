// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module hce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic sync_reg_stage1;
  logic sync_reg_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_reg_stage1 <= 1'b0;
      sync_reg_stage2 <= 1'b0;
    end else begin
      sync_reg_stage1 <= 1'b1;
      sync_reg_stage2 <= sync_reg_stage1;
    end
  end

  // Scan needs every asynchronous reset under direct control of the pin.
  assign reset_n = test_mode ? rst_n : sync_reg_stage2;

endmodule
