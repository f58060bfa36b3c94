// AXI4-Lite register file

module lnu_axi_regs
  import lnu_pkg::*;
(
  input  logic        clk_axi,
  input  logic        axi_rst,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  input  logic        status_run,
  input  logic        status_last_error,
  input  logic        status_idle,
  input  logic        status_ready,
  output logic        active_mode,
  output logic [13:0] active_width,
  output logic [15:0] active_rate,
  output logic [63:0] active_seed,
  output logic [31:0] active_step,
  output logic [31:0] active_epsilon,
  output logic        active_valid,
  output logic        commit_pulse,
  output logic        run_set_pulse,
  output logic        run_clear_pulse,
  output logic        error_clear_pulse
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CONTROL_COMMIT = 0;
  localparam int CONTROL_RUN_SET = 1;
  localparam int CONTROL_RUN_CLEAR = 2;
  localparam int CONTROL_ERROR_CLEAR = 3;

  // Staging registers
  logic        mode;
  logic [13:0] width;
  logic [15:0] rate;
  logic [31:0] seed_low;
  logic [31:0] seed_high;
  logic [31:0] step;
  logic [31:0] epsilon;
  logic        commit_error;

  // Write channel buffers
  logic        address_held;
  logic [7:0]  address_buffer;
  logic        data_held;
  logic [31:0] data_buffer;
  logic [3:0]  strobe_buffer;

  logic        address_fire;
  logic        data_fire;
  logic        write_go;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_mapped;
  logic        write_ok;
  logic        width_valid;
  logic        read_fire;
  logic        read_mapped;
  logic [31:0] read_value;

  // Join the address and data channels
  assign address_fire = axi_awvalid & axi_awready;
  assign data_fire = axi_wvalid & axi_wready;
  assign write_address = address_held ? address_buffer : axi_awaddr;
  assign write_data = data_held ? data_buffer : axi_wdata;
  assign write_strobe = data_held ? strobe_buffer : axi_wstrb;

  // Complete a write only with no response pending
  // This also keeps two CONTROL writes a cycle apart, so every pulse is seen
  // as a separate rising edge in the core domain.
  assign write_go = (address_held | address_fire) & (data_held | data_fire) & ~axi_bvalid;

  always_comb begin
    case (write_address)
      REG_CONTROL,
      REG_STATUS,
      REG_MODE,
      REG_WIDTH,
      REG_RATE,
      REG_SEED_LO,
      REG_SEED_HI,
      REG_STEP,
      REG_EPSILON: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  assign write_ok = write_go & write_mapped & (write_strobe == 4'hF);

  // Hold the channels until both have arrived
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      address_held <= (address_held | address_fire) & ~write_go;
      data_held <= (data_held | data_fire) & ~write_go;
      axi_awready <= ~((address_held | address_fire) & ~write_go);
      axi_wready <= ~((data_held | data_fire) & ~write_go);
    end
  end

  always_ff @(posedge clk_axi) begin
    if (address_fire) begin
      address_buffer <= axi_awaddr;
    end
    if (data_fire) begin
      data_buffer <= axi_wdata;
      strobe_buffer <= axi_wstrb;
    end
  end

  // Write response
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_ok ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Staging register writes
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      mode <= 1'b0;
      width <= DEFAULT_WIDTH;
      rate <= '0;
      seed_low <= '0;
      seed_high <= '0;
      step <= '0;
      epsilon <= DEFAULT_EPSILON;
    end else if (write_ok) begin
      case (write_address)
        REG_MODE: mode <= write_data[0];
        REG_WIDTH: width <= write_data[13:0];
        REG_RATE: rate <= write_data[15:0];
        REG_SEED_LO: seed_low <= write_data;
        REG_SEED_HI: seed_high <= write_data;
        REG_STEP: step <= write_data;
        REG_EPSILON: epsilon <= write_data;
        default: ;
      endcase
    end
  end

  // Check the width before a commit
  assign width_valid = (width[5:0] == 6'd0) && (width != 14'd0) && (width <= 14'(MAX_WIDTH));

  // Carry out CONTROL in the order ERROR_CLEAR, COMMIT, RUN_CLEAR, RUN_SET
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      commit_error <= 1'b0;
      active_valid <= 1'b0;
      commit_pulse <= 1'b0;
      run_set_pulse <= 1'b0;
      run_clear_pulse <= 1'b0;
      error_clear_pulse <= 1'b0;
    end else begin
      commit_pulse <= 1'b0;
      run_set_pulse <= 1'b0;
      run_clear_pulse <= 1'b0;
      error_clear_pulse <= 1'b0;
      if (write_ok && write_address == REG_CONTROL) begin
        if (write_data[CONTROL_ERROR_CLEAR]) begin
          commit_error <= 1'b0;
          error_clear_pulse <= 1'b1;
        end
        if (write_data[CONTROL_COMMIT]) begin
          if (width_valid) begin
            active_valid <= 1'b1;
            commit_pulse <= 1'b1;
          end else begin
            commit_error <= 1'b1;
          end
        end
        run_clear_pulse <= write_data[CONTROL_RUN_CLEAR];
        run_set_pulse <= write_data[CONTROL_RUN_SET];
      end
    end
  end

  // Active configuration, qualified by active_valid
  always_ff @(posedge clk_axi) begin
    if (write_ok && write_address == REG_CONTROL && write_data[CONTROL_COMMIT] && width_valid) begin
      active_mode <= mode;
      active_width <= width;
      active_rate <= rate;
      active_seed <= {seed_high, seed_low};
      active_step <= step;
      active_epsilon <= epsilon;
    end
  end

  // Read decode
  assign read_fire = axi_arvalid & axi_arready;

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (axi_araddr)
      REG_CONTROL: read_value = '0;
      REG_STATUS: read_value = {26'd0, status_ready, status_idle, commit_error, status_last_error, status_run, active_valid};
      REG_MODE: read_value = {31'd0, mode};
      REG_WIDTH: read_value = {18'd0, width};
      REG_RATE: read_value = {16'd0, rate};
      REG_SEED_LO: read_value = seed_low;
      REG_SEED_HI: read_value = seed_high;
      REG_STEP: read_value = step;
      REG_EPSILON: read_value = epsilon;
      default: read_mapped = 1'b0;
    endcase
  end

  // Read response
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else begin
      axi_arready <= ~(read_fire | (axi_rvalid & ~axi_rready));
      if (read_fire) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
