// Clocking, register file and core configuration testbench

`timescale 1ns / 1ps

module tb_config;

  import lnu_pkg::*;
  import lnu_fp_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Pins and clock
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  logic clk_axi;
  logic core_rst;
  logic axi_rst;
  logic axi_phase;

  // AXI master side
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [7:0]  axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [7:0]  axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Core-side stimulus
  logic status_idle = 1'b1;
  logic status_ready = 1'b0;
  logic last_error_set = 1'b0;

  always @(posedge clk) status_ready <= ~core_rst;

  // Active configuration and pulses
  logic        active_mode;
  logic [13:0] active_width;
  logic [15:0] active_rate;
  logic [63:0] active_seed;
  logic [31:0] active_step;
  logic [31:0] active_epsilon;
  logic        active_valid;
  logic        commit_pulse;
  logic        run_set_pulse;
  logic        run_clear_pulse;
  logic        error_clear_pulse;

  // Core configuration
  logic        run;
  logic        last_error;
  logic        cfg_ready;
  logic [7:0]  cfg_epoch;
  logic        cfg_mode;
  logic [13:0] cfg_width;
  logic [15:0] cfg_rate;
  logic [63:0] cfg_seed;
  logic [31:0] cfg_step;
  logic [31:0] cfg_epsilon;
  logic [31:0] cfg_scale;
  logic [31:0] cfg_inv_width;
  logic [31:0] cfg_half_count;
  logic [31:0] cfg_count;
  logic [31:0] cfg_merge_half_1;
  logic [31:0] cfg_merge_half_2;
  logic [31:0] cfg_merge_half_3;

  lnu_clocking u_clocking (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .test_mode(test_mode),
    .clk_axi(clk_axi),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .axi_phase(axi_phase)
  );

  lnu_axi_regs u_regs (
    .clk_axi(clk_axi),
    .axi_rst(axi_rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .status_run(run),
    .status_last_error(last_error),
    .status_idle(status_idle),
    .status_ready(status_ready),
    .active_mode(active_mode),
    .active_width(active_width),
    .active_rate(active_rate),
    .active_seed(active_seed),
    .active_step(active_step),
    .active_epsilon(active_epsilon),
    .active_valid(active_valid),
    .commit_pulse(commit_pulse),
    .run_set_pulse(run_set_pulse),
    .run_clear_pulse(run_clear_pulse),
    .error_clear_pulse(error_clear_pulse)
  );

  lnu_core_config u_core (
    .clk(clk),
    .core_rst(core_rst),
    .active_mode(active_mode),
    .active_width(active_width),
    .active_rate(active_rate),
    .active_seed(active_seed),
    .active_step(active_step),
    .active_epsilon(active_epsilon),
    .active_valid(active_valid),
    .commit_pulse(commit_pulse),
    .run_set_pulse(run_set_pulse),
    .run_clear_pulse(run_clear_pulse),
    .error_clear_pulse(error_clear_pulse),
    .last_error_set(last_error_set),
    .run(run),
    .last_error(last_error),
    .cfg_ready(cfg_ready),
    .cfg_epoch(cfg_epoch),
    .cfg_mode(cfg_mode),
    .cfg_width(cfg_width),
    .cfg_rate(cfg_rate),
    .cfg_seed(cfg_seed),
    .cfg_step(cfg_step),
    .cfg_epsilon(cfg_epsilon),
    .cfg_scale(cfg_scale),
    .cfg_inv_width(cfg_inv_width),
    .cfg_half_count(cfg_half_count),
    .cfg_count(cfg_count),
    .cfg_merge_half_1(cfg_merge_half_1),
    .cfg_merge_half_2(cfg_merge_half_2),
    .cfg_merge_half_3(cfg_merge_half_3)
  );

  // Result bookkeeping
  int failures = 0;
  int test_failures_at_start = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  string test_name = "startup";

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      failures++;
      $display("[%0t] ERROR %s: %s", $realtime, test_name, message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_at_start = failures;
    $display("[%0t] running %s", $realtime, name);
  endtask

  task automatic end_test();
    if (failures == test_failures_at_start) begin
      tests_passed++;
      $display("PASS: %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL: %s (%0d errors)", test_name, failures - test_failures_at_start);
    end
  endtask

  // Cycle counters
  int axi_cycle = 0;
  int clk_cycle = 0;
  realtime last_axi_edge = 0;

  always @(posedge clk_axi) begin
    axi_cycle <= axi_cycle + 1;
    last_axi_edge = $realtime;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // Monitor: AXI outputs change only on a clk_axi edge
  always @(axi_awready or axi_wready or axi_bvalid or axi_bresp or axi_arready or axi_rvalid or axi_rdata or axi_rresp or
           active_valid or commit_pulse or run_set_pulse or run_clear_pulse or error_clear_pulse) begin
    if ($realtime > 0 && $realtime != last_axi_edge) begin
      check(1'b0, "AXI-domain output changed away from a clk_axi edge");
    end
  end

  // Monitor: not ready and no response while in reset
  logic reset_at_edge;

  always @(posedge clk_axi) begin
    reset_at_edge = axi_rst;
    #0.05;
    if (reset_at_edge === 1'b1) begin
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0, "channel ready after a reset edge");
      check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "response valid after a reset edge");
      check(axi_bresp === OKAY && axi_rresp === OKAY && axi_rdata === 32'd0, "response fields not cleared by reset");
    end
  end

  // Count clk_axi edges in reset since the clock last stopped
  int reset_edge_run = 0;

  always @(posedge clk_axi) begin
    if (axi_rst === 1'b1) begin
      reset_edge_run++;
    end else begin
      reset_edge_run = 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && !axi_aresetn) begin
      reset_edge_run = 0;
    end
  end

  // Monitor: responses held under back-pressure
  logic       b_waiting = 1'b0;
  logic [1:0] b_waiting_resp;
  logic       r_waiting = 1'b0;
  logic [31:0] r_waiting_data;
  logic [1:0] r_waiting_resp;

  always @(posedge clk_axi) begin
    if (b_waiting && !axi_rst) begin
      check(axi_bvalid === 1'b1 && axi_bresp === b_waiting_resp, "B response dropped or changed before bready");
    end
    if (r_waiting && !axi_rst) begin
      check(axi_rvalid === 1'b1 && axi_rdata === r_waiting_data && axi_rresp === r_waiting_resp,
            "R response dropped or changed before rready");
    end
    b_waiting = axi_bvalid === 1'b1 && axi_bready !== 1'b1 && axi_rst !== 1'b1;
    b_waiting_resp = axi_bresp;
    r_waiting = axi_rvalid === 1'b1 && axi_rready !== 1'b1 && axi_rst !== 1'b1;
    r_waiting_data = axi_rdata;
    r_waiting_resp = axi_rresp;
  end

  // Monitor: clk_axi shape and axi_phase, sampled just after the falling edge of clk
  bit shape_check_enable = 1'b0;
  int since_both_low = 100;
  logic clk_axi_before;
  logic phase_before;
  logic test_mode_before = 1'b0;
  int clk_axi_rises = 0;

  always @(negedge clk) begin
    #0.1;
    if (!rst_n && !axi_aresetn) begin
      since_both_low = 0;
    end else if (since_both_low < 100) begin
      since_both_low++;
    end
    if (shape_check_enable && !test_mode && !test_mode_before) begin
      if (clk_axi_before === 1'b1) begin
        check(clk_axi === 1'b0, "clk_axi high for more than one clk cycle");
      end
      if (clk_axi_before === 1'b0 && clk_axi === 1'b0) begin
        check(since_both_low <= 4, "clk_axi stopped or stretched without both resets");
      end
      if (since_both_low > 4) begin
        check(phase_before === (clk_axi_before === 1'b0 && clk_axi === 1'b1), "axi_phase does not announce the clk_axi edge");
      end
    end
    if (clk_axi_before === 1'b0 && clk_axi === 1'b1) begin
      clk_axi_rises++;
    end
    clk_axi_before = clk_axi;
    phase_before = axi_phase;
    test_mode_before = test_mode;
  end

  // Monitor: derive results, epoch and the ready rule
  logic [223:0] derived_at_done;
  logic [382:0] cfg_sample_before;
  logic [7:0] epoch_before;
  int derive_starts = 0;

  always @(posedge clk) begin
    if (u_core.u_derive.done === 1'b1) begin
      derived_at_done = {u_core.u_derive.inv_width, u_core.u_derive.scale, u_core.u_derive.half_count, u_core.u_derive.count,
                         u_core.u_derive.merge_half_1, u_core.u_derive.merge_half_2, u_core.u_derive.merge_half_3};
    end
    if (u_core.u_derive.start === 1'b1) begin
      derive_starts++;
    end
  end

  function automatic logic [382:0] cfg_sample();
    return {cfg_mode, cfg_width, cfg_rate, cfg_seed, cfg_step, cfg_epsilon, cfg_inv_width, cfg_scale, cfg_half_count,
            cfg_count, cfg_merge_half_1, cfg_merge_half_2, cfg_merge_half_3};
  endfunction

  bit cfg_check_enable = 1'b0;
  logic [382:0] cfg_now;

  always @(negedge clk) begin
    cfg_now = cfg_sample();
    if (cfg_check_enable && cfg_now !== cfg_sample_before) begin
      check(cfg_epoch !== epoch_before, "cfg values changed without a new cfg_epoch");
      check(cfg_now[223:0] === derived_at_done, "cfg derived values differ from the derive results");
    end
    if (cfg_check_enable && cfg_ready === 1'b1) begin
      check(active_valid === 1'b1 && commit_pulse === 1'b0, "cfg_ready high without a settled active configuration");
      check({cfg_mode, cfg_width, cfg_rate, cfg_seed, cfg_step, cfg_epsilon} ===
            {active_mode, active_width, active_rate, active_seed, active_step, active_epsilon},
            "cfg_ready high while the core copy differs from the active configuration");
    end
    cfg_sample_before = cfg_now;
    epoch_before = cfg_epoch;
  end

  // Commit to cfg_ready latency
  int commit_cycle = 0;
  int ready_latency = 0;

  always @(posedge clk) begin
    if (commit_pulse === 1'b1 && u_core.commit_last === 1'b0) begin
      commit_cycle = clk_cycle;
    end
    if (cfg_ready === 1'b0 && u_core.take === 1'b1) begin
      ready_latency = clk_cycle - commit_cycle + 1;
    end
  end

  // Stepping helpers
  task automatic wait_axi(input int count);
    repeat (count) @(posedge clk_axi);
    #0.1;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Write with independent channel delays and a response delay
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           output logic [1:0] response);
    int address_cycle;
    int data_cycle;
    int last_cycle;
    fork
      begin
        repeat (address_delay) @(posedge clk_axi);
        #0.1;
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        @(posedge clk_axi);
        while (axi_awready !== 1'b1) @(posedge clk_axi);
        address_cycle = axi_cycle;
        #0.1;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
      end
      begin
        repeat (data_delay) @(posedge clk_axi);
        #0.1;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
        @(posedge clk_axi);
        while (axi_wready !== 1'b1) @(posedge clk_axi);
        data_cycle = axi_cycle;
        #0.1;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
      end
    join
    last_cycle = address_cycle > data_cycle ? address_cycle : data_cycle;

    // Expect the response in the next cycle
    axi_bready = response_delay == 0;
    @(posedge clk_axi);
    check(axi_bvalid === 1'b1 && axi_cycle == last_cycle + 1, "write response not in the cycle after the handshake");
    for (int index = 0; index < response_delay; index++) begin
      #0.1;
      axi_bready = index == response_delay - 1;
      @(posedge clk_axi);
    end
    response = axi_bresp;
    #0.1;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    int address_cycle;
    repeat (address_delay) @(posedge clk_axi);
    #0.1;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    @(posedge clk_axi);
    while (axi_arready !== 1'b1) @(posedge clk_axi);
    address_cycle = axi_cycle;
    #0.1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;

    // Expect the data in the next cycle
    axi_rready = response_delay == 0;
    @(posedge clk_axi);
    check(axi_rvalid === 1'b1 && axi_cycle == address_cycle + 1, "read data not in the cycle after the handshake");
    for (int index = 0; index < response_delay; index++) begin
      #0.1;
      axi_rready = index == response_delay - 1;
      @(posedge clk_axi);
    end
    data = axi_rdata;
    response = axi_rresp;
    #0.1;
    axi_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, 0, response);
    check(response === OKAY, $sformatf("write to 0x%02h answered %0d", address, response));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, 0, 0, data, response);
    check(response === OKAY && data === expected,
          $sformatf("%s: read 0x%02h gave 0x%08h resp %0d, expected 0x%08h", what, address, data, response, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(REG_STATUS, 0, 0, status, response);
    check(response === OKAY, "STATUS read not OKAY");
  endtask

  task automatic expect_defaults(input string what);
    expect_reg(REG_CONTROL, 32'd0, what);
    expect_reg(REG_MODE, 32'd0, what);
    expect_reg(REG_WIDTH, 32'd1024, what);
    expect_reg(REG_RATE, 32'd0, what);
    expect_reg(REG_SEED_LO, 32'd0, what);
    expect_reg(REG_SEED_HI, 32'd0, what);
    expect_reg(REG_STEP, 32'd0, what);
    expect_reg(REG_EPSILON, 32'h3727C5AC, what);
  endtask

  task automatic wait_cfg_ready(input int limit, output int cycles);
    cycles = 0;
    while (cfg_ready !== 1'b1 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    #0.1;
    check(cfg_ready === 1'b1, $sformatf("cfg_ready not raised within %0d cycles", limit));
  endtask

  function automatic logic [31:0] fp32_of_int(input int value);
    int exponent;
    logic [31:0] shifted;
    if (value == 0) return 32'd0;
    exponent = 30;
    while (value[exponent] == 1'b0) exponent--;
    shifted = 32'(value) << (23 - exponent);
    return {1'b0, 8'(exponent + 127), shifted[22:0]};
  endfunction

  function automatic logic [31:0] fp32_power_of_two(input int exponent);
    return {1'b0, 8'(exponent + 127), 23'd0};
  endfunction

  task automatic expect_derived(input int width, input string what);
    check(cfg_half_count === fp32_of_int(width / 64), $sformatf("%s: half_count 0x%08h", what, cfg_half_count));
    check(cfg_count === fp32_of_int(width / 32), $sformatf("%s: count 0x%08h", what, cfg_count));
    check(cfg_merge_half_1 === fp32_of_int(width / 16), $sformatf("%s: merge_half_1 0x%08h", what, cfg_merge_half_1));
    check(cfg_merge_half_2 === fp32_of_int(width / 8), $sformatf("%s: merge_half_2 0x%08h", what, cfg_merge_half_2));
    check(cfg_merge_half_3 === fp32_of_int(width / 4), $sformatf("%s: merge_half_3 0x%08h", what, cfg_merge_half_3));
  endtask

  // Commit a configuration and wait for the core copy
  task automatic commit_config(input logic mode, input int width, input int rate, input logic [63:0] seed,
                               input logic [31:0] step, input logic [31:0] epsilon);
    int cycles;
    write_reg(REG_MODE, {31'd0, mode});
    write_reg(REG_WIDTH, width);
    write_reg(REG_RATE, rate);
    write_reg(REG_SEED_LO, seed[31:0]);
    write_reg(REG_SEED_HI, seed[63:32]);
    write_reg(REG_STEP, step);
    write_reg(REG_EPSILON, epsilon);
    write_reg(REG_CONTROL, 32'h1);
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
  endtask

  // Drive the reset pins away from the clock edges
  task automatic set_pins(input logic core_pin, input logic axi_pin);
    @(negedge clk);
    #0.23;
    rst_n = core_pin;
    axi_aresetn = axi_pin;
  endtask

  task automatic wait_axi_out_of_reset();
    while (axi_rst !== 1'b0) @(posedge clk_axi);
    #0.1;
  endtask

  // Tests
  logic [31:0] data;
  logic [1:0] response;
  logic [31:0] status;
  int cycles;
  int reset_edges;
  logic [7:0] epoch_start;
  int starts_before;
  int rises_before;
  int bad_widths[8] = '{0, 32, 100, 1000, 8256, 16320, 16383, 65};
  int good_widths[3] = '{64, 8192, 8128};

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("[%0t] tb_config: derive latency %0d", $realtime, CONFIG_DERIVE_LATENCY);

    // Power-on with both pins low, then release together
    begin_test("power_on");
    wait_clk(6);
    shape_check_enable = 1'b1;
    rises_before = clk_axi_rises;
    wait_clk(12);
    // From an all-unknown start the divider stays unknown until its clear
    // after the release, so a four-state run sees no edge here
    if ($isunknown(clk_axi)) begin
      $display("[%0t] power_on: clk_axi unknown during the reset (four-state start)", $realtime);
    end else begin
      check(clk_axi_rises - rises_before == 6, "clk_axi not divided by two while both resets are asserted");
    end
    check(core_rst === 1'b1 && axi_rst === 1'b1, "resets not asserted");
    set_pins(1'b1, 1'b1);
    @(negedge axi_rst);
    $display("[%0t] power_on: axi_rst held for %0d clk_axi edges after restart", $realtime, reset_edge_run);
    check(reset_edge_run >= 4, "AXI domain left reset before four clk_axi edges");
    check(core_rst === 1'b0, "core reset still asserted");
    check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "response pending after power-on");
    check(axi_bresp === OKAY && axi_rresp === OKAY && axi_rdata === 32'd0, "response fields not at reset values");
    check(active_valid === 1'b0 && commit_pulse === 1'b0 && run_set_pulse === 1'b0 && run_clear_pulse === 1'b0 &&
          error_clear_pulse === 1'b0, "AXI control state not at its defaults");
    check(cfg_ready === 1'b0 && run === 1'b0 && last_error === 1'b0, "core state not at its defaults");
    cfg_check_enable = 1'b1;
    end_test();

    begin_test("first_access_after_power_on");
    fork
      begin
        axi_write(REG_STEP, 32'h0000_1234, 4'hF, 0, 0, 0, response);
        check(response === OKAY, "first write not OKAY");
      end
      begin
        axi_read(REG_STATUS, 0, 0, data, response);
        check(response === OKAY && data === 32'h0000_0030, $sformatf("first STATUS 0x%08h", data));
      end
    join
    expect_reg(REG_STEP, 32'h0000_1234, "first write kept");
    write_reg(REG_STEP, 32'd0);
    end_test();

    begin_test("reset_values");
    expect_defaults("reset value");
    read_status(status);
    check(status === 32'h0000_0030, $sformatf("STATUS 0x%08h after reset", status));
    end_test();

    begin_test("read_back");
    write_reg(REG_MODE, 32'hFFFF_FFFF);
    write_reg(REG_WIDTH, 32'hFFFF_FFFF);
    write_reg(REG_RATE, 32'hFFFF_FFFF);
    write_reg(REG_SEED_LO, 32'hDEAD_BEEF);
    write_reg(REG_SEED_HI, 32'h0123_4567);
    write_reg(REG_STEP, 32'h89AB_CDEF);
    write_reg(REG_EPSILON, 32'h3F80_0000);
    expect_reg(REG_MODE, 32'h0000_0001, "unused bits read 0");
    expect_reg(REG_WIDTH, 32'h0000_3FFF, "unused bits read 0");
    expect_reg(REG_RATE, 32'h0000_FFFF, "unused bits read 0");
    expect_reg(REG_SEED_LO, 32'hDEAD_BEEF, "read back");
    expect_reg(REG_SEED_HI, 32'h0123_4567, "read back");
    expect_reg(REG_STEP, 32'h89AB_CDEF, "read back");
    expect_reg(REG_EPSILON, 32'h3F80_0000, "read back");
    write_reg(REG_MODE, 32'h0);
    expect_reg(REG_MODE, 32'h0, "read back");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    read_status(status);
    check(status === 32'h0000_0030, "STATUS changed by a write");
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL reads 0");
    end_test();

    begin_test("staging_and_commit");
    write_reg(REG_WIDTH, 32'd2048);
    write_reg(REG_RATE, 32'd32768);
    write_reg(REG_STEP, 32'd7);
    check(active_valid === 1'b0, "CONFIG_VALID before any commit");
    starts_before = derive_starts;
    epoch_start = cfg_epoch;
    write_reg(REG_CONTROL, 32'h1);
    check(active_valid === 1'b1 && active_width === 14'd2048 && active_rate === 16'd32768 &&
          active_seed === 64'h0123_4567_DEAD_BEEF && active_step === 32'd7 && active_epsilon === 32'h3F80_0000 &&
          active_mode === 1'b0, "active configuration not taken at COMMIT");
    read_status(status);
    check(status[0] === 1'b1 && status[3] === 1'b0, "CONFIG_VALID not set by COMMIT");
    write_reg(REG_WIDTH, 32'd4096);
    write_reg(REG_STEP, 32'd8);
    check(active_width === 14'd2048 && active_step === 32'd7, "staging write changed the active configuration");
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
    check(derive_starts == starts_before + 1, $sformatf("%0d derive starts for one commit", derive_starts - starts_before));
    check(cfg_epoch === 8'(epoch_start + 1), "cfg_epoch not advanced by one");
    check(cfg_width === 14'd2048 && cfg_step === 32'd7, "core copy differs");
    expect_derived(2048, "W=2048");
    check(cfg_inv_width === fp32_power_of_two(-11), $sformatf("inv_width 0x%08h for W=2048", cfg_inv_width));
    check(cfg_scale === fp32_power_of_two(1), $sformatf("scale 0x%08h for rate 32768", cfg_scale));
    end_test();

    begin_test("commit_latency");
    commit_config(1'b1, 1024, 0, 64'h1111_2222_3333_4444, 32'd99, 32'h3727C5AC);
    $display("[%0t] commit_latency: cfg_ready %0d clk cycles after commit_pulse rises", $realtime, ready_latency);
    check(cfg_mode === 1'b1 && cfg_width === 14'd1024 && cfg_seed === 64'h1111_2222_3333_4444, "core copy differs");
    expect_derived(1024, "W=1024");
    check(cfg_inv_width === fp32_power_of_two(-10), "inv_width for W=1024");
    check(cfg_scale === fp32_power_of_two(0), "scale for rate 0");
    end_test();

    begin_test("invalid_width");
    for (int index = 0; index < 8; index++) begin
      epoch_start = cfg_epoch;
      starts_before = derive_starts;
      write_reg(REG_WIDTH, bad_widths[index]);
      write_reg(REG_CONTROL, 32'h1);
      read_status(status);
      check(status[3] === 1'b1 && status[0] === 1'b1, $sformatf("W=%0d: COMMIT_ERROR not set", bad_widths[index]));
      check(active_width === 14'd1024 && active_mode === 1'b1, $sformatf("W=%0d changed the active configuration", bad_widths[index]));
      wait_clk(4);
      check(cfg_ready === 1'b1 && cfg_epoch === 8'(epoch_start) && derive_starts == starts_before,
            "refused commit disturbed the core copy");
      write_reg(REG_CONTROL, 32'h8);
      read_status(status);
      check(status[3] === 1'b0, "ERROR_CLEAR left COMMIT_ERROR set");
    end
    for (int index = 0; index < 3; index++) begin
      write_reg(REG_WIDTH, good_widths[index]);
      write_reg(REG_CONTROL, 32'h1);
      read_status(status);
      check(status[3] === 1'b0 && active_width === 14'(good_widths[index]), $sformatf("W=%0d refused", good_widths[index]));
      wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
      expect_derived(good_widths[index], $sformatf("W=%0d", good_widths[index]));
    end
    check(cfg_inv_width === derived_at_done[223:192], "inv_width wiring");
    end_test();

    begin_test("slverr");
    axi_write(8'h24, 32'h1, 4'hF, 0, 0, 0, response);
    check(response === SLVERR, "write to 0x24 not SLVERR");
    axi_write(8'h0D, 32'h40, 4'hF, 0, 0, 0, response);
    check(response === SLVERR, "write to unaligned 0x0D not SLVERR");
    axi_write(8'hFC, 32'h1, 4'hF, 0, 0, 0, response);
    check(response === SLVERR, "write to 0xFC not SLVERR");
    axi_write(REG_WIDTH, 32'd64, 4'h7, 0, 0, 0, response);
    check(response === SLVERR, "partial strobe not SLVERR");
    axi_write(REG_WIDTH, 32'd64, 4'h0, 0, 0, 0, response);
    check(response === SLVERR, "empty strobe not SLVERR");
    axi_write(REG_CONTROL, 32'h2, 4'h1, 0, 0, 0, response);
    check(response === SLVERR, "partial strobe on CONTROL not SLVERR");
    wait_clk(4);
    check(run === 1'b0, "CONTROL write with a partial strobe was carried out");
    expect_reg(REG_WIDTH, 32'd8128, "partial strobe left WIDTH");
    axi_read(8'h24, 0, 0, data, response);
    check(response === SLVERR && data === 32'd0, "read of 0x24");
    axi_read(8'h02, 0, 0, data, response);
    check(response === SLVERR && data === 32'd0, "read of 0x02");
    axi_read(8'hFF, 0, 0, data, response);
    check(response === SLVERR && data === 32'd0, "read of 0xFF");
    end_test();

    begin_test("control_order");
    write_reg(REG_CONTROL, 32'h2);
    wait_clk(2);
    check(run === 1'b1, "RUN_SET");
    read_status(status);
    check(status[1] === 1'b1, "STATUS.RUN after RUN_SET");
    write_reg(REG_CONTROL, 32'h4);
    wait_clk(2);
    check(run === 1'b0, "RUN_CLEAR");
    write_reg(REG_CONTROL, 32'h6);
    wait_clk(2);
    check(run === 1'b1, "RUN_CLEAR then RUN_SET leaves RUN set");
    write_reg(REG_WIDTH, 32'd100);
    write_reg(REG_CONTROL, 32'h9);
    read_status(status);
    check(status[3] === 1'b1, "ERROR_CLEAR then a refused COMMIT leaves COMMIT_ERROR set");
    write_reg(REG_WIDTH, 32'd512);
    write_reg(REG_CONTROL, 32'hF);
    read_status(status);
    check(status[3] === 1'b0 && active_width === 14'd512 && run === 1'b1, "all CONTROL bits together");
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
    end_test();

    begin_test("write_and_read_together");
    write_reg(REG_STEP, 32'hAAAA_0001);
    fork
      begin
        axi_write(REG_STEP, 32'hBBBB_0002, 4'hF, 0, 0, 0, response);
        check(response === OKAY, "write");
      end
      begin
        axi_read(REG_STEP, 0, 0, data, response);
        check(data === 32'hAAAA_0001, $sformatf("read with the write gave 0x%08h", data));
      end
    join
    expect_reg(REG_STEP, 32'hBBBB_0002, "after the write");
    fork
      begin
        axi_write(REG_STEP, 32'hCCCC_0003, 4'hF, 0, 3, 0, response);
      end
      begin
        axi_read(REG_STEP, 3, 0, data, response);
        check(data === 32'hBBBB_0002, $sformatf("read with the late data gave 0x%08h", data));
      end
    join
    expect_reg(REG_STEP, 32'hCCCC_0003, "after the write with late data");
    fork
      begin
        axi_write(REG_STEP, 32'hDDDD_0004, 4'hF, 2, 0, 0, response);
      end
      begin
        axi_read(REG_STEP, 2, 0, data, response);
        check(data === 32'hCCCC_0003, $sformatf("read with the late address gave 0x%08h", data));
      end
    join
    expect_reg(REG_STEP, 32'hDDDD_0004, "after the write with the late address");
    end_test();

    begin_test("channel_order");
    axi_write(REG_SEED_LO, 32'h0000_00A1, 4'hF, 0, 4, 0, response);
    check(response === OKAY, "AW before W");
    expect_reg(REG_SEED_LO, 32'h0000_00A1, "AW before W");
    axi_write(REG_SEED_LO, 32'h0000_00A2, 4'hF, 5, 0, 0, response);
    check(response === OKAY, "W before AW");
    expect_reg(REG_SEED_LO, 32'h0000_00A2, "W before AW");
    axi_write(8'h30, 32'h0, 4'hF, 3, 0, 0, response);
    check(response === SLVERR, "W before AW to an unmapped address");
    end_test();

    begin_test("back_pressure");
    axi_write(REG_SEED_HI, 32'h0000_00B1, 4'hF, 0, 0, 5, response);
    check(response === OKAY, "write under B back-pressure");
    axi_read(REG_SEED_HI, 0, 6, data, response);
    check(response === OKAY && data === 32'h0000_00B1, "read under R back-pressure");

    // Hold B and offer a second write
    fork
      begin
        axi_write(REG_SEED_HI, 32'h0000_00B2, 4'hF, 0, 0, 4, response);
      end
      begin
        wait_axi(2);
        axi_awvalid = 1'b1;
        axi_awaddr = REG_SEED_HI;
        axi_wvalid = 1'b1;
        axi_wdata = 32'h0000_00B3;
        axi_wstrb = 4'hF;
        wait_axi(1);
        check(axi_bvalid === 1'b1 && u_regs.seed_high === 32'h0000_00B2, "second write completed under back-pressure");
        wait_axi(1);
        check(axi_awready === 1'b0 && axi_wready === 1'b0, "buffers still ready while full");
      end
    join
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    @(posedge clk_axi);
    while (axi_bvalid !== 1'b1) @(posedge clk_axi);
    check(axi_bresp === OKAY, "second write response");
    #0.1;
    axi_bready = 1'b0;
    expect_reg(REG_SEED_HI, 32'h0000_00B3, "second write");

    // Hold R and offer a second read
    axi_arvalid = 1'b1;
    axi_araddr = REG_SEED_HI;
    wait_axi(1);
    axi_araddr = REG_STEP;
    wait_axi(3);
    check(axi_rvalid === 1'b1 && axi_rdata === 32'h0000_00B3 && axi_arready === 1'b0, "second read under back-pressure");
    axi_rready = 1'b1;
    wait_axi(1);
    axi_rready = 1'b0;
    while (axi_rvalid !== 1'b1) wait_axi(1);
    axi_arvalid = 1'b0;
    check(axi_rdata === 32'hDDDD_0004, $sformatf("second read gave 0x%08h", axi_rdata));
    axi_rready = 1'b1;
    wait_axi(1);
    axi_rready = 1'b0;
    wait_axi(2);
    check(axi_rvalid === 1'b0 && axi_bvalid === 1'b0, "responses left over");
    end_test();

    begin_test("run_and_last_error");
    @(negedge clk);
    last_error_set = 1'b1;
    @(negedge clk);
    last_error_set = 1'b0;
    wait_clk(1);
    check(last_error === 1'b1, "last_error_set ignored");
    wait_clk(20);
    read_status(status);
    check(last_error === 1'b1 && status[2] === 1'b1, "LAST_ERROR not sticky");
    write_reg(REG_CONTROL, 32'h8);
    wait_clk(2);
    read_status(status);
    check(last_error === 1'b0 && status[2] === 1'b0, "ERROR_CLEAR left LAST_ERROR");
    check(run === 1'b1, "ERROR_CLEAR touched RUN");
    @(negedge clk);
    last_error_set = 1'b1;
    @(negedge clk);
    last_error_set = 1'b0;
    end_test();

    begin_test("core_reset_alone");
    write_reg(REG_WIDTH, 32'd256);
    write_reg(REG_SEED_LO, 32'h5555_0001);
    write_reg(REG_CONTROL, 32'h1);
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
    check(run === 1'b1 && last_error === 1'b1, "RUN or LAST_ERROR not set before the reset");
    rises_before = clk_axi_rises;
    set_pins(1'b0, 1'b1);
    wait_clk(3);
    check(core_rst === 1'b1 && axi_rst === 1'b0, "only the core reset asserted");
    check(cfg_ready === 1'b0, "cfg_ready during core reset");

    // AXI keeps working during the core reset
    read_status(status);
    check(status[0] === 1'b1 && status[1] === 1'b0 && status[2] === 1'b0 && status[5] === 1'b0,
          $sformatf("STATUS 0x%08h during core reset", status));
    expect_reg(REG_WIDTH, 32'd256, "AXI register kept");
    wait_clk(10);
    check(clk_axi_rises - rises_before >= 9, "clk_axi slowed during core reset");
    set_pins(1'b1, 1'b1);
    @(negedge core_rst);
    starts_before = derive_starts;
    fork
      begin
        write_reg(REG_CONTROL, 32'h2);
      end
      begin
        axi_read(REG_WIDTH, 0, 0, data, response);
        check(data === 32'd256, "read in the first cycle after core reset");
      end
    join
    wait_clk(2);
    check(run === 1'b1, "RUN_SET in the first cycle after core reset");
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
    check(derive_starts == starts_before + 1, "core did not derive once after its reset");
    check(cfg_width === 14'd256 && cfg_seed[31:0] === 32'h5555_0001, "core copy not taken again after core reset");
    expect_derived(256, "after core reset");
    read_status(status);
    check(status[5:0] === 6'b110011, $sformatf("STATUS 0x%08h after core reset", status));
    end_test();

    begin_test("axi_reset_alone");
    write_reg(REG_MODE, 32'h1);
    write_reg(REG_WIDTH, 32'd4096);
    write_reg(REG_RATE, 32'd1000);
    write_reg(REG_EPSILON, 32'h1);
    write_reg(REG_WIDTH, 32'd100);
    write_reg(REG_CONTROL, 32'h1);
    read_status(status);
    check(status[3] === 1'b1, "COMMIT_ERROR before the AXI reset");
    rises_before = clk_axi_rises;
    epoch_start = cfg_epoch;
    set_pins(1'b1, 1'b0);
    while (axi_rst !== 1'b1) @(posedge clk);
    check(core_rst === 1'b0, "core reset asserted by the AXI pin");
    wait_clk(2);
    check(cfg_ready === 1'b0, "cfg_ready during AXI reset");
    wait_clk(12);
    check(clk_axi_rises - rises_before >= 7, "clk_axi slowed during AXI reset");
    check(run === 1'b1, "AXI reset cleared RUN");
    set_pins(1'b1, 1'b1);
    @(negedge axi_rst);
    fork
      begin
        axi_write(REG_RATE, 32'd77, 4'hF, 0, 0, 0, response);
        check(response === OKAY, "write in the first cycle after AXI reset");
      end
      begin
        axi_read(REG_STATUS, 0, 0, data, response);
        check(response === OKAY && data[5:0] === 6'b110010, $sformatf("STATUS 0x%08h after AXI reset", data));
      end
    join
    expect_reg(REG_RATE, 32'd77, "write after AXI reset");
    write_reg(REG_RATE, 32'd0);
    expect_defaults("after AXI reset");
    wait_clk(2 * CONFIG_DERIVE_LATENCY);
    check(cfg_ready === 1'b0 && cfg_epoch === 8'(epoch_start), "core took a configuration without a commit");
    commit_config(1'b0, 128, 49152, 64'h0, 32'd3, 32'h3727C5AC);
    check(cfg_scale === fp32_power_of_two(2), "scale for rate 49152");
    end_test();

    begin_test("commits_back_to_back");
    epoch_start = cfg_epoch;
    starts_before = derive_starts;
    write_reg(REG_WIDTH, 32'd192);
    write_reg(REG_CONTROL, 32'h1);
    check(cfg_ready === 1'b0, "cfg_ready high after a commit");
    write_reg(REG_WIDTH, 32'd320);
    check(u_core.busy === 1'b1, "derivation already over, so the second commit does not meet it");
    write_reg(REG_CONTROL, 32'h1);
    write_reg(REG_WIDTH, 32'd448);
    write_reg(REG_CONTROL, 32'h1);
    wait_cfg_ready(6 * CONFIG_DERIVE_LATENCY, cycles);
    check(cfg_width === 14'd448, "latest commit not taken");
    check(cfg_epoch === 8'(epoch_start + 1), $sformatf("epoch advanced by %0d", 8'(cfg_epoch - epoch_start)));
    expect_derived(448, "W=448");
    $display("[%0t] commits_back_to_back: %0d derive starts for three commits", $realtime, derive_starts - starts_before);
    end_test();

    begin_test("core_reset_during_derive");
    write_reg(REG_WIDTH, 32'd576);
    write_reg(REG_CONTROL, 32'h1);
    wait_clk(10);
    set_pins(1'b0, 1'b1);
    wait_clk(6);
    set_pins(1'b1, 1'b1);
    wait_cfg_ready(4 * CONFIG_DERIVE_LATENCY, cycles);
    check(cfg_width === 14'd576, "configuration after an interrupted derivation");
    expect_derived(576, "W=576");
    end_test();

    begin_test("test_mode_clock");
    @(negedge clk);
    while (clk_axi !== 1'b0) @(negedge clk);
    test_mode = 1'b1;
    #0.1;
    for (int index = 0; index < 8; index++) begin
      #0.25;
      check(clk_axi === clk, "clk_axi does not follow clk in test mode");
    end
    write_reg(REG_STEP, 32'h7E57_0001);
    expect_reg(REG_STEP, 32'h7E57_0001, "access in test mode");
    @(negedge clk);
    while (u_clocking.divider !== 1'b0) @(negedge clk);
    test_mode = 1'b0;
    wait_clk(4);
    rises_before = clk_axi_rises;
    wait_clk(8);
    check(clk_axi_rises - rises_before == 4, "clk_axi not divided after test mode");
    end_test();

    begin_test("power_cycle_with_pending_response");
    axi_awvalid = 1'b1;
    axi_awaddr = REG_STEP;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0000_0042;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = REG_WIDTH;
    wait_axi(1);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    wait_axi(4);
    check(axi_bvalid === 1'b1 && axi_rvalid === 1'b1, "responses not pending");
    set_pins(1'b0, 1'b0);
    wait_clk(3);
    check(core_rst === 1'b1, "core reset not asserted");
    wait_clk(10);
    rises_before = clk_axi_rises;
    wait_clk(10);
    check(clk_axi_rises - rises_before == 5, "clk_axi not divided by two while both resets are asserted");
    check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "responses still pending in the joint reset");
    set_pins(1'b1, 1'b1);
    @(negedge axi_rst);
    $display("[%0t] power_cycle: axi_rst held for %0d clk_axi edges after restart", $realtime, reset_edge_run);
    check(reset_edge_run >= 4, "AXI domain left reset before four clk_axi edges");
    check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "response pending after power cycle");
    wait_axi_out_of_reset();
    expect_defaults("after power cycle");
    read_status(status);
    check(status[5:0] === 6'b110000, $sformatf("STATUS 0x%08h after power cycle", status));
    check(cfg_ready === 1'b0 && run === 1'b0, "core state after power cycle");
    end_test();

    wait_clk(10);
    $display("tb_config: %0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

  // Watchdog
  initial begin
    #50000;
    $display("[%0t] ERROR: watchdog expired in %s", $realtime, test_name);
    $display("FAIL: %s (watchdog)", test_name);
    $display("tb_config: %0d passed, %0d failed", tests_passed, tests_failed + 1);
    $finish;
  end

endmodule
