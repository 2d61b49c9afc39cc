// ============================================================================
// minv_addtree.sv : column partial sums, product row exponent
// ============================================================================

module minv_addtree #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  scan_en,
  input  logic                  datapath_enable,
  input  logic                  product_start,
  input  logic [7:0]            reference_exponent,

  input  logic                  partial_valid,
  input  logic [7:0]            partial_tag,
  input  logic [COLUMNS*40-1:0] partial_real,
  input  logic [COLUMNS*40-1:0] partial_imag,

  output logic                  product_valid,
  output logic [3:0]            product_row,
  output logic [3:0]            product_column,
  output logic [33:0]           product_data,
  output logic [7:0]            product_exponent,
  output logic                  saturation
);

  localparam int PAIRS = (COLUMNS + 1) / 2;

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

  logic [5:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:0], partial_valid};
    end
  end

  // ==========================================================================
  // Sum over the columns, two levels
  // ==========================================================================

  logic signed [40:0] pair_real [PAIRS];
  logic signed [40:0] pair_imag [PAIRS];
  logic [7:0]         tag_1;

  always_ff @(posedge gated_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < COLUMNS) begin
        pair_real[pair] <= 41'(prefix_add(48'($signed(partial_real[80*pair +: 40])), 48'($signed(partial_real[80*pair+40 +: 40])), 1'b0));
        pair_imag[pair] <= 41'(prefix_add(48'($signed(partial_imag[80*pair +: 40])), 48'($signed(partial_imag[80*pair+40 +: 40])), 1'b0));
      end else begin
        pair_real[pair] <= 41'($signed(partial_real[80*pair +: 40]));
        pair_imag[pair] <= 41'($signed(partial_imag[80*pair +: 40]));
      end
    end
    tag_1 <= partial_tag;
  end

  logic signed [42:0] total_real;
  logic signed [42:0] total_imag;
  logic signed [42:0] sum_real;
  logic signed [42:0] sum_imag;
  logic [7:0]         tag_2;

  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      sum_real = 43'(prefix_add(48'(sum_real), 48'(pair_real[pair]), 1'b0));
      sum_imag = 43'(prefix_add(48'(sum_imag), 48'(pair_imag[pair]), 1'b0));
    end
  end

  always_ff @(posedge gated_clk) begin
    total_real <= sum_real;
    total_imag <= sum_imag;
    tag_2      <= tag_1;
  end

  // ==========================================================================
  // Diagonal: leading one and row exponent
  // ==========================================================================

  function automatic logic signed [7:0] leading_one(input logic signed [42:0] value);
    logic signed [7:0] position;
    position = -8'sd1;
    if (value > 0) begin
      for (int bit_index = 0; bit_index < 42; bit_index++) begin
        if (value[bit_index]) begin
          position = 8'(bit_index);
        end
      end
    end
    return position;
  endfunction

  logic signed [42:0] total_real_3;
  logic signed [42:0] total_imag_3;
  logic [7:0]         tag_3;
  logic signed [7:0]  lead_3;
  logic signed [7:0]  running_max;
  logic [5:0]         row_shift;
  logic signed [42:0] total_real_4;
  logic signed [42:0] total_imag_4;
  logic [7:0]         tag_4;
  logic               diagonal_3;
  logic signed [7:0]  new_max;
  logic signed [8:0]  shift_sum;
  logic signed [8:0]  shift_half;

  assign diagonal_3 = tag_3[7:4] == tag_3[3:0];
  assign new_max    = (lead_3 > running_max) ? lead_3 : running_max;
  assign shift_sum  = 9'(lead_3) + 9'(new_max) + 9'sd3;
  assign shift_half = (shift_sum >>> 1) - 9'sd15;

  always_ff @(posedge gated_clk) begin
    total_real_3 <= total_real;
    total_imag_3 <= total_imag;
    tag_3        <= tag_2;
    lead_3       <= leading_one(total_real);
    total_real_4 <= total_real_3;
    total_imag_4 <= total_imag_3;
    tag_4        <= tag_3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync || product_start) begin
      running_max <= -8'sd1;
      row_shift   <= '0;
    end else if (valid_pipe[2] && diagonal_3) begin
      running_max <= new_max;
      row_shift   <= (shift_half > 9'sd0) ? 6'(shift_half) : 6'd0;
    end
  end

  // ==========================================================================
  // Round to 17 bits at the row exponent, two stages
  // ==========================================================================

  // A right shift by n rounds as ((v >> (n - 1)) + 1) >> 1, so the shift goes
  // first and the increment is 17 bits wide. The row shift never exceeds 28.
  logic signed [42:0] shifted_real;
  logic signed [42:0] shifted_imag;
  logic               round_5;
  logic [5:0]         shift_5;
  logic [7:0]         tag_5;

  always_ff @(posedge gated_clk) begin
    if (row_shift == 6'd0) begin
      shifted_real <= total_real_4;
      shifted_imag <= total_imag_4;
    end else begin
      shifted_real <= total_real_4 >>> (row_shift - 6'd1);
      shifted_imag <= total_imag_4 >>> (row_shift - 6'd1);
    end
    round_5 <= row_shift != 6'd0;
    shift_5 <= row_shift;
    tag_5   <= tag_4;
  end

  function automatic logic [16:0] round_saturate(input logic signed [42:0] value,
                                                 input logic               rounding);
    logic signed [42:0] halved;
    logic               increment;
    halved    = rounding ? (value >>> 1) : value;
    increment = rounding && value[0];
    if (halved[42:16] != {27{halved[42]}}) begin
      return halved[42] ? 17'h10000 : 17'h0FFFF;
    end
    if (increment && halved[16:0] == 17'h0FFFF) begin
      return 17'h0FFFF;
    end
    return halved[16:0] + 17'(increment);
  endfunction

  function automatic logic round_overflow(input logic signed [42:0] value,
                                         input logic               rounding);
    logic signed [42:0] halved;
    halved = rounding ? (value >>> 1) : value;
    return halved[42:16] != {27{halved[42]}} || (rounding && value[0] && halved[16:0] == 17'h0FFFF);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      saturation <= 1'b0;
    end else begin
      saturation <= valid_pipe[4] && (round_overflow(shifted_real, round_5)
                    || (tag_5[7:4] != tag_5[3:0] && round_overflow(shifted_imag, round_5)));
    end
  end

  always_ff @(posedge gated_clk) begin
    product_row      <= tag_5[7:4];
    product_column   <= tag_5[3:0];
    product_data     <= {round_saturate(shifted_real, round_5),
                         (tag_5[7:4] == tag_5[3:0]) ? 17'd0 : round_saturate(shifted_imag, round_5)};
    product_exponent <= reference_exponent + 8'(shift_5);
  end

  assign product_valid = valid_pipe[5];

endmodule
