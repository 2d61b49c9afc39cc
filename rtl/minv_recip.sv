// ============================================================================
// minv_recip.sv : pivot row buffer, reciprocal and broadcast
// ============================================================================

module minv_recip (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        datapath_enable,
  input  logic [31:0] sigma,

  // Pivot row capture, one element a cycle
  input  logic        capture_valid,
  input  logic [1:0]  capture_kind,
  input  logic [3:0]  capture_index,
  input  logic [33:0] capture_data,

  // Scaled row requests from the sequencer
  input  logic        scaled_request,
  input  logic [3:0]  scaled_index,
  input  logic        scaled_reciprocal,
  input  logic        scaled_new_step,

  // Timing to the sequencer
  output logic        pivot_early,
  output logic        scaled_early,
  output logic        reciprocal_valid,
  output logic [7:0]  reciprocal_exponent,
  output logic        reciprocal_clamped,

  // Broadcast to the columns
  output logic [33:0] broadcast_pivot,
  output logic [33:0] broadcast_scaled,
  output logic [15:0] broadcast_reciprocal,
  output logic [7:0]  broadcast_reciprocal_exponent,
  output logic [15:0] broadcast_square,
  output logic [7:0]  broadcast_square_exponent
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

  localparam int CAPTURE_PLAIN  = 1;
  localparam int CAPTURE_PIVOT  = 2;
  localparam int CAPTURE_SQUARE = 3;

  logic gated_clk;

  minv_clock_gate datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Capture register and row buffer
  // ==========================================================================

  logic        captured_valid;
  logic [1:0]  captured_kind;
  logic [3:0]  captured_index;
  logic [33:0] captured_data;
  logic [33:0] row_buffer [16];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= capture_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    captured_kind  <= capture_kind;
    captured_index <= capture_index;
    captured_data  <= capture_data;
    if (captured_valid) begin
      row_buffer[captured_index] <= captured_data;
    end
  end

  // ==========================================================================
  // Reciprocal core
  // ==========================================================================

  logic        core_valid_in;
  logic        core_valid_out;
  logic [16:0] core_mantissa;
  logic [7:0]  core_exponent;
  logic        core_clamped;
  logic [6:0]  issue_pipe;

  assign core_valid_in = captured_valid && captured_kind == CAPTURE_PIVOT[1:0];

  minv_recip_core core (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .valid_in       (core_valid_in),
    .pivot_mantissa (captured_data[33:17]),
    .pivot_exponent (8'd0),
    .sigma          (sigma),
    .valid_out      (core_valid_out),
    .recip_mantissa (core_mantissa),
    .recip_exponent (core_exponent),
    .clamped        (core_clamped)
  );

  // The sequencer issues the pivot update early, so that the broadcast
  // reciprocal meets the command in the column's operand stage.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      issue_pipe <= '0;
    end else begin
      issue_pipe <= {issue_pipe[5:0], core_valid_in};
    end
  end

  assign pivot_early         = issue_pipe[1];
  assign scaled_early        = issue_pipe[5];
  assign reciprocal_valid    = core_valid_out;
  assign reciprocal_exponent = core_exponent;
  assign reciprocal_clamped  = core_clamped;

  // ==========================================================================
  // Step registers: reciprocal and squared magnitude
  // ==========================================================================

  logic [15:0] next_reciprocal;
  logic [15:0] current_reciprocal;

  always_ff @(posedge gated_clk) begin
    if (core_valid_out) begin
      next_reciprocal               <= core_mantissa[15:0];
      broadcast_reciprocal          <= core_mantissa[15:0];
      broadcast_reciprocal_exponent <= core_exponent;
    end
    if (scaled_request && scaled_new_step) begin
      current_reciprocal <= core_valid_out ? core_mantissa[15:0] : next_reciprocal;
    end
  end

  logic [5:0]         square_valid;
  logic signed [16:0] square_real;
  logic signed [16:0] square_imag;
  logic signed [33:0] square_rr;
  logic signed [33:0] square_ii;
  logic [34:0]        square_sum;
  logic [34:0]        square_held;
  logic [5:0]         square_length;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[4:0], captured_valid && captured_kind == CAPTURE_SQUARE[1:0]};
    end
  end

  function automatic logic [5:0] bit_length(input logic [34:0] value);
    logic [5:0] length;
    length = '0;
    for (int position = 0; position < 35; position++) begin
      if (value[position]) begin
        length = 6'(position + 1);
      end
    end
    return length;
  endfunction

  minv_multiplier square_real_unit (
    .clk          (gated_clk),
    .multiplicand (square_real),
    .multiplier   (square_real),
    .product      (square_rr)
  );

  minv_multiplier square_imag_unit (
    .clk          (gated_clk),
    .multiplicand (square_imag),
    .multiplier   (square_imag),
    .product      (square_ii)
  );

  always_ff @(posedge gated_clk) begin
    square_real    <= captured_data[33:17];
    square_imag    <= captured_data[16:0];
    square_sum     <= 35'(unsigned'(square_rr)) + 35'(unsigned'(square_ii));
    square_held    <= square_sum;
    square_length  <= bit_length(square_sum);
    if (square_valid[4]) begin
      if (square_length >= 6'd16) begin
        broadcast_square <= 16'(square_held >> (square_length - 6'd16));
      end else begin
        broadcast_square <= 16'(square_held << (6'd16 - square_length));
      end
      broadcast_square_exponent <= 8'(square_length) - 8'd16;
    end
  end

  // ==========================================================================
  // Scaled pivot row: element times reciprocal, rounded
  // ==========================================================================

  function automatic logic [16:0] round_scaled(input logic signed [33:0] value);
    logic signed [18:0] rounded;
    rounded = 19'($signed(prefix_add(48'(value), 48'd32768, 1'b0)) >>> 16);
    if (rounded > 19'sd65535) begin
      return 17'h0FFFF;
    end
    if (rounded < -19'sd65536) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  logic [33:0]        scaled_pivot_1;
  logic               scaled_select_1;
  logic [33:0]        scaled_pivot_2;
  logic               scaled_select_2;
  logic [33:0]        scaled_pivot_3;
  logic               scaled_select_3;
  logic [15:0]        scaled_factor_2;
  logic [15:0]        scaled_factor_3;
  logic signed [33:0] real_product;
  logic signed [33:0] imag_product;
  logic [33:0]        scaled_value;
  logic [33:0]        scaled_pivot_4;

  minv_multiplier scaled_real_unit (
    .clk          (gated_clk),
    .multiplicand (scaled_pivot_1[33:17]),
    .multiplier   ({1'b0, current_reciprocal}),
    .product      (real_product)
  );

  minv_multiplier scaled_imag_unit (
    .clk          (gated_clk),
    .multiplicand (scaled_pivot_1[16:0]),
    .multiplier   ({1'b0, current_reciprocal}),
    .product      (imag_product)
  );

  always_ff @(posedge gated_clk) begin
    if (scaled_request) begin
      scaled_pivot_1  <= row_buffer[scaled_index];
      scaled_select_1 <= scaled_reciprocal;
    end
    scaled_pivot_2  <= scaled_pivot_1;
    scaled_select_2 <= scaled_select_1;
    scaled_factor_2 <= current_reciprocal;
    scaled_pivot_3  <= scaled_pivot_2;
    scaled_select_3 <= scaled_select_2;
    scaled_factor_3 <= scaled_factor_2;
    if (scaled_select_3) begin
      scaled_value <= {1'b0, scaled_factor_3, 17'd0};
    end else begin
      scaled_value <= {round_scaled(real_product), round_scaled(imag_product)};
    end
    scaled_pivot_4   <= scaled_pivot_3;
    broadcast_scaled <= scaled_value;
    broadcast_pivot  <= scaled_pivot_4;
  end

endmodule
