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

  localparam int PRODUCT_ROWS     = 16;
  localparam int PRODUCT_WIDTH    = 23;
  localparam int PRODUCT_LEVELS   = 4;
  localparam int CORRECTED_ROWS   = 9;
  localparam int CORRECTED_WIDTH  = 33;
  localparam int CORRECTED_LEVELS = 4;

  // Rows left after a number of 3:2 levels
  function automatic int tree_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic logic [2:0] leading_zeros8(input logic [7:0] value);
    logic [2:0] zeros;
    zeros = 3'd7;
    for (int position = 0; position < 8; position++) begin
      if (value[position]) begin
        zeros = 3'(7 - position);
      end
    end
    return zeros;
  endfunction

  // Kogge-Stone adder for the two resolving stages, where a plain + maps to a
  // much longer carry chain. ABC keeps its depth only when its script
  // preserves levels (dc2 -l), because plain dc2 folds it back into a chain.
  function automatic logic [32:0] prefix_add(input logic [32:0] a, input logic [32:0] b);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      for (int position = 32; position >= distance; position--) begin
        generate_bits[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[position-distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position-distance];
      end
    end
    return a ^ b ^ {generate_bits[31:0], 1'b0};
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

  // Leading zeros are counted per byte in parallel and then picked by the
  // count of zero bytes. The whole-byte shift goes first because its amount
  // is ready before the bit count.
  logic [2:0]  pivot_bit_zeros [2];
  logic        pivot_byte_zeros;
  logic [3:0]  pivot_zeros;
  logic [15:0] pivot_coarse;
  logic [15:0] pivot_normalized;

  always_comb begin
    for (int byte_index = 0; byte_index < 2; byte_index++) begin
      pivot_bit_zeros[byte_index] = leading_zeros8(pivot_mantissa[8*byte_index +: 8]);
    end
    pivot_byte_zeros = pivot_mantissa[15:8] == '0;
    pivot_zeros      = {pivot_byte_zeros, pivot_bit_zeros[!pivot_byte_zeros]};
    pivot_coarse     = pivot_mantissa[15:0] << {pivot_byte_zeros, 3'd0};
    pivot_normalized = pivot_coarse << pivot_zeros[2:0];
  end

  logic [2:0]  sigma_bit_zeros [4];
  logic [3:1]  sigma_byte_empty;
  logic [1:0]  sigma_byte_zeros;
  logic [4:0]  sigma_zeros;
  logic [31:0] sigma_coarse;
  logic [31:0] sigma_normalized;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      sigma_bit_zeros[byte_index] = leading_zeros8(sigma[8*byte_index +: 8]);
    end
    for (int byte_index = 1; byte_index < 4; byte_index++) begin
      sigma_byte_empty[byte_index] = sigma[8*byte_index +: 8] == '0;
    end
    sigma_byte_zeros[1] = sigma_byte_empty[3] & sigma_byte_empty[2];
    sigma_byte_zeros[0] = sigma_byte_empty[3] & (!sigma_byte_empty[2] | sigma_byte_empty[1]);
    sigma_zeros         = {sigma_byte_zeros, sigma_bit_zeros[2'd3 - sigma_byte_zeros]};
    sigma_coarse        = sigma << {sigma_byte_zeros, 3'd0};
    sigma_normalized    = sigma_coarse << sigma_zeros[2:0];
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

  // Y1 reaches 2^16 only for X = 2^15, so the renormalized exponent is known
  // here and stage 7 needs no increment after its adder.
  logic renormalize;

  assign renormalize = stage2_x == 16'h8000;

  always_ff @(posedge clk) begin
    stage3_x        <= stage2_x;
    stage3_seed     <= seed;
    stage3_exponent <= 8'(-9'sd15 - stage2_e + 9'(renormalize));
    stage3_clamped  <= stage2_clamped;
  end

  // ==========================================================================
  // Stage 4: X * Y0 to carry-save form
  // ==========================================================================

  // T1 = P >> 15 stays within 2^16 - 128 .. 2^16 + 125 for every X, so only
  // P[22:15] and the carry into it are formed. The unit test covers every X.
  // Both trees are split per element for Verilator, which otherwise sees each
  // one as a single combinational loop.
  logic [PRODUCT_WIDTH-1:0] product_tree [PRODUCT_LEVELS+1][PRODUCT_ROWS] /* verilator split_var */;

  for (genvar row = 0; row < PRODUCT_ROWS; row++) begin : g_product_row
    assign product_tree[0][row] = stage3_x[row] ? PRODUCT_WIDTH'(stage3_seed) << row : '0;
  end

  for (genvar level = 0; level < PRODUCT_LEVELS; level++) begin : g_product_level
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

  // The tree stops at four rows and stage 5 takes the last two 3:2 levels,
  // because the wide fanout of Y0 leaves stage 4 short and stage 5 has slack.
  logic [PRODUCT_WIDTH-1:0] stage4_rows [4];
  logic [15:0]              stage4_seed;
  logic [7:0]               stage4_exponent;
  logic                     stage4_clamped;

  always_ff @(posedge clk) begin
    stage4_rows     <= product_tree[PRODUCT_LEVELS][0:3];
    stage4_seed     <= stage3_seed;
    stage4_exponent <= stage3_exponent;
    stage4_clamped  <= stage3_clamped;
  end

  // ==========================================================================
  // Stage 5: resolve T1 - 2^16
  // ==========================================================================

  logic [PRODUCT_WIDTH-1:0] partial_sum;
  logic [PRODUCT_WIDTH-1:0] partial_carry;
  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;
  logic [32:0]              product;
  logic [7:0]               t1_offset;

  assign partial_sum   = stage4_rows[0] ^ stage4_rows[1] ^ stage4_rows[2];
  assign partial_carry = ((stage4_rows[0] & stage4_rows[1]) | (stage4_rows[0] & stage4_rows[2]) | (stage4_rows[1] & stage4_rows[2])) << 1;
  assign product_sum   = partial_sum ^ partial_carry ^ stage4_rows[3];
  assign product_carry = ((partial_sum & partial_carry) | (partial_sum & stage4_rows[3]) | (partial_carry & stage4_rows[3])) << 1;
  assign product       = prefix_add(33'(product_sum), 33'(product_carry));
  assign t1_offset     = product[22:15];

  // Keep ~(T1 - 2^16) since -(T1 - 2^16) = ~(T1 - 2^16) + 1 and the +1 goes
  // into the correction tree as a Y0 row. Y0 + 1 is formed here, where there
  // is slack, so that the rounding constant needs no row of its own.
  logic [7:0]  stage5_offset_inverted;
  logic [15:0] stage5_seed;
  logic [16:0] stage5_seed_plus_one;
  logic [7:0]  stage5_exponent;
  logic        stage5_clamped;

  always_ff @(posedge clk) begin
    stage5_offset_inverted <= ~t1_offset;
    stage5_seed            <= stage4_seed;
    stage5_seed_plus_one   <= 17'(stage4_seed) + 17'd1;
    stage5_exponent        <= stage4_exponent;
    stage5_clamped         <= stage4_clamped;
  end

  // ==========================================================================
  // Stage 6: Y0 * T2 + 2^15 to carry-save form
  // ==========================================================================

  // Y0 * T2 + 2^15 = Y0 * 2^16 + Y0 * v + Y0 + 2^15, with v = ~(T1 - 2^16) as
  // an 8-bit signed value. Y0[15] is always set, so Y0 + 2^15 = Y0[14:0] + 2^16
  // and the last row is (Y0 + 1) * 2^16 + Y0[14:0]. The sign row of v is
  // negated as its inverse plus one, and that one sits in bit 0 of row 1.
  logic [CORRECTED_WIDTH-1:0] corrected_tree [CORRECTED_LEVELS+1][CORRECTED_ROWS] /* verilator split_var */;
  logic [CORRECTED_WIDTH-1:0] seed_wide;
  logic                       offset_negative;

  assign seed_wide       = CORRECTED_WIDTH'(stage5_seed);
  assign offset_negative = stage5_offset_inverted[7];

  for (genvar row = 0; row < 7; row++) begin : g_corrected_row
    if (row == 1) begin : g_sign_one
      assign corrected_tree[0][row] = (stage5_offset_inverted[row] ? seed_wide << row : '0) | CORRECTED_WIDTH'(offset_negative);
    end else begin : g_plain
      assign corrected_tree[0][row] = stage5_offset_inverted[row] ? seed_wide << row : '0;
    end
  end

  assign corrected_tree[0][7] = offset_negative ? ~(seed_wide << 7) : '0;
  assign corrected_tree[0][8] = {stage5_seed_plus_one, 1'b0, stage5_seed[14:0]};

  for (genvar level = 0; level < CORRECTED_LEVELS; level++) begin : g_corrected_level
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
    stage6_sum      <= corrected_tree[CORRECTED_LEVELS][0];
    stage6_carry    <= corrected_tree[CORRECTED_LEVELS][1];
    stage6_exponent <= stage5_exponent;
    stage6_clamped  <= stage5_clamped;
  end

  // ==========================================================================
  // Stage 7: Y1 and renormalize
  // ==========================================================================

  logic [CORRECTED_WIDTH-1:0] corrected;
  logic [16:0]                y1;

  assign corrected = prefix_add(stage6_sum, stage6_carry);
  assign y1        = corrected[32:16];

  // Y1 never exceeds 2^16, and at 2^16 its low bits are clear, so halving it
  // only moves bit 16 down to bit 15.
  always_ff @(posedge clk) begin
    clamped        <= stage6_clamped;
    recip_exponent <= stage6_exponent;
    recip_mantissa <= {1'b0, y1[16] | y1[15], y1[14:0]};
  end

endmodule
