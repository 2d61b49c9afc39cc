// ============================================================================
// wrappers_tb.sv : unit test of the SRAM, gate and reset wrappers
// ============================================================================

module wrappers_tb;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at %0t", what, $time);
        end
    endtask

    // ------------------------------------------------------------------------
    // Single-port bank
    // ------------------------------------------------------------------------
    logic        bank_enable = 1'b0;
    logic        bank_write = 1'b0;
    logic [7:0]  bank_address = '0;
    logic [33:0] bank_write_data = '0;
    logic [33:0] bank_read_data;
    logic [33:0] bank_reference [256];

    minv_sram_sp_256x34 bank (
        .clk          (clk),
        .chip_enable  (bank_enable),
        .write_enable (bank_write),
        .address      (bank_address),
        .write_data   (bank_write_data),
        .read_data    (bank_read_data)
    );

    // ------------------------------------------------------------------------
    // One-read one-write buffer
    // ------------------------------------------------------------------------
    logic        buffer_read = 1'b0;
    logic [6:0]  buffer_read_address = '0;
    logic [63:0] buffer_read_data;
    logic        buffer_write = 1'b0;
    logic [6:0]  buffer_write_address = '0;
    logic [63:0] buffer_write_data = '0;
    logic [63:0] buffer_reference [128];

    minv_sram_1r1w_128x64 buffer (
        .clk           (clk),
        .read_enable   (buffer_read),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data),
        .write_enable  (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data)
    );

    // ------------------------------------------------------------------------
    // Clock gate and reset synchronizer
    // ------------------------------------------------------------------------
    logic gate_enable = 1'b0;
    logic gate_test = 1'b0;
    logic gated_clk;
    int   gated_edges = 0;

    minv_clock_gate gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (gate_test),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    logic reset_n_async = 1'b0;
    logic reset_n_sync;

    minv_reset_sync sync (
        .clk           (clk),
        .reset_n_async (reset_n_async),
        .reset_n_sync  (reset_n_sync)
    );

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [33:0] expected_word;
        logic [63:0] expected_line;

        // fill both macros
        @(negedge clk);
        for (int address = 0; address < 256; address++) begin
            bank_enable = 1'b1;
            bank_write = 1'b1;
            bank_address = 8'(address);
            bank_write_data = {$urandom, $urandom};
            bank_reference[address] = bank_write_data;
            @(negedge clk);
        end
        for (int address = 0; address < 128; address++) begin
            buffer_write = 1'b1;
            buffer_write_address = 7'(address);
            buffer_write_data = {$urandom, $urandom};
            buffer_reference[address] = buffer_write_data;
            @(negedge clk);
        end
        bank_enable = 1'b0;
        bank_write = 1'b0;
        buffer_write = 1'b0;

        // bank: random reads and writes, data held after a read
        for (int step = 0; step < 2000; step++) begin
            bank_enable = 1'b1;
            bank_write = ($urandom % 3) == 0;
            bank_address = 8'($urandom);
            bank_write_data = {$urandom, $urandom};
            expected_word = bank_reference[bank_address];
            if (bank_write) begin
                bank_reference[bank_address] = bank_write_data;
            end
            @(negedge clk);
            if (!bank_write) begin
                check(bank_read_data == expected_word, "bank read");
                bank_enable = 1'b0;
                @(negedge clk);
                check(bank_read_data == expected_word, "bank read held");
            end
        end
        bank_enable = 1'b0;
        bank_write = 1'b0;

        // buffer: reads and writes on the same edge, same address included
        for (int step = 0; step < 2000; step++) begin
            buffer_read = ($urandom % 4) != 0;
            buffer_read_address = 7'($urandom);
            buffer_write = ($urandom % 2) == 0;
            buffer_write_address = (($urandom % 4) == 0) ? buffer_read_address : 7'($urandom);
            buffer_write_data = {$urandom, $urandom};
            expected_line = buffer_reference[buffer_read_address];
            if (buffer_write) begin
                buffer_reference[buffer_write_address] = buffer_write_data;
            end
            @(negedge clk);
            if (buffer_read) begin
                check(buffer_read_data == expected_line, "buffer read, old word on a collision");
            end
        end
        buffer_read = 1'b0;
        buffer_write = 1'b0;

        // clock gate: enable, test enable, off
        gated_edges = 0;
        repeat (10) @(negedge clk);
        check(gated_edges == 0, "gate off");
        gate_enable = 1'b1;
        repeat (10) @(negedge clk);
        check(gated_edges == 10, "gate on");
        gate_enable = 1'b0;
        gate_test = 1'b1;
        gated_edges = 0;
        repeat (10) @(negedge clk);
        check(gated_edges == 10, "gate test enable");
        gate_test = 1'b0;

        // reset synchronizer: third edge after each change
        reset_n_async = 1'b1;
        @(posedge clk);
        #1 check(reset_n_sync == 1'b0, "sync rise edge 1");
        @(posedge clk);
        #1 check(reset_n_sync == 1'b1, "sync rise edge 2");
        #2 reset_n_async = 1'b0;
        @(posedge clk);
        #1 check(reset_n_sync == 1'b1, "sync fall edge 1");
        @(posedge clk);
        #1 check(reset_n_sync == 1'b0, "sync fall edge 2");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
