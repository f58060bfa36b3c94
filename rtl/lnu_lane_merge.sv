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

  localparam int WORDS = 17;
  localparam logic [4:0] LAST_STEP = 5'd26;
  localparam logic [4:0] MEAN_STEP = 5'd21;
  localparam logic [4:0] GMEAN_STEP = 5'd24;
  localparam logic [4:0] M2_STEP = 5'd25;
  localparam logic [4:0] COMOMENT_STEP = 5'd26;

  // Step counter
  logic       busy;
  logic [4:0] step;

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
  logic [31:0] half_count_q;
  logic [31:0] count_q;
  logic        backward_q;

  always_ff @(posedge clk) begin
    if (start) begin
      half_count_q <= half_count;
      count_q <= count;
      backward_q <= backward;
    end
  end

  // Shared adder and multiplier behind operand registers
  // Operands are registered in front of every unit, so that no select sits
  // on an adder or multiplier input. A result leaves its unit three steps
  // after its operands are selected.
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic        subtract;
  logic [31:0] sum;
  logic [31:0] sum_half;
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

  lnu_seq_half u_half (
    .value(sum),
    .result(sum_half)
  );

  // Select operands
  // The store holds the accumulator words at first (mean, M2, gmean and
  // co-moment of accumulator j at words j, j+4, j+8 and j+12). The merges of
  // 0 with 1, 2 with 3 and then of the two results reuse the words as they
  // fall free.
  logic [31:0] store [WORDS];

  always_ff @(posedge clk) begin
    case (step)
      5'd0: begin  // dm 0-1
        add_x <= store[1];
        add_y <= store[0];
        subtract <= 1'b1;
      end
      5'd1: begin  // dg 0-1
        add_x <= store[9];
        add_y <= store[8];
        subtract <= 1'b1;
      end
      5'd2: begin  // dm 2-3
        add_x <= store[3];
        add_y <= store[2];
        subtract <= 1'b1;
      end
      5'd3: begin  // dm * dm 0-1, dg 2-3
        mul_x <= sum;
        mul_y <= sum;
        add_x <= store[11];
        add_y <= store[10];
        subtract <= 1'b1;
      end
      5'd4: begin  // mean sum 0-1, dg * dm 0-1
        add_x <= store[0];
        add_y <= store[1];
        subtract <= 1'b0;
        mul_x <= sum;
        mul_y <= store[16];
      end
      5'd5: begin  // gmean sum 0-1, dm * dm 2-3
        add_x <= store[8];
        add_y <= store[9];
        subtract <= 1'b0;
        mul_x <= sum;
        mul_y <= sum;
      end
      5'd6: begin  // mean sum 2-3, dg * dm 2-3
        add_x <= store[2];
        add_y <= store[3];
        subtract <= 1'b0;
        mul_x <= sum;
        mul_y <= store[0];
      end
      5'd7: begin  // dm * dm * n/2 0-1, gmean sum 2-3
        mul_x <= store[0];
        mul_y <= half_count_q;
        add_x <= store[10];
        add_y <= store[11];
        subtract <= 1'b0;
      end
      5'd8: begin  // M2 pair 0-1, dg * dm * n/2 0-1
        add_x <= store[4];
        add_y <= store[5];
        subtract <= 1'b0;
        mul_x <= store[0];
        mul_y <= half_count_q;
      end
      5'd9: begin  // C pair 0-1, dm * dm * n/2 2-3
        add_x <= store[12];
        add_y <= store[13];
        subtract <= 1'b0;
        mul_x <= store[0];
        mul_y <= half_count_q;
      end
      5'd10: begin  // M2 pair 2-3, dg * dm * n/2 2-3
        add_x <= store[6];
        add_y <= store[7];
        subtract <= 1'b0;
        mul_x <= store[0];
        mul_y <= half_count_q;
      end
      5'd11: begin  // C pair 2-3
        add_x <= store[14];
        add_y <= store[15];
        subtract <= 1'b0;
      end
      5'd12: begin  // dm 0-3
        add_x <= store[3];
        add_y <= store[1];
        subtract <= 1'b1;
      end
      5'd13: begin  // dg 0-3
        add_x <= store[4];
        add_y <= store[2];
        subtract <= 1'b1;
      end
      5'd14: begin  // M2 0-1
        add_x <= store[5];
        add_y <= store[0];
        subtract <= 1'b0;
      end
      5'd15: begin  // C 0-1, dm * dm 0-3
        add_x <= store[7];
        add_y <= store[6];
        subtract <= 1'b0;
        mul_x <= sum;
        mul_y <= sum;
      end
      5'd16: begin  // M2 2-3, dg * dm 0-3
        add_x <= store[9];
        add_y <= store[8];
        subtract <= 1'b0;
        mul_x <= sum;
        mul_y <= store[5];
      end
      5'd17: begin  // C 2-3
        add_x <= store[0];
        add_y <= store[10];
        subtract <= 1'b0;
      end
      5'd18: begin  // mean sum 0-3, dm * dm * n/2 0-3
        add_x <= store[1];
        add_y <= store[3];
        subtract <= 1'b0;
        mul_x <= product;
        mul_y <= count_q;
      end
      5'd19: begin  // M2 pair 0-3, dg * dm * n/2 0-3
        add_x <= store[0];
        add_y <= sum;
        subtract <= 1'b0;
        mul_x <= product;
        mul_y <= count_q;
      end
      5'd20: begin  // C pair 0-3
        add_x <= store[1];
        add_y <= sum;
        subtract <= 1'b0;
      end
      5'd21: begin  // gmean sum 0-3
        add_x <= store[2];
        add_y <= store[4];
        subtract <= 1'b0;
      end
      5'd22: begin  // M2 0-3
        add_x <= sum;
        add_y <= store[0];
        subtract <= 1'b0;
      end
      5'd23: begin  // C 0-3
        add_x <= sum;
        add_y <= store[0];
        subtract <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Load the accumulator words, then write the results that are read later
  always_ff @(posedge clk) begin
    if (start) begin
      for (int index = 0; index < 4; index++) begin
        store[index] <= acc_mean[32 * index +: 32];
        store[index + 4] <= acc_m2[32 * index +: 32];
        store[index + 8] <= acc_gmean[32 * index +: 32];
        store[index + 12] <= acc_comoment[32 * index +: 32];
      end
    end else if (busy) begin
      case (step)
        5'd3: begin
          store[16] <= sum;
        end
        5'd5: begin
          store[0] <= sum;
        end
        5'd6: begin
          store[0] <= product;
        end
        5'd7: begin
          store[0] <= product;
          store[1] <= sum_half;
        end
        5'd8: begin
          store[0] <= product;
          store[2] <= sum_half;
        end
        5'd9: begin
          store[0] <= product;
          store[3] <= sum_half;
        end
        5'd10: begin
          store[0] <= product;
          store[4] <= sum_half;
        end
        5'd11: begin
          store[5] <= sum;
          store[6] <= product;
        end
        5'd12: begin
          store[7] <= sum;
          store[8] <= product;
        end
        5'd13: begin
          store[9] <= sum;
          store[10] <= product;
        end
        5'd14: begin
          store[0] <= sum;
        end
        5'd15: begin
          store[5] <= sum;
        end
        5'd17: begin
          store[0] <= sum;
        end
        5'd18: begin
          store[1] <= sum;
        end
        5'd21: begin
          store[0] <= product;
        end
        5'd22: begin
          store[0] <= product;
        end
        default: begin
        end
      endcase
    end
  end

  // Capture the lane statistics
  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == MEAN_STEP) begin
        mean <= sum_half;
      end
      if (backward_q && (step == GMEAN_STEP)) begin
        gmean <= sum_half;
      end
      if (step == M2_STEP) begin
        m2 <= sum;
      end
      if (backward_q && (step == COMOMENT_STEP)) begin
        comoment <= sum;
      end
    end
  end

endmodule
