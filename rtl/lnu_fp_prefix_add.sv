// Parallel-prefix adder

module lnu_fp_prefix_add #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Span the bits below the top
  localparam int SPAN_BITS = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN_BITS);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = x ^ y;

  // Merge generate and propagate
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SPAN_BITS-1:0] carry_generate;
    logic [SPAN_BITS-1:0] carry_propagate;

    if (level == 0) begin : g_leaf
      assign carry_generate = x[SPAN_BITS-1:0] & y[SPAN_BITS-1:0];
      assign carry_propagate = half_sum[SPAN_BITS-1:0];
    end else begin : g_merge
      localparam int DISTANCE = 1 << (level - 1);

      for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
        if (i >= DISTANCE) begin : g_combine
          assign carry_generate[i] = g_level[level - 1].carry_generate[i] | (g_level[level - 1].carry_propagate[i] & g_level[level - 1].carry_generate[i - DISTANCE]);
          assign carry_propagate[i] = g_level[level - 1].carry_propagate[i] & g_level[level - 1].carry_propagate[i - DISTANCE];
        end else begin : g_keep
          assign carry_generate[i] = g_level[level - 1].carry_generate[i];
          assign carry_propagate[i] = g_level[level - 1].carry_propagate[i];
        end
      end
    end
  end

  // Apply the carry-in last, so that it stays off the long paths.
  logic [SPAN_BITS-1:0] carries;

  assign carries = g_level[LEVELS].carry_generate | (g_level[LEVELS].carry_propagate & {SPAN_BITS{carry_in}});
  assign sum = half_sum ^ {carries, carry_in};

endmodule
