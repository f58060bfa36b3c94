// FP32 adder

module lnu_fp_add #(
  parameter bit HOLD = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  // Classify operands
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        effective_subtract;

  assign a_sign = a[31];
  assign b_sign = b[31] ^ subtract;
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'h00);
  assign b_zero = (b_exponent == 8'h00);
  assign a_special = (a_exponent == 8'hFF);
  assign b_special = (b_exponent == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'h0);
  assign b_nan = b_special && (b[22:0] != 23'h0);
  assign a_significand = a_zero ? 24'h0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'h0 : {1'b1, b[22:0]};
  assign effective_subtract = a_sign ^ b_sign;

  // Flag special results
  logic special;
  logic special_nan;
  logic special_infinity;
  logic special_sign;

  assign special = a_special || b_special || (a_zero && b_zero);
  assign special_nan = a_nan || b_nan || (a_special && b_special && effective_subtract);
  assign special_infinity = a_special || b_special;
  assign special_sign = a_special ? a_sign : b_special ? b_sign : (a_sign & b_sign);

  // Compare exponents
  logic [8:0] difference_ab;
  logic [7:0] difference_ba;
  logic       exponent_a_larger;
  logic [7:0] difference;
  logic [7:0] big_exponent;
  logic       distance_one;

  assign difference_ab = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign difference_ba = b_exponent - a_exponent;
  assign exponent_a_larger = !difference_ab[8];
  assign difference = exponent_a_larger ? difference_ab[7:0] : difference_ba;
  assign big_exponent = exponent_a_larger ? a_exponent : b_exponent;
  assign distance_one = (difference_ab[7:0] == 8'd1) || (difference_ba == 8'd1);

  // Align the far operand
  logic [23:0] far_big;
  logic [23:0] far_small;
  logic [25:0] aligned;
  logic        sticky;

  assign far_big = exponent_a_larger ? a_significand : b_significand;
  assign far_small = exponent_a_larger ? b_significand : a_significand;

  lnu_fp_align u_align (
    .significand(far_small),
    .shift(difference),
    .aligned(aligned),
    .sticky(sticky)
  );

  // Shift a far difference up one place, so that every far result leads at bit 27 or 26.
  logic [27:0] far_x;
  logic [27:0] far_y;

  assign far_x = effective_subtract ? {far_big, 4'h0} : {1'b0, far_big, 3'h0};
  assign far_y = effective_subtract ? ~{aligned, sticky, 1'b0} : {1'b0, aligned, sticky};

  // Subtract on the near path. With exponents at most one apart the difference is exact.
  logic        a_larger;
  logic [23:0] near_big;
  logic [23:0] near_small;
  logic        big_sign;
  logic [24:0] near_difference;
  logic        near_candidate;

  assign a_larger = ({a_exponent, a[22:0]} >= {b_exponent, b[22:0]});
  assign near_big = a_larger ? a_significand : b_significand;
  assign near_small = a_larger ? b_significand : a_significand;
  assign big_sign = a_larger ? a_sign : b_sign;

  lnu_fp_prefix_add #(.WIDTH(25)) u_near_subtract (
    .x({near_big, 1'b0}),
    .y(~(distance_one ? {1'b0, near_small} : {near_small, 1'b0})),
    .carry_in(1'b1),
    .sum(near_difference)
  );

  assign near_candidate = effective_subtract && (distance_one || (a_exponent == b_exponent));

  // Register stage 1. Without HOLD the registers load on every edge and enable is not read.
  logic        load;
  logic [27:0] far_x_q;
  logic [27:0] far_y_q;
  logic        subtract_q;
  logic [24:0] near_difference_q;
  logic        near_candidate_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        special_q;
  logic        special_nan_q;
  logic        special_infinity_q;
  logic        special_sign_q;

  assign load = HOLD ? enable : 1'b1;

  always_ff @(posedge clk) begin
    if (load) begin
      far_x_q <= far_x;
      far_y_q <= far_y;
      subtract_q <= effective_subtract;
      near_difference_q <= near_difference;
      near_candidate_q <= near_candidate;
      exponent_q <= big_exponent;
      sign_q <= big_sign;
      special_q <= special;
      special_nan_q <= special_nan;
      special_infinity_q <= special_infinity;
      special_sign_q <= special_sign;
    end
  end

  // Add on the far path
  logic [27:0] total;

  lnu_fp_prefix_add #(.WIDTH(28)) u_far_add (
    .x(far_x_q),
    .y(far_y_q),
    .carry_in(subtract_q),
    .sum(total)
  );

  // Round both alignments
  logic        top;
  logic        round_up_high;
  logic        round_up_low;
  logic [23:0] rounded_high;
  logic [23:0] rounded_low;
  logic [23:0] rounded;

  assign top = total[27];
  assign round_up_high = total[3] && ((total[2:0] != 3'b000) || total[4]);
  assign round_up_low = total[2] && ((total[1:0] != 2'b00) || total[3]);

  lnu_fp_increment u_increment_high (
    .value(total[26:4]),
    .increment(round_up_high),
    .result(rounded_high)
  );

  lnu_fp_increment u_increment_low (
    .value(total[25:3]),
    .increment(round_up_low),
    .result(rounded_low)
  );

  assign rounded = top ? rounded_high : rounded_low;

  // Select the far exponent. Bit 27 weighs one more than the larger operand's leading bit in a sum and the same in a difference.
  logic [7:0] exponent_minus_one;
  logic [7:0] exponent_plus_one;
  logic [7:0] exponent_plus_two;
  logic [7:0] base_exponent;
  logic [7:0] carry_exponent;
  logic       base_at_limit;
  logic       below_limit;
  logic       far_overflow;
  logic       far_underflow;
  logic [31:0] far_result;

  assign exponent_minus_one = exponent_q - 8'd1;
  assign exponent_plus_one = exponent_q + 8'd1;
  assign exponent_plus_two = exponent_q + 8'd2;
  assign base_exponent = subtract_q ? (top ? exponent_q : exponent_minus_one) : (top ? exponent_plus_one : exponent_q);
  assign carry_exponent = subtract_q ? (top ? exponent_plus_one : exponent_q) : (top ? exponent_plus_two : exponent_plus_one);
  assign base_at_limit = subtract_q ? (top && (exponent_q == 8'd255)) : ((top && (exponent_q == 8'd254)) || (!top && (exponent_q == 8'd255)));
  assign below_limit = subtract_q ? (top ? (exponent_q == 8'd254) : (exponent_q == 8'd255)) : (top ? (exponent_q == 8'd253) : (exponent_q == 8'd254));
  assign far_overflow = base_at_limit || (below_limit && rounded[23]);
  assign far_underflow = subtract_q && !top && (exponent_q == 8'd1) && !rounded[23];
  assign far_result = far_overflow ? {sign_q, 31'h7F800000} : far_underflow ? {sign_q, 31'h0} : {sign_q, rounded[23] ? carry_exponent : base_exponent, rounded[22:0]};

  // Normalize the near difference. Its bit 23 lies one place below the larger operand's leading bit.
  logic [4:0]  leading_zeros;
  logic [22:0] normalized;
  logic [9:0]  limit;
  logic [7:0]  near_exponent;
  logic        near_underflow;
  logic        near_zero;
  logic [31:0] near_result;

  lnu_fp_lzc #(.WIDTH(24)) u_lzc (
    .value(near_difference_q[23:0]),
    .count(leading_zeros)
  );

  assign normalized = 23'(near_difference_q[23:0] << leading_zeros);
  assign limit = {2'b00, exponent_q} - 10'd1;
  assign near_exponent = exponent_minus_one - {3'b000, leading_zeros};
  assign near_underflow = (limit == 10'd0) || ((limit < 10'd32) && ({5'b00000, leading_zeros} >= limit));
  assign near_zero = (near_difference_q[23:0] == 24'h0);
  assign near_result = near_zero ? 32'h0 : near_underflow ? {sign_q, 31'h0} : {sign_q, near_exponent, normalized};

  // Select the result
  logic [31:0] special_result;
  logic        use_near;

  assign special_result = special_nan_q ? lnu_pkg::FP32_QNAN : {special_sign_q, special_infinity_q ? 31'h7F800000 : 31'h0};
  assign use_near = near_candidate_q && !near_difference_q[24];

  // Register stage 2
  always_ff @(posedge clk) begin
    if (load) begin
      sum <= special_q ? special_result : use_near ? near_result : far_result;
    end
  end

endmodule
