// Lane Welford accumulators

module lnu_lane_welford (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,
  input  logic         first,
  input  logic         last,
  input  logic         backward,
  input  logic [31:0]  h,
  input  logic [31:0]  g,
  output logic         done,
  output logic [127:0] acc_mean,
  output logic [127:0] acc_m2,
  output logic [127:0] acc_gmean,
  output logic [127:0] acc_comoment
);

  localparam logic [31:0] INVERSE_FIRST = lnu_tables_pkg::inverse_count(9'd1);
  localparam logic [31:0] KEEP_FIRST = lnu_tables_pkg::keep_fraction(9'd1);

  // Register the element
  logic        valid_in;
  logic        first_in;
  logic        last_in;
  logic        backward_in;
  logic [31:0] h_in;
  logic [31:0] g_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= valid;
    end
  end

  always_ff @(posedge clk) begin
    first_in <= first;
    last_in <= last;
    backward_in <= backward;
    h_in <= h;
    g_in <= g;
  end

  // Count elements
  logic [9:0]  next_index;
  logic [9:0]  index;
  logic [1:0]  accumulator;
  logic        fresh;
  logic [9:0]  following;
  logic [8:0]  following_count;

  assign index = first_in ? 10'd0 : next_index;
  assign accumulator = index[1:0];
  assign fresh = (index[9:2] == 8'd0);
  assign following = index + 10'd1;
  assign following_count = {1'b0, following[9:2]} + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index <= 10'd0;
    end else if (valid_in) begin
      next_index <= following;
    end
  end

  // Look up the factors while the element waits in the input register
  logic [31:0] inverse_lookup;
  logic [31:0] keep_lookup;
  logic [31:0] inverse_next;
  logic [31:0] keep_next;
  logic [31:0] inverse;
  logic [31:0] keep_factor;

  assign inverse_lookup = lnu_tables_pkg::inverse_count(following_count);
  assign keep_lookup = lnu_tables_pkg::keep_fraction(following_count);

  always_ff @(posedge clk) begin
    if (valid_in) begin
      inverse_next <= inverse_lookup;
      keep_next <= keep_lookup;
    end
  end

  always_ff @(posedge clk) begin
    inverse <= first ? INVERSE_FIRST : valid_in ? inverse_lookup : inverse_next;
    keep_factor <= first ? KEEP_FIRST : valid_in ? keep_lookup : keep_next;
  end

  // Pipeline the control
  logic       valid_pipe [1:11];
  logic       last_pipe [1:11];
  logic       fresh_pipe [1:11];
  logic [1:0] accumulator_pipe [1:11];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 11; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[1] <= valid_in;
      for (int stage = 2; stage <= 11; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_pipe[1] <= last_in;
    fresh_pipe[1] <= fresh;
    accumulator_pipe[1] <= accumulator;
    for (int stage = 2; stage <= 11; stage++) begin
      last_pipe[stage] <= last_pipe[stage - 1];
      fresh_pipe[stage] <= fresh_pipe[stage - 1];
      accumulator_pipe[stage] <= accumulator_pipe[stage - 1];
    end
  end

  // Hold h and g
  logic [31:0] h_pipe [1:4];
  logic [31:0] g_pipe [1:4];

  always_ff @(posedge clk) begin
    h_pipe[1] <= h_in;
    g_pipe[1] <= backward_in ? g_in : 32'h0;
    for (int stage = 2; stage <= 4; stage++) begin
      h_pipe[stage] <= h_pipe[stage - 1];
      g_pipe[stage] <= g_pipe[stage - 1];
    end
  end

  // Store the states
  logic [31:0] mean_state [4];
  logic [31:0] gmean_state [4];
  logic [31:0] m2_state [4];
  logic [31:0] comoment_state [4];
  logic [31:0] mean_sum;
  logic [31:0] gmean_sum;
  logic [31:0] m2_sum;
  logic [31:0] comoment_sum;

  always_ff @(posedge clk) begin
    if (valid_pipe[4]) begin
      mean_state[accumulator_pipe[4]] <= mean_sum;
      gmean_state[accumulator_pipe[4]] <= gmean_sum;
    end
    if (valid_pipe[10]) begin
      m2_state[accumulator_pipe[10]] <= m2_sum;
      comoment_state[accumulator_pipe[10]] <= comoment_sum;
    end
  end

  // Read the old means a cycle ahead, for the accumulator that the next element will use
  logic [9:0]  index_after;
  logic [1:0]  accumulator_after;
  logic        read_zero;
  logic        read_bypass;
  logic        take_sum;
  logic        take_read;
  logic [31:0] mean_read;
  logic [31:0] gmean_read;

  assign index_after = valid_in ? following : next_index;
  assign accumulator_after = index_after[1:0];
  assign read_zero = first || (index_after[9:2] == 8'd0);
  assign read_bypass = valid_pipe[3] && (accumulator_pipe[3] == accumulator_after);

  always_ff @(posedge clk) begin
    take_sum <= !read_zero && read_bypass;
    take_read <= !read_zero && !read_bypass;
    if (valid_pipe[4] && (accumulator_pipe[4] == accumulator_after)) begin
      mean_read <= mean_sum;
      gmean_read <= gmean_sum;
    end else begin
      mean_read <= mean_state[accumulator_after];
      gmean_read <= gmean_state[accumulator_after];
    end
  end

  // Take the sum written in this cycle, the early read, or +0 for a new row
  logic [31:0] mean_old;
  logic [31:0] gmean_old;

  assign mean_old = (mean_sum & {32{take_sum}}) | (mean_read & {32{take_read}});
  assign gmean_old = (gmean_sum & {32{take_sum}}) | (gmean_read & {32{take_read}});

  // Update the means
  logic [31:0] mean_kept;
  logic [31:0] h_share;
  logic [31:0] gmean_kept;
  logic [31:0] g_share;

  lnu_fp_mul #(
    .HOLD(1'b0)
  ) u_mean_keep (
    .clk(clk),
    .enable(1'b1),
    .a(mean_old),
    .b(keep_factor),
    .product(mean_kept)
  );

  lnu_fp_mul #(
    .HOLD(1'b0)
  ) u_h_share (
    .clk(clk),
    .enable(1'b1),
    .a(h_in),
    .b(inverse),
    .product(h_share)
  );

  lnu_fp_mul #(
    .HOLD(1'b0)
  ) u_gmean_keep (
    .clk(clk),
    .enable(1'b1),
    .a(gmean_old),
    .b(keep_factor),
    .product(gmean_kept)
  );

  lnu_fp_mul #(
    .A_WIDTH(24),
    .B_WIDTH(16),
    .HOLD(1'b0)
  ) u_g_share (
    .clk(clk),
    .enable(1'b1),
    .a(inverse),
    .b(backward_in ? g_in : 32'h0),
    .product(g_share)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_mean_sum (
    .clk(clk),
    .enable(1'b1),
    .a(mean_kept),
    .b(h_share),
    .subtract(1'b0),
    .sum(mean_sum)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_gmean_sum (
    .clk(clk),
    .enable(1'b1),
    .a(gmean_kept),
    .b(g_share),
    .subtract(1'b0),
    .sum(gmean_sum)
  );

  // Read the old states early
  logic [31:0] mean_before;
  logic [31:0] gmean_before;
  logic [31:0] m2_before;
  logic [31:0] comoment_before;

  always_ff @(posedge clk) begin
    mean_before <= fresh_pipe[3] ? 32'h0 : mean_state[accumulator_pipe[3]];
    gmean_before <= fresh_pipe[3] ? 32'h0 : gmean_state[accumulator_pipe[3]];
    m2_before <= fresh_pipe[7] ? 32'h0 : m2_state[accumulator_pipe[7]];
    comoment_before <= fresh_pipe[7] ? 32'h0 : comoment_state[accumulator_pipe[7]];
  end

  // Form the deviations
  logic [31:0] delta_old;
  logic [31:0] delta_new;
  logic [31:0] gdelta_old;

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_delta_old (
    .clk(clk),
    .enable(1'b1),
    .a(h_pipe[4]),
    .b(mean_before),
    .subtract(1'b1),
    .sum(delta_old)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_delta_new (
    .clk(clk),
    .enable(1'b1),
    .a(h_pipe[4]),
    .b(mean_sum),
    .subtract(1'b1),
    .sum(delta_new)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_gdelta_old (
    .clk(clk),
    .enable(1'b1),
    .a(g_pipe[4]),
    .b(gmean_before),
    .subtract(1'b1),
    .sum(gdelta_old)
  );

  // Update M2 and C
  logic [31:0] m2_term;
  logic [31:0] comoment_term;

  lnu_fp_mul #(
    .HOLD(1'b0)
  ) u_m2_term (
    .clk(clk),
    .enable(1'b1),
    .a(delta_old),
    .b(delta_new),
    .product(m2_term)
  );

  lnu_fp_mul #(
    .HOLD(1'b0)
  ) u_comoment_term (
    .clk(clk),
    .enable(1'b1),
    .a(gdelta_old),
    .b(delta_new),
    .product(comoment_term)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_m2_sum (
    .clk(clk),
    .enable(1'b1),
    .a(m2_before),
    .b(m2_term),
    .subtract(1'b0),
    .sum(m2_sum)
  );

  lnu_fp_add #(
    .HOLD(1'b0)
  ) u_comoment_sum (
    .clk(clk),
    .enable(1'b1),
    .a(comoment_before),
    .b(comoment_term),
    .subtract(1'b0),
    .sum(comoment_sum)
  );

  // Keep the final means. The next row overwrites the states before M2 and C are final.
  logic [127:0] mean_final;
  logic [127:0] gmean_final;

  always_ff @(posedge clk) begin
    if (valid_pipe[5] && last_pipe[5]) begin
      mean_final <= {mean_state[3], mean_state[2], mean_state[1], mean_state[0]};
      gmean_final <= {gmean_state[3], gmean_state[2], gmean_state[1], gmean_state[0]};
    end
  end

  // Publish the row. M2 and C are final in the state registers for exactly this cycle, and the
  // merge copies them at the same edge.
  assign done = valid_pipe[11] && last_pipe[11];
  assign acc_mean = mean_final;
  assign acc_gmean = gmean_final;
  assign acc_m2 = {m2_state[3], m2_state[2], m2_state[1], m2_state[0]};
  assign acc_comoment = {comoment_state[3], comoment_state[2], comoment_state[1], comoment_state[0]};

endmodule
