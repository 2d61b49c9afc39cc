// ============================================================================
// clock_case.sv : small clocked block for the clock and timing checks
// ============================================================================

module clock_case (
    input  logic        clk,
    input  logic [15:0] data_in,
    output logic [15:0] data_out
);

    localparam int STAGES = 24;

    logic [15:0] stage [STAGES];

    // Each stage rotates and mixes the one before, so that no register merges
    always_ff @(posedge clk) begin
        stage[0] <= data_in;
        for (int index = 1; index < STAGES; index++) begin
            stage[index] <= {stage[index - 1][14:0], stage[index - 1][15]} ^ (stage[index - 1] + 16'(index));
        end
    end

    assign data_out = stage[STAGES - 1];

endmodule
