// Output assembly and stream ports

module lnu_top_outport
  import lnu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [LANES-1:0][32:0] lane_return,
  input  logic                   accept,
  input  logic                   half_last,
  output logic                   half_written,
  output logic [4:0]             norm_used,
  output logic [4:0]             res_used,
  output logic                   empty,
  output logic                   norm_out_valid,
  input  logic                   norm_out_ready,
  output logic [255:0]           norm_out_data,
  output logic                   norm_out_last,
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [255:0]           res_out_data,
  output logic                   res_out_last
);

  localparam int ENTRIES = 8;
  localparam int SLOTS = 2 * ENTRIES;
  localparam int DELAY = LANES_PER_ROW - 1;

  logic [LANES-1:0][32:0] aligned;
  logic [127:0] half_norm;
  logic [127:0] half_res;
  logic [3:0] write_pointer;
  logic [ENTRIES-1:0] entry_last;

  // Delay lane p's return by 3 - p to line up the half beat
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int STAGES = DELAY - lane % LANES_PER_ROW;

    if (STAGES == 0) begin : g_direct
      assign aligned[lane] = lane_return[lane];
    end else begin : g_delayed
      logic [STAGES:1][32:0] return_delay;

      always_ff @(posedge clk) begin
        return_delay[1] <= lane_return[lane];
        for (int stage = 2; stage <= STAGES; stage++) begin
          return_delay[stage] <= return_delay[stage-1];
        end
      end

      assign aligned[lane] = return_delay[STAGES];
    end

    assign half_norm[16*lane +: 16] = aligned[lane][RSP_OUT_NORM +: 16];
    assign half_res[16*lane +: 16] = aligned[lane][RSP_OUT_RES +: 16];
  end

  // Write each half beat into both slack buffers
  assign half_written = accept & aligned[0][RSP_OUT_VALID];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (half_written) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  // Store each half beat in a clock-gated slot
  logic [SLOTS-1:0][127:0] slot_norm;
  logic [SLOTS-1:0][127:0] slot_res;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;

    lnu_clock_gate u_gate (
      .clk(clk),
      .enable(half_written && write_pointer == 4'(slot)),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    logic [127:0] norm_half;
    logic [127:0] res_half;

    always_ff @(posedge slot_clock) begin
      norm_half <= half_norm;
      res_half <= half_res;
    end

    assign slot_norm[slot] = norm_half;
    assign slot_res[slot] = res_half;

    // Keep the row's last flag with the second half
    if (slot % 2 == 1) begin : g_last
      logic last_half;

      always_ff @(posedge slot_clock) begin
        last_half <= half_last;
      end

      assign entry_last[slot / 2] = last_half;
    end
  end

  logic [1:0][4:0] used;
  logic [1:0] stream_valid;
  logic [1:0] stream_ready;
  logic [1:0][255:0] stream_data;
  logic [1:0] stream_last;

  assign stream_ready = {res_out_ready, norm_out_ready};

  for (genvar stream = 0; stream < 2; stream++) begin : g_stream
    logic [SLOTS-1:0][127:0] slot_data;
    logic [ENTRIES-1:0] read_select;
    logic [4:0] count;
    logic valid;
    logic [255:0] data;
    logic last;
    logic load;
    logic data_clock;
    logic [255:0] head_data;
    logic head_last;

    assign slot_data = (stream == 0) ? slot_norm : slot_res;

    // Move a whole beat to the port register
    assign load = (count >= 5'd2) & (~valid | stream_ready[stream]);

    // Keep the read position one-hot, so the head is a plain AND-OR of the entries
    always_ff @(posedge clk) begin
      if (rst) begin
        read_select <= ENTRIES'(1);
        count <= '0;
        valid <= 1'b0;
        last <= 1'b0;
      end else begin
        if (load) begin
          read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
          last <= head_last;
        end
        count <= count + {4'd0, half_written} - {3'd0, load, 1'b0};
        if (load) begin
          valid <= 1'b1;
        end else if (stream_ready[stream]) begin
          valid <= 1'b0;
        end
      end
    end

    lnu_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    always_comb begin
      head_data = '0;
      head_last = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        head_data = head_data | ({256{read_select[entry]}} & {slot_data[2*entry+1], slot_data[2*entry]});
        head_last = head_last | (read_select[entry] & entry_last[entry]);
      end
    end

    // Capture the head beat
    always_ff @(posedge data_clock) begin
      data <= head_data;
    end

    assign used[stream] = count;
    assign stream_valid[stream] = valid;
    assign stream_data[stream] = data;
    assign stream_last[stream] = last;
  end

  // Connect the ports
  assign norm_used = used[0];
  assign res_used = used[1];
  assign empty = (used == '0) & ~|stream_valid;

  assign norm_out_valid = stream_valid[0];
  assign norm_out_data = stream_data[0];
  assign norm_out_last = stream_last[0];
  assign res_out_valid = stream_valid[1];
  assign res_out_data = stream_data[1];
  assign res_out_last = stream_last[1];

endmodule
