// Lane normalization testbench

module tb_lane_normalize;

  localparam int MAX_VECTORS = 100000;
  localparam int LATENCY = lnu_fp_pkg::NORMALIZE_LATENCY;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Store the vectors
  int          vector_count;
  logic        vector_backward [MAX_VECTORS];
  logic        vector_row [MAX_VECTORS];
  logic [31:0] vector_h [MAX_VECTORS];
  logic [15:0] vector_dy [MAX_VECTORS];
  logic [15:0] vector_gr [MAX_VECTORS];
  logic [15:0] vector_gamma [MAX_VECTORS];
  logic [15:0] vector_beta [MAX_VECTORS];
  logic        vector_keep [MAX_VECTORS];
  logic [15:0] vector_norm [MAX_VECTORS];
  logic [15:0] vector_res [MAX_VECTORS];

  // Instantiate the datapath
  logic        enable;
  logic        backward;
  logic        row;
  logic [31:0] h;
  logic [15:0] dy;
  logic [15:0] gr;
  logic [15:0] gamma;
  logic [15:0] beta;
  logic        keep;
  logic [63:0] mean;
  logic [63:0] rstd;
  logic [63:0] gmean;
  logic [63:0] grad_term;
  logic [63:0] scale;
  logic [15:0] norm;
  logic [15:0] res;

  lnu_lane_normalize dut (
    .clk(clk),
    .enable(enable),
    .backward(backward),
    .row(row),
    .h(h),
    .dy(dy),
    .gr(gr),
    .gamma(gamma),
    .beta(beta),
    .keep(keep),
    .mean(mean),
    .rstd(rstd),
    .gmean(gmean),
    .grad_term(grad_term),
    .scale(scale),
    .norm(norm),
    .res(res)
  );

  // Track expected results over enabled edges
  int tag [LATENCY + 1];
  int errors = 0;
  int checked = 0;

  function automatic bit busy();
    for (int stage = 0; stage < LATENCY; stage++) begin
      if (tag[stage] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    int file;
    int gap_percent;
    int next;
    int fields [10];
    logic [31:0] constants [10];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=");
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 30;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", constants[0], constants[1], constants[2], constants[3], constants[4], constants[5], constants[6], constants[7], constants[8], constants[9]) != 10) begin
      $fatal(1, "bad constant line in %s", path);
    end
    mean = {constants[1], constants[0]};
    rstd = {constants[3], constants[2]};
    gmean = {constants[5], constants[4]};
    grad_term = {constants[7], constants[6]};
    scale = {constants[9], constants[8]};
    vector_count = 0;
    while (vector_count < MAX_VECTORS && $fscanf(file, "%d %d %h %h %h %h %h %d %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]) == 10) begin
      vector_backward[vector_count] = fields[0][0];
      vector_row[vector_count] = fields[1][0];
      vector_h[vector_count] = fields[2];
      vector_dy[vector_count] = fields[3][15:0];
      vector_gr[vector_count] = fields[4][15:0];
      vector_gamma[vector_count] = fields[5][15:0];
      vector_beta[vector_count] = fields[6][15:0];
      vector_keep[vector_count] = fields[7][0];
      vector_norm[vector_count] = fields[8][15:0];
      vector_res[vector_count] = fields[9][15:0];
      vector_count++;
    end
    $fclose(file);
    $display("tb_lane_normalize: %0d vectors, %0d%% idle advances", vector_count, gap_percent);

    for (int stage = 0; stage <= LATENCY; stage++) begin
      tag[stage] = -1;
    end
    enable = 1'b0;
    next = 0;

    while (next < vector_count || busy()) begin
      @(negedge clk);

      // Advance the tags and check the oldest
      if (enable) begin
        for (int stage = LATENCY; stage > 0; stage--) begin
          tag[stage] = tag[stage - 1];
        end
        tag[0] = -1;
        if (tag[LATENCY] >= 0) begin
          int index;
          index = tag[LATENCY];
          if (norm !== vector_norm[index] || res !== vector_res[index]) begin
            if (errors < 20) begin
              $display("MISMATCH %0d backward %0d row %0d h %08h dy %04h gr %04h gamma %04h beta %04h keep %0d: norm %04h expected %04h, res %04h expected %04h", index, vector_backward[index], vector_row[index], vector_h[index], vector_dy[index], vector_gr[index], vector_gamma[index], vector_beta[index], vector_keep[index], norm, vector_norm[index], res, vector_res[index]);
            end
            errors++;
          end
          checked++;
        end
      end

      // Issue, advance empty or idle at random
      enable = ($urandom_range(0, 99) >= gap_percent);
      if (enable && next < vector_count && $urandom_range(0, 9) != 0) begin
        backward = vector_backward[next];
        row = vector_row[next];
        h = vector_h[next];
        dy = vector_dy[next];
        gr = vector_gr[next];
        gamma = vector_gamma[next];
        beta = vector_beta[next];
        tag[0] = next;
        next++;
        if (next % 5000 == 0) begin
          $display("tb_lane_normalize: %0d of %0d issued", next, vector_count);
        end
      end else begin
        {backward, row, h, dy, gr, gamma, beta} = 98'({$urandom(), $urandom(), $urandom(), $urandom()});
      end

      // Present keep with the result that the next enabled edge brings out
      keep = (enable && tag[LATENCY - 1] >= 0) ? vector_keep[tag[LATENCY - 1]] : 1'($urandom());
    end

    $display("tb_lane_normalize: %0d checked, %0d errors", checked, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("PASS tb_lane_normalize");
    end else begin
      $display("FAIL tb_lane_normalize");
    end
    $finish;
  end

endmodule
