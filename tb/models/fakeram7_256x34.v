// ============================================================================
// fakeram7_256x34.v : simulation model of the 256x34 single-port macro
// ============================================================================

module fakeram7_256x34 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [33:0] rd_out;
    input  wire [7:0]  addr_in;
    input  wire        we_in;
    input  wire [33:0] wd_in;
    input  wire        clk;
    input  wire        ce_in;

    reg [33:0] memory [0:255];

    // Access
    // A write replaces the word, and rd_out returns the old word in that
    // cycle. rd_out holds while ce_in is low.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
