// Delay line of plain registers whose stages alternate in polarity.
module rglru_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit LAST_INVERTED = 1'b1  // last stage holds the complement
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The kit's flip-flops have only an inverted output, so a register that copies another
  // needs an inverter unless one of the two holds the complement. Neighbouring stages
  // therefore hold opposite polarities. With the last stage inverted, its flip-flop's
  // output is q itself.
  localparam bit FIRST_INVERTED = LAST_INVERTED ^ ((STAGES - 1) % 2 == 1);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      stage[0] <= FIRST_INVERTED ? ~d : d;
      for (int k = 1; k < STAGES; k++) begin
        stage[k] <= ~stage[k-1];
      end
    end

    assign q = LAST_INVERTED ? ~stage[STAGES-1] : stage[STAGES-1];
  end

endmodule
