// Three-stage reset synchronizer built from plain flops, with a test bypass.
module rglru_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic [2:0] stage;

  // Assertion is synchronized as well as release, because the scan flops have
  // no asynchronous reset. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_pin_n};
  end

  // BYPASS
  // The pin's term is kept as a net of its own, so that synthesis cannot fold
  // the pin into a consensus term beside the stages. With test_mode at 0 the
  // pin then reaches only the first stage, also in the netlist's structure.
  (* keep *) logic pin_term;
  assign pin_term = test_mode & rst_pin_n;
  assign rst_early_n = pin_term | (!test_mode & stage[1]);
  assign rst_n = pin_term | (!test_mode & stage[2]);

endmodule
