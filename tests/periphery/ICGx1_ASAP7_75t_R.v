// ============================================================================
// ICGx1_ASAP7_75t_R.v : unit-test model of the kit clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
    GCLK,
    ENA,
    SE,
    CLK
);

    output wire GCLK;
    input  wire ENA;
    input  wire SE;
    input  wire CLK;

    reg enable_latched;

    // Latch open while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
