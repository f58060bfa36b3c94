// Input stream port register

module lnu_top_inport #(
  parameter int DATA_W = 257
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [DATA_W-1:0] in_data,
  input  logic              enable,
  input  logic              take,
  input  logic              pop,
  output logic              full,
  output logic [DATA_W-1:0] data
);

  logic load;
  logic full_next;
  logic data_clock;

  // Hold one beat
  assign load = in_valid & in_ready;
  assign full_next = (full & ~pop) | load;

  lnu_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= in_data;
  end

  // Raise ready for a free register or one that empties next cycle
  // A beat taken now always leaves at the end of the next cycle, because the
  // second half of a beat never waits, so the register can refill on that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      full <= full_next;
      in_ready <= enable & (~full_next | take);
    end
  end

endmodule
