// ============================================================================
// minv_xbar.sv : access paths to the working banks
// ============================================================================

module minv_xbar #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,

  // Loader lanes, bank A
  input  logic [COLUMNS-1:0]    load_valid,
  input  logic [COLUMNS*4-1:0]  load_row,
  input  logic [COLUMNS*4-1:0]  load_col,
  input  logic [COLUMNS*34-1:0] load_data,

  // Sequencer reads, one per column
  input  logic [COLUMNS-1:0]    read_enable,
  input  logic [COLUMNS-1:0]    read_bank,
  input  logic [COLUMNS*8-1:0]  read_address,

  // Column write-back
  input  logic [COLUMNS-1:0]    write_valid,
  input  logic [COLUMNS-1:0]    write_bank,
  input  logic [COLUMNS*8-1:0]  write_address,
  input  logic [COLUMNS*34-1:0] write_data,

  // Product elements from the adder tree, bank B
  input  logic                  product_valid,
  input  logic [3:0]            product_row,
  input  logic [3:0]            product_column,
  input  logic [33:0]           product_data,

  // Output pass reads, bank B
  input  logic [COLUMNS-1:0]    out_read_enable,
  input  logic [COLUMNS*8-1:0]  out_read_address,

  // Bank pins, registered
  output logic [2*COLUMNS-1:0]  bank_enable,
  output logic [2*COLUMNS-1:0]  bank_write,
  output logic [2*COLUMNS*8-1:0]  bank_address,
  output logic [2*COLUMNS*34-1:0] bank_write_data
);

  // Product element (x, y) sits in class (x + y) mod 4, one bank B per class.
  // With three columns class 3 shares bank B0 and takes its lower half,
  // which holds no live data after the copy.
  logic [1:0] product_class;
  logic [3:0] product_target;
  logic [7:0] product_address;

  assign product_class   = 2'(product_row + product_column);
  assign product_target  = (32'(product_class) < COLUMNS) ? 4'(product_class) : 4'd0;
  assign product_address = {(32'(product_class) < COLUMNS) ? 1'b1 : 1'b0, product_row, product_column[3:1]};

  // ==========================================================================
  // Per-bank source select, registered at the bank pins
  // ==========================================================================

  for (genvar column = 0; column < COLUMNS; column++) begin : column_banks
    for (genvar side = 0; side < 2; side++) begin : bank_side
      localparam int BANK = 2 * column + side;

      logic        loader;
      logic        reader;
      logic        writer;
      logic        product;
      logic        output_reader;
      logic [7:0]  load_address;

      assign load_address  = {4'(load_row[4*column +: 4] / 4'(COLUMNS)), load_col[4*column +: 4]};
      assign loader        = side == 0 && load_valid[column];
      assign reader        = read_enable[column] && read_bank[column] == 1'(side);
      assign writer        = write_valid[column] && write_bank[column] == 1'(side);
      assign product       = side == 1 && product_valid && product_target == 4'(column);
      assign output_reader = side == 1 && out_read_enable[column];

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          bank_enable[BANK] <= 1'b0;
          bank_write[BANK]  <= 1'b0;
        end else begin
          bank_enable[BANK] <= loader || reader || writer || product || output_reader;
          bank_write[BANK]  <= loader || writer || product;
        end
      end

      always_ff @(posedge clk) begin
        if (loader) begin
          bank_address[8*BANK +: 8]       <= load_address;
          bank_write_data[34*BANK +: 34]  <= load_data[34*column +: 34];
        end else if (writer) begin
          bank_address[8*BANK +: 8]       <= write_address[8*column +: 8];
          bank_write_data[34*BANK +: 34]  <= write_data[34*column +: 34];
        end else if (product) begin
          bank_address[8*BANK +: 8]       <= product_address;
          bank_write_data[34*BANK +: 34]  <= product_data;
        end else if (output_reader) begin
          bank_address[8*BANK +: 8]       <= out_read_address[8*column +: 8];
        end else if (reader) begin
          bank_address[8*BANK +: 8]       <= read_address[8*column +: 8];
        end
      end

      // A single-port bank takes one access a cycle.
      always_ff @(posedge clk) begin
        if (rst_n_sync) begin
          assert (32'(loader) + 32'(reader) + 32'(writer) + 32'(product) + 32'(output_reader) <= 1)
            else $error("bank %0d: two accesses in one cycle", BANK);
        end
      end
    end
  end

endmodule
