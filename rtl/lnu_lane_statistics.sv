// Lane statistics

module lnu_lane_statistics
  import lnu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             valid,
  input  logic             first,
  input  logic             last,
  input  logic             backward,
  input  logic             row,
  input  logic [31:0]      h,
  input  logic [31:0]      g,
  input  logic [1:0][31:0] p1_half_count,
  input  logic [1:0][31:0] p1_count,
  output logic             word_valid,
  output logic [1:0]       word_index,
  output logic [31:0]      word_data
);

  // Update four interleaved accumulators
  logic         welford_done;
  logic [127:0] acc_mean;
  logic [127:0] acc_m2;
  logic [127:0] acc_grad_mean;
  logic [127:0] acc_comoment;

  lnu_lane_welford u_welford (
    .clk(clk),
    .rst(rst),
    .valid(valid),
    .first(first),
    .last(last),
    .backward(backward),
    .h(h),
    .g(g),
    .done(welford_done),
    .acc_mean(acc_mean),
    .acc_m2(acc_m2),
    .acc_gmean(acc_grad_mean),
    .acc_comoment(acc_comoment)
  );

  // Note the set of the row that ends
  logic end_row;
  logic end_backward;

  always_ff @(posedge clk) begin
    if (valid && last) begin
      end_row <= row;
      end_backward <= backward;
    end
  end

  // Keep the mode for the word count; the merge samples its counts at the start
  logic merge_backward;

  always_ff @(posedge clk) begin
    if (welford_done) begin
      merge_backward <= end_backward;
    end
  end

  // Merge the accumulators
  logic        merge_done;
  logic [31:0] mean;
  logic [31:0] m2;
  logic [31:0] grad_mean;
  logic [31:0] comoment;

  lnu_lane_merge u_merge (
    .clk(clk),
    .rst(rst),
    .start(welford_done),
    .backward(end_backward),
    .half_count(p1_half_count[end_row]),
    .count(p1_count[end_row]),
    .acc_mean(acc_mean),
    .acc_m2(acc_m2),
    .acc_gmean(acc_grad_mean),
    .acc_comoment(acc_comoment),
    .done(merge_done),
    .mean(mean),
    .m2(m2),
    .gmean(grad_mean),
    .comoment(comoment)
  );

  // Send the words one a cycle
  logic       sending;
  logic [1:0] word;
  logic [1:0] final_word;

  assign final_word = merge_backward ? STAT_COMOMENT : STAT_M2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      word <= STAT_MEAN;
    end else if (merge_done) begin
      sending <= 1'b1;
      word <= STAT_MEAN;
    end else if (sending) begin
      sending <= word != final_word;
      word <= word + 2'd1;
    end
  end

  assign word_valid = sending;
  assign word_index = word;

  always_comb begin
    case (word)
      STAT_MEAN: word_data = mean;
      STAT_M2: word_data = m2;
      STAT_GRAD_MEAN: word_data = grad_mean;
      default: word_data = comoment;
    endcase
  end

endmodule
