// Lane pass 2

module lnu_lane_pass2
  import lnu_pkg::*;
  import lnu_lane_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic [2:0]       lane_id,
  input  logic             lane_backward,
  input  logic             advance,
  input  logic             issue,
  input  logic             row,
  input  logic             first,
  input  logic [1:0][31:0] p2_token,
  input  logic [1:0][63:0] p2_seed,
  input  logic [1:0][31:0] p2_step,
  input  logic [1:0][15:0] p2_rate,
  input  logic [1:0][31:0] p2_scale,
  input  logic [1:0][31:0] p2_mean,
  input  logic [1:0][31:0] p2_rstd,
  input  logic [1:0][31:0] p2_grad_mean,
  input  logic [1:0][31:0] p2_grad_term,
  input  logic [63:0]      high_head,
  input  logic [63:0]      low_head,
  input  logic [63:0]      third_head,
  input  logic [63:0]      gamma_head,
  output logic             pop,
  output logic [31:0]      hash_token,
  output logic [63:0]      hash_seed,
  output logic [31:0]      hash_step,
  output logic [12:0]      hash_element,
  input  logic [15:0]      hash,
  output logic             out_valid,
  output logic [15:0]      out_norm,
  output logic [15:0]      out_res
);

  localparam int INPUT_POSITION = P2_NORMALIZE_POSITION;
  localparam int LAST_POSITION = P2_NORMALIZE_POSITION + lnu_fp_pkg::NORMALIZE_LATENCY;

  // Gate the positions on advance, and on reset to clear them
  logic p2_clock;

  lnu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(advance || rst),
    .test_enable(scan_en),
    .gated_clock(p2_clock)
  );

  // Count lane elements from first
  logic [9:0] next_index;
  logic [9:0] index;
  logic [1:0] field;

  assign index = first ? 10'd0 : next_index;
  assign field = index[1:0];
  assign pop = advance && issue && field == 2'd3;

  always_ff @(posedge p2_clock) begin
    if (rst) begin
      next_index <= '0;
    end else if (issue) begin
      next_index <= index + 10'd1;
    end
  end

  // Take the element out of the prefetch buffers at position 0
  logic [LAST_POSITION:0] valid_pipe;
  logic [LAST_POSITION:0] row_pipe;
  logic [9:0]             index_0;
  logic [15:0]            high_pipe [0:INPUT_POSITION];
  logic [15:0]            low_pipe [0:INPUT_POSITION];
  logic [15:0]            third_pipe [0:INPUT_POSITION];
  logic [15:0]            gamma_pipe [0:INPUT_POSITION];

  always_ff @(posedge p2_clock) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST_POSITION-1:0], issue};
    end
    row_pipe <= {row_pipe[LAST_POSITION-1:0], row};
    index_0 <= index;
    high_pipe[0] <= high_head[16 * field +: 16];
    low_pipe[0] <= low_head[16 * field +: 16];
    third_pipe[0] <= third_head[16 * field +: 16];
    gamma_pipe[0] <= gamma_head[16 * field +: 16];
    for (int position = 1; position <= INPUT_POSITION; position++) begin
      high_pipe[position] <= high_pipe[position - 1];
      low_pipe[position] <= low_pipe[position - 1];
      third_pipe[position] <= third_pipe[position - 1];
      gamma_pipe[position] <= gamma_pipe[position - 1];
    end
  end

  // Select the hash keys for the first hash register at position 1; the set's last word may land with position 0
  assign hash_token = p2_token[row_pipe[0]];
  assign hash_seed = p2_seed[row_pipe[0]];
  assign hash_step = p2_step[row_pipe[0]];
  assign hash_element = {index_0, lane_id};

  logic keep;

  always_ff @(posedge p2_clock) begin
    keep <= hash >= p2_rate[row_pipe[P2_KEEP_POSITION - 1]];
  end

  // Form the normalize operands
  logic [31:0] h;
  logic [15:0] dy;
  logic [15:0] gr;
  logic [15:0] beta;

  assign h = {high_pipe[INPUT_POSITION], lane_backward ? 16'h0000 : low_pipe[INPUT_POSITION]};
  assign dy = low_pipe[INPUT_POSITION];
  assign gr = third_pipe[INPUT_POSITION];
  assign beta = third_pipe[INPUT_POSITION];

  // Clock the unit from the gated clock with its enable held high, so that it needs no enable
  // multiplexers. A reset cycle also moves it, but only contents that no valid bit marks.
  lnu_lane_normalize u_normalize (
    .clk(p2_clock),
    .enable(1'b1),
    .backward(lane_backward),
    .row(row_pipe[INPUT_POSITION]),
    .h(h),
    .dy(dy),
    .gr(gr),
    .gamma(gamma_pipe[INPUT_POSITION]),
    .beta(beta),
    .keep(keep),
    .mean(p2_mean),
    .rstd(p2_rstd),
    .gmean(p2_grad_mean),
    .grad_term(p2_grad_term),
    .scale(p2_scale),
    .norm(out_norm),
    .res(out_res)
  );

  assign out_valid = advance && valid_pipe[LAST_POSITION];

endmodule
