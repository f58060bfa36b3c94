// Arithmetic unit latencies

package lnu_fp_pkg;

  localparam int FP_ADD_LATENCY = 2;
  localparam int FP_MUL_LATENCY = 2;
  localparam int LANE_MERGE_LATENCY = 40;
  localparam int LANE_MERGE_INTERVAL_MIN = 40;
  localparam int ROW_STATS_LATENCY = 120;
  localparam int ROW_STATS_INTERVAL = 120;
  localparam int CONFIG_DERIVE_LATENCY = 64;

endpackage
