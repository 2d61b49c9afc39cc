// ============================================================================
// minv_reset_sync.sv : two-flop reset synchronizer
// ============================================================================

module minv_reset_sync (
    input  logic clk,
    input  logic reset_n_async,
    output logic reset_n_sync
);

    logic stage_first;
    logic stage_second;

    // The raw reset is plain data here, because the kit's scan flops have no
    // asynchronous reset pin. Assertion therefore also waits for two edges.
    always_ff @(posedge clk) begin
        stage_first  <= reset_n_async;
        stage_second <= stage_first;
    end

    assign reset_n_sync = stage_second;

endmodule
