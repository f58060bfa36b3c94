// Lane dropout testbench

module tb_lane_dropout;

  localparam int MAX_VECTORS = 100000;
  localparam int LATENCY = lnu_fp_pkg::DROPOUT_LATENCY;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Store the vectors
  int          vector_count;
  logic        vector_backward [MAX_VECTORS];
  logic [15:0] vector_a [MAX_VECTORS];
  logic [15:0] vector_b [MAX_VECTORS];
  logic [15:0] vector_c [MAX_VECTORS];
  logic [15:0] vector_gamma [MAX_VECTORS];
  logic        vector_keep [MAX_VECTORS];
  logic [31:0] vector_scale [MAX_VECTORS];
  logic [31:0] vector_h [MAX_VECTORS];
  logic [31:0] vector_g [MAX_VECTORS];

  // Instantiate the datapath
  logic        backward;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] gamma;
  logic        keep;
  logic [31:0] scale;
  logic [31:0] h;
  logic [31:0] g;

  lnu_lane_dropout dut (
    .clk(clk),
    .backward(backward),
    .a(a),
    .b(b),
    .c(c),
    .gamma(gamma),
    .keep(keep),
    .scale(scale),
    .h(h),
    .g(g)
  );

  int errors = 0;
  int checked = 0;

  initial begin
    string path;
    int file;
    int fields [9];

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (vector_count < MAX_VECTORS && $fscanf(file, "%d %h %h %h %h %d %h %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7], fields[8]) == 9) begin
      vector_backward[vector_count] = fields[0][0];
      vector_a[vector_count] = fields[1][15:0];
      vector_b[vector_count] = fields[2][15:0];
      vector_c[vector_count] = fields[3][15:0];
      vector_gamma[vector_count] = fields[4][15:0];
      vector_keep[vector_count] = fields[5][0];
      vector_scale[vector_count] = fields[6];
      vector_h[vector_count] = fields[7];
      vector_g[vector_count] = fields[8];
      vector_count++;
    end
    $fclose(file);
    $display("tb_lane_dropout: %0d vectors", vector_count);

    // Issue one element a cycle
    for (int cycle = 0; cycle < vector_count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        int index;
        index = cycle - LATENCY;
        if (h !== vector_h[index] || (vector_backward[index] && g !== vector_g[index])) begin
          if (errors < 20) begin
            $display("MISMATCH %0d backward %0d a %04h b %04h c %04h gamma %04h keep %0d scale %08h: h %08h expected %08h, g %08h expected %08h", index, vector_backward[index], vector_a[index], vector_b[index], vector_c[index], vector_gamma[index], vector_keep[index], vector_scale[index], h, vector_h[index], g, vector_g[index]);
          end
          errors++;
        end
        checked++;
      end
      if (cycle < vector_count) begin
        backward = vector_backward[cycle];
        a = vector_a[cycle];
        b = vector_b[cycle];
        c = vector_c[cycle];
        gamma = vector_gamma[cycle];
        scale = vector_scale[cycle];
      end else begin
        {backward, a, b, c, gamma, scale} = {$urandom(), $urandom(), $urandom(), 1'b0};
      end

      // Present keep with the result that the next check reads, not with the operands
      keep = (cycle + 1 >= LATENCY && cycle + 1 - LATENCY < vector_count) ? vector_keep[cycle + 1 - LATENCY] : 1'($urandom());
      if (cycle % 5000 == 0) begin
        $display("tb_lane_dropout: cycle %0d", cycle);
      end
    end

    $display("tb_lane_dropout: %0d checked, %0d errors", checked, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("PASS tb_lane_dropout");
    end else begin
      $display("FAIL tb_lane_dropout");
    end
    $finish;
  end

endmodule
