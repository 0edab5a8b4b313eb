// Four-stage FP32 adder with flush to zero and round to nearest even.
module pim_fp32_add (
  input  logic        clk,
  input  logic        a_sign,
  input  logic [7:0]  a_exponent,       // 0 for a zero
  input  logic [23:0] a_significand,    // hidden bit at 23, 0 for a zero
  input  logic        a_infinite,
  input  logic        a_nan,
  input  logic        b_sign,
  input  logic [7:0]  b_exponent,
  input  logic [23:0] b_significand,
  input  logic        b_infinite,
  input  logic        b_nan,
  output logic [31:0] sum
);

  // ALIGN
  // The shifted operand is chosen by exponent alone so the shift can start
  // early. The full compare only swaps the operands when the exponents match.
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic        a_exponent_larger;
  logic        a_larger;
  logic [7:0]  shift_distance;
  logic [4:0]  shift;
  logic [23:0] shift_input;
  logic [50:0] shifted;
  logic [26:0] aligned;

  assign difference_ab = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign difference_ba = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_exponent_larger = !difference_ab[8];
  assign a_larger = {a_exponent, a_significand} >= {b_exponent, b_significand};
  assign shift_distance = a_exponent_larger ? difference_ab[7:0] : difference_ba[7:0];
  assign shift = shift_distance > 8'd27 ? 5'd27 : shift_distance[4:0];
  assign shift_input = a_exponent_larger ? b_significand : a_significand;
  assign shifted = {shift_input, 27'd0} >> shift;
  assign aligned = {shifted[50:25], shifted[24] || shifted[23:0] != 24'd0};

  logic        align_subtract;
  logic        align_sign;
  logic        align_zero_sign;
  logic [7:0]  align_exponent;
  logic [23:0] align_large;
  logic [26:0] align_small;
  logic        align_nan;
  logic        align_infinite;
  logic        align_infinite_sign;

  always_ff @(posedge clk) begin
    align_subtract <= a_sign ^ b_sign;
    align_sign <= a_larger ? a_sign : b_sign;
    align_zero_sign <= a_sign && b_sign;
    align_exponent <= a_larger ? a_exponent : b_exponent;
    align_large <= a_larger ? a_significand : b_significand;
    align_small <= (a_exponent_larger && !a_larger) ? {a_significand, 3'd0} : aligned;
    align_nan <= a_nan || b_nan || (a_infinite && b_infinite && (a_sign ^ b_sign));
    align_infinite <= a_infinite || b_infinite;
    align_infinite_sign <= a_infinite ? a_sign : b_sign;
  end

  // ADD
  // The larger magnitude is always the minuend, so the total is never negative.
  logic [27:0] total;

  assign total = align_subtract ? {1'b0, align_large, 3'd0} - {1'b0, align_small} : {1'b0, align_large, 3'd0} + {1'b0, align_small};

  logic        add_sign;
  logic        add_zero_sign;
  logic [7:0]  add_exponent;
  logic [27:0] add_total;
  logic        add_nan;
  logic        add_infinite;
  logic        add_infinite_sign;

  always_ff @(posedge clk) begin
    add_sign <= align_sign;
    add_zero_sign <= align_zero_sign;
    add_exponent <= align_exponent;
    add_total <= total;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_infinite_sign <= align_infinite_sign;
  end

  // NORMALIZE
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (add_total[i]) begin
        zeros = 5'(27 - i);
      end
    end
  end

  logic        normal_sign;
  logic        normal_zero_sign;
  logic [7:0]  normal_exponent;
  logic [27:0] normalized;
  logic [4:0]  normal_zeros;
  logic        normal_nan;
  logic        normal_infinite;
  logic        normal_infinite_sign;

  always_ff @(posedge clk) begin
    normal_sign <= add_sign;
    normal_zero_sign <= add_zero_sign;
    normal_exponent <= add_exponent;
    normalized <= add_total << zeros;
    normal_zeros <= zeros;
    normal_nan <= add_nan;
    normal_infinite <= add_infinite;
    normal_infinite_sign <= add_infinite_sign;
  end

  // ROUND
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_low;
  logic [9:0]  exponent_high;
  logic [9:0]  exponent;
  logic        result_zero;
  logic [31:0] result;
  logic [7:0]  fraction_exponent;
  logic [22:0] fraction;

  assign round_up = normalized[3] && (normalized[2:0] != 3'd0 || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign exponent_low = {2'b00, normal_exponent} + 10'd1 - {5'd0, normal_zeros};
  assign exponent_high = {2'b00, normal_exponent} + 10'd2 - {5'd0, normal_zeros};
  assign exponent = rounded[24] ? exponent_high : exponent_low;
  assign result_zero = normal_zeros == 5'd28;
  assign fraction_exponent = exponent[7:0];
  assign fraction = rounded[22:0];

  logic underflow;
  logic overflow;

  assign underflow = exponent[9] || exponent == 10'd0;
  assign overflow = exponent[8] || exponent[7:0] == 8'hff;

  // A carry out of the rounding leaves the fraction bits zero, so bits 22:0 serve both cases.
  always_comb begin
    if (normal_nan) begin
      result = 32'h7fc00000;
    end else if (normal_infinite) begin
      result = {normal_infinite_sign, 8'hff, 23'd0};
    end else if (result_zero) begin
      result = {normal_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {normal_sign, 31'd0};
    end else if (overflow) begin
      result = {normal_sign, 8'hff, 23'd0};
    end else begin
      result = {normal_sign, fraction_exponent, fraction};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
