// One MAC column: BF16 multiply and FP32 accumulate, five stages.
module pim_mac_column (
  input  logic        clk,
  input  logic        first,          // add the product to +0
  input  logic        slot_valid,     // element index below 32
  input  logic [15:0] gradient,
  input  logic [15:0] operand,
  input  logic [31:0] accumulator,
  output logic [31:0] sum
);

  // MULTIPLY
  logic        product_sign;
  logic [7:0]  product_exponent;
  logic [15:0] product_significand;
  logic        product_infinite;
  logic        product_nan;

  pim_bf16_mul u_mul (
    .a(gradient),
    .b(operand),
    .sign(product_sign),
    .exponent(product_exponent),
    .significand(product_significand),
    .infinite(product_infinite),
    .nan(product_nan)
  );

  // ACCUMULATOR OPERAND
  // A masked slot adds +0 to +0, so it is written as +0 whatever the operands hold.
  logic       keep;
  logic [7:0] accumulator_exponent;
  logic       accumulator_special;

  assign keep = slot_valid && !first;
  assign accumulator_exponent = accumulator[30:23];
  assign accumulator_special = accumulator_exponent == 8'hff;

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_infinite;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [15:0] b_significand;
  logic        b_infinite;
  logic        b_nan;

  always_ff @(posedge clk) begin
    a_sign <= keep && accumulator[31];
    a_exponent <= keep ? accumulator_exponent : 8'd0;
    a_significand <= (keep && accumulator_exponent != 8'd0) ? {1'b1, accumulator[22:0]} : 24'd0;
    a_infinite <= keep && accumulator_special && accumulator[22:0] == 23'd0;
    a_nan <= keep && accumulator_special && accumulator[22:0] != 23'd0;
    b_sign <= slot_valid && product_sign;
    b_exponent <= slot_valid ? product_exponent : 8'd0;
    b_significand <= slot_valid ? product_significand : 16'd0;
    b_infinite <= slot_valid && product_infinite;
    b_nan <= slot_valid && product_nan;
  end

  // ACCUMULATE
  pim_fp32_add u_add (
    .clk(clk),
    .a_sign(a_sign),
    .a_exponent(a_exponent),
    .a_significand(a_significand),
    .a_infinite(a_infinite),
    .a_nan(a_nan),
    .b_sign(b_sign),
    .b_exponent(b_exponent),
    .b_significand({b_significand, 8'd0}),
    .b_infinite(b_infinite),
    .b_nan(b_nan),
    .sum(sum)
  );

endmodule
