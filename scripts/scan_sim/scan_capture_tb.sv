// Loads every chain, captures once with scan_en low and checks the unload against each flop's D.
`timescale 1ns / 1ps

module scan_capture_tb;

  `include "chains.svh"
  `include "scan_dut.svh"

  localparam real PERIOD = 10.0;  // 100 MHz shift and capture
  localparam int REPORT_LIMIT = 20;

  logic [CHAINS-1:0] load [LONGEST];
  logic              captured [FLOPS];
  logic              shifted [FLOPS];
  bit                in_partition [FLOPS];
  bit                unload_inverts [FLOPS];
  int                compared [CHAINS];
  int                errors;
  int                unknown;
  int                telling_part;
  int                telling_top;
  string             patterns;

  task automatic edge_pulse();
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  // SAMPLE BEFORE CAPTURE
  // A flop whose D differs from its SI shows whether it captured or shifted at the edge.
  task automatic sample_flops();
    `include "capture_sample.svh"
    for (int index = 0; index < FLOPS; index++) begin
      if ($isunknown(captured[index])) begin
        unknown++;
      end else if (captured[index] !== shifted[index] && !$isunknown(shifted[index])) begin
        if (in_partition[index]) begin
          telling_part++;
        end else begin
          telling_top++;
        end
      end
    end
  endtask

  // UNLOAD CHECK
  // After the capture edge and j shift edges, scan_out shows flop L-1-j, inverted as the
  // chain file's elements from that flop on say.
  task automatic check_out(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      int   index;
      if (shift >= CHAIN_FLOPS[chain]) begin
        continue;
      end
      index = CHAIN_START[chain] + CHAIN_FLOPS[chain] - 1 - shift;
      expected = captured[index] ^ unload_inverts[index];
      if ($isunknown(expected)) begin
        continue;
      end
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $error("scan_out[%0d] is %b at unload shift %0d, expected %b from flop %0d of the chain", chain, scan_out[chain], shift, expected, CHAIN_FLOPS[chain] - 1 - shift);
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", patterns)) begin
      $fatal(1, "no +patterns= folder given");
    end
    $readmemb({patterns, "/load.mem"}, load);

    // LOAD
    #(PERIOD / 2);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      scan_in = load[cycle];
      edge_pulse();
    end

    // CAPTURE
    scan_en = 1'b0;
    scan_in = '0;
    #(PERIOD / 2 - 1);
    sample_flops();
    #1 clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    scan_en = 1'b1;

    // UNLOAD
    for (int shift = 0; shift < LONGEST; shift++) begin
      #1;
      check_out(shift);
      #(PERIOD / 2 - 1) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %4d known bits compared", chain, CHAIN_FLOPS[chain], compared[chain]);
    end
    $display("%0d flops, %0d captured an unknown value", FLOPS, unknown);
    $display("flops whose D and SI differed at the capture edge: %0d in partitions, %0d in the top", telling_part, telling_top);
    $display("%0d unload mismatches", errors);
    if (errors == 0 && telling_part > 0) begin
      $display("SCAN CAPTURE PASS");
    end else begin
      $display("SCAN CAPTURE FAIL");
    end
    $finish;
  end

endmodule
