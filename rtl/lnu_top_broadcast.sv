// Parameter set broadcast

module lnu_top_broadcast
  import lnu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_ready,
  input  logic [7:0]            cfg_epoch,
  input  logic                  cfg_mode,
  input  logic [13:3]           cfg_width,
  input  logic [15:0]           cfg_rate,
  input  logic [63:0]           cfg_seed,
  input  logic [31:0]           cfg_step,
  input  logic [31:0]           cfg_epsilon,
  input  logic [31:0]           cfg_scale,
  input  logic [31:0]           cfg_inv_width,
  input  logic [31:0]           cfg_half_count,
  input  logic [31:0]           cfg_count,
  input  logic [31:0]           cfg_merge_half_1,
  input  logic [31:0]           cfg_merge_half_2,
  input  logic [31:0]           cfg_merge_half_3,
  input  logic [1:0]            set_free,
  output logic [1:0]            set_valid,
  output logic [1:0]            set_mode,
  output logic [1:0][13:3]      set_width,
  input  logic                  stats_set,
  output logic [31:0]           stats_inv_width,
  output logic [31:0]           stats_epsilon,
  output logic [31:0]           stats_merge_half_1,
  output logic [31:0]           stats_merge_half_2,
  output logic [31:0]           stats_merge_half_3,
  input  logic                  token_launch,
  input  logic                  token_set,
  input  logic [31:0]           token,
  input  logic                  p2_request,
  input  logic                  p2_set,
  input  logic [31:0]           p2_token,
  input  logic [31:0]           mean,
  input  logic [31:0]           rstd,
  input  logic [31:0]           gmean,
  input  logic [31:0]           grad_term,
  output logic                  p2_done,
  output logic                  bc_valid,
  output logic [BC_INDEX_W-1:0] bc_index,
  output logic [31:0]           bc_data
);

  // Configuration behind each pass-1 set
  logic [1:0][15:0] set_rate;
  logic [1:0][63:0] set_seed;
  logic [1:0][31:0] set_step;
  logic [1:0][31:0] set_scale;
  logic [1:0][31:0] set_epsilon;
  logic [1:0][31:0] set_inv_width;
  logic [1:0][31:0] set_merge_half_1;
  logic [1:0][31:0] set_merge_half_2;
  logic [1:0][31:0] set_merge_half_3;

  logic [1:0] set_loaded;
  logic [7:0] seen_epoch;
  logic epoch_change;
  logic [1:0] preload_need;
  logic preload_start;
  logic preload_target;
  logic busy;
  logic word_pass;
  logic word_set;
  logic [3:0] word_field;
  logic clean;
  logic word_go;
  logic final_word;
  logic [31:0] word;
  logic [31:0] pass1_word;
  logic [31:0] pass2_word;
  logic [31:0] control;
  logic [63:0] word_seed;
  logic [31:0] word_seed_low;
  logic [31:0] word_seed_high;

  // Watch for a new configuration
  assign epoch_change = cfg_epoch != seen_epoch;

  always_ff @(posedge clk) begin
    seen_epoch <= cfg_epoch;
  end

  // Pick a sequence when idle, the pass-2 set first
  assign preload_need = ~set_loaded & set_free;
  assign preload_start = ~busy & ~p2_request & cfg_ready & ~epoch_change & |preload_need;
  assign preload_target = ~preload_need[0];

  // Send one word a cycle, yielding to a row's token
  assign word_go = busy & ~token_launch;
  assign final_word = word_go & (word_field == (word_pass ? FIELD_GRAD_TERM : FIELD_COUNT));
  assign p2_done = final_word & word_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      word_pass <= BC_PASS1;
      word_set <= 1'b0;
      word_field <= '0;
      clean <= 1'b0;
    end else if (busy) begin
      if (final_word) begin
        busy <= 1'b0;
      end
      if (word_go) begin
        word_field <= word_field + 4'd1;
      end
      if (epoch_change || !cfg_ready) begin
        clean <= 1'b0;
      end
    end else if (p2_request) begin
      busy <= 1'b1;
      word_pass <= BC_PASS2;
      word_set <= p2_set;
      word_field <= FIELD_TOKEN;
    end else if (preload_start) begin
      busy <= 1'b1;
      word_pass <= BC_PASS1;
      word_set <= preload_target;
      word_field <= FIELD_SEED_LO;
      clean <= 1'b1;
    end
  end

  // Mark a set current once its preload went through unchanged
  // Any new configuration makes both sets stale, whatever they hold.
  always_ff @(posedge clk) begin
    if (rst || epoch_change) begin
      set_loaded <= '0;
    end else if (final_word && !word_pass && clean && cfg_ready) begin
      set_loaded[word_set] <= 1'b1;
    end
  end

  // Withdraw the sets in the cycle the epoch moves, ahead of the register
  assign set_valid = set_loaded & ~{2{epoch_change}};

  // Capture the configuration for the set
  for (genvar target = 0; target < 2; target++) begin : g_set
    logic set_clock;

    lnu_clock_gate u_gate (
      .clk(clk),
      .enable(preload_start && preload_target == 1'(target)),
      .test_enable(scan_en),
      .gated_clock(set_clock)
    );

    logic        mode;
    logic [13:3] width;
    logic [15:0] rate;
    logic [63:0] seed;
    logic [31:0] step;
    logic [31:0] scale;
    logic [31:0] epsilon;
    logic [31:0] inv_width;
    logic [31:0] merge_half_1;
    logic [31:0] merge_half_2;
    logic [31:0] merge_half_3;

    always_ff @(posedge set_clock) begin
      mode <= cfg_mode;
      width <= cfg_width;
      rate <= cfg_rate;
      seed <= cfg_seed;
      step <= cfg_step;
      scale <= cfg_scale;
      epsilon <= cfg_epsilon;
      inv_width <= cfg_inv_width;
      merge_half_1 <= cfg_merge_half_1;
      merge_half_2 <= cfg_merge_half_2;
      merge_half_3 <= cfg_merge_half_3;
    end

    assign set_mode[target] = mode;
    assign set_width[target] = width;
    assign set_rate[target] = rate;
    assign set_seed[target] = seed;
    assign set_step[target] = step;
    assign set_scale[target] = scale;
    assign set_epsilon[target] = epsilon;
    assign set_inv_width[target] = inv_width;
    assign set_merge_half_1[target] = merge_half_1;
    assign set_merge_half_2[target] = merge_half_2;
    assign set_merge_half_3[target] = merge_half_3;
  end

  // Select the word
  assign word_seed = set_seed[word_set];
  assign word_seed_low = word_seed[31:0];
  assign word_seed_high = word_seed[63:32];

  always_comb begin
    control = '0;
    control[CONTROL_RATE +: 16] = set_rate[word_set];
    control[CONTROL_MODE] = set_mode[word_set];
  end

  assign pass1_word = (word_field == FIELD_HALF_COUNT) ? cfg_half_count : cfg_count;

  always_comb begin
    case (word_field)
      FIELD_TOKEN: pass2_word = p2_token;
      FIELD_MEAN: pass2_word = mean;
      FIELD_RSTD: pass2_word = rstd;
      FIELD_GRAD_MEAN: pass2_word = gmean;
      default: pass2_word = grad_term;
    endcase
  end

  always_comb begin
    case (word_field)
      FIELD_SEED_LO: word = word_seed_low;
      FIELD_SEED_HI: word = word_seed_high;
      FIELD_STEP: word = set_step[word_set];
      FIELD_CONTROL: word = control;
      FIELD_SCALE: word = set_scale[word_set];
      default: word = word_pass ? pass2_word : pass1_word;
    endcase
  end

  // Drive the bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= token_launch | word_go;
    end
  end

  always_ff @(posedge clk) begin
    if (token_launch) begin
      bc_index <= {BC_PASS1, token_set, FIELD_TOKEN};
      bc_data <= token;
    end else if (word_go) begin
      bc_index <= {word_pass, word_set, word_field};
      bc_data <= word;
    end
  end

  // Row statistics settings of the row in reduction
  assign stats_inv_width = set_inv_width[stats_set];
  assign stats_epsilon = set_epsilon[stats_set];
  assign stats_merge_half_1 = set_merge_half_1[stats_set];
  assign stats_merge_half_2 = set_merge_half_2[stats_set];
  assign stats_merge_half_3 = set_merge_half_3[stats_set];

endmodule
