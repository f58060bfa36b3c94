// Lane testbench

module tb_lnu_lane;

  import lnu_pkg::*;
  import lnu_lane_pkg::*;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // Lane ports
  logic [2:0]       lane_id;
  logic [CMD_W-1:0] cmd_in [4];
  logic [CMD_W-1:0] cmd_out [4];
  logic [RSP_W-1:0] rsp_in [4];
  logic [RSP_W-1:0] rsp_out [4];
  logic [1:0]       scan_out;

  lnu_lane dut (
    .clk(clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .lane_id(lane_id),
    .cmd_in_0(cmd_in[0]),
    .cmd_in_1(cmd_in[1]),
    .cmd_in_2(cmd_in[2]),
    .cmd_in_3(cmd_in[3]),
    .cmd_out_0(cmd_out[0]),
    .cmd_out_1(cmd_out[1]),
    .cmd_out_2(cmd_out[2]),
    .cmd_out_3(cmd_out[3]),
    .rsp_out_0(rsp_out[0]),
    .rsp_out_1(rsp_out[1]),
    .rsp_out_2(rsp_out[2]),
    .rsp_out_3(rsp_out[3]),
    .rsp_in_0(rsp_in[0]),
    .rsp_in_1(rsp_in[1]),
    .rsp_in_2(rsp_in[2]),
    .rsp_in_3(rsp_in[3])
  );

  // Vectors
  logic [CMD_W-1:0] commands [$];
  logic [31:0]      expected_outputs [$];
  logic [35:0]      expected_stats [$];
  logic             expected_stats_last [$];
  int               check_from;
  string            directory;

  task automatic read_vectors();
    int    stream;
    int    count;
    string line;
    logic [CMD_W-1:0] command;
    logic [15:0] norm;
    logic [15:0] res;
    logic [3:0]  index;
    logic [31:0] data;
    int          last;
    int          lane;

    stream = $fopen({directory, "/commands.hex"}, "r");
    while ($fgets(line, stream) > 0) begin
      count = $sscanf(line, "%h", command);
      if (count == 1) commands.push_back(command);
    end
    $fclose(stream);

    stream = $fopen({directory, "/outputs.hex"}, "r");
    while ($fgets(line, stream) > 0) begin
      count = $sscanf(line, "%h %h", norm, res);
      if (count == 2) expected_outputs.push_back({norm, res});
    end
    $fclose(stream);

    stream = $fopen({directory, "/stats.hex"}, "r");
    while ($fgets(line, stream) > 0) begin
      count = $sscanf(line, "%h %h %d", index, data, last);
      if (count == 3) begin
        expected_stats.push_back({index, data});
        expected_stats_last.push_back(last != 0);
      end
    end
    $fclose(stream);

    stream = $fopen({directory, "/settings.txt"}, "r");
    count = $fscanf(stream, "%d %d", check_from, lane);
    $fclose(stream);
    lane_id = 3'(lane);
  endtask

  // Cycle loop state
  int cycle = 0;
  int advances = 0;
  int exit_advances [$];
  int last_beats [$];
  int out_cycles [$];
  int outputs_seen = 0;
  int stats_seen = 0;
  int worst_stats_latency = 0;
  logic [CMD_W-1:0] cmd_held [4];
  logic [RSP_W-1:0] rsp_held [4];
  logic [CMD_W-1:0] cmd_known [4];
  logic [RSP_W-1:0] rsp_known [4];

  // Error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [CMD_W-1:0] random_command();
    logic [CMD_W-1:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return value;
  endfunction

  function automatic logic [RSP_W-1:0] random_response();
    logic [RSP_W-1:0] value;
    value = {$urandom, $urandom, $urandom};
    return value;
  endfunction

  // Field groups of the stations
  function automatic logic [CMD_W-1:0] command_ungated();
    logic [CMD_W-1:0] mask = '0;
    mask[CMD_P1_VALID] = 1'b1;
    mask[CMD_P2_LAST:CMD_P2_ADV] = '1;
    mask[CMD_BC_VALID] = 1'b1;
    mask[CMD_RESET] = 1'b1;
    return mask;
  endfunction

  function automatic logic [CMD_W-1:0] command_pass1();
    logic [CMD_W-1:0] mask = '0;
    mask[CMD_P2_ADV-1:CMD_P1_FIRST] = '1;
    return mask;
  endfunction

  function automatic logic [CMD_W-1:0] command_broadcast();
    logic [CMD_W-1:0] mask = '0;
    mask[CMD_RESET-1:CMD_BC_INDEX] = '1;
    return mask;
  endfunction

  function automatic logic [RSP_W-1:0] response_output();
    logic [RSP_W-1:0] mask = '0;
    mask[RSP_ST_VALID-1:RSP_OUT_NORM] = '1;
    return mask;
  endfunction

  function automatic logic [RSP_W-1:0] response_statistics();
    logic [RSP_W-1:0] mask = '0;
    mask[RSP_W-1:RSP_ST_INDEX] = '1;
    return mask;
  endfunction

  // Compare the stations with the inputs of the cycle before
  task automatic check_stations();
    logic [CMD_W-1:0] want_command;
    logic [RSP_W-1:0] want_response;

    for (int channel = 1; channel < 4; channel++) begin
      want_command = cmd_in[channel];
      if (!want_command[CMD_P1_VALID]) begin
        want_command = (want_command & ~command_pass1()) | (cmd_held[channel] & command_pass1());
      end
      if (!want_command[CMD_BC_VALID]) begin
        want_command = (want_command & ~command_broadcast()) | (cmd_held[channel] & command_broadcast());
      end
      if ((cmd_out[channel - 1] & cmd_known[channel]) !== (want_command & cmd_known[channel])) begin
        fail($sformatf("cmd_out_%0d is %h, expected %h", channel - 1, cmd_out[channel - 1], want_command));
      end
      cmd_held[channel] = want_command;
      if (want_command[CMD_P1_VALID]) cmd_known[channel] |= command_pass1();
      if (want_command[CMD_BC_VALID]) cmd_known[channel] |= command_broadcast();
    end
    for (int channel = 0; channel < 3; channel++) begin
      want_response = rsp_in[channel];
      if (!want_response[RSP_OUT_VALID]) begin
        want_response = (want_response & ~response_output()) | (rsp_held[channel] & response_output());
      end
      if (!want_response[RSP_ST_VALID]) begin
        want_response = (want_response & ~response_statistics()) | (rsp_held[channel] & response_statistics());
      end
      if ((rsp_out[channel + 1] & rsp_known[channel]) !== (want_response & rsp_known[channel])) begin
        fail($sformatf("rsp_out_%0d is %h, expected %h", channel + 1, rsp_out[channel + 1], want_response));
      end
      rsp_held[channel] = want_response;
      if (want_response[RSP_OUT_VALID]) rsp_known[channel] |= response_output();
      if (want_response[RSP_ST_VALID]) rsp_known[channel] |= response_statistics();
    end
    if (cmd_out[3] !== '0) fail("cmd_out_3 is not zero");
    if (scan_out !== 2'b00) fail("scan_out is not zero");
  endtask

  // Compare the lane's own return channel with the model
  task automatic check_response();
    logic        out_valid;
    logic        expected_valid;
    logic [31:0] want;
    logic [35:0] want_stats;
    logic        final_word;
    int          latency;

    out_valid = rsp_out[0][RSP_OUT_VALID];
    expected_valid = out_cycles.size() > 0 && out_cycles[0] == cycle;
    if (expected_valid) void'(out_cycles.pop_front());
    if (out_valid !== expected_valid) begin
      fail($sformatf("out_valid is %b at the wrong advance", out_valid));
    end
    if (out_valid === 1'b1) begin
      if (expected_outputs.size() == 0) begin
        fail("output with none expected");
      end else begin
        want = expected_outputs.pop_front();
        if ({rsp_out[0][RSP_OUT_NORM +: 16], rsp_out[0][RSP_OUT_RES +: 16]} !== want) begin
          fail($sformatf("element %0d: norm %h res %h, expected %h %h", outputs_seen,
                         rsp_out[0][RSP_OUT_NORM +: 16], rsp_out[0][RSP_OUT_RES +: 16], want[31:16], want[15:0]));
        end
        outputs_seen++;
      end
    end

    if (rsp_out[0][RSP_ST_VALID] === 1'b1) begin
      if (expected_stats.size() == 0) begin
        fail("statistics word with none expected");
      end else begin
        want_stats = expected_stats.pop_front();
        final_word = expected_stats_last.pop_front();
        if ({2'b00, rsp_out[0][RSP_ST_INDEX +: 2], rsp_out[0][RSP_ST_DATA +: 32]} !== want_stats) begin
          fail($sformatf("statistics word %0d: index %0d data %h, expected %0d %h", stats_seen,
                         rsp_out[0][RSP_ST_INDEX +: 2], rsp_out[0][RSP_ST_DATA +: 32], want_stats[33:32], want_stats[31:0]));
        end
        if (final_word) begin
          latency = cycle - last_beats.pop_front();
          if (latency > worst_stats_latency) worst_stats_latency = latency;
          if (latency > LANE_STATS_LATENCY) fail($sformatf("statistics took %0d cycles", latency));
        end
        stats_seen++;
      end
    end else if (rsp_out[0][RSP_ST_VALID] !== 1'b0) begin
      fail("statistics valid is unknown");
    end
  endtask

  // Note what the lane must do with the command that L0 takes next
  task automatic note_command(logic [CMD_W-1:0] command);
    if (cycle < check_from) return;
    if (command[CMD_P1_VALID] && command[CMD_P1_KIND +: 2] == KIND_DATA && command[CMD_P1_LAST]) begin
      // L0 edge less the five cycles from the input port register
      last_beats.push_back(cycle + 1 - 5);
    end
    if (command[CMD_P2_ADV]) begin
      if (command[CMD_P2_VALID]) exit_advances.push_back(advances + LANE_P2_DEPTH);
      if (exit_advances.size() > 0 && exit_advances[0] == advances) begin
        void'(exit_advances.pop_front());
        out_cycles.push_back(cycle + 2);
      end
      advances++;
    end
  endtask

  initial begin
    if ($test$plusargs("figures")) begin
      $display("FIGURE LANE_P1_DEPTH %0d", LANE_P1_DEPTH);
      $display("FIGURE LANE_P2_DEPTH %0d", LANE_P2_DEPTH);
      $display("FIGURE PARAM_GAP %0d", PARAM_GAP);
      $display("FIGURE LANE_MERGE_INTERVAL %0d", LANE_MERGE_INTERVAL);
      $display("FIGURE LANE_STATS_LATENCY %0d", LANE_STATS_LATENCY);
    end else if (!$value$plusargs("vectors=%s", directory)) begin
      $display("RESULT FAIL no +vectors=DIRECTORY");
    end else begin
      run_case();
    end
    $finish;
  end

  task automatic run_case();
    read_vectors();
    $display("%s: %0d cycles, %0d outputs, %0d statistics words", directory, commands.size(),
             expected_outputs.size(), expected_stats.size());
    if (commands.size() == 0 || expected_outputs.size() == 0) fail("no vectors");

    for (int channel = 0; channel < 4; channel++) begin
      cmd_in[channel] = '0;
      rsp_in[channel] = '0;
      cmd_held[channel] = '0;
      rsp_held[channel] = '0;
      cmd_known[channel] = command_ungated();
      rsp_known[channel] = '0;
      rsp_known[channel][RSP_OUT_VALID] = 1'b1;
      rsp_known[channel][RSP_ST_VALID] = 1'b1;
    end

    // Drive between edges, check after each edge
    foreach (commands[line]) begin
      @(negedge clk);
      if (cycle > 0 && cycle >= check_from) begin
        check_response();
      end
      if (cycle > 0) begin
        check_stations();
      end
      cmd_in[0] = commands[line];
      note_command(commands[line]);
      for (int channel = 1; channel < 4; channel++) cmd_in[channel] = random_command();
      for (int channel = 0; channel < 4; channel++) rsp_in[channel] = random_response();
      if (cycle % 1000 == 0 && cycle > 0) begin
        $display("cycle %0d: %0d outputs and %0d statistics words checked", cycle, outputs_seen, stats_seen);
      end
      cycle++;
    end

    if (expected_outputs.size() != 0) fail($sformatf("%0d outputs never came", expected_outputs.size()));
    if (expected_stats.size() != 0) fail($sformatf("%0d statistics words never came", expected_stats.size()));
    $display("%0d outputs and %0d statistics words checked, worst statistics latency %0d of %0d",
             outputs_seen, stats_seen, worst_stats_latency, LANE_STATS_LATENCY);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %0d errors", errors);
    end
  endtask

endmodule
