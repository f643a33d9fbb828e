// Four-state reset check: no control output of the chip is unknown once reset has acted.
`timescale 1ns/1ps
module casarca_xcheck_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       sw_rx_clk = 1'b0;
  logic [7:0] sw_rxd = 8'h00;
  logic       sw_rx_dv = 1'b0;
  logic       rd_rx_clk = 1'b0;
  logic [7:0] rd_rxd = 8'h00;
  logic       rd_rx_dv = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       tck = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       trst_n = 1'b0;
  wire        sw_tx_clk;
  wire  [7:0] sw_txd;
  wire        sw_tx_en;
  wire        rd_tx_clk;
  wire  [7:0] rd_txd;
  wire        rd_tx_en;
  wire        spi_miso;
  wire        tdo;
  int         errors = 0;

  casarca dut (.*);

  // CLOCKS
  always #3.75 clk = ~clk;
  always #5.0 sw_rx_clk = ~sw_rx_clk;
  always #5.0 rd_rx_clk = ~rd_rx_clk;
  always #20.0 tck = ~tck;

  // CONTROL OUTPUTS
  task automatic check_known(string when);
    if ($isunknown(sw_tx_en) || $isunknown(rd_tx_en)) begin
      $display("XCHECK FAIL %s: tx_en sw=%b rd=%b", when, sw_tx_en, rd_tx_en);
      errors++;
    end
    if ($isunknown(sw_txd) || $isunknown(rd_txd)) begin
      $display("XCHECK FAIL %s: txd sw=%b rd=%b", when, sw_txd, rd_txd);
      errors++;
    end
    if (spi_miso === 1'bx || tdo === 1'bx) begin
      $display("XCHECK FAIL %s: spi_miso=%b tdo=%b", when, spi_miso, tdo);
      errors++;
    end
    if ($isunknown(sw_tx_clk) || $isunknown(rd_tx_clk)) begin
      $display("XCHECK FAIL %s: forwarded clocks sw=%b rd=%b", when, sw_tx_clk, rd_tx_clk);
      errors++;
    end
  endtask

  // SEQUENCE
  // The reset is held across several edges of every clock, then released, and
  // the outputs are sampled on each later edge of the core clock for a while.
  initial begin
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #100;
    check_known("after reset");
    repeat (400) begin
      @(posedge clk);
      #1;
      check_known($sformatf("at %0t", $time));
    end
    spi_cs_n = 1'b0;
    repeat (20) @(posedge clk);
    #1;
    check_known("spi selected");
    if (errors == 0) begin
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

// The placed netlist holds the bond pads, which have no logic.
module bondpad_70x70 (
  inout wire pad
);
endmodule
