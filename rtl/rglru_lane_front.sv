// Gates, decay and scaled input of one lane, FRONT_LATENCY cycles from inputs to a and u.
module rglru_lane_front (
  input  logic        clk,
  input  logic [15:0] x,
  input  logic [15:0] gr,
  input  logic [15:0] gi,
  input  logic [15:0] l,
  input  logic        clear,
  output logic [31:0] a,
  output logic [31:0] u
);
  // Edges after which each group of values is valid, counting the input registers as 1.
  localparam int GATE_LATENCY = 2;
  localparam int DECAY_LATENCY = 5;
  localparam int SCALE_LATENCY = 3;
  localparam int DECAY_START = rglru_pkg::FRONT_LATENCY - SCALE_LATENCY + 1 - DECAY_LATENCY;
  localparam int GR_START = DECAY_START - GATE_LATENCY;
  localparam int SCALE_START = DECAY_START + DECAY_LATENCY - 1;
  localparam int GI_START = SCALE_START - GATE_LATENCY;

  // INPUT REGISTERS
  // The partition drives the inputs from true-polarity registers, so each input register
  // holds the complement and the delay lines after it start true.
  logic [15:0] x_input;
  logic [15:0] gr_input;
  logic [15:0] gi_input;
  logic [15:0] l_input;

  rglru_delay #(.WIDTH(16), .STAGES(1)) x_0 (.clk(clk), .d(x), .q(x_input));
  rglru_delay #(.WIDTH(16), .STAGES(1)) gr_0 (.clk(clk), .d(gr), .q(gr_input));
  rglru_delay #(.WIDTH(16), .STAGES(1)) gi_0 (.clk(clk), .d(gi), .q(gi_input));
  rglru_delay #(.WIDTH(16), .STAGES(1)) l_0 (.clk(clk), .d(l), .q(l_input));

  // NaN in any input
  logic nan_0;

  assign nan_0 = (x_input[14:7] == 8'hFF && x_input[6:0] != '0)
               || (gr_input[14:7] == 8'hFF && gr_input[6:0] != '0)
               || (gi_input[14:7] == 8'hFF && gi_input[6:0] != '0)
               || (l_input[14:7] == 8'hFF && l_input[6:0] != '0);

  // OPERAND DELAYS
  // The decay chain is shorter than the front latency, so the spare cycles are spent on the
  // raw BF16 operands, where the data is narrowest.
  logic [15:0] gr_start;
  logic [15:0] l_start;
  logic [15:0] gi_start;
  logic [15:0] x_start;
  logic clear_flag;  // at SCALE_START + 1
  logic nan_flag;

  rglru_delay #(.WIDTH(16), .STAGES(GR_START - 1), .LAST_INVERTED(1'b0)) gr_delay (
    .clk (clk), .d (gr_input), .q (gr_start));
  rglru_delay #(.WIDTH(16), .STAGES(DECAY_START - 1), .LAST_INVERTED(1'b0)) l_delay (
    .clk (clk), .d (l_input), .q (l_start));
  rglru_delay #(.WIDTH(16), .STAGES(GI_START - 1), .LAST_INVERTED(1'b0)) gi_delay (
    .clk (clk), .d (gi_input), .q (gi_start));
  rglru_delay #(.WIDTH(16), .STAGES(SCALE_START - 1)) x_delay (
    .clk (clk), .d (x_input), .q (x_start));
  rglru_delay #(.WIDTH(1), .STAGES(SCALE_START + 1)) clear_delay (
    .clk (clk), .d (clear), .q (clear_flag));
  rglru_delay #(.WIDTH(1), .STAGES(SCALE_START)) nan_delay (
    .clk (clk), .d (nan_0), .q (nan_flag));

  // GATES
  logic [16:0] rho;
  logic [16:0] gate;

  rglru_sigmoid #(.RECURRENCE(1'b1)) u_sigmoid_r (
    .clk (clk),
    .g   (gr_start),
    .y   (rho)
  );

  rglru_sigmoid #(.RECURRENCE(1'b0)) u_sigmoid_i (
    .clk (clk),
    .g   (gi_start),
    .y   (gate)
  );

  // DECAY
  logic [31:0] decay_a;
  logic [16:0] s_significand;
  logic signed [9:0] s_exponent;
  logic s_zero;

  rglru_decay u_decay (
    .clk           (clk),
    .rho           (rho),
    .l             (l_start),
    .a             (decay_a),
    .s_significand (s_significand),
    .s_exponent    (s_exponent),
    .s_zero        (s_zero)
  );

  // SCALED INPUT
  rglru_scale u_scale (
    .clk           (clk),
    .gate          (gate),
    .x             (x_start),
    .s_significand (s_significand),
    .s_exponent    (s_exponent),
    .s_zero        (s_zero),
    .clear         (clear_flag),
    .nan           (nan_flag),
    .u             (u)
  );

  // DECAY OUTPUT
  // The NaN and clear select sits before the wait register, so that a copies it plainly.
  logic [31:0] a_wait_n;  // complement

  always_ff @(posedge clk) begin
    if (nan_flag) begin
      a_wait_n <= ~32'h7FC0_0000;
    end else if (clear_flag) begin
      a_wait_n <= ~32'h0;
    end else begin
      a_wait_n <= ~decay_a;
    end
    a <= ~a_wait_n;
  end

endmodule
