// Significand partial-product tree

module lnu_fp_csa_tree #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum_row,
  output logic [A_WIDTH+B_WIDTH-1:0] carry_row
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = B_WIDTH / 2 + 1;

  function automatic int rows_at(input int level);
    int count;
    count = DIGITS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  // Recode b in radix 4, with a zero below and zeros above
  logic [2*DIGITS:0] b_padded;

  assign b_padded = {{(2 * DIGITS - B_WIDTH){1'b0}}, b, 1'b0};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [WIDTH-1:0] rows [ROWS];

    if (level == 0) begin : g_partial
      // Form one row per digit. The sign extension is folded into constant bits, and each
      // row's negation carry goes into the next row two places down.
      for (genvar row = 0; row < DIGITS; row++) begin : g_row
        logic                 one;
        logic                 two;
        logic                 negative;
        logic [A_WIDTH:0]     selected;
        logic [A_WIDTH+3:0]   field;

        assign one = b_padded[2 * row + 1] ^ b_padded[2 * row];
        assign two = (b_padded[2 * row + 2] & !b_padded[2 * row + 1] & !b_padded[2 * row]) | (!b_padded[2 * row + 2] & b_padded[2 * row + 1] & b_padded[2 * row]);
        assign negative = b_padded[2 * row + 2];
        assign selected = (({1'b0, a} & {(A_WIDTH + 1){one}}) | ({a, 1'b0} & {(A_WIDTH + 1){two}})) ^ {(A_WIDTH + 1){negative}};

        if (row == 0) begin : g_first
          assign field = {!negative, negative, negative, selected};
          assign rows[row] = WIDTH'(field);
        end else begin : g_next
          assign field = {1'b0, 1'b1, !negative, selected};
          assign rows[row] = WIDTH'((2 * WIDTH)'({field, 1'b0, g_row[row - 1].negative}) << (2 * row - 2));
        end
      end
    end else begin : g_reduce
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      // Add three rows into two with full adders
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = g_level[level - 1].rows[3 * group];
        assign y = g_level[level - 1].rows[3 * group + 1];
        assign z = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group] = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      // Pass leftover rows down
      for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
        assign rows[rest - GROUPS] = g_level[level - 1].rows[rest];
      end
    end
  end

  assign sum_row = g_level[LEVELS].rows[0];
  assign carry_row = g_level[LEVELS].rows[1];

endmodule
