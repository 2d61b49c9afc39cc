// ============================================================================
// canby_minv_tb_sample.sv : sample bus stimulus and two-cycle check
// ============================================================================

module canby_minv_tb_sample (
    input  logic          clk,
    output logic [255:0]  smp_in_data,
    output logic          smp_in_valid,
    input  logic [255:0]  smp_out_data,
    input  logic          smp_out_valid,
    output int unsigned   checked_cycles,
    output int unsigned   error_count
);

    localparam int REPORTED_ERRORS = 5;

    logic [256:0] sent_previous;
    logic [256:0] sent_two_back;
    int unsigned  cycles_driven;

    initial begin
        smp_in_data    = '0;
        smp_in_valid   = 1'b0;
        sent_previous  = '0;
        sent_two_back  = '0;
        cycles_driven  = 0;
        checked_cycles = 0;
        error_count    = 0;
    end

    // The pipeline registers have no reset, so the first two outputs are
    // unknown and the check starts on the third edge.
    always @(posedge clk) begin
        if (cycles_driven >= 2) begin
            checked_cycles <= checked_cycles + 1;
            if ({smp_out_valid, smp_out_data} != sent_two_back) begin
                if (error_count < REPORTED_ERRORS)
                    $display("BENCH FAIL sample bus at %0t: valid %b data %064x, sent valid %b data %064x",
                             $realtime, smp_out_valid, smp_out_data,
                             sent_two_back[256], sent_two_back[255:0]);
                error_count <= error_count + 1;
            end
        end

        sent_two_back <= sent_previous;
        sent_previous <= {smp_in_valid, smp_in_data};
        if (cycles_driven < 2)
            cycles_driven <= cycles_driven + 1;

        // fresh samples every cycle
        smp_in_valid <= 1'($urandom_range(1));
        for (int word = 0; word < 8; word++)
            smp_in_data[32*word +: 32] <= $urandom;
    end

endmodule
