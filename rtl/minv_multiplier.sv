// ============================================================================
// minv_multiplier.sv : two-stage signed Booth multiplier
// ============================================================================

module minv_multiplier #(
  parameter int WIDTH        = 17,
  parameter int FIRST_LEVELS = 3
) (
  input  logic                        clk,
  input  logic signed [WIDTH-1:0]     multiplicand,
  input  logic signed [WIDTH-1:0]     multiplier,
  output logic signed [2*WIDTH-1:0]   product
);

  localparam int DIGITS       = (WIDTH + 1) / 2;
  localparam int ROWS         = DIGITS + 1;
  localparam int PRODUCT_BITS = 2 * WIDTH;
  localparam int LEVELS       = tree_levels(ROWS);
  localparam int STORED_ROWS  = tree_rows(ROWS, FIRST_LEVELS);

  // Rows left after a number of 3:2 levels
  function automatic int tree_rows(input int rows, input int level);
    int count;
    count = rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(input int rows);
    int level;
    level = 0;
    while (tree_rows(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Each partial product row carries an inverted sign bit, and this constant
  // takes back the 2^WIDTH that the inversion adds to every row.
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (PRODUCT_BITS'(1) << (WIDTH + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] prefix_add(input logic [PRODUCT_BITS-1:0] a,
                                                         input logic [PRODUCT_BITS-1:0] b);
    logic [PRODUCT_BITS-1:0] generate_bits;
    logic [PRODUCT_BITS-1:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < PRODUCT_BITS; distance = distance * 2) begin
      for (int position = PRODUCT_BITS - 1; position >= distance; position--) begin
        generate_bits[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[position-distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position-distance];
      end
    end
    return a ^ b ^ {generate_bits[PRODUCT_BITS-2:0], 1'b0};
  endfunction

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  logic [WIDTH+1:0] extended;

  assign extended = {multiplier[WIDTH-1], multiplier, 1'b0};

  logic [PRODUCT_BITS-1:0] tree [LEVELS+1][ROWS] /* verilator split_var */;
  logic [PRODUCT_BITS-1:0] stored [STORED_ROWS];
  logic [PRODUCT_BITS-1:0] negate_row;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]     window;
    logic           one;
    logic           two;
    logic           negate;
    logic [WIDTH:0] magnitude;
    logic [WIDTH:0] selected;

    assign window    = extended[2*digit +: 3];
    assign one       = window[1] ^ window[0];
    assign two       = (window == 3'b100) || (window == 3'b011);
    assign negate    = window[2];
    assign magnitude = one ? {multiplicand[WIDTH-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign selected  = magnitude ^ {(WIDTH+1){negate}};

    assign tree[0][digit]       = PRODUCT_BITS'({~selected[WIDTH], selected[WIDTH-1:0]}) << (2 * digit);
    assign negate_row[2*digit]  = negate;
    if (digit < DIGITS - 1) begin : g_gap
      assign negate_row[2*digit+1] = 1'b0;
    end
  end

  assign negate_row[PRODUCT_BITS-1:2*DIGITS-1] = sign_constant() >> (2 * DIGITS - 1);
  assign tree[0][DIGITS] = negate_row;

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS_IN  = tree_rows(ROWS, level);
    localparam int ROWS_OUT = tree_rows(ROWS, level + 1);
    localparam int GROUPS   = ROWS_IN / 3;

    logic [PRODUCT_BITS-1:0] level_in [ROWS_IN];

    // The first stage's rows come from the register at the split.
    for (genvar row = 0; row < ROWS_IN; row++) begin : g_in
      if (level == FIRST_LEVELS) begin : g_stored
        assign level_in[row] = stored[row];
      end else begin : g_direct
        assign level_in[row] = tree[level][row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [PRODUCT_BITS-1:0] a;
      logic [PRODUCT_BITS-1:0] b;
      logic [PRODUCT_BITS-1:0] c;
      assign a = level_in[3*group];
      assign b = level_in[3*group+1];
      assign c = level_in[3*group+2];
      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS_IN; row++) begin : g_pass
      assign tree[level+1][row-GROUPS] = level_in[row];
    end

    for (genvar row = ROWS_OUT; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  logic [PRODUCT_BITS-1:0] final_sum;
  logic [PRODUCT_BITS-1:0] final_carry;

  always_ff @(posedge clk) begin
    for (int row = 0; row < STORED_ROWS; row++) begin
      stored[row] <= tree[FIRST_LEVELS][row];
    end
  end

  if (FIRST_LEVELS == LEVELS) begin : g_final_stored
    assign final_sum   = stored[0];
    assign final_carry = stored[1];
  end else begin : g_final_tree
    assign final_sum   = tree[LEVELS][0];
    assign final_carry = tree[LEVELS][1];
  end

  always_ff @(posedge clk) begin
    product <= prefix_add(final_sum, final_carry);
  end

endmodule
