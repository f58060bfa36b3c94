// Lane command feed

module lnu_top_feed
  import lnu_pkg::*;
(
  input  logic                        clk,
  input  logic [255:0]                act_data,
  input  logic [255:0]                res_data,
  input  logic [255:0]                sum_data,
  input  logic                        p1_valid,
  input  logic                        p1_first,
  input  logic                        p1_last,
  input  logic [1:0]                  p1_kind,
  input  logic                        p1_row,
  input  logic                        p1_half,
  input  logic                        p1_use_res,
  input  logic                        p1_use_sum,
  input  logic                        p2_advance,
  input  logic                        p2_valid,
  input  logic                        p2_row,
  input  logic                        p2_first,
  input  logic                        p2_last,
  input  logic                        bc_valid,
  input  logic [BC_INDEX_W-1:0]       bc_index,
  input  logic [31:0]                 bc_data,
  input  logic                        lane_reset,
  output logic [LANES-1:0][CMD_W-1:0] channel
);

  localparam int FLAG_W = 11;
  localparam int SLICE_W = 48;
  localparam int DELAY = LANES_PER_ROW - 1;

  logic [FLAG_W-1:0] flags;
  logic [DELAY:1][FLAG_W-1:0] flag_delay;

  // Gather the flags common to every lane
  assign flags = {p2_last, p2_first, p2_row, p2_valid, p2_advance, p1_row, p1_kind, p1_last, p1_first, p1_valid};

  // Delay the flags once for all lanes
  always_ff @(posedge clk) begin
    flag_delay[1] <= flags;
    for (int stage = 2; stage <= DELAY; stage++) begin
      flag_delay[stage] <= flag_delay[stage-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LOW = 16 * lane;
    localparam int HIGH = 16 * (lane + 8);
    localparam int STAGES = DELAY - lane % LANES_PER_ROW;

    logic [15:0] slice_a;
    logic [15:0] slice_b;
    logic [15:0] slice_c;
    logic [FLAG_W-1:0] lane_flags;
    logic [SLICE_W-1:0] lane_slices;

    // Select the lane's element of the current half beat
    assign slice_a = p1_half ? act_data[HIGH +: 16] : act_data[LOW +: 16];
    assign slice_b = p1_use_res ? (p1_half ? res_data[HIGH +: 16] : res_data[LOW +: 16]) : 16'd0;
    assign slice_c = p1_use_sum ? (p1_half ? sum_data[HIGH +: 16] : sum_data[LOW +: 16]) : 16'd0;

    // Delay channel p by 3 - p so that every lane takes the half beat together
    if (STAGES == 0) begin : g_direct
      assign lane_flags = flags;
      assign lane_slices = {slice_c, slice_b, slice_a};
    end else begin : g_delayed
      logic [STAGES:1][SLICE_W-1:0] slice_delay;

      always_ff @(posedge clk) begin
        slice_delay[1] <= {slice_c, slice_b, slice_a};
        for (int stage = 2; stage <= STAGES; stage++) begin
          slice_delay[stage] <= slice_delay[stage-1];
        end
      end

      assign lane_flags = flag_delay[STAGES];
      assign lane_slices = slice_delay[STAGES];
    end

    // Assemble the channel
    assign channel[lane][CMD_P1_VALID] = lane_flags[0];
    assign channel[lane][CMD_P1_FIRST] = lane_flags[1];
    assign channel[lane][CMD_P1_LAST] = lane_flags[2];
    assign channel[lane][CMD_P1_KIND +: 2] = lane_flags[4:3];
    assign channel[lane][CMD_P1_ROW] = lane_flags[5];
    assign channel[lane][CMD_P1_A +: 16] = lane_slices[15:0];
    assign channel[lane][CMD_P1_B +: 16] = lane_slices[31:16];
    assign channel[lane][CMD_P1_C +: 16] = lane_slices[47:32];
    assign channel[lane][CMD_P2_ADV] = lane_flags[6];
    assign channel[lane][CMD_P2_VALID] = lane_flags[7];
    assign channel[lane][CMD_P2_ROW] = lane_flags[8];
    assign channel[lane][CMD_P2_FIRST] = lane_flags[9];
    assign channel[lane][CMD_P2_LAST] = lane_flags[10];

    // Send broadcast words and the reset bit undelayed
    assign channel[lane][CMD_BC_VALID] = bc_valid;
    assign channel[lane][CMD_BC_INDEX +: BC_INDEX_W] = bc_index;
    assign channel[lane][CMD_BC_DATA +: 32] = bc_data;
    assign channel[lane][CMD_RESET] = lane_reset;
  end

endmodule
