// Lane bus stations

module lnu_lane_stations
  import lnu_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [2:0][CMD_W-1:0]       cmd_in,
  output logic [2:0][CMD_W-1:0]       cmd_out,
  input  logic [2:0][RSP_W-1:0]       rsp_in,
  output logic [2:0][RSP_W-1:0]       rsp_out
);

  localparam int P1_FIELDS_LOW = CMD_P1_FIRST;
  localparam int P1_FIELDS_HIGH = CMD_P2_ADV - 1;
  localparam int BC_FIELDS_LOW = CMD_BC_INDEX;
  localparam int BC_FIELDS_HIGH = CMD_RESET - 1;
  localparam int OUT_FIELDS_LOW = RSP_OUT_NORM;
  localparam int OUT_FIELDS_HIGH = RSP_ST_VALID - 1;
  localparam int ST_FIELDS_LOW = RSP_ST_INDEX;
  localparam int ST_FIELDS_HIGH = RSP_W - 1;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic p1_clock;
    logic bc_clock;
    logic out_clock;
    logic st_clock;

    // Gate each data field on its own valid bit
    lnu_clock_gate u_p1_gate (
      .clk(clk),
      .enable(cmd_in[channel][CMD_P1_VALID]),
      .test_enable(scan_en),
      .gated_clock(p1_clock)
    );

    lnu_clock_gate u_bc_gate (
      .clk(clk),
      .enable(cmd_in[channel][CMD_BC_VALID]),
      .test_enable(scan_en),
      .gated_clock(bc_clock)
    );

    lnu_clock_gate u_out_gate (
      .clk(clk),
      .enable(rsp_in[channel][RSP_OUT_VALID]),
      .test_enable(scan_en),
      .gated_clock(out_clock)
    );

    lnu_clock_gate u_st_gate (
      .clk(clk),
      .enable(rsp_in[channel][RSP_ST_VALID]),
      .test_enable(scan_en),
      .gated_clock(st_clock)
    );

    // Register the command channel
    logic                                 p1_valid_q;
    logic [P1_FIELDS_HIGH:P1_FIELDS_LOW]  p1_fields_q;
    logic [CMD_P2_LAST:CMD_P2_ADV]        p2_fields_q;
    logic                                 bc_valid_q;
    logic [BC_FIELDS_HIGH:BC_FIELDS_LOW]  bc_fields_q;
    logic                                 reset_q;

    always_ff @(posedge clk) begin
      p1_valid_q <= cmd_in[channel][CMD_P1_VALID];
      p2_fields_q <= cmd_in[channel][CMD_P2_LAST:CMD_P2_ADV];
      bc_valid_q <= cmd_in[channel][CMD_BC_VALID];
      reset_q <= cmd_in[channel][CMD_RESET];
    end

    always_ff @(posedge p1_clock) begin
      p1_fields_q <= cmd_in[channel][P1_FIELDS_HIGH:P1_FIELDS_LOW];
    end

    always_ff @(posedge bc_clock) begin
      bc_fields_q <= cmd_in[channel][BC_FIELDS_HIGH:BC_FIELDS_LOW];
    end

    assign cmd_out[channel] = {reset_q, bc_fields_q, bc_valid_q, p2_fields_q, p1_fields_q, p1_valid_q};

    // Register the return channel
    logic                                 out_valid_q;
    logic [OUT_FIELDS_HIGH:OUT_FIELDS_LOW] out_fields_q;
    logic                                 st_valid_q;
    logic [ST_FIELDS_HIGH:ST_FIELDS_LOW]  st_fields_q;

    always_ff @(posedge clk) begin
      out_valid_q <= rsp_in[channel][RSP_OUT_VALID];
      st_valid_q <= rsp_in[channel][RSP_ST_VALID];
    end

    always_ff @(posedge out_clock) begin
      out_fields_q <= rsp_in[channel][OUT_FIELDS_HIGH:OUT_FIELDS_LOW];
    end

    always_ff @(posedge st_clock) begin
      st_fields_q <= rsp_in[channel][ST_FIELDS_HIGH:ST_FIELDS_LOW];
    end

    assign rsp_out[channel] = {st_fields_q, st_valid_q, out_fields_q, out_valid_q};
  end

endmodule
