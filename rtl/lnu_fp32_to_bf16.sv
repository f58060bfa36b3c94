// FP32 to BF16 rounding

module lnu_fp32_to_bf16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic        is_nan;
  logic        round_up;
  logic [15:0] rounded;

  assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'h0);

  // Round the bit pattern to nearest even
  assign round_up = value[15] && ((value[14:0] != 15'h0) || value[16]);
  assign rounded = value[31:16] + {15'h0, round_up};

  assign result = is_nan ? lnu_pkg::BF16_QNAN : rounded;

endmodule
