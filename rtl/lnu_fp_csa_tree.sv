// Significand partial-product tree

module lnu_fp_csa_tree (
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] first_row,
  output logic [47:0] second_row,
  output logic [47:0] third_row
);

  // Stop at three rows, so that the last carry-save level can go after the register
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = 24;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [47:0] rows [ROWS];

    if (level == 0) begin : g_partial
      // Form the partial products. Constant zero bits of either operand prune away in synthesis.
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = b[row] ? ({24'h0, a} << row) : 48'h0;
      end
    end else begin : g_reduce
      localparam int INPUTS = rows_at(level - 1);
      localparam int GROUPS = INPUTS / 3;

      // Add three rows into two
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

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

  assign first_row = g_level[LEVELS].rows[0];
  assign second_row = g_level[LEVELS].rows[1];
  assign third_row = g_level[LEVELS].rows[2];

endmodule
