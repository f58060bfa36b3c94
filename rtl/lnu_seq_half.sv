// FP32 halving on the exponent

module lnu_seq_half (
  input  logic [31:0] value,
  output logic [31:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // An exponent field of 1 halves to below 2**-126, which flushes to a zero
  // of its sign exactly as fmul(x, 0.5) does.
  always_comb begin
    if (exponent == 8'hFF) begin
      result = (fraction != 23'h0) ? lnu_pkg::FP32_QNAN : value;
    end else if (exponent <= 8'h01) begin
      result = {sign, 31'h0};
    end else begin
      result = {sign, exponent - 8'h01, fraction};
    end
  end

endmodule
