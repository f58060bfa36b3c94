// Reset synchronizer

module lnu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage_1;

  // Sample the pin on both edges of the reset
  always_ff @(posedge clk) begin
    stage_1 <= ~reset_n_in;
    reset_out <= stage_1;
  end

endmodule
