// ============================================================================
// minv_mac_col.sv : grid column, complex multiply-accumulate
// ============================================================================

module minv_mac_col #(
  parameter int ROWS = 6
) (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        datapath_enable,

  // Command from the sequencer, two cycles ahead of the bank data
  input  logic        cmd_valid,
  input  logic        cmd_term,
  input  logic        cmd_first,
  input  logic        cmd_emit,
  input  logic [2:0]  cmd_x_select,
  input  logic [2:0]  cmd_y_select,
  input  logic [1:0]  cmd_add_select,
  input  logic        cmd_conjugate,
  input  logic        cmd_negate,
  input  logic        cmd_imag_zero,
  input  logic        cmd_pivot_shift,
  input  logic [7:0]  cmd_shift,
  input  logic [2:0]  cmd_row,
  input  logic        cmd_store_buffer,
  input  logic        cmd_latch_multiplier,
  input  logic        cmd_latch_reciprocal,
  input  logic [2:0]  cmd_latch_row,
  input  logic [1:0]  cmd_destination,
  input  logic        cmd_write_bank,
  input  logic [7:0]  cmd_write_address,
  input  logic        cmd_diagonal,
  input  logic [7:0]  cmd_tag,
  input  logic        cmd_read_bank,
  input  logic [1:0]  cmd_capture,

  // Bank read data, both banks of the pair
  input  logic [33:0] bank_a_data,
  input  logic [33:0] bank_b_data,

  // Broadcast from the reciprocal row
  input  logic [33:0] broadcast_pivot,
  input  logic [33:0] broadcast_scaled,
  input  logic [15:0] broadcast_reciprocal,
  input  logic [7:0]  broadcast_reciprocal_exponent,
  input  logic [15:0] broadcast_square,
  input  logic [7:0]  broadcast_square_exponent,

  // Diagonal captured at load
  input  logic        load_valid,
  input  logic [2:0]  load_row,
  input  logic        load_diagonal,
  input  logic [16:0] load_real,

  // Write to the owner bank
  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [33:0] write_data,
  output logic [1:0]  write_capture,

  // Partial sum to the adder tree
  output logic        partial_valid,
  output logic [39:0] partial_real,
  output logic [39:0] partial_imag,
  output logic [7:0]  partial_tag,

  // An aligned term or a written result saturated
  output logic        saturation
);

  localparam int ROW_BITS     = $clog2(ROWS);

  localparam int X_BANK       = 0;
  localparam int X_PIVOT      = 1;
  localparam int X_STORE      = 2;
  localparam int X_SQUARE     = 3;
  localparam int X_RECIPROCAL = 4;

  localparam int Y_BANK       = 0;
  localparam int Y_SCALED     = 1;
  localparam int Y_RECIPROCAL = 2;
  localparam int Y_ONE        = 3;
  localparam int Y_LOCAL      = 4;

  localparam int ADD_ZERO     = 0;
  localparam int ADD_BANK     = 1;
  localparam int ADD_DIAGONAL = 2;

  localparam int DEST_NONE    = 0;
  localparam int DEST_BANK    = 1;
  localparam int DEST_STORE   = 2;

  logic gated_clk;

  minv_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Sklansky prefix adder, so that synthesis does not map a ripple carry
  function automatic logic [47:0] prefix_add(input logic [47:0] a,
                                             input logic [47:0] b,
                                             input logic        carry_in);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits     = a & b;
    propagate_bits    = a ^ b;
    generate_bits[0]  = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 6; level++) begin
      for (int position = 47; position >= 0; position--) begin
        if (position[level]) begin
          generate_bits[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[((position >> level) << level) - 1]);
          propagate_bits[position] = propagate_bits[position] & propagate_bits[((position >> level) << level) - 1];
        end
      end
    end
    return a ^ b ^ {generate_bits[46:0], carry_in};
  endfunction

  // ==========================================================================
  // Command delay to the operand stage
  // ==========================================================================

  typedef struct packed {
    logic       term;
    logic       first;
    logic       emit;
    logic [2:0] x_select;
    logic [2:0] y_select;
    logic [1:0] add_select;
    logic       conjugate;
    logic       negate;
    logic       imag_zero;
    logic       pivot_shift;
    logic [7:0] shift;
    logic [2:0] row;
    logic       store_buffer;
    logic       latch_multiplier;
    logic       latch_reciprocal;
    logic [2:0] latch_row;
    logic [1:0] destination;
    logic       write_bank;
    logic [7:0] write_address;
    logic       diagonal;
    logic [7:0] tag;
    logic       read_bank;
    logic [1:0] capture;
  } command_t;

  command_t command_in;
  command_t command_1;
  command_t command_2;
  command_t command_a;
  logic     valid_1;
  logic     valid_2;
  logic     valid_a;

  assign command_in = '{
    term:             cmd_term,
    first:            cmd_first,
    emit:             cmd_emit,
    x_select:         cmd_x_select,
    y_select:         cmd_y_select,
    add_select:       cmd_add_select,
    conjugate:        cmd_conjugate,
    negate:           cmd_negate,
    imag_zero:        cmd_imag_zero,
    pivot_shift:      cmd_pivot_shift,
    shift:            cmd_shift,
    row:              cmd_row,
    store_buffer:     cmd_store_buffer,
    latch_multiplier: cmd_latch_multiplier,
    latch_reciprocal: cmd_latch_reciprocal,
    latch_row:        cmd_latch_row,
    destination:      cmd_destination,
    write_bank:       cmd_write_bank,
    write_address:    cmd_write_address,
    diagonal:         cmd_diagonal,
    tag:              cmd_tag,
    read_bank:        cmd_read_bank,
    capture:          cmd_capture
  };

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_a <= 1'b0;
    end else begin
      valid_1 <= cmd_valid;
      valid_2 <= valid_1;
      valid_a <= valid_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    command_1 <= command_in;
    command_2 <= command_1;
    command_a <= command_2;
  end

  // ==========================================================================
  // Row registers: multipliers, cache, reciprocals, diagonals
  // ==========================================================================

  logic [33:0] store [2][ROWS];
  logic [15:0] local_reciprocal [ROWS];
  logic [16:0] diagonal [ROWS];

  logic        result_valid;
  command_t    command_r;
  logic [33:0] result;

  always_ff @(posedge gated_clk) begin
    if (valid_2 && command_2.latch_multiplier) begin
      store[0][ROW_BITS'(command_2.row)] <= broadcast_pivot;
    end
    if (result_valid && command_r.destination == DEST_STORE[1:0]) begin
      store[command_r.store_buffer][ROW_BITS'(command_r.row)] <= result;
    end
    if (valid_2 && command_2.latch_reciprocal) begin
      local_reciprocal[ROW_BITS'(command_2.latch_row)] <= broadcast_reciprocal;
    end
    if (load_valid && load_diagonal) begin
      diagonal[ROW_BITS'(load_row)] <= load_real;
    end else if (result_valid && command_r.diagonal) begin
      diagonal[ROW_BITS'(command_r.row)] <= result[33:17];
    end
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  logic [33:0] bank_data;
  logic [33:0] x_next;
  logic [33:0] y_next;
  logic [33:0] add_next;
  logic [7:0]  shift_next;

  assign bank_data = command_2.read_bank ? bank_b_data : bank_a_data;

  always_comb begin
    case (command_2.x_select)
      X_PIVOT[2:0]:      x_next = broadcast_pivot;
      X_STORE[2:0]:      x_next = store[command_2.store_buffer][ROW_BITS'(command_2.row)];
      X_SQUARE[2:0]:     x_next = {1'b0, broadcast_square, 17'd0};
      X_RECIPROCAL[2:0]: x_next = {1'b0, local_reciprocal[ROW_BITS'(command_2.row)], 17'd0};
      default:           x_next = bank_data;
    endcase

    case (command_2.y_select)
      Y_SCALED[2:0]:     y_next = broadcast_scaled;
      Y_RECIPROCAL[2:0]: y_next = {1'b0, broadcast_reciprocal, 17'd0};
      Y_ONE[2:0]:        y_next = {17'h08000, 17'd0};
      Y_LOCAL[2:0]:      y_next = {1'b0, local_reciprocal[ROW_BITS'(command_2.row)], 17'd0};
      default:           y_next = bank_data;
    endcase

    case (command_2.add_select)
      ADD_BANK[1:0]:     add_next = bank_data;
      ADD_DIAGONAL[1:0]: add_next = {diagonal[ROW_BITS'(command_2.row)], 17'd0};
      default:           add_next = '0;
    endcase

    // The pivot update takes its shift from the broadcast exponents, which
    // the sequencer does not know when it issues the command.
    if (command_2.pivot_shift) begin
      shift_next = broadcast_square_exponent + broadcast_reciprocal_exponent + 8'sd8;
    end else begin
      shift_next = command_2.shift;
    end
  end

  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [16:0] y_real;
  logic signed [16:0] y_imag;
  logic [33:0]        addend;
  logic [7:0]         shift_a;

  always_ff @(posedge gated_clk) begin
    x_real  <= x_next[33:17];
    x_imag  <= x_next[16:0];
    y_real  <= y_next[33:17];
    y_imag  <= y_next[16:0];
    addend  <= add_next;
    shift_a <= shift_next;
  end

  // ==========================================================================
  // Products, two stages
  // ==========================================================================

  logic               valid_m1;
  logic               valid_m2;
  logic               valid_s1;
  logic               valid_c;
  logic               valid_s;
  command_t           command_m1;
  command_t           command_m2;
  command_t           command_c;
  command_t           command_s;
  logic [33:0]        addend_m1;
  logic [33:0]        addend_m2;
  logic [33:0]        addend_c;
  logic [7:0]         shift_m1;
  logic [5:0]         right_m2;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_m1     <= 1'b0;
      valid_m2     <= 1'b0;
      valid_c      <= 1'b0;
      valid_s      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_m1     <= valid_a;
      valid_m2     <= valid_m1;
      valid_c      <= valid_s1;
      valid_s      <= valid_c;
      result_valid <= valid_s;
    end
  end

  always_ff @(posedge gated_clk) begin
    command_m1 <= command_a;
    addend_m1  <= addend;
    shift_m1   <= shift_a;
  end

  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  minv_multiplier multiply_rr (
    .clk          (gated_clk),
    .multiplicand (x_real),
    .multiplier   (y_real),
    .product      (product_rr)
  );

  minv_multiplier multiply_ii (
    .clk          (gated_clk),
    .multiplicand (x_imag),
    .multiplier   (y_imag),
    .product      (product_ii)
  );

  minv_multiplier multiply_ri (
    .clk          (gated_clk),
    .multiplicand (x_real),
    .multiplier   (y_imag),
    .product      (product_ri)
  );

  minv_multiplier multiply_ir (
    .clk          (gated_clk),
    .multiplicand (x_imag),
    .multiplier   (y_real),
    .product      (product_ir)
  );

  always_ff @(posedge gated_clk) begin
    command_m2 <= command_m1;
    addend_m2  <= addend_m1;
    right_m2   <= right_shift(shift_m1);
  end

  // ==========================================================================
  // Combine and align to the reference exponent
  // ==========================================================================

  // Left shifts reach 19 in the product and 16 in the elimination. Right
  // shifts past 40 leave only the sign of the 35-bit sum.
  function automatic logic [5:0] right_shift(input logic signed [7:0] shift);
    logic signed [7:0] clamped;
    if (shift > 8'sd19) begin
      clamped = 8'sd19;
    end else if (shift < -8'sd40) begin
      clamped = -8'sd40;
    end else begin
      clamped = shift;
    end
    return 6'(8'sd19 - clamped);
  endfunction

  function automatic logic signed [53:0] align_move(input logic signed [34:0] value,
                                                     input logic [5:0]         right);
    logic signed [53:0] wide;
    wide = 54'(value) <<< 19;
    return wide >>> right;
  endfunction

  function automatic logic align_overflow(input logic signed [53:0] moved);
    return moved[53:35] != {19{moved[53]}};
  endfunction

  function automatic logic signed [35:0] align_saturate(input logic signed [53:0] moved);
    if (align_overflow(moved)) begin
      return moved[53] ? -36'sh8_0000_0000 : 36'sh7_FFFF_FFFF;
    end
    return moved[35:0];
  endfunction

  logic signed [34:0] combined_real;
  logic signed [34:0] combined_imag;
  logic signed [34:0] sum_real;
  logic signed [34:0] sum_imag;
  logic [5:0]         right_c;
  logic [33:0]        addend_s1;
  command_t           command_s1;
  logic signed [35:0] term_real;
  logic signed [35:0] term_imag;

  always_comb begin
    combined_real = 35'(prefix_add(48'(product_rr), command_m2.conjugate ? 48'(product_ii) : ~48'(product_ii), !command_m2.conjugate));
    combined_imag = 35'(prefix_add(48'(product_ri), command_m2.conjugate ? ~48'(product_ir) : 48'(product_ir), command_m2.conjugate));
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid_m2;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_real   <= combined_real;
    sum_imag   <= combined_imag;
    right_c    <= right_m2;
    command_s1 <= command_m2;
    addend_s1  <= addend_m2;
  end

  logic signed [53:0] moved_real;
  logic signed [53:0] moved_imag;
  logic               term_saturated;

  assign moved_real = align_move(sum_real, right_c);
  assign moved_imag = align_move(sum_imag, right_c);

  always_ff @(posedge gated_clk) begin
    term_real <= align_saturate(moved_real);
    term_imag <= align_saturate(moved_imag);
    command_c <= command_s1;
    addend_c  <= addend_s1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      term_saturated <= 1'b0;
    end else begin
      term_saturated <= valid_s1 && command_s1.term && (align_overflow(moved_real) || align_overflow(moved_imag));
    end
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  logic signed [39:0] accumulator_real;
  logic signed [39:0] accumulator_imag;
  logic signed [39:0] base_real;
  logic signed [39:0] base_imag;
  logic signed [39:0] step_real;
  logic signed [39:0] step_imag;

  always_comb begin
    if (command_c.first) begin
      base_real = 40'($signed(addend_c[33:17])) <<< 8;
      base_imag = 40'($signed(addend_c[16:0])) <<< 8;
    end else begin
      base_real = accumulator_real;
      base_imag = accumulator_imag;
    end

    step_real = command_c.term ? 40'(term_real) : 40'sd0;
    step_imag = command_c.term ? 40'(term_imag) : 40'sd0;
  end

  always_ff @(posedge gated_clk) begin
    if (valid_c) begin
      accumulator_real <= 40'(prefix_add(48'(base_real), command_c.negate ? ~48'(step_real) : 48'(step_real), command_c.negate));
      accumulator_imag <= 40'(prefix_add(48'(base_imag), command_c.negate ? ~48'(step_imag) : 48'(step_imag), command_c.negate));
    end
    command_s <= command_c;
  end

  // ==========================================================================
  // Round to 17 bits
  // ==========================================================================

  function automatic logic [16:0] round_saturate(input logic signed [39:0] value);
    logic signed [32:0] rounded;
    rounded = 33'($signed(prefix_add(48'(value), 48'sd128, 1'b0)) >>> 8);
    if (rounded > 33'sd65535) begin
      return 17'h0FFFF;
    end
    if (rounded < -33'sd65536) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  // Same range test as the rounding, taken on the accumulator before the add
  function automatic logic round_overflow(input logic signed [39:0] value);
    return value >= 40'sd16777088 || value < -40'sd16777344;
  endfunction

  logic result_saturated;

  always_ff @(posedge gated_clk) begin
    result[33:17] <= round_saturate(accumulator_real);
    result[16:0]  <= command_s.imag_zero ? 17'd0 : round_saturate(accumulator_imag);
    partial_real  <= accumulator_real;
    partial_imag  <= accumulator_imag;
    command_r     <= command_s;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      result_saturated <= 1'b0;
    end else begin
      result_saturated <= valid_s && command_s.destination != DEST_NONE[1:0]
                          && (round_overflow(accumulator_real) || (!command_s.imag_zero && round_overflow(accumulator_imag)));
    end
  end

  assign write_valid   = result_valid && command_r.destination == DEST_BANK[1:0];
  assign write_bank    = command_r.write_bank;
  assign write_address = command_r.write_address;
  assign write_data    = result;
  assign write_capture = write_valid ? command_r.capture : 2'd0;
  assign partial_valid = result_valid && command_r.emit;
  assign partial_tag   = command_r.tag;
  assign saturation    = term_saturated || result_saturated;

endmodule
