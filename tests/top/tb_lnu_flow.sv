// Top-level flow test with lane stand-ins

`timescale 1ns / 1ps

module tb_lnu_flow;
  import lnu_pkg::*;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_ROW = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  always #5 clk = ~clk;

  // Ports
  logic act_in_valid = 1'b0;
  logic act_in_ready;
  logic [255:0] act_in_data = '0;
  logic act_in_last = 1'b0;
  logic act_in_param = 1'b0;
  logic [31:0] act_in_token = '0;
  logic res_in_valid = 1'b0;
  logic res_in_ready;
  logic [255:0] res_in_data = '0;
  logic res_in_last = 1'b0;
  logic sum_in_valid = 1'b0;
  logic sum_in_ready;
  logic [255:0] sum_in_data = '0;
  logic sum_in_last = 1'b0;
  logic norm_out_valid;
  logic norm_out_ready = 1'b0;
  logic [255:0] norm_out_data;
  logic norm_out_last;
  logic res_out_valid;
  logic res_out_ready = 1'b0;
  logic [255:0] res_out_data;
  logic res_out_last;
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
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .act_in_valid(act_in_valid),
    .act_in_ready(act_in_ready),
    .act_in_data(act_in_data),
    .act_in_last(act_in_last),
    .act_in_param(act_in_param),
    .act_in_token(act_in_token),
    .res_in_valid(res_in_valid),
    .res_in_ready(res_in_ready),
    .res_in_data(res_in_data),
    .res_in_last(res_in_last),
    .sum_in_valid(sum_in_valid),
    .sum_in_ready(sum_in_ready),
    .sum_in_data(sum_in_data),
    .sum_in_last(sum_in_last),
    .norm_out_valid(norm_out_valid),
    .norm_out_ready(norm_out_ready),
    .norm_out_data(norm_out_data),
    .norm_out_last(norm_out_last),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_data(res_out_data),
    .res_out_last(res_out_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_phase(axi_phase),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Stimulus and expected beats
  logic [255:0] act_beat [0:MAX_BEATS-1];
  logic act_beat_last [0:MAX_BEATS-1];
  logic act_beat_param [0:MAX_BEATS-1];
  logic [31:0] act_beat_token [0:MAX_BEATS-1];
  logic [255:0] res_beat [0:MAX_BEATS-1];
  logic res_beat_last [0:MAX_BEATS-1];
  logic [255:0] sum_beat [0:MAX_BEATS-1];
  logic sum_beat_last [0:MAX_BEATS-1];
  logic [255:0] norm_expect [0:MAX_BEATS-1];
  logic [255:0] res_expect [0:MAX_BEATS-1];
  logic out_expect_last [0:MAX_BEATS-1];

  integer act_total = 0;
  integer res_total = 0;
  integer sum_total = 0;
  integer out_total = 0;
  integer act_sent = 0;
  integer res_sent = 0;
  integer sum_sent = 0;
  integer norm_seen = 0;
  integer res_seen = 0;
  integer errors = 0;
  integer source_rate = 100;
  integer sink_rate = 100;
  integer seed = 1;

  logic [15:0] gamma [0:MAX_ROW-1];
  logic [15:0] beta [0:MAX_ROW-1];

  // Active configuration as the rows will see it
  integer cfg_width = 1024;
  logic cfg_backward = 1'b0;
  logic [63:0] cfg_seed = '0;

  task automatic add_param_row();
    integer beats;
    beats = cfg_width / 8;
    for (int beat = 0; beat < beats; beat++) begin
      for (int element = 0; element < 16; element++) begin
        int index;
        logic [15:0] value;
        index = beat * 16 + element;
        value = 16'($urandom);
        act_beat[act_total][16*element +: 16] = value;
        if (index < cfg_width) begin
          gamma[index] = value;
        end else begin
          beta[index - cfg_width] = value;
        end
      end
      act_beat_last[act_total] = beat == beats - 1;
      act_beat_param[act_total] = beat == 0;
      act_beat_token[act_total] = $urandom;
      act_total = act_total + 1;
    end
  endtask

  task automatic add_data_row(input logic [31:0] token, input integer bad_last);
    logic [15:0] h [0:MAX_ROW-1];
    logic [31:0] lane_sum [0:7];
    logic [31:0] lane_c [0:7];
    logic [31:0] lane_a [0:7];
    logic [31:0] mean;
    logic [31:0] rstd;
    logic [31:0] gmean;
    logic [31:0] grad_term;
    integer beats;
    beats = cfg_width / 16;
    for (int lane = 0; lane < 8; lane++) begin
      lane_sum[lane] = 0;
      lane_c[lane] = 0;
      lane_a[lane] = 0;
    end
    for (int beat = 0; beat < beats; beat++) begin
      for (int element = 0; element < 16; element++) begin
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        int index;
        index = beat * 16 + element;
        a = 16'($urandom);
        b = 16'($urandom);
        c = 16'($urandom);
        act_beat[act_total + beat][16*element +: 16] = a;
        res_beat[res_total + beat][16*element +: 16] = b;
        sum_beat[sum_total + beat][16*element +: 16] = c;
        if (!cfg_backward) begin
          c = 0;
        end
        h[index] = a + b + c + cfg_seed[15:0];
        lane_sum[index % 8] = lane_sum[index % 8] + h[index];
        lane_c[index % 8] = lane_c[index % 8] + c;
        lane_a[index % 8] = lane_a[index % 8] + a;
      end
      act_beat_last[act_total + beat] = (beat == beats - 1) ^ (bad_last == beat);
      act_beat_param[act_total + beat] = 1'b0;
      act_beat_token[act_total + beat] = (beat == 0) ? token : $urandom;
      res_beat_last[res_total + beat] = beat == beats - 1;
      sum_beat_last[sum_total + beat] = beat == beats - 1;
    end
    act_total = act_total + beats;
    res_total = res_total + beats;
    if (cfg_backward) begin
      sum_total = sum_total + beats;
    end

    // Expected reduction by the stand-ins
    mean = 0;
    rstd = 0;
    gmean = 0;
    grad_term = 0;
    for (int lane = 0; lane < 8; lane++) begin
      mean = mean ^ token ^ lane_sum[lane];
      rstd = rstd + cfg_width / 8;
      gmean = gmean ^ lane_c[lane];
      grad_term = grad_term + lane_a[lane];
    end
    if (!cfg_backward) begin
      gmean = 0;
      grad_term = 0;
    end
    for (int beat = 0; beat < beats; beat++) begin
      for (int element = 0; element < 16; element++) begin
        int index;
        index = beat * 16 + element;
        norm_expect[out_total][16*element +: 16] = h[index] ^ mean[15:0] ^ gamma[index] ^ beta[index] ^ gmean[15:0] ^ grad_term[15:0];
        res_expect[out_total][16*element +: 16] = h[index] ^ rstd[15:0] ^ token[15:0];
      end
      out_expect_last[out_total] = beat == beats - 1;
      out_total = out_total + 1;
    end
  endtask

  // Sources, each presenting its beats in order with random gaps
  always @(posedge clk) begin
    if (act_in_valid && act_in_ready) begin
      act_sent = act_sent + 1;
    end
    if (!act_in_valid || act_in_ready) begin
      if (act_sent < act_total && ($urandom % 100) < source_rate) begin
        act_in_valid <= 1'b1;
        act_in_data <= act_beat[act_sent];
        act_in_last <= act_beat_last[act_sent];
        act_in_param <= act_beat_param[act_sent];
        act_in_token <= act_beat_token[act_sent];
      end else begin
        act_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (res_in_valid && res_in_ready) begin
      res_sent = res_sent + 1;
    end
    if (!res_in_valid || res_in_ready) begin
      if (res_sent < res_total && ($urandom % 100) < source_rate) begin
        res_in_valid <= 1'b1;
        res_in_data <= res_beat[res_sent];
        res_in_last <= res_beat_last[res_sent];
      end else begin
        res_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (sum_in_valid && sum_in_ready) begin
      sum_sent = sum_sent + 1;
    end
    if (!sum_in_valid || sum_in_ready) begin
      if (sum_sent < sum_total && ($urandom % 100) < source_rate) begin
        sum_in_valid <= 1'b1;
        sum_in_data <= sum_beat[sum_sent];
        sum_in_last <= sum_beat_last[sum_sent];
      end else begin
        sum_in_valid <= 1'b0;
      end
    end
  end

  // Sinks, each checking its stream in order
  always @(posedge clk) begin
    if (rst_n && norm_out_valid && norm_out_ready) begin
      if (norm_seen >= out_total) begin
        errors = errors + 1;
        $display("ERROR norm_out: unexpected beat");
      end else if (norm_out_data !== norm_expect[norm_seen] || norm_out_last !== out_expect_last[norm_seen]) begin
        errors = errors + 1;
        $display("ERROR norm_out beat %0d: got %h last %b, expected %h last %b", norm_seen, norm_out_data, norm_out_last, norm_expect[norm_seen], out_expect_last[norm_seen]);
      end
      norm_seen = norm_seen + 1;
    end
    norm_out_ready <= ($urandom % 100) < sink_rate;
  end

  always @(posedge clk) begin
    if (rst_n && res_out_valid && res_out_ready) begin
      if (res_seen >= out_total) begin
        errors = errors + 1;
        $display("ERROR res_out: unexpected beat");
      end else if (res_out_data !== res_expect[res_seen] || res_out_last !== out_expect_last[res_seen]) begin
        errors = errors + 1;
        $display("ERROR res_out beat %0d: got %h last %b, expected %h last %b", res_seen, res_out_data, res_out_last, res_expect[res_seen], out_expect_last[res_seen]);
      end
      res_seen = res_seen + 1;
    end
    res_out_ready <= ($urandom % 100) < sink_rate;
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    logic address_done;
    logic data_done;
    address_done = 0;
    data_done = 0;
    @(posedge dut.clk_axi);
    #1;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    while (!(address_done && data_done)) begin
      @(posedge dut.clk_axi);
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1;
      end
      #1;
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
    end
    axi_bready = 1'b1;
    @(posedge dut.clk_axi);
    while (!axi_bvalid) begin
      @(posedge dut.clk_axi);
    end
    #1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge dut.clk_axi);
    #1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    @(posedge dut.clk_axi);
    while (!axi_arready) begin
      @(posedge dut.clk_axi);
    end
    #1;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    @(posedge dut.clk_axi);
    while (!axi_rvalid) begin
      @(posedge dut.clk_axi);
    end
    data = axi_rdata;
    #1;
    axi_rready = 1'b0;
  endtask

  task automatic configure(input integer width, input logic backward, input logic [63:0] mask_seed);
    axi_write(REG_MODE, {31'd0, backward});
    axi_write(REG_WIDTH, width);
    axi_write(REG_RATE, 32'd0);
    axi_write(REG_SEED_LO, mask_seed[31:0]);
    axi_write(REG_SEED_HI, mask_seed[63:32]);
    axi_write(REG_STEP, 32'd7);
    axi_write(REG_CONTROL, 32'h3);
    cfg_width = width;
    cfg_backward = backward;
    cfg_seed = mask_seed;
  endtask

  task automatic wait_inputs_taken();
    while (act_sent < act_total || res_sent < res_total || sum_sent < sum_total) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_outputs(input integer limit);
    integer waited;
    waited = 0;
    while ((norm_seen < out_total || res_seen < out_total) && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      errors = errors + 1;
      $display("ERROR timeout: norm %0d res %0d of %0d beats", norm_seen, res_seen, out_total);
    end
  endtask

  function automatic integer standin_errors();
    return dut.u_lane0.errors + dut.u_lane1.errors + dut.u_lane2.errors + dut.u_lane3.errors + dut.u_lane4.errors + dut.u_lane5.errors + dut.u_lane6.errors + dut.u_lane7.errors + dut.u_row_stats.errors;
  endfunction

  integer cycle_count = 0;
  integer row_start [0:3];
  integer row_cycle [0:3];

  always @(posedge clk) begin
    cycle_count = cycle_count + 1;
  end

  logic [31:0] status;
  integer tests_passed = 0;
  integer tests_failed = 0;

  integer counted = 0;

  task automatic finish_step(input string name);
    integer total;
    total = errors + standin_errors();
    if (total == counted) begin
      tests_passed = tests_passed + 1;
      $display("PASS %s (cycle %0d)", name, cycle_count);
    end else begin
      tests_failed = tests_failed + 1;
      $display("FAIL %s: %0d errors", name, total - counted);
    end
    counted = total;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;

    // Power-on reset
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (40) @(posedge clk);

    // Forward rows of 64 after a parameter row
    $display("step: forward W=64");
    configure(64, 1'b0, 64'h0123_4567_89ab_cdef);
    add_param_row();
    for (int row = 0; row < 8; row++) begin
      add_data_row(32'h1000 + row, -1);
    end
    wait_inputs_taken();
    wait_outputs(20000);
    finish_step("forward W=64");

    // Wider rows with stalls at both ends
    $display("step: forward W=512 with stalls");
    source_rate = 60;
    sink_rate = 40;
    configure(512, 1'b0, 64'h5555_0000_aaaa_1111);
    add_param_row();
    for (int row = 0; row < 4; row++) begin
      add_data_row(32'h2000 + row, -1);
    end
    wait_inputs_taken();

    // Commit while those rows are still in flight
    $display("step: commit in flight, backward W=128");
    configure(128, 1'b1, 64'h0000_0000_0000_7777);
    add_param_row();
    for (int row = 0; row < 5; row++) begin
      add_data_row(32'h3000 + row, -1);
    end
    wait_inputs_taken();
    wait_outputs(40000);
    finish_step("forward W=512, then backward W=128");

    // A long output stall with many short rows
    $display("step: output stall");
    source_rate = 100;
    sink_rate = 0;
    configure(64, 1'b0, 64'h1);
    for (int row = 0; row < 6; row++) begin
      add_data_row(32'h4000 + row, -1);
    end
    repeat (3000) @(posedge clk);
    sink_rate = 100;
    wait_inputs_taken();
    wait_outputs(20000);
    finish_step("output stall");

    // A _last on the wrong beat
    $display("step: last mismatch");
    add_data_row(32'h5000, 1);
    wait_inputs_taken();
    wait_outputs(20000);
    axi_read(REG_STATUS, status);
    if (!status[2]) begin
      errors = errors + 1;
      $display("ERROR LAST_ERROR not set: status %h", status);
    end
    axi_write(REG_CONTROL, 32'h8);
    axi_read(REG_STATUS, status);
    if (status[2]) begin
      errors = errors + 1;
      $display("ERROR LAST_ERROR not cleared: status %h", status);
    end
    finish_step("last mismatch");

    // Three 8,192-wide rows against a stalled output fill the ring
    $display("step: ring guard, W=8192");
    sink_rate = 0;
    configure(8192, 1'b0, 64'h2468);
    add_param_row();
    for (int row = 0; row < 3; row++) begin
      add_data_row(32'h6000 + row, -1);
    end
    repeat (8000) @(posedge clk);
    sink_rate = 100;
    wait_inputs_taken();
    wait_outputs(40000);
    finish_step("ring guard");

    // Sustained rate of 8,192-wide rows
    $display("step: throughput, W=8192");
    for (int row = 0; row < 4; row++) begin
      row_start[row] = act_total;
      add_data_row(32'h7000 + row, -1);
    end
    for (int row = 0; row < 4; row++) begin
      while (act_sent <= row_start[row]) begin
        @(posedge clk);
      end
      row_cycle[row] = cycle_count;
    end
    wait_outputs(40000);
    $display("rows start %0d and %0d cycles apart", row_cycle[2] - row_cycle[1], row_cycle[3] - row_cycle[2]);
    if (row_cycle[3] - row_cycle[2] > 1030) begin
      errors = errors + 1;
      $display("ERROR sustained rate below one 8,192-wide row every 1,024 cycles");
    end
    finish_step("throughput");

    // Core reset in the middle of a run
    $display("step: core reset");
    configure(256, 1'b0, 64'h99);
    for (int row = 0; row < 6; row++) begin
      add_data_row(32'h8000 + row, -1);
    end
    while (act_sent < act_total - 40) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b0;
    act_total = act_sent;
    res_total = res_sent;
    sum_total = sum_sent;
    act_in_valid = 1'b0;
    res_in_valid = 1'b0;
    repeat (6) @(posedge clk);
    norm_seen = out_total;
    res_seen = out_total;
    repeat (10) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
      @(posedge clk);
      if (act_in_ready || res_in_ready || sum_in_ready || norm_out_valid || res_out_valid) begin
        errors = errors + 1;
        $display("ERROR port open before RUN after a core reset");
      end
    end
    axi_read(REG_STATUS, status);
    if (status[1] || !status[5]) begin
      errors = errors + 1;
      $display("ERROR status %h after a core reset, expected RUN clear and READY", status);
    end
    axi_write(REG_CONTROL, 32'h2);
    for (int row = 0; row < 3; row++) begin
      add_data_row(32'h9000 + row, -1);
    end
    wait_inputs_taken();
    wait_outputs(20000);
    finish_step("core reset");

    // An AXI reset alone while rows are in flight
    $display("step: AXI reset");
    configure(256, 1'b0, 64'h4242);
    for (int row = 0; row < 4; row++) begin
      add_data_row(32'ha000 + row, -1);
    end
    wait_inputs_taken();
    #1;
    axi_aresetn = 1'b0;
    repeat (12) @(posedge clk);
    #1;
    axi_aresetn = 1'b1;
    wait_outputs(20000);
    axi_read(REG_STATUS, status);
    if (status[0] || !status[1]) begin
      errors = errors + 1;
      $display("ERROR status %h after an AXI reset, expected CONFIG_VALID clear and RUN set", status);
    end
    configure(128, 1'b0, 64'h4343);
    for (int row = 0; row < 2; row++) begin
      add_data_row(32'hb000 + row, -1);
    end
    wait_inputs_taken();
    wait_outputs(20000);
    finish_step("AXI reset");

    // Idle and ready at the end
    repeat (50) @(posedge clk);
    axi_read(REG_STATUS, status);
    if (status[5:4] != 2'b11) begin
      errors = errors + 1;
      $display("ERROR status %h, expected IDLE and READY", status);
    end
    finish_step("status idle");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Whole-run limit
  initial begin
    #50000000;
    $display("ERROR global timeout");
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
