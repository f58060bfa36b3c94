// Lane memory ports and pass-2 prefetch

module lnu_lane_prefetch
  import lnu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst,
  input  logic                  lane_backward,
  input  logic                  ring_write,
  input  logic                  ring_row_end,
  input  logic [7:0]            ring_row_last_word,
  input  logic                  param_read,
  input  logic                  param_write,
  input  logic [1:0]            param_macro,
  input  logic [7:0]            param_address,
  input  logic [31:0]           param_data,
  output logic [1:0]            row_enable,
  output logic [1:0]            row_write,
  output logic [1:0][7:0]       row_address,
  input  logic [1:0][2:0][63:0] row_read_data,
  output logic [3:0]            param_enable,
  output logic                  param_write_enable,
  output logic [7:0]            param_macro_address,
  output logic [31:0]           param_write_data,
  input  logic [3:0][31:0]      param_read_data,
  input  logic                  pop,
  output logic [63:0]           high_head,
  output logic [63:0]           low_head,
  output logic [63:0]           third_head,
  output logic [63:0]           gamma_head
);

  // Count words written and read, with a wrap bit
  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [1:0] ring_credit;
  logic       ring_read;
  logic       write_half;
  logic       read_half;

  assign write_half = write_pointer[8];
  assign read_half = read_pointer[8];

  // Read a written word when a slot is free and no write takes the half.
  // A slot freed by this cycle's pop is reused at once; two words are then enough.
  assign ring_read = (ring_credit != 2'd0 || pop) && (read_pointer != write_pointer) && !(ring_write && write_half == read_half);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      ring_credit <= 2'd2;
    end else begin
      write_pointer <= write_pointer + 10'(ring_write);
      read_pointer <= read_pointer + 10'(ring_read);
      ring_credit <= ring_credit - 2'(ring_read) + 2'(pop);
    end
  end

  // Drive the row macro ports
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = ring_write && write_half == 1'(half);
    assign read_here = ring_read && read_half == 1'(half);

    always_ff @(posedge clk) begin
      if (rst) begin
        row_enable[half] <= 1'b0;
        row_write[half] <= 1'b0;
      end else begin
        row_enable[half] <= write_here || read_here;
        row_write[half] <= write_here;
      end
      row_address[half] <= write_here ? write_pointer[7:0] : read_pointer[7:0];
    end
  end

  // Queue the rows still to prefetch for gamma and beta
  logic [3:0][7:0] row_last_word;
  logic [1:0]      row_push_pointer;
  logic [1:0]      row_pop_pointer;
  logic [2:0]      row_count;
  logic [7:0]      param_word;
  logic [1:0]      param_credit;
  logic            param_busy;
  logic            param_fetch;
  logic            row_done;

  assign param_busy = param_read || param_write;
  assign param_fetch = (param_credit != 2'd0 || pop) && (row_count != 3'd0) && !param_busy;
  assign row_done = param_fetch && param_word == row_last_word[row_pop_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_push_pointer <= '0;
      row_pop_pointer <= '0;
      row_count <= '0;
      param_word <= '0;
      param_credit <= 2'd2;
    end else begin
      row_push_pointer <= row_push_pointer + 2'(ring_row_end);
      row_pop_pointer <= row_pop_pointer + 2'(row_done);
      row_count <= row_count + 3'(ring_row_end) - 3'(row_done);
      param_credit <= param_credit - 2'(param_fetch) + 2'(pop);
      if (row_done) begin
        param_word <= '0;
      end else if (param_fetch) begin
        param_word <= param_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_row_end) begin
      row_last_word[row_push_pointer] <= ring_row_last_word;
    end
  end

  // Drive the parameter macro ports, pass 1 first
  always_ff @(posedge clk) begin
    if (rst) begin
      param_enable <= '0;
      param_write_enable <= 1'b0;
    end else begin
      param_enable <= param_busy ? 4'(1 << param_macro) : {4{param_fetch}};
      param_write_enable <= param_write;
    end
    param_macro_address <= param_busy ? param_address : param_word;
    param_write_data <= param_data;
  end

  // Track reads until the wrapper holds the data
  logic [2:0] ring_pending;
  logic [2:0] ring_pending_half;
  logic [2:0] param_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_pending <= '0;
      param_pending <= '0;
    end else begin
      ring_pending <= {ring_pending[1:0], ring_read};
      param_pending <= {param_pending[1:0], param_fetch};
    end
    ring_pending_half <= {ring_pending_half[1:0], read_half};
  end

  // Point at the slots to fill and to pop
  logic ring_slot;
  logic param_slot;
  logic pop_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_slot <= 1'b0;
      param_slot <= 1'b0;
      pop_slot <= 1'b0;
    end else begin
      ring_slot <= ring_slot ^ ring_pending[2];
      param_slot <= param_slot ^ param_pending[2];
      pop_slot <= pop_slot ^ pop;
    end
  end

  // Fill two buffer words; gr backward and beta forward share the third field
  logic [2:0][63:0] ring_word;
  logic [63:0]      third_word;
  logic [63:0]      high_buffer [2];
  logic [63:0]      low_buffer [2];
  logic [63:0]      third_buffer [2];
  logic [63:0]      gamma_buffer [2];

  assign ring_word = row_read_data[ring_pending_half[2]];
  assign third_word = lane_backward ? ring_word[2] : {param_read_data[3], param_read_data[2]};

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic ring_fill;
    logic param_fill;
    logic ring_clock;
    logic param_clock;
    logic third_clock;

    assign ring_fill = ring_pending[2] && ring_slot == 1'(slot);
    assign param_fill = param_pending[2] && param_slot == 1'(slot);

    lnu_clock_gate u_ring_gate (
      .clk(clk),
      .enable(ring_fill),
      .test_enable(scan_en),
      .gated_clock(ring_clock)
    );

    lnu_clock_gate u_param_gate (
      .clk(clk),
      .enable(param_fill),
      .test_enable(scan_en),
      .gated_clock(param_clock)
    );

    lnu_clock_gate u_third_gate (
      .clk(clk),
      .enable(lane_backward ? ring_fill : param_fill),
      .test_enable(scan_en),
      .gated_clock(third_clock)
    );

    logic [63:0] high_q;
    logic [63:0] low_q;
    logic [63:0] third_q;
    logic [63:0] gamma_q;

    always_ff @(posedge ring_clock) begin
      high_q <= ring_word[0];
      low_q <= ring_word[1];
    end

    always_ff @(posedge param_clock) begin
      gamma_q <= {param_read_data[1], param_read_data[0]};
    end

    always_ff @(posedge third_clock) begin
      third_q <= third_word;
    end

    assign high_buffer[slot] = high_q;
    assign low_buffer[slot] = low_q;
    assign third_buffer[slot] = third_q;
    assign gamma_buffer[slot] = gamma_q;
  end

  assign high_head = high_buffer[pop_slot];
  assign low_head = low_buffer[pop_slot];
  assign third_head = third_buffer[pop_slot];
  assign gamma_head = gamma_buffer[pop_slot];

endmodule
