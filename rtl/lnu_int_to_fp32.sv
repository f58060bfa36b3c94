// Integer to FP32 conversion

module lnu_int_to_fp32 (
  input  logic [23:0] value,
  output logic [31:0] result
);

  logic [4:0]  leading_zeros;
  logic [23:0] normalized;
  logic [7:0]  exponent;

  lnu_fp_lzc #(.WIDTH(24)) u_lzc (
    .value(value),
    .count(leading_zeros)
  );

  assign normalized = value << leading_zeros;
  assign exponent = 8'd150 - {3'b000, leading_zeros};

  assign result = !normalized[23] ? 32'h0 : {1'b0, exponent, normalized[22:0]};

endmodule
