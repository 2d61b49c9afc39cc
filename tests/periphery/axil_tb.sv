// ============================================================================
// axil_tb.sv : unit test of the AXI4-Lite slave
// ============================================================================

module axil_tb;

    logic axi_clk = 1'b0;

    always #5 axi_clk = ~axi_clk;

    int passed = 0;
    int failed = 0;
    int edge_count = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s at edge %0d", what, edge_count);
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic        axi_rst_n = 1'b0;
    logic        axi_rst_n_sync;

    logic [11:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic        bready = 1'b0;
    logic [11:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic        rready = 1'b0;

    logic        config_enable;
    logic [31:0] config_sigma;
    logic [1:0]  status_clear;
    logic        status_busy = 1'b0;
    logic [15:0] clamp_count = '0;
    logic        clamp_sticky = 1'b0;
    logic [31:0] matrix_count = '0;
    logic [15:0] frame_error_count = '0;
    logic        frame_error_sticky = 1'b0;

    minv_reset_sync sync (
        .clk           (axi_clk),
        .reset_n_async (axi_rst_n),
        .reset_n_sync  (axi_rst_n_sync)
    );

    minv_axil #(.COLUMNS(4)) dut (
        .axi_clk            (axi_clk),
        .axi_rst_n_sync     (axi_rst_n_sync),
        .s_axil_awaddr      (awaddr),
        .s_axil_awvalid     (awvalid),
        .s_axil_awready     (awready),
        .s_axil_wdata       (wdata),
        .s_axil_wstrb       (wstrb),
        .s_axil_wvalid      (wvalid),
        .s_axil_wready      (wready),
        .s_axil_bresp       (bresp),
        .s_axil_bvalid      (bvalid),
        .s_axil_bready      (bready),
        .s_axil_araddr      (araddr),
        .s_axil_arvalid     (arvalid),
        .s_axil_arready     (arready),
        .s_axil_rdata       (rdata),
        .s_axil_rresp       (rresp),
        .s_axil_rvalid      (rvalid),
        .s_axil_rready      (rready),
        .config_enable      (config_enable),
        .config_sigma       (config_sigma),
        .status_clear       (status_clear),
        .status_busy        (status_busy),
        .clamp_count        (clamp_count),
        .clamp_sticky       (clamp_sticky),
        .matrix_count       (matrix_count),
        .frame_error_count  (frame_error_count),
        .frame_error_sticky (frame_error_sticky)
    );

    // ------------------------------------------------------------------------
    // Handshake monitor
    // ------------------------------------------------------------------------
    // Inputs change on the falling edge. The slave's outputs are registers,
    // so this block still sees their values from before the edge.
    int aw_edge;
    int w_edge;
    int ar_edge;
    int b_edge;
    int r_edge;
    int handshakes = 0;
    int clear_cycles = 0;
    logic [1:0] clear_seen = 2'b00;

    always @(posedge axi_clk) begin
        edge_count++;
        if (awvalid && awready) begin
            aw_edge = edge_count;
            handshakes++;
        end
        if (wvalid && wready) begin
            w_edge = edge_count;
            handshakes++;
        end
        if (arvalid && arready) begin
            ar_edge = edge_count;
            handshakes++;
        end
        if (bvalid && bready) begin
            b_edge = edge_count;
            handshakes++;
        end
        if (rvalid && rready) begin
            r_edge = edge_count;
            handshakes++;
        end
        if (status_clear != 2'b00) begin
            clear_cycles++;
            clear_seen = clear_seen | status_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Channel tasks, called on a falling edge
    // ------------------------------------------------------------------------
    task automatic send_aw(input logic [11:0] address, input int delay);
        repeat (delay) @(negedge axi_clk);
        awaddr = address;
        awvalid = 1'b1;
        while (!awready) @(negedge axi_clk);
        @(negedge axi_clk);
        awvalid = 1'b0;
        awaddr = 12'hxxx;
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
        repeat (delay) @(negedge axi_clk);
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        while (!wready) @(negedge axi_clk);
        @(negedge axi_clk);
        wvalid = 1'b0;
        wdata = 32'hxxxx_xxxx;
    endtask

    task automatic take_b(output logic [1:0] response, input int delay);
        while (!bvalid) @(negedge axi_clk);
        repeat (delay) begin
            check(bvalid, "bvalid held under back-pressure");
            @(negedge axi_clk);
        end
        bready = 1'b1;
        response = bresp;
        @(negedge axi_clk);
        bready = 1'b0;
    endtask

    task automatic send_ar(input logic [11:0] address, input int delay);
        repeat (delay) @(negedge axi_clk);
        araddr = address;
        arvalid = 1'b1;
        while (!arready) @(negedge axi_clk);
        @(negedge axi_clk);
        arvalid = 1'b0;
        araddr = 12'hxxx;
    endtask

    task automatic take_r(output logic [31:0] data, output logic [1:0] response, input int delay);
        while (!rvalid) @(negedge axi_clk);
        repeat (delay) @(negedge axi_clk);
        check(rvalid, "rvalid held under back-pressure");
        rready = 1'b1;
        data = rdata;
        response = rresp;
        @(negedge axi_clk);
        rready = 1'b0;
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         input int address_delay, input int data_delay, output logic [1:0] response);
        fork
            send_aw(address, address_delay);
            send_w(data, strobe, data_delay);
            take_b(response, $urandom % 3);
        join
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        fork
            send_ar(address, 0);
            take_r(data, response, $urandom % 3);
        join
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] response,
                               input string what);
        logic [31:0] data;
        logic [1:0]  got;
        read(address, data, got);
        check(data == value && got == response, what);
        if (data != value || got != response) begin
            $display("     read 0x%03h gave 0x%08h/%0d, expected 0x%08h/%0d", address, data, got, value, response);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    initial begin
        logic [1:0]  response;
        logic [31:0] data;
        logic [31:0] sigma_model;

        repeat (4) @(negedge axi_clk);
        axi_rst_n = 1'b1;
        repeat (4) @(negedge axi_clk);

        // reset values and the register map
        expect_read(12'h000, 32'h4D49_4E56, OKAY, "ID");
        expect_read(12'h004, 32'h0, OKAY, "CTRL reset");
        expect_read(12'h008, 32'h0001_0000, OKAY, "SIGMA reset");
        expect_read(12'h00C, 32'h0, OKAY, "STATUS reset");
        expect_read(12'h01C, 32'd4, OKAY, "COLUMNS");
        expect_read(12'h00B, 32'h0001_0000, OKAY, "address bits 1:0 ignored");
        expect_read(12'h020, 32'h0, SLVERR, "unmapped read 0x020");
        expect_read(12'hFFC, 32'h0, SLVERR, "unmapped read 0xFFC");
        check(config_enable == 1'b0 && config_sigma == 32'h0001_0000, "configuration outputs at reset");

        // status inputs
        status_busy = 1'b1;
        clamp_sticky = 1'b1;
        frame_error_sticky = 1'b0;
        clamp_count = 16'hBEEF;
        frame_error_count = 16'h1234;
        matrix_count = 32'hCAFE_F00D;
        expect_read(12'h00C, 32'h5, OKAY, "STATUS busy and clamp");
        expect_read(12'h010, 32'h0000_BEEF, OKAY, "CLAMP_COUNT");
        expect_read(12'h014, 32'h0000_1234, OKAY, "FRAME_ERRORS");
        expect_read(12'h018, 32'hCAFE_F00D, OKAY, "MATRIX_COUNT");
        status_busy = 1'b0;
        frame_error_sticky = 1'b1;
        expect_read(12'h00C, 32'h3, OKAY, "STATUS both sticky bits");

        // address and data orders
        write(12'h004, 32'h1, 4'hF, 0, 0, response);
        check(response == OKAY && config_enable, "CTRL write, AW with W");
        check(aw_edge == w_edge, "AW and W on one edge");
        write(12'h004, 32'h0, 4'hF, 0, 4, response);
        check(response == OKAY && !config_enable, "CTRL write, AW before W");
        check(w_edge == aw_edge + 4, "W four edges after AW");
        write(12'h004, 32'hFFFF_FFFF, 4'hF, 5, 0, response);
        check(response == OKAY && config_enable, "CTRL write, W before AW");
        check(aw_edge == w_edge + 5, "AW five edges after W");
        expect_read(12'h004, 32'h1, OKAY, "CTRL reads bit 0 only");
        write(12'h004, 32'h0, 4'hE, 0, 0, response);
        check(response == OKAY && config_enable, "CTRL ignores a write without strobe 0");

        // byte strobes on SIGMA
        sigma_model = 32'h0001_0000;
        for (int step = 0; step < 40; step++) begin
            logic [31:0] value;
            logic [3:0]  strobe;
            value = $urandom;
            strobe = 4'($urandom);
            for (int index = 0; index < 4; index++) begin
                if (strobe[index]) begin
                    sigma_model[index*8 +: 8] = value[index*8 +: 8];
                end
            end
            write(12'h008, value, strobe, $urandom % 4, $urandom % 4, response);
            check(response == OKAY && config_sigma == sigma_model, "SIGMA byte strobes");
            expect_read(12'h008, sigma_model, OKAY, "SIGMA read back");
        end

        // writes that are ignored
        write(12'h000, 32'h0, 4'hF, 0, 0, response);
        check(response == OKAY, "ID write OKAY");
        expect_read(12'h000, 32'h4D49_4E56, OKAY, "ID unchanged");
        write(12'h01C, 32'h0, 4'hF, 0, 0, response);
        expect_read(12'h01C, 32'd4, OKAY, "COLUMNS unchanged");
        write(12'h100, 32'hFFFF_FFFF, 4'hF, 0, 0, response);
        check(response == SLVERR, "unmapped write SLVERR");
        write(12'h024, 32'hFFFF_FFFF, 4'hF, 1, 0, response);
        check(response == SLVERR, "unmapped write 0x024 SLVERR");
        expect_read(12'h008, sigma_model, OKAY, "SIGMA kept over unmapped writes");
        expect_read(12'h004, 32'h1, OKAY, "CTRL kept over unmapped writes");

        // W1C: one axi_clk cycle, data bits, strobes ignored
        clear_cycles = 0;
        clear_seen = 2'b00;
        write(12'h00C, 32'h2, 4'h0, 0, 0, response);
        check(response == OKAY && clear_cycles == 1 && clear_seen == 2'b10, "W1C frame error bit");
        clear_cycles = 0;
        clear_seen = 2'b00;
        write(12'h00C, 32'hFFFF_FFFD, 4'hF, 2, 0, response);
        check(clear_cycles == 1 && clear_seen == 2'b01, "W1C clamp bit");
        clear_cycles = 0;
        write(12'h00C, 32'h0, 4'hF, 0, 0, response);
        check(clear_cycles == 0, "W1C with zero data clears nothing");
        write(12'h008, 32'h3, 4'hF, 0, 0, response);
        check(clear_cycles == 0, "no clear from another register");

        // read and write of SIGMA accepted on one edge
        write(12'h008, 32'h1111_1111, 4'hF, 0, 0, response);
        fork
            write(12'h008, 32'h2222_2222, 4'hF, 0, 0, response);
            begin
                logic [1:0] read_response;
                read(12'h008, data, read_response);
            end
        join
        check(ar_edge == aw_edge && ar_edge == w_edge, "read and write on one edge");
        check(data == 32'h1111_1111, "read accepted with the write returns the old value");
        expect_read(12'h008, 32'h2222_2222, OKAY, "read after B returns the new value");

        // same edge with W before AW: the write is accepted later, the read is old
        fork
            begin
                send_w(32'h3333_3333, 4'hF, 0);
            end
            send_aw(12'h008, 3);
            take_b(response, 0);
            begin
                logic [1:0] read_response;
                read(12'h008, data, read_response);
            end
        join
        check(data == 32'h2222_2222, "read accepted before AW returns the old value");
        expect_read(12'h008, 32'h3333_3333, OKAY, "write completed with W first");

        // read of STATUS with a W1C on the same edge
        fork
            write(12'h00C, 32'h3, 4'hF, 0, 0, response);
            begin
                logic [1:0] read_response;
                read(12'h00C, data, read_response);
            end
        join
        check(data == 32'h3, "STATUS read with the W1C returns the old bits");

        // second write waits for the B response
        fork
            send_aw(12'h008, 0);
            send_w(32'h4444_4444, 4'hF, 0);
        join
        awaddr = 12'h004;
        awvalid = 1'b1;
        wdata = 32'h0;
        wstrb = 4'hF;
        wvalid = 1'b1;
        repeat (6) begin
            check(!awready && !wready, "readys low while a B response is pending");
            @(negedge axi_clk);
        end
        take_b(response, 0);
        while (!(awready && wready)) @(negedge axi_clk);
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        take_b(response, 0);
        check(config_sigma == 32'h4444_4444 && !config_enable, "both queued writes done in order");

        // second read waits for the R response
        send_ar(12'h000, 0);
        araddr = 12'h01C;
        arvalid = 1'b1;
        repeat (5) begin
            check(!arready, "arready low while an R response is pending");
            @(negedge axi_clk);
        end
        take_r(data, response, 0);
        check(data == 32'h4D49_4E56, "first read data");
        while (!arready) @(negedge axi_clk);
        @(negedge axi_clk);
        arvalid = 1'b0;
        take_r(data, response, 0);
        check(data == 32'd4, "second read data");

        // random writes and reads with back-pressure
        for (int step = 0; step < 200; step++) begin
            logic [31:0] value;
            value = $urandom;
            write(12'h008, value, 4'hF, $urandom % 3, $urandom % 3, response);
            expect_read(12'h008, value, OKAY, "random SIGMA");
        end

        // ----------------------------------------------------------------
        // AXI reset in mid-traffic
        // ----------------------------------------------------------------
        write(12'h004, 32'h1, 4'hF, 0, 0, response);
        write(12'h008, 32'h0BAD_F00D, 4'hF, 0, 0, response);
        fork
            send_aw(12'h008, 0);
        join
        send_ar(12'h008, 0);

        // Hold every valid and every ready high through the reset, so that
        // any ready or valid from the slave would make a transfer.
        awaddr = 12'h004;
        awvalid = 1'b1;
        wdata = 32'h1;
        wstrb = 4'hF;
        wvalid = 1'b1;
        araddr = 12'h008;
        arvalid = 1'b1;
        bready = 1'b1;
        rready = 1'b1;
        #2 axi_rst_n = 1'b0;
        begin
            int fall_edge;
            int rise_edge;
            fall_edge = edge_count;

            // transfers on the first three edges after the fall may be lost
            repeat (3) @(negedge axi_clk);
            handshakes = 0;
            repeat (9) @(negedge axi_clk);
            #2 axi_rst_n = 1'b1;
            rise_edge = edge_count;
            for (int wait_edges = 0; wait_edges < 3; wait_edges++) begin
                check(!awready && !wready && !arready && !bvalid && !rvalid,
                      "every ready and valid low until the third edge after the rise");
                @(negedge axi_clk);
            end
            check(handshakes == 0, "no transfer during reset");
            check(config_enable == 1'b0 && config_sigma == 32'h0001_0000, "AXI reset restores CTRL and SIGMA");
            check(rise_edge - fall_edge == 12, "reset held for twelve edges");
        end

        // first access after the reset: already offered, accepted on the
        // fourth edge after the rise
        while (!(awready && wready && arready)) @(negedge axi_clk);
        @(negedge axi_clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        while (!rvalid) @(negedge axi_clk);
        check(rdata == 32'h0001_0000 && rresp == OKAY, "first read after reset returns the default SIGMA");
        while (!bvalid) @(negedge axi_clk);
        check(bresp == OKAY, "first write after reset answered");
        @(negedge axi_clk);
        bready = 1'b0;
        rready = 1'b0;
        check(config_enable == 1'b1, "first write after reset sets ENABLE");
        expect_read(12'h004, 32'h1, OKAY, "CTRL after the first write");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
