`timescale 1ns / 1ps

module casarca_scan_tb;

  localparam int CHAINS = 8;
  localparam int MOST_SHIFTS = 16384;
  localparam real PERIOD = 40.0;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sw_rx_clk = 1'b0;
  wire [7:0] sw_rxd;
  logic sw_rx_dv = 1'b0;
  logic rd_rx_clk = 1'b0;
  wire [7:0] rd_rxd;
  logic rd_rx_dv = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire sw_tx_clk;
  wire [7:0] sw_txd;
  wire sw_tx_en;
  wire rd_tx_clk;
  wire [7:0] rd_txd;
  wire rd_tx_en;
  wire spi_miso;
  wire tdo;

  casarca dut (
    .clk(clk),
    .rst_n(rst_n),
    .sw_rx_clk(sw_rx_clk),
    .sw_rxd(sw_rxd),
    .sw_rx_dv(sw_rx_dv),
    .rd_rx_clk(rd_rx_clk),
    .rd_rxd(rd_rxd),
    .rd_rx_dv(rd_rx_dv),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .sw_tx_clk(sw_tx_clk),
    .sw_txd(sw_txd),
    .sw_tx_en(sw_tx_en),
    .rd_tx_clk(rd_tx_clk),
    .rd_txd(rd_txd),
    .rd_tx_en(rd_tx_en),
    .spi_miso(spi_miso),
    .tdo(tdo)
  );

  // CLOCKS
  // The tester drives all four source clocks from one edge in shift.
  always #(PERIOD / 2.0) begin
    clk = ~clk;
    sw_rx_clk = ~sw_rx_clk;
    rd_rx_clk = ~rd_rx_clk;
    tck = ~tck;
  end

  // CHAIN PORTS
  wire [CHAINS-1:0] scan_out = {rd_txd[3:0], sw_txd[3:0]};
  logic [CHAINS-1:0] scan_in = '0;

  assign sw_rxd = {4'h0, scan_in[3:0]};
  assign rd_rxd = {4'h0, scan_in[7:4]};

  task automatic fail(input string reason);
    $display("SCAN FAIL: %s", reason);
    $fatal(1);
  endtask

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  task automatic read_chain_list(input string path);
    int handle;
    string line;
    int chain;
    int position;
    string element;
    string kind;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read the chain list %s", path));
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s", chain, position, element, kind) != 4 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("unreadable chain list line: %s", line));
      end
      if (kind == "flop") begin
        length[chain]++;
      end
    end
    $fclose(handle);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) begin
        fail($sformatf("chain %0d is missing from %s", i, path));
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
  endtask

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);                  // Run-Test/Idle
    tap_step(1'b1, 1'b0);                  // Select-DR-Scan
    tap_step(1'b1, 1'b0);                  // Select-IR-Scan
    tap_step(1'b0, 1'b0);                  // Capture-IR
    tap_step(1'b0, 1'b0);                  // Shift-IR
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i]);
    end
    tap_step(1'b1, 1'b0);                  // Update-IR
    tap_step(1'b0, 1'b0);                  // Run-Test/Idle
    @(negedge tck);
  endtask

  // SHIFT AND COMPARE
  // Chain i sees pattern bit c on its input before shift edge c and must show bit c - length[i]
  // on its output before edge c, for a whole chain's worth of bits.
  bit pattern [CHAINS][MOST_SHIFTS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  int enables_raised = 0;                  // sw_tx_en and rd_tx_en are held low in test mode

  initial begin
    string chain_list;
    int seed;
    logic [31:0] state;
    int failed;

    if (!$value$plusargs("chains=%s", chain_list)) begin
      fail("no +chains=<chain list>");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chain_list(chain_list);
    if (2 * longest > MOST_SHIFTS) begin
      fail($sformatf("a chain of %0d flops is longer than the bench takes", longest));
    end

    // patterns
    // A xorshift stream for each chain keeps the patterns the same in every simulator.
    for (int i = 0; i < CHAINS; i++) begin
      state = seed * 32'h9E3779B9 + i + 1;
      for (int c = 0; c < 2 * longest; c++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][c] = state[31];
      end
      checked[i] = 0;
      mismatches[i] = 0;
      first_miss[i] = -1;
    end

    // reset and test mode
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    repeat (4) @(negedge tck);
    load_instruction(4'b0010);
    rst_n = 1'b1;
    repeat (4) @(negedge tck);
    sw_rx_dv = 1'b1;

    // shift
    for (int c = 0; c < 2 * longest; c++) begin
      @(negedge clk);
      if (sw_tx_en !== 1'b0 || rd_tx_en !== 1'b0) begin
        enables_raised++;
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (c >= length[i] && c < 2 * length[i]) begin
          checked[i]++;
          if (scan_out[i] !== pattern[i][c - length[i]]) begin
            mismatches[i]++;
            if (first_miss[i] < 0) begin
              first_miss[i] = c;
            end
          end
        end
        scan_in[i] = pattern[i][c];
      end
    end

    // verdict
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (first_miss[i] < 0) begin
        $display("chain %0d: %0d flops, %0d bits checked, no mismatch", i, length[i], checked[i]);
      end
      else begin
        $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, the first after %0d shifts", i, length[i],
                 checked[i], mismatches[i], first_miss[i]);
      end
      if (mismatches[i] != 0 || checked[i] != length[i]) begin
        failed++;
      end
    end
    if (enables_raised != 0) begin
      fail($sformatf("a transmit enable was not low in %0d of %0d shifts", enables_raised, 2 * longest));
    end
    if (failed != 0) begin
      fail($sformatf("%0d of %0d chains", failed, CHAINS));
    end
    $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, 2 * longest);
    $finish(0);
  end

endmodule

// The bond pads carry no function.
module bondpad_70x70 (
  inout wire pad
);
endmodule
