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

  localparam logic [3:0] LAST_ROUND = 4'd9;
  localparam logic [31:0] FP32_TWO = 32'h40000000;

  // Step counter
  // The two reciprocals share the adder and multiplier in rounds of three
  // steps: W in the first, 65536 - rate in the second, and none in the third,
  // which covers the third cycle of a unit behind its operand registers.
  logic       busy;
  logic [3:0] round;
  logic [1:0] phase;
  logic       rate_side;
  logic       active;
  logic       last;

  assign rate_side = phase[0];
  assign active = busy && !phase[1];
  assign last = (round == LAST_ROUND) && (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      round <= 4'd0;
      phase <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= busy && last;
      if (start) begin
        busy <= 1'b1;
        round <= 4'd0;
        phase <= 2'd0;
      end else if (busy) begin
        busy <= !last;
        if (phase == 2'd2) begin
          round <= round + 4'd1;
          phase <= 2'd0;
        end else begin
          phase <= phase + 2'd1;
        end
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

  // Split the divisor of this step into m * 2**q
  logic [31:0] divisor;
  logic [3:0]  segment;
  logic [31:0] divisor_m;
  logic [31:0] segment_start;
  logic [31:0] estimate;
  logic [7:0]  exponent_shift;

  assign divisor = rate_side ? rate_divisor : width_divisor;
  assign segment = divisor[22:19];
  assign divisor_m = {divisor[31], 8'h7F, divisor[22:0]};
  assign segment_start = {divisor[31], 8'h7F, segment, 19'h00000};
  assign estimate = rate_side ? scale : inv_width;
  assign exponent_shift = (rate_side ? 8'd143 : 8'd127) - divisor[30:23];

  // Shared adder and multiplier behind operand registers
  // A result appears on the unit output three steps after its operands are
  // selected, which is the same step of the next round.
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        subtract;
  logic [31:0] sum;
  logic [31:0] mul_x;
  logic [31:0] mul_y;
  logic [31:0] product;

  lnu_fp_add u_add (
    .clk(clk),
    .enable(busy),
    .a(add_x),
    .b(add_y),
    .subtract(subtract),
    .sum(sum)
  );

  lnu_fp_mul u_mul (
    .clk(clk),
    .enable(busy),
    .a(mul_x),
    .b(mul_y),
    .product(product)
  );

  // Select operands
  // Each reciprocal takes one step of every round:
  //   round 0: f = m - start, y = B[j]     round 1: B[j] * f
  //   round 2: y = C[j] + B[j] * f         round 3: m * y
  //   round 4: 2 - m * y                   round 5: y * (2 - m * y)
  //   round 6: m * y                       round 7: 2 - m * y
  //   round 8: y * (2 - m * y)             round 9: y * 2**-q
  always_ff @(posedge clk) begin
    case (round)
      4'd0: begin
        add_x <= divisor_m;
        add_y <= segment_start;
        subtract <= 1'b1;
      end
      4'd1, 4'd5, 4'd8: begin
        mul_x <= sum;
        mul_y <= estimate;
      end
      4'd2: begin
        add_x <= lnu_tables_pkg::recip_intercept(segment);
        add_y <= product;
        subtract <= 1'b0;
      end
      4'd3: begin
        mul_x <= sum;
        mul_y <= divisor_m;
      end
      4'd4, 4'd7: begin
        add_x <= FP32_TWO;
        add_y <= product;
        subtract <= 1'b1;
      end
      4'd6: begin
        mul_x <= product;
        mul_y <= divisor_m;
      end
      default: begin
      end
    endcase
  end

  // Apply 2**-q on the exponent, with the factor 2**16 for scale
  logic [31:0] scaled;
  logic [31:0] estimate_next;

  assign scaled = {product[31], product[30:23] + exponent_shift, product[22:0]};

  always_comb begin
    case (round)
      4'd0: estimate_next = lnu_tables_pkg::recip_slope(segment);
      4'd3: estimate_next = sum;
      4'd6: estimate_next = product;
      default: estimate_next = scaled;
    endcase
  end

  // Keep each estimate in its output register
  always_ff @(posedge clk) begin
    if (active && ((round == 4'd0) || (round == 4'd3) || (round == 4'd6) || (round == 4'd9))) begin
      if (rate_side) begin
        scale <= estimate_next;
      end else begin
        inv_width <= estimate_next;
      end
    end
  end

endmodule
