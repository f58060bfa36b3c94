// Pleiku-LNU shared definitions

package lnu_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int LANES_PER_ROW = 4;
  localparam int LANE_ELEMENTS = 1;
  localparam int MAX_WIDTH = 8192;
  localparam int WIDTH_BITS = 14;
  localparam int RING_WORDS = 512;
  localparam int ROW_RECORDS = 4;
  localparam int LANE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 8;

  // Command channel fields, top to lane
  localparam int CMD_P1_VALID = 0;
  localparam int CMD_P1_FIRST = 1;
  localparam int CMD_P1_LAST = 2;
  localparam int CMD_P1_KIND = 3;
  localparam int CMD_P1_ROW = 5;
  localparam int CMD_P1_A = 6;
  localparam int CMD_P1_B = 22;
  localparam int CMD_P1_C = 38;
  localparam int CMD_P2_ADV = 54;
  localparam int CMD_P2_VALID = 55;
  localparam int CMD_P2_ROW = 56;
  localparam int CMD_P2_FIRST = 57;
  localparam int CMD_P2_LAST = 58;
  localparam int CMD_BC_VALID = 59;
  localparam int CMD_BC_INDEX = 60;
  localparam int CMD_BC_DATA = 66;
  localparam int CMD_RESET = 98;
  localparam int CMD_W = 99;

  // Element kinds on the command channel
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_GAMMA = 2'd2;
  localparam logic [1:0] KIND_BETA = 2'd3;

  // Broadcast index: {pass, set, field}
  localparam int BC_INDEX_W = 6;
  localparam logic BC_PASS1 = 1'b0;
  localparam logic BC_PASS2 = 1'b1;

  // Parameter set fields, both passes
  localparam logic [3:0] FIELD_TOKEN = 4'd0;
  localparam logic [3:0] FIELD_SEED_LO = 4'd1;
  localparam logic [3:0] FIELD_SEED_HI = 4'd2;
  localparam logic [3:0] FIELD_STEP = 4'd3;
  localparam logic [3:0] FIELD_CONTROL = 4'd4;
  localparam logic [3:0] FIELD_SCALE = 4'd5;

  // Pass-1 set fields
  localparam logic [3:0] FIELD_HALF_COUNT = 4'd6;
  localparam logic [3:0] FIELD_COUNT = 4'd7;

  // Pass-2 set fields
  localparam logic [3:0] FIELD_MEAN = 4'd6;
  localparam logic [3:0] FIELD_RSTD = 4'd7;
  localparam logic [3:0] FIELD_GRAD_MEAN = 4'd8;
  localparam logic [3:0] FIELD_GRAD_TERM = 4'd9;

  // Control field layout
  localparam int CONTROL_RATE = 0;
  localparam int CONTROL_MODE = 16;

  // Return channel fields, lane to top
  localparam int RSP_OUT_VALID = 0;
  localparam int RSP_OUT_NORM = 1;
  localparam int RSP_OUT_RES = 17;
  localparam int RSP_ST_VALID = 33;
  localparam int RSP_ST_INDEX = 34;
  localparam int RSP_ST_DATA = 36;
  localparam int RSP_W = 68;

  // Statistics words
  localparam logic [1:0] STAT_MEAN = 2'd0;
  localparam logic [1:0] STAT_M2 = 2'd1;
  localparam logic [1:0] STAT_GRAD_MEAN = 2'd2;
  localparam logic [1:0] STAT_COMOMENT = 2'd3;

  // Modes
  localparam logic MODE_FORWARD = 1'b0;
  localparam logic MODE_BACKWARD = 1'b1;

  // Register map, byte addresses
  localparam int AXI_ADDR_W = 8;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_MODE = 8'h08;
  localparam logic [7:0] REG_WIDTH = 8'h0C;
  localparam logic [7:0] REG_RATE = 8'h10;
  localparam logic [7:0] REG_SEED_LO = 8'h14;
  localparam logic [7:0] REG_SEED_HI = 8'h18;
  localparam logic [7:0] REG_STEP = 8'h1C;
  localparam logic [7:0] REG_EPSILON = 8'h20;

  // Register defaults
  localparam logic [13:0] DEFAULT_WIDTH = 14'd1024;
  localparam logic [31:0] DEFAULT_EPSILON = 32'h3727C5AC;

  // Canonical values
  localparam logic [31:0] FP32_QNAN = 32'h7FC00000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

endpackage
