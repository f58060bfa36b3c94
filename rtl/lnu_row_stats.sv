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

  localparam int MEAN_WORDS = 20;
  localparam int GRAD_WORDS = 21;
  localparam int CONSTANTS = 5;
  localparam logic [5:0] LAST_STEP = 6'd62;
  localparam logic [31:0] FP32_ONE_HALF = 32'h3FC00000;

  // Step counter
  // Merge k (k = 0 to 5) starts at step 4k. In its four slots the mean adder
  // runs dm, s, t, M2 and the gradient adder, one step later, dg, gs, u, C.
  // Merge 6 starts at step 26 rather than 24, so that it reads the results of
  // merge 5 from the operand lines and never from an adder output.
  logic       busy;
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= 6'd0;
      end else if (busy) begin
        busy <= (step != LAST_STEP);
        step <= step + 6'd1;
      end
    end
  end

  // Sample the row constants and mode
  // The constants wait in a queue in the order of use: n/2 of the three merge
  // levels, then invW. Epsilon stays behind invW, and C * invW later takes
  // the place of invW for the last product.
  logic [31:0] constants [CONSTANTS];
  logic        backward_q;
  logic [31:0] product;

  always_ff @(posedge clk) begin
    if (start) begin
      constants[0] <= merge_half_1;
      constants[1] <= merge_half_2;
      constants[2] <= merge_half_3;
      constants[3] <= inv_width;
      constants[4] <= epsilon;
      backward_q <= backward;
    end else if (busy && ((step == 6'd19) || (step == 6'd27) || (step == 6'd31))) begin
      for (int index = 0; index < CONSTANTS - 1; index++) begin
        constants[index] <= constants[index + 1];
      end
    end else if (busy && (step == 6'd38)) begin
      constants[0] <= product;
    end
  end

  // Adders for the mean side and the gradient side, one shared multiplier
  // The gradient adder stops after C of the last merge, so its output holds C
  // for C * invW.
  logic [31:0] mean_a;
  logic [31:0] mean_b;
  logic        mean_subtract;
  logic [31:0] mean_sum;
  logic [31:0] mean_sum_half;
  logic [31:0] grad_a;
  logic [31:0] grad_b;
  logic        grad_subtract;
  logic [31:0] grad_sum;
  logic [31:0] grad_sum_half;
  logic [31:0] mul_a;
  logic [31:0] mul_b;

  lnu_fp_add u_mean_add (
    .clk(clk),
    .enable(busy),
    .a(mean_a),
    .b(mean_b),
    .subtract(mean_subtract),
    .sum(mean_sum)
  );

  lnu_fp_add u_grad_add (
    .clk(clk),
    .enable(busy && backward_q && (step <= 6'd35)),
    .a(grad_a),
    .b(grad_b),
    .subtract(grad_subtract),
    .sum(grad_sum)
  );

  lnu_fp_mul u_mul (
    .clk(clk),
    .enable(busy),
    .a(mul_a),
    .b(mul_b),
    .product(product)
  );

  lnu_seq_half u_mean_half (
    .value(mean_sum),
    .result(mean_sum_half)
  );

  lnu_seq_half u_grad_half (
    .value(grad_sum),
    .result(grad_sum_half)
  );

  // Holding registers, reused by the reciprocal root after the merges
  logic [31:0] mean_difference;   // dm, then m/2
  logic [31:0] moment_product;    // dm * dm * n/2
  logic [31:0] grad_product;      // dg * dm * n/2, then B[j], the estimate y and rstd
  logic [8:0]  radicand_top;      // sign and exponent of v

  // Split the radicand v into m * 2**(2q)
  // The subtraction f = m - start reads v from the adder output in the step
  // it appears. The segment and m/2 are kept for the later steps.
  logic        octave;
  logic [31:0] root_m;
  logic [31:0] root_start;
  logic [31:0] half_m_next;
  logic [4:0]  segment;

  assign octave = !mean_sum[23];
  assign root_m = {1'b0, octave ? 8'd128 : 8'd127, mean_sum[22:0]};
  assign root_start = {1'b0, octave ? 8'd128 : 8'd127, mean_sum[22:19], 19'h00000};
  assign half_m_next = {2'b00, 6'b111111, octave, mean_sum[22:0]};
  assign segment = mean_difference[23:19];

  // Operand lines
  // Both lines shift down one word every cycle. For merge k the mean line
  // holds mean_a, mean_b, M2_a, M2_b at words 4k+2, 4k+4, 4k+5, 4k+7 when the
  // row starts, and the gradient line holds gmean and C one word higher.
  // Each adder then finds its pair at words 4 and 2, and two or more steps
  // later at words 2 and 0. A merge result enters the line at the word that
  // brings it to the same taps when the next level reads it. After the
  // merges the mean line carries the root constants to word 2.
  logic [31:0] mean_line [MEAN_WORDS];
  logic [31:0] mean_line_next [MEAN_WORDS];
  logic [31:0] grad_line [GRAD_WORDS];
  logic [31:0] grad_line_next [GRAD_WORDS];
  logic        mean_entry_valid;
  logic [4:0]  mean_entry_word;
  logic [31:0] mean_entry;
  logic        grad_entry_valid;
  logic [4:0]  grad_entry_word;
  logic        grad_entry_half;

  always_comb begin
    mean_entry_valid = busy;
    mean_entry_word = 5'd0;
    mean_entry = mean_sum;
    case (step)
      6'd4: begin
        mean_entry_word = 5'd13;
        mean_entry = mean_sum_half;
      end
      6'd8: begin
        mean_entry_word = 5'd11;
        mean_entry = mean_sum_half;
      end
      6'd9: begin
        mean_entry_word = 5'd11;
      end
      6'd12: begin
        mean_entry_word = 5'd9;
        mean_entry = mean_sum_half;
      end
      6'd13: begin
        mean_entry_word = 5'd9;
      end
      6'd16, 6'd20: begin
        mean_entry_word = 5'd7;
        mean_entry = mean_sum_half;
      end
      6'd17: begin
        mean_entry_word = 5'd7;
      end
      6'd21: begin
        mean_entry_word = 5'd5;
      end
      6'd24: begin
        mean_entry_word = 5'd5;
        mean_entry = mean_sum_half;
      end
      6'd25: begin
        mean_entry_word = 5'd6;
      end
      6'd29: begin
        mean_entry_word = 5'd0;
      end
      6'd35: begin
        mean_entry_word = 5'd2;
        mean_entry = constants[1];
      end
      6'd41: begin
        mean_entry_word = 5'd2;
        mean_entry = lnu_tables_pkg::rsqrt_intercept(segment);
      end
      6'd47, 6'd55: begin
        mean_entry_word = 5'd2;
        mean_entry = FP32_ONE_HALF;
      end
      default: begin
        mean_entry_valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    grad_entry_valid = busy;
    grad_entry_word = 5'd0;
    grad_entry_half = 1'b0;
    case (step)
      6'd5: begin
        grad_entry_word = 5'd13;
        grad_entry_half = 1'b1;
      end
      6'd9: begin
        grad_entry_word = 5'd11;
        grad_entry_half = 1'b1;
      end
      6'd10: begin
        grad_entry_word = 5'd11;
      end
      6'd13: begin
        grad_entry_word = 5'd9;
        grad_entry_half = 1'b1;
      end
      6'd14: begin
        grad_entry_word = 5'd9;
      end
      6'd17, 6'd21: begin
        grad_entry_word = 5'd7;
        grad_entry_half = 1'b1;
      end
      6'd18: begin
        grad_entry_word = 5'd7;
      end
      6'd22, 6'd26: begin
        grad_entry_word = 5'd5;
      end
      6'd25: begin
        grad_entry_word = 5'd5;
        grad_entry_half = 1'b1;
      end
      6'd30: begin
        grad_entry_word = 5'd3;
      end
      default: begin
        grad_entry_valid = 1'b0;
      end
    endcase
  end

  always_comb begin
    for (int word = 0; word < MEAN_WORDS - 1; word++) begin
      mean_line_next[word] = mean_line[word + 1];
    end
    mean_line_next[MEAN_WORDS - 1] = 32'h0;
    if (mean_entry_valid) begin
      mean_line_next[mean_entry_word] = mean_entry;
    end
  end

  always_comb begin
    for (int word = 0; word < GRAD_WORDS - 1; word++) begin
      grad_line_next[word] = grad_line[word + 1];
    end
    grad_line_next[GRAD_WORDS - 1] = 32'h0;
    if (grad_entry_valid) begin
      grad_line_next[grad_entry_word] = grad_entry_half ? grad_sum_half : grad_sum;
    end
  end

  // Load lane j at words 2j+2 and 2j+5 (mean line), 2j+3 and 2j+6 (gradient line)
  always_ff @(posedge clk) begin
    for (int word = 0; word < MEAN_WORDS; word++) begin
      mean_line[word] <= mean_line_next[word];
    end
    for (int word = 0; word < GRAD_WORDS; word++) begin
      grad_line[word] <= grad_line_next[word];
    end
    if (start) begin
      for (int lane = 0; lane < 8; lane++) begin
        mean_line[2 * lane + 2] <= lane_mean[32 * lane +: 32];
        mean_line[2 * lane + 5] <= lane_m2[32 * lane +: 32];
        grad_line[2 * lane + 3] <= lane_gmean[32 * lane +: 32];
        grad_line[2 * lane + 6] <= lane_comoment[32 * lane +: 32];
      end
    end
  end

  // Decode the operand selects one step ahead
  // The selects leave flip-flops, which keeps the step decode out of the
  // adder and multiplier input paths.
  logic [5:0] step_ahead;
  logic [1:0] slot_ahead;
  logic       mean_a_far;
  logic       mean_a_near;
  logic       mean_a_sum;
  logic       mean_a_root;
  logic       mean_b_far;
  logic       mean_b_near;
  logic       mean_b_moment;
  logic       mean_b_product;
  logic       mean_b_start;
  logic       grad_a_far;
  logic       grad_a_near;
  logic       grad_a_sum;
  logic       grad_b_far;
  logic       grad_b_near;
  logic       grad_b_product;
  logic       mul_a_sum;
  logic       mul_a_grad;
  logic       mul_a_product;
  logic       mul_a_estimate;
  logic       mul_b_sum;
  logic       mul_b_product;
  logic       mul_b_difference;
  logic       mul_b_constant;

  assign step_ahead = start ? 6'd0 : step + 6'd1;
  assign slot_ahead = step_ahead[1:0];

  // Mean adder: dm, s, t, M2 for each merge, then the root steps
  // Each port has its own selects, which keeps their fanout low.
  always_ff @(posedge clk) begin
    mean_a_far <= 1'b0;
    mean_a_near <= 1'b0;
    mean_a_sum <= 1'b0;
    mean_a_root <= 1'b0;
    mean_b_far <= 1'b0;
    mean_b_near <= 1'b0;
    mean_b_moment <= 1'b0;
    mean_b_product <= 1'b0;
    mean_b_start <= 1'b0;
    mean_subtract <= 1'b0;
    if (step_ahead < 6'd24) begin
      case (slot_ahead)
        2'd0: begin
          mean_a_far <= 1'b1;
          mean_b_far <= 1'b1;
          mean_subtract <= 1'b1;
        end
        2'd3: begin
          mean_a_sum <= 1'b1;
          mean_b_moment <= 1'b1;
        end
        default: begin
          mean_a_near <= 1'b1;
          mean_b_near <= 1'b1;
        end
      endcase
    end else begin
      case (step_ahead)
        6'd25, 6'd28, 6'd30: begin
          mean_a_near <= 1'b1;
          mean_b_near <= 1'b1;
        end
        6'd26: begin
          mean_a_far <= 1'b1;
          mean_b_far <= 1'b1;
          mean_subtract <= 1'b1;
        end
        6'd27: begin
          mean_a_sum <= 1'b1;
          mean_b_moment <= 1'b1;
        end
        6'd32: begin
          mean_a_sum <= 1'b1;
          mean_b_product <= 1'b1;
        end
        6'd36, 6'd42: begin
          mean_a_near <= 1'b1;
          mean_b_product <= 1'b1;
        end
        6'd38: begin
          mean_a_root <= 1'b1;
          mean_b_start <= 1'b1;
          mean_subtract <= 1'b1;
        end
        6'd48, 6'd56: begin
          mean_a_near <= 1'b1;
          mean_b_product <= 1'b1;
          mean_subtract <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Gradient adder: dg, gs, u, C for each merge
  always_ff @(posedge clk) begin
    grad_a_far <= 1'b0;
    grad_a_near <= 1'b0;
    grad_a_sum <= 1'b0;
    grad_b_far <= 1'b0;
    grad_b_near <= 1'b0;
    grad_b_product <= 1'b0;
    grad_subtract <= 1'b0;
    if (step_ahead <= 6'd24) begin
      case (slot_ahead)
        2'd1: begin
          grad_a_far <= 1'b1;
          grad_b_far <= 1'b1;
          grad_subtract <= 1'b1;
        end
        2'd0: begin
          grad_a_sum <= 1'b1;
          grad_b_product <= 1'b1;
        end
        default: begin
          grad_a_near <= 1'b1;
          grad_b_near <= 1'b1;
        end
      endcase
    end else begin
      case (step_ahead)
        6'd26, 6'd29, 6'd32: begin
          grad_a_near <= 1'b1;
          grad_b_near <= 1'b1;
        end
        6'd27: begin
          grad_a_far <= 1'b1;
          grad_b_far <= 1'b1;
          grad_subtract <= 1'b1;
        end
        6'd28, 6'd34: begin
          grad_a_sum <= 1'b1;
          grad_b_product <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Multiplier: dm * dm, dg * dm and the two n/2 products of each merge,
  // then var, C * invW and the root steps
  always_ff @(posedge clk) begin
    mul_a_sum <= 1'b0;
    mul_a_grad <= 1'b0;
    mul_a_product <= 1'b0;
    mul_a_estimate <= 1'b0;
    mul_b_sum <= 1'b0;
    mul_b_product <= 1'b0;
    mul_b_difference <= 1'b0;
    mul_b_constant <= 1'b0;
    if (step_ahead < 6'd26) begin
      case (slot_ahead)
        2'd2: begin
          mul_a_sum <= 1'b1;
          mul_b_sum <= 1'b1;
        end
        2'd3: begin
          mul_a_grad <= 1'b1;
          mul_b_difference <= 1'b1;
        end
        default: begin
          mul_a_product <= 1'b1;
          mul_b_constant <= 1'b1;
        end
      endcase
    end else begin
      case (step_ahead)
        6'd28, 6'd44: begin
          mul_a_sum <= 1'b1;
          mul_b_sum <= 1'b1;
        end
        6'd29: begin
          mul_a_grad <= 1'b1;
          mul_b_difference <= 1'b1;
        end
        6'd30, 6'd31: begin
          mul_a_product <= 1'b1;
          mul_b_constant <= 1'b1;
        end
        6'd34: begin
          mul_a_sum <= 1'b1;
          mul_b_constant <= 1'b1;
        end
        6'd36: begin
          mul_a_grad <= 1'b1;
          mul_b_constant <= 1'b1;
        end
        6'd40, 6'd50, 6'd58: begin
          mul_a_estimate <= 1'b1;
          mul_b_sum <= 1'b1;
        end
        6'd46, 6'd54: begin
          mul_a_product <= 1'b1;
          mul_b_difference <= 1'b1;
        end
        6'd52: begin
          mul_a_product <= 1'b1;
          mul_b_product <= 1'b1;
        end
        6'd61: begin
          mul_a_estimate <= 1'b1;
          mul_b_constant <= 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Select operands
  assign mean_a = ({32{mean_a_far}} & mean_line[4])
                | ({32{mean_a_near}} & mean_line[2])
                | ({32{mean_a_sum}} & mean_sum)
                | ({32{mean_a_root}} & root_m);
  assign mean_b = ({32{mean_b_far}} & mean_line[2])
                | ({32{mean_b_near}} & mean_line[0])
                | ({32{mean_b_moment}} & moment_product)
                | ({32{mean_b_product}} & product)
                | ({32{mean_b_start}} & root_start);
  assign grad_a = ({32{grad_a_far}} & grad_line[4])
                | ({32{grad_a_near}} & grad_line[2])
                | ({32{grad_a_sum}} & grad_sum);
  assign grad_b = ({32{grad_b_far}} & grad_line[2])
                | ({32{grad_b_near}} & grad_line[0])
                | ({32{grad_b_product}} & grad_product);
  assign mul_a = ({32{mul_a_sum}} & mean_sum)
               | ({32{mul_a_grad}} & grad_sum)
               | ({32{mul_a_product}} & product)
               | ({32{mul_a_estimate}} & grad_product);
  assign mul_b = ({32{mul_b_sum}} & mean_sum)
               | ({32{mul_b_product}} & product)
               | ({32{mul_b_difference}} & mean_difference)
               | ({32{mul_b_constant}} & constants[0]);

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
  assign radicand_nan = radicand_inf && (mean_difference[22:0] != 23'h0);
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

  // Update holding registers
  always_ff @(posedge clk) begin
    if (busy) begin
      if (((step < 6'd24) && (step[1:0] == 2'd2)) || (step == 6'd28)) begin
        mean_difference <= mean_sum;
      end
      if ((step < 6'd28) && (step[1:0] == 2'd2)) begin
        moment_product <= product;
      end
      if (((step < 6'd28) && (step[1:0] == 2'd3)) || (step == 6'd33)) begin
        grad_product <= product;
      end
      case (step)
        6'd38: begin
          mean_difference <= half_m_next;
          radicand_top <= mean_sum[31:23];
          grad_product <= lnu_tables_pkg::rsqrt_slope({octave, mean_sum[22:19]});
        end
        6'd44: begin
          grad_product <= mean_sum;
        end
        6'd52: begin
          grad_product <= product;
        end
        6'd60: begin
          grad_product <= root_result;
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
      case (step)
        6'd30: begin
          mean <= mean_sum_half;
        end
        6'd31: begin
          if (backward_q) begin
            gmean <= grad_sum_half;
          end
        end
        6'd60: begin
          rstd <= root_result;
        end
        default: begin
        end
      endcase
    end
  end

  assign grad_term = product;

endmodule
