// Row controller

module lnu_top_rows
  import lnu_pkg::*;
  import lnu_lane_pkg::*;
  import lnu_fp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             run,
  input  logic             cfg_ready,
  input  logic             cfg_mode,
  input  logic [13:3]      cfg_width,
  input  logic             act_full,
  input  logic             act_last,
  input  logic             act_param,
  input  logic [31:0]      act_token,
  input  logic             res_full,
  input  logic             res_last,
  input  logic             sum_full,
  input  logic             sum_last,
  output logic             act_enable,
  output logic             res_enable,
  output logic             sum_enable,
  output logic             act_take,
  output logic             res_take,
  output logic             sum_take,
  output logic             act_pop,
  output logic             res_pop,
  output logic             sum_pop,
  output logic             p1_valid,
  output logic             p1_first,
  output logic             p1_last,
  output logic [1:0]       p1_kind,
  output logic             p1_row,
  output logic             p1_half,
  output logic             p1_use_res,
  output logic             p1_use_sum,
  output logic             p2_advance,
  output logic             p2_valid,
  output logic             p2_row,
  output logic             p2_first,
  output logic             p2_last,
  output logic             lane_reset,
  input  logic [1:0]       set_valid,
  input  logic [1:0]       set_mode,
  input  logic [1:0][13:3] set_width,
  output logic [1:0]       set_free,
  output logic             token_launch,
  output logic             token_set,
  output logic             p2_request,
  output logic             p2_set,
  output logic [31:0]      p2_token,
  input  logic             p2_done,
  output logic             stats_accept,
  output logic             stats_backward,
  input  logic             stats_collected,
  output logic             stats_load,
  output logic             stats_set,
  output logic             reduce_start,
  output logic             reduce_backward,
  input  logic             reduce_done,
  output logic             return_accept,
  input  logic             half_written,
  output logic             half_last,
  input  logic [4:0]       norm_used,
  input  logic [4:0]       res_used,
  input  logic             output_empty,
  output logic             status_idle,
  output logic             status_ready,
  output logic             last_error_set
);

  localparam int DRAIN_CYCLES = 16;
  localparam int RESET_TAIL = 4;
  localparam int SLACK = 16;
  localparam int RING_ELEMENTS = RING_WORDS * 4;
  localparam int SET_HOLD = LANE_P1_DEPTH + 2;
  localparam int MERGE_W = $clog2(LANE_MERGE_INTERVAL + 1);
  localparam int GAP_W = $clog2(PARAM_GAP + 1);
  localparam int HOLD_W = $clog2(SET_HOLD + 1);
  localparam int REDUCE_W = $clog2(ROW_STATS_INTERVAL + 1);
  localparam int DEPTH = LANE_P2_DEPTH;

  // Core reset sequencing
  // The lane reset bit stays up a few cycles past the core reset so that the
  // undelayed reset bit never overtakes a stale element in the feed delays, and
  // the ports wait until the lanes' return channels have flushed.
  logic [4:0] drain_count;
  logic drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= '0;
      drained <= 1'b0;
      lane_reset <= 1'b1;
    end else begin
      if (!drained) begin
        drain_count <= drain_count + 5'd1;
      end
      if (drain_count == 5'(DRAIN_CYCLES - 1)) begin
        drained <= 1'b1;
      end
      lane_reset <= drain_count < 5'(RESET_TAIL);
    end
  end

  assign stats_accept = drained;
  assign return_accept = drained;

  // Row sequence numbers by stage, whose low two bits pick the record
  logic [2:0] alloc_seq;
  logic [2:0] p1_done_seq;
  logic [2:0] reduce_seq;
  logic [2:0] bc_done_seq;
  logic [2:0] issue_seq;
  logic [2:0] retire_seq;
  logic [2:0] flight;
  logic [2:0] unsent;

  assign flight = alloc_seq - retire_seq;
  assign unsent = alloc_seq - bc_done_seq;

  // Row records
  logic [ROW_RECORDS-1:0][31:0] record_token;
  logic [ROW_RECORDS-1:0] record_mode;
  logic [ROW_RECORDS-1:0][13:3] record_width;

  // Pass-1 state
  logic phase;
  logic p1_active;
  logic p1_param;
  logic p1_backward;
  logic p1_set;
  logic [10:0] p1_count;
  logic [10:0] p1_beats;
  logic next_last_row;
  logic next_gamma_end;
  logic next_beta_start;
  logic next_beta;
  logic beat_last;
  logic [1:0] beat_kind;
  logic beat_set;
  logic beat_use_res;
  logic beat_use_sum;
  logic last_mode;

  // Registered start conditions
  logic start_ok;
  logic param_ok;
  logic ring_ok;
  logic last_ok;
  logic [MERGE_W-1:0] merge_wait;
  logic [GAP_W-1:0] gap_wait;
  logic [11:0] ring_used;
  logic [1:0][HOLD_W-1:0] set_hold;

  // Beat take
  logic new_set;
  logic new_backward;
  logic [13:3] new_width;
  logic heads_new;
  logic heads_row;
  logic take_row;
  logic take_param;
  logic take_data;
  logic take;
  logic param_now;
  logic backward_now;
  logic [1:0] kind_now;
  logic set_now;
  logic first_now;
  logic last_now;
  logic row_ends;
  logic last_expected;
  logic last_mismatch;
  logic [10:0] count_next;
  logic [10:0] beats_next;

  assign new_set = alloc_seq[0];
  assign new_backward = set_mode[new_set];
  assign new_width = set_width[new_set];
  assign heads_new = act_full & res_full & (~new_backward | sum_full);
  assign heads_row = act_full & (p1_param | (res_full & (~p1_backward | sum_full)));

  assign take_row = p1_active & heads_row & (p1_param | ring_ok) & (p1_param | ~next_last_row | last_ok);
  assign take_param = ~p1_active & act_full & act_param & param_ok;
  assign take_data = ~p1_active & ~act_param & heads_new & start_ok & ring_ok;
  assign take = ~phase & drained & (take_row | take_param | take_data);

  // Describe the first half of the beat
  assign param_now = p1_active ? p1_param : act_param;
  assign backward_now = p1_active ? p1_backward : (~act_param & new_backward);
  assign kind_now = ~param_now ? KIND_DATA : ((p1_active & next_beta) ? KIND_BETA : KIND_GAMMA);
  assign set_now = ~param_now & (p1_active ? p1_set : new_set);
  assign first_now = ~p1_active | (p1_param & next_beta_start);
  assign last_now = p1_active & (next_last_row | (p1_param & next_gamma_end));
  assign row_ends = p1_active & next_last_row;

  // Drive the feed
  assign p1_valid = take | phase;
  assign p1_first = take & first_now;
  assign p1_last = phase & beat_last;
  assign p1_kind = phase ? beat_kind : kind_now;
  assign p1_row = phase ? beat_set : set_now;
  assign p1_half = phase;
  assign p1_use_res = phase ? beat_use_res : ~param_now;
  assign p1_use_sum = phase ? beat_use_sum : backward_now;

  // Drive the stream port registers
  logic accepting;

  assign accepting = drained & ((run & cfg_ready) | p1_active);
  assign act_enable = accepting;
  assign res_enable = accepting;
  assign sum_enable = accepting & (p1_active ? p1_backward : cfg_mode);
  assign act_take = take;
  assign res_take = take & ~param_now;
  assign sum_take = take & backward_now;
  assign act_pop = phase;
  assign res_pop = phase & beat_use_res;
  assign sum_pop = phase & beat_use_sum;

  // Check every joined _last against the width
  assign last_expected = row_ends;
  assign last_mismatch = (act_last != last_expected) | (~param_now & (res_last != last_expected)) | (backward_now & (sum_last != last_expected));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_error_set <= 1'b0;
    end else begin
      last_error_set <= take & last_mismatch;
    end
  end

  // Count beats of the row
  assign count_next = p1_active ? p1_count + 11'd1 : 11'd1;
  assign beats_next = p1_active ? p1_beats : (act_param ? cfg_width : {1'b0, new_width[13:4]});

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      p1_active <= 1'b0;
      p1_param <= 1'b0;
      p1_backward <= 1'b0;
      p1_set <= 1'b0;
      last_mode <= MODE_FORWARD;
    end else begin
      phase <= take;
      if (take) begin
        if (!p1_active) begin
          p1_active <= 1'b1;
          p1_param <= act_param;
          p1_backward <= ~act_param & new_backward;
          p1_set <= new_set;
          if (!act_param) begin
            last_mode <= new_backward;
          end
        end else if (next_last_row) begin
          p1_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      p1_count <= count_next;
      p1_beats <= beats_next;
      next_last_row <= count_next == beats_next - 11'd1;
      next_gamma_end <= count_next == {1'b0, beats_next[10:1]} - 11'd1;
      next_beta_start <= count_next == {1'b0, beats_next[10:1]};
      next_beta <= count_next >= {1'b0, beats_next[10:1]};
      beat_last <= last_now;
      beat_kind <= kind_now;
      beat_set <= set_now;
      beat_use_res <= ~param_now;
      beat_use_sum <= backward_now;
    end
  end

  // Open a record for a data row and send its token on the next edge
  assign token_launch = take & ~p1_active & ~act_param;
  assign token_set = new_set;

  always_ff @(posedge clk) begin
    if (token_launch) begin
      record_token[alloc_seq[1:0]] <= act_token;
      record_mode[alloc_seq[1:0]] <= new_backward;
      record_width[alloc_seq[1:0]] <= new_width[13:3];
    end
  end

  // Start rules
  // A beat takes two cycles, so a rule registered from the previous cycle has
  // already seen the effect of the last take.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_ok <= 1'b0;
      param_ok <= 1'b0;
      ring_ok <= 1'b0;
      last_ok <= 1'b0;
    end else begin
      start_ok <= run & cfg_ready & set_valid[new_set] & (flight != 3'(ROW_RECORDS)) & ((flight == 3'd0) | (set_mode[new_set] == last_mode)) & (gap_wait == '0);
      param_ok <= run & cfg_ready & (flight == 3'd0) & (gap_wait == '0);
      ring_ok <= ring_used <= 12'(RING_ELEMENTS - 2);
      last_ok <= (merge_wait == '0) & (p1_done_seq == reduce_seq);
    end
  end

  // Spacing after a row's last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_wait <= '0;
      gap_wait <= '0;
      set_hold <= '0;
    end else begin
      if (take && row_ends && !p1_param) begin
        merge_wait <= MERGE_W'(LANE_MERGE_INTERVAL);
      end else if (merge_wait != '0) begin
        merge_wait <= merge_wait - 1'b1;
      end
      if (take && row_ends && p1_param) begin
        gap_wait <= GAP_W'(PARAM_GAP);
      end else if (gap_wait != '0) begin
        gap_wait <= gap_wait - 1'b1;
      end
      for (int set = 0; set < 2; set++) begin
        if (take && row_ends && !p1_param && p1_set == 1'(set)) begin
          set_hold[set] <= HOLD_W'(SET_HOLD);
        end else if (set_hold[set] != '0) begin
          set_hold[set] <= set_hold[set] - 1'b1;
        end
      end
    end
  end

  // Free a pass-1 set once no unsent row needs its configuration
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic needed;

    assign needed = (unsent >= 3'd2) | ((unsent == 3'd1) & (bc_done_seq[0] == 1'(set)));
    assign set_free[set] = drained & ~needed & (set_hold[set] == '0);
  end

  // Statistics hand-off
  // The collection registers hold one row and the reduction samples them at
  // its start, so a row's last beat waits until every earlier row has started
  // its reduction.
  logic reduce_busy;
  logic reduce_held;
  logic [2:0] reduce_row;
  logic [REDUCE_W-1:0] reduce_wait;

  assign stats_backward = record_mode[reduce_seq[1:0]];
  assign stats_load = stats_collected & ~reduce_busy & ~reduce_held & (reduce_wait == '0);
  assign stats_set = reduce_row[0];
  assign p2_request = reduce_held & (3'(reduce_row - retire_seq) <= 3'd1);
  assign p2_set = reduce_row[0];
  assign p2_token = record_token[reduce_row[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_busy <= 1'b0;
      reduce_held <= 1'b0;
      reduce_start <= 1'b0;
      reduce_wait <= '0;
    end else begin
      reduce_start <= stats_load;
      if (stats_load) begin
        reduce_busy <= 1'b1;
        reduce_wait <= REDUCE_W'(ROW_STATS_INTERVAL);
      end else begin
        if (reduce_done) begin
          reduce_busy <= 1'b0;
          reduce_held <= 1'b1;
        end
        if (reduce_wait != '0) begin
          reduce_wait <= reduce_wait - 1'b1;
        end
      end
      if (p2_done) begin
        reduce_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stats_load) begin
      reduce_row <= reduce_seq;
      reduce_backward <= stats_backward;
    end
  end

  // Pass-2 issue and advance
  // An advance pushes the element in the last lane stage into the return path,
  // so it is sent only if both slack buffers can take that element on top of
  // what they hold and what is already on the way back.
  logic [DEPTH-1:0] shadow;
  logic [4:0] returning;
  logic [9:0] issue_count;
  logic issue_ready;
  logic exit_next;
  logic advance_next;
  logic valid_next;
  logic last_next;
  logic [13:3] issue_width;

  assign issue_ready = bc_done_seq != issue_seq;
  assign issue_width = record_width[issue_seq[1:0]];
  assign exit_next = shadow[DEPTH-1];
  assign advance_next = drained & ({1'b0, norm_used} + {1'b0, returning} + {5'd0, exit_next} <= 6'(SLACK)) & ({1'b0, res_used} + {1'b0, returning} + {5'd0, exit_next} <= 6'(SLACK));
  assign valid_next = advance_next & issue_ready;
  assign last_next = valid_next & ({1'b0, issue_count} == issue_width - 11'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      p2_advance <= 1'b0;
      p2_valid <= 1'b0;
      p2_row <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
      shadow <= '0;
      returning <= '0;
      issue_count <= '0;
    end else begin
      p2_advance <= advance_next;
      p2_valid <= valid_next;
      p2_row <= issue_seq[0];
      p2_first <= valid_next & (issue_count == '0);
      p2_last <= last_next;
      if (advance_next) begin
        shadow <= {shadow[DEPTH-2:0], valid_next};
      end
      returning <= returning + {4'd0, advance_next & exit_next} - {4'd0, half_written};
      if (valid_next) begin
        issue_count <= last_next ? '0 : issue_count + 10'd1;
      end
    end
  end

  // Ring guard count, lane elements written but not yet issued
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_used <= '0;
    end else begin
      ring_used <= ring_used + {10'd0, take & ~param_now, 1'b0} - {11'd0, valid_next};
    end
  end

  // Retire a row when its last half beat is in the slack buffers
  logic [9:0] return_count;
  logic [13:3] return_width;

  assign return_width = record_width[retire_seq[1:0]];
  assign half_last = {1'b0, return_count} == return_width - 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_count <= '0;
    end else if (half_written) begin
      return_count <= half_last ? '0 : return_count + 10'd1;
    end
  end

  // Advance the row sequence numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_seq <= '0;
      p1_done_seq <= '0;
      reduce_seq <= '0;
      bc_done_seq <= '0;
      issue_seq <= '0;
      retire_seq <= '0;
    end else begin
      if (token_launch) begin
        alloc_seq <= alloc_seq + 3'd1;
      end
      if (take && row_ends && !p1_param) begin
        p1_done_seq <= p1_done_seq + 3'd1;
      end
      if (stats_load) begin
        reduce_seq <= reduce_seq + 3'd1;
      end
      if (p2_done) begin
        bc_done_seq <= bc_done_seq + 3'd1;
      end
      if (last_next) begin
        issue_seq <= issue_seq + 3'd1;
      end
      if (half_written && half_last) begin
        retire_seq <= retire_seq + 3'd1;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      status_ready <= 1'b0;
    end else begin
      status_idle <= drained & (flight == 3'd0) & ~p1_active & ~phase & output_empty & (returning == '0);
      status_ready <= drained;
    end
  end

endmodule
