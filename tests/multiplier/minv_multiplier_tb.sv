// ============================================================================
// minv_multiplier_tb.sv : Booth multiplier against the signed product
// ============================================================================

module minv_multiplier_tb;

  localparam int SMALL = 9;
  localparam int EVEN  = 8;
  localparam int FULL  = 17;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic signed [SMALL-1:0]  small_a;
  logic signed [SMALL-1:0]  small_b;
  logic signed [2*SMALL-1:0] small_product;
  logic signed [EVEN-1:0]   even_a;
  logic signed [EVEN-1:0]   even_b;
  logic signed [2*EVEN-1:0] even_product;
  logic signed [FULL-1:0]   full_a;
  logic signed [FULL-1:0]   full_b;
  logic signed [2*FULL-1:0] full_product;
  logic signed [FULL-1:0]   split_a;
  logic signed [FULL-1:0]   split_b;
  logic signed [2*FULL-1:0] split_product;

  minv_multiplier #(.WIDTH(SMALL), .FIRST_LEVELS(2)) small_unit (
    .clk (clk), .multiplicand (small_a), .multiplier (small_b), .product (small_product)
  );

  minv_multiplier #(.WIDTH(EVEN), .FIRST_LEVELS(1)) even_unit (
    .clk (clk), .multiplicand (even_a), .multiplier (even_b), .product (even_product)
  );

  minv_multiplier #(.WIDTH(FULL), .FIRST_LEVELS(3)) full_unit (
    .clk (clk), .multiplicand (full_a), .multiplier (full_b), .product (full_product)
  );

  minv_multiplier #(.WIDTH(FULL), .FIRST_LEVELS(5)) split_unit (
    .clk (clk), .multiplicand (split_a), .multiplier (split_b), .product (split_product)
  );

  // Expected products of the last two operand pairs
  logic signed [2*SMALL-1:0] small_expected [2];
  logic signed [2*EVEN-1:0]  even_expected [2];
  logic signed [2*FULL-1:0]  full_expected [2];
  logic signed [2*FULL-1:0]  split_expected [2];
  int                        errors;
  int                        checked;

  task automatic apply(input logic signed [SMALL-1:0] a_small, input logic signed [SMALL-1:0] b_small,
                       input logic signed [EVEN-1:0]  a_even,  input logic signed [EVEN-1:0]  b_even,
                       input logic signed [FULL-1:0]  a_full,  input logic signed [FULL-1:0]  b_full);
    small_a = a_small;
    small_b = b_small;
    even_a  = a_even;
    even_b  = b_even;
    full_a  = a_full;
    full_b  = b_full;
    split_a = b_full;
    split_b = a_full;
    @(posedge clk);
    #0.5;
    small_expected[1] = small_expected[0];
    small_expected[0] = a_small * b_small;
    even_expected[1]  = even_expected[0];
    even_expected[0]  = a_even * b_even;
    full_expected[1]  = full_expected[0];
    full_expected[0]  = a_full * b_full;
    split_expected[1] = split_expected[0];
    split_expected[0] = a_full * b_full;
    checked++;
    if (checked > 1) begin
      if (small_product !== small_expected[1] || even_product !== even_expected[1]
          || full_product !== full_expected[1] || split_product !== split_expected[1]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch: small %0d for %0d, even %0d for %0d, full %0d for %0d, split %0d for %0d",
                   small_product, small_expected[1], even_product, even_expected[1],
                   full_product, full_expected[1], split_product, split_expected[1]);
        end
      end
    end
  endtask

  logic signed [FULL-1:0] corners [8];

  initial begin
    errors  = 0;
    checked = 0;
    corners = '{17'sh10000, 17'sh10001, 17'sh1FFFF, 17'sh00000, 17'sh00001, 17'sh0FFFF, 17'sh0AAAA, 17'sh15555};

    // Every pair at the small widths
    for (int a = 0; a < (1 << SMALL); a++) begin
      for (int b = 0; b < (1 << SMALL); b++) begin
        apply(SMALL'(a), SMALL'(b), EVEN'(a), EVEN'(b), FULL'($urandom), FULL'($urandom));
      end
    end

    // Full width corners against every corner and random values
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        apply('0, '0, '0, '0, corners[a], corners[b]);
      end
      for (int count = 0; count < 20000; count++) begin
        apply('0, '0, '0, '0, corners[a], FULL'($urandom));
        apply('0, '0, '0, '0, FULL'($urandom), corners[a]);
      end
    end
    for (int count = 0; count < 500000; count++) begin
      apply('0, '0, '0, '0, FULL'($urandom), FULL'($urandom));
    end

    if (errors == 0) begin
      $display("BENCH PASS: %0d products", checked - 1);
    end else begin
      $display("BENCH FAIL: %0d of %0d products wrong", errors, checked - 1);
    end
    $finish;
  end

endmodule
