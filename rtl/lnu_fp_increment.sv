// Significand incrementer

module lnu_fp_increment (
  input  logic [22:0] value,
  input  logic        increment,
  output logic [23:0] result
);

  // Flip each bit below the lowest zero. A reduction per bit keeps the carries shallow.
  for (genvar i = 0; i < 23; i++) begin : g_bit
    if (i == 0) begin : g_first
      assign result[i] = value[i] ^ increment;
    end else begin : g_rest
      assign result[i] = value[i] ^ (increment & (&value[i - 1:0]));
    end
  end

  assign result[23] = increment & (&value);

endmodule
