// FP32 halving testbench

`timescale 1ns / 1ps

module tb_lnu_seq_half;

  logic [31:0] value;
  logic [31:0] result;

  lnu_seq_half u_dut (
    .value(value),
    .result(result)
  );

  // Compare every vector with fmul(value, 0.5) from the model
  initial begin
    string       path;
    int          file;
    int          errors;
    int          checked;
    logic [31:0] expected;

    errors = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_lnu_seq_half: no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_lnu_seq_half: cannot open %s", path);
    end
    while ($fscanf(file, "%h %h", value, expected) == 2) begin
      #1;
      checked++;
      if (result !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("tb_lnu_seq_half: %08h halves to %08h, expected %08h", value, result, expected);
        end
      end
    end
    $fclose(file);

    if ((errors == 0) && (checked > 0)) begin
      $display("tb_lnu_seq_half: PASS, %0d vectors", checked);
    end else begin
      $display("tb_lnu_seq_half: FAIL, %0d errors in %0d vectors", errors, checked);
    end
    $finish;
  end

endmodule
