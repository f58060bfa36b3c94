// Significand alignment shifter

module lnu_fp_align (
  input  logic [23:0] significand,
  input  logic [7:0]  shift,
  output logic [25:0] aligned,
  output logic        sticky
);

  // Shift past two guard bits
  logic [25:0] shifted;

  assign shifted = {significand, 2'b00} >> shift[4:0];
  assign aligned = (shift >= 8'd26) ? 26'h0 : shifted;

  // Collect the shifted-out bits
  always_comb begin
    sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      sticky = sticky | (significand[i] && (shift > 8'(i + 2)));
    end
  end

endmodule
