// Lane stand-in for top-level flow tests

module lnu_lane
  import lnu_pkg::*;
  import lnu_lane_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,
  input  logic [2:0]         lane_id,
  input  logic [CMD_W-1:0]   cmd_in_0,
  input  logic [CMD_W-1:0]   cmd_in_1,
  input  logic [CMD_W-1:0]   cmd_in_2,
  input  logic [CMD_W-1:0]   cmd_in_3,
  output logic [CMD_W-1:0]   cmd_out_0,
  output logic [CMD_W-1:0]   cmd_out_1,
  output logic [CMD_W-1:0]   cmd_out_2,
  output logic [CMD_W-1:0]   cmd_out_3,
  output logic [RSP_W-1:0]   rsp_out_0,
  output logic [RSP_W-1:0]   rsp_out_1,
  output logic [RSP_W-1:0]   rsp_out_2,
  output logic [RSP_W-1:0]   rsp_out_3,
  input  logic [RSP_W-1:0]   rsp_in_0,
  input  logic [RSP_W-1:0]   rsp_in_1,
  input  logic [RSP_W-1:0]   rsp_in_2,
  input  logic [RSP_W-1:0]   rsp_in_3
);

  localparam int STATS_DELAY = 40;
  localparam int RING = 2048;

  integer errors = 0;
  integer cycle = 0;

  // Stations
  always @(posedge clk) begin
    cmd_out_0 <= cmd_in_1;
    cmd_out_1 <= cmd_in_2;
    cmd_out_2 <= cmd_in_3;
    rsp_out_1 <= rsp_in_0;
    rsp_out_2 <= rsp_in_1;
    rsp_out_3 <= rsp_in_2;
  end

  assign cmd_out_3 = '0;
  assign scan_out = '0;

  // L0
  logic [CMD_W-1:0] cmd;

  always @(posedge clk) begin
    cmd <= cmd_in_0;
  end

  // Model state
  // Integers stand in for the FP datapath: h = a + b + c + seed[15:0] in pass
  // 1, lane words mean = token ^ sum(h), M2 = count, gmean = sum(c), C = sum(a),
  // and in pass 2 norm = h ^ mean ^ gamma ^ beta (^ gmean ^ k in backward mode)
  // and res = h ^ rstd ^ token, all on the low 16 bits.
  logic [31:0] p1_set [0:1][0:15];
  logic [31:0] p2_set [0:1][0:15];
  integer p1_set_users [0:1];
  integer p1_set_last [0:1];
  integer p2_set_users [0:1];
  integer p2_set_exit [0:1];
  logic [15:0] ring [0:RING-1];
  logic ring_written [0:RING-1];
  logic ring_issued [0:RING-1];
  logic ring_pending [0:RING-1];
  logic [15:0] gamma [0:1023];
  logic [15:0] beta [0:1023];
  integer write_pointer;
  integer read_pointer;

  // Pass-1 row state
  logic p1_active;
  integer p1_index;
  integer p1_length;
  logic p1_row;
  logic p1_backward;
  integer token_due;
  logic [31:0] row_token;
  logic [31:0] sum_h;
  logic [31:0] sum_c;
  logic [31:0] sum_a;
  integer param_index;

  // Row lengths from pass 1 for pass 2
  integer length_queue [0:15];
  integer length_head;
  integer length_tail;

  // Statistics words waiting to go out
  logic [34:0] word_queue [0:63];
  integer word_due [0:63];
  integer word_head;
  integer word_tail;

  // Pass-2 pipeline, one entry per advance position
  logic pipe_valid [0:LANE_P2_DEPTH-1];
  logic pipe_row [0:LANE_P2_DEPTH-1];
  logic [15:0] pipe_norm [0:LANE_P2_DEPTH-1];
  logic [15:0] pipe_res [0:LANE_P2_DEPTH-1];
  integer p2_index;
  integer p2_length;

  logic out_valid;
  logic [15:0] out_norm;
  logic [15:0] out_res;
  logic [34:0] out_word;

  assign rsp_out_0 = {out_word, out_res, out_norm, out_valid};

  function automatic integer fp_to_int(input logic [31:0] value);
    integer exponent;
    exponent = value[30:23] - 127;
    if (value[30:23] == 0) begin
      return 0;
    end
    return (({1'b1, value[22:0]}) >> (23 - exponent));
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR lane %0d cycle %0d: %s", lane_id, cycle, message);
  endtask

  always @(posedge clk) begin : model
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] c;
    logic [15:0] h;
    logic [1:0] kind;
    logic [BC_INDEX_W-1:0] index;
    logic bc_pass;
    logic bc_row;
    logic [3:0] field;
    integer word;
    integer position;
    logic [31:0] mean;

    cycle = cycle + 1;
    out_valid <= 1'b0;
    out_word <= '0;

    if (cmd[CMD_RESET]) begin
      p1_active = 0;
      write_pointer = 0;
      read_pointer = 0;
      length_head = 0;
      length_tail = 0;
      word_head = 0;
      word_tail = 0;
      param_index = 0;
      p2_index = 0;
      token_due = -1;
      for (int set = 0; set < 2; set++) begin
        p1_set_users[set] = 0;
        p1_set_last[set] = -1000;
        p2_set_users[set] = 0;
        p2_set_exit[set] = -1000;
      end
      for (int slot = 0; slot < RING; slot++) begin
        ring_written[slot] = 0;
        ring_issued[slot] = 0;
      end
      for (int stage = 0; stage < LANE_P2_DEPTH; stage++) begin
        pipe_valid[stage] = 0;
      end
    end else begin
      // Broadcast words
      if (cmd[CMD_BC_VALID]) begin
        index = cmd[CMD_BC_INDEX +: BC_INDEX_W];
        bc_pass = index[5];
        bc_row = index[4];
        field = index[3:0];
        if (bc_pass == BC_PASS1) begin
          if (field != FIELD_TOKEN && (p1_set_users[bc_row] != 0 || cycle < p1_set_last[bc_row] + LANE_P1_DEPTH)) begin
            fail($sformatf("pass-1 set %0d field %0d rewritten while in use", bc_row, field));
          end
          p1_set[bc_row][field] <= cmd[CMD_BC_DATA +: 32];
        end else begin
          if (p2_set_users[bc_row] != 0 || cycle <= p2_set_exit[bc_row]) begin
            fail($sformatf("pass-2 set %0d field %0d rewritten while in use", bc_row, field));
          end
          p2_set[bc_row][field] <= cmd[CMD_BC_DATA +: 32];
        end
      end

      // Token read at L3 of the row's first element
      if (token_due == cycle) begin
        row_token = p1_set[p1_row][FIELD_TOKEN];
        token_due = -1;
      end

      // Pass 1
      if (cmd[CMD_P1_VALID]) begin
        a = cmd[CMD_P1_A +: 16];
        b = cmd[CMD_P1_B +: 16];
        c = cmd[CMD_P1_C +: 16];
        kind = cmd[CMD_P1_KIND +: 2];
        if (kind == KIND_DATA) begin
          if (cmd[CMD_P1_FIRST]) begin
            if (p1_active) begin
              fail("first element inside a row");
            end
            p1_active = 1;
            p1_index = 0;
            p1_row = cmd[CMD_P1_ROW];
            p1_length = 4 * fp_to_int(p1_set[p1_row][FIELD_COUNT]);
            p1_backward = p1_set[p1_row][FIELD_CONTROL][CONTROL_MODE];
            p1_set_users[p1_row] = p1_set_users[p1_row] + 1;
            token_due = cycle + 3;
            sum_h = 0;
            sum_c = 0;
            sum_a = 0;
          end else if (!p1_active) begin
            fail("data element outside a row");
          end
          if (cmd[CMD_P1_ROW] != p1_row) begin
            fail("row bit changed inside a row");
          end
          if (!p1_backward && c != 0) begin
            fail("slice c not zero in forward mode");
          end
          h = a + b + c + p1_set[p1_row][FIELD_SEED_LO][15:0];
          sum_h = sum_h + h;
          sum_c = sum_c + c;
          sum_a = sum_a + a;

          // Ring write, checked when the word is complete
          position = write_pointer % RING;
          ring_pending[position] = ring_written[position] && !ring_issued[position];
          if (position % 4 == 3) begin
            if (ring_pending[position-3] || ring_pending[position-2] || ring_pending[position-1] || ring_pending[position]) begin
              fail($sformatf("ring word %0d overwritten before pass 2 issued it", position / 4));
            end
          end
          ring[position] = h;
          ring_written[position] = 1;
          ring_issued[position] = 0;
          write_pointer = write_pointer + 1;

          if (cmd[CMD_P1_LAST] != (p1_index == p1_length - 1)) begin
            fail($sformatf("last flag %0d at element %0d of %0d", cmd[CMD_P1_LAST], p1_index, p1_length));
          end
          if (p1_index == p1_length - 1) begin
            p1_active = 0;
            p1_set_users[p1_row] = p1_set_users[p1_row] - 1;
            p1_set_last[p1_row] = cycle;
            length_queue[length_tail % 16] = p1_length;
            length_tail = length_tail + 1;
            if (token_due >= 0) begin
              fail("row ended before its token was read");
            end
            word_queue[word_tail % 64] = {row_token ^ sum_h, STAT_MEAN, 1'b1};
            word_due[word_tail % 64] = cycle + STATS_DELAY;
            word_tail = word_tail + 1;
            word_queue[word_tail % 64] = {32'(p1_length), STAT_M2, 1'b1};
            word_due[word_tail % 64] = cycle + STATS_DELAY + 1;
            word_tail = word_tail + 1;
            if (p1_backward) begin
              word_queue[word_tail % 64] = {sum_c, STAT_GRAD_MEAN, 1'b1};
              word_due[word_tail % 64] = cycle + STATS_DELAY + 2;
              word_tail = word_tail + 1;
              word_queue[word_tail % 64] = {sum_a, STAT_COMOMENT, 1'b1};
              word_due[word_tail % 64] = cycle + STATS_DELAY + 3;
              word_tail = word_tail + 1;
            end
          end
          p1_index = p1_index + 1;
        end else begin
          if (cmd[CMD_P1_FIRST]) begin
            param_index = 0;
          end
          if (kind == KIND_GAMMA) begin
            gamma[param_index] = a;
          end else begin
            beta[param_index] = a;
          end
          param_index = param_index + 1;
        end
      end

      // Statistics words
      if (word_head != word_tail && word_due[word_head % 64] <= cycle) begin
        out_word <= word_queue[word_head % 64];
        word_head = word_head + 1;
      end

      // Pass 2
      if (cmd[CMD_P2_ADV]) begin
        if (pipe_valid[LANE_P2_DEPTH-1]) begin
          out_valid <= 1'b1;
          out_norm <= pipe_norm[LANE_P2_DEPTH-1];
          out_res <= pipe_res[LANE_P2_DEPTH-1];
          p2_set_users[pipe_row[LANE_P2_DEPTH-1]] = p2_set_users[pipe_row[LANE_P2_DEPTH-1]] - 1;
          p2_set_exit[pipe_row[LANE_P2_DEPTH-1]] = cycle;
        end
        for (int stage = LANE_P2_DEPTH - 1; stage > 0; stage--) begin
          pipe_valid[stage] = pipe_valid[stage-1];
          pipe_row[stage] = pipe_row[stage-1];
          pipe_norm[stage] = pipe_norm[stage-1];
          pipe_res[stage] = pipe_res[stage-1];
        end
        pipe_valid[0] = cmd[CMD_P2_VALID];
        if (cmd[CMD_P2_VALID]) begin
          if (cmd[CMD_P2_FIRST]) begin
            if (length_head == length_tail) begin
              fail("pass 2 started ahead of pass 1");
            end
            p2_index = 0;
            p2_length = length_queue[length_head % 16];
            length_head = length_head + 1;
          end
          if (cmd[CMD_P2_LAST] != (p2_index == p2_length - 1)) begin
            fail($sformatf("pass-2 last flag %0d at element %0d of %0d", cmd[CMD_P2_LAST], p2_index, p2_length));
          end
          position = read_pointer % RING;
          if (!ring_written[position]) begin
            fail("pass 2 read an unwritten ring element");
          end
          ring_issued[position] = 1;
          read_pointer = read_pointer + 1;
          bc_row = cmd[CMD_P2_ROW];
          mean = p2_set[bc_row][FIELD_MEAN];
          pipe_row[0] = bc_row;
          pipe_norm[0] = ring[position] ^ mean[15:0] ^ gamma[p2_index] ^ beta[p2_index];
          if (p2_set[bc_row][FIELD_CONTROL][CONTROL_MODE]) begin
            pipe_norm[0] = pipe_norm[0] ^ p2_set[bc_row][FIELD_GRAD_MEAN][15:0] ^ p2_set[bc_row][FIELD_GRAD_TERM][15:0];
          end
          pipe_res[0] = ring[position] ^ p2_set[bc_row][FIELD_RSTD][15:0] ^ p2_set[bc_row][FIELD_TOKEN][15:0];
          p2_set_users[bc_row] = p2_set_users[bc_row] + 1;
          p2_index = p2_index + 1;
        end
      end
    end
  end

endmodule
