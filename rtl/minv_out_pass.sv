// ============================================================================
// minv_out_pass.sv : output rows, row exponent and 16-bit rounding
// ============================================================================

module minv_out_pass #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,
  input  logic                  datapath_enable,

  // Product stream from the adder tree
  input  logic                  product_start,
  input  logic                  product_valid,
  input  logic [3:0]            product_row,
  input  logic [3:0]            product_column,
  input  logic [33:0]           product_data,
  input  logic [7:0]            product_exponent,

  // Control
  input  logic                  start,
  input  logic                  error,
  output logic                  busy,

  // Reads from the B banks
  output logic [COLUMNS-1:0]    read_enable,
  output logic [COLUMNS*8-1:0]  read_address,
  input  logic [COLUMNS*34-1:0] read_data,

  // Result writer
  output logic                  result_valid,
  output logic [3:0]            result_row,
  output logic [1:0]            result_beat,
  output logic [127:0]          result_data,
  output logic [7:0]            result_exponent,
  output logic                  result_error,
  output logic                  result_last
);

  localparam int PHASES = (COLUMNS >= 4) ? 1 : 2;

  logic gated_clk;

  minv_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Row exponents from the product stream
  // ==========================================================================

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [4:0] length;
    length = '0;
    for (int position = 0; position < 17; position++) begin
      if (value[position]) begin
        length = 5'(position + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [16:0] magnitude(input logic [16:0] value);
    return value[16] ? 17'(-$signed(value)) : value;
  endfunction

  logic signed [7:0] product_scale [16];
  logic signed [7:0] row_exponent [16];
  logic              magnitude_valid;
  logic [3:0]        magnitude_row;
  logic [3:0]        magnitude_column;
  logic [7:0]        magnitude_exponent;
  logic [16:0]       real_magnitude;
  logic [16:0]       imag_magnitude;
  logic              update_valid;
  logic [3:0]        update_row;
  logic [3:0]        update_column;
  logic signed [7:0] update_exponent;
  logic [4:0]        real_length;
  logic [4:0]        imag_length;

  // The magnitudes take a stage of their own. The exponents are read only
  // by the output pass, which starts long after the last update.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      magnitude_valid <= 1'b0;
      update_valid    <= 1'b0;
    end else begin
      magnitude_valid <= product_valid;
      update_valid    <= magnitude_valid && (real_magnitude != '0 || imag_magnitude != '0);
    end
  end

  assign real_length = bit_length(real_magnitude);
  assign imag_length = bit_length(imag_magnitude);

  always_ff @(posedge gated_clk) begin
    magnitude_row      <= product_row;
    magnitude_column   <= product_column;
    magnitude_exponent <= product_exponent;
    real_magnitude     <= magnitude(product_data[33:17]);
    imag_magnitude     <= magnitude(product_data[16:0]);
    update_row         <= magnitude_row;
    update_column      <= magnitude_column;
    update_exponent    <= 8'((real_length > imag_length) ? real_length : imag_length) + magnitude_exponent;
    if (product_valid && product_row == product_column) begin
      product_scale[product_row] <= product_exponent;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < 16; row++) begin
      if (product_start) begin
        row_exponent[row] <= -8'sd128;
      end else if (update_valid && (update_row == 4'(row) || update_column == 4'(row))) begin
        if (update_exponent > row_exponent[row]) begin
          row_exponent[row] <= update_exponent;
        end
      end
    end
  end

  // ==========================================================================
  // Read sequence: rows in order, one beat a cycle
  // ==========================================================================

  logic       running;
  logic [3:0] row;
  logic [1:0] beat;
  logic       phase;
  logic       matrix_error;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      running <= 1'b0;
      row     <= '0;
      beat    <= '0;
      phase   <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      row     <= '0;
      beat    <= '0;
      phase   <= 1'b0;
    end else if (running) begin
      if (PHASES == 2 && !phase) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        beat  <= beat + 2'd1;
        if (beat == 2'd3) begin
          row <= row + 4'd1;
          if (row == 4'd15) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      matrix_error <= error;
    end
  end

  function automatic logic [7:0] element_address(input logic [3:0] i, input logic [3:0] y);
    logic [3:0] x;
    logic [3:0] other;
    logic [1:0] class_index;
    x           = (y > i) ? y : i;
    other       = (y > i) ? i : y;
    class_index = 2'(i + y);
    return {(32'(class_index) < COLUMNS) ? 1'b1 : 1'b0, x, other[3:1]};
  endfunction

  function automatic int class_column(input int class_index);
    return (class_index < COLUMNS) ? class_index : 0;
  endfunction

  function automatic logic element_active(input logic [3:0] i, input logic half, input int element);
    return PHASES == 1 || (half == 1'b0) == (2'(i + 4'(element)) != 2'd3);
  endfunction

  // Each column's enable and address are assigned under a constant index,
  // because the synthesis front end keeps only one of several non-blocking
  // writes through a computed part-select in one loop.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_enable <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        read_enable[column] <= 1'b0;
        for (int element = 0; element < 4; element++) begin
          if (running && element_active(row, phase, element) && class_column(int'(2'(row + 4'(element)))) == column) begin
            read_enable[column] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      for (int element = 0; element < 4; element++) begin
        if (running && element_active(row, phase, element) && class_column(int'(2'(row + 4'(element)))) == column) begin
          read_address[8*column +: 8] <= element_address(row, {beat, 2'(element)});
        end
      end
    end
  end

  // ==========================================================================
  // Collect the elements of a beat
  // ==========================================================================

  logic [2:0] issue_valid;
  logic [3:0] issue_row [3];
  logic [1:0] issue_beat [3];
  logic [2:0] issue_phase;
  logic [2:0] issue_complete;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_valid    <= '0;
      issue_complete <= '0;
    end else begin
      issue_valid    <= {issue_valid[1:0], running};
      issue_complete <= {issue_complete[1:0], running && (PHASES == 1 || phase)};
    end
  end

  always_ff @(posedge clk) begin
    issue_row[0]   <= row;
    issue_beat[0]  <= beat;
    issue_phase[0] <= phase;
    for (int stage = 1; stage < 3; stage++) begin
      issue_row[stage]   <= issue_row[stage-1];
      issue_beat[stage]  <= issue_beat[stage-1];
      issue_phase[stage] <= issue_phase[stage-1];
    end
  end

  logic [33:0]       element_data [4];
  logic signed [7:0] element_scale [4];
  logic signed [7:0] beat_exponent;
  logic [3:0]        beat_row;
  logic [1:0]        beat_beat;
  logic              beat_valid;

  always_ff @(posedge gated_clk) begin
    for (int element = 0; element < 4; element++) begin
      if (issue_valid[2] && element_active(issue_row[2], issue_phase[2], element)) begin
        element_data[element] <= read_data[34*class_column(int'(2'(issue_row[2] + 4'(element)))) +: 34];
      end
    end
    for (int element = 0; element < 4; element++) begin
      logic [3:0] column_index;
      column_index           = {issue_beat[2], 2'(element)};
      element_scale[element] <= product_scale[(column_index > issue_row[2]) ? column_index : issue_row[2]];
    end
    beat_exponent <= row_exponent[issue_row[2]];
    beat_row      <= issue_row[2];
    beat_beat     <= issue_beat[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue_complete[2];
    end
  end

  // ==========================================================================
  // Round each element to 16 bits at the row exponent, three stages
  // ==========================================================================

  logic signed [17:0] scaled_value [8];
  logic signed [5:0]  scaled_shift [4];
  logic [3:0]         scaled_row;
  logic [1:0]         scaled_beat;
  logic [7:0]         scaled_exponent;
  logic               scaled_valid;

  always_ff @(posedge gated_clk) begin
    for (int element = 0; element < 4; element++) begin
      logic [3:0]        column_index;
      logic signed [9:0] shift;
      column_index = {beat_beat, 2'(element)};
      shift        = 10'(beat_exponent) - 10'sd15 - 10'(element_scale[element]);
      scaled_value[2*element+1] <= 18'($signed(element_data[element][33:17]));
      if (column_index > beat_row) begin
        scaled_value[2*element] <= -18'($signed(element_data[element][16:0]));
      end else begin
        scaled_value[2*element] <= 18'($signed(element_data[element][16:0]));
      end
      if (shift > 10'sd20) begin
        scaled_shift[element] <= 6'sd20;
      end else if (shift < -10'sd20) begin
        scaled_shift[element] <= -6'sd20;
      end else begin
        scaled_shift[element] <= 6'(shift);
      end
    end
    scaled_row      <= beat_row;
    scaled_beat     <= beat_beat;
    scaled_exponent <= beat_exponent;
  end

  logic signed [37:0] shifted_value [8];
  logic               round_up [4];
  logic [3:0]         biased_row;
  logic [1:0]         biased_beat;
  logic [7:0]         biased_exponent;
  logic               biased_valid;

  // A right shift by n rounds as ((v >> (n - 1)) + 1) >> 1, which keeps the
  // increment at the width of the element.
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 8; part++) begin
      if (scaled_shift[part/2] <= 6'sd0) begin
        shifted_value[part] <= 38'(scaled_value[part]) <<< (-scaled_shift[part/2]);
      end else begin
        shifted_value[part] <= 38'(scaled_value[part] >>> (scaled_shift[part/2] - 6'sd1));
      end
    end
    for (int element = 0; element < 4; element++) begin
      round_up[element] <= scaled_shift[element] > 6'sd0;
    end
    biased_row      <= scaled_row;
    biased_beat     <= scaled_beat;
    biased_exponent <= scaled_exponent;
  end

  function automatic logic [15:0] saturate_output(input logic signed [37:0] value,
                                                  input logic               rounding);
    logic signed [37:0] moved;
    if (rounding) begin
      moved = 38'(($signed(value[18:0]) + 19'sd1) >>> 1);
    end else begin
      moved = value;
    end
    if (moved[37:15] != {23{moved[37]}}) begin
      return moved[37] ? 16'h8000 : 16'h7FFF;
    end
    return moved[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      scaled_valid <= 1'b0;
      biased_valid <= 1'b0;
      result_valid <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      scaled_valid <= beat_valid;
      biased_valid <= scaled_valid;
      result_valid <= biased_valid;
      result_last  <= biased_valid && biased_row == 4'd15 && biased_beat == 2'd3;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int element = 0; element < 4; element++) begin
      result_data[32*element+16 +: 16] <= saturate_output(shifted_value[2*element+1], round_up[element]);
      result_data[32*element +: 16]    <= saturate_output(shifted_value[2*element], round_up[element]);
    end
    result_row      <= biased_row;
    result_beat     <= biased_beat;
    result_exponent <= biased_exponent;
    result_error    <= matrix_error;
  end

  assign busy = running || (|issue_valid) || beat_valid || scaled_valid || biased_valid || result_valid;

endmodule
