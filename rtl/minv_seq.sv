// ============================================================================
// minv_seq.sv : phase sequencer and column commands
// ============================================================================

module minv_seq #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,

  // Configuration, sampled at a matrix start
  input  logic                  config_enable,
  input  logic [31:0]           config_sigma,

  // Loader
  input  logic                  in_matrix_ready,
  output logic                  load_start,
  output logic [31:0]           load_sigma,
  input  logic                  load_done,
  input  logic [COLUMNS-1:0]    load_valid,
  input  logic [COLUMNS*4-1:0]  load_row,
  input  logic [COLUMNS*4-1:0]  load_col,
  input  logic [COLUMNS*34-1:0] load_data,

  // Reciprocal row
  input  logic                  pivot_early,
  input  logic                  scaled_early,
  input  logic                  reciprocal_valid,
  input  logic [7:0]            reciprocal_exponent,
  input  logic                  reciprocal_clamped,
  output logic                  scaled_request,
  output logic [3:0]            scaled_index,
  output logic                  scaled_reciprocal,
  output logic                  scaled_new_step,

  // Column commands
  output logic [COLUMNS-1:0]    cmd_valid,
  output logic [COLUMNS-1:0]    cmd_term,
  output logic [COLUMNS-1:0]    cmd_first,
  output logic [COLUMNS-1:0]    cmd_emit,
  output logic [COLUMNS*3-1:0]  cmd_x_select,
  output logic [COLUMNS*3-1:0]  cmd_y_select,
  output logic [COLUMNS*2-1:0]  cmd_add_select,
  output logic [COLUMNS-1:0]    cmd_conjugate,
  output logic [COLUMNS-1:0]    cmd_negate,
  output logic [COLUMNS-1:0]    cmd_imag_zero,
  output logic [COLUMNS-1:0]    cmd_pivot_shift,
  output logic [COLUMNS*8-1:0]  cmd_shift,
  output logic [COLUMNS*3-1:0]  cmd_row,
  output logic [COLUMNS-1:0]    cmd_store_buffer,
  output logic [COLUMNS-1:0]    cmd_latch_multiplier,
  output logic [COLUMNS-1:0]    cmd_latch_reciprocal,
  output logic [COLUMNS*3-1:0]  cmd_latch_row,
  output logic [COLUMNS*2-1:0]  cmd_destination,
  output logic [COLUMNS-1:0]    cmd_write_bank,
  output logic [COLUMNS*8-1:0]  cmd_write_address,
  output logic [COLUMNS-1:0]    cmd_diagonal,
  output logic [COLUMNS*2-1:0]  cmd_capture,
  output logic [7:0]            cmd_tag,
  output logic [COLUMNS-1:0]    cmd_read_enable,
  output logic [COLUMNS-1:0]    cmd_read_bank,
  output logic [COLUMNS*8-1:0]  cmd_read_address,

  // Adder tree and output pass
  output logic                  product_start,
  output logic [7:0]            reference_exponent,
  input  logic                  out_busy,
  input  logic                  out_slot_free,
  output logic                  out_start,
  output logic                  out_error,
  input  logic                  result_last,

  // Saturation in the columns or the adder tree
  input  logic                  saturation,

  // Status
  input  logic                  status_clear,
  output logic                  status_busy,
  output logic [15:0]           clamp_count,
  output logic                  clamp_sticky,
  output logic [31:0]           matrix_count,
  output logic                  datapath_enable
);

  // ==========================================================================
  // Folded row order
  // ==========================================================================

  localparam int GROUPS = (16 + COLUMNS - 1) / COLUMNS;

  function automatic int row_of(input int column, input int group);
    return (group % 2 == 0) ? group * COLUMNS + column : group * COLUMNS + COLUMNS - 1 - column;
  endfunction

  function automatic int column_of(input int row);
    int group;
    int position;
    group    = row / COLUMNS;
    position = row % COLUMNS;
    return (group % 2 == 0) ? position : COLUMNS - 1 - position;
  endfunction

  function automatic int groups_of(input int column);
    int count;
    count = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (row_of(column, group) < 16) begin
        count++;
      end
    end
    return count;
  endfunction

  // Rows of a column below a bound
  function automatic logic [2:0] rows_below(input int column, input logic [4:0] bound);
    logic [2:0] count;
    count = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (row_of(column, group) < 16 && 5'(row_of(column, group)) < bound) begin
        count = count + 3'd1;
      end
    end
    return count;
  endfunction

  function automatic logic [3:0] row_lookup(input int column, input logic [2:0] group);
    logic [3:0] row;
    row = '0;
    for (int index = 0; index < GROUPS; index++) begin
      if (3'(index) == group && row_of(column, index) < 16) begin
        row = 4'(row_of(column, index));
      end
    end
    return row;
  endfunction

  // Slots for an entry: the most rows in [low, high) that one column owns
  function automatic logic [2:0] slots_for(input logic [4:0] low, input logic [4:0] high);
    logic [2:0] most;
    logic [2:0] count;
    most = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      count = rows_below(column, high) - rows_below(column, low);
      if (count > most) begin
        most = count;
      end
    end
    return most;
  endfunction

  localparam logic [2:0] X_BANK       = 3'd0;
  localparam logic [2:0] X_PIVOT      = 3'd1;
  localparam logic [2:0] X_STORE      = 3'd2;
  localparam logic [2:0] X_SQUARE     = 3'd3;
  localparam logic [2:0] X_RECIPROCAL = 3'd4;
  localparam logic [2:0] Y_BANK       = 3'd0;
  localparam logic [2:0] Y_SCALED     = 3'd1;
  localparam logic [2:0] Y_RECIPROCAL = 3'd2;
  localparam logic [2:0] Y_ONE        = 3'd3;
  localparam logic [2:0] Y_LOCAL      = 3'd4;
  localparam logic [1:0] ADD_ZERO     = 2'd0;
  localparam logic [1:0] ADD_BANK     = 2'd1;
  localparam logic [1:0] ADD_DIAGONAL = 2'd2;
  localparam logic [1:0] DEST_NONE    = 2'd0;
  localparam logic [1:0] DEST_BANK    = 2'd1;
  localparam logic [1:0] DEST_STORE   = 2'd2;
  localparam logic [1:0] CAPTURE_NONE   = 2'd0;
  localparam logic [1:0] CAPTURE_PLAIN  = 2'd1;
  localparam logic [1:0] CAPTURE_PIVOT  = 2'd2;
  localparam logic [1:0] CAPTURE_SQUARE = 2'd3;

  // Cycles from a slot to the earliest slot that may read what it wrote
  localparam int DRAIN       = 9;
  localparam int FILL_WAIT   = 7;
  localparam int TREE_DRAIN  = 24;

  // ==========================================================================
  // Matrix start and status
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    PIVOT,
    ENTRIES,
    COPY,
    PRODUCT,
    FINISH
  } state_t;

  state_t            state;
  logic signed [7:0] sigma_floor;
  logic signed [7:0] sigma_offset;
  logic              sigma_large;
  logic [3:0]        pivot_count;
  logic              matrix_error;
  logic              matrix_saturated;

  function automatic logic signed [7:0] floor_log2(input logic [16:0] value);
    logic signed [7:0] position;
    position = 8'sd0;
    for (int bit_index = 0; bit_index < 17; bit_index++) begin
      if (value[bit_index]) begin
        position = 8'(bit_index);
      end
    end
    return position;
  endfunction

  assign load_start = rst_n_sync && state == IDLE && config_enable && in_matrix_ready;

  logic [31:0] sigma_latched;
  logic [32:0] sigma_rounded;

  always_ff @(posedge clk) begin
    if (load_start) begin
      sigma_latched <= config_sigma;
    end
  end

  // The exponents follow the integer that the loader adds, so t is taken a
  // cycle after the start, ahead of the first diagonal the loader can send.
  assign sigma_rounded = {1'b0, sigma_latched} + 33'h0_0000_8000;

  always_ff @(posedge clk) begin
    sigma_floor  <= floor_log2(sigma_rounded[32:16]);
    sigma_large  <= sigma_rounded[32:16] > 17'd32768;
  end

  always_ff @(posedge clk) begin
    sigma_offset <= sigma_floor + 8'sd32;
  end

  // The loader may sample SIGMA in the start cycle itself.
  assign load_sigma = (state == IDLE) ? config_sigma : sigma_latched;

  assign reference_exponent = -sigma_floor - 8'sd32;

  // Saturated diagonals, one flag a lane
  logic [COLUMNS-1:0] diagonal_full;
  logic [2:0]         diagonal_clamps;
  logic               saturation_seen;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      diagonal_full[lane] <= load_valid[lane] && load_row[4*lane +: 4] == load_col[4*lane +: 4]
                             && load_data[34*lane+17 +: 17] == 17'h0FFFF && sigma_large;
    end
  end

  always_comb begin
    diagonal_clamps = '0;
    for (int lane = 0; lane < COLUMNS; lane++) begin
      diagonal_clamps = diagonal_clamps + 3'(diagonal_full[lane]);
    end
  end

  // Matrix count
  // The count follows result_last a cycle later, so that the wire from the
  // output pass and the 32-bit increment take a cycle each.
  logic        count_matrix;
  logic [31:0] matrix_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_matrix <= 1'b0;
    end else begin
      count_matrix <= result_last;
    end
  end

  minv_prefix_adder #(
    .WIDTH (32)
  ) matrix_counter (
    .a        (matrix_count),
    .b        (32'd0),
    .carry_in (1'b1),
    .sum      (matrix_count_next)
  );

  // Clamp events: pivots, saturated diagonals, and one for a saturated matrix
  logic [2:0] clamp_increment;
  logic       saturation_count;

  assign saturation_count = out_start && matrix_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      clamp_count      <= '0;
      clamp_sticky     <= 1'b0;
      clamp_increment  <= '0;
      saturation_seen  <= 1'b0;
      matrix_count     <= '0;
      matrix_error     <= 1'b0;
      matrix_saturated <= 1'b0;
      pivot_count      <= '0;
    end else begin
      clamp_increment <= diagonal_clamps + 3'(reciprocal_valid && reciprocal_clamped) + 3'(saturation_count);
      saturation_seen <= saturation;
      clamp_count     <= clamp_count + 16'(clamp_increment);
      if (clamp_increment != '0) begin
        clamp_sticky <= 1'b1;
      end else if (status_clear) begin
        clamp_sticky <= 1'b0;
      end
      if (count_matrix) begin
        matrix_count <= matrix_count_next;
      end
      if (load_start) begin
        matrix_error     <= 1'b0;
        matrix_saturated <= 1'b0;
        pivot_count      <= '0;
      end else begin
        if (reciprocal_valid) begin
          pivot_count <= pivot_count + 4'd1;
        end
        if ((reciprocal_valid && reciprocal_clamped) || diagonal_full != '0) begin
          matrix_error <= 1'b1;
        end
        if (saturation_seen) begin
          matrix_saturated <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Row exponent tables
  // ==========================================================================

  logic signed [7:0] exponent_r [16];
  logic signed [7:0] exponent_d [16];

  function automatic logic signed [7:0] r_exponent(input logic [16:0] diagonal,
                                                   input logic signed [7:0] floor_sigma);
    logic signed [7:0] position;
    logic signed [7:0] beta;
    position = -8'sd1;
    if (!diagonal[16]) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (diagonal[bit_index]) begin
          position = 8'(bit_index);
        end
      end
    end
    beta = (position + 8'sd2 - floor_sigma) >>> 1;
    if (beta < 8'sd1) begin
      beta = 8'sd1;
    end
    return beta - 8'sd15;
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      if (load_valid[lane] && load_row[4*lane +: 4] == load_col[4*lane +: 4]) begin
        exponent_r[load_row[4*lane +: 4]] <= r_exponent(load_data[34*lane+17 +: 17], sigma_floor);
      end
    end
    if (reciprocal_valid) begin
      exponent_d[pivot_count] <= reciprocal_exponent;
    end
  end

  // ==========================================================================
  // Slot generator
  // ==========================================================================

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_PIVOT,
    SLOT_ELIMINATE,
    SLOT_COPY,
    SLOT_FILL,
    SLOT_ELEMENT
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t kind;
    logic [3:0] step;
    logic [3:0] index;
    logic [3:0] target;
    logic [2:0] slot;
    logic       last;
  } slot_t;

  typedef enum logic [1:0] {
    FILL_FIRST,
    FILL_NEXT,
    ELEMENTS
  } product_phase_t;

  logic [3:0]     step;
  logic [3:0]     entry;
  logic [2:0]     slot;
  logic [3:0]     target;
  logic [3:0]     element;
  product_phase_t product_phase;
  logic [3:0]     drain;
  logic [2:0]     fill_wait [2];
  logic [4:0]     tree_wait;
  logic           pivot_pending;
  logic           scaled_pending;
  logic [3:0]     copy_group;
  logic [3:0]     copy_word;
  slot_t          issue;

  logic [3:0] entry_index;
  logic [2:0] entry_slots;
  logic [3:0] fill_target;
  logic [2:0] product_slots;
  logic [3:0] element_index;
  logic [3:0] copy_length;

  function automatic logic [3:0] index_of(input logic [3:0] at_step, input logic [3:0] at_entry);
    if (at_entry <= 4'd14 - at_step) begin
      return at_step + 4'd1 + at_entry;
    end
    return at_entry + at_step - 4'd15;
  endfunction

  function automatic logic [2:0] slots_of(input logic [3:0] at_step, input logic [3:0] index);
    if (index <= at_step) begin
      return slots_for(5'(at_step) + 5'd1, 5'd16);
    end
    return slots_for(5'(at_step) + 5'd1, 5'(index) + 5'd1);
  endfunction

  // Index and slot count of every (step, entry) pair, as constant tables
  // so that the next entry is one table read.
  function automatic logic [1023:0] index_table();
    logic [1023:0] table_bits;
    for (int at_step = 0; at_step < 16; at_step++) begin
      for (int at_entry = 0; at_entry < 16; at_entry++) begin
        table_bits[4*(16*at_step+at_entry) +: 4] = index_of(4'(at_step), 4'(at_entry));
      end
    end
    return table_bits;
  endfunction

  function automatic logic [767:0] slot_table();
    logic [767:0] table_bits;
    for (int at_step = 0; at_step < 16; at_step++) begin
      for (int at_entry = 0; at_entry < 16; at_entry++) begin
        table_bits[3*(16*at_step+at_entry) +: 3] = slots_of(4'(at_step), index_of(4'(at_step), 4'(at_entry)));
      end
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] INDEX_TABLE = index_table();
  localparam logic [767:0]  SLOT_TABLE  = slot_table();

  logic [3:0] upcoming_entry;
  logic [3:0] upcoming_index;
  logic [2:0] upcoming_slots;

  always_comb begin
    upcoming_entry = (state == PIVOT) ? 4'd1 : entry + 4'd1;
    upcoming_index = INDEX_TABLE[4*{step, upcoming_entry} +: 4];
    upcoming_slots = SLOT_TABLE[3*{step, upcoming_entry} +: 3];
    fill_target   = (product_phase == FILL_FIRST) ? 4'd0 : target + 4'd1;
    product_slots = slots_for((product_phase == ELEMENTS) ? 5'(target) : 5'(fill_target), 5'd16);
    element_index = (element == 4'd0) ? target : element - 4'd1;

    copy_length = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (copy_group < 4'(groups_of(column)) && row_lookup(column, 3'(copy_group)) > copy_length
          && row_lookup(column, 3'(copy_group))[0]) begin
        copy_length = row_lookup(column, 3'(copy_group));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state          <= IDLE;
      step           <= '0;
      entry          <= '0;
      slot           <= '0;
      target         <= '0;
      element        <= '0;
      product_phase  <= FILL_FIRST;
      drain          <= '0;
      fill_wait[0]   <= '0;
      fill_wait[1]   <= '0;
      tree_wait      <= '0;
      pivot_pending  <= 1'b0;
      scaled_pending <= 1'b0;
      copy_group     <= '0;
      copy_word      <= '0;
      issue          <= '0;
      scaled_request <= 1'b0;
      product_start  <= 1'b0;
      out_start      <= 1'b0;
    end else begin
      issue          <= '0;
      scaled_request <= 1'b0;
      product_start  <= 1'b0;
      out_start      <= 1'b0;

      if (drain != '0) begin
        drain <= drain - 4'd1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (fill_wait[buffer] != '0) begin
          fill_wait[buffer] <= fill_wait[buffer] - 3'd1;
        end
      end
      if (tree_wait != '0) begin
        tree_wait <= tree_wait - 5'd1;
      end
      if (pivot_early) begin
        pivot_pending <= 1'b1;
      end
      if (scaled_early) begin
        scaled_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (load_start) begin
            state          <= LOAD;
            step           <= '0;
            pivot_pending  <= 1'b0;
            scaled_pending <= 1'b0;
          end
        end

        LOAD: begin
          if (load_done) begin
            state <= PIVOT;
          end
        end

        // Update of the next pivot, and the reciprocal latch of this one
        PIVOT: begin
          if ((pivot_pending || pivot_early) && !(step == 4'd0 && out_busy)) begin
            pivot_pending <= 1'b0;
            issue.kind    <= SLOT_PIVOT;
            issue.step    <= step;
            issue.index   <= step + 4'd1;
            if (step != 4'd15) begin
              scaled_request    <= 1'b1;
              scaled_index      <= step + 4'd1;
              scaled_reciprocal <= 1'b0;
              scaled_new_step   <= 1'b0;
              state             <= ENTRIES;
              entry             <= 4'd1;
              entry_index       <= upcoming_index;
              entry_slots       <= upcoming_slots;
              slot              <= '0;
            end else begin
              state      <= COPY;
              drain      <= 4'(DRAIN);
              copy_group <= '0;
              copy_word  <= '0;
            end
          end
        end

        // Other columns of the step, each held for its slots
        ENTRIES: begin
          if (entry != 4'd1 || slot != '0 || (drain == '0 && (scaled_pending || scaled_early))) begin
            issue.kind  <= SLOT_ELIMINATE;
            issue.step  <= step;
            issue.index <= entry_index;
            issue.slot  <= slot;
            if (slot == '0) begin
              scaled_request    <= 1'b1;
              scaled_index      <= entry_index;
              scaled_reciprocal <= entry_index == step;
              scaled_new_step   <= entry == 4'd1;
              if (entry == 4'd1) begin
                scaled_pending <= 1'b0;
              end
            end
            if (slot == entry_slots - 3'd1) begin
              slot <= '0;
              if (entry == 4'd15) begin
                state <= PIVOT;
                step  <= step + 4'd1;
                drain <= 4'(DRAIN);
              end else begin
                entry       <= entry + 4'd1;
                entry_index <= upcoming_index;
                entry_slots <= upcoming_slots;
              end
            end else begin
              slot <= slot + 3'd1;
            end
          end
        end

        // Lower parts held in bank B moved to bank A
        COPY: begin
          if (drain == '0) begin
            if (copy_group == 4'(GROUPS)) begin
              state         <= PRODUCT;
              product_phase <= FILL_FIRST;
              drain         <= 4'(DRAIN);
              target        <= '0;
              element       <= '0;
              slot          <= '0;
              product_start <= 1'b1;
            end else if (copy_word >= copy_length) begin
              copy_group <= copy_group + 4'd1;
              copy_word  <= '0;
            end else begin
              issue.kind   <= SLOT_COPY;
              issue.index  <= copy_word;
              issue.target <= copy_group;
              copy_word    <= copy_word + 4'd1;
            end
          end
        end

        // Cache fill for the next target row, then this row's elements
        PRODUCT: begin
          if (product_phase != ELEMENTS) begin
            if (product_phase == FILL_NEXT && target == 4'd15) begin
              product_phase <= ELEMENTS;
            end else if (drain == '0) begin
              issue.kind                   <= SLOT_FILL;
              issue.target                 <= fill_target;
              issue.slot                   <= slot;
              fill_wait[fill_target[0]]    <= 3'(FILL_WAIT);
              if (slot == product_slots - 3'd1) begin
                slot          <= '0;
                product_phase <= (product_phase == FILL_FIRST) ? FILL_NEXT : ELEMENTS;
              end else begin
                slot <= slot + 3'd1;
              end
            end
          end else if (element != 4'd0 || slot != '0 || fill_wait[target[0]] == '0) begin
            issue.kind   <= SLOT_ELEMENT;
            issue.target <= target;
            issue.index  <= element_index;
            issue.slot   <= slot;
            issue.last   <= slot == product_slots - 3'd1;
            if (slot == product_slots - 3'd1) begin
              slot <= '0;
              if (element == target) begin
                element <= '0;
                if (target == 4'd15) begin
                  state     <= FINISH;
                  tree_wait <= 5'(TREE_DRAIN);
                end else begin
                  target        <= target + 4'd1;
                  product_phase <= FILL_NEXT;
                end
              end else begin
                element <= element + 4'd1;
              end
            end else begin
              slot <= slot + 3'd1;
            end
          end
        end

        FINISH: begin
          if (tree_wait == '0 && out_slot_free && !out_busy) begin
            out_start <= 1'b1;
            state     <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign out_error = matrix_error || matrix_saturated;

  // ==========================================================================
  // Slot delay to match the reciprocal row's scaled element
  // ==========================================================================

  slot_t delayed [2];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      delayed[0] <= '0;
      delayed[1] <= '0;
    end else begin
      delayed[0] <= issue;
      delayed[1] <= delayed[0];
    end
  end

  // ==========================================================================
  // Column command decode
  // ==========================================================================

  slot_t current;

  assign current = delayed[1];

  // Exponents for the decode are read one stage early. A reciprocal exponent
  // written in that cycle is forwarded, so the decode sees the table as it
  // stands one cycle later.
  function automatic logic signed [7:0] exponent_d_next(input logic [3:0] index);
    if (reciprocal_valid && pivot_count == index) begin
      return reciprocal_exponent;
    end
    return exponent_d[index];
  endfunction

  logic signed [7:0] pivot_exponent_d;
  logic signed [7:0] pivot_exponent_sum;
  logic signed [7:0] target_exponent_d;
  logic              index_after_step;
  logic              index_at_step;

  always_ff @(posedge clk) begin
    pivot_exponent_d   <= exponent_d_next(delayed[0].step);
    pivot_exponent_sum <= exponent_r[delayed[0].step] + exponent_d_next(delayed[0].step);
    target_exponent_d  <= exponent_d_next(delayed[0].target);
    index_after_step   <= delayed[0].index > delayed[0].step;
    index_at_step      <= delayed[0].index == delayed[0].step;
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : decode
    localparam int COLUMN_GROUPS = groups_of(column);

    logic        valid;
    logic        term;
    logic        first;
    logic        emit;
    logic [2:0]  x_select;
    logic [2:0]  y_select;
    logic [1:0]  add_select;
    logic        conjugate;
    logic        negate;
    logic        imag_zero;
    logic        pivot_shift;
    logic [7:0]  shift;
    logic [2:0]  row;
    logic        store_buffer;
    logic        latch_multiplier;
    logic        latch_reciprocal;
    logic [2:0]  latch_row;
    logic [1:0]  destination;
    logic        write_bank;
    logic [7:0]  write_address;
    logic        diagonal;
    logic [1:0]  capture;
    logic        read_enable;
    logic        read_bank;
    logic [7:0]  read_address;

    logic [2:0]  base;
    logic [2:0]  group_next;
    logic [2:0]  group;
    logic [3:0]  row_index;
    logic [3:0]  pivot_row;
    logic [3:0]  next_row;

    // Row of this column in the slot, one stage ahead of the decode
    always_comb begin
      if (delayed[0].kind == SLOT_ELIMINATE) begin
        base = rows_below(column, 5'(delayed[0].step) + 5'd1);
      end else begin
        base = rows_below(column, 5'(delayed[0].target));
      end
      if (delayed[0].kind == SLOT_PIVOT) begin
        group_next = 3'((delayed[0].step + 4'd1) / 4'(COLUMNS));
      end else if (delayed[0].kind == SLOT_COPY) begin
        group_next = 3'(delayed[0].target);
      end else begin
        group_next = base + delayed[0].slot;
      end
    end

    logic [3:0]        row_next;
    logic signed [7:0] row_exponent_r;
    logic signed [7:0] row_exponent_sum;
    logic              row_at_index;
    logic              row_at_target;

    assign row_next = row_lookup(column, group_next);

    always_ff @(posedge clk) begin
      group            <= group_next;
      row_index        <= row_next;
      row_exponent_r   <= exponent_r[row_next];
      row_exponent_sum <= exponent_r[row_next] + exponent_d_next(row_next);
      row_at_index     <= row_next == delayed[0].index;
      row_at_target    <= row_next == delayed[0].target;
    end

    always_comb begin
      valid            = 1'b0;
      term             = 1'b0;
      first            = 1'b1;
      emit             = 1'b0;
      x_select         = X_BANK;
      y_select         = Y_BANK;
      add_select       = ADD_ZERO;
      conjugate        = 1'b0;
      negate           = 1'b0;
      imag_zero        = 1'b0;
      pivot_shift      = 1'b0;
      shift            = '0;
      store_buffer     = 1'b0;
      latch_multiplier = 1'b0;
      latch_reciprocal = 1'b0;
      latch_row        = '0;
      destination      = DEST_NONE;
      write_bank       = 1'b0;
      write_address    = '0;
      diagonal         = 1'b0;
      capture          = CAPTURE_NONE;
      read_enable      = 1'b0;
      read_bank        = 1'b0;
      read_address     = '0;

      pivot_row = current.step;
      next_row  = current.step + 4'd1;

      row       = group;

      case (current.kind)
        SLOT_PIVOT: begin
          if (current.step != 4'd15 && column_matches(column, next_row)) begin
            valid            = 1'b1;
            term             = 1'b1;
            x_select         = X_SQUARE;
            y_select         = Y_RECIPROCAL;
            add_select       = ADD_DIAGONAL;
            negate           = 1'b1;
            imag_zero        = 1'b1;
            pivot_shift      = 1'b1;
            latch_multiplier = 1'b1;
            destination      = DEST_BANK;
            write_bank       = ~current.step[0];
            write_address    = {1'b0, group, next_row};
            diagonal         = 1'b1;
            capture          = CAPTURE_PIVOT;
          end
          if (column_matches(column, pivot_row)) begin
            valid            = 1'b1;
            latch_reciprocal = 1'b1;
            latch_row        = 3'(pivot_row / 4'(COLUMNS));
          end
        end

        SLOT_ELIMINATE: begin
          if (group < 3'(COLUMN_GROUPS) && (current.index <= current.step || row_index <= current.index)) begin
            valid            = 1'b1;
            term             = 1'b1;
            x_select         = (row_index == current.index) ? X_PIVOT : X_STORE;
            latch_multiplier = row_index == current.index;
            y_select         = Y_SCALED;
            add_select       = (current.index == current.step) ? ADD_ZERO : ADD_BANK;
            conjugate        = 1'b1;
            negate           = 1'b1;
            imag_zero        = row_index == current.index;
            if (index_after_step) begin
              shift = pivot_exponent_d + 8'sd24;
            end else if (index_at_step) begin
              shift = pivot_exponent_d + 8'sd8 - row_exponent_r;
            end else begin
              shift = pivot_exponent_sum + 8'sd24 - row_exponent_r;
            end
            destination   = DEST_BANK;
            write_bank    = ~current.step[0];
            write_address = {1'b0, group, current.index};
            diagonal      = row_index == current.index;
            read_enable   = current.index != current.step;
            read_bank     = current.step[0];
            read_address  = {1'b0, group, current.index};
            if (row_index == next_row) begin
              capture = (5'(current.index) == 5'(next_row) + 5'd1) ? CAPTURE_SQUARE : CAPTURE_PLAIN;
            end
          end
        end

        SLOT_COPY: begin
          if (group < 3'(COLUMN_GROUPS) && row_index[0] && current.index < row_index) begin
            valid         = 1'b1;
            term          = 1'b1;
            y_select      = Y_ONE;
            shift         = -8'sd7;
            destination   = DEST_BANK;
            write_bank    = 1'b0;
            write_address = {1'b0, group, current.index};
            read_enable   = 1'b1;
            read_bank     = 1'b1;
            read_address  = {1'b0, group, current.index};
          end
        end

        SLOT_FILL: begin
          if (group < 3'(COLUMN_GROUPS)) begin
            valid        = 1'b1;
            term         = 1'b1;
            store_buffer = current.target[0];
            destination  = DEST_STORE;
            if (row_index == current.target) begin
              x_select = X_RECIPROCAL;
              y_select = Y_ONE;
              shift    = -8'sd7;
            end else begin
              x_select     = X_BANK;
              y_select     = Y_LOCAL;
              shift        = -8'sd8;
              read_enable  = 1'b1;
              read_address = {1'b0, group, current.target};
            end
          end
        end

        SLOT_ELEMENT: begin
          valid        = 1'b1;
          first        = current.slot == '0;
          emit         = current.last;
          x_select     = X_STORE;
          store_buffer = current.target[0];
          conjugate    = 1'b1;
          if (group < 3'(COLUMN_GROUPS)) begin
            term = 1'b1;
            if (row_index == current.index) begin
              y_select = Y_ONE;
            end else begin
              y_select     = Y_BANK;
              read_enable  = 1'b1;
              read_address = {1'b0, group, current.index};
            end
            shift = element_shift(row_at_target, row_at_index, row_exponent_r, row_exponent_sum, target_exponent_d);
          end
        end

        default: begin
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        cmd_valid[column]       <= 1'b0;
        cmd_read_enable[column] <= 1'b0;
      end else begin
        cmd_valid[column]       <= valid;
        cmd_read_enable[column] <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      cmd_term[column]                 <= term;
      cmd_first[column]                <= first;
      cmd_emit[column]                 <= emit;
      cmd_x_select[3*column +: 3]      <= x_select;
      cmd_y_select[3*column +: 3]      <= y_select;
      cmd_add_select[2*column +: 2]    <= add_select;
      cmd_conjugate[column]            <= conjugate;
      cmd_negate[column]               <= negate;
      cmd_imag_zero[column]            <= imag_zero;
      cmd_pivot_shift[column]          <= pivot_shift;
      cmd_shift[8*column +: 8]         <= shift;
      cmd_row[3*column +: 3]           <= row;
      cmd_store_buffer[column]         <= store_buffer;
      cmd_latch_multiplier[column]     <= latch_multiplier;
      cmd_latch_reciprocal[column]     <= latch_reciprocal;
      cmd_latch_row[3*column +: 3]     <= latch_row;
      cmd_destination[2*column +: 2]   <= destination;
      cmd_write_bank[column]           <= write_bank;
      cmd_write_address[8*column +: 8] <= write_address;
      cmd_diagonal[column]             <= diagonal;
      cmd_capture[2*column +: 2]       <= capture;
      cmd_read_bank[column]            <= read_bank;
      cmd_read_address[8*column +: 8]  <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    cmd_tag <= {current.target, current.index};
  end

  // ==========================================================================
  // Helpers on the folded order and the product exponents
  // ==========================================================================

  function automatic logic column_matches(input int column, input logic [3:0] row);
    logic match;
    match = 1'b0;
    for (int index = 0; index < 16; index++) begin
      if (4'(index) == row && column_of(index) == column) begin
        match = 1'b1;
      end
    end
    return match;
  endfunction

  // Shift of conj(T_mx) R_my onto the product reference exponent
  function automatic logic [7:0] element_shift(input logic              m_is_x,
                                               input logic              m_is_y,
                                               input logic signed [7:0] exponent_r_m,
                                               input logic signed [7:0] exponent_sum_m,
                                               input logic signed [7:0] exponent_d_x);
    logic signed [7:0] cache_exponent;
    logic signed [7:0] operand_exponent;
    if (m_is_x) begin
      cache_exponent = exponent_d_x;
    end else begin
      cache_exponent = exponent_sum_m + 8'sd16;
    end
    if (m_is_y) begin
      operand_exponent = -8'sd15;
    end else begin
      operand_exponent = exponent_r_m;
    end
    return cache_exponent + operand_exponent + sigma_offset;
  endfunction

  // ==========================================================================
  // Busy and clock enable
  // ==========================================================================

  logic [5:0] busy_tail;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      busy_tail <= '0;
    end else if (state != IDLE || out_busy || load_start) begin
      busy_tail <= 6'd40;
    end else if (busy_tail != '0) begin
      busy_tail <= busy_tail - 6'd1;
    end
  end

  assign datapath_enable = busy_tail != '0 || load_start;
  // The hand-over cycle to the output pass counts as busy
  assign status_busy     = state != IDLE || out_busy || out_start;

  // ==========================================================================
  // Pivot loop: a waiting update issues with the early reciprocal signal
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n_sync && state == PIVOT && pivot_early && !(step == 4'd0 && out_busy)) begin
      assert (!pivot_pending || step == 4'd0)
        else $error("pivot update of step %0d waited past its reciprocal", step);
    end
  end

endmodule
