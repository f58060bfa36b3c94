// Lane pipeline figures

package lnu_lane_pkg;

  import lnu_fp_pkg::*;

  // Mask hash, two stages a round
  localparam int MASK_HASH_LATENCY = 8;

  // Pass-1 stages, in cycles after L0
  localparam int P1_HASH_STAGE = 3;
  localparam int P1_KEEP_STAGE = P1_HASH_STAGE + MASK_HASH_LATENCY;
  localparam int P1_DROPOUT_STAGE = P1_KEEP_STAGE - DROPOUT_LATENCY;
  localparam int P1_GAMMA_STAGE = P1_DROPOUT_STAGE - 4;
  localparam int P1_WELFORD_STAGE = P1_DROPOUT_STAGE + DROPOUT_LATENCY;

  // Pass-2 positions, in advances after the issue. Normalize starts at position 0 and takes keep at its last stage.
  localparam int P2_KEEP_POSITION = 1 + MASK_HASH_LATENCY;
  localparam int P2_NORMALIZE_POSITION = 0;

  // The merge samples the counts of the pass-1 set in the cycle after Welford is done
  localparam int LANE_P1_DEPTH = P1_WELFORD_STAGE + WELFORD_DRAIN + 1;

  localparam int LANE_P2_DEPTH = P2_NORMALIZE_POSITION + NORMALIZE_LATENCY + 1;

  // The last gamma or beta write lands 8 cycles after the parameter row's last beat, the
  // earliest read 6 + P1_GAMMA_STAGE cycles after the next row's first beat
  localparam int PARAM_WRITE_EDGE = 5 + 3;
  localparam int PARAM_READ_EDGE = 4 + P1_GAMMA_STAGE + 2;
  localparam int PARAM_GAP = (PARAM_WRITE_EDGE - PARAM_READ_EDGE + 1 > 2) ? PARAM_WRITE_EDGE - PARAM_READ_EDGE + 1 : 2;

  localparam int LANE_MERGE_INTERVAL = (LANE_MERGE_INTERVAL_MIN > 5) ? LANE_MERGE_INTERVAL_MIN : 5;

  // Last beat to L0, Welford, merge, word sequencer, then four words
  localparam int LANE_STATS_LATENCY = 5 + P1_WELFORD_STAGE + WELFORD_DRAIN + LANE_MERGE_LATENCY + 2 + 3;

endpackage
