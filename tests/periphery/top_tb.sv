// ============================================================================
// top_tb.sv : periphery test of the top level with the engine stub
// ============================================================================

module top_tb;

    int passed = 0;
    int failed = 0;
    int core_edges = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20) begin
                $display("FAIL %s at core edge %0d", what, core_edges);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // Both clocks come from one process, so that every axi_clk edge falls in
    // the same time step as its clk edge.
    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    int   half_periods = 0;

    always begin
        #5;
        half_periods++;
        clk = half_periods[0];
        if (half_periods % 4 == 1) begin
            axi_clk = 1'b1;
        end else if (half_periods % 4 == 3) begin
            axi_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic         rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;
    logic [127:0] gram_data = '0;
    logic         gram_last = 1'b0;
    logic         gram_valid = 1'b0;
    logic         gram_ready;
    logic [127:0] inv_data;
    logic [7:0]   inv_exp;
    logic         inv_err;
    logic         inv_last;
    logic         inv_valid;
    logic         inv_ready = 1'b1;
    logic [255:0] smp_in_data = '0;
    logic         smp_in_valid = 1'b0;
    logic [255:0] smp_out_data;
    logic         smp_out_valid;
    logic [11:0]  awaddr = '0;
    logic         awvalid = 1'b0;
    logic         awready;
    logic [31:0]  wdata = '0;
    logic [3:0]   wstrb = '0;
    logic         wvalid = 1'b0;
    logic         wready;
    logic [1:0]   bresp;
    logic         bvalid;
    logic         bready = 1'b0;
    logic [11:0]  araddr = '0;
    logic         arvalid = 1'b0;
    logic         arready;
    logic [31:0]  rdata;
    logic [1:0]   rresp;
    logic         rvalid;
    logic         rready = 1'b0;
    logic [7:0]   scan_out;

    canby_minv #(.COLUMNS(4)) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axi_clk        (axi_clk),
        .axi_rst_n      (axi_rst_n),
        .gram_data      (gram_data),
        .gram_last      (gram_last),
        .gram_valid     (gram_valid),
        .gram_ready     (gram_ready),
        .inv_data       (inv_data),
        .inv_exp        (inv_exp),
        .inv_err        (inv_err),
        .inv_last       (inv_last),
        .inv_valid      (inv_valid),
        .inv_ready      (inv_ready),
        .smp_in_data    (smp_in_data),
        .smp_in_valid   (smp_in_valid),
        .smp_out_data   (smp_out_data),
        .smp_out_valid  (smp_out_valid),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Sample bus, checked on every clk edge
    // ------------------------------------------------------------------------
    logic [256:0] sample_history [2];
    int           sample_checks = 0;

    always @(posedge clk) begin
        core_edges++;
        if (core_edges > 3) begin
            check({smp_out_valid, smp_out_data} == sample_history[1], "sample bus two cycles late");
            sample_checks++;
        end
        check(scan_out == 8'h00, "scan_out tied low");
        sample_history[1] = sample_history[0];
        sample_history[0] = {smp_in_valid, smp_in_data};
    end

    always @(negedge clk) begin
        smp_in_data = {8{$urandom}};
        smp_in_valid = $urandom % 2;
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master, driven on axi_clk falling edges
    // ------------------------------------------------------------------------
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
        @(negedge axi_clk);
        awaddr = address;
        awvalid = 1'b1;
        wdata = data;
        wstrb = 4'hF;
        wvalid = 1'b1;
        bready = 1'b1;
        while (awvalid || wvalid) begin
            logic address_taken;
            logic data_taken;
            address_taken = awvalid && awready;
            data_taken = wvalid && wready;
            @(negedge axi_clk);
            if (address_taken) awvalid = 1'b0;
            if (data_taken) wvalid = 1'b0;
        end
        while (!bvalid) @(negedge axi_clk);
        response = bresp;
        @(negedge axi_clk);
        bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        araddr = address;
        arvalid = 1'b1;
        rready = 1'b1;
        while (!arready) @(negedge axi_clk);
        @(negedge axi_clk);
        arvalid = 1'b0;
        while (!rvalid) @(negedge axi_clk);
        data = rdata;
        @(negedge axi_clk);
        rready = 1'b0;
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        axi_read(address, data);
        check(data == value, what);
        if (data != value) begin
            $display("     0x%03h read 0x%08h, expected 0x%08h", address, data, value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Streams
    // ------------------------------------------------------------------------
    typedef logic [64*128-1:0] matrix_t;

    matrix_t     expected [$];
    int          inverses_seen = 0;
    int          output_beat = 0;
    bit          core_in_reset = 1'b1;

    // The stub returns the upper triangle as loaded, the diagonal with s
    // added and a zero imaginary part, and the conjugate below it.
    function automatic matrix_t pass_through(input matrix_t gram, input logic [31:0] sigma);
        matrix_t result;
        for (int row = 0; row < 16; row++) begin
            for (int col = 0; col < 16; col++) begin
                logic [31:0] source;
                logic [15:0] part_i;
                logic [15:0] part_q;
                if (col >= row) begin
                    source = gram[(row * 4 + col / 4) * 128 + (col % 4) * 32 +: 32];
                    part_i = source[31:16];
                    part_q = source[15:0];
                end else begin
                    source = gram[(col * 4 + row / 4) * 128 + (row % 4) * 32 +: 32];
                    part_i = source[31:16];
                    part_q = -source[15:0];
                end
                if (row == col) begin
                    part_i = part_i + 16'((sigma + 32'h8000) >> 16);
                    part_q = 16'd0;
                end
                result[(row * 4 + col / 4) * 128 + (col % 4) * 32 +: 32] = {part_i, part_q};
            end
        end
        return result;
    endfunction

    function automatic matrix_t random_gram();
        matrix_t gram;
        for (int index = 0; index < 256; index++) begin
            // small values, so the diagonal sum stays in 16 bits
            gram[index * 32 +: 32] = {16'($signed($urandom % 4000) - 2000), 16'($signed($urandom % 4000) - 2000)};
        end
        return gram;
    endfunction

    task automatic send_matrix(input matrix_t gram, input int length);
        int index;
        index = 0;
        @(negedge clk);
        while (index < length) begin
            logic taken;
            gram_valid = 1'b1;
            gram_data = gram[(index % 64) * 128 +: 128];
            gram_last = index == length - 1;
            taken = gram_ready;
            @(negedge clk);
            if (taken) begin
                index++;
            end
        end
        gram_valid = 1'b0;
        gram_last = 1'b0;
    endtask

    always @(posedge clk) begin
        if (inv_valid && inv_ready && !core_in_reset) begin
            check(expected.size() > 0, "inverse expected");
            if (expected.size() > 0) begin
                matrix_t reference;
                reference = expected[0];
                check(inv_data == reference[output_beat * 128 +: 128], "output beat data");
                check(inv_exp == 8'(output_beat / 4) && !inv_err, "output exponent and error");
                check(inv_last == (output_beat == 63), "inv_last on beat 63 only");
            end
            output_beat++;
            if (inv_last) begin
                output_beat = 0;
                inverses_seen++;
                void'(expected.pop_front());
            end
        end
    end

    task automatic wait_outputs(input int count);
        int guard;
        guard = 0;
        while (inverses_seen < count && guard < 5000) begin
            @(negedge clk);
            guard++;
        end
        check(inverses_seen >= count, "inverses delivered");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        logic [1:0]  response;
        logic [31:0] data;
        matrix_t     gram;

        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (4) @(negedge clk);
        core_in_reset = 1'b0;

        // registers and three matrices
        expect_register(12'h000, 32'h4D49_4E56, "ID through the top");
        expect_register(12'h01C, 32'd4, "COLUMNS through the top");
        axi_write(12'h008, 32'h0005_0000, response);
        axi_write(12'h004, 32'h1, response);
        for (int matrix = 0; matrix < 3; matrix++) begin
            gram = random_gram();
            expected.push_back(pass_through(gram, 32'h0005_0000));
            send_matrix(gram, 64);
        end
        wait_outputs(3);
        expect_register(12'h018, 32'd3, "MATRIX_COUNT after three");

        // a short frame
        send_matrix(random_gram(), 40);
        repeat (4) @(negedge clk);
        expect_register(12'h014, 32'd1, "FRAME_ERRORS after a short frame");
        expect_register(12'h00C, 32'h2, "STATUS.FRAME_ERROR");
        axi_write(12'h00C, 32'h2, response);
        expect_register(12'h00C, 32'h0, "STATUS cleared");
        expect_register(12'h014, 32'd1, "FRAME_ERRORS kept over W1C");

        // core reset alone while a matrix is in flight, AXI traffic through it
        gram = random_gram();
        fork
            send_matrix(gram, 64);
            begin
                repeat (100) @(negedge clk);
                rst_n = 1'b0;
                repeat (3) @(negedge clk);
                core_in_reset = 1'b1;
                expected.delete();
                output_beat = 0;
            end
        join
        expect_register(12'h004, 32'h1, "CTRL kept over a core reset");
        expect_register(12'h008, 32'h0005_0000, "SIGMA kept over a core reset");
        expect_register(12'h018, 32'd0, "MATRIX_COUNT reads 0 during a core reset");
        expect_register(12'h014, 32'd0, "FRAME_ERRORS reads 0 during a core reset");
        @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        #1 core_in_reset = 1'b0;
        check(!inv_valid, "no partial inverse after the core reset");
        gram = random_gram();
        expected.push_back(pass_through(gram, 32'h0005_0000));
        inverses_seen = 0;
        send_matrix(gram, 64);
        wait_outputs(1);
        expect_register(12'h018, 32'd1, "MATRIX_COUNT counts again");

        // AXI reset alone: ENABLE clears and matrices wait in the input slots
        @(negedge axi_clk);
        axi_rst_n = 1'b0;
        repeat (4) @(negedge axi_clk);
        axi_rst_n = 1'b1;
        repeat (4) @(negedge axi_clk);
        expect_register(12'h004, 32'h0, "ENABLE cleared by the AXI reset");
        expect_register(12'h008, 32'h0001_0000, "SIGMA back to its default");
        expect_register(12'h018, 32'd1, "MATRIX_COUNT kept over an AXI reset");
        inverses_seen = 0;
        for (int matrix = 0; matrix < 2; matrix++) begin
            gram = random_gram();
            expected.push_back(pass_through(gram, 32'h0001_0000));
            send_matrix(gram, 64);
        end
        repeat (200) @(negedge clk);
        check(inverses_seen == 0, "nothing starts while ENABLE is clear");
        expect_register(12'h00C, 32'h0, "not busy while ENABLE is clear");
        axi_write(12'h004, 32'h1, response);
        wait_outputs(2);
        expect_register(12'h018, 32'd3, "waiting matrices inverted after ENABLE");

        check(sample_checks > 1000, "sample bus checked through both resets");
        $display("%0d sample cycles checked, %0d inverses", sample_checks, inverses_seen);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
