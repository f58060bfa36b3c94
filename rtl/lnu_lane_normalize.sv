// Lane normalization, both modes

module lnu_lane_normalize #(
  parameter bit HOLD = 1'b1
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        backward,
  input  logic        row,
  input  logic [31:0] h,
  input  logic [15:0] dy,
  input  logic [15:0] gr,
  input  logic [15:0] gamma,
  input  logic [15:0] beta,
  input  logic        keep,
  input  logic [63:0] mean,
  input  logic [63:0] rstd,
  input  logic [63:0] gmean,
  input  logic [63:0] grad_term,
  input  logic [63:0] scale,
  output logic [15:0] norm,
  output logic [15:0] res
);

  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;

  // Pick a row constant
  function automatic logic [31:0] constant(input logic [63:0] sets, input logic select);
    constant = select ? sets[63:32] : sets[31:0];
  endfunction

  // Without HOLD every register loads on each edge and enable is not read
  logic load;

  assign load = HOLD ? enable : 1'b1;

  // Delay flags and operands
  logic        backward_pipe [1:15];
  logic        row_pipe [1:15];
  logic [15:0] gamma_pipe [1:4];
  logic [15:0] addend_pipe [1:10];
  logic [15:0] res_pipe [1:15];
  logic [31:0] h_first;
  logic [15:0] dy_first;
  logic [31:0] mean_first;
  logic [15:0] h_narrow;
  logic [15:0] dh_narrow;
  logic [31:0] dh;

  lnu_fp32_to_bf16 u_narrow_h (
    .value(h),
    .result(h_narrow)
  );

  lnu_fp32_to_bf16 u_narrow_dh (
    .value(dh),
    .result(dh_narrow)
  );

  // Beta and gr share one delay line, and h and dh share another.
  always_ff @(posedge clk) begin
    if (load) begin
      backward_pipe[1] <= backward;
      row_pipe[1] <= row;
      h_first <= h;
      dy_first <= dy;
      mean_first <= constant(mean, row);
      gamma_pipe[1] <= gamma;
      addend_pipe[1] <= backward ? gr : beta;
      res_pipe[1] <= h_narrow;
      for (int stage = 2; stage <= 15; stage++) begin
        backward_pipe[stage] <= backward_pipe[stage - 1];
        row_pipe[stage] <= row_pipe[stage - 1];
        res_pipe[stage] <= res_pipe[stage - 1];
      end
      for (int stage = 2; stage <= 4; stage++) begin
        gamma_pipe[stage] <= gamma_pipe[stage - 1];
      end
      for (int stage = 2; stage <= 10; stage++) begin
        addend_pipe[stage] <= addend_pipe[stage - 1];
      end
      if (backward_pipe[13]) begin
        res_pipe[14] <= dh_narrow;
      end
    end
  end

  // Widen the BF16 operands where they are used
  logic [31:0] dy_wide;
  logic [31:0] gamma_wide;
  logic [31:0] gamma_late;
  logic [31:0] beta_wide;
  logic [31:0] gr_wide;

  lnu_bf16_to_fp32 u_widen_dy (
    .value(dy_first),
    .result(dy_wide)
  );

  lnu_bf16_to_fp32 u_widen_gamma (
    .value(gamma_pipe[1]),
    .result(gamma_wide)
  );

  lnu_bf16_to_fp32 u_widen_gamma_late (
    .value(gamma_pipe[4]),
    .result(gamma_late)
  );

  lnu_bf16_to_fp32 u_widen_beta (
    .value(addend_pipe[6]),
    .result(beta_wide)
  );

  lnu_bf16_to_fp32 u_widen_gr (
    .value(addend_pipe[10]),
    .result(gr_wide)
  );

  // Center h and form g
  logic [31:0] centered;
  logic [31:0] gradient;

  lnu_fp_add #(
    .HOLD(HOLD)
  ) u_center (
    .clk(clk),
    .enable(enable),
    .a(h_first),
    .b(mean_first),
    .subtract(1'b1),
    .sum(centered)
  );

  lnu_fp_mul #(
    .A_WIDTH(8),
    .B_WIDTH(8),
    .HOLD(HOLD)
  ) u_gradient (
    .clk(clk),
    .enable(enable),
    .a(dy_wide),
    .b(gamma_wide),
    .product(gradient)
  );

  // Select the constants a stage ahead
  logic [31:0] rstd_early;
  logic [31:0] gmean_early;
  logic [31:0] factor;
  logic [31:0] rstd_late;
  logic [31:0] scale_late;

  always_ff @(posedge clk) begin
    if (load) begin
      rstd_early <= constant(rstd, row_pipe[2]);
      gmean_early <= constant(gmean, row_pipe[2]);
      factor <= backward_pipe[4] ? constant(grad_term, row_pipe[4]) : gamma_late;
      rstd_late <= backward_pipe[8] ? constant(rstd, row_pipe[8]) : ONE;
      scale_late <= backward_pipe[12] ? constant(scale, row_pipe[12]) : ONE;
    end
  end

  // Scale by rstd and center g
  logic [31:0] xhat;
  logic [31:0] gradient_centered;

  lnu_fp_mul #(
    .HOLD(HOLD)
  ) u_xhat (
    .clk(clk),
    .enable(enable),
    .a(centered),
    .b(rstd_early),
    .product(xhat)
  );

  lnu_fp_add #(
    .HOLD(HOLD)
  ) u_gradient_center (
    .clk(clk),
    .enable(enable),
    .a(gradient),
    .b(gmean_early),
    .subtract(1'b1),
    .sum(gradient_centered)
  );

  // Multiply by gamma or k
  logic [31:0] scaled;

  lnu_fp_mul #(
    .HOLD(HOLD)
  ) u_scale (
    .clk(clk),
    .enable(enable),
    .a(xhat),
    .b(factor),
    .product(scaled)
  );

  // Hold g - gmean backward, or take beta forward
  logic [31:0] gradient_hold;
  logic [31:0] other;

  always_ff @(posedge clk) begin
    if (load) begin
      gradient_hold <= gradient_centered;
      other <= backward_pipe[6] ? gradient_hold : beta_wide;
    end
  end

  // Add beta or form w. Backward adds g - gmean to the negated product, which gives (g - gmean) - xhat * k exactly, because the sum is symmetric.
  logic [31:0] combined;

  lnu_fp_add #(
    .HOLD(HOLD)
  ) u_combine (
    .clk(clk),
    .enable(enable),
    .a({scaled[31] ^ backward_pipe[7], scaled[30:0]}),
    .b(other),
    .subtract(1'b0),
    .sum(combined)
  );

  // Multiply w by rstd. Forward multiplies y by one, which leaves it unchanged.
  logic [31:0] weighted;

  lnu_fp_mul #(
    .HOLD(HOLD)
  ) u_weight (
    .clk(clk),
    .enable(enable),
    .a(combined),
    .b(rstd_late),
    .product(weighted)
  );

  // Add gr. Forward adds -0, which leaves y unchanged.
  logic [31:0] residual_late;

  always_ff @(posedge clk) begin
    if (load) begin
      residual_late <= backward_pipe[10] ? gr_wide : NEGATIVE_ZERO;
    end
  end

  lnu_fp_add #(
    .HOLD(HOLD)
  ) u_residual (
    .clk(clk),
    .enable(enable),
    .a(weighted),
    .b(residual_late),
    .subtract(1'b0),
    .sum(dh)
  );

  // Apply the dropout scale
  logic [31:0] output_value;

  lnu_fp_mul #(
    .HOLD(HOLD)
  ) u_dropout (
    .clk(clk),
    .enable(enable),
    .a(dh),
    .b(scale_late),
    .product(output_value)
  );

  // Round the outputs. A dropped element gives +0; keep comes with the result, not with the operands.
  logic [15:0] output_narrow;

  lnu_fp32_to_bf16 u_narrow_output (
    .value(output_value),
    .result(output_narrow)
  );

  assign norm = (backward_pipe[15] && !keep) ? 16'h0000 : output_narrow;
  assign res = res_pipe[15];

endmodule
