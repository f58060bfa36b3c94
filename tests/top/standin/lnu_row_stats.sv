// Row statistics stand-in for top-level flow tests

module lnu_row_stats
  import lnu_fp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         backward,
  input  logic [255:0] lane_mean,
  input  logic [255:0] lane_m2,
  input  logic [255:0] lane_gmean,
  input  logic [255:0] lane_comoment,
  input  logic [31:0]  merge_half_1,
  input  logic [31:0]  merge_half_2,
  input  logic [31:0]  merge_half_3,
  input  logic [31:0]  inv_width,
  input  logic [31:0]  epsilon,
  output logic         done,
  output logic [31:0]  mean,
  output logic [31:0]  rstd,
  output logic [31:0]  gmean,
  output logic [31:0]  grad_term
);

  integer errors = 0;
  integer remaining;
  integer since_start;
  logic sampled_backward;
  logic [255:0] sampled_mean;
  logic [255:0] sampled_m2;
  logic [255:0] sampled_gmean;
  logic [255:0] sampled_comoment;

  // Sample at start like the real unit, and give mean and gmean as the xor of
  // the lane words, rstd and grad_term as their sum
  always @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      remaining = 0;
      since_start = 1000;
    end else begin
      since_start = since_start + 1;
      if (start) begin
        if (remaining != 0 || since_start < ROW_STATS_INTERVAL) begin
          errors = errors + 1;
          $display("ERROR row stats: start while busy");
        end
        remaining = ROW_STATS_LATENCY;
        since_start = 0;
        sampled_backward = backward;
        sampled_mean = lane_mean;
        sampled_m2 = lane_m2;
        sampled_gmean = lane_gmean;
        sampled_comoment = lane_comoment;
      end else if (remaining != 0) begin
        remaining = remaining - 1;
        if (remaining == 0) begin
          mean <= sampled_mean[0 +: 32] ^ sampled_mean[32 +: 32] ^ sampled_mean[64 +: 32] ^ sampled_mean[96 +: 32] ^ sampled_mean[128 +: 32] ^ sampled_mean[160 +: 32] ^ sampled_mean[192 +: 32] ^ sampled_mean[224 +: 32];
          rstd <= sampled_m2[0 +: 32] + sampled_m2[32 +: 32] + sampled_m2[64 +: 32] + sampled_m2[96 +: 32] + sampled_m2[128 +: 32] + sampled_m2[160 +: 32] + sampled_m2[192 +: 32] + sampled_m2[224 +: 32];
          gmean <= sampled_backward ? (sampled_gmean[0 +: 32] ^ sampled_gmean[32 +: 32] ^ sampled_gmean[64 +: 32] ^ sampled_gmean[96 +: 32] ^ sampled_gmean[128 +: 32] ^ sampled_gmean[160 +: 32] ^ sampled_gmean[192 +: 32] ^ sampled_gmean[224 +: 32]) : 32'd0;
          grad_term <= sampled_backward ? (sampled_comoment[0 +: 32] + sampled_comoment[32 +: 32] + sampled_comoment[64 +: 32] + sampled_comoment[96 +: 32] + sampled_comoment[128 +: 32] + sampled_comoment[160 +: 32] + sampled_comoment[192 +: 32] + sampled_comoment[224 +: 32]) : 32'd0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
