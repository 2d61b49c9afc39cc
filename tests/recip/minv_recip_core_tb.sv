// ============================================================================
// minv_recip_core_tb.sv : reciprocal core against the reference model
// ============================================================================

module minv_recip_core_tb;

  localparam int LATENCY     = 7;
  localparam int MAX_VECTORS = 65536;
  localparam int MAX_CYCLES  = 4 * MAX_VECTORS;
  localparam int SHOWN_FAILS = 20;

  logic        clk = 1'b0;
  logic        rst_n_sync = 1'b0;
  logic        valid_in = 1'b0;
  logic [16:0] pivot_mantissa = '0;
  logic [7:0]  pivot_exponent = '0;
  logic [31:0] sigma = '0;
  logic        valid_out;
  logic [16:0] recip_mantissa;
  logic [7:0]  recip_exponent;
  logic        clamped;

  minv_recip_core dut (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .valid_in       (valid_in),
    .pivot_mantissa (pivot_mantissa),
    .pivot_exponent (pivot_exponent),
    .sigma          (sigma),
    .valid_out      (valid_out),
    .recip_mantissa (recip_mantissa),
    .recip_exponent (recip_exponent),
    .clamped        (clamped)
  );

  always #1 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] info [1];
  logic [56:0] stimulus [MAX_VECTORS];
  logic [25:0] expected [MAX_VECTORS];
  int          vector_count;
  string       cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    info[0] = '0;
    $readmemh({cases, "/recip_info.hex"}, info);
    vector_count = int'(info[0]);
    $readmemh({cases, "/recip_stimulus.hex"}, stimulus, 0, vector_count - 1);
    $readmemh({cases, "/recip_expected.hex"}, expected, 0, vector_count - 1);
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  // Expected valid_out is valid_in delayed by the latency, kept apart from
  // the design so that a wrong latency shows as a mismatch.
  logic [LATENCY-1:0] issued_pipe;
  int                 issued_index [LATENCY];
  int                 checked;
  int                 passed;
  int                 failed;
  int                 issue_index;
  logic               checking;

  task automatic report_fail(input string message);
    failed++;
    if (failed <= SHOWN_FAILS) begin
      $display("FAIL %s", message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      issued_pipe <= '0;
    end else begin
      issued_pipe <= {issued_pipe[LATENCY-2:0], valid_in};
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        issued_index[stage] <= issued_index[stage-1];
      end
      issued_index[0] <= issue_index;
    end
  end

  always @(negedge clk) begin
    if (checking && valid_out !== issued_pipe[LATENCY-1]) begin
      report_fail($sformatf("valid_out %b, expected %b", valid_out, issued_pipe[LATENCY-1]));
    end else if (checking && valid_out) begin
      int index;
      index = issued_index[LATENCY-1];
      checked++;
      if ({recip_mantissa, recip_exponent, clamped} === expected[index]) begin
        passed++;
      end else begin
        report_fail($sformatf("vector %0d m=%h e=%h sigma=%h: got %h %h %b, expected %h %h %b",
                              index, stimulus[index][56:40], stimulus[index][39:32], stimulus[index][31:0],
                              recip_mantissa, recip_exponent, clamped,
                              expected[index][25:9], expected[index][8:1], expected[index][0]));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_idle();
    valid_in       <= 1'b0;
    pivot_mantissa <= 17'($urandom);
    pivot_exponent <= 8'($urandom);
    sigma          <= $urandom;
  endtask

  task automatic drive_vector(input int index);
    valid_in                                 <= 1'b1;
    {pivot_mantissa, pivot_exponent, sigma}  <= stimulus[index];
    issue_index                              <= index;
  endtask

  int failed_before;

  initial begin
    checking    = 1'b0;
    checked     = 0;
    passed      = 0;
    failed      = 0;
    issue_index = 0;
    repeat (4) @(posedge clk);
    rst_n_sync <= 1'b1;
    checking   <= 1'b1;
    @(posedge clk);

    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      report_fail($sformatf("vector count %0d out of range", vector_count));
    end

    // Back to back, with an idle cycle after every 13th vector
    for (int index = 0; index < vector_count; index++) begin
      drive_vector(index);
      @(posedge clk);
      if (index % 13 == 12) begin
        drive_idle();
        @(posedge clk);
      end
    end
    drive_idle();
    repeat (LATENCY + 2) @(posedge clk);

    // Reset with results in flight drops them
    failed_before = failed;
    for (int index = 0; index < 3; index++) begin
      drive_vector(index);
      @(posedge clk);
    end
    drive_idle();
    rst_n_sync <= 1'b0;
    @(posedge clk);
    rst_n_sync <= 1'b1;
    repeat (LATENCY + 2) begin
      @(posedge clk);
      if (valid_out) begin
        report_fail("valid_out after reset");
      end
    end
    if (failed == failed_before) begin
      passed++;
    end

    // First vector after reset
    drive_vector(vector_count - 1);
    @(posedge clk);
    drive_idle();
    repeat (LATENCY + 2) @(posedge clk);

    if (checked != vector_count + 1) begin
      report_fail($sformatf("%0d results checked, expected %0d", checked, vector_count + 1));
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watchdog
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    $display("FAIL watchdog after %0d cycles", MAX_CYCLES);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
