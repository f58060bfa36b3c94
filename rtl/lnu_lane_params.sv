// Lane parameter sets

module lnu_lane_params
  import lnu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  write,
  input  logic [BC_INDEX_W-1:0] index,
  input  logic [31:0]           data,
  output logic [1:0][31:0]      p1_token,
  output logic [1:0][63:0]      p1_seed,
  output logic [1:0][31:0]      p1_step,
  output logic [1:0][15:0]      p1_rate,
  output logic [1:0]            p1_backward,
  output logic [1:0][31:0]      p1_scale,
  output logic [1:0][31:0]      p1_half_count,
  output logic [1:0][31:0]      p1_count,
  output logic [1:0][31:0]      p2_token,
  output logic [1:0][63:0]      p2_seed,
  output logic [1:0][31:0]      p2_step,
  output logic [1:0][15:0]      p2_rate,
  output logic [1:0][31:0]      p2_scale,
  output logic [1:0][31:0]      p2_mean,
  output logic [1:0][31:0]      p2_rstd,
  output logic [1:0][31:0]      p2_grad_mean,
  output logic [1:0][31:0]      p2_grad_term
);

  localparam int P1_FIELDS = 8;
  localparam int P2_FIELDS = 10;

  // Gate each field of each set on its own broadcast index
  logic [31:0] p1_word [2][P1_FIELDS];
  logic [31:0] p2_word [2][P2_FIELDS];

  for (genvar number = 0; number < 2; number++) begin : g_set
    for (genvar field = 0; field < P1_FIELDS; field++) begin : g_p1_field
      logic selected;
      logic field_clock;

      assign selected = write && index == {BC_PASS1, 1'(number), 4'(field)};

      lnu_clock_gate u_gate (
        .clk(clk),
        .enable(selected),
        .test_enable(scan_en),
        .gated_clock(field_clock)
      );

      logic [31:0] word;

      always_ff @(posedge field_clock) begin
        word <= data;
      end

      assign p1_word[number][field] = word;
    end

    for (genvar field = 0; field < P2_FIELDS; field++) begin : g_p2_field
      logic selected;
      logic field_clock;

      assign selected = write && index == {BC_PASS2, 1'(number), 4'(field)};

      lnu_clock_gate u_gate (
        .clk(clk),
        .enable(selected),
        .test_enable(scan_en),
        .gated_clock(field_clock)
      );

      logic [31:0] word;

      always_ff @(posedge field_clock) begin
        word <= data;
      end

      assign p2_word[number][field] = word;
    end

    assign p1_token[number] = p1_word[number][int'(FIELD_TOKEN)];
    assign p1_seed[number] = {p1_word[number][int'(FIELD_SEED_HI)], p1_word[number][int'(FIELD_SEED_LO)]};
    assign p1_step[number] = p1_word[number][int'(FIELD_STEP)];
    assign p1_rate[number] = p1_word[number][int'(FIELD_CONTROL)][CONTROL_RATE +: 16];
    assign p1_backward[number] = p1_word[number][int'(FIELD_CONTROL)][CONTROL_MODE];
    assign p1_scale[number] = p1_word[number][int'(FIELD_SCALE)];
    assign p1_half_count[number] = p1_word[number][int'(FIELD_HALF_COUNT)];
    assign p1_count[number] = p1_word[number][int'(FIELD_COUNT)];
    assign p2_token[number] = p2_word[number][int'(FIELD_TOKEN)];
    assign p2_seed[number] = {p2_word[number][int'(FIELD_SEED_HI)], p2_word[number][int'(FIELD_SEED_LO)]};
    assign p2_step[number] = p2_word[number][int'(FIELD_STEP)];
    assign p2_rate[number] = p2_word[number][int'(FIELD_CONTROL)][CONTROL_RATE +: 16];
    assign p2_scale[number] = p2_word[number][int'(FIELD_SCALE)];
    assign p2_mean[number] = p2_word[number][int'(FIELD_MEAN)];
    assign p2_rstd[number] = p2_word[number][int'(FIELD_RSTD)];
    assign p2_grad_mean[number] = p2_word[number][int'(FIELD_GRAD_MEAN)];
    assign p2_grad_term[number] = p2_word[number][int'(FIELD_GRAD_TERM)];
  end

endmodule
