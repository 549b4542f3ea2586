// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CORE_CYCLES = 1;
  parameter int AXI_CYCLES = 1;
  parameter real CORE_PERIOD = 40.0;
  parameter real AXI_PERIOD = 56.0;
  parameter real AXI_START = 7.0;
  parameter int PROGRESS = 500;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [6:0] core_scan_in = '0;
  logic axi_scan_in = 1'b0;
  wire [7:0] scan_in = {axi_scan_in, core_scan_in};
  wire [7:0] scan_out;

  logic [6:0] core_pattern [CORE_CYCLES];
  logic [6:0] core_seen [CORE_CYCLES];
  logic axi_pattern [AXI_CYCLES];
  logic axi_seen [AXI_CYCLES];
  string core_pattern_file;
  string axi_pattern_file;
  string core_seen_file;
  string axi_seen_file;

  // Hold the block in shift
  // Both resets stay released, since test_mode passes the raw reset ports to the flops.
  mcs dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
`include "scan_ties.svh"
    .scan_out(scan_out)
  );

  initial begin
    // Read the patterns
    if (!$value$plusargs("core_pattern=%s", core_pattern_file) ||
        !$value$plusargs("axi_pattern=%s", axi_pattern_file) ||
        !$value$plusargs("core_seen=%s", core_seen_file) ||
        !$value$plusargs("axi_seen=%s", axi_seen_file)) begin
      $display("scan_shift_tb: missing file plusargs");
      $fatal(1);
    end
    $readmemb(core_pattern_file, core_pattern);
    $readmemb(axi_pattern_file, axi_pattern);
    $display("scan_shift_tb: shifting %0d clk cycles and %0d axi_clk cycles", CORE_CYCLES, AXI_CYCLES);

    fork
      // Shift the clk chains
      // Data changes with the clock low and scan_out is sampled just before the rising edge.
      begin
        for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
          core_scan_in = core_pattern[cycle];
          #(CORE_PERIOD / 2.0 - 1.0);
          core_seen[cycle] = scan_out[6:0];
          #1.0 clk = 1'b1;
          #(CORE_PERIOD / 2.0) clk = 1'b0;
          if ((cycle + 1) % PROGRESS == 0)
            $display("scan_shift_tb: clk cycle %0d of %0d", cycle + 1, CORE_CYCLES);
        end
      end

      // Shift the axi_clk chain
      begin
        #(AXI_START);
        for (int cycle = 0; cycle < AXI_CYCLES; cycle++) begin
          axi_scan_in = axi_pattern[cycle];
          #(AXI_PERIOD / 2.0 - 1.0);
          axi_seen[cycle] = scan_out[7];
          #1.0 axi_clk = 1'b1;
          #(AXI_PERIOD / 2.0) axi_clk = 1'b0;
          if ((cycle + 1) % PROGRESS == 0)
            $display("scan_shift_tb: axi_clk cycle %0d of %0d", cycle + 1, AXI_CYCLES);
        end
      end
    join

    // Write what came out
    $writememb(core_seen_file, core_seen);
    $writememb(axi_seen_file, axi_seen);
    $display("scan_shift_tb: done at %0.0f ns", $realtime);
    $finish;
  end
endmodule
