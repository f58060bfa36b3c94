// Lane pipeline figures

package lnu_lane_pkg;

  localparam int LANE_P1_DEPTH = 16;
  localparam int LANE_P2_DEPTH = 16;
  localparam int PARAM_GAP = 16;
  localparam int LANE_MERGE_INTERVAL = 48;
  localparam int LANE_STATS_LATENCY = 96;

endpackage
