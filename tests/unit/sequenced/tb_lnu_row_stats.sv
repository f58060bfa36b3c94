// Row statistics testbench

`timescale 1ns / 1ps

module tb_lnu_row_stats;

  localparam int LATENCY = lnu_fp_pkg::ROW_STATS_LATENCY;
  localparam int INTERVAL = lnu_fp_pkg::ROW_STATS_INTERVAL;
  localparam int FIELDS = 42;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Device under test
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         backward;
  logic [255:0] lane_mean;
  logic [255:0] lane_m2;
  logic [255:0] lane_gmean;
  logic [255:0] lane_comoment;
  logic [31:0]  merge_half_1;
  logic [31:0]  merge_half_2;
  logic [31:0]  merge_half_3;
  logic [31:0]  inv_width;
  logic [31:0]  epsilon;
  logic         done;
  logic [31:0]  mean;
  logic [31:0]  rstd;
  logic [31:0]  gmean;
  logic [31:0]  grad_term;

  lnu_row_stats u_dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .backward(backward),
    .lane_mean(lane_mean),
    .lane_m2(lane_m2),
    .lane_gmean(lane_gmean),
    .lane_comoment(lane_comoment),
    .merge_half_1(merge_half_1),
    .merge_half_2(merge_half_2),
    .merge_half_3(merge_half_3),
    .inv_width(inv_width),
    .epsilon(epsilon),
    .done(done),
    .mean(mean),
    .rstd(rstd),
    .gmean(gmean),
    .grad_term(grad_term)
  );

  // Vector store
  logic [31:0] vectors [$];
  int          vector_count;

  task automatic load_vectors();
    string       path;
    int          file;
    logic [31:0] word;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_lnu_row_stats: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_lnu_row_stats: cannot open %s", path);
    end
    while ($fscanf(file, "%h", word) == 1) begin
      vectors.push_back(word);
    end
    $fclose(file);
    vector_count = vectors.size() / FIELDS;
    $display("tb_lnu_row_stats: %0d vectors from %s", vector_count, path);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * FIELDS + position];
  endfunction

  // Drive a vector, or noise so that sampling is checked
  task automatic apply(int index);
    backward = (field(index, 0) != 32'h0);
    merge_half_1 = field(index, 1);
    merge_half_2 = field(index, 2);
    merge_half_3 = field(index, 3);
    inv_width = field(index, 4);
    epsilon = field(index, 5);
    for (int lane = 0; lane < 8; lane++) begin
      lane_mean[32 * lane +: 32] = field(index, 6 + lane);
      lane_m2[32 * lane +: 32] = field(index, 14 + lane);
      lane_gmean[32 * lane +: 32] = field(index, 22 + lane);
      lane_comoment[32 * lane +: 32] = field(index, 30 + lane);
    end
  endtask

  task automatic scramble();
    backward = 1'($urandom);
    merge_half_1 = $urandom;
    merge_half_2 = $urandom;
    merge_half_3 = $urandom;
    inv_width = $urandom;
    epsilon = $urandom;
    for (int lane = 0; lane < 8; lane++) begin
      lane_mean[32 * lane +: 32] = $urandom;
      lane_m2[32 * lane +: 32] = $urandom;
      lane_gmean[32 * lane +: 32] = $urandom;
      lane_comoment[32 * lane +: 32] = $urandom;
    end
  endtask

  // Compare one result word
  int errors = 0;

  task automatic expect_word(int index, string name, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("tb_lnu_row_stats: vector %0d %s is %08h, expected %08h", index, name, actual, expected);
      end
    end
  endtask

  task automatic check_result(int index);
    expect_word(index, "mean", mean, field(index, 38));
    expect_word(index, "rstd", rstd, field(index, 39));
    if (field(index, 0) != 32'h0) begin
      expect_word(index, "gmean", gmean, field(index, 40));
      expect_word(index, "grad_term", grad_term, field(index, 41));
    end
  endtask

  // Run the vectors at the published interval, sometimes with a longer gap
  int cycle = 0;
  int issued = 0;
  int checked = 0;
  int since_start = 0;
  int gap = INTERVAL;
  int due [$];
  int pending [$];
  logic        holding = 1'b0;
  logic [127:0] held;

  task automatic step_cycle(logic allow_start);
    @(negedge clk);
    cycle++;
    since_start++;

    // Check done timing and results
    if (done) begin
      if ((due.size() == 0) || (due[0] != cycle)) begin
        errors++;
        $display("tb_lnu_row_stats: unexpected done in cycle %0d", cycle);
      end else begin
        check_result(pending[0]);
        checked++;
        void'(due.pop_front());
        void'(pending.pop_front());
        holding = 1'b1;
        held = {mean, rstd, gmean, grad_term};
        if ((checked % 100) == 0) begin
          $display("tb_lnu_row_stats: %0d of %0d vectors checked", checked, vector_count);
        end
      end
    end else if ((due.size() != 0) && (due[0] == cycle)) begin
      errors++;
      $display("tb_lnu_row_stats: no done in cycle %0d for vector %0d", cycle, pending[0]);
      void'(due.pop_front());
      void'(pending.pop_front());
    end

    // Results hold until the next start
    if (holding && ({mean, rstd, gmean, grad_term} !== held)) begin
      errors++;
      $display("tb_lnu_row_stats: results changed before the next start in cycle %0d", cycle);
      holding = 1'b0;
    end

    // Start the next vector
    start = 1'b0;
    scramble();
    if (allow_start && (issued < vector_count) && (since_start >= gap)) begin
      apply(issued);
      start = 1'b1;
      due.push_back(cycle + LATENCY);
      pending.push_back(issued);
      issued++;
      since_start = 0;
      holding = 1'b0;
      gap = ($urandom_range(0, 9) == 0) ? INTERVAL + $urandom_range(1, 20) : INTERVAL;
    end
  endtask

  initial begin
    load_vectors();
    scramble();
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    since_start = gap;

    while ((checked < vector_count) && (cycle < vector_count * (INTERVAL + 30) + 100)) begin
      step_cycle(1'b1);
    end
    if (checked != vector_count) begin
      errors++;
      $display("tb_lnu_row_stats: only %0d of %0d vectors came back", checked, vector_count);
    end

    // A reset in the middle of a row drops it
    $display("tb_lnu_row_stats: checking reset during a row");
    apply(0);
    start = 1'b1;
    @(negedge clk);
    scramble();
    start = 1'b0;
    repeat (5) begin
      @(negedge clk);
    end
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    repeat (LATENCY + 10) begin
      @(negedge clk);
      if (done) begin
        errors++;
        $display("tb_lnu_row_stats: done after reset");
      end
    end

    if (errors == 0) begin
      $display("tb_lnu_row_stats: PASS, %0d vectors, latency %0d, interval %0d", checked, LATENCY, INTERVAL);
    end else begin
      $display("tb_lnu_row_stats: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
