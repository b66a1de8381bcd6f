// Resets rglru_top from an unknown state and checks that no control output or macro control pin is unknown.
`timescale 1ns / 1ps

module reset_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 0.37;  // hclk is asynchronous to clk
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int CORE_SETTLE = 8;  // synchronizer, partition reset register and output registers
  localparam int FABRIC_SETTLE = 6;
  localparam int TAP_SETTLE = 2;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [1:0]   op_seq = '0;
  logic [7:0]   op_chan = '0;
  logic         op_first = 1'b0;
  logic         op_last = 1'b0;
  logic         op_clear = 1'b0;
  logic [127:0] op_x = '0;
  logic [127:0] op_gr = '0;
  logic [127:0] op_gi = '0;
  logic         kv_valid = 1'b0;
  logic         kv_ready;
  logic [1:0]   kv_cmd = '0;
  logic [255:0] kv_data = '0;
  logic         res_valid;
  logic [1:0]   res_seq;
  logic [7:0]   res_chan;
  logic [127:0] res_y;
  logic         win_valid;
  logic         win_first;
  logic         win_last;
  logic [255:0] win_data;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic         hready = 1'b1;
  logic [31:0]  hwdata = '0;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  rglru_top dut (.*);

  // CLOCKS
  real clk_period;  // ns, from +clk_period_ns

  // The first half of the period is rounded down to the picosecond and the second takes the
  // rest, so that a period such as 1.111 ns is kept exactly.
  initial begin
    real half;
    if (!$value$plusargs("clk_period_ns=%f", clk_period))
      clk_period = 1.25;
    half = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(half) clk = !clk;
      #(clk_period - half) clk = !clk;
    end
  end
  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end
  always #(TCK_PERIOD / 2) tck = !tck;

  // UNKNOWN VALUE LOG
  // The first sighting of each signal is reported, and every sighting is counted.
  int    unknown_count [string];
  int    macros_checked;
  bit    core_armed;
  bit    fabric_armed;
  bit    tap_armed;

  function automatic void note(string name, logic value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $error("%s is %b at %0t", name, value, $time);
    end
    unknown_count[name]++;
  endfunction

  // Outputs are sampled mid-cycle, away from the edges that change them.
  always @(negedge clk) begin
    if (core_armed) begin
      note("op_ready", op_ready);
      note("kv_ready", kv_ready);
      note("res_valid", res_valid);
      note("win_valid", win_valid);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      note("hreadyout", hreadyout);
      note("hresp", hresp);
    end
  end

  // tdo changes on the falling edge, so it is sampled on the rising one.
  always @(posedge tck) begin
    if (tap_armed) begin
      note("tdo", tdo);
    end
  end

  // SEQUENCE
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic fabric_reset();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  initial begin
    // Both resets together from power-up, trst_n low with tck running
    fork
      core_reset();
      fabric_reset();
      begin
        repeat (2) @(posedge tck);
        trst_n <= 1'b1;
      end
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        core_armed = 1'b1;
      end
      begin
        repeat (FABRIC_SETTLE) @(posedge hclk);
        fabric_armed = 1'b1;
      end
      begin
        repeat (TAP_SETTLE) @(posedge tck);
        tap_armed = 1'b1;
      end
    join
    repeat (400) @(posedge clk);

    // Each reset alone, while the other domains run
    core_reset();
    repeat (200) @(posedge clk);
    fabric_reset();
    repeat (200) @(posedge hclk);
    @(negedge tck) trst_n = 1'b0;
    @(negedge tck) trst_n = 1'b1;
    repeat (4) @(posedge tck);

    $display("%0d macros had ce_in and we_in checked in every clk cycle", macros_checked);
    foreach (unknown_count[name]) begin
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    end
    if (unknown_count.num() == 0 && macros_checked == 20) begin
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL");
    end
    $finish;
  end

endmodule

// MACRO CONTROL PINS
module reset_macro_check (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial begin
    reset_tb.macros_checked++;
  end

  always @(negedge clk) begin
    if (reset_tb.core_armed) begin
      reset_tb.note($sformatf("%m.ce_in"), ce_in);
      reset_tb.note($sformatf("%m.we_in"), we_in);
    end
  end

endmodule

bind fakeram_256x128 reset_macro_check u_reset_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 reset_macro_check u_reset_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x256 reset_macro_check u_reset_check (.clk(clk), .ce_in(ce_in), .we_in(we_in));
