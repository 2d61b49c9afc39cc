// ============================================================================
// minv_engine.sv : inversion engine, grid and working banks
// ============================================================================

module minv_engine #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,

  // Configuration and status
  input  logic                  config_enable,
  input  logic [31:0]           config_sigma,
  input  logic [1:0]            status_clear,
  output logic                  status_busy,
  output logic [15:0]           clamp_count,
  output logic                  clamp_sticky,
  output logic [31:0]           matrix_count,

  // Loader
  input  logic                  in_matrix_ready,
  output logic                  load_start,
  output logic [31:0]           load_sigma,
  input  logic [COLUMNS-1:0]    load_valid,
  input  logic [COLUMNS*4-1:0]  load_row,
  input  logic [COLUMNS*4-1:0]  load_col,
  input  logic [COLUMNS*34-1:0] load_data,
  input  logic                  load_done,

  // Result writer
  input  logic                  out_slot_free,
  output logic                  result_valid,
  output logic [3:0]            result_row,
  output logic [1:0]            result_beat,
  output logic [127:0]          result_data,
  output logic [7:0]            result_exponent,
  output logic                  result_error,
  output logic                  result_last
);

  localparam int GROUPS = (16 + COLUMNS - 1) / COLUMNS;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                  datapath_enable;
  logic                  pivot_early;
  logic                  scaled_early;
  logic                  reciprocal_valid;
  logic [7:0]            reciprocal_exponent;
  logic                  reciprocal_clamped;
  logic                  scaled_request;
  logic [3:0]            scaled_index;
  logic                  scaled_reciprocal;
  logic                  scaled_new_step;
  logic                  product_start;
  logic [7:0]            reference_exponent;
  logic                  out_busy;
  logic                  out_start;
  logic                  out_error;
  logic                  tree_saturation;
  logic [COLUMNS-1:0]    column_saturation;

  logic [COLUMNS-1:0]    cmd_valid;
  logic [COLUMNS-1:0]    cmd_term;
  logic [COLUMNS-1:0]    cmd_first;
  logic [COLUMNS-1:0]    cmd_emit;
  logic [COLUMNS*3-1:0]  cmd_x_select;
  logic [COLUMNS*3-1:0]  cmd_y_select;
  logic [COLUMNS*2-1:0]  cmd_add_select;
  logic [COLUMNS-1:0]    cmd_conjugate;
  logic [COLUMNS-1:0]    cmd_negate;
  logic [COLUMNS-1:0]    cmd_imag_zero;
  logic [COLUMNS-1:0]    cmd_pivot_shift;
  logic [COLUMNS*8-1:0]  cmd_shift;
  logic [COLUMNS*3-1:0]  cmd_row;
  logic [COLUMNS-1:0]    cmd_store_buffer;
  logic [COLUMNS-1:0]    cmd_latch_multiplier;
  logic [COLUMNS-1:0]    cmd_latch_reciprocal;
  logic [COLUMNS*3-1:0]  cmd_latch_row;
  logic [COLUMNS*2-1:0]  cmd_destination;
  logic [COLUMNS-1:0]    cmd_write_bank;
  logic [COLUMNS*8-1:0]  cmd_write_address;
  logic [COLUMNS-1:0]    cmd_diagonal;
  logic [COLUMNS*2-1:0]  cmd_capture;
  logic [7:0]            cmd_tag;
  logic [COLUMNS-1:0]    cmd_read_enable;
  logic [COLUMNS-1:0]    cmd_read_bank;
  logic [COLUMNS*8-1:0]  cmd_read_address;

  minv_seq #(
    .COLUMNS (COLUMNS)
  ) seq (
    .clk                  (clk),
    .rst_n_sync           (rst_n_sync),
    .config_enable        (config_enable),
    .config_sigma         (config_sigma),
    .in_matrix_ready      (in_matrix_ready),
    .load_start           (load_start),
    .load_sigma           (load_sigma),
    .load_done            (load_done),
    .load_valid           (load_valid),
    .load_row             (load_row),
    .load_col             (load_col),
    .load_data            (load_data),
    .pivot_early          (pivot_early),
    .scaled_early         (scaled_early),
    .reciprocal_valid     (reciprocal_valid),
    .reciprocal_exponent  (reciprocal_exponent),
    .reciprocal_clamped   (reciprocal_clamped),
    .scaled_request       (scaled_request),
    .scaled_index         (scaled_index),
    .scaled_reciprocal    (scaled_reciprocal),
    .scaled_new_step      (scaled_new_step),
    .cmd_valid            (cmd_valid),
    .cmd_term             (cmd_term),
    .cmd_first            (cmd_first),
    .cmd_emit             (cmd_emit),
    .cmd_x_select         (cmd_x_select),
    .cmd_y_select         (cmd_y_select),
    .cmd_add_select       (cmd_add_select),
    .cmd_conjugate        (cmd_conjugate),
    .cmd_negate           (cmd_negate),
    .cmd_imag_zero        (cmd_imag_zero),
    .cmd_pivot_shift      (cmd_pivot_shift),
    .cmd_shift            (cmd_shift),
    .cmd_row              (cmd_row),
    .cmd_store_buffer     (cmd_store_buffer),
    .cmd_latch_multiplier (cmd_latch_multiplier),
    .cmd_latch_reciprocal (cmd_latch_reciprocal),
    .cmd_latch_row        (cmd_latch_row),
    .cmd_destination      (cmd_destination),
    .cmd_write_bank       (cmd_write_bank),
    .cmd_write_address    (cmd_write_address),
    .cmd_diagonal         (cmd_diagonal),
    .cmd_capture          (cmd_capture),
    .cmd_tag              (cmd_tag),
    .cmd_read_enable      (cmd_read_enable),
    .cmd_read_bank        (cmd_read_bank),
    .cmd_read_address     (cmd_read_address),
    .product_start        (product_start),
    .reference_exponent   (reference_exponent),
    .out_busy             (out_busy),
    .out_slot_free        (out_slot_free),
    .out_start            (out_start),
    .out_error            (out_error),
    .result_last          (result_last),
    .saturation           (tree_saturation || column_saturation != '0),
    .status_clear         (status_clear[0]),
    .status_busy          (status_busy),
    .clamp_count          (clamp_count),
    .clamp_sticky         (clamp_sticky),
    .matrix_count         (matrix_count),
    .datapath_enable      (datapath_enable)
  );

  // ==========================================================================
  // Reciprocal row and pivot capture
  // ==========================================================================

  logic [COLUMNS-1:0]    write_valid;
  logic [COLUMNS-1:0]    write_bank;
  logic [COLUMNS*8-1:0]  write_address;
  logic [COLUMNS*34-1:0] write_data;
  logic [COLUMNS*2-1:0]  write_capture;

  logic        capture_valid;
  logic [1:0]  capture_kind;
  logic [3:0]  capture_index;
  logic [33:0] capture_data;

  // Row 0 arrives on lane 0 during the load; later pivot rows come from the
  // column that owns them, one element a cycle.
  always_comb begin
    capture_valid = 1'b0;
    capture_kind  = 2'd0;
    capture_index = '0;
    capture_data  = '0;
    if (load_valid[0] && load_row[3:0] == 4'd0) begin
      capture_valid = 1'b1;
      capture_index = load_col[3:0];
      capture_data  = load_data[33:0];
      case (load_col[3:0])
        4'd0:    capture_kind = 2'd2;
        4'd1:    capture_kind = 2'd3;
        default: capture_kind = 2'd1;
      endcase
    end
    for (int column = 0; column < COLUMNS; column++) begin
      if (write_capture[2*column +: 2] != 2'd0) begin
        capture_valid = 1'b1;
        capture_kind  = write_capture[2*column +: 2];
        capture_index = write_address[8*column +: 4];
        capture_data  = write_data[34*column +: 34];
      end
    end
  end

  logic [33:0] broadcast_pivot;
  logic [33:0] broadcast_scaled;
  logic [15:0] broadcast_reciprocal;
  logic [7:0]  broadcast_reciprocal_exponent;
  logic [15:0] broadcast_square;
  logic [7:0]  broadcast_square_exponent;

  minv_recip recip (
    .clk                           (clk),
    .rst_n_sync                    (rst_n_sync),
    .scan_en                       (scan_en),
    .datapath_enable               (datapath_enable),
    .sigma                         (load_sigma),
    .capture_valid                 (capture_valid),
    .capture_kind                  (capture_kind),
    .capture_index                 (capture_index),
    .capture_data                  (capture_data),
    .scaled_request                (scaled_request),
    .scaled_index                  (scaled_index),
    .scaled_reciprocal             (scaled_reciprocal),
    .scaled_new_step               (scaled_new_step),
    .pivot_early                   (pivot_early),
    .scaled_early                  (scaled_early),
    .reciprocal_valid              (reciprocal_valid),
    .reciprocal_exponent           (reciprocal_exponent),
    .reciprocal_clamped            (reciprocal_clamped),
    .broadcast_pivot               (broadcast_pivot),
    .broadcast_scaled              (broadcast_scaled),
    .broadcast_reciprocal          (broadcast_reciprocal),
    .broadcast_reciprocal_exponent (broadcast_reciprocal_exponent),
    .broadcast_square              (broadcast_square),
    .broadcast_square_exponent     (broadcast_square_exponent)
  );

  // ==========================================================================
  // Grid columns
  // ==========================================================================

  logic [2*COLUMNS-1:0]    bank_enable;
  logic [2*COLUMNS-1:0]    bank_write;
  logic [2*COLUMNS*8-1:0]  bank_address;
  logic [2*COLUMNS*34-1:0] bank_write_data;
  logic [2*COLUMNS*34-1:0] bank_read_data;

  logic [COLUMNS-1:0]    partial_valid;
  logic [COLUMNS*40-1:0] partial_real;
  logic [COLUMNS*40-1:0] partial_imag;
  logic [COLUMNS*8-1:0]  partial_tag;
  logic [COLUMNS*34-1:0] out_read_data;

  for (genvar column = 0; column < COLUMNS; column++) begin : grid
    logic [3:0] lane_row;
    logic [3:0] lane_col;

    assign lane_row = load_row[4*column +: 4];
    assign lane_col = load_col[4*column +: 4];

    minv_mac_col #(
      .ROWS (GROUPS)
    ) mac_col (
      .clk                           (clk),
      .rst_n_sync                    (rst_n_sync),
      .scan_en                       (scan_en),
      .datapath_enable               (datapath_enable),
      .cmd_valid                     (cmd_valid[column]),
      .cmd_term                      (cmd_term[column]),
      .cmd_first                     (cmd_first[column]),
      .cmd_emit                      (cmd_emit[column]),
      .cmd_x_select                  (cmd_x_select[3*column +: 3]),
      .cmd_y_select                  (cmd_y_select[3*column +: 3]),
      .cmd_add_select                (cmd_add_select[2*column +: 2]),
      .cmd_conjugate                 (cmd_conjugate[column]),
      .cmd_negate                    (cmd_negate[column]),
      .cmd_imag_zero                 (cmd_imag_zero[column]),
      .cmd_pivot_shift               (cmd_pivot_shift[column]),
      .cmd_shift                     (cmd_shift[8*column +: 8]),
      .cmd_row                       (cmd_row[3*column +: 3]),
      .cmd_store_buffer              (cmd_store_buffer[column]),
      .cmd_latch_multiplier          (cmd_latch_multiplier[column]),
      .cmd_latch_reciprocal          (cmd_latch_reciprocal[column]),
      .cmd_latch_row                 (cmd_latch_row[3*column +: 3]),
      .cmd_destination               (cmd_destination[2*column +: 2]),
      .cmd_write_bank                (cmd_write_bank[column]),
      .cmd_write_address             (cmd_write_address[8*column +: 8]),
      .cmd_diagonal                  (cmd_diagonal[column]),
      .cmd_tag                       (cmd_tag),
      .cmd_read_bank                 (cmd_read_bank[column]),
      .cmd_capture                   (cmd_capture[2*column +: 2]),
      .bank_a_data                   (bank_read_data[34*(2*column) +: 34]),
      .bank_b_data                   (bank_read_data[34*(2*column+1) +: 34]),
      .broadcast_pivot               (broadcast_pivot),
      .broadcast_scaled              (broadcast_scaled),
      .broadcast_reciprocal          (broadcast_reciprocal),
      .broadcast_reciprocal_exponent (broadcast_reciprocal_exponent),
      .broadcast_square              (broadcast_square),
      .broadcast_square_exponent     (broadcast_square_exponent),
      .load_valid                    (load_valid[column]),
      .load_row                      (3'(lane_row / 4'(COLUMNS))),
      .load_diagonal                 (lane_row == lane_col),
      .load_real                     (load_data[34*column+17 +: 17]),
      .write_valid                   (write_valid[column]),
      .write_bank                    (write_bank[column]),
      .write_address                 (write_address[8*column +: 8]),
      .write_data                    (write_data[34*column +: 34]),
      .write_capture                 (write_capture[2*column +: 2]),
      .partial_valid                 (partial_valid[column]),
      .partial_real                  (partial_real[40*column +: 40]),
      .partial_imag                  (partial_imag[40*column +: 40]),
      .partial_tag                   (partial_tag[8*column +: 8]),
      .saturation                    (column_saturation[column])
    );

    assign out_read_data[34*column +: 34] = bank_read_data[34*(2*column+1) +: 34];
  end

  // ==========================================================================
  // Adder tree and output pass
  // ==========================================================================

  logic        product_valid;
  logic [3:0]  product_row;
  logic [3:0]  product_column;
  logic [33:0] product_data;
  logic [7:0]  product_exponent;

  minv_addtree #(
    .COLUMNS (COLUMNS)
  ) addtree (
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .scan_en            (scan_en),
    .datapath_enable    (datapath_enable),
    .product_start      (product_start),
    .reference_exponent (reference_exponent),
    .partial_valid      (partial_valid[0]),
    .partial_tag        (partial_tag[7:0]),
    .partial_real       (partial_real),
    .partial_imag       (partial_imag),
    .product_valid      (product_valid),
    .product_row        (product_row),
    .product_column     (product_column),
    .product_data       (product_data),
    .product_exponent   (product_exponent),
    .saturation         (tree_saturation)
  );

  logic [COLUMNS-1:0]   out_read_enable;
  logic [COLUMNS*8-1:0] out_read_address;

  minv_out_pass #(
    .COLUMNS (COLUMNS)
  ) out_pass (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .datapath_enable  (datapath_enable),
    .product_start    (product_start),
    .product_valid    (product_valid),
    .product_row      (product_row),
    .product_column   (product_column),
    .product_data     (product_data),
    .product_exponent (product_exponent),
    .start            (out_start),
    .error            (out_error),
    .busy             (out_busy),
    .read_enable      (out_read_enable),
    .read_address     (out_read_address),
    .read_data        (out_read_data),
    .result_valid     (result_valid),
    .result_row       (result_row),
    .result_beat      (result_beat),
    .result_data      (result_data),
    .result_exponent  (result_exponent),
    .result_error     (result_error),
    .result_last      (result_last)
  );

  // ==========================================================================
  // Crossbar and working banks
  // ==========================================================================

  minv_xbar #(
    .COLUMNS (COLUMNS)
  ) xbar (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_col         (load_col),
    .load_data        (load_data),
    .read_enable      (cmd_read_enable),
    .read_bank        (cmd_read_bank),
    .read_address     (cmd_read_address),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_data       (write_data),
    .product_valid    (product_valid),
    .product_row      (product_row),
    .product_column   (product_column),
    .product_data     (product_data),
    .out_read_enable  (out_read_enable),
    .out_read_address (out_read_address),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data)
  );

  for (genvar bank = 0; bank < 2 * COLUMNS; bank++) begin : banks
    minv_sram_sp_256x34 sram (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[8*bank +: 8]),
      .write_data   (bank_write_data[34*bank +: 34]),
      .read_data    (bank_read_data[34*bank +: 34])
    );
  end

  // ==========================================================================
  // Pivot loop
  // ==========================================================================

  // The loop is measured from a pivot leaving the grid to the next pivot
  // leaving it, as (release - leave) + SEQUENCER_LATENCY + (leave - command).
  // The release is the reciprocal row's pivot_early, the earliest cycle in
  // which the sequencer may issue the next update, and the command is that
  // update at the column command register, four cycles after an issue. A
  // step held by its own entries or the output pass issues after the
  // release, and that wait is not counted. When the update issues at the
  // release, the sum must equal the direct interval.
  localparam int PIVOT_LOOP_LIMIT  = 16;
  localparam int SEQUENCER_LATENCY = 4;

  logic       pivot_leaves;
  logic       update_command;
  logic [5:0] since_leave;
  logic [5:0] since_release;
  logic [5:0] release_time;
  logic [5:0] since_command;
  logic       leave_seen;
  logic       release_seen;
  logic       command_seen;
  logic [6:0] loop_cycles;

  assign pivot_leaves   = capture_valid && capture_kind == 2'd2;
  assign update_command = (cmd_valid & cmd_pivot_shift) != '0;
  assign loop_cycles    = 7'(release_time) + 7'(SEQUENCER_LATENCY) + 7'(since_command);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      leave_seen    <= 1'b0;
      release_seen  <= 1'b0;
      command_seen  <= 1'b0;
      since_leave   <= '0;
      since_release <= '0;
      release_time  <= '0;
      since_command <= '0;
    end else begin
      if (since_leave != 6'h3F) begin
        since_leave <= since_leave + 6'd1;
      end
      if (since_release != 6'h3F) begin
        since_release <= since_release + 6'd1;
      end
      if (since_command != 6'h3F) begin
        since_command <= since_command + 6'd1;
      end
      if (pivot_leaves) begin
        leave_seen   <= 1'b1;
        release_seen <= 1'b0;
        command_seen <= 1'b0;
        since_leave  <= 6'd1;
      end else begin
        if (leave_seen && !release_seen && pivot_early) begin
          release_seen  <= 1'b1;
          release_time  <= since_leave;
          since_release <= 6'd1;
        end
        if (release_seen && update_command) begin
          command_seen  <= 1'b1;
          since_command <= 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_sync && pivot_leaves && command_seen) begin
      assert (32'(loop_cycles) <= PIVOT_LOOP_LIMIT)
        else $error("pivot loop: %0d cycles from one pivot leaving the grid to the next", loop_cycles);
      if (since_release == 6'(SEQUENCER_LATENCY) + since_command) begin
        assert (7'(since_leave) == loop_cycles)
          else $error("pivot loop: measured %0d cycles directly against %0d in parts", since_leave, loop_cycles);
      end
    end
  end

endmodule
