// ============================================================================
// minv_sram_sp_256x34.sv : single-port 256x34 working bank
// ============================================================================

module minv_sram_sp_256x34 (
    input  logic        clk,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [33:0] write_data,
    output logic [33:0] read_data
);

    // The macro also drives rd_out on a write cycle, so read_data is valid
    // only in the cycle after a read.
    fakeram7_256x34 macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
