// Top-level smoke test with the real lanes against the reference model

`timescale 1ns / 1ps

module tb_lnu_smoke;
  import lnu_pkg::*;

  localparam int MAX_BEATS = 4096;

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

  // Vectors
  logic [255:0] act_beat [0:MAX_BEATS-1];
  logic act_beat_last [0:MAX_BEATS-1];
  logic act_beat_param [0:MAX_BEATS-1];
  logic [31:0] act_beat_token [0:MAX_BEATS-1];
  logic [255:0] res_beat [0:MAX_BEATS-1];
  logic [255:0] norm_expect [0:MAX_BEATS-1];
  logic [255:0] res_expect [0:MAX_BEATS-1];

  integer width;
  integer rate;
  logic [31:0] seed_low;
  logic [31:0] seed_high;
  logic [31:0] step;
  logic [31:0] epsilon;
  integer rows;
  integer act_total = 0;
  integer res_total = 0;
  integer out_total = 0;
  integer row_beats;
  integer act_sent = 0;
  integer res_sent = 0;
  integer norm_seen = 0;
  integer res_seen = 0;
  integer errors = 0;
  integer full_rate = 0;
  string folder;

  task automatic load_vectors();
    integer file;
    integer count;
    integer param;
    integer last;
    logic [31:0] token;
    logic [255:0] data;

    file = $fopen({folder, "/config.txt"}, "r");
    count = $fscanf(file, "%d %d %h %h %h %h %d", width, rate, seed_low, seed_high, step, epsilon, rows);
    $fclose(file);
    row_beats = width / 16;

    file = $fopen({folder, "/act.txt"}, "r");
    while ($fscanf(file, "%d %d %h %h", param, last, token, data) == 4) begin
      act_beat_param[act_total] = param[0];
      act_beat_last[act_total] = last[0];
      act_beat_token[act_total] = token;
      act_beat[act_total] = data;
      act_total = act_total + 1;
    end
    $fclose(file);

    file = $fopen({folder, "/res.txt"}, "r");
    while ($fscanf(file, "%h", data) == 1) begin
      res_beat[res_total] = data;
      res_total = res_total + 1;
    end
    $fclose(file);

    file = $fopen({folder, "/norm_out.txt"}, "r");
    while ($fscanf(file, "%h", data) == 1) begin
      norm_expect[out_total] = data;
      out_total = out_total + 1;
    end
    $fclose(file);

    file = $fopen({folder, "/res_out.txt"}, "r");
    count = 0;
    while ($fscanf(file, "%h", data) == 1) begin
      res_expect[count] = data;
      count = count + 1;
    end
    $fclose(file);
  endtask

  // Sources
  always @(posedge clk) begin
    if (act_in_valid && act_in_ready) begin
      act_sent = act_sent + 1;
    end
    if (!act_in_valid || act_in_ready) begin
      if (act_sent < act_total && (full_rate != 0 || ($urandom % 4) != 0)) begin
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
      if (res_sent < res_total && (full_rate != 0 || ($urandom % 4) != 0)) begin
        res_in_valid <= 1'b1;
        res_in_data <= res_beat[res_sent];
        res_in_last <= (res_sent % row_beats) == row_beats - 1;
      end else begin
        res_in_valid <= 1'b0;
      end
    end
  end

  // Sinks
  task automatic compare(input string stream, input integer beat, input logic [255:0] got, input logic got_last, input logic [255:0] expected);
    logic expected_last;
    expected_last = (beat % row_beats) == row_beats - 1;
    if (got !== expected || got_last !== expected_last) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("ERROR %s beat %0d (row %0d): last %b, expected %b", stream, beat, beat / row_beats, got_last, expected_last);
        for (int element = 0; element < 16; element++) begin
          if (got[16*element +: 16] !== expected[16*element +: 16]) begin
            $display("  element %0d: got %h, expected %h", (beat % row_beats) * 16 + element, got[16*element +: 16], expected[16*element +: 16]);
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && norm_out_valid && norm_out_ready) begin
      compare("norm_out", norm_seen, norm_out_data, norm_out_last, norm_expect[norm_seen]);
      norm_seen = norm_seen + 1;
    end
    norm_out_ready <= full_rate != 0 || ($urandom % 3) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && res_out_valid && res_out_ready) begin
      compare("res_out", res_seen, res_out_data, res_out_last, res_expect[res_seen]);
      res_seen = res_seen + 1;
    end
    res_out_ready <= full_rate != 0 || ($urandom % 3) != 0;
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

  // Row figures: data-row starts, and the turnaround from a row's last beat to
  // the last word of its pass-2 set
  integer cycle = 0;
  integer first_start = -1;
  integer last_start = -1;
  integer starts = 0;
  integer pass1_end [0:7];
  integer ended = 0;
  integer sent = 0;
  integer turnaround_total = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (dut.u_rows.token_launch) begin
      if (first_start < 0) begin
        first_start = cycle;
      end
      last_start = cycle;
      starts = starts + 1;
    end
    if (dut.u_rows.take && dut.u_rows.row_ends && !dut.u_rows.p1_param) begin
      pass1_end[ended % 8] = cycle;
      ended = ended + 1;
    end
    if (dut.u_rows.p2_done) begin
      turnaround_total = turnaround_total + cycle - pass1_end[sent % 8];
      sent = sent + 1;
    end
  end

  logic [31:0] status;

  initial begin
    integer waited;
    integer seed;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR no +vectors=folder");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("full_rate")) begin
      full_rate = 1;
    end
    load_vectors();
    $display("smoke: W=%0d, %0d rows, %0d input beats", width, rows, act_total);

    // Reset, configure and run
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (40) @(posedge clk);
    axi_write(REG_MODE, 32'd0);
    axi_write(REG_WIDTH, width);
    axi_write(REG_RATE, rate);
    axi_write(REG_SEED_LO, seed_low);
    axi_write(REG_SEED_HI, seed_high);
    axi_write(REG_STEP, step);
    axi_write(REG_EPSILON, epsilon);
    axi_write(REG_CONTROL, 32'h3);
    $display("smoke: configured at %0t", $time);

    // Wait for every output beat
    waited = 0;
    while ((norm_seen < out_total || res_seen < out_total) && waited < 200000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (waited >= 200000) begin
      errors = errors + 1;
      $display("ERROR timeout: inputs %0d/%0d, norm %0d res %0d of %0d beats", act_sent, act_total, norm_seen, res_seen, out_total);
    end
    axi_read(REG_STATUS, status);
    if (status[2]) begin
      errors = errors + 1;
      $display("ERROR LAST_ERROR set: status %h", status);
    end
    if (starts > 1) begin
      $display("FIGURE W=%0d: data rows start every %0d cycles, turnaround T = %0d cycles", width, (last_start - first_start) / (starts - 1), turnaround_total / sent);
    end
    if (errors == 0) begin
      $display("RESULT PASS W=%0d, %0d rows, %0d beats on each output", width, rows, out_total);
    end else begin
      $display("RESULT FAIL W=%0d: %0d errors", width, errors);
    end
    $finish;
  end

endmodule
