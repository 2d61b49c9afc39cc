// ============================================================================
// minv_recip_core.sv : pipelined pivot reciprocal
// ============================================================================

module minv_recip_core (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        valid_in,
  input  logic [16:0] pivot_mantissa,
  input  logic [7:0]  pivot_exponent,
  input  logic [31:0] sigma,
  output logic        valid_out,
  output logic [16:0] recip_mantissa,
  output logic [7:0]  recip_exponent,
  output logic        clamped
);

  localparam int PRODUCT_ROWS    = 16;
  localparam int PRODUCT_WIDTH   = 32;
  localparam int CORRECTED_ROWS  = 19;
  localparam int CORRECTED_WIDTH = 33;
  localparam int TREE_LEVELS     = 6;

  // Rows left after a number of 3:2 levels
  function automatic int tree_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [6:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:0], valid_in};
    end
  end

  assign valid_out = valid_pipe[6];

  // ==========================================================================
  // Stage 1: normalize pivot and sigma
  // ==========================================================================

  logic [15:0] pivot_shift_8;
  logic [15:0] pivot_shift_4;
  logic [15:0] pivot_shift_2;
  logic [15:0] pivot_normalized;
  logic [3:0]  pivot_zeros;

  always_comb begin
    pivot_zeros[3]   = pivot_mantissa[15:8] == '0;
    pivot_shift_8    = pivot_zeros[3] ? {pivot_mantissa[7:0], 8'd0} : pivot_mantissa[15:0];
    pivot_zeros[2]   = pivot_shift_8[15:12] == '0;
    pivot_shift_4    = pivot_zeros[2] ? {pivot_shift_8[11:0], 4'd0} : pivot_shift_8;
    pivot_zeros[1]   = pivot_shift_4[15:14] == '0;
    pivot_shift_2    = pivot_zeros[1] ? {pivot_shift_4[13:0], 2'd0} : pivot_shift_4;
    pivot_zeros[0]   = !pivot_shift_2[15];
    pivot_normalized = pivot_zeros[0] ? {pivot_shift_2[14:0], 1'b0} : pivot_shift_2;
  end

  logic [31:0] sigma_shift_16;
  logic [31:0] sigma_shift_8;
  logic [31:0] sigma_shift_4;
  logic [31:0] sigma_shift_2;
  logic [31:0] sigma_normalized;
  logic [4:0]  sigma_zeros;

  always_comb begin
    sigma_zeros[4]   = sigma[31:16] == '0;
    sigma_shift_16   = sigma_zeros[4] ? {sigma[15:0], 16'd0} : sigma;
    sigma_zeros[3]   = sigma_shift_16[31:24] == '0;
    sigma_shift_8    = sigma_zeros[3] ? {sigma_shift_16[23:0], 8'd0} : sigma_shift_16;
    sigma_zeros[2]   = sigma_shift_8[31:28] == '0;
    sigma_shift_4    = sigma_zeros[2] ? {sigma_shift_8[27:0], 4'd0} : sigma_shift_8;
    sigma_zeros[1]   = sigma_shift_4[31:30] == '0;
    sigma_shift_2    = sigma_zeros[1] ? {sigma_shift_4[29:0], 2'd0} : sigma_shift_4;
    sigma_zeros[0]   = !sigma_shift_2[31];
    sigma_normalized = sigma_zeros[0] ? {sigma_shift_2[30:0], 1'b0} : sigma_shift_2;
  end

  logic              stage1_pivot_positive;
  logic              stage1_sigma_nonzero;
  logic [15:0]       stage1_pivot_x;
  logic [15:0]       stage1_sigma_x;
  logic signed [8:0] stage1_pivot_e;
  logic signed [8:0] stage1_sigma_e;
  logic signed [8:0] stage1_lsb_e;

  always_ff @(posedge clk) begin
    stage1_pivot_positive <= !pivot_mantissa[16] && pivot_mantissa[15:0] != '0;
    stage1_sigma_nonzero  <= sigma != '0;
    stage1_pivot_x        <= pivot_normalized;
    stage1_sigma_x        <= sigma_normalized[31:16];
    stage1_pivot_e        <= 9'(signed'(pivot_exponent)) + 9'sd16 - 9'(pivot_zeros);
    stage1_sigma_e        <= 9'sd16 - 9'(sigma_zeros);
    stage1_lsb_e          <= 9'(signed'(pivot_exponent)) + 9'sd1;
  end

  // ==========================================================================
  // Stage 2: clamp to the threshold
  // ==========================================================================

  // Exponent and mantissa compare as one unsigned key once the sign is flipped.
  logic [23:0] pivot_key;
  logic [23:0] sigma_key;
  logic [23:0] lsb_key;
  logic        sigma_above_lsb;
  logic        clamp;

  assign pivot_key = {~stage1_pivot_e[8], stage1_pivot_e[7:0], stage1_pivot_x[14:0]};
  assign sigma_key = {~stage1_sigma_e[8], stage1_sigma_e[7:0], stage1_sigma_x[14:0]};
  assign lsb_key   = {~stage1_lsb_e[8], stage1_lsb_e[7:0], 15'd0};

  // A positive mantissa is never below one LSB, so only the sign and sigma
  // can clamp it. The one LSB floor still matters as the clamp value.
  assign sigma_above_lsb = stage1_sigma_nonzero && sigma_key > lsb_key;
  assign clamp           = !stage1_pivot_positive || (stage1_sigma_nonzero && pivot_key < sigma_key);

  logic [15:0]       stage2_x;
  logic signed [8:0] stage2_e;
  logic              stage2_clamped;

  always_ff @(posedge clk) begin
    stage2_clamped <= clamp;
    if (!clamp) begin
      stage2_x <= stage1_pivot_x;
      stage2_e <= stage1_pivot_e;
    end else if (sigma_above_lsb) begin
      stage2_x <= stage1_sigma_x;
      stage2_e <= stage1_sigma_e;
    end else begin
      stage2_x <= 16'h8000;
      stage2_e <= stage1_lsb_e;
    end
  end

  // ==========================================================================
  // Stage 3: seed look-up
  // ==========================================================================

  logic [15:0] seed;

  minv_recip_seed u_seed (
    .index (stage2_x[14:7]),
    .seed  (seed)
  );

  logic [15:0] stage3_x;
  logic [15:0] stage3_seed;
  logic [7:0]  stage3_exponent;
  logic        stage3_clamped;

  always_ff @(posedge clk) begin
    stage3_x        <= stage2_x;
    stage3_seed     <= seed;
    stage3_exponent <= 8'(-9'sd15 - stage2_e);
    stage3_clamped  <= stage2_clamped;
  end

  // ==========================================================================
  // Stage 4: X * Y0 to carry-save form
  // ==========================================================================

  // Split per element because Verilator otherwise treats the whole tree as one
  // combinational loop and evaluates it repeatedly.
  logic [PRODUCT_WIDTH-1:0] product_tree [TREE_LEVELS+1][PRODUCT_ROWS] /* verilator split_var */;

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_product_row
    assign product_tree[0][row] = stage3_x[row] ? PRODUCT_WIDTH'(stage3_seed) << row : '0;
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_product_level
    localparam int ROWS_IN  = tree_rows(PRODUCT_ROWS, level);
    localparam int ROWS_OUT = tree_rows(PRODUCT_ROWS, level + 1);
    localparam int GROUPS   = ROWS_IN / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_WIDTH-1:0] a;
      logic [PRODUCT_WIDTH-1:0] b;
      logic [PRODUCT_WIDTH-1:0] c;
      assign a = product_tree[level][3*group];
      assign b = product_tree[level][3*group+1];
      assign c = product_tree[level][3*group+2];
      assign product_tree[level+1][2*group]   = a ^ b ^ c;
      assign product_tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign product_tree[level+1][row-GROUPS] = product_tree[level][row];
    end

    for (genvar row = ROWS_OUT; row < PRODUCT_ROWS; row++) begin : g_unused
      assign product_tree[level+1][row] = '0;
    end
  end

  logic [PRODUCT_WIDTH-1:0] stage4_sum;
  logic [PRODUCT_WIDTH-1:0] stage4_carry;
  logic [15:0]              stage4_seed;
  logic [7:0]               stage4_exponent;
  logic                     stage4_clamped;

  always_ff @(posedge clk) begin
    stage4_sum      <= product_tree[TREE_LEVELS][0];
    stage4_carry    <= product_tree[TREE_LEVELS][1];
    stage4_seed     <= stage3_seed;
    stage4_exponent <= stage3_exponent;
    stage4_clamped  <= stage3_clamped;
  end

  // ==========================================================================
  // Stage 5: resolve T1 = P >> 15
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] product;

  assign product = stage4_sum + stage4_carry;

  // Hold ~T1 rather than T2 = 2^17 - T1 to keep a negation out of this stage.
  // Stage 6 adds the missing Y0 as an extra row, since Y0 * T2 = Y0 * ~T1 + Y0.
  logic [16:0] stage5_t1_inverted;
  logic [15:0] stage5_seed;
  logic [7:0]  stage5_exponent;
  logic        stage5_clamped;

  always_ff @(posedge clk) begin
    stage5_t1_inverted <= ~product[31:15];
    stage5_seed        <= stage4_seed;
    stage5_exponent    <= stage4_exponent;
    stage5_clamped     <= stage4_clamped;
  end

  // ==========================================================================
  // Stage 6: Y0 * T2 + 2^15 to carry-save form
  // ==========================================================================

  logic [CORRECTED_WIDTH-1:0] corrected_tree [TREE_LEVELS+1][CORRECTED_ROWS] /* verilator split_var */;

  for (genvar row = 0; row < 17; row++) begin : g_corrected_row
    assign corrected_tree[0][row] = stage5_t1_inverted[row] ? CORRECTED_WIDTH'(stage5_seed) << row : '0;
  end

  assign corrected_tree[0][17] = CORRECTED_WIDTH'(stage5_seed);
  assign corrected_tree[0][18] = CORRECTED_WIDTH'(1) << 15;

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_corrected_level
    localparam int ROWS_IN  = tree_rows(CORRECTED_ROWS, level);
    localparam int ROWS_OUT = tree_rows(CORRECTED_ROWS, level + 1);
    localparam int GROUPS   = ROWS_IN / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [CORRECTED_WIDTH-1:0] a;
      logic [CORRECTED_WIDTH-1:0] b;
      logic [CORRECTED_WIDTH-1:0] c;
      assign a = corrected_tree[level][3*group];
      assign b = corrected_tree[level][3*group+1];
      assign c = corrected_tree[level][3*group+2];
      assign corrected_tree[level+1][2*group]   = a ^ b ^ c;
      assign corrected_tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign corrected_tree[level+1][row-GROUPS] = corrected_tree[level][row];
    end

    for (genvar row = ROWS_OUT; row < CORRECTED_ROWS; row++) begin : g_unused
      assign corrected_tree[level+1][row] = '0;
    end
  end

  logic [CORRECTED_WIDTH-1:0] stage6_sum;
  logic [CORRECTED_WIDTH-1:0] stage6_carry;
  logic [7:0]                 stage6_exponent;
  logic                       stage6_clamped;

  always_ff @(posedge clk) begin
    stage6_sum      <= corrected_tree[TREE_LEVELS][0];
    stage6_carry    <= corrected_tree[TREE_LEVELS][1];
    stage6_exponent <= stage5_exponent;
    stage6_clamped  <= stage5_clamped;
  end

  // ==========================================================================
  // Stage 7: Y1 and renormalize
  // ==========================================================================

  // Y1 never exceeds 2^16, and only X = 2^15 reaches it, so bit 16 alone
  // selects the renormalized result.
  logic [CORRECTED_WIDTH-1:0] corrected;
  logic [16:0]                y1;

  assign corrected = stage6_sum + stage6_carry;
  assign y1        = corrected[32:16];

  always_ff @(posedge clk) begin
    clamped <= stage6_clamped;
    if (y1[16]) begin
      recip_mantissa <= y1 >> 1;
      recip_exponent <= stage6_exponent + 8'd1;
    end else begin
      recip_mantissa <= y1;
      recip_exponent <= stage6_exponent;
    end
  end

endmodule
