// Fault selection of the macro models under RTL and flattened instance names.
module tb_macro_fault;

  logic clk;
  logic [7:0] addr;
  logic [255:0] data;
  logic [127:0] state_word;
  logic [31:0] decay_word;
  logic [255:0] ring_word;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // MACROS
  // One under its RTL path, two under the names that flattening writes
  fakeram_256x128 g_lane_rtl (
    .rd_out(state_word), .addr_in(addr), .we_in(1'b0), .wd_in(data[127:0]), .clk(clk), .ce_in(1'b1)
  );

  fakeram7_256x32 \u_u_decay.u_mem  (
    .rd_out(decay_word), .addr_in(addr), .we_in(1'b0), .wd_in(data[31:0]), .clk(clk), .ce_in(1'b1)
  );

  fakeram7_256x256 \u_g_pair[1].u_pair.g_macro[1].u_ram.u_mem  (
    .rd_out(ring_word), .addr_in(addr), .we_in(1'b0), .wd_in(data), .clk(clk), .ce_in(1'b1)
  );

  initial begin
    addr = 8'd0;
    data = '0;
    repeat (4)
      @(posedge clk);
    $display("PASS tb_macro_fault");
    $finish;
  end

endmodule
