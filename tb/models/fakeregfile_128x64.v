// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 1R1W macro
// ============================================================================

module fakeregfile_128x64 (
    rclk,
    ren_in,
    raddr_in,
    rdata_out,
    wclk,
    wen_in,
    waddr_in,
    wdata_in,
    wmask_in
);

    input  wire        rclk;
    input  wire        ren_in;
    input  wire [6:0]  raddr_in;
    output reg  [63:0] rdata_out;
    input  wire        wclk;
    input  wire        wen_in;
    input  wire [6:0]  waddr_in;
    input  wire [63:0] wdata_in;
    input  wire [63:0] wmask_in;

    reg [63:0] memory [0:127];

    // Write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port
    // A read of the word written on the same edge returns the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
