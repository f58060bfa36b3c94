// Row statistics and reciprocal root

module lnu_row_stats (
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

  localparam int WORDS = 32;
  localparam logic [6:0] LAST_STEP = 7'd66;
  localparam logic [6:0] MEAN_STEP = 7'd23;
  localparam logic [6:0] GMEAN_STEP = 7'd26;
  localparam logic [6:0] RADICAND_STEP = 7'd34;
  localparam logic [6:0] ROOT_STEP = 7'd64;
  localparam logic [31:0] FP32_ONE_HALF = 32'h3FC00000;

  // Step counter
  logic       busy;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 7'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= 7'd0;
      end else if (busy) begin
        busy <= (step != LAST_STEP);
        step <= step + 7'd1;
      end
    end
  end

  // Sample the row constants and mode
  logic [31:0] merge_half_q [3];
  logic [31:0] inv_width_q;
  logic [31:0] epsilon_q;
  logic        backward_q;

  always_ff @(posedge clk) begin
    if (start) begin
      merge_half_q[0] <= merge_half_1;
      merge_half_q[1] <= merge_half_2;
      merge_half_q[2] <= merge_half_3;
      inv_width_q <= inv_width;
      epsilon_q <= epsilon;
      backward_q <= backward;
    end
  end

  // Two adders and one multiplier behind operand registers
  // Operands are registered in front of every unit, so that no select sits
  // on an adder or multiplier input. A result leaves its unit three steps
  // after its operands are selected. Both adders take mean and gradient
  // work alike.
  logic [31:0] first_x;
  logic [31:0] first_y;
  logic        first_subtract;
  logic [31:0] first_sum;
  logic [31:0] first_half;
  logic [31:0] second_x;
  logic [31:0] second_y;
  logic        second_subtract;
  logic [31:0] second_sum;
  logic [31:0] second_half;
  logic [31:0] mul_x;
  logic [31:0] mul_y;
  logic [31:0] product;

  lnu_fp_add u_first_add (
    .clk(clk),
    .enable(busy),
    .a(first_x),
    .b(first_y),
    .subtract(first_subtract),
    .sum(first_sum)
  );

  lnu_fp_add u_second_add (
    .clk(clk),
    .enable(busy),
    .a(second_x),
    .b(second_y),
    .subtract(second_subtract),
    .sum(second_sum)
  );

  lnu_fp_mul u_mul (
    .clk(clk),
    .enable(busy),
    .a(mul_x),
    .b(mul_y),
    .product(product)
  );

  lnu_seq_half u_first_half (
    .value(first_sum),
    .result(first_half)
  );

  lnu_seq_half u_second_half (
    .value(second_sum),
    .result(second_half)
  );

  // Split the radicand v into m * 2**(2q)
  // v leaves the first adder in RADICAND_STEP. f = m - start is exact, so it
  // is formed here by normalizing the low 19 fraction bits rather than on an
  // adder, which takes a whole adder pass off the root's dependency chain.
  logic        octave;
  logic [7:0]  root_exponent;
  logic [18:0] offset;
  logic [4:0]  offset_zeros;
  logic [18:0] offset_normalized;
  logic [31:0] root_fraction;
  logic [31:0] root_slope;

  assign octave = !first_sum[23];
  assign root_exponent = octave ? 8'd128 : 8'd127;
  assign offset = first_sum[18:0];

  lnu_fp_lzc #(.WIDTH(19)) u_offset_zeros (
    .value(offset),
    .count(offset_zeros)
  );

  assign offset_normalized = offset << offset_zeros;
  assign root_fraction = offset_normalized[18] ? {1'b0, root_exponent - 8'd5 - {3'b000, offset_zeros}, offset_normalized[17:0], 5'h00} : 32'h0;
  assign root_slope = lnu_tables_pkg::rsqrt_slope({octave, first_sum[22:19]});

  // Keep m/2, C[j] and the sign and exponent of v for the later steps
  logic [31:0] half_m;
  logic [31:0] root_intercept;
  logic [8:0]  radicand_top;

  always_ff @(posedge clk) begin
    if (busy && (step == RADICAND_STEP)) begin
      half_m <= {2'b00, 6'b111111, octave, first_sum[22:0]};
      root_intercept <= lnu_tables_pkg::rsqrt_intercept({octave, first_sum[22:19]});
      radicand_top <= first_sum[31:23];
    end
  end

  // Scale the root estimate by 2**-q, or give the special result
  // For an exponent field E, q = floor((E - 127) / 2) = ceil(E / 2) - 64.
  logic        radicand_nan;
  logic        radicand_zero;
  logic        radicand_inf;
  logic        radicand_negative;
  logic [7:0]  half_exponent;
  logic [31:0] root_scaled;
  logic [31:0] root_result;

  assign radicand_zero = (radicand_top[7:0] == 8'h00);
  assign radicand_inf = (radicand_top[7:0] == 8'hFF);
  assign radicand_nan = radicand_inf && (half_m[22:0] != 23'h0);
  assign radicand_negative = radicand_top[8];
  assign half_exponent = {1'b0, radicand_top[7:1]} + {7'h00, radicand_top[0]};
  assign root_scaled = {product[31], product[30:23] + 8'd64 - half_exponent, product[22:0]};

  always_comb begin
    if (radicand_nan) begin
      root_result = lnu_pkg::FP32_QNAN;
    end else if (radicand_zero) begin
      root_result = 32'h7F800000;
    end else if (radicand_negative) begin
      root_result = lnu_pkg::FP32_QNAN;
    end else if (radicand_inf) begin
      root_result = 32'h0;
    end else begin
      root_result = root_scaled;
    end
  end

  // Select operands
  // The store holds the lane words at first (mean, M2, gmean and C of lane j
  // at words j, j+8, j+16 and j+24). The merges, in the order of the
  // specification, and the root steps then reuse the words as they fall free.
  logic [31:0] store [WORDS];

  always_ff @(posedge clk) begin
    case (step)
      7'd0: begin  // dm 0-1, dm 2-3
        first_x <= store[1];
        first_y <= store[0];
        first_subtract <= 1'b1;
        second_x <= store[3];
        second_y <= store[2];
        second_subtract <= 1'b1;
      end
      7'd1: begin  // dm 4-5, dm 6-7
        first_x <= store[5];
        first_y <= store[4];
        first_subtract <= 1'b1;
        second_x <= store[7];
        second_y <= store[6];
        second_subtract <= 1'b1;
      end
      7'd2: begin  // mean sum 0-1, mean sum 2-3
        first_x <= store[0];
        first_y <= store[1];
        first_subtract <= 1'b0;
        second_x <= store[2];
        second_y <= store[3];
        second_subtract <= 1'b0;
      end
      7'd3: begin  // dm * dm 0-1, mean sum 4-5, mean sum 6-7
        mul_x <= first_sum;
        mul_y <= first_sum;
        first_x <= store[4];
        first_y <= store[5];
        first_subtract <= 1'b0;
        second_x <= store[6];
        second_y <= store[7];
        second_subtract <= 1'b0;
      end
      7'd4: begin  // M2 pair 0-1, M2 pair 2-3, dm * dm 2-3
        first_x <= store[8];
        first_y <= store[9];
        first_subtract <= 1'b0;
        second_x <= store[10];
        second_y <= store[11];
        second_subtract <= 1'b0;
        mul_x <= store[1];
        mul_y <= store[1];
      end
      7'd5: begin  // M2 pair 4-5, dm * dm 4-5, M2 pair 6-7
        first_x <= store[12];
        first_y <= store[13];
        first_subtract <= 1'b0;
        mul_x <= store[2];
        mul_y <= store[2];
        second_x <= store[14];
        second_y <= store[15];
        second_subtract <= 1'b0;
      end
      7'd6: begin  // dm * dm 6-7, dm 0-3, dm 4-7
        mul_x <= store[3];
        mul_y <= store[3];
        first_x <= store[4];
        first_y <= store[5];
        first_subtract <= 1'b1;
        second_x <= second_half;
        second_y <= first_half;
        second_subtract <= 1'b1;
      end
      7'd7: begin  // dm * dm * n/2 0-1, mean sum 0-3, mean sum 4-7
        mul_x <= store[6];
        mul_y <= merge_half_q[0];
        first_x <= store[5];
        first_y <= store[4];
        first_subtract <= 1'b0;
        second_x <= store[8];
        second_y <= store[7];
        second_subtract <= 1'b0;
      end
      7'd8: begin  // dg 0-1, dm * dm * n/2 2-3, dg 2-3
        first_x <= store[17];
        first_y <= store[16];
        first_subtract <= 1'b1;
        mul_x <= store[5];
        mul_y <= merge_half_q[0];
        second_x <= store[19];
        second_y <= store[18];
        second_subtract <= 1'b1;
      end
      7'd9: begin  // dm * dm * n/2 4-5, dg 4-5, dg 6-7
        mul_x <= store[5];
        mul_y <= merge_half_q[0];
        first_x <= store[21];
        first_y <= store[20];
        first_subtract <= 1'b1;
        second_x <= store[23];
        second_y <= store[22];
        second_subtract <= 1'b1;
      end
      7'd10: begin  // M2 0-1, dm * dm * n/2 6-7, dm 0-7
        first_x <= store[4];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[5];
        mul_y <= merge_half_q[0];
        second_x <= second_half;
        second_y <= first_half;
        second_subtract <= 1'b1;
      end
      7'd11: begin  // gmean sum 0-1, M2 2-3, dm * dm 0-3
        second_x <= store[16];
        second_y <= store[17];
        second_subtract <= 1'b0;
        first_x <= store[6];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[9];
        mul_y <= store[9];
      end
      7'd12: begin  // gmean sum 2-3, M2 4-5, dm * dm 4-7
        second_x <= store[18];
        second_y <= store[19];
        second_subtract <= 1'b0;
        first_x <= store[7];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[10];
        mul_y <= store[10];
      end
      7'd13: begin  // gmean sum 4-5, M2 6-7, dm * dm 0-7
        second_x <= store[20];
        second_y <= store[21];
        second_subtract <= 1'b0;
        first_x <= store[8];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= second_sum;
        mul_y <= second_sum;
      end
      7'd14: begin  // gmean sum 6-7, M2 pair 0-3, dm * dm * n/2 0-3
        second_x <= store[22];
        second_y <= store[23];
        second_subtract <= 1'b0;
        first_x <= store[8];
        first_y <= first_sum;
        first_subtract <= 1'b0;
        mul_x <= product;
        mul_y <= merge_half_q[1];
      end
      7'd15: begin  // C pair 0-1, C pair 2-3, dm * dm * n/2 4-7
        first_x <= store[24];
        first_y <= store[25];
        first_subtract <= 1'b0;
        second_x <= store[26];
        second_y <= store[27];
        second_subtract <= 1'b0;
        mul_x <= product;
        mul_y <= merge_half_q[1];
      end
      7'd16: begin  // C pair 4-5, M2 pair 4-7, dm * dm * n/2 0-7
        second_x <= store[28];
        second_y <= store[29];
        second_subtract <= 1'b0;
        first_x <= store[15];
        first_y <= first_sum;
        first_subtract <= 1'b0;
        mul_x <= product;
        mul_y <= merge_half_q[2];
      end
      7'd17: begin  // dg * dm 0-1, C pair 6-7, M2 0-3
        mul_x <= store[6];
        mul_y <= store[0];
        second_x <= store[30];
        second_y <= store[31];
        second_subtract <= 1'b0;
        first_x <= first_sum;
        first_y <= product;
        first_subtract <= 1'b0;
      end
      7'd18: begin  // dg * dm 2-3, dg 0-3, dg 4-7
        mul_x <= store[11];
        mul_y <= store[1];
        first_x <= store[14];
        first_y <= store[8];
        first_subtract <= 1'b1;
        second_x <= store[0];
        second_y <= store[15];
        second_subtract <= 1'b1;
      end
      7'd19: begin  // dg * dm 4-5, gmean sum 0-3, M2 4-7
        mul_x <= store[7];
        mul_y <= store[2];
        second_x <= store[8];
        second_y <= store[14];
        second_subtract <= 1'b0;
        first_x <= first_sum;
        first_y <= store[11];
        first_subtract <= 1'b0;
      end
      7'd20: begin  // dg * dm 6-7, gmean sum 4-7, mean sum 0-7
        mul_x <= store[12];
        mul_y <= store[3];
        first_x <= store[15];
        first_y <= store[0];
        first_subtract <= 1'b0;
        second_x <= store[5];
        second_y <= store[4];
        second_subtract <= 1'b0;
      end
      7'd21: begin  // dg * dm * n/2 0-1
        mul_x <= store[0];
        mul_y <= merge_half_q[0];
      end
      7'd22: begin  // dg * dm * n/2 2-3, M2 pair 0-7
        mul_x <= store[0];
        mul_y <= merge_half_q[0];
        first_x <= store[4];
        first_y <= first_sum;
        first_subtract <= 1'b0;
      end
      7'd23: begin  // dg * dm * n/2 4-5, dg 0-7, gmean sum 0-7
        mul_x <= store[0];
        mul_y <= merge_half_q[0];
        first_x <= first_half;
        first_y <= store[4];
        first_subtract <= 1'b1;
        second_x <= store[4];
        second_y <= first_half;
        second_subtract <= 1'b0;
      end
      7'd24: begin  // C 0-1, dg * dm * n/2 6-7
        first_x <= store[1];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[0];
        mul_y <= merge_half_q[0];
      end
      7'd25: begin  // C 2-3, dg * dm 0-3, M2 0-7
        second_x <= store[6];
        second_y <= product;
        second_subtract <= 1'b0;
        mul_x <= store[5];
        mul_y <= store[9];
        first_x <= first_sum;
        first_y <= store[7];
        first_subtract <= 1'b0;
      end
      7'd26: begin  // C 4-5, dg * dm 4-7
        first_x <= store[2];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[8];
        mul_y <= store[10];
      end
      7'd27: begin  // C 6-7, dg * dm 0-7
        first_x <= store[3];
        first_y <= product;
        first_subtract <= 1'b0;
        mul_x <= store[0];
        mul_y <= store[13];
      end
      7'd28: begin  // C pair 0-3, var
        first_x <= store[0];
        first_y <= second_sum;
        first_subtract <= 1'b0;
        mul_x <= first_sum;
        mul_y <= inv_width_q;
      end
      7'd29: begin  // dg * dm * n/2 0-3
        mul_x <= store[0];
        mul_y <= merge_half_q[1];
      end
      7'd30: begin  // C pair 4-7, dg * dm * n/2 4-7
        first_x <= store[0];
        first_y <= first_sum;
        first_subtract <= 1'b0;
        mul_x <= store[1];
        mul_y <= merge_half_q[1];
      end
      7'd31: begin  // dg * dm * n/2 0-7, v
        mul_x <= store[0];
        mul_y <= merge_half_q[2];
        first_x <= product;
        first_y <= epsilon_q;
        first_subtract <= 1'b0;
      end
      7'd32: begin  // C 0-3
        first_x <= store[0];
        first_y <= product;
        first_subtract <= 1'b0;
      end
      7'd33: begin  // C 4-7
        first_x <= first_sum;
        first_y <= product;
        first_subtract <= 1'b0;
      end
      7'd34: begin  // B * f
        mul_x <= root_slope;
        mul_y <= root_fraction;
      end
      7'd36: begin  // C pair 0-7
        first_x <= store[1];
        first_y <= first_sum;
        first_subtract <= 1'b0;
      end
      7'd37: begin  // seed
        first_x <= root_intercept;
        first_y <= product;
        first_subtract <= 1'b0;
      end
      7'd39: begin  // C 0-7
        first_x <= first_sum;
        first_y <= store[0];
        first_subtract <= 1'b0;
      end
      7'd40: begin  // y * y
        mul_x <= first_sum;
        mul_y <= first_sum;
      end
      7'd42: begin  // C * invW
        mul_x <= first_sum;
        mul_y <= inv_width_q;
      end
      7'd43: begin  // m/2 * y * y
        mul_x <= half_m;
        mul_y <= product;
      end
      7'd46: begin  // 1.5 - m/2 * y * y
        first_x <= FP32_ONE_HALF;
        first_y <= product;
        first_subtract <= 1'b1;
      end
      7'd49: begin  // first step
        mul_x <= store[0];
        mul_y <= first_sum;
      end
      7'd52: begin  // y * y
        mul_x <= product;
        mul_y <= product;
      end
      7'd55: begin  // m/2 * y * y
        mul_x <= half_m;
        mul_y <= product;
      end
      7'd58: begin  // 1.5 - m/2 * y * y
        first_x <= FP32_ONE_HALF;
        first_y <= product;
        first_subtract <= 1'b1;
      end
      7'd61: begin  // second step
        mul_x <= store[0];
        mul_y <= first_sum;
      end
      7'd64: begin  // C * invW * rstd
        mul_x <= store[1];
        mul_y <= root_result;
      end
      default: begin
      end
    endcase
  end

  // Load the lane words, then write the results that are read later
  always_ff @(posedge clk) begin
    if (start) begin
      for (int lane = 0; lane < 8; lane++) begin
        store[lane] <= lane_mean[32 * lane +: 32];
        store[lane + 8] <= lane_m2[32 * lane +: 32];
        store[lane + 16] <= lane_gmean[32 * lane +: 32];
        store[lane + 24] <= lane_comoment[32 * lane +: 32];
      end
    end else if (busy) begin
      case (step)
        7'd3: begin
          store[0] <= first_sum;
          store[1] <= second_sum;
        end
        7'd4: begin
          store[2] <= first_sum;
          store[3] <= second_sum;
        end
        7'd5: begin
          store[4] <= second_half;
          store[5] <= first_half;
        end
        7'd6: begin
          store[6] <= product;
          store[7] <= second_half;
          store[8] <= first_half;
        end
        7'd7: begin
          store[4] <= first_sum;
          store[5] <= product;
          store[6] <= second_sum;
        end
        7'd8: begin
          store[5] <= product;
          store[7] <= first_sum;
          store[8] <= second_sum;
        end
        7'd9: begin
          store[5] <= product;
          store[9] <= first_sum;
          store[10] <= second_sum;
        end
        7'd10: begin
          store[4] <= second_half;
          store[5] <= first_half;
        end
        7'd11: begin
          store[6] <= first_sum;
          store[11] <= second_sum;
        end
        7'd12: begin
          store[7] <= first_sum;
          store[12] <= second_sum;
        end
        7'd13: begin
          store[8] <= first_sum;
          store[13] <= second_sum;
        end
        7'd14: begin
          store[8] <= second_half;
        end
        7'd15: begin
          store[14] <= second_half;
          store[15] <= first_sum;
        end
        7'd16: begin
          store[15] <= second_half;
        end
        7'd17: begin
          store[0] <= second_half;
        end
        7'd18: begin
          store[1] <= first_sum;
          store[6] <= second_sum;
          store[11] <= product;
        end
        7'd19: begin
          store[2] <= second_sum;
          store[7] <= product;
        end
        7'd20: begin
          store[0] <= product;
          store[3] <= second_sum;
          store[4] <= first_sum;
        end
        7'd21: begin
          store[0] <= product;
          store[5] <= first_sum;
          store[8] <= second_sum;
        end
        7'd22: begin
          store[0] <= product;
          store[4] <= second_half;
        end
        7'd23: begin
          store[0] <= product;
        end
        7'd26: begin
          store[0] <= first_sum;
        end
        7'd27: begin
          store[0] <= first_sum;
        end
        7'd28: begin
          store[0] <= product;
        end
        7'd29: begin
          store[0] <= first_sum;
          store[1] <= product;
        end
        7'd30: begin
          store[0] <= product;
        end
        7'd31: begin
          store[0] <= first_sum;
        end
        7'd34: begin
          store[0] <= product;
        end
        7'd35: begin
          store[1] <= first_sum;
        end
        7'd40: begin
          store[0] <= first_sum;
        end
        7'd45: begin
          store[1] <= product;
        end
        7'd52: begin
          store[0] <= product;
        end
        default: begin
        end
      endcase
    end
  end

  // Capture the row constants
  // grad_term is the multiplier output, which holds once the unit stops.
  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == MEAN_STEP) begin
        mean <= second_half;
      end
      if (backward_q && (step == GMEAN_STEP)) begin
        gmean <= second_half;
      end
      if (step == ROOT_STEP) begin
        rstd <= root_result;
      end
    end
  end

  assign grad_term = product;

endmodule
