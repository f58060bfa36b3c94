// BF16 to FP32 widening

module lnu_bf16_to_fp32 (
  input  logic [15:0] value,
  output logic [31:0] result
);

  logic exponent_zero;
  logic is_nan;

  assign exponent_zero = (value[14:7] == 8'h00);
  assign is_nan = (value[14:7] == 8'hFF) && (value[6:0] != 7'h00);

  assign result = is_nan ? lnu_pkg::FP32_QNAN : exponent_zero ? {value[15], 31'h0} : {value, 16'h0000};

endmodule
