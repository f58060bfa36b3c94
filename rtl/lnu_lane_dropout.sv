// Lane dropout and residual add

module lnu_lane_dropout (
  input  logic        clk,
  input  logic        backward,
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  input  logic [15:0] gamma,
  input  logic        keep,
  input  logic [31:0] scale,
  output logic [31:0] h,
  output logic [31:0] g
);

  // Widen the operands
  logic [31:0] a_wide;
  logic [31:0] gamma_wide;

  lnu_bf16_to_fp32 u_widen_a (
    .value(a),
    .result(a_wide)
  );

  lnu_bf16_to_fp32 u_widen_gamma (
    .value(gamma),
    .result(gamma_wide)
  );

  // Scale x or form dy * gamma. The BF16 operand goes on the narrow side.
  logic [31:0] product;

  lnu_fp_mul #(
    .A_WIDTH(24),
    .B_WIDTH(8),
    .HOLD(1'b0)
  ) u_mul (
    .clk(clk),
    .enable(1'b1),
    .a(backward ? gamma_wide : scale),
    .b(a_wide),
    .product(product)
  );

  // Delay the residual or saved sum
  logic [15:0] carried [1:4];
  logic        backward_pipe [1:4];

  always_ff @(posedge clk) begin
    carried[1] <= backward ? c : b;
    backward_pipe[1] <= backward;
    for (int stage = 2; stage <= 4; stage++) begin
      carried[stage] <= carried[stage - 1];
      backward_pipe[stage] <= backward_pipe[stage - 1];
    end
  end

  // Add the residual. Backward adds -0, which passes the product through unchanged.
  logic [31:0] residual;
  logic [31:0] addend;
  logic [31:0] total;

  lnu_bf16_to_fp32 u_widen_residual (
    .value(carried[1]),
    .result(residual)
  );

  always_ff @(posedge clk) begin
    addend <= backward_pipe[1] ? 32'h80000000 : residual;
  end

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_add (
    .clk(clk),
    .enable(1'b1),
    .a(product),
    .b(addend),
    .subtract(1'b0),
    .sum(total)
  );

  // Select the outputs. Keep arrives with the result, four cycles after the operands.
  logic [31:0] carried_wide;

  lnu_bf16_to_fp32 u_widen_carried (
    .value(carried[4]),
    .result(carried_wide)
  );

  assign h = (!backward_pipe[4] && keep) ? total : carried_wide;
  assign g = total;

endmodule
