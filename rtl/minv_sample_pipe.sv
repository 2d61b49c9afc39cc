// ============================================================================
// minv_sample_pipe.sv : two-stage west-to-east sample bus pipeline
// ============================================================================

module minv_sample_pipe (
    input  logic         clk,
    input  logic [255:0] smp_in_data,
    input  logic         smp_in_valid,
    output logic [255:0] smp_out_data,
    output logic         smp_out_valid
);

    // Neither stage has a reset or an enable, so the output is the input of
    // exactly two cycles before in every cycle, through either reset.
    logic [255:0] sample_west_data;
    logic         sample_west_valid;
    logic [255:0] sample_east_data;
    logic         sample_east_valid;

    // West stage
    always_ff @(posedge clk) begin
        sample_west_data  <= smp_in_data;
        sample_west_valid <= smp_in_valid;
    end

    // East stage
    always_ff @(posedge clk) begin
        sample_east_data  <= sample_west_data;
        sample_east_valid <= sample_west_valid;
    end

    assign smp_out_data  = sample_east_data;
    assign smp_out_valid = sample_east_valid;

endmodule
