// Four-state reset check of lnu

`timescale 1ns/1ps

module lnu_reset_x_tb;

  localparam real PERIOD_NS = 1.111;
  localparam int ASSERT_CYCLES = 16;
  localparam int STAGGER_CYCLES = 40;
  localparam int SETTLE_CYCLES = 10;
  localparam int CHECK_CYCLES = 300;

  string case_name = "together";
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // Outputs under check
  logic act_in_ready;
  logic res_in_ready;
  logic sum_in_ready;
  logic norm_out_valid;
  logic norm_out_last;
  logic [255:0] norm_out_data;
  logic res_out_valid;
  logic res_out_last;
  logic [255:0] res_out_data;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_phase;
  logic [7:0] scan_out;

  // Inputs idle at known values
  lnu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .act_in_valid   (1'b0),
    .act_in_ready   (act_in_ready),
    .act_in_data    (256'h0),
    .act_in_last    (1'b0),
    .act_in_param   (1'b0),
    .act_in_token   (32'h0),
    .res_in_valid   (1'b0),
    .res_in_ready   (res_in_ready),
    .res_in_data    (256'h0),
    .res_in_last    (1'b0),
    .sum_in_valid   (1'b0),
    .sum_in_ready   (sum_in_ready),
    .sum_in_data    (256'h0),
    .sum_in_last    (1'b0),
    .norm_out_valid (norm_out_valid),
    .norm_out_ready (1'b1),
    .norm_out_data  (norm_out_data),
    .norm_out_last  (norm_out_last),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (1'b1),
    .res_out_data   (res_out_data),
    .res_out_last   (res_out_last),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (8'h0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'h0),
    .axi_wstrb      (4'h0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (8'h0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_phase      (axi_phase),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // Control outputs in one word, with their names
  wire [16:0] control = {act_in_ready, res_in_ready, sum_in_ready, norm_out_valid, norm_out_last, res_out_valid,
                         res_out_last, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
                         axi_rresp, axi_phase};
  function automatic string name_of(int index);
    case (index)
      0: return "act_in_ready";
      1: return "res_in_ready";
      2: return "sum_in_ready";
      3: return "norm_out_valid";
      4: return "norm_out_last";
      5: return "res_out_valid";
      6: return "res_out_last";
      7: return "axi_awready";
      8: return "axi_wready";
      9: return "axi_bvalid";
      10: return "axi_bresp[1]";
      11: return "axi_bresp[0]";
      12: return "axi_arready";
      13: return "axi_rvalid";
      14: return "axi_rresp[1]";
      15: return "axi_rresp[0]";
      default: return "axi_phase";
    endcase
  endfunction

  int unknown = 0;
  int count [17];
  real first [17];
  bit checking = 1'b0;

  // Sample in mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 17; index++) begin
        if (control[16 - index] !== 1'b0 && control[16 - index] !== 1'b1) begin
          if (count[index] == 0)
            first[index] = $realtime;
          count[index]++;
          unknown++;
        end
      end
    end
  end

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
    #(PERIOD_NS * 0.2);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("case %s: both resets asserted for %0d cycles", case_name, ASSERT_CYCLES);
    cycles(ASSERT_CYCLES);

    // Release the resets
    if (case_name == "core_first") begin
      rst_n = 1'b1;
      cycles(STAGGER_CYCLES);
      axi_aresetn = 1'b1;
    end else if (case_name == "axi_first") begin
      axi_aresetn = 1'b1;
      cycles(STAGGER_CYCLES);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      axi_aresetn = 1'b1;
    end

    // Start once the AXI domain has left its power-on hold
    cycles(SETTLE_CYCLES);
    $display("case %s: resets released, checking %0d cycles", case_name, CHECK_CYCLES);
    for (int index = 0; index < 17; index++)
      count[index] = 0;
    checking = 1'b1;
    cycles(CHECK_CYCLES);
    checking = 1'b0;
    for (int index = 0; index < 17; index++)
      if (count[index] > 0)
        $display("case %s: %s unknown in %0d of %0d cycles, first at %.3f ns", case_name, name_of(index), count[index],
                 CHECK_CYCLES, first[index]);
    if (unknown == 0)
      $display("RESET_X PASS %s", case_name);
    else
      $display("RESET_X FAIL %s: %0d unknown samples", case_name, unknown);
    $finish;
  end

endmodule
