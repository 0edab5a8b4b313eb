// BF16 by BF16 multiply, exact in FP32, with subnormals flushed to zero.
module pim_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        sign,
  output logic [7:0]  exponent,       // biased, 0 for a zero
  output logic [15:0] significand,    // hidden bit at 15, 0 for a zero
  output logic        infinite,
  output logic        nan
);

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_special = a[14:7] == 8'hff;
  assign b_special = b[14:7] == 8'hff;
  assign a_nan = a_special && a[6:0] != 7'd0;
  assign b_nan = b_special && b[6:0] != 7'd0;

  // PRODUCT
  logic [15:0] product;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;

  assign product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign exponent_low = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd127;
  assign exponent_high = {2'b00, a[14:7]} + {2'b00, b[14:7]} - 10'd126;

  // RANGE CHECKS
  // Both exponent candidates are checked before the product's top bit is known.
  logic       low_overflow;
  logic       high_overflow;
  logic       low_underflow;
  logic       high_underflow;
  logic       overflow;
  logic       underflow;
  logic [9:0] exponent_full;

  assign low_overflow = !exponent_low[9] && exponent_low[8:0] >= 9'd255;
  assign high_overflow = !exponent_high[9] && exponent_high[8:0] >= 9'd255;
  assign low_underflow = exponent_low[9] || exponent_low == 10'd0;
  assign high_underflow = exponent_high[9] || exponent_high == 10'd0;
  assign overflow = product[15] ? high_overflow : low_overflow;
  assign underflow = product[15] ? high_underflow : low_underflow;
  assign exponent_full = product[15] ? exponent_high : exponent_low;

  // RESULT
  logic zero;

  assign sign = a[15] ^ b[15];
  assign nan = a_nan || b_nan || (a_special && b_zero) || (a_zero && b_special);
  assign infinite = !nan && (a_special || b_special || (!a_zero && !b_zero && overflow));
  assign zero = a_zero || b_zero || underflow || nan || infinite;
  assign exponent = zero ? 8'd0 : exponent_full[7:0];
  assign significand = zero ? 16'd0 : (product[15] ? product : {product[14:0], 1'b0});

endmodule
