// Configuration derive stand-in for top-level flow tests

module lnu_config_derive
  import lnu_fp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [13:0] width,
  input  logic [15:0] rate,
  output logic        done,
  output logic [31:0] inv_width,
  output logic [31:0] scale,
  output logic [31:0] half_count,
  output logic [31:0] count,
  output logic [31:0] merge_half_1,
  output logic [31:0] merge_half_2,
  output logic [31:0] merge_half_3
);

  integer remaining;

  function automatic logic [31:0] to_fp32(input integer value);
    integer top;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value >> bit_index != 0) begin
        top = bit_index;
      end
    end
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7fffff)};
  endfunction

  // Give exact FP32 counts, which the lanes need, and fixed values elsewhere
  always @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      remaining = 0;
    end else if (start) begin
      remaining = CONFIG_DERIVE_LATENCY;
    end else if (remaining != 0) begin
      remaining = remaining - 1;
      if (remaining == 0) begin
        done <= 1'b1;
        inv_width <= {16'h3a00, rate};
        scale <= 32'h3f800000;
        half_count <= to_fp32(width / 64);
        count <= to_fp32(width / 32);
        merge_half_1 <= to_fp32(width / 16);
        merge_half_2 <= to_fp32(width / 8);
        merge_half_3 <= to_fp32(width / 4);
      end
    end
  end

endmodule
