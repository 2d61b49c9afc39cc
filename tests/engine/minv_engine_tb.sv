// ============================================================================
// minv_engine_tb.sv : engine unit bench against the model's vectors
// ============================================================================

`timescale 1ns/1ps

module minv_engine_tb;

  parameter int COLUMNS = 4;

  localparam int GROUPS = (16 + COLUMNS - 1) / COLUMNS;

  logic clk = 1'b0;
  logic rst_n_sync = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0]  info [3];
  logic [127:0] gram [1024];
  logic [139:0] expected [1024];
  int           matrices;
  logic [31:0]  sigma;
  string        set_name;

  initial begin
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "workload";
    end
    info[2] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", set_name, ".info.hex"}, info);
    $readmemh({"tests/cases/", set_name, ".gram.hex"}, gram);
    $readmemh({"tests/cases/", set_name, ".inv.hex"}, expected);
    matrices = int'(info[0]);
    sigma    = info[1];
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                  in_matrix_ready;
  logic                  load_start;
  logic [31:0]           load_sigma;
  logic [COLUMNS-1:0]    load_valid;
  logic [COLUMNS*4-1:0]  load_row;
  logic [COLUMNS*4-1:0]  load_col;
  logic [COLUMNS*34-1:0] load_data;
  logic                  load_done;
  logic                  out_slot_free;
  logic                  result_valid;
  logic [3:0]            result_row;
  logic [1:0]            result_beat;
  logic [127:0]          result_data;
  logic [7:0]            result_exponent;
  logic                  result_error;
  logic                  result_last;
  logic                  status_busy;
  logic [31:0]           config_sigma;
  logic [15:0]           clamp_count;
  logic                  clamp_sticky;
  logic [31:0]           matrix_count;

  minv_engine #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (1'b0),
    .config_enable   (1'b1),
    .config_sigma    (config_sigma),
    .status_clear    (2'b00),
    .status_busy     (status_busy),
    .clamp_count     (clamp_count),
    .clamp_sticky    (clamp_sticky),
    .matrix_count    (matrix_count),
    .in_matrix_ready (in_matrix_ready),
    .load_start      (load_start),
    .load_sigma      (load_sigma),
    .load_valid      (load_valid),
    .load_row        (load_row),
    .load_col        (load_col),
    .load_data       (load_data),
    .load_done       (load_done),
    .out_slot_free   (out_slot_free),
    .result_valid    (result_valid),
    .result_row      (result_row),
    .result_beat     (result_beat),
    .result_data     (result_data),
    .result_exponent (result_exponent),
    .result_error    (result_error),
    .result_last     (result_last)
  );

  // ==========================================================================
  // Loader model: upper triangle, one element a lane a cycle
  // ==========================================================================

  function automatic int row_of(input int column, input int group);
    return (group % 2 == 0) ? group * COLUMNS + column : group * COLUMNS + COLUMNS - 1 - column;
  endfunction

  function automatic logic [33:0] element(input int matrix, input int row, input int col);
    logic [127:0] beat;
    logic [31:0]  packed_element;
    logic [16:0]  real_part;
    logic [16:0]  imag_part;
    int           sum;
    beat           = gram[matrix * 64 + row * 4 + col / 4];
    packed_element = beat[32 * (col % 4) +: 32];
    real_part      = {packed_element[31], packed_element[31:16]};
    imag_part      = {packed_element[15], packed_element[15:0]};
    if (row == col) begin
      sum = int'($signed(packed_element[31:16])) + int'((64'(sigma) + 64'd32768) >> 16);
      if (sum > 65535) begin
        sum = 65535;
      end
      real_part = 17'(sum);
      imag_part = '0;
    end
    return {real_part, imag_part};
  endfunction

  int loaded;
  int load_cursor_group [COLUMNS];
  int load_cursor_col [COLUMNS];
  logic loading;
  logic load_finishing;

  assign in_matrix_ready = loaded < matrices && !loading;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      loaded         <= 0;
      loading        <= 1'b0;
      load_finishing <= 1'b0;
      load_valid     <= '0;
      load_done      <= 1'b0;
    end else begin
      load_done  <= 1'b0;
      load_valid <= '0;
      if (load_start) begin
        loading <= 1'b1;
        for (int column = 0; column < COLUMNS; column++) begin
          load_cursor_group[column] = 0;
          load_cursor_col[column]   = row_of(column, 0);
        end
      end else if (loading) begin
        logic any;
        any = 1'b0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (load_cursor_group[column] < GROUPS && row_of(column, load_cursor_group[column]) < 16) begin
            int row;
            row = row_of(column, load_cursor_group[column]);
            any = 1'b1;
            load_valid[column]         <= 1'b1;
            load_row[4*column +: 4]    <= 4'(row);
            load_col[4*column +: 4]    <= 4'(load_cursor_col[column]);
            load_data[34*column +: 34] <= element(loaded, row, load_cursor_col[column]);
            if (load_cursor_col[column] == 15) begin
              load_cursor_group[column] = load_cursor_group[column] + 1;
              if (load_cursor_group[column] < GROUPS) begin
                load_cursor_col[column] = row_of(column, load_cursor_group[column]);
              end
            end else begin
              load_cursor_col[column] = load_cursor_col[column] + 1;
            end
          end
        end
        if (!any) begin
          loading   <= 1'b0;
          load_done <= 1'b1;
          loaded    <= loaded + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Result check
  // ==========================================================================

  int   cycle;
  int   checked;
  int   errors;
  int   finished;
  int   start_cycle [16];
  int   starts;
  logic [63:0] seen [16];

  assign out_slot_free = 1'b1;

  // SIGMA changes under the last output pass, which must not move its exponents
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      config_sigma <= sigma;
    end else if (result_valid && finished == matrices - 1) begin
      config_sigma <= sigma ^ 32'h7100_0000;
    end
  end

  // BUSY holds from the start of a load to the last result of the matrix
  int in_engine;
  int busy_errors;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      in_engine   <= 0;
      busy_errors <= 0;
    end else begin
      in_engine <= in_engine + int'(load_start) - int'(result_last);
      if (in_engine > 0 && !status_busy) begin
        if (busy_errors < 4) begin
          $display("BENCH FAIL status_busy low at cycle %0d with a matrix in the engine", cycle);
        end
        busy_errors <= busy_errors + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (load_start) begin
      start_cycle[starts] <= cycle;
      starts              <= starts + 1;
    end
    if (result_valid) begin
      logic [139:0] want;
      logic [139:0] got;
      want = expected[finished * 64 + int'(result_row) * 4 + int'(result_beat)];
      got  = {3'b000, result_error, result_exponent, result_data};
      checked <= checked + 1;
      if (seen[finished][int'(result_row) * 4 + int'(result_beat)]) begin
        $display("BENCH FAIL matrix %0d row %0d beat %0d written twice", finished, result_row, result_beat);
        errors <= errors + 1;
      end
      seen[finished][int'(result_row) * 4 + int'(result_beat)] <= 1'b1;
      if (got !== want) begin
        if (errors < 20) begin
          $display("mismatch matrix %0d row %0d beat %0d\n  got  %035h\n  want %035h",
                   finished, result_row, result_beat, got, want);
        end
        errors <= errors + 1;
      end
      if (result_last) begin
        finished <= finished + 1;
      end
    end
  end

  initial begin
    cycle    = 0;
    checked  = 0;
    errors   = 0;
    finished = 0;
    starts   = 0;
    for (int matrix = 0; matrix < 16; matrix++) begin
      seen[matrix] = '0;
    end
    repeat (4) @(posedge clk);
    rst_n_sync = 1'b1;
    wait (finished == matrices || cycle > 3000 * (matrices + 1));
    repeat (4) @(posedge clk);
    for (int matrix = 1; matrix < starts; matrix++) begin
      $display("interval %0d: %0d cycles", matrix, start_cycle[matrix] - start_cycle[matrix - 1]);
    end
    if (starts > 1) begin
      $display("FIGURE inversion_cycles %0d", start_cycle[starts - 1] - start_cycle[starts - 2]);
    end
    $display("set %s: %0d matrices, %0d beats checked, %0d mismatches, clamps %0d",
             set_name, finished, checked, errors, clamp_count);
    if (info[2] != 32'hFFFF_FFFF && 32'(clamp_count) != info[2]) begin
      $display("BENCH FAIL clamp count %0d against %0d from the model", clamp_count, info[2]);
      errors = errors + 1;
    end
    if (errors == 0 && busy_errors == 0 && finished == matrices && checked == 64 * matrices) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
