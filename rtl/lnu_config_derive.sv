// Configuration reciprocals

module lnu_config_derive (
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

  localparam logic [4:0] LAST_STEP = 5'd19;
  localparam logic [31:0] FP32_TWO = 32'h40000000;

  // Step counter
  // The two reciprocals share the adder and multiplier on alternate steps,
  // W on even steps and 65536 - rate on odd steps.
  logic       busy;
  logic [4:0] step;
  logic [3:0] pair;
  logic       rate_side;

  assign pair = step[4:1];
  assign rate_side = step[0];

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

  // Convert the divisors when sampled
  logic [31:0] width_value;
  logic [31:0] rate_value;
  logic [16:0] kept_span;
  logic [31:0] width_divisor;
  logic [31:0] rate_divisor;

  assign kept_span = 17'h10000 - {1'b0, rate};

  lnu_int_to_fp32 u_width_value (
    .value({10'h000, width}),
    .result(width_value)
  );

  lnu_int_to_fp32 u_rate_value (
    .value({7'h00, kept_span}),
    .result(rate_value)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      width_divisor <= width_value;
      rate_divisor <= rate_value;
    end
  end

  // Divide W by powers of two on the exponent
  assign half_count = {width_divisor[31], width_divisor[30:23] - 8'd6, width_divisor[22:0]};
  assign count = {width_divisor[31], width_divisor[30:23] - 8'd5, width_divisor[22:0]};
  assign merge_half_1 = {width_divisor[31], width_divisor[30:23] - 8'd4, width_divisor[22:0]};
  assign merge_half_2 = {width_divisor[31], width_divisor[30:23] - 8'd3, width_divisor[22:0]};
  assign merge_half_3 = {width_divisor[31], width_divisor[30:23] - 8'd2, width_divisor[22:0]};

  // Split the divisor into m * 2**q, for this step and the next
  // The operands of the next step are prepared in registers, so that neither
  // the divisor choice nor the seed table sits in front of the adder or the
  // multiplier. A start prepares the first step from the converted width.
  logic [3:0]  pair_ahead;
  logic        side_ahead;
  logic [3:0]  segment;
  logic [31:0] divisor_ahead;
  logic [3:0]  segment_ahead;
  logic [31:0] divisor_m_ahead;
  logic [31:0] segment_start_ahead;
  logic [31:0] estimate_ahead;

  assign pair_ahead = start ? 4'd0 : pair + {3'b000, rate_side};
  assign side_ahead = !start && !rate_side;
  assign segment = rate_side ? rate_divisor[22:19] : width_divisor[22:19];
  assign divisor_ahead = start ? width_value : (side_ahead ? rate_divisor : width_divisor);
  assign segment_ahead = divisor_ahead[22:19];
  assign divisor_m_ahead = {divisor_ahead[31], 8'h7F, divisor_ahead[22:0]};
  assign segment_start_ahead = {divisor_ahead[31], 8'h7F, segment_ahead, 19'h00000};
  assign estimate_ahead = side_ahead ? scale : inv_width;

  // Shared adder and multiplier
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        subtract;
  logic [31:0] sum;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] product;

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

  // Prepare the operands of the next step
  // Each reciprocal takes one step of every pair:
  //   pair 0: f = m - start, y = B[j]     pair 1: B[j] * f
  //   pair 2: y = C[j] + B[j] * f         pair 3: m * y
  //   pair 4: 2 - m * y                   pair 5: y * (2 - m * y)
  //   pair 6: m * y                       pair 7: 2 - m * y
  //   pair 8: y * (2 - m * y)             pair 9: y * 2**-q
  logic [31:0] add_first;
  logic [31:0] add_second;
  logic [31:0] mul_second;
  logic        add_second_held;
  logic        mul_from_product;
  logic [7:0]  exponent_shift;

  always_ff @(posedge clk) begin
    case (pair_ahead)
      4'd0: begin
        add_first <= divisor_m_ahead;
      end
      4'd2: begin
        add_first <= lnu_tables_pkg::recip_intercept(segment_ahead);
      end
      default: begin
        add_first <= FP32_TWO;
      end
    endcase
    add_second <= segment_start_ahead;
    add_second_held <= (pair_ahead == 4'd0);
    subtract <= (pair_ahead != 4'd2);
    exponent_shift <= (side_ahead ? 8'd143 : 8'd127) - divisor_ahead[30:23];
    mul_from_product <= (pair_ahead == 4'd6);
    if ((pair_ahead == 4'd3) || (pair_ahead == 4'd6)) begin
      mul_second <= divisor_m_ahead;
    end else begin
      mul_second <= estimate_ahead;
    end
  end

  // Select operands
  assign add_a = add_first;
  assign add_b = add_second_held ? add_second : product;
  assign mul_a = mul_from_product ? product : sum;
  assign mul_b = mul_second;

  // Apply 2**-q on the exponent, with the factor 2**16 for scale
  logic [31:0] scaled;
  logic [31:0] estimate_next;

  assign scaled = {product[31], product[30:23] + exponent_shift, product[22:0]};

  always_comb begin
    case (pair)
      4'd0: estimate_next = lnu_tables_pkg::recip_slope(segment);
      4'd3: estimate_next = sum;
      4'd6: estimate_next = product;
      default: estimate_next = scaled;
    endcase
  end

  // Keep each estimate in its output register
  always_ff @(posedge clk) begin
    if (busy && ((pair == 4'd0) || (pair == 4'd3) || (pair == 4'd6) || (pair == 4'd9))) begin
      if (rate_side) begin
        scale <= estimate_next;
      end else begin
        inv_width <= estimate_next;
      end
    end
  end

endmodule
