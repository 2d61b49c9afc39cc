// ============================================================================
// minv_prefix_adder.sv : Kogge-Stone adder
// ============================================================================

module minv_prefix_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    wire [LEVELS:0][WIDTH-1:0] generate_bits;
    wire [LEVELS:0][WIDTH-1:0] propagate_bits;

    // Bit 0 takes the carry in, so that every carry comes out of the tree
    assign generate_bits[0]  = (a & b) | {{(WIDTH-1){1'b0}}, (a[0] ^ b[0]) & carry_in};
    assign propagate_bits[0] = a ^ b;

    for (genvar level = 0; level < LEVELS; level++) begin : tree
        localparam int DISTANCE = 1 << level;

        assign generate_bits[level+1][DISTANCE-1:0]  = generate_bits[level][DISTANCE-1:0];
        assign propagate_bits[level+1][DISTANCE-1:0] = propagate_bits[level][DISTANCE-1:0];

        for (genvar position = DISTANCE; position < WIDTH; position++) begin : bits
            assign generate_bits[level+1][position]  = generate_bits[level][position]
                                                     | (propagate_bits[level][position] & generate_bits[level][position-DISTANCE]);
            assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-DISTANCE];
        end
    end

    assign sum = a ^ b ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
