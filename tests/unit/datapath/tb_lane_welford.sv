// Lane Welford testbench

module tb_lane_welford;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_ROWS = 256;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Store stimulus and row results
  int          cycle_count;
  int          row_count;
  logic        stimulus_valid [MAX_CYCLES];
  logic        stimulus_first [MAX_CYCLES];
  logic        stimulus_last [MAX_CYCLES];
  logic        stimulus_backward [MAX_CYCLES];
  logic [31:0] stimulus_h [MAX_CYCLES];
  logic [31:0] stimulus_g [MAX_CYCLES];
  logic        row_backward [MAX_ROWS];
  int          row_width [MAX_ROWS];
  logic [31:0] row_words [MAX_ROWS][16];
  int          last_cycle [MAX_ROWS];

  // Instantiate the datapath
  logic         rst;
  logic         valid;
  logic         first;
  logic         last;
  logic         backward;
  logic [31:0]  h;
  logic [31:0]  g;
  logic         done;
  logic [127:0] acc_mean;
  logic [127:0] acc_m2;
  logic [127:0] acc_gmean;
  logic [127:0] acc_comoment;

  lnu_lane_welford dut (
    .clk(clk),
    .rst(rst),
    .valid(valid),
    .first(first),
    .last(last),
    .backward(backward),
    .h(h),
    .g(g),
    .done(done),
    .acc_mean(acc_mean),
    .acc_m2(acc_m2),
    .acc_gmean(acc_gmean),
    .acc_comoment(acc_comoment)
  );

  // Compare a finished row
  int errors = 0;
  int rows_checked = 0;
  int rows_ended = 0;
  int cycle = 0;

  task automatic check_row(input int index);
    logic [31:0] actual [16];
    int compared;

    for (int j = 0; j < 4; j++) begin
      actual[j] = acc_mean[32 * j +: 32];
      actual[4 + j] = acc_m2[32 * j +: 32];
      actual[8 + j] = acc_gmean[32 * j +: 32];
      actual[12 + j] = acc_comoment[32 * j +: 32];
    end
    compared = row_backward[index] ? 16 : 8;
    for (int word = 0; word < compared; word++) begin
      if (actual[word] !== row_words[index][word]) begin
        if (errors < 20) begin
          $display("MISMATCH row %0d (width %0d, backward %0d) word %0d: %08h expected %08h", index, row_width[index], row_backward[index], word, actual[word], row_words[index][word]);
        end
        errors++;
      end
    end
    if (cycle - last_cycle[index] != lnu_fp_pkg::WELFORD_DRAIN) begin
      $display("MISMATCH row %0d done %0d cycles after its last element", index, cycle - last_cycle[index]);
      errors++;
    end
    rows_checked++;
  endtask

  initial begin
    string path;
    int file;
    int fields [6];

    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "missing +stimulus=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    cycle_count = 0;
    while (cycle_count < MAX_CYCLES && $fscanf(file, "%d %d %d %d %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5]) == 6) begin
      stimulus_valid[cycle_count] = fields[0][0];
      stimulus_first[cycle_count] = fields[1][0];
      stimulus_last[cycle_count] = fields[2][0];
      stimulus_backward[cycle_count] = fields[3][0];
      stimulus_h[cycle_count] = fields[4];
      stimulus_g[cycle_count] = fields[5];
      cycle_count++;
    end
    $fclose(file);

    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "missing +expected=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    row_count = 0;
    while (row_count < MAX_ROWS && $fscanf(file, "%d %d", fields[0], fields[1]) == 2) begin
      row_backward[row_count] = fields[0][0];
      row_width[row_count] = fields[1];
      for (int word = 0; word < 16; word++) begin
        void'($fscanf(file, " %h", row_words[row_count][word]));
      end
      row_count++;
    end
    $fclose(file);
    $display("tb_lane_welford: %0d cycles, %0d rows", cycle_count, row_count);

    // Reset and replay the stimulus
    rst = 1'b1;
    valid = 1'b0;
    first = 1'b0;
    last = 1'b0;
    backward = 1'b0;
    h = 32'h0;
    g = 32'h0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (cycle = 0; cycle < cycle_count; cycle++) begin
      valid = stimulus_valid[cycle];
      first = stimulus_first[cycle];
      last = stimulus_last[cycle];
      backward = stimulus_backward[cycle];
      h = stimulus_h[cycle];
      g = stimulus_g[cycle];
      if (valid && last) begin
        last_cycle[rows_ended] = cycle;
        rows_ended++;
      end
      if (done) begin
        if (rows_checked >= row_count) begin
          $display("MISMATCH done without a row");
          errors++;
        end else begin
          check_row(rows_checked);
          if (rows_checked % 4 == 0) begin
            $display("tb_lane_welford: %0d rows checked", rows_checked);
          end
        end
      end
      @(negedge clk);
    end

    $display("tb_lane_welford: %0d rows checked, %0d errors", rows_checked, errors);
    if (errors == 0 && rows_checked == row_count) begin
      $display("PASS tb_lane_welford");
    end else begin
      $display("FAIL tb_lane_welford");
    end
    $finish;
  end

endmodule
