// Leading zero counter

module lnu_fp_lzc #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       count
);

  // Pad with a stop bit, so that zero counts WIDTH.
  logic [31:0] padded;

  assign padded = {value, {(32 - WIDTH){1'b0}}} | (32'h1 << (31 - WIDTH));

  // Merge node pairs in place
  always_comb begin
    logic [31:0] zero;
    logic [4:0]  position [32];

    zero = ~padded;
    for (int i = 0; i < 32; i++) begin
      position[i] = 5'd0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (i < (32 >> level)) begin
          if (zero[2 * i + 1]) begin
            position[i] = position[2 * i] | (5'd1 << (level - 1));
          end else begin
            position[i] = position[2 * i + 1];
          end
          zero[i] = zero[2 * i + 1] & zero[2 * i];
        end
      end
    end
    count = position[0];
  end

endmodule
