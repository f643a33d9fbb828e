module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT = 5;

  logic [15:0] memory [0:255];
  logic [15:0] stuck_mask;
  logic [15:0] read_register;
  logic        enable_previous;
  logic        access_previous;
  int          violations;                 // read by unit benches
  string       fault_target;

  // PORT SELECT
  wire         clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire         memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire         write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire         read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]   address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0]  data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [15:0]  bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [15:0]  fault = (address == 8'(FAULT_WORD)) ? stuck_mask : '0;
  wire [15:0]  merged = (memory[address] & ~bit_mask) | (data_in & bit_mask);

  // FAULT INJECTION
  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_mask = '0;
    enable_previous = 1'b0;
    access_previous = 1'b0;
    violations = 0;
    if ($value$plusargs("fault_macro=%s", fault_target)) begin
      if (contains($sformatf("%m"), fault_target)) begin
        stuck_mask[FAULT_BIT] = 1'b1;
        $display("%m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_WORD);
      end
    end
  end

  // ACCESS
  // Write-through on a combined read and write, as in the kit model.
  always @(posedge clock) begin
    if (memory_enable && write_enable) begin
      memory[address] <= merged;
      if (read_enable) begin
        read_register <= merged | fault;
      end
    end
    else if (memory_enable && read_enable) begin
      read_register <= memory[address] | fault;
    end
  end

  assign A_DOUT = read_register;

  // BIST ENABLE RULE
  // Either port active on the last edge before or the first edge after a
  // change of A_BIST_EN is a violation, because the macro switches its input mux.
  always @(posedge clock) begin
    if (A_BIST_EN !== enable_previous && (A_MEN || A_BIST_MEN || access_previous)) begin
      $error("%m: access next to an A_BIST_EN change at %0t", $time);
      violations <= violations + 1;
    end
    enable_previous <= A_BIST_EN;
    access_previous <= A_MEN || A_BIST_MEN;
  end

endmodule
