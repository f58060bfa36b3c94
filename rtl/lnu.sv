// Pleiku-LNU top level

module lnu
  import lnu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aresetn,
  input  logic         act_in_valid,
  output logic         act_in_ready,
  input  logic [255:0] act_in_data,
  input  logic         act_in_last,
  input  logic         act_in_param,
  input  logic [31:0]  act_in_token,
  input  logic         res_in_valid,
  output logic         res_in_ready,
  input  logic [255:0] res_in_data,
  input  logic         res_in_last,
  input  logic         sum_in_valid,
  output logic         sum_in_ready,
  input  logic [255:0] sum_in_data,
  input  logic         sum_in_last,
  output logic         norm_out_valid,
  input  logic         norm_out_ready,
  output logic [255:0] norm_out_data,
  output logic         norm_out_last,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [255:0] res_out_data,
  output logic         res_out_last,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic clk_axi;
  logic core_rst;
  logic axi_rst;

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

  // Registers and configuration
  logic        status_run;
  logic        status_last_error;
  logic        status_idle;
  logic        status_ready;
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
  logic        last_error_set;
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

  lnu_axi_regs u_axi_regs (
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
    .status_run(status_run),
    .status_last_error(status_last_error),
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

  lnu_core_config u_core_config (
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
    .run(status_run),
    .last_error(status_last_error),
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

  // Input stream port registers
  logic         act_enable;
  logic         act_take;
  logic         act_pop;
  logic         act_full;
  logic [289:0] act_head;
  logic         res_enable;
  logic         res_take;
  logic         res_pop;
  logic         res_full;
  logic [256:0] res_head;
  logic         sum_enable;
  logic         sum_take;
  logic         sum_pop;
  logic         sum_full;
  logic [256:0] sum_head;

  lnu_top_inport #(
    .DATA_W(290)
  ) u_act_port (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(act_in_valid),
    .in_ready(act_in_ready),
    .in_data({act_in_token, act_in_param, act_in_last, act_in_data}),
    .enable(act_enable),
    .take(act_take),
    .pop(act_pop),
    .full(act_full),
    .data(act_head)
  );

  lnu_top_inport #(
    .DATA_W(257)
  ) u_res_port (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(res_in_valid),
    .in_ready(res_in_ready),
    .in_data({res_in_last, res_in_data}),
    .enable(res_enable),
    .take(res_take),
    .pop(res_pop),
    .full(res_full),
    .data(res_head)
  );

  lnu_top_inport #(
    .DATA_W(257)
  ) u_sum_port (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(sum_in_valid),
    .in_ready(sum_in_ready),
    .in_data({sum_in_last, sum_in_data}),
    .enable(sum_enable),
    .take(sum_take),
    .pop(sum_pop),
    .full(sum_full),
    .data(sum_head)
  );

  // Row controller
  logic             p1_valid;
  logic             p1_first;
  logic             p1_last;
  logic [1:0]       p1_kind;
  logic             p1_row;
  logic             p1_half;
  logic             p1_use_res;
  logic             p1_use_sum;
  logic             p2_advance;
  logic             p2_valid;
  logic             p2_row;
  logic             p2_first;
  logic             p2_last;
  logic             lane_reset;
  logic [1:0]       set_valid;
  logic [1:0]       set_mode;
  logic [1:0][13:3] set_width;
  logic [1:0]       set_free;
  logic             token_launch;
  logic             token_set;
  logic             p2_request;
  logic             p2_set;
  logic [31:0]      p2_token;
  logic             p2_done;
  logic             stats_accept;
  logic             stats_backward;
  logic             stats_collected;
  logic             stats_load;
  logic             stats_set;
  logic             reduce_start;
  logic             reduce_backward;
  logic             reduce_done;
  logic             return_accept;
  logic             half_written;
  logic             half_last;
  logic [4:0]       norm_used;
  logic [4:0]       res_used;
  logic             output_empty;

  lnu_top_rows u_rows (
    .clk(clk),
    .rst(core_rst),
    .run(status_run),
    .cfg_ready(cfg_ready),
    .cfg_mode(cfg_mode),
    .cfg_width(cfg_width[13:3]),
    .act_full(act_full),
    .act_last(act_head[256]),
    .act_param(act_head[257]),
    .act_token(act_head[289:258]),
    .res_full(res_full),
    .res_last(res_head[256]),
    .sum_full(sum_full),
    .sum_last(sum_head[256]),
    .act_enable(act_enable),
    .res_enable(res_enable),
    .sum_enable(sum_enable),
    .act_take(act_take),
    .res_take(res_take),
    .sum_take(sum_take),
    .act_pop(act_pop),
    .res_pop(res_pop),
    .sum_pop(sum_pop),
    .p1_valid(p1_valid),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_kind(p1_kind),
    .p1_row(p1_row),
    .p1_half(p1_half),
    .p1_use_res(p1_use_res),
    .p1_use_sum(p1_use_sum),
    .p2_advance(p2_advance),
    .p2_valid(p2_valid),
    .p2_row(p2_row),
    .p2_first(p2_first),
    .p2_last(p2_last),
    .lane_reset(lane_reset),
    .set_valid(set_valid),
    .set_mode(set_mode),
    .set_width(set_width),
    .set_free(set_free),
    .token_launch(token_launch),
    .token_set(token_set),
    .p2_request(p2_request),
    .p2_set(p2_set),
    .p2_token(p2_token),
    .p2_done(p2_done),
    .stats_accept(stats_accept),
    .stats_backward(stats_backward),
    .stats_collected(stats_collected),
    .stats_load(stats_load),
    .stats_set(stats_set),
    .reduce_start(reduce_start),
    .reduce_backward(reduce_backward),
    .reduce_done(reduce_done),
    .return_accept(return_accept),
    .half_written(half_written),
    .half_last(half_last),
    .norm_used(norm_used),
    .res_used(res_used),
    .output_empty(output_empty),
    .status_idle(status_idle),
    .status_ready(status_ready),
    .last_error_set(last_error_set)
  );

  // Parameter set broadcast
  logic                  bc_valid;
  logic [BC_INDEX_W-1:0] bc_index;
  logic [31:0]           bc_data;
  logic [31:0]           stats_inv_width;
  logic [31:0]           stats_epsilon;
  logic [31:0]           stats_merge_half_1;
  logic [31:0]           stats_merge_half_2;
  logic [31:0]           stats_merge_half_3;
  logic [31:0]           row_mean;
  logic [31:0]           row_rstd;
  logic [31:0]           row_gmean;
  logic [31:0]           row_grad_term;

  lnu_top_broadcast u_broadcast (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cfg_ready(cfg_ready),
    .cfg_epoch(cfg_epoch),
    .cfg_mode(cfg_mode),
    .cfg_width(cfg_width[13:3]),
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
    .cfg_merge_half_3(cfg_merge_half_3),
    .set_free(set_free),
    .set_valid(set_valid),
    .set_mode(set_mode),
    .set_width(set_width),
    .stats_set(stats_set),
    .stats_inv_width(stats_inv_width),
    .stats_epsilon(stats_epsilon),
    .stats_merge_half_1(stats_merge_half_1),
    .stats_merge_half_2(stats_merge_half_2),
    .stats_merge_half_3(stats_merge_half_3),
    .token_launch(token_launch),
    .token_set(token_set),
    .token(act_head[289:258]),
    .p2_request(p2_request),
    .p2_set(p2_set),
    .p2_token(p2_token),
    .mean(row_mean),
    .rstd(row_rstd),
    .gmean(row_gmean),
    .grad_term(row_grad_term),
    .p2_done(p2_done),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data)
  );

  // Lane command channels
  logic [LANES-1:0][CMD_W-1:0] channel;

  lnu_top_feed u_feed (
    .clk(clk),
    .act_data(act_head[255:0]),
    .res_data(res_head[255:0]),
    .sum_data(sum_head[255:0]),
    .p1_valid(p1_valid),
    .p1_first(p1_first),
    .p1_last(p1_last),
    .p1_kind(p1_kind),
    .p1_row(p1_row),
    .p1_half(p1_half),
    .p1_use_res(p1_use_res),
    .p1_use_sum(p1_use_sum),
    .p2_advance(p2_advance),
    .p2_valid(p2_valid),
    .p2_row(p2_row),
    .p2_first(p2_first),
    .p2_last(p2_last),
    .bc_valid(bc_valid),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .lane_reset(lane_reset),
    .channel(channel)
  );

  // Lane partitions, north row u_lane0..3 and south row u_lane4..7 from the west end
  logic [LANES-1:0][LANES_PER_ROW-1:0][CMD_W-1:0] cmd_in;
  logic [1:0][LANES_PER_ROW-2:0][LANES_PER_ROW-1:0][CMD_W-1:0] cmd_link;
  logic [LANES-1:0][LANES_PER_ROW-1:0][RSP_W-1:0] rsp_in;
  logic [LANES-1:0][LANES_PER_ROW-1:0][RSP_W-1:0] rsp_out;

  // Chain the stations along each row
  for (genvar lane = 0; lane < LANES; lane++) begin : g_chain
    localparam int ROW = lane / LANES_PER_ROW;
    localparam int POSITION = lane % LANES_PER_ROW;

    for (genvar index = 0; index < LANES_PER_ROW; index++) begin : g_channel
      if (POSITION == 0) begin : g_west
        assign cmd_in[lane][index] = channel[lane + index];
      end else begin : g_station
        assign cmd_in[lane][index] = cmd_link[ROW][POSITION-1][index];
      end

      if (POSITION == LANES_PER_ROW - 1) begin : g_east
        assign rsp_in[lane][index] = '0;
      end else begin : g_return
        assign rsp_in[lane][index] = rsp_out[lane+1][index];
      end
    end
  end

  lnu_lane u_lane0 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[0], scan_in[0]}),
    .scan_out(),
    .lane_id(3'd0),
    .cmd_in_0(cmd_in[0][0]),
    .cmd_in_1(cmd_in[0][1]),
    .cmd_in_2(cmd_in[0][2]),
    .cmd_in_3(cmd_in[0][3]),
    .cmd_out_0(cmd_link[0][0][0]),
    .cmd_out_1(cmd_link[0][0][1]),
    .cmd_out_2(cmd_link[0][0][2]),
    .cmd_out_3(cmd_link[0][0][3]),
    .rsp_out_0(rsp_out[0][0]),
    .rsp_out_1(rsp_out[0][1]),
    .rsp_out_2(rsp_out[0][2]),
    .rsp_out_3(rsp_out[0][3]),
    .rsp_in_0(rsp_in[0][0]),
    .rsp_in_1(rsp_in[0][1]),
    .rsp_in_2(rsp_in[0][2]),
    .rsp_in_3(rsp_in[0][3])
  );

  lnu_lane u_lane1 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[1], scan_in[1]}),
    .scan_out(),
    .lane_id(3'd1),
    .cmd_in_0(cmd_in[1][0]),
    .cmd_in_1(cmd_in[1][1]),
    .cmd_in_2(cmd_in[1][2]),
    .cmd_in_3(cmd_in[1][3]),
    .cmd_out_0(cmd_link[0][1][0]),
    .cmd_out_1(cmd_link[0][1][1]),
    .cmd_out_2(cmd_link[0][1][2]),
    .cmd_out_3(cmd_link[0][1][3]),
    .rsp_out_0(rsp_out[1][0]),
    .rsp_out_1(rsp_out[1][1]),
    .rsp_out_2(rsp_out[1][2]),
    .rsp_out_3(rsp_out[1][3]),
    .rsp_in_0(rsp_in[1][0]),
    .rsp_in_1(rsp_in[1][1]),
    .rsp_in_2(rsp_in[1][2]),
    .rsp_in_3(rsp_in[1][3])
  );

  lnu_lane u_lane2 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[2], scan_in[2]}),
    .scan_out(),
    .lane_id(3'd2),
    .cmd_in_0(cmd_in[2][0]),
    .cmd_in_1(cmd_in[2][1]),
    .cmd_in_2(cmd_in[2][2]),
    .cmd_in_3(cmd_in[2][3]),
    .cmd_out_0(cmd_link[0][2][0]),
    .cmd_out_1(cmd_link[0][2][1]),
    .cmd_out_2(cmd_link[0][2][2]),
    .cmd_out_3(cmd_link[0][2][3]),
    .rsp_out_0(rsp_out[2][0]),
    .rsp_out_1(rsp_out[2][1]),
    .rsp_out_2(rsp_out[2][2]),
    .rsp_out_3(rsp_out[2][3]),
    .rsp_in_0(rsp_in[2][0]),
    .rsp_in_1(rsp_in[2][1]),
    .rsp_in_2(rsp_in[2][2]),
    .rsp_in_3(rsp_in[2][3])
  );

  lnu_lane u_lane3 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[3], scan_in[3]}),
    .scan_out(),
    .lane_id(3'd3),
    .cmd_in_0(cmd_in[3][0]),
    .cmd_in_1(cmd_in[3][1]),
    .cmd_in_2(cmd_in[3][2]),
    .cmd_in_3(cmd_in[3][3]),
    .cmd_out_0(),
    .cmd_out_1(),
    .cmd_out_2(),
    .cmd_out_3(),
    .rsp_out_0(rsp_out[3][0]),
    .rsp_out_1(rsp_out[3][1]),
    .rsp_out_2(rsp_out[3][2]),
    .rsp_out_3(rsp_out[3][3]),
    .rsp_in_0(rsp_in[3][0]),
    .rsp_in_1(rsp_in[3][1]),
    .rsp_in_2(rsp_in[3][2]),
    .rsp_in_3(rsp_in[3][3])
  );

  lnu_lane u_lane4 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[4], scan_in[4]}),
    .scan_out(),
    .lane_id(3'd4),
    .cmd_in_0(cmd_in[4][0]),
    .cmd_in_1(cmd_in[4][1]),
    .cmd_in_2(cmd_in[4][2]),
    .cmd_in_3(cmd_in[4][3]),
    .cmd_out_0(cmd_link[1][0][0]),
    .cmd_out_1(cmd_link[1][0][1]),
    .cmd_out_2(cmd_link[1][0][2]),
    .cmd_out_3(cmd_link[1][0][3]),
    .rsp_out_0(rsp_out[4][0]),
    .rsp_out_1(rsp_out[4][1]),
    .rsp_out_2(rsp_out[4][2]),
    .rsp_out_3(rsp_out[4][3]),
    .rsp_in_0(rsp_in[4][0]),
    .rsp_in_1(rsp_in[4][1]),
    .rsp_in_2(rsp_in[4][2]),
    .rsp_in_3(rsp_in[4][3])
  );

  lnu_lane u_lane5 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[5], scan_in[5]}),
    .scan_out(),
    .lane_id(3'd5),
    .cmd_in_0(cmd_in[5][0]),
    .cmd_in_1(cmd_in[5][1]),
    .cmd_in_2(cmd_in[5][2]),
    .cmd_in_3(cmd_in[5][3]),
    .cmd_out_0(cmd_link[1][1][0]),
    .cmd_out_1(cmd_link[1][1][1]),
    .cmd_out_2(cmd_link[1][1][2]),
    .cmd_out_3(cmd_link[1][1][3]),
    .rsp_out_0(rsp_out[5][0]),
    .rsp_out_1(rsp_out[5][1]),
    .rsp_out_2(rsp_out[5][2]),
    .rsp_out_3(rsp_out[5][3]),
    .rsp_in_0(rsp_in[5][0]),
    .rsp_in_1(rsp_in[5][1]),
    .rsp_in_2(rsp_in[5][2]),
    .rsp_in_3(rsp_in[5][3])
  );

  lnu_lane u_lane6 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[6], scan_in[6]}),
    .scan_out(),
    .lane_id(3'd6),
    .cmd_in_0(cmd_in[6][0]),
    .cmd_in_1(cmd_in[6][1]),
    .cmd_in_2(cmd_in[6][2]),
    .cmd_in_3(cmd_in[6][3]),
    .cmd_out_0(cmd_link[1][2][0]),
    .cmd_out_1(cmd_link[1][2][1]),
    .cmd_out_2(cmd_link[1][2][2]),
    .cmd_out_3(cmd_link[1][2][3]),
    .rsp_out_0(rsp_out[6][0]),
    .rsp_out_1(rsp_out[6][1]),
    .rsp_out_2(rsp_out[6][2]),
    .rsp_out_3(rsp_out[6][3]),
    .rsp_in_0(rsp_in[6][0]),
    .rsp_in_1(rsp_in[6][1]),
    .rsp_in_2(rsp_in[6][2]),
    .rsp_in_3(rsp_in[6][3])
  );

  lnu_lane u_lane7 (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[7], scan_in[7]}),
    .scan_out(),
    .lane_id(3'd7),
    .cmd_in_0(cmd_in[7][0]),
    .cmd_in_1(cmd_in[7][1]),
    .cmd_in_2(cmd_in[7][2]),
    .cmd_in_3(cmd_in[7][3]),
    .cmd_out_0(),
    .cmd_out_1(),
    .cmd_out_2(),
    .cmd_out_3(),
    .rsp_out_0(rsp_out[7][0]),
    .rsp_out_1(rsp_out[7][1]),
    .rsp_out_2(rsp_out[7][2]),
    .rsp_out_3(rsp_out[7][3]),
    .rsp_in_0(rsp_in[7][0]),
    .rsp_in_1(rsp_in[7][1]),
    .rsp_in_2(rsp_in[7][2]),
    .rsp_in_3(rsp_in[7][3])
  );

  // Scan is stitched in the flow
  assign scan_out = '0;

  // Return channels at the west end of each row
  logic [LANES-1:0][32:0] lane_return;
  logic [LANES-1:0][34:0] lane_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    localparam int WEST = lane - lane % LANES_PER_ROW;
    localparam int POSITION = lane % LANES_PER_ROW;

    assign lane_return[lane] = rsp_out[WEST][POSITION][RSP_OUT_RES+15:RSP_OUT_VALID];
    assign lane_word[lane] = rsp_out[WEST][POSITION][RSP_W-1:RSP_ST_VALID];
  end

  // Statistics collection and row reduction
  logic [255:0] lane_mean;
  logic [255:0] lane_m2;
  logic [255:0] lane_gmean;
  logic [255:0] lane_comoment;

  lnu_top_stats u_stats (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .lane_word(lane_word),
    .accept(stats_accept),
    .backward(stats_backward),
    .taken(stats_load),
    .collected(stats_collected),
    .lane_mean(lane_mean),
    .lane_m2(lane_m2),
    .lane_gmean(lane_gmean),
    .lane_comoment(lane_comoment)
  );

  lnu_row_stats u_row_stats (
    .clk(clk),
    .rst(core_rst),
    .start(reduce_start),
    .backward(reduce_backward),
    .lane_mean(lane_mean),
    .lane_m2(lane_m2),
    .lane_gmean(lane_gmean),
    .lane_comoment(lane_comoment),
    .merge_half_1(stats_merge_half_1),
    .merge_half_2(stats_merge_half_2),
    .merge_half_3(stats_merge_half_3),
    .inv_width(stats_inv_width),
    .epsilon(stats_epsilon),
    .done(reduce_done),
    .mean(row_mean),
    .rstd(row_rstd),
    .gmean(row_gmean),
    .grad_term(row_grad_term)
  );

  // Output assembly and ports
  lnu_top_outport u_outport (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .lane_return(lane_return),
    .accept(return_accept),
    .half_last(half_last),
    .half_written(half_written),
    .norm_used(norm_used),
    .res_used(res_used),
    .empty(output_empty),
    .norm_out_valid(norm_out_valid),
    .norm_out_ready(norm_out_ready),
    .norm_out_data(norm_out_data),
    .norm_out_last(norm_out_last),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_data(res_out_data),
    .res_out_last(res_out_last)
  );

endmodule
