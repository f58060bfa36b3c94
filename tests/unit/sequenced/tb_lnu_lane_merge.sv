// Lane merge testbench

`timescale 1ns / 1ps

module tb_lnu_lane_merge;

  localparam int LATENCY = lnu_fp_pkg::LANE_MERGE_LATENCY;
  localparam int INTERVAL = lnu_fp_pkg::LANE_MERGE_INTERVAL_MIN;
  localparam int FIELDS = 23;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Device under test
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         backward;
  logic [31:0]  half_count;
  logic [31:0]  count;
  logic [127:0] acc_mean;
  logic [127:0] acc_m2;
  logic [127:0] acc_gmean;
  logic [127:0] acc_comoment;
  logic         done;
  logic [31:0]  mean;
  logic [31:0]  m2;
  logic [31:0]  gmean;
  logic [31:0]  comoment;

  lnu_lane_merge u_dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .backward(backward),
    .half_count(half_count),
    .count(count),
    .acc_mean(acc_mean),
    .acc_m2(acc_m2),
    .acc_gmean(acc_gmean),
    .acc_comoment(acc_comoment),
    .done(done),
    .mean(mean),
    .m2(m2),
    .gmean(gmean),
    .comoment(comoment)
  );

  // Vector store
  logic [31:0] vectors [$];
  int          vector_count;

  task automatic load_vectors();
    string       path;
    int          file;
    logic [31:0] word;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_lnu_lane_merge: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_lnu_lane_merge: cannot open %s", path);
    end
    while ($fscanf(file, "%h", word) == 1) begin
      vectors.push_back(word);
    end
    $fclose(file);
    vector_count = vectors.size() / FIELDS;
    $display("tb_lnu_lane_merge: %0d vectors from %s", vector_count, path);
  endtask

  function automatic logic [31:0] field(int index, int position);
    return vectors[index * FIELDS + position];
  endfunction

  // Drive a vector, or noise so that sampling is checked
  task automatic apply(int index);
    backward = (field(index, 0) != 32'h0);
    half_count = field(index, 1);
    count = field(index, 2);
    for (int j = 0; j < 4; j++) begin
      acc_mean[32 * j +: 32] = field(index, 3 + j);
      acc_m2[32 * j +: 32] = field(index, 7 + j);
      acc_gmean[32 * j +: 32] = field(index, 11 + j);
      acc_comoment[32 * j +: 32] = field(index, 15 + j);
    end
  endtask

  task automatic scramble();
    backward = 1'($urandom);
    half_count = $urandom;
    count = $urandom;
    acc_mean = {$urandom, $urandom, $urandom, $urandom};
    acc_m2 = {$urandom, $urandom, $urandom, $urandom};
    acc_gmean = {$urandom, $urandom, $urandom, $urandom};
    acc_comoment = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // Compare one result word
  int errors = 0;

  task automatic expect_word(int index, string name, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("tb_lnu_lane_merge: vector %0d %s is %08h, expected %08h", index, name, actual, expected);
      end
    end
  endtask

  task automatic check_result(int index);
    expect_word(index, "mean", mean, field(index, 19));
    expect_word(index, "m2", m2, field(index, 20));
    if (field(index, 0) != 32'h0) begin
      expect_word(index, "gmean", gmean, field(index, 21));
      expect_word(index, "comoment", comoment, field(index, 22));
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
        $display("tb_lnu_lane_merge: unexpected done in cycle %0d", cycle);
      end else begin
        check_result(pending[0]);
        checked++;
        void'(due.pop_front());
        void'(pending.pop_front());
        holding = 1'b1;
        held = {mean, m2, gmean, comoment};
        if ((checked % 100) == 0) begin
          $display("tb_lnu_lane_merge: %0d of %0d vectors checked", checked, vector_count);
        end
      end
    end else if ((due.size() != 0) && (due[0] == cycle)) begin
      errors++;
      $display("tb_lnu_lane_merge: no done in cycle %0d for vector %0d", cycle, pending[0]);
      void'(due.pop_front());
      void'(pending.pop_front());
    end

    // Results hold until the next start
    if (holding && ({mean, m2, gmean, comoment} !== held)) begin
      errors++;
      $display("tb_lnu_lane_merge: results changed before the next start in cycle %0d", cycle);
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
      $display("tb_lnu_lane_merge: only %0d of %0d vectors came back", checked, vector_count);
    end

    // A reset in the middle of a merge drops it
    $display("tb_lnu_lane_merge: checking reset during a merge");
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
        $display("tb_lnu_lane_merge: done after reset");
      end
    end

    if (errors == 0) begin
      $display("tb_lnu_lane_merge: PASS, %0d vectors, latency %0d, interval %0d", checked, LATENCY, INTERVAL);
    end else begin
      $display("tb_lnu_lane_merge: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
