// Four-stage FP32 multiply-add ring, h = a*h + u, one slot per channel position.
module rglru_state_loop (
  input  logic        clk,
  input  logic        valid,                // beat enters stage 1 this cycle
  input  logic [31:0] a,
  input  logic [31:0] u,
  input  logic        next_clear,           // the slot entering next cycle starts from +0
  input  logic        next_load,            // the slot entering next cycle starts from next_word
  input  logic [31:0] next_word,
  output logic [31:0] result                // rounded result of the slot in stage 4
);

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // STAGE 1 OUTPUTS
  logic [31:0] mul_a;
  logic [31:0] mul_u;
  logic [31:0] state;
  logic [47:0] mul_sum;
  logic [47:0] mul_carry;
  logic [23:0] mul_addend;
  logic [6:0]  mul_shift;
  logic [10:0] mul_exponent;
  logic        mul_product_sign;
  logic        mul_addend_sign;
  logic        mul_zero_sign;
  logic        mul_nan;
  logic        mul_inf;
  logic        mul_inf_sign;

  // STAGE 1 TO 2 REGISTER
  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [23:0] s1_addend;
  logic [6:0]  s1_shift;
  logic [10:0] s1_exponent;
  logic        s1_product_sign;
  logic        s1_addend_sign;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  // STAGE 2 TO 3 REGISTER
  logic [47:0] align_product;
  logic [74:0] align_aligned;
  logic [47:0] s2_product;
  logic [74:0] s2_aligned;
  logic [10:0] s2_exponent_n;              // pass-through fields held as complements
  logic        s2_product_sign;
  logic        s2_addend_sign;
  logic        s2_zero_sign_n;
  logic        s2_nan_n;
  logic        s2_inf_n;
  logic        s2_inf_sign_n;

  // STAGE 3 TO 4 REGISTER
  logic [74:0] add_magnitude;
  logic [6:0]  add_leading_zeros;
  logic        add_magnitude_zero;
  logic        add_sign;
  logic [74:0] s3_magnitude_n;            // complement
  logic [6:0]  s3_leading_zeros;
  logic        s3_magnitude_zero;
  logic        s3_sign;
  logic [10:0] s3_exponent;
  logic        s3_zero_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  // STAGE 1: PARTIAL PRODUCTS AND EXPONENT COMPARE
  // An empty slot computes 1.0 * h + (-0), which returns every state unchanged.
  assign mul_a = valid ? a : ONE;
  assign mul_u = valid ? u : NEGATIVE_ZERO;

  rglru_fma_mul u_mul (
    .a             (mul_a),
    .h             (state),
    .u             (mul_u),
    .product_sum   (mul_sum),
    .product_carry (mul_carry),
    .addend        (mul_addend),
    .shift         (mul_shift),
    .exponent      (mul_exponent),
    .product_sign  (mul_product_sign),
    .addend_sign   (mul_addend_sign),
    .zero_sign     (mul_zero_sign),
    .nan           (mul_nan),
    .inf           (mul_inf),
    .inf_sign      (mul_inf_sign)
  );

  always_ff @(posedge clk) begin
    s1_sum <= mul_sum;
    s1_carry <= mul_carry;
    s1_addend <= mul_addend;
    s1_shift <= mul_shift;
    s1_exponent <= mul_exponent;
    s1_product_sign <= mul_product_sign;
    s1_addend_sign <= mul_addend_sign;
    s1_zero_sign <= mul_zero_sign;
    s1_nan <= mul_nan;
    s1_inf <= mul_inf;
    s1_inf_sign <= mul_inf_sign;
  end

  // STAGE 2: PRODUCT CARRY-PROPAGATE AND ALIGNMENT
  rglru_fma_align u_align (
    .product_sum   (s1_sum),
    .product_carry (s1_carry),
    .addend        (s1_addend),
    .shift         (s1_shift),
    .product       (align_product),
    .aligned       (align_aligned)
  );

  always_ff @(posedge clk) begin
    s2_product <= align_product;
    s2_aligned <= align_aligned;
    s2_exponent_n <= ~s1_exponent;
    s2_product_sign <= s1_product_sign;
    s2_addend_sign <= s1_addend_sign;
    s2_zero_sign_n <= ~s1_zero_sign;
    s2_nan_n <= ~s1_nan;
    s2_inf_n <= ~s1_inf;
    s2_inf_sign_n <= ~s1_inf_sign;
  end

  // STAGE 3: ADDITION AND LEADING ZEROS
  rglru_fma_add u_add (
    .product        (s2_product),
    .aligned        (s2_aligned),
    .product_sign   (s2_product_sign),
    .addend_sign    (s2_addend_sign),
    .magnitude      (add_magnitude),
    .leading_zeros  (add_leading_zeros),
    .magnitude_zero (add_magnitude_zero),
    .sign           (add_sign)
  );

  always_ff @(posedge clk) begin
    s3_magnitude_n <= ~add_magnitude;
    s3_leading_zeros <= add_leading_zeros;
    s3_magnitude_zero <= add_magnitude_zero;
    s3_sign <= add_sign;
    s3_exponent <= ~s2_exponent_n;
    s3_zero_sign <= ~s2_zero_sign_n;
    s3_nan <= ~s2_nan_n;
    s3_inf <= ~s2_inf_n;
    s3_inf_sign <= ~s2_inf_sign_n;
  end

  // STAGE 4: NORMALIZE, ROUND AND RETURN TO STAGE 1
  rglru_fma_round u_round (
    .magnitude      (~s3_magnitude_n),
    .leading_zeros  (s3_leading_zeros),
    .magnitude_zero (s3_magnitude_zero),
    .sign           (s3_sign),
    .exponent       (s3_exponent),
    .zero_sign      (s3_zero_sign),
    .nan            (s3_nan),
    .inf            (s3_inf),
    .inf_sign       (s3_inf_sign),
    .result         (result)
  );

  // The load and clear choice sits after rounding, off the multiplier's input.
  always_ff @(posedge clk) begin
    if (next_clear) begin
      state <= 32'd0;
    end else if (next_load) begin
      state <= next_word;
    end else begin
      state <= result;
    end
  end

endmodule
