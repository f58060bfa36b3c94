// Lane accumulator merge

module lnu_lane_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         backward,
  input  logic [31:0]  half_count,
  input  logic [31:0]  count,
  input  logic [127:0] acc_mean,
  input  logic [127:0] acc_m2,
  input  logic [127:0] acc_gmean,
  input  logic [127:0] acc_comoment,
  output logic         done,
  output logic [31:0]  mean,
  output logic [31:0]  m2,
  output logic [31:0]  gmean,
  output logic [31:0]  comoment
);

  localparam int WORDS = 18;
  localparam logic [4:0] LAST_STEP = 5'd25;

  // Step counter, eight steps a merge
  logic       busy;
  logic [4:0] step;
  logic [2:0] slot;

  assign slot = step[2:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (step == LAST_STEP);
      if (start) begin
        busy <= 1'b1;
        step <= 5'd0;
      end else if (busy) begin
        busy <= (step != LAST_STEP);
        step <= step + 5'd1;
      end
    end
  end

  // Sample the merge counts and mode
  // The multiplier takes n/2 from merge_count, which moves on to W/32 before
  // the second-level merge.
  logic [31:0] merge_count;
  logic [31:0] count_q;
  logic        backward_q;

  always_ff @(posedge clk) begin
    if (start) begin
      merge_count <= half_count;
      count_q <= count;
      backward_q <= backward;
    end else if (busy && (step == 5'd15)) begin
      merge_count <= count_q;
    end
  end

  // Shared adder and multiplier
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        subtract;
  logic [31:0] sum;
  logic [31:0] sum_half;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] product;
  logic [31:0] mean_difference;

  lnu_fp_add u_add (
    .clk(clk),
    .enable(busy),
    .a(add_a),
    .b(add_b),
    .subtract(subtract),
    .sum(sum)
  );

  lnu_fp_mul u_mul (
    .clk(clk),
    .enable(busy),
    .a(mul_a),
    .b(mul_b),
    .product(product)
  );

  lnu_seq_half u_half (
    .value(sum),
    .result(sum_half)
  );

  // Operand line
  // The line shifts down one word every cycle. Accumulator j starts in words
  // 4j+2 to 4j+5 (mean, gmean, M2, co-moment), so that the adder finds the
  // pair it needs at words 6 and 2, and two steps later at words 4 and 0.
  // The first-level results re-enter the line at the word that brings them
  // to the same taps in time for the second-level merge.
  logic [31:0] operands [WORDS];
  logic [31:0] operands_next [WORDS];
  logic [31:0] result_word;

  assign result_word = slot[2] ? sum_half : sum;

  always_comb begin
    for (int word = 0; word < WORDS - 1; word++) begin
      operands_next[word] = operands[word + 1];
    end
    operands_next[WORDS - 1] = 32'h0;
    case (step)
      5'd4, 5'd5: operands_next[13] = result_word;
      5'd8, 5'd9: operands_next[11] = result_word;
      5'd12, 5'd13: operands_next[9] = result_word;
      5'd16, 5'd17: operands_next[7] = result_word;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      operands[word] <= operands_next[word];
    end
    if (start) begin
      for (int index = 0; index < 4; index++) begin
        operands[4 * index + 2] <= acc_mean[32 * index +: 32];
        operands[4 * index + 3] <= acc_gmean[32 * index +: 32];
        operands[4 * index + 4] <= acc_m2[32 * index +: 32];
        operands[4 * index + 5] <= acc_comoment[32 * index +: 32];
      end
    end
  end

  // Decode the operand selects one step ahead
  // The selects leave flip-flops, one set for each port, which keeps the step
  // decode out of the adder and multiplier input paths.
  logic [2:0] slot_ahead;
  logic       add_a_far;
  logic       add_a_near;
  logic       add_a_results;
  logic       add_b_far;
  logic       add_b_near;
  logic       add_b_results;
  logic       mul_from_product;
  logic       mul_by_sum;
  logic       mul_by_difference;
  logic       mul_by_count;

  assign slot_ahead = start ? 3'd0 : slot + 3'd1;

  always_ff @(posedge clk) begin
    add_a_far <= (slot_ahead <= 3'd1);
    add_a_near <= (slot_ahead >= 3'd2) && (slot_ahead <= 3'd5);
    add_a_results <= (slot_ahead >= 3'd6);
    add_b_far <= (slot_ahead <= 3'd1);
    add_b_near <= (slot_ahead >= 3'd2) && (slot_ahead <= 3'd5);
    add_b_results <= (slot_ahead >= 3'd6);
    subtract <= (slot_ahead <= 3'd1);
    mul_from_product <= (slot_ahead == 3'd4) || (slot_ahead == 3'd5);
    mul_by_sum <= (slot_ahead <= 3'd2) || (slot_ahead >= 3'd6);
    mul_by_difference <= (slot_ahead == 3'd3);
    mul_by_count <= (slot_ahead == 3'd4) || (slot_ahead == 3'd5);
  end

  // Select adder operands
  // Slots 0 and 1 form dm and dg from words 6 and 2. Slots 2 to 5 form the
  // sums and the M2 and C pairs from words 4 and 0, and slots 6 and 7 close
  // M2 and C with the products.
  assign add_a = ({32{add_a_far}} & operands[6]) | ({32{add_a_near}} & operands[4]) | ({32{add_a_results}} & sum);
  assign add_b = ({32{add_b_far}} & operands[2]) | ({32{add_b_near}} & operands[0]) | ({32{add_b_results}} & product);

  // Select multiplier operands
  assign mul_a = mul_from_product ? product : sum;
  assign mul_b = ({32{mul_by_sum}} & sum) | ({32{mul_by_difference}} & mean_difference) | ({32{mul_by_count}} & merge_count);

  // Hold dm for dg * dm
  always_ff @(posedge clk) begin
    if (busy && (slot == 3'd2)) begin
      mean_difference <= sum;
    end
  end

  // Capture the lane statistics
  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        5'd20: begin
          mean <= sum_half;
        end
        5'd21: begin
          if (backward_q) begin
            gmean <= sum_half;
          end
        end
        5'd24: begin
          m2 <= sum;
        end
        5'd25: begin
          if (backward_q) begin
            comoment <= sum;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
