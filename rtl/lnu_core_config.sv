// Core-side configuration

module lnu_core_config (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        active_mode,
  input  logic [13:0] active_width,
  input  logic [15:0] active_rate,
  input  logic [63:0] active_seed,
  input  logic [31:0] active_step,
  input  logic [31:0] active_epsilon,
  input  logic        active_valid,
  input  logic        commit_pulse,
  input  logic        run_set_pulse,
  input  logic        run_clear_pulse,
  input  logic        error_clear_pulse,
  input  logic        last_error_set,
  output logic        run,
  output logic        last_error,
  output logic        cfg_ready,
  output logic [7:0]  cfg_epoch,
  output logic        cfg_mode,
  output logic [13:0] cfg_width,
  output logic [15:0] cfg_rate,
  output logic [63:0] cfg_seed,
  output logic [31:0] cfg_step,
  output logic [31:0] cfg_epsilon,
  output logic [31:0] cfg_scale,
  output logic [31:0] cfg_inv_width,
  output logic [31:0] cfg_half_count,
  output logic [31:0] cfg_count,
  output logic [31:0] cfg_merge_half_1,
  output logic [31:0] cfg_merge_half_2,
  output logic [31:0] cfg_merge_half_3
);

  logic commit_last;
  logic run_set_last;
  logic run_clear_last;
  logic error_clear_last;
  logic commit_seen;
  logic run_set_seen;
  logic run_clear_seen;
  logic error_clear_seen;

  logic request;
  logic busy;
  logic derive_start;
  logic derive_done;
  logic launch;
  logic take;
  logic ready;

  logic [31:0] derived_inv_width;
  logic [31:0] derived_scale;
  logic [31:0] derived_half_count;
  logic [31:0] derived_count;
  logic [31:0] derived_merge_half_1;
  logic [31:0] derived_merge_half_2;
  logic [31:0] derived_merge_half_3;

  // Detect each clk_axi pulse once
  // The previous values are never reset, so a pulse that is already high when
  // the core reset ends is not taken for a new one.
  always_ff @(posedge clk) begin
    commit_last <= commit_pulse;
    run_set_last <= run_set_pulse;
    run_clear_last <= run_clear_pulse;
    error_clear_last <= error_clear_pulse;
  end

  assign commit_seen = commit_pulse & ~commit_last;
  assign run_set_seen = run_set_pulse & ~run_set_last;
  assign run_clear_seen = run_clear_pulse & ~run_clear_last;
  assign error_clear_seen = error_clear_pulse & ~error_clear_last;

  // Run bit
  always_ff @(posedge clk) begin
    if (core_rst) begin
      run <= 1'b0;
    end else if (run_set_seen) begin
      run <= 1'b1;
    end else if (run_clear_seen) begin
      run <= 1'b0;
    end
  end

  // Sticky error flag
  always_ff @(posedge clk) begin
    if (core_rst) begin
      last_error <= 1'b0;
    end else if (last_error_set) begin
      last_error <= 1'b1;
    end else if (error_clear_seen) begin
      last_error <= 1'b0;
    end
  end

  // Derive the row constants
  // The derive unit reads the active width and rate directly. A commit seen
  // while it is busy leaves a request behind, and its result is then dropped
  // and derived again.
  assign launch = (request | commit_seen) & ~busy & active_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request <= 1'b1;
      busy <= 1'b0;
      derive_start <= 1'b0;
    end else begin
      derive_start <= launch;
      if (launch) begin
        request <= 1'b0;
        busy <= 1'b1;
      end else begin
        if (commit_seen) begin
          request <= 1'b1;
        end
        if (busy && derive_done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  lnu_config_derive u_derive (
    .clk(clk),
    .rst(core_rst),
    .start(derive_start),
    .width(active_width),
    .rate(active_rate),
    .done(derive_done),
    .inv_width(derived_inv_width),
    .scale(derived_scale),
    .half_count(derived_half_count),
    .count(derived_count),
    .merge_half_1(derived_merge_half_1),
    .merge_half_2(derived_merge_half_2),
    .merge_half_3(derived_merge_half_3)
  );

  // Take the copy when a current result is in
  assign take = busy & derive_done & ~request & ~commit_seen & active_valid & ~core_rst;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready <= 1'b0;
      cfg_epoch <= '0;
    end else if (take) begin
      ready <= 1'b1;
      cfg_epoch <= cfg_epoch + 8'd1;
    end else if (commit_seen || !active_valid) begin
      ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_mode <= active_mode;
      cfg_width <= active_width;
      cfg_rate <= active_rate;
      cfg_seed <= active_seed;
      cfg_step <= active_step;
      cfg_epsilon <= active_epsilon;
      cfg_inv_width <= derived_inv_width;
      cfg_scale <= derived_scale;
      cfg_half_count <= derived_half_count;
      cfg_count <= derived_count;
      cfg_merge_half_1 <= derived_merge_half_1;
      cfg_merge_half_2 <= derived_merge_half_2;
      cfg_merge_half_3 <= derived_merge_half_3;
    end
  end

  // Drop ready at once on a new commit or an AXI reset
  assign cfg_ready = ready & active_valid & ~commit_pulse;

endmodule
