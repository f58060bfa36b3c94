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
  logic [15:0]            high_0;
  logic [15:0]            low_0;
  logic [15:0]            third_0;
  logic [15:0]            gamma_0;

  always_ff @(posedge p2_clock) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST_POSITION-1:0], issue};
    end
    row_pipe <= {row_pipe[LAST_POSITION-1:0], row};
    index_0 <= index;
    high_0 <= high_head[16 * field +: 16];
    low_0 <= low_head[16 * field +: 16];
    third_0 <= third_head[16 * field +: 16];
    gamma_0 <= gamma_head[16 * field +: 16];
  end

  // Select the hash keys for the first hash register at position 1; the set's last word may land with position 0
  assign hash_token = p2_token[row_pipe[0]];
  assign hash_seed = p2_seed[row_pipe[0]];
  assign hash_step = p2_step[row_pipe[0]];
  assign hash_element = {index_0, lane_id};

  // Compare with the rate, then hold keep until normalize ends
  logic keep_pipe [P2_KEEP_POSITION:LAST_POSITION];

  always_ff @(posedge p2_clock) begin
    keep_pipe[P2_KEEP_POSITION] <= hash >= p2_rate[row_pipe[P2_KEEP_POSITION - 1]];
    for (int position = P2_KEEP_POSITION + 1; position <= LAST_POSITION; position++) begin
      keep_pipe[position] <= keep_pipe[position - 1];
    end
  end

  // Copy the mode next to its loads. It changes only between rows, long before pass 2 of the new mode.
  logic backward;

  always_ff @(posedge clk) begin
    backward <= lane_backward;
  end

  // Form the normalize operands
  logic [31:0] h;

  assign h = {high_0, backward ? 16'h0000 : low_0};

  // Clock the unit from the gated clock with its enable held high, so that it needs no enable
  // multiplexers. A reset cycle also moves it, but only contents that no valid bit marks.
  lnu_lane_normalize #(
    .HOLD(1'b0)
  ) u_normalize (
    .clk(p2_clock),
    .enable(1'b1),
    .backward(backward),
    .row(row_pipe[INPUT_POSITION]),
    .h(h),
    .dy(low_0),
    .gr(third_0),
    .gamma(gamma_0),
    .beta(third_0),
    .keep(keep_pipe[LAST_POSITION]),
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
