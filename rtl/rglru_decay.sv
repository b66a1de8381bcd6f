// Decay a = 2^-q and scale s = sqrt(1 - a^2) from the gate and the log decay, five cycles.
module rglru_decay (
  input  logic               clk,
  input  logic        [16:0] rho,            // r log2(e), U1.16
  input  logic        [15:0] l,              // log decay, BF16
  output logic        [31:0] a,              // FP32
  output logic        [16:0] s_significand,  // U1.16
  output logic signed [9:0]  s_exponent,     // s = significand * 2^(exponent - 16)
  output logic               s_zero
);
  import rglru_tables_pkg::*;

  localparam int Q_WIDTH = 7 + Q_FRACTION;

  // PRODUCT q = rho L 8, exact
  logic [24:0] product;
  logic decay_zero;
  logic decay_infinite;

  assign product = 25'(rho) * 25'({1'b1, l[6:0]});
  assign decay_zero = !l[15] || l[14:7] == 8'h00;
  assign decay_infinite = l[14:7] == 8'hFF;

  // STAGE 1 REGISTERS
  logic [24:0] product_1;
  logic [7:0] exponent_1;
  logic decay_zero_1;
  logic decay_infinite_1;

  always_ff @(posedge clk) begin
    product_1 <= product;
    exponent_1 <= l[14:7];
    decay_zero_1 <= decay_zero;
    decay_infinite_1 <= decay_infinite;
  end

  // FIXED-POINT AND NORMALIZED q
  logic product_zero_1;
  logic [4:0] top_1;
  logic signed [8:0] shift_1;
  logic saturated_1;
  logic [Q_WIDTH-1:0] q_fixed_1;
  logic [23:0] normal_1;
  logic signed [9:0] q_exponent_1;

  assign product_zero_1 = product_1 == '0;
  assign shift_1 = 9'(exponent_1) - 9'sd125;
  assign q_exponent_1 = 10'(top_1) + 10'(exponent_1) - 10'sd147;

  always_comb begin
    top_1 = '0;
    for (int k = 0; k < 25; k++) begin
      if (product_1[k]) begin
        top_1 = 5'(k);
      end
    end
  end

  // Saturation comes from the top bit of the product, so the shifter keeps only Q_WIDTH bits.
  assign saturated_1 = shift_1 >= 0 && 10'(top_1) + 10'(shift_1) >= 10'(Q_WIDTH);

  always_comb begin
    if (shift_1 >= 0) begin
      q_fixed_1 = Q_WIDTH'({5'd0, product_1} << shift_1[4:0]);
    end else begin
      q_fixed_1 = Q_WIDTH'(product_1 >> 8'(-shift_1));
    end
  end

  assign normal_1 = 24'(product_1 << (5'd24 - top_1));

  // STAGE 2 REGISTERS
  logic [Q_FRACTION-1:0] fraction_2;
  logic [Q_FRACTION-1:0] fraction_2_n;  // complement, keeps an inverter off the exp table path
  logic [6:0] whole_2;
  logic [15:0] normal_2;
  logic signed [9:0] q_exponent_2;
  logic unity_2;     // a = 1, s = 0
  logic zero_2;      // a = 0
  logic s_one_2;

  always_ff @(posedge clk) begin
    fraction_2_n <= ~q_fixed_1[Q_FRACTION-1:0];
    whole_2 <= q_fixed_1[Q_WIDTH-1:Q_FRACTION];
    normal_2 <= normal_1[23:8];
    q_exponent_2 <= q_exponent_1;
    unity_2 <= decay_zero_1 || (!decay_infinite_1 && product_zero_1);
    zero_2 <= !decay_zero_1 && (decay_infinite_1 || saturated_1);
    s_one_2 <= !decay_zero_1 && (decay_infinite_1 || saturated_1
                                 || int'(q_fixed_1[Q_WIDTH-1:Q_FRACTION]) >= Q_LIMIT);
  end

  // TABLE INDEXES
  logic [EXP_INDEX-1:0] exp_segment_2;
  logic [EXP_DW-1:0] exp_offset_2;
  logic [SQRT_INDEX:0] sqrt_segment_2;
  logic [SQRT_DW-1:0] sqrt_offset_2;
  logic [4:0] k_index_2;
  logic [2:0] k_split_2;
  logic [7:0] k_segment_2;
  logic [K_DW-1:0] k_offset_2;

  assign fraction_2 = ~fraction_2_n;
  assign exp_segment_2 = fraction_2[Q_FRACTION-1 -: EXP_INDEX];
  assign exp_offset_2 = fraction_2[EXP_DW-1:0];
  assign sqrt_segment_2 = {q_exponent_2[0], normal_2[15 -: SQRT_INDEX]};
  assign sqrt_offset_2 = normal_2[15-SQRT_INDEX -: SQRT_DW];
  // Exponents outside the table read entry 0, whose value is then replaced or unused.
  assign k_index_2 = q_exponent_2 >= 10'(K_EXP_LOW) && q_exponent_2 <= 10'(K_EXP_HIGH)
                   ? 5'(q_exponent_2 - 10'(K_EXP_LOW)) : 5'd0;

  always_comb begin
    k_split_2 = K_SPLIT[k_index_2];
    k_segment_2 = K_BASE[k_index_2] + 8'(normal_2 >> (5'd16 - 5'(k_split_2)));
    k_offset_2 = K_DW'(normal_2 >> (5'd16 - 5'(K_DW) - 5'(k_split_2)));
  end

  // LINEAR TERMS
  logic signed [EXP_DW2:0] exp_high_2;
  logic signed [SQRT_DW2:0] sqrt_high_2;
  logic signed [K_DW2:0] k_high_2;
  logic signed [EXP_C2_WIDTH+EXP_DW2:0] exp_curve_2;
  logic signed [SQRT_C2_WIDTH+SQRT_DW2:0] sqrt_curve_2;
  logic signed [K_C2_WIDTH+K_DW2:0] k_curve_2;
  logic signed [EXP_C1_WIDTH:0] exp_slope_2;
  logic signed [SQRT_C1_WIDTH:0] sqrt_slope_2;
  logic signed [K_C1_WIDTH:0] k_slope_2;

  assign exp_high_2 = {1'b0, exp_offset_2[EXP_DW-1 -: EXP_DW2]};
  assign sqrt_high_2 = {1'b0, sqrt_offset_2[SQRT_DW-1 -: SQRT_DW2]};
  assign k_high_2 = {1'b0, k_offset_2[K_DW-1 -: K_DW2]};
  assign exp_curve_2 = EXP_C2[exp_segment_2] * exp_high_2;
  assign sqrt_curve_2 = SQRT_C2[sqrt_segment_2] * sqrt_high_2;
  assign k_curve_2 = K_C2[k_segment_2[5:0]] * k_high_2;
  assign exp_slope_2 = (EXP_C1_WIDTH+1)'(EXP_C1[exp_segment_2]) + (EXP_C1_WIDTH+1)'(exp_curve_2 >>> EXP_DW2);
  assign sqrt_slope_2 = (SQRT_C1_WIDTH+1)'(SQRT_C1[sqrt_segment_2]) + (SQRT_C1_WIDTH+1)'(sqrt_curve_2 >>> SQRT_DW2);
  assign k_slope_2 = (K_C1_WIDTH+1)'(K_C1[k_segment_2[5:0]]) + (K_C1_WIDTH+1)'(k_curve_2 >>> K_DW2);

  // STAGE 3 REGISTERS
  logic signed [EXP_C1_WIDTH:0] exp_slope_3;
  logic signed [SQRT_C1_WIDTH:0] sqrt_slope_3;
  logic signed [K_C1_WIDTH:0] k_slope_3;
  logic [EXP_INDEX-1:0] exp_segment_3;
  logic [SQRT_INDEX:0] sqrt_segment_3;
  logic [7:0] k_segment_3;
  logic [EXP_DW-1:0] exp_offset_3;
  logic [SQRT_DW-1:0] sqrt_offset_3;
  logic [K_DW-1:0] k_offset_3;
  logic [6:0] whole_3_n;  // complement
  logic signed [9:0] q_exponent_3;
  logic root_one_3;  // q >= 1, K holds s itself
  logic k_zero_3;    // q below the K table
  logic unity_3;
  logic zero_3;
  logic s_one_3;

  always_ff @(posedge clk) begin
    exp_slope_3 <= exp_slope_2;
    sqrt_slope_3 <= sqrt_slope_2;
    k_slope_3 <= k_slope_2;
    exp_segment_3 <= exp_segment_2;
    sqrt_segment_3 <= sqrt_segment_2;
    k_segment_3 <= k_segment_2;
    exp_offset_3 <= exp_offset_2;
    sqrt_offset_3 <= sqrt_offset_2;
    k_offset_3 <= k_offset_2;
    whole_3_n <= ~whole_2;
    q_exponent_3 <= q_exponent_2;
    root_one_3 <= q_exponent_2 >= 0;
    k_zero_3 <= q_exponent_2 < 10'(K_EXP_LOW);
    unity_3 <= unity_2;
    zero_3 <= !unity_2 && zero_2;
    s_one_3 <= !unity_2 && s_one_2;
  end

  // SUMS
  logic signed [EXP_C0_WIDTH-1:0] exp_c0_3;
  logic signed [SQRT_C0_WIDTH-1:0] sqrt_c0_3;
  logic signed [K_C0_WIDTH-1:0] k_c0_3;
  logic signed [EXP_DW:0] exp_d_3;
  logic signed [SQRT_DW:0] sqrt_d_3;
  logic signed [K_DW:0] k_d_3;
  logic signed [EXP_C1_WIDTH+EXP_DW+1:0] exp_step_3;
  logic signed [SQRT_C1_WIDTH+SQRT_DW+1:0] sqrt_step_3;
  logic signed [K_C1_WIDTH+K_DW+1:0] k_step_3;
  logic signed [EXP_C0_WIDTH:0] w_3;
  logic signed [SQRT_C0_WIDTH:0] root_3;
  logic signed [K_C0_WIDTH:0] k_3;

  assign exp_c0_3 = EXP_C0[exp_segment_3];
  assign sqrt_c0_3 = SQRT_C0[sqrt_segment_3];
  assign k_c0_3 = K_C0[k_segment_3[5:0]];
  assign exp_d_3 = {1'b0, exp_offset_3};
  assign sqrt_d_3 = {1'b0, sqrt_offset_3};
  assign k_d_3 = {1'b0, k_offset_3};
  assign exp_step_3 = exp_slope_3 * exp_d_3;
  assign sqrt_step_3 = sqrt_slope_3 * sqrt_d_3;
  assign k_step_3 = k_slope_3 * k_d_3;
  assign w_3 = (EXP_C0_WIDTH+1)'(exp_c0_3) + (EXP_C0_WIDTH+1)'(exp_step_3 >>> (EXP_DW + EXP_GUARD));
  assign root_3 = (SQRT_C0_WIDTH+1)'(sqrt_c0_3) + (SQRT_C0_WIDTH+1)'(sqrt_step_3 >>> (SQRT_DW + SQRT_GUARD));
  assign k_3 = (K_C0_WIDTH+1)'(k_c0_3) + (K_C0_WIDTH+1)'(k_step_3 >>> (K_DW + K_GUARD));

  // STAGE 4 REGISTERS
  localparam logic signed [EXP_C0_WIDTH:0] W_HIGH = (EXP_C0_WIDTH+1)'(1) <<< 24;
  localparam logic signed [EXP_C0_WIDTH:0] W_LOW = (EXP_C0_WIDTH+1)'(1) <<< 23;

  logic [24:0] w_4;     // U2.23
  logic [16:0] root_4;  // U1.16
  logic [16:0] k_4;     // U1.16
  logic [6:0] whole_4;
  logic signed [9:0] s_base_4;
  logic unity_4;
  logic zero_4;
  logic s_one_4;

  always_ff @(posedge clk) begin
    if (w_3 > W_HIGH) begin
      w_4 <= 25'(W_HIGH);
    end else if (w_3 < W_LOW) begin
      w_4 <= 25'(W_LOW);
    end else begin
      w_4 <= 25'(w_3);
    end
    root_4 <= root_one_3 ? 17'd1 << 16 : 17'(root_3);
    k_4 <= k_zero_3 ? K_ZERO : 17'(k_3);
    whole_4 <= ~whole_3_n;
    s_base_4 <= root_one_3 ? 10'sd0 : q_exponent_3 >>> 1;
    unity_4 <= unity_3;
    zero_4 <= zero_3;
    s_one_4 <= s_one_3;
  end

  // PACK a, MULTIPLY sqrt(q) BY K
  logic signed [8:0] biased_4;
  logic [31:0] a_4;
  logic [33:0] scaled_4;
  logic [1:0] msb_4;  // top bit at bit 31 + msb_4
  logic [16:0] s_significand_4;
  logic signed [9:0] s_exponent_4;

  assign biased_4 = w_4[24] ? 9'sd127 - 9'(whole_4) : 9'sd126 - 9'(whole_4);
  assign scaled_4 = 34'(root_4) * 34'(k_4);

  always_comb begin
    a_4 = {1'b0, biased_4[7:0], w_4[22:0]};
    if (biased_4 <= 0 || zero_4) begin
      a_4 = 32'h0;
    end
    if (unity_4) begin
      a_4 = 32'h3F80_0000;
    end
  end

  always_comb begin
    if (scaled_4[33]) begin
      msb_4 = 2'd2;
    end else if (scaled_4[32]) begin
      msb_4 = 2'd1;
    end else begin
      msb_4 = 2'd0;
    end
  end

  assign s_significand_4 = 17'(scaled_4 >> (6'd15 + 6'(msb_4)));
  assign s_exponent_4 = s_base_4 + 10'(msb_4) - 10'sd1;

  // STAGE 5 REGISTERS
  always_ff @(posedge clk) begin
    a <= a_4;
    s_zero <= unity_4;
    if (s_one_4 || s_exponent_4 >= 0) begin
      s_significand <= 17'd1 << 16;
      s_exponent <= '0;
    end else begin
      s_significand <= s_significand_4;
      s_exponent <= s_exponent_4;
    end
  end

endmodule
