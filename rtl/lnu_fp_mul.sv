// FP32 multiplier

module lnu_fp_mul #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter bit HOLD = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Classify operands
  logic        sign;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        special;
  logic        special_nan;
  logic        special_infinity;

  assign sign = a[31] ^ b[31];
  assign a_zero = (a[30:23] == 8'h00);
  assign b_zero = (b[30:23] == 8'h00);
  assign a_special = (a[30:23] == 8'hFF);
  assign b_special = (b[30:23] == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'h0);
  assign b_nan = b_special && (b[22:0] != 23'h0);

  // Flag special results
  assign special = a_special || b_special || a_zero || b_zero;
  assign special_nan = a_nan || b_nan || ((a_special || b_special) && (a_zero || b_zero));
  assign special_infinity = a_special || b_special;

  // Reduce the partial products. A narrow operand must have zero fraction bits below its width.
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic [A_WIDTH-1:0] a_significand;
  logic [B_WIDTH-1:0] b_significand;
  logic [WIDTH-1:0]   sum_row;
  logic [WIDTH-1:0]   carry_row;

  assign a_significand = {1'b1, a[22 -: A_WIDTH - 1]};
  assign b_significand = {1'b1, b[22 -: B_WIDTH - 1]};

  lnu_fp_csa_tree #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH)
  ) u_tree (
    .a(a_significand),
    .b(b_significand),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // Find both sticky bits from the operands
  logic [23:0] a_aligned;
  logic [22:0] b_aligned;
  logic [22:0] b_low_any;
  logic        sticky_high;
  logic        sticky_low;

  assign a_aligned = 24'(a_significand) << (24 - A_WIDTH);
  assign b_aligned = 23'(24'(b_significand) << (24 - B_WIDTH));

  for (genvar i = 0; i < 23; i++) begin : g_low_any
    assign b_low_any[i] = |b_aligned[i:0];
  end

  always_comb begin
    sticky_high = 1'b0;
    sticky_low = 1'b0;
    for (int i = 0; i < 23; i++) begin
      sticky_high = sticky_high | (a_aligned[i] & b_low_any[22 - i]);
    end
    for (int i = 0; i < 22; i++) begin
      sticky_low = sticky_low | (a_aligned[i] & b_low_any[21 - i]);
    end
  end

  // Add the exponents
  logic [9:0] exponent;

  assign exponent = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // Register stage 1. Without HOLD the registers load on every edge and enable is not read.
  logic             load;
  logic [WIDTH-1:0] sum_row_q;
  logic [WIDTH-1:0] carry_row_q;
  logic             sticky_high_q;
  logic             sticky_low_q;
  logic [9:0]       exponent_q;
  logic             sign_q;
  logic             special_q;
  logic             special_nan_q;
  logic             special_infinity_q;

  assign load = HOLD ? enable : 1'b1;

  always_ff @(posedge clk) begin
    if (load) begin
      sum_row_q <= sum_row;
      carry_row_q <= carry_row;
      sticky_high_q <= sticky_high;
      sticky_low_q <= sticky_low;
      exponent_q <= exponent;
      sign_q <= sign;
      special_q <= special;
      special_nan_q <= special_nan;
      special_infinity_q <= special_infinity;
    end
  end

  // Add the two rows and line the product up with bit 47
  logic [WIDTH-1:0] row_total;
  logic [47:22]     full;

  assign row_total = sum_row_q + carry_row_q;
  assign full = 26'((48'(row_total) << (48 - WIDTH)) >> 22);

  // Round both normalizations
  logic        top;
  logic        round_up_high;
  logic        round_up_low;
  logic [23:0] rounded_high;
  logic [23:0] rounded_low;
  logic [23:0] rounded;

  assign top = full[47];
  assign round_up_high = full[23] && (sticky_high_q || full[24]);
  assign round_up_low = full[22] && (sticky_low_q || full[23]);
  lnu_fp_increment u_increment_high (
    .value(full[46:24]),
    .increment(round_up_high),
    .result(rounded_high)
  );

  lnu_fp_increment u_increment_low (
    .value(full[45:23]),
    .increment(round_up_low),
    .result(rounded_low)
  );

  assign rounded = top ? rounded_high : rounded_low;

  // Select the exponent
  logic [9:0] base_exponent;
  logic [9:0] carry_exponent;
  logic       overflow;
  logic       underflow;

  assign base_exponent = exponent_q + {9'h0, top};
  assign carry_exponent = exponent_q + (top ? 10'd2 : 10'd1);
  assign overflow = rounded[23] ? (!carry_exponent[9] && (carry_exponent[8:0] >= 9'd255)) : (!base_exponent[9] && (base_exponent[8:0] >= 9'd255));
  assign underflow = rounded[23] ? (carry_exponent[9] || (carry_exponent == 10'd0)) : (base_exponent[9] || (base_exponent == 10'd0));

  // Pack with range checks
  logic [31:0] special_result;
  logic [31:0] result;
  logic [7:0]  exponent_field;

  assign exponent_field = rounded[23] ? carry_exponent[7:0] : base_exponent[7:0];
  assign special_result = special_nan_q ? lnu_pkg::FP32_QNAN : {sign_q, special_infinity_q ? 31'h7F800000 : 31'h0};
  assign result = special_q ? special_result : overflow ? {sign_q, 31'h7F800000} : underflow ? {sign_q, 31'h0} : {sign_q, exponent_field, rounded[22:0]};

  // Register stage 2
  always_ff @(posedge clk) begin
    if (load) begin
      product <= result;
    end
  end

endmodule
