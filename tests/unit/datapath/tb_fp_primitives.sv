// FP32 primitives testbench

module tb_fp_primitives;


  localparam int MAX_VECTORS = 400000;
  localparam int LATENCY = lnu_fp_pkg::FP_ADD_LATENCY;

  logic clk;

  if (lnu_fp_pkg::FP_MUL_LATENCY != LATENCY) begin : g_latency_check
    $error("the bench needs equal adder and multiplier latencies");
  end

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Store the vectors
  int          vector_count;
  logic [2:0]  vector_op [MAX_VECTORS];
  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];

  // Instantiate the units
  logic        enable;
  logic [31:0] a;
  logic [31:0] b;
  logic        subtract;
  logic [31:0] sum;
  logic [31:0] product;
  logic [31:0] widened;
  logic [15:0] narrowed;
  logic [31:0] converted;

  lnu_fp_add u_add (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .subtract(subtract),
    .sum(sum)
  );

  lnu_fp_mul u_mul (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .product(product)
  );

  // Narrow multipliers, checked on the vectors whose operands fit them
  logic [31:0] product_24x16;
  logic [31:0] product_24x8;
  logic [31:0] product_8x8;

  lnu_fp_mul #(.A_WIDTH(24), .B_WIDTH(16)) u_mul_24x16 (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .product(product_24x16)
  );

  lnu_fp_mul #(.A_WIDTH(24), .B_WIDTH(8)) u_mul_24x8 (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .product(product_24x8)
  );

  lnu_fp_mul #(.A_WIDTH(8), .B_WIDTH(8)) u_mul_8x8 (
    .clk(clk),
    .enable(enable),
    .a(a),
    .b(b),
    .product(product_8x8)
  );

  lnu_bf16_to_fp32 u_widen (
    .value(a[15:0]),
    .result(widened)
  );

  lnu_fp32_to_bf16 u_narrow (
    .value(a),
    .result(narrowed)
  );

  lnu_int_to_fp32 u_convert (
    .value(a[23:0]),
    .result(converted)
  );

  // Track expected results over enabled edges
  int tag [LATENCY + 1];
  int errors = 0;
  int checked = 0;
  int narrow_checked = 0;

  // A finite nonzero operand fits a width when its fraction is zero below it
  function automatic bit fits(input logic [31:0] value, input int width);
    if (value[30:23] == 8'h00 || value[30:23] == 8'hFF) begin
      return 1'b1;
    end
    return (value[22:0] & ((23'h1 << (24 - width)) - 23'h1)) == 23'h0;
  endfunction

  task automatic check_narrow(input int index, input logic [31:0] actual, input int a_width, input int b_width);
    if (fits(vector_a[index], a_width) && fits(vector_b[index], b_width)) begin
      if (actual !== vector_expected[index]) begin
        report(index, actual);
      end
      narrow_checked++;
    end
  endtask

  function automatic bit busy();
    for (int stage = 0; stage < LATENCY; stage++) begin
      if (tag[stage] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report(input int index, input logic [31:0] actual);
    if (errors < 20) begin
      $display("MISMATCH op %0d a %08h b %08h expected %08h got %08h", vector_op[index], vector_a[index], vector_b[index], vector_expected[index], actual);
    end
    errors++;
  endtask

  initial begin
    string path;
    int file;
    int op;
    int next;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "missing +vectors=");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (vector_count < MAX_VECTORS && $fscanf(file, "%d %h %h %h\n", op, vector_a[vector_count], vector_b[vector_count], vector_expected[vector_count]) == 4) begin
      vector_op[vector_count] = 3'(op);
      vector_count++;
    end
    $fclose(file);
    $display("tb_fp_primitives: %0d vectors", vector_count);

    for (int stage = 0; stage <= LATENCY; stage++) begin
      tag[stage] = -1;
    end
    enable = 1'b0;
    a = 32'h0;
    b = 32'h0;
    subtract = 1'b0;
    next = 0;

    // Check the combinational conversions first
    for (int index = 0; index < vector_count; index++) begin
      if (vector_op[index] > 3'd2) begin
        a = vector_a[index];
        #0.01;
        case (vector_op[index])
          3'd3: if (widened !== vector_expected[index]) report(index, widened);
          3'd4: if ({16'h0, narrowed} !== vector_expected[index]) report(index, {16'h0, narrowed});
          default: if (converted !== vector_expected[index]) report(index, converted);
        endcase
        checked++;
      end
    end
    $display("tb_fp_primitives: %0d conversions checked", checked);

    // Drive one vector per enabled cycle, with random gaps
    while (next < vector_count || busy()) begin
      @(negedge clk);

      // Advance the tags over the edge just taken
      if (enable) begin
        for (int stage = LATENCY; stage > 0; stage--) begin
          tag[stage] = tag[stage - 1];
        end
        tag[0] = -1;
        if (tag[LATENCY] >= 0) begin
          if (vector_op[tag[LATENCY]] == 3'd2) begin
            if (product !== vector_expected[tag[LATENCY]]) begin
              report(tag[LATENCY], product);
            end
            check_narrow(tag[LATENCY], product_24x16, 24, 16);
            check_narrow(tag[LATENCY], product_24x8, 24, 8);
            check_narrow(tag[LATENCY], product_8x8, 8, 8);
          end else if (sum !== vector_expected[tag[LATENCY]]) begin
            report(tag[LATENCY], sum);
          end
          checked++;
        end
      end

      // Present the next arithmetic vector
      enable = ($urandom_range(0, 9) < 8);
      while (next < vector_count && vector_op[next] > 3'd2) begin
        next++;
      end
      if (enable && next < vector_count) begin
        a = vector_a[next];
        b = vector_b[next];
        subtract = (vector_op[next] == 3'd1);
        tag[0] = next;
        next++;
      end else begin
        a = $urandom();
        b = $urandom();
      end
      if ((next % 20000) == 0 && enable) begin
        $display("tb_fp_primitives: %0d of %0d issued", next, vector_count);
      end
    end

    $display("tb_fp_primitives: %0d checked, %0d narrow products checked, %0d errors", checked, narrow_checked, errors);
    if (errors == 0 && checked == vector_count && narrow_checked > 0) begin
      $display("PASS tb_fp_primitives");
    end else begin
      $display("FAIL tb_fp_primitives");
    end
    $finish;
  end

endmodule
