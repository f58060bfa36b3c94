// Pleiku-LNU top-level testbench

module lnu_tb;

  import lnu_pkg::*;

  localparam int MAX_ROWS = 64;
  localparam int MAX_BEATS = 8192;
  localparam int ROW_WORDS = 16;
  localparam int GRACE_CYCLES = 8;
  localparam int MAX_ERRORS = 5;
  localparam int AXI_TIMEOUT = 200;
  localparam int STALL_LIMIT = 5000;
  localparam int JOINT_CYCLES = 20;
  localparam int JOINT_QUIET_EDGE = 6;
  localparam int AXI_RESTART_CYCLES = 13;
  localparam int STATUS_ROUNDS = 24;

  // Row record words
  localparam int R_KIND = 0;
  localparam int R_MODE = 1;
  localparam int R_WIDTH = 2;
  localparam int R_STEP = 6;
  localparam int R_TOKEN = 8;
  localparam int R_ACT = 9;
  localparam int R_RES = 10;
  localparam int R_SUM = 11;
  localparam int R_OUT = 12;
  localparam int R_FAULT_BEAT = 13;
  localparam int R_FAULT_STREAMS = 14;
  localparam int R_FLAGS = 15;
  localparam int FLAG_RESTART = 1;

  // Streams
  localparam int ACT = 0;
  localparam int RES = 1;
  localparam int SUM = 2;
  localparam int NORM = 0;
  localparam int ROUT = 1;

  // Register fields
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] RUN_SET = 32'h2;
  localparam logic [31:0] RUN_CLEAR = 32'h4;
  localparam logic [31:0] ERROR_CLEAR = 32'h8;
  localparam int CONFIG_VALID = 0;
  localparam int RUN = 1;
  localparam int LAST_ERROR = 2;
  localparam int COMMIT_ERROR = 3;
  localparam int IDLE = 4;
  localparam int READY = 5;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int FIRST_CONFIG = 2;
  localparam int LAST_CONFIG = 8;

  // Run options
  string test_name = "";
  string case_folder = "";
  int unsigned run_seed = 1;
  real period_ns = 1.111;
  real skew_ns = 0.2;
  int cycle_limit = 60000;

  // Clock and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // Stream ports
  logic act_in_valid;
  logic act_in_ready;
  logic [255:0] act_in_data;
  logic act_in_last;
  logic act_in_param;
  logic [31:0] act_in_token;
  logic res_in_valid;
  logic res_in_ready;
  logic [255:0] res_in_data;
  logic res_in_last;
  logic sum_in_valid;
  logic sum_in_ready;
  logic [255:0] sum_in_data;
  logic sum_in_last;
  logic norm_out_valid;
  logic norm_out_ready;
  logic [255:0] norm_out_data;
  logic norm_out_last;
  logic res_out_valid;
  logic res_out_ready;
  logic [255:0] res_out_data;
  logic res_out_last;

  // AXI4-Lite ports
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;
  logic [7:0] scan_out;

  lnu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .act_in_valid   (act_in_valid),
    .act_in_ready   (act_in_ready),
    .act_in_data    (act_in_data),
    .act_in_last    (act_in_last),
    .act_in_param   (act_in_param),
    .act_in_token   (act_in_token),
    .res_in_valid   (res_in_valid),
    .res_in_ready   (res_in_ready),
    .res_in_data    (res_in_data),
    .res_in_last    (res_in_last),
    .sum_in_valid   (sum_in_valid),
    .sum_in_ready   (sum_in_ready),
    .sum_in_data    (sum_in_data),
    .sum_in_last    (sum_in_last),
    .norm_out_valid (norm_out_valid),
    .norm_out_ready (norm_out_ready),
    .norm_out_data  (norm_out_data),
    .norm_out_last  (norm_out_last),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (res_out_ready),
    .res_out_data   (res_out_data),
    .res_out_last   (res_out_last),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_phase      (axi_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Vectors
  logic [31:0] row_mem [0:ROW_WORDS*(MAX_ROWS+1)-1];
  logic [255:0] act_mem [0:MAX_BEATS-1];
  logic [255:0] res_mem [0:MAX_BEATS-1];
  logic [255:0] sum_mem [0:MAX_BEATS-1];
  logic [255:0] norm_mem [0:MAX_BEATS-1];
  logic [255:0] rout_mem [0:MAX_BEATS-1];
  int rows = 0;

  // Sources
  int released = 0;
  int src_row [3] = '{0, 0, 0};
  int src_beat [3] = '{0, 0, 0};
  logic src_valid [3] = '{1'b0, 1'b0, 1'b0};
  logic [255:0] src_data [3] = '{'0, '0, '0};
  logic src_last [3] = '{1'b0, 1'b0, 1'b0};
  logic src_param = 1'b0;
  logic [31:0] src_token = '0;
  bit src_hold = 1'b0;
  int gap_percent = 0;

  // Sinks
  int sink_row [2] = '{0, 0};
  int sink_beat [2] = '{0, 0};
  bit out_ready [2] = '{1'b0, 1'b0};
  bit sink_hold [2] = '{1'b0, 1'b0};

  // The sinks take no beat before the power-on reset has acted, since the
  // output registers hold their power-up values until then
  bit sinks_open = 1'b0;
  int ready_percent [2] = '{100, 100};
  bit pressure = 1'b0;
  int out_taken [2] = '{0, 0};

  // Requests to the stream engine
  int restart_row = -1;
  int restart_release = 0;
  bit restart_ends_reset = 1'b0;
  int sink_restart_row = -1;

  // Checks in force
  bit check_streams = 1'b0;
  bit check_axi = 1'b0;
  bit reset_quiet = 1'b0;
  bit axi_quiet = 1'b0;
  bit inputs_closed = 1'b0;
  bit outputs_closed = 1'b0;
  bit check_phase = 1'b0;
  bit joint_watch = 1'b0;
  bit joint_reported = 1'b0;
  int errors = 0;

  // Timing records
  int cycle = 0;
  int axi_edges = 0;
  bit axi_edge_now = 1'b0;
  int last_progress = 0;
  int joint_fall = -1000;
  int joint_release = -1000;
  int phase_lows = 0;
  int phase_kept = 0;
  int phase_shifted = 0;
  bit [4:0] phase_reported = '0;
  int row_first_in [MAX_ROWS];
  int row_first_out [MAX_ROWS];
  int row_last_out [MAX_ROWS];

  // Register model
  logic [31:0] staged [FIRST_CONFIG:LAST_CONFIG];
  logic [31:0] active [FIRST_CONFIG:LAST_CONFIG];
  bit active_valid = 1'b0;
  bit run_bit = 1'b0;

  assign act_in_valid = src_valid[ACT];
  assign act_in_data = src_data[ACT];
  assign act_in_last = src_last[ACT];
  assign act_in_param = src_param;
  assign act_in_token = src_token;
  assign res_in_valid = src_valid[RES];
  assign res_in_data = src_data[RES];
  assign res_in_last = src_last[RES];
  assign sum_in_valid = src_valid[SUM];
  assign sum_in_data = src_data[SUM];
  assign sum_in_last = src_last[SUM];
  assign norm_out_ready = out_ready[NORM];
  assign res_out_ready = out_ready[ROUT];

  // Errors

  function automatic void error(string message);
    errors++;
    if (errors > MAX_ERRORS)
      return;
    $display("ERROR cycle %0d (%0t ps): %s", cycle, $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  // Report each kind of axi_phase error once between joint resets, so that later kinds still show
  function automatic void phase_error(int kind, string message);
    if (phase_reported[kind])
      return;
    phase_reported[kind] = 1'b1;
    error(message);
  endfunction

  // Random draws, one generator for each source and sink (0 to 2 sources, 3 and 4 sinks)
  int unsigned generator [5] = '{32'h1234_5678, 32'h9ABC_DEF1, 32'h0F1E_2D3C, 32'h2468_ACE0, 32'h1357_9BDF};

  function automatic int unsigned draw(int which);
    int unsigned state = generator[which];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    generator[which] = state;
    return state;
  endfunction

  function automatic bit roll(int which, int percent);
    return draw(which) % 100 < percent;
  endfunction

  function automatic logic [255:0] junk(int which);
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = draw(which);
    return word;
  endfunction

  // Row table

  function automatic logic [31:0] row_word(int row, int field);
    return row_mem[ROW_WORDS*(row+1) + field];
  endfunction

  function automatic bit is_param(int row);
    return row_word(row, R_KIND) != 0;
  endfunction

  function automatic int row_width(int row);
    return int'(row_word(row, R_WIDTH));
  endfunction

  function automatic bit uses_stream(int row, int stream);
    if (stream == ACT)
      return 1'b1;
    if (stream == RES)
      return !is_param(row);
    return !is_param(row) && row_word(row, R_MODE) != 0;
  endfunction

  function automatic int in_beats(int row);
    return is_param(row) ? row_width(row) / 8 : row_width(row) / 16;
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      ACT: return "act_in";
      RES: return "res_in";
      default: return "sum_in";
    endcase
  endfunction

  function automatic string sink_name(int sink);
    return sink == NORM ? "norm_out" : "res_out";
  endfunction

  function automatic string row_text(int row);
    string kind = "forward";
    if (is_param(row))
      kind = "parameters";
    else if (row_word(row, R_MODE) != 0)
      kind = "backward";
    return $sformatf("row %0d (%s, width %0d)", row, kind, row_width(row));
  endfunction

  // Sources

  function automatic void source_taken(int stream);
    int row = src_row[stream];
    last_progress = cycle;
    if (inputs_closed)
      error($sformatf("%s took a beat of row %0d while the stream ports must be closed", stream_name(stream), row));
    if (stream == ACT && src_beat[stream] == 0 && row < MAX_ROWS)
      row_first_in[row] = cycle;
    src_valid[stream] = 1'b0;
    src_beat[stream]++;
    if (src_beat[stream] == in_beats(row)) begin
      src_beat[stream] = 0;
      src_row[stream]++;
    end
  endfunction

  function automatic void source_drive(int stream);
    int row;
    int beat;
    int offset;
    bit last;

    // Drop the valids in a reset, else hold a beat until it is taken
    if (src_hold)
      src_valid[stream] = 1'b0;
    if (src_hold || src_valid[stream])
      return;

    // Skip rows that do not use this stream
    while (src_row[stream] < released && !uses_stream(src_row[stream], stream))
      src_row[stream]++;
    row = src_row[stream];
    beat = src_beat[stream];

    // Idle with random data
    if (row >= released || roll(stream, gap_percent)) begin
      src_data[stream] = junk(stream);
      src_last[stream] = src_data[stream][0];
      if (stream == ACT) begin
        src_param = src_data[stream][1];
        src_token = src_data[stream][63:32];
      end
      return;
    end

    // Present the next beat
    case (stream)
      ACT: begin
        offset = int'(row_word(row, R_ACT)) + beat;
        src_data[stream] = act_mem[offset];
      end
      RES: begin
        offset = int'(row_word(row, R_RES)) + beat;
        src_data[stream] = res_mem[offset];
      end
      default: begin
        offset = int'(row_word(row, R_SUM)) + beat;
        src_data[stream] = sum_mem[offset];
      end
    endcase
    last = beat == in_beats(row) - 1;
    if (row_word(row, R_FAULT_BEAT) == beat + 1 && ((row_word(row, R_FAULT_STREAMS) >> stream) & 1) != 0)
      last = !last;
    src_last[stream] = last;
    src_valid[stream] = 1'b1;

    // Param and token count only on a first beat
    if (stream == ACT) begin
      if (beat == 0) begin
        src_param = is_param(row);
        src_token = row_word(row, R_TOKEN);
      end else begin
        src_param = draw(stream) % 2 == 1;
        src_token = draw(stream);
      end
    end
  endfunction

  // Sinks

  function automatic void sink_skip_params(int sink);
    while (sink_row[sink] < rows && is_param(sink_row[sink]))
      sink_row[sink]++;
  endfunction

  function automatic void report_mismatch(int sink, int row, int beat, logic [255:0] expected, logic [255:0] got,
                                          bit last_expected, logic last_got);
    int first = -1;
    int count = 0;
    for (int element = 0; element < 16; element++)
      if (got[16*element +: 16] !== expected[16*element +: 16]) begin
        count++;
        if (first < 0)
          first = element;
      end
    if (count > 0)
      error($sformatf("%s %s beat %0d: element %0d expected %h got %h (%0d of 16 differ)", sink_name(sink),
                      row_text(row), beat, 16*beat + first, expected[16*first +: 16], got[16*first +: 16], count));
    if (last_got !== last_expected)
      error($sformatf("%s %s beat %0d: last expected %0b got %b", sink_name(sink), row_text(row), beat,
                      last_expected, last_got));
  endfunction

  function automatic void sink_taken(int sink, logic [255:0] got, logic last_got);
    int row = sink_row[sink];
    int beat = sink_beat[sink];
    int offset;
    logic [255:0] expected;
    bit last_expected;
    last_progress = cycle;
    out_taken[sink]++;
    if (outputs_closed) begin
      error($sformatf("%s gave a beat while no output may appear", sink_name(sink)));
      return;
    end
    if (row >= rows) begin
      error($sformatf("%s gave a beat after the last row", sink_name(sink)));
      return;
    end

    // Compare with the model
    offset = int'(row_word(row, R_OUT)) + beat;
    expected = sink == NORM ? norm_mem[offset] : rout_mem[offset];
    last_expected = beat == row_width(row) / 16 - 1;
    if ($isunknown(got))
      error($sformatf("%s %s beat %0d: data has unknown bits", sink_name(sink), row_text(row), beat));
    else if (got !== expected || last_got !== last_expected)
      report_mismatch(sink, row, beat, expected, got, last_expected, last_got);

    // Row times at norm_out
    if (sink == NORM && beat == 0)
      row_first_out[row] = cycle;
    if (sink == NORM && last_expected)
      row_last_out[row] = cycle;

    // Advance
    sink_beat[sink]++;
    if (last_expected) begin
      sink_beat[sink] = 0;
      sink_row[sink]++;
      sink_skip_params(sink);
      if (sink == NORM)
        $display("cycle %0d: %s left norm_out", cycle, row_text(row));
    end
  endfunction

  function automatic void sink_drive(int sink);
    if (pressure && cycle % 64 == 0) begin
      case (draw(3 + sink) % 5)
        0: ready_percent[sink] = 100;
        1: ready_percent[sink] = 70;
        2: ready_percent[sink] = 40;
        3: ready_percent[sink] = 10;
        default: ready_percent[sink] = 0;
      endcase
    end
    out_ready[sink] = sinks_open && !sink_hold[sink] && roll(3 + sink, ready_percent[sink]);
  endfunction

  // Stream engine, once a cycle just after the clock edge

  logic [2:0] snap_in_ready = '0;
  logic [1:0] snap_out_valid = '0;
  logic [1:0] snap_out_last = '0;
  logic [255:0] snap_out_data [2];
  logic snap_awready = 1'b0;
  logic snap_wready = 1'b0;
  logic snap_bvalid = 1'b0;
  logic [1:0] snap_bresp = '0;
  logic snap_arready = 1'b0;
  logic snap_rvalid = 1'b0;
  logic [31:0] snap_rdata = '0;
  logic [1:0] snap_rresp = '0;
  logic snap_phase = 1'b0;

  // Output beats offered at the last sample, for the hold check
  logic [1:0] offered = '0;
  logic [1:0] offered_last = '0;
  logic [255:0] offered_data [2];
  int reset_seen = -1000;
  logic [4:0] joint_outputs;

  function automatic void engine_step();

    // Take the transfers of the edge just passed
    for (int stream = 0; stream < 3; stream++)
      if (src_valid[stream] && snap_in_ready[stream] === 1'b1)
        source_taken(stream);
    for (int sink = 0; sink < 2; sink++)
      if (snap_out_valid[sink] === 1'b1 && out_ready[sink])
        sink_taken(sink, snap_out_data[sink], snap_out_last[sink]);

    // Apply restart requests
    if (sink_restart_row >= 0) begin
      for (int sink = 0; sink < 2; sink++) begin
        sink_row[sink] = sink_restart_row;
        sink_beat[sink] = 0;
        sink_skip_params(sink);
      end
      sink_restart_row = -1;
    end
    if (restart_row >= 0) begin
      for (int stream = 0; stream < 3; stream++) begin
        src_row[stream] = restart_row;
        src_beat[stream] = 0;
        src_valid[stream] = 1'b0;
      end
      released = restart_release;
      src_hold = 1'b0;
      if (restart_ends_reset)
        rst_n = 1'b1;
      restart_row = -1;
    end

    // Drive the next cycle
    for (int stream = 0; stream < 3; stream++)
      source_drive(stream);
    for (int sink = 0; sink < 2; sink++)
      sink_drive(sink);
  endfunction

  // Output checks, sampled in mid-cycle

  always @(negedge clk) begin
    snap_in_ready = {sum_in_ready, res_in_ready, act_in_ready};
    snap_out_valid = {res_out_valid, norm_out_valid};
    snap_out_last = {res_out_last, norm_out_last};
    snap_out_data[NORM] = norm_out_data;
    snap_out_data[ROUT] = res_out_data;
    snap_awready = axi_awready;
    snap_wready = axi_wready;
    snap_bvalid = axi_bvalid;
    snap_bresp = axi_bresp;
    snap_arready = axi_arready;
    snap_rvalid = axi_rvalid;
    snap_rdata = axi_rdata;
    snap_rresp = axi_rresp;
    snap_phase = axi_phase;

    // Control outputs are never unknown once reset has acted
    if (check_streams && $isunknown({snap_in_ready, snap_out_valid}))
      error($sformatf("stream ready or valid unknown: ready %b valid %b", snap_in_ready, snap_out_valid));
    if (check_streams && (snap_out_valid[NORM] === 1'b1 && $isunknown(snap_out_last[NORM])
                          || snap_out_valid[ROUT] === 1'b1 && $isunknown(snap_out_last[ROUT])))
      error("stream last unknown on a valid beat");
    if (check_axi && $isunknown({snap_awready, snap_wready, snap_bvalid, snap_arready, snap_rvalid, snap_phase}))
      error("AXI control output unknown");
    if (check_axi && (snap_bvalid === 1'b1 && $isunknown(snap_bresp) || snap_rvalid === 1'b1 && $isunknown(snap_rresp)))
      error("AXI response code unknown");

    // An offered beat holds until it is taken, except across a core reset
    if (rst_n !== 1'b1)
      reset_seen = cycle;
    for (int sink = 0; sink < 2; sink++) begin
      if (check_streams && cycle - reset_seen > GRACE_CYCLES && offered[sink]
          && (snap_out_valid[sink] !== 1'b1 || snap_out_data[sink] !== offered_data[sink]
              || snap_out_last[sink] !== offered_last[sink]))
        error($sformatf("%s beat changed or withdrawn before it was taken", sink_name(sink)));
      offered[sink] = snap_out_valid[sink] === 1'b1 && !out_ready[sink];
      offered_data[sink] = snap_out_data[sink];
      offered_last[sink] = snap_out_last[sink];
    end

    // Quiet ports during a reset
    if (reset_quiet && (snap_in_ready !== 3'b000 || snap_out_valid !== 2'b00))
      error($sformatf("stream ready %b or valid %b high during the core reset", snap_in_ready, snap_out_valid));
    if (axi_quiet && {snap_awready, snap_wready, snap_arready} !== 3'b000)
      error("AXI channel ready during the AXI reset");

    // AXI outputs low from the sixth clk edge of a joint reset until the AXI domain answers
    if (joint_watch && cycle >= joint_fall + JOINT_QUIET_EDGE) begin
      joint_outputs = {snap_awready, snap_wready, snap_arready, snap_bvalid, snap_rvalid};
      if (joint_release > joint_fall && joint_outputs === 5'b11100) begin
        joint_watch = 1'b0;
        $display("cycle %0d: AXI domain answers, %0d cycles after the release", cycle, cycle - joint_release);
        if (cycle - joint_release != AXI_RESTART_CYCLES)
          error($sformatf("AXI domain answered %0d cycles after the joint reset, expected %0d", cycle - joint_release,
                          AXI_RESTART_CYCLES));
      end else if (joint_outputs !== 5'b00000 && !joint_reported) begin
        joint_reported = 1'b1;
        error($sformatf("awready wready arready bvalid rvalid %b, %0d cycles after a joint reset began, expected low",
                        joint_outputs, cycle - joint_fall));
      end
    end

    // axi_phase alternates, except for one extra low cycle before the fifth clk edge after a joint reset
    if (check_phase && cycle >= GRACE_CYCLES) begin
      if ($isunknown(snap_phase)) begin
        phase_error(0, "axi_phase unknown");
      end else if (snap_phase) begin
        if (phase_lows == 0 && cycle > GRACE_CYCLES)
          phase_error(1, "axi_phase high in two cycles in a row");
        if (cycle == joint_release + 3)
          phase_error(2, "axi_phase high in the cycle that ends on the fourth clk edge after a joint reset");
        if (cycle == joint_release + 4 && phase_lows == 2)
          phase_shifted++;
        else if (cycle == joint_release + 4)
          phase_kept++;
        phase_lows = 0;
      end else begin
        phase_lows++;
        if (cycle == joint_release + 4)
          phase_error(3, "axi_phase low in the cycle that ends on the fifth clk edge after a joint reset");
        else if (phase_lows > 2 || phase_lows == 2 && cycle != joint_release + 3)
          phase_error(4, $sformatf("axi_phase low in %0d cycles in a row, %0d cycles after the last joint reset",
                                   phase_lows, cycle - joint_release));
      end
    end
  end

  // Cycle count, clk_axi edges and watchdogs

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_edge_now <= snap_phase === 1'b1;
    if (snap_phase === 1'b1)
      axi_edges <= axi_edges + 1;
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not end within %0d cycles", cycle, cycle_limit);
      $display("BENCH FAIL: watchdog in run %s", test_name);
      $finish;
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("ERROR cycle %0d: no transfer on any port for %0d cycles (norm_out at row %0d beat %0d, act_in at row %0d beat %0d)",
               cycle, STALL_LIMIT, sink_row[NORM], sink_beat[NORM], src_row[ACT], src_beat[ACT]);
      $display("BENCH FAIL: stalled in run %s", test_name);
      $finish;
    end
  end

  // Waits

  task automatic tick();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  task automatic axi_wait_edge();
    do
      tick();
    while (!axi_edge_now);
  endtask

  task automatic wait_rows_taken(int row);
    while (src_row[ACT] < row || src_row[RES] < row || src_row[SUM] < row)
      tick();
  endtask

  task automatic wait_outputs(int row);
    while (sink_row[NORM] < row || sink_row[ROUT] < row)
      tick();
  endtask

  // AXI4-Lite master

  task automatic axi_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int address_delay, input int data_delay, output logic [1:0] response,
                                 output int taken_edge, output int response_edge);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    response = 2'bxx;
    taken_edge = -1;
    response_edge = -1;
    if (!axi_edge_now)
      axi_wait_edge();
    axi_bready = 1'b1;
    forever begin
      if (!address_done) begin
        axi_awvalid = waited >= address_delay;
        axi_awaddr = address;
      end
      if (!data_done) begin
        axi_wvalid = waited >= data_delay;
        axi_wdata = data;
        axi_wstrb = strobes;
      end
      axi_wait_edge();
      waited++;

      // Response, only after both channels were taken
      if (snap_bvalid === 1'b1) begin
        if (!(address_done && data_done))
          error($sformatf("AXI write response to %h before the write was taken", address));
        response = snap_bresp;
        response_edge = axi_edges;
        break;
      end

      // Channel handshakes
      if (axi_awvalid && snap_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && snap_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (address_done && data_done && taken_edge < 0) begin
        taken_edge = axi_edges;
        last_progress = cycle;
      end
      if (waited > AXI_TIMEOUT) begin
        error($sformatf("AXI write to %h got no response", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_timed(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                                output int taken_edge);
    bit address_done = 1'b0;
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    taken_edge = -1;
    if (!axi_edge_now)
      axi_wait_edge();
    axi_rready = 1'b1;
    forever begin
      if (!address_done) begin
        axi_arvalid = 1'b1;
        axi_araddr = address;
      end
      axi_wait_edge();
      waited++;
      if (snap_rvalid === 1'b1) begin
        if (!address_done)
          error($sformatf("AXI read data for %h before the address was taken", address));
        data = snap_rdata;
        response = snap_rresp;
        last_progress = cycle;
        break;
      end
      if (axi_arvalid && snap_arready === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid = 1'b0;
        taken_edge = axi_edges;
      end
      if (waited > AXI_TIMEOUT) begin
        error($sformatf("AXI read of %h got no response", address));
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    int taken_edge;
    int response_edge;
    axi_write_timed(address, data, 4'hF, 0, 0, response, taken_edge, response_edge);
    if (response !== OKAY)
      error($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    int taken_edge;
    axi_read_timed(address, data, response, taken_edge);
    if (response !== OKAY)
      error($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic status_expect(int bit_index, bit value, string what);
    reg_expect(REG_STATUS, 32'(value) << bit_index, 32'h1 << bit_index, what);
  endtask

  // Take the channel handshakes of the edge just passed
  function automatic void axi_request_handshakes();
    if (axi_awvalid && snap_awready === 1'b1)
      axi_awvalid = 1'b0;
    if (axi_wvalid && snap_wready === 1'b1)
      axi_wvalid = 1'b0;
    if (axi_arvalid && snap_arready === 1'b1)
      axi_arvalid = 1'b0;
  endfunction

  // Hold bready and rready low with a second request waiting behind each response
  task automatic response_stalls(logic [31:0] value);
    int waited;
    if (!axi_edge_now)
      axi_wait_edge();

    // Write answered while bready is low
    axi_bready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = REG_SEED_HI;
    axi_wvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    waited = 0;
    do begin
      axi_wait_edge();
      axi_request_handshakes();
      waited++;
    end while (waited < AXI_TIMEOUT && snap_bvalid !== 1'b1);
    if (snap_bvalid !== 1'b1 || snap_bresp !== OKAY || axi_awvalid || axi_wvalid)
      error($sformatf("write to SEED_HI with bready low answered %b %b", snap_bvalid, snap_bresp));

    // A refused write waits behind the held response
    axi_awvalid = 1'b1;
    axi_awaddr = REG_STEP;
    axi_wvalid = 1'b1;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'b0111;
    repeat (6) begin
      axi_wait_edge();
      axi_request_handshakes();
      if (snap_bvalid !== 1'b1 || snap_bresp !== OKAY)
        error($sformatf("write response withdrawn or changed while bready was low: %b %b", snap_bvalid, snap_bresp));
    end
    axi_bready = 1'b1;
    axi_wait_edge();
    axi_request_handshakes();
    waited = 0;
    do begin
      axi_wait_edge();
      axi_request_handshakes();
      waited++;
    end while (waited < AXI_TIMEOUT && snap_bvalid !== 1'b1);
    if (snap_bvalid !== 1'b1 || snap_bresp !== SLVERR)
      error($sformatf("write with strobes 0111 behind a held response answered %b %b", snap_bvalid, snap_bresp));
    axi_bready = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    staged[REG_SEED_HI >> 2] = value;

    // Read answered while rready is low, an unmapped read behind it
    axi_rready = 1'b0;
    axi_arvalid = 1'b1;
    axi_araddr = REG_SEED_HI;
    waited = 0;
    do begin
      axi_wait_edge();
      axi_request_handshakes();
      waited++;
    end while (waited < AXI_TIMEOUT && snap_rvalid !== 1'b1);
    if (snap_rvalid !== 1'b1 || snap_rresp !== OKAY || snap_rdata !== value || axi_arvalid)
      error($sformatf("read of SEED_HI with rready low answered %b %b %h", snap_rvalid, snap_rresp, snap_rdata));
    axi_arvalid = 1'b1;
    axi_araddr = 8'h30;
    repeat (6) begin
      axi_wait_edge();
      axi_request_handshakes();
      if (snap_rvalid !== 1'b1 || snap_rresp !== OKAY || snap_rdata !== value)
        error($sformatf("read response withdrawn or changed while rready was low: %b %b %h", snap_rvalid, snap_rresp,
                        snap_rdata));
    end
    axi_rready = 1'b1;
    axi_wait_edge();
    axi_request_handshakes();
    waited = 0;
    do begin
      axi_wait_edge();
      axi_request_handshakes();
      waited++;
    end while (waited < AXI_TIMEOUT && snap_rvalid !== 1'b1);
    if (snap_rvalid !== 1'b1 || snap_rresp !== SLVERR || snap_rdata !== 32'h0)
      error($sformatf("unmapped read behind a held response answered %b %b %h", snap_rvalid, snap_rresp, snap_rdata));
    axi_rready = 1'b0;
    axi_arvalid = 1'b0;
    last_progress = cycle;
    reg_expect(REG_STEP, staged[REG_STEP >> 2], 32'hFFFF_FFFF, "STEP after a write with strobes 0111");
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[READY] === 1'b1)
        return;
    end
    error("STATUS.READY did not rise after reset");
  endtask

  // Leave a write and a read response waiting, with bready and rready low
  task automatic hold_responses(logic [31:0] rate);
    int waited = 0;
    if (!axi_edge_now)
      axi_wait_edge();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_awvalid = 1'b1;
    axi_awaddr = REG_RATE;
    axi_wvalid = 1'b1;
    axi_wdata = rate;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = REG_WIDTH;
    do begin
      axi_wait_edge();
      axi_request_handshakes();
      waited++;
    end while (waited < AXI_TIMEOUT && !(snap_bvalid === 1'b1 && snap_rvalid === 1'b1));
    if (snap_bvalid !== 1'b1 || snap_rvalid !== 1'b1 || axi_awvalid || axi_wvalid || axi_arvalid)
      error($sformatf("write of RATE and read of WIDTH with bready and rready low gave bvalid %b rvalid %b", snap_bvalid,
                      snap_rvalid));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    staged[REG_RATE >> 2] = rate;
    last_progress = cycle;
    $display("cycle %0d: write and read responses held", cycle);
  endtask

  // Configuration

  task automatic reset_register_model();
    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++)
      staged[index] = '0;
    staged[REG_WIDTH >> 2] = 32'(DEFAULT_WIDTH);
    staged[REG_EPSILON >> 2] = DEFAULT_EPSILON;
    active_valid = 1'b0;
    run_bit = 1'b0;
  endtask

  task automatic stage_config(int row);
    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++)
      if (staged[index] !== row_word(row, index - 1)) begin
        reg_write(8'(index * 4), row_word(row, index - 1));
        staged[index] = row_word(row, index - 1);
      end
  endtask

  function automatic bit config_differs();
    bit differs = !active_valid;
    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++)
      if (active[index] !== staged[index])
        differs = 1'b1;
    return differs;
  endfunction

  function automatic void committed();
    for (int index = FIRST_CONFIG; index <= LAST_CONFIG; index++)
      active[index] = staged[index];
    active_valid = 1'b1;
  endfunction

  // Commit a row's configuration once every earlier row has been taken at the ports
  task automatic sync_config(int row);
    bit differs;
    stage_config(row);
    differs = config_differs();
    if (differs || !run_bit) begin
      wait_rows_taken(row);
      reg_write(REG_CONTROL, (differs ? COMMIT : 32'h0) | (run_bit ? 32'h0 : RUN_SET));
      if (differs)
        committed();
      run_bit = 1'b1;
    end
  endtask

  task automatic play(int first, int last);
    for (int row = first; row <= last; row++) begin
      sync_config(row);
      released = row + 1;
      $display("cycle %0d: %s released", cycle, row_text(row));
    end
  endtask

  // Resets

  task automatic power_on();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    ticks(GRACE_CYCLES);
    check_streams = 1'b1;
    sinks_open = 1'b1;
    reset_quiet = 1'b1;
    ticks(12);
    reset_quiet = 1'b0;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    joint_release = cycle;
    $display("cycle %0d: both resets released", cycle);
    ticks(16);
    check_axi = 1'b1;
    reset_register_model();
    wait_ready();
  endtask

  // Reset the core in mid-traffic and restart the sources at a row boundary
  task automatic core_reset(int restart, int length);
    logic [31:0] step;
    int start = cycle;
    rst_n = 1'b0;
    src_hold = 1'b1;
    $display("cycle %0d: core reset for %0d cycles, norm_out in row %0d beat %0d, act_in in row %0d beat %0d",
             cycle, length, sink_row[NORM], sink_beat[NORM], src_row[ACT], src_beat[ACT]);
    if (length == 1) begin
      tick();
      rst_n = 1'b1;
    end
    ticks(GRACE_CYCLES);
    outputs_closed = 1'b1;
    inputs_closed = 1'b1;
    sink_restart_row = restart;

    // Registers stay reachable while the core is in reset
    if (length > 1) begin
      reset_quiet = 1'b1;
      status_expect(RUN, 1'b0, "RUN during the core reset");
      status_expect(READY, 1'b0, "READY during the core reset");
      status_expect(CONFIG_VALID, 1'b1, "CONFIG_VALID during the core reset");
      stage_config(restart);
      step = row_word(restart, R_STEP);
      reg_expect(REG_STEP, step, 32'hFFFF_FFFF, "STEP written during the core reset");
      while (cycle - start < length)
        tick();
    end

    // Present every stream in the first cycle after the reset
    restart_release = restart + 2;
    restart_ends_reset = length > 1;
    restart_row = restart;
    while (restart_row >= 0)
      tick();
    reset_quiet = 1'b0;
    $display("cycle %0d: sources restarted at %s", cycle, row_text(restart));

    // Software restart
    wait_ready();
    stage_config(restart);
    inputs_closed = 1'b0;
    outputs_closed = 1'b0;
    reg_write(REG_CONTROL, COMMIT | RUN_SET);
    committed();
    run_bit = 1'b1;
    status_expect(RUN, 1'b1, "RUN after the restart");
  endtask

  // Reset both domains together, as at power-on, and restart the sources at a row boundary
  task automatic joint_reset(int restart, bit late);
    bit completed = 1'b0;
    int edges_after = 0;
    axi_wait_edge();
    if (late)
      tick();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    src_hold = 1'b1;
    joint_fall = cycle;
    joint_release = -1000;
    joint_reported = 1'b0;
    phase_reported = '0;
    joint_watch = 1'b1;
    $display("cycle %0d: joint reset for %0d cycles, %0s a clk_axi edge, bvalid %b rvalid %b", cycle, JOINT_CYCLES,
             late ? "one cycle after" : "right after", snap_bvalid, snap_rvalid);
    ticks(GRACE_CYCLES);
    reset_quiet = 1'b1;
    outputs_closed = 1'b1;
    inputs_closed = 1'b1;
    if (restart >= 0)
      sink_restart_row = restart;
    while (cycle - joint_fall < JOINT_CYCLES)
      tick();

    // Release both pins in one step, the master ready for any response
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    joint_release = cycle;
    reset_quiet = 1'b0;
    if (restart >= 0) begin
      restart_release = restart + 2;
      restart_ends_reset = 1'b0;
      restart_row = restart;
    end else begin
      src_hold = 1'b0;
    end
    $display("cycle %0d: both resets released", cycle);

    // Check that no response completes, up to four clk_axi edges after the AXI domain answers
    while (edges_after < 4 && cycle - joint_release < 40) begin
      tick();
      if (axi_edge_now && (snap_bvalid === 1'b1 || snap_rvalid === 1'b1) && !completed) begin
        completed = 1'b1;
        error($sformatf("response completed (bvalid %b rvalid %b) on clk edge %0d after the joint reset",
                        snap_bvalid, snap_rvalid, cycle - joint_release));
      end
      if (axi_edge_now && !joint_watch)
        edges_after++;
    end
    if (joint_watch) begin
      joint_watch = 1'b0;
      error("AXI domain still in reset 40 cycles after the joint reset");
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    // Configure again as at power-on
    wait_ready();
    reset_register_model();
    inputs_closed = 1'b0;
    outputs_closed = 1'b0;
    if (restart >= 0) begin
      $display("cycle %0d: sources restarted at %s", cycle, row_text(restart));
      stage_config(restart);
      reg_write(REG_CONTROL, COMMIT | RUN_SET);
      committed();
      run_bit = 1'b1;
    end
  endtask

  // Wait until a row is in pass 2 while a later one fills
  task automatic wait_mid_traffic(int from, int restart, bit filling);
    for (int waited = 0; waited < 4000; waited++) begin
      if (sink_row[NORM] >= from && sink_row[NORM] < restart && sink_beat[NORM] >= 4
          && (!filling || src_row[ACT] > sink_row[NORM] && src_row[ACT] < restart && src_beat[ACT] >= 2))
        return;
      tick();
    end
    $display("cycle %0d: note, no row was in pass 2 while another filled", cycle);
  endtask

  // Wait until a parameter row is half taken
  task automatic wait_parameter_row(int row);
    if (row < 0 || row >= rows || !is_param(row)) begin
      error($sformatf("row %0d is not a parameter row, so the reset would not land in one", row));
      return;
    end
    for (int waited = 0; waited < 4000; waited++) begin
      if (src_row[ACT] == row && src_beat[ACT] >= in_beats(row) / 2)
        return;
      tick();
    end
    error($sformatf("%s was not half taken within 4,000 cycles", row_text(row)));
  endtask

  function automatic int next_restart(int from);
    for (int row = from; row < rows; row++)
      if ((row_word(row, R_FLAGS) & FLAG_RESTART) != 0)
        return row;
    return rows;
  endfunction

  // Runs

  task automatic run_play();
    power_on();
    play(0, rows - 1);
  endtask

  task automatic run_backpressure();
    gap_percent = 30;
    pressure = 1'b1;
    run_play();
  endtask

  task automatic run_light_pressure();
    gap_percent = 10;
    ready_percent = '{90, 90};
    run_play();
  endtask

  task automatic run_narrow_after_wide();
    int wide = 1;
    power_on();
    fork
      play(0, rows - 1);
      begin
        while (!(sink_row[NORM] == wide && sink_beat[NORM] >= row_width(wide) / 16 - 8))
          tick();
        $display("cycle %0d: norm_out_ready held low for 200 cycles", cycle);
        sink_hold[NORM] = 1'b1;
        ticks(200);
        sink_hold[NORM] = 1'b0;
      end
    join
  endtask

  task automatic run_core_reset();
    int first = next_restart(0);
    int second = next_restart(first + 1);
    int third = next_restart(second + 1);
    power_on();
    play(0, first - 1);
    wait_mid_traffic(0, first, 1'b1);
    core_reset(first, 40);
    play(first + 2, second - 1);
    wait_mid_traffic(first + 3, second, 1'b0);
    core_reset(second, 1);
    play(second + 2, third - 1);
    wait_parameter_row(third - 1);
    core_reset(third, 24);
    play(third + 2, rows - 1);
  endtask

  task automatic run_axi_reset();
    int waiting = 1;
    logic [31:0] width;
    logic [1:0] response;
    int read_edge;
    while (waiting < rows && row_word(waiting, R_MODE) == row_word(1, R_MODE))
      waiting++;
    power_on();
    play(0, waiting - 1);

    // Commit the mode change, whose first row waits for an empty unit
    sync_config(waiting);
    released = waiting + 1;
    $display("cycle %0d: %s released", cycle, row_text(waiting));
    ticks(8);

    // Reset the AXI domain alone, with a write address taken and its data not yet sent
    axi_wait_edge();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_EPSILON;
    for (int waited = 0; waited < AXI_TIMEOUT && axi_awvalid; waited++) begin
      axi_wait_edge();
      axi_request_handshakes();
    end
    if (axi_awvalid)
      error("write address to EPSILON was not taken before the AXI reset");
    axi_awvalid = 1'b0;
    axi_aresetn = 1'b0;
    $display("cycle %0d: AXI reset, %s waiting, norm_out in row %0d", cycle, row_text(waiting), sink_row[NORM]);
    repeat (4)
      axi_wait_edge();
    axi_quiet = 1'b1;
    repeat (8)
      axi_wait_edge();
    axi_quiet = 1'b0;
    axi_aresetn = 1'b1;

    // Access in the first clk_axi cycle after the reset
    fork
      axi_read_timed(REG_WIDTH, width, response, read_edge);
      reg_write(REG_STEP, 32'h0000_0077);
    join
    if (response !== OKAY || width !== 32'(DEFAULT_WIDTH))
      error($sformatf("WIDTH after the AXI reset reads %h (%b), expected its default", width, response));

    // Registers read their defaults
    reset_register_model();
    staged[REG_STEP >> 2] = 32'h0000_0077;
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after the AXI reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_000D, "STATUS after the AXI reset");
    reg_expect(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE after the AXI reset");
    reg_expect(REG_WIDTH, 32'(DEFAULT_WIDTH), 32'hFFFF_FFFF, "WIDTH after the AXI reset");
    reg_expect(REG_RATE, 32'h0, 32'hFFFF_FFFF, "RATE after the AXI reset");
    reg_expect(REG_SEED_LO, 32'h0, 32'hFFFF_FFFF, "SEED_LO after the AXI reset");
    reg_expect(REG_SEED_HI, 32'h0, 32'hFFFF_FFFF, "SEED_HI after the AXI reset");
    reg_expect(REG_STEP, 32'h0000_0077, 32'hFFFF_FFFF, "STEP written after the AXI reset");
    reg_expect(REG_EPSILON, DEFAULT_EPSILON, 32'hFFFF_FFFF, "EPSILON after the AXI reset");

    // Rows in flight finish, the waiting row stays until COMMIT
    wait_outputs(waiting);
    outputs_closed = 1'b1;
    ticks(300);
    outputs_closed = 1'b0;
    $display("cycle %0d: configuration written again", cycle);
    sync_config(waiting);
    play(waiting + 1, rows - 1);
  endtask

  task automatic run_registers();
    logic [7:0] unmapped [4] = '{8'h24, 8'h40, 8'hFC, 8'h09};
    logic [31:0] bad_widths [3] = '{32'd0, 32'd8256, 32'd8200};
    logic [31:0] data;
    logic [1:0] response;
    int read_edge;
    int taken_edge;
    int response_edge;
    power_on();

    // Defaults after power-on
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL default");
    reg_expect(REG_STATUS, 32'h0000_0030, 32'h0000_003F, "STATUS after power-on");
    reg_expect(REG_MODE, 32'h0, 32'hFFFF_FFFF, "MODE default");
    reg_expect(REG_WIDTH, 32'(DEFAULT_WIDTH), 32'hFFFF_FFFF, "WIDTH default");
    reg_expect(REG_RATE, 32'h0, 32'hFFFF_FFFF, "RATE default");
    reg_expect(REG_SEED_LO, 32'h0, 32'hFFFF_FFFF, "SEED_LO default");
    reg_expect(REG_SEED_HI, 32'h0, 32'hFFFF_FFFF, "SEED_HI default");
    reg_expect(REG_STEP, 32'h0, 32'hFFFF_FFFF, "STEP default");
    reg_expect(REG_EPSILON, DEFAULT_EPSILON, 32'hFFFF_FFFF, "EPSILON default");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      logic [7:0] address = unmapped[index];
      axi_read_timed(address, data, response, read_edge);
      if (response !== SLVERR || data !== 32'h0)
        error($sformatf("read of unmapped %h answered %b with %h", address, response, data));
      axi_write_timed(address, 32'hFFFF_FFFF, 4'hF, 0, 0, response, taken_edge, response_edge);
      if (response !== SLVERR)
        error($sformatf("write to unmapped %h answered %b", address, response));
    end

    // Partial strobes are refused
    axi_write_timed(REG_WIDTH, 32'h40, 4'b0011, 0, 0, response, taken_edge, response_edge);
    if (response !== SLVERR)
      error($sformatf("write with strobes 0011 answered %b", response));
    axi_write_timed(REG_WIDTH, 32'h80, 4'b0000, 0, 0, response, taken_edge, response_edge);
    if (response !== SLVERR)
      error($sformatf("write with strobes 0000 answered %b", response));
    reg_expect(REG_WIDTH, 32'(DEFAULT_WIDTH), 32'hFFFF_FFFF, "WIDTH after refused writes");

    // Address and data in different cycles
    axi_write_timed(REG_RATE, 32'h1234, 4'hF, 0, 3, response, taken_edge, response_edge);
    if (response !== OKAY || response_edge != taken_edge + 1)
      error($sformatf("split write answered %b at clk_axi edge %0d, taken at %0d", response, response_edge, taken_edge));
    axi_write_timed(REG_RATE, 32'h4321, 4'hF, 2, 0, response, taken_edge, response_edge);
    if (response !== OKAY || response_edge != taken_edge + 1)
      error($sformatf("split write answered %b at clk_axi edge %0d, taken at %0d", response, response_edge, taken_edge));
    reg_expect(REG_RATE, 32'h4321, 32'hFFFF_FFFF, "RATE after split writes");

    // A write and a read of one address together
    fork
      axi_write_timed(REG_RATE, 32'h5555, 4'hF, 0, 0, response, taken_edge, response_edge);
      axi_read_timed(REG_RATE, data, response, read_edge);
    join
    if (read_edge <= taken_edge && data !== 32'h4321 || read_edge > taken_edge && data !== 32'h5555)
      error($sformatf("read of RATE taken at clk_axi edge %0d with the write at %0d returned %h", read_edge, taken_edge, data));
    staged[REG_RATE >> 2] = 32'h5555;
    reg_expect(REG_RATE, 32'h5555, 32'hFFFF_FFFF, "RATE after the meeting write");

    // RUN_SET is carried out after RUN_CLEAR
    reg_write(REG_CONTROL, RUN_SET | RUN_CLEAR);
    status_expect(RUN, 1'b1, "RUN after RUN_CLEAR and RUN_SET together");
    reg_write(REG_CONTROL, RUN_CLEAR);
    status_expect(RUN, 1'b0, "RUN after RUN_CLEAR");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");

    // STATUS is read-only, so a write of ones changes nothing; its answer is not checked
    axi_write_timed(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0, response, taken_edge, response_edge);
    reg_expect(REG_STATUS, 32'h0000_0030, 32'h0000_003F, "STATUS after a write to STATUS");

    // Responses wait for bready and rready
    response_stalls(32'hC0DE_0001);
    reg_expect(REG_SEED_HI, 32'hC0DE_0001, 32'hFFFF_FFFF, "SEED_HI after a write with bready low");

    // Parameters and a first row
    play(0, 1);
    status_expect(CONFIG_VALID, 1'b1, "CONFIG_VALID after COMMIT");
    status_expect(RUN, 1'b1, "RUN after RUN_SET");

    // A row that starts between the two seed writes keeps the old seed
    reg_write(REG_SEED_LO, row_word(3, 4));
    staged[REG_SEED_LO >> 2] = row_word(3, 4);
    released = 3;
    $display("cycle %0d: %s released between the seed writes", cycle, row_text(2));
    wait_rows_taken(3);
    status_expect(IDLE, 1'b0, "IDLE with a row in flight");
    play(3, 3);

    // Refused commits leave the active configuration
    reg_write(REG_STEP, 32'h0000_0999);
    reg_write(REG_WIDTH, 32'd100);
    staged[REG_STEP >> 2] = 32'h0000_0999;
    staged[REG_WIDTH >> 2] = 32'd100;
    reg_write(REG_CONTROL, COMMIT);
    status_expect(COMMIT_ERROR, 1'b1, "COMMIT_ERROR after width 100");
    status_expect(CONFIG_VALID, 1'b1, "CONFIG_VALID after a refused commit");
    reg_write(REG_CONTROL, ERROR_CLEAR);
    status_expect(COMMIT_ERROR, 1'b0, "COMMIT_ERROR after ERROR_CLEAR");
    foreach (bad_widths[index]) begin
      reg_write(REG_WIDTH, bad_widths[index]);
      reg_write(REG_CONTROL, ERROR_CLEAR | COMMIT);
      status_expect(COMMIT_ERROR, 1'b1, "COMMIT_ERROR after ERROR_CLEAR and a refused COMMIT");
    end
    staged[REG_WIDTH >> 2] = 32'd8200;
    reg_write(REG_CONTROL, ERROR_CLEAR);
    play(4, 4);

    // Last mismatches set LAST_ERROR, the rows still end at W
    for (int row = 5; row <= 6; row++) begin
      wait_outputs(row);
      status_expect(LAST_ERROR, 1'b0, "LAST_ERROR before a mismatched last");
      play(row, row);
      wait_outputs(row + 1);
      status_expect(LAST_ERROR, 1'b1, "LAST_ERROR after a mismatched last");
      reg_write(REG_CONTROL, ERROR_CLEAR);
      status_expect(LAST_ERROR, 1'b0, "LAST_ERROR after ERROR_CLEAR");
    end

    // No row starts while RUN is clear
    reg_write(REG_CONTROL, RUN_CLEAR);
    run_bit = 1'b0;
    status_expect(RUN, 1'b0, "RUN after RUN_CLEAR");
    released = 8;
    outputs_closed = 1'b1;
    ticks(300);
    outputs_closed = 1'b0;
    play(7, 7);
    wait_outputs(rows);
    ticks(20);
    status_expect(IDLE, 1'b1, "IDLE after the last row");
  endtask

  // Joint resets with responses waiting, single-domain resets, then STATUS around READY's rise
  task automatic run_joint_reset();
    int first = next_restart(0);
    int second = next_restart(first + 1);
    int third = next_restart(second + 1);
    check_phase = 1'b1;
    power_on();
    play(0, first - 1);
    hold_responses(32'h0000_1111);
    wait_mid_traffic(0, first, 1'b1);
    joint_reset(first, 1'b0);
    play(first + 2, second - 1);
    hold_responses(32'h0000_2222);
    wait_mid_traffic(first + 1, second, 1'b1);
    joint_reset(second, 1'b1);
    play(second + 2, third - 1);
    wait_outputs(third);
    reset_each_domain();
    status_rounds();
    play(third, rows - 1);
    wait_outputs(rows);
    $display("cycle %0d: %0d joint resets kept the clk_axi phase, %0d added a low cycle", cycle, phase_kept,
             phase_shifted);
    if (phase_kept == 0 || phase_shifted == 0)
      error("the joint resets did not end at both clk_axi phases");
  endtask

  // A core reset alone, then an AXI reset alone, with every row out
  task automatic reset_each_domain();
    axi_wait_edge();
    rst_n = 1'b0;
    $display("cycle %0d: core reset for 7 cycles", cycle);
    ticks(7);
    rst_n = 1'b1;
    wait_ready();
    axi_wait_edge();
    tick();
    axi_aresetn = 1'b0;
    $display("cycle %0d: AXI reset for 12 cycles", cycle);
    ticks(12);
    axi_aresetn = 1'b1;
    ticks(8);
    wait_ready();
    reset_register_model();
  endtask

  // Core resets of 2 to 9 cycles with no row in flight, STATUS read at varied clk_axi phases
  task automatic status_rounds();
    bit ready_offsets [int];
    logic [31:0] status;
    int length;
    bit late;
    int delay;
    int release_cycle;
    int offset;
    int first_ready;
    int reads;
    int after;
    ticks(20);
    status_expect(IDLE, 1'b1, "IDLE with every row out");
    inputs_closed = 1'b1;
    outputs_closed = 1'b1;
    for (int round = 0; round < STATUS_ROUNDS; round++) begin
      length = 2 + round % 8;
      late = round / 8 % 2 == 1;
      delay = round / 2 % 2;
      first_ready = -1;
      reads = 0;
      after = 0;
      axi_wait_edge();
      if (late)
        tick();
      rst_n = 1'b0;
      ticks(length);
      rst_n = 1'b1;
      release_cycle = cycle;

      // Read STATUS back to back until READY and four reads more
      repeat (1 + delay)
        axi_wait_edge();
      while (after < 4 && reads < 100) begin
        reg_read(REG_STATUS, status);
        reads++;
        offset = cycle - release_cycle;
        if (status[READY] === 1'b1 && status[IDLE] !== 1'b1)
          error($sformatf("STATUS reads %h %0d cycles after a core reset, READY set and IDLE clear with no row in flight",
                          status, offset));
        if (first_ready >= 0) begin
          after++;
          if (status[READY] !== 1'b1)
            error($sformatf("STATUS reads %h %0d cycles after a core reset, READY fell again", status, offset));
        end else if (status[READY] === 1'b1) begin
          first_ready = offset;
          ready_offsets[offset] = 1'b1;
        end
      end
      if (first_ready < 0)
        error("STATUS.READY did not rise after the core reset");
      $display("cycle %0d: round %0d, core reset of %0d cycles, READY first read %0d cycles after the release", cycle,
               round, length, first_ready);
    end

    // Check that every clk cycle around READY's rise was sampled
    $display("cycle %0d: READY first read at %0d different cycles after the release", cycle, ready_offsets.num());
    if (ready_offsets.num() < 4)
      error($sformatf("READY was first read at only %0d different cycles after the release", ready_offsets.num()));
    inputs_closed = 1'b0;
    outputs_closed = 1'b0;
    run_bit = 1'b0;
  endtask

  task automatic run_workload();
    int row_cycles;
    int row_latency;
    power_on();
    play(0, rows - 1);
    wait_outputs(rows);
    row_cycles = row_last_out[rows-1] - row_last_out[rows-2];
    row_latency = row_first_out[1] - row_first_in[1];
    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE row_latency %0d", row_latency);
    if (row_cycles > 1024)
      error($sformatf("an 8,192-wide row every %0d cycles, over the limit of 1,024", row_cycles));
  endtask

  task automatic run_sustained_512();
    real row_cycles;
    power_on();
    play(0, rows - 1);
    wait_outputs(rows);
    row_cycles = real'(row_last_out[rows-1] - row_last_out[rows-5]) / 4.0;
    $display("FIGURE row_cycles_512 %0.2f", row_cycles);
  endtask

  // Vectors and options

  task automatic load_case();
    int counts [5];
    case_folder = {"tests/cases/", test_name, "/"};
    $readmemh({case_folder, "rows.hex"}, row_mem);
    rows = int'(row_mem[0]);
    for (int stream = 0; stream < 5; stream++)
      counts[stream] = int'(row_mem[stream + 1]);
    if (rows <= 0 || rows > MAX_ROWS || counts[0] > MAX_BEATS || counts[1] > MAX_BEATS || counts[2] > MAX_BEATS
        || counts[3] > MAX_BEATS || counts[4] > MAX_BEATS) begin
      $display("ERROR: %srows.hex holds %0d rows, beats %p", case_folder, rows, counts);
      $display("BENCH FAIL: no usable vectors for run %s", test_name);
      $finish;
    end
    if (counts[0] > 0)
      $readmemh({case_folder, "act.hex"}, act_mem);
    if (counts[1] > 0)
      $readmemh({case_folder, "res.hex"}, res_mem);
    if (counts[2] > 0)
      $readmemh({case_folder, "sum.hex"}, sum_mem);
    if (counts[3] > 0) begin
      $readmemh({case_folder, "norm.hex"}, norm_mem);
      $readmemh({case_folder, "rout.hex"}, rout_mem);
    end
    for (int row = 0; row < MAX_ROWS; row++) begin
      row_first_in[row] = 0;
      row_first_out[row] = 0;
      row_last_out[row] = 0;
    end
    for (int sink = 0; sink < 2; sink++)
      sink_skip_params(sink);
    $display("run %s: %0d rows, %0d output beats a stream", test_name, rows, counts[3]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns * 0.2;
    for (int which = 0; which < 5; which++)
      generator[which] ^= run_seed * 32'h9E37_79B9;
    load_case();

    // Clock and stream engine
    fork
      forever begin
        #(period_ns / 2.0);
        clk = !clk;
      end
      forever begin
        tick();
        engine_step();
      end
    join_none

    case (test_name)
      "forward", "backward": run_play();
      "widths", "replay": run_light_pressure();
      "backpressure": run_backpressure();
      "narrow_after_wide": run_narrow_after_wide();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      "workload": run_workload();
      "sustained_512": run_sustained_512();
      "joint_reset": run_joint_reset();
      default: error($sformatf("unknown run %s", test_name));
    endcase

    // Every beat arrived, and no more
    wait_outputs(rows);
    ticks(40);
    for (int stream = 0; stream < 3; stream++)
      if (src_row[stream] < rows || src_valid[stream])
        error($sformatf("%s stopped at row %0d beat %0d", stream_name(stream), src_row[stream], src_beat[stream]));
    $display("%0d beats on norm_out, %0d on res_out, %0d errors", out_taken[NORM], out_taken[ROUT], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
