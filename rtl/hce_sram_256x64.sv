// Wrapper for one 256x64 single-port SRAM macro with registered read data.
module hce_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic [63:0] macro_read_data;
  logic        port_enable;
  logic        bist_port_enable;

  // TEST MODE
  // Scan shift and capture load the enable and BIST select registers with
  // arbitrary values, so both ports are held idle and the array keeps its contents.
  assign port_enable = enable & ~test_mode;
  assign bist_port_enable = bist_memory_enable & ~test_mode;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_enable),
    .A_WEN       (port_enable & write),
    .A_REN       (port_enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_port_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // Captured on every edge without reset. The macro holds A_DOUT until its next
  // read, and the slow-corner access time leaves no room for logic ahead of this flop.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
