// Clocks and resets

module lnu_clocking (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic clk_axi,
  output logic core_rst,
  output logic axi_rst,
  output logic axi_phase
);

  localparam logic [2:0] HOLD_EDGES = 3'd4;

  logic axi_reset_core;
  logic axi_reset_sync;
  logic joint_reset;
  logic joint_reset_1;
  logic joint_reset_2;
  logic divider;
  logic divider_clear;
  logic hold;
  logic [2:0] hold_count;

  // Synchronize both pins in the core domain
  lnu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_out(core_rst)
  );

  lnu_reset_sync u_axi_reset_core_sync (
    .clk(clk),
    .reset_n_in(axi_aresetn),
    .reset_out(axi_reset_core)
  );

  // Delay the joint reset by two cycles
  assign joint_reset = core_rst & axi_reset_core;

  always_ff @(posedge clk) begin
    joint_reset_1 <= joint_reset;
    joint_reset_2 <= joint_reset_1;
  end

  // Divide by two
  // The divider keeps running through a reset, so that the AXI domain's
  // synchronous reset acts. It is cleared for one cycle two cycles after a
  // joint reset ends, which gives clk_axi a known phase after power-on.
  assign divider_clear = joint_reset_2 & ~joint_reset_1;

  always_ff @(posedge clk) begin
    if (divider_clear) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Mark the cycle before each rising edge of the divider
  always_ff @(posedge clk) begin
    axi_phase <= (divider_clear | divider) & ~(joint_reset_1 & ~joint_reset);
  end

  // Select the test clock
  lnu_clock_mux u_axi_clock_mux (
    .clock_0(divider),
    .clock_1(clk),
    .select(test_mode),
    .clock_out(clk_axi)
  );

  // Count the first clk_axi edges after a restart
  // The hold falls on a clk edge where clk_axi falls, so the AXI domain samples
  // it asserted on exactly the first four rising edges whatever the clock skew.
  always_ff @(posedge clk) begin
    if (joint_reset_2) begin
      hold <= 1'b1;
      hold_count <= '0;
    end else if (hold) begin
      if (hold_count == HOLD_EDGES) begin
        hold <= 1'b0;
      end else if (axi_phase) begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  // Synchronize the AXI pin in its own domain
  lnu_reset_sync u_axi_reset_sync (
    .clk(clk_axi),
    .reset_n_in(axi_aresetn),
    .reset_out(axi_reset_sync)
  );

  assign axi_rst = axi_reset_sync | hold;

endmodule
