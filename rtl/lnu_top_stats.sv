// Lane statistics collection

module lnu_top_stats
  import lnu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0][34:0] lane_word,
  input  logic                   accept,
  input  logic                   backward,
  input  logic                   taken,
  output logic                   collected,
  output logic [255:0]           lane_mean,
  output logic [255:0]           lane_m2,
  output logic [255:0]           lane_gmean,
  output logic [255:0]           lane_comoment
);

  logic [LANES-1:0] lane_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic word_valid;
    logic [1:0] word_index;
    logic [31:0] word_data;

    assign word_valid = accept & lane_word[lane][0];
    assign word_index = lane_word[lane][2:1];
    assign word_data = lane_word[lane][34:3];

    // Collect the lane's words by index
    logic [3:0][31:0] words;

    for (genvar index = 0; index < 4; index++) begin : g_word
      logic word_clock;

      lnu_clock_gate u_gate (
        .clk(clk),
        .enable(word_valid && word_index == 2'(index)),
        .test_enable(scan_en),
        .gated_clock(word_clock)
      );

      logic [31:0] word;

      always_ff @(posedge word_clock) begin
        word <= word_data;
      end

      assign words[index] = word;
    end

    assign lane_mean[32*lane +: 32] = words[STAT_MEAN];
    assign lane_m2[32*lane +: 32] = words[STAT_M2];
    assign lane_gmean[32*lane +: 32] = words[STAT_GRAD_MEAN];
    assign lane_comoment[32*lane +: 32] = words[STAT_COMOMENT];

    // Note the lane's final word of the row
    always_ff @(posedge clk) begin
      if (rst || taken) begin
        lane_done[lane] <= 1'b0;
      end else if (word_valid && word_index == (backward ? STAT_COMOMENT : STAT_M2)) begin
        lane_done[lane] <= 1'b1;
      end
    end
  end

  assign collected = &lane_done;

endmodule
