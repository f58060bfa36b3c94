// Arithmetic unit latencies

package lnu_fp_pkg;

  localparam int FP_ADD_LATENCY = 2;
  localparam int FP_MUL_LATENCY = 2;
  localparam int DROPOUT_LATENCY = 4;
  localparam int WELFORD_DRAIN = 12;
  localparam int NORMALIZE_LATENCY = 15;
  localparam int LANE_MERGE_LATENCY = 28;
  localparam int LANE_MERGE_INTERVAL_MIN = 28;
  localparam int ROW_STATS_LATENCY = 68;
  localparam int ROW_STATS_INTERVAL = 68;
  localparam int CONFIG_DERIVE_LATENCY = 30;

endpackage
