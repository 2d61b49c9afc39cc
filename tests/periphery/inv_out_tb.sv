// ============================================================================
// inv_out_tb.sv : unit test of the inverse output
// ============================================================================

module inv_out_tb;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    int passed = 0;
    int failed = 0;
    int edge_count = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed < 20) begin
                $display("FAIL %s at edge %0d", what, edge_count);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------
    logic         rst_n = 1'b0;
    logic         rst_n_sync;
    logic         out_slot_free;
    logic         result_valid = 1'b0;
    logic [3:0]   result_row = '0;
    logic [1:0]   result_beat = '0;
    logic [127:0] result_data = '0;
    logic [7:0]   result_exponent = '0;
    logic         result_error = 1'b0;
    logic         result_last = 1'b0;
    logic [127:0] inv_data;
    logic [7:0]   inv_exp;
    logic         inv_err;
    logic         inv_last;
    logic         inv_valid;
    logic         inv_ready = 1'b0;

    minv_reset_sync sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (rst_n_sync)
    );

    minv_inv_out dut (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .out_slot_free   (out_slot_free),
        .result_valid    (result_valid),
        .result_row      (result_row),
        .result_beat     (result_beat),
        .result_data     (result_data),
        .result_exponent (result_exponent),
        .result_error    (result_error),
        .result_last     (result_last),
        .inv_data        (inv_data),
        .inv_exp         (inv_exp),
        .inv_err         (inv_err),
        .inv_last        (inv_last),
        .inv_valid       (inv_valid),
        .inv_ready       (inv_ready)
    );

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------
    // One expected beat: {last, err, exp, data}
    typedef logic [137:0] beat_t;

    beat_t expected [$];
    int    ready_percent = 100;
    int    reset_fall_edge = -100;
    int    reset_rise_edge = -100;
    bit    in_reset = 1'b1;
    int    beats_received = 0;
    int    matrices_received = 0;
    int    first_beat_edge;
    int    bubble_cycles = 0;
    beat_t held_beat;
    bit    held = 1'b0;

    // Sink and checks, sampled at the rising edge
    always @(posedge clk) begin
        edge_count++;
        if (inv_valid) begin
            check(!(edge_count >= reset_fall_edge + 4 && edge_count <= reset_rise_edge + 3),
                  "inv_valid low from the fourth edge after the reset falls to the third after it rises");
        end
        if (held && !in_reset && edge_count > reset_rise_edge + 3) begin
            check(inv_valid && {inv_last, inv_err, inv_exp, inv_data} == held_beat, "offered beat held until taken");
        end
        held = 1'b0;
        if (inv_valid && !inv_ready) begin
            held = 1'b1;
            held_beat = {inv_last, inv_err, inv_exp, inv_data};
        end
        if (inv_valid && inv_ready && !in_reset) begin
            check(expected.size() > 0, "beat expected");
            if (expected.size() > 0) begin
                check({inv_last, inv_err, inv_exp, inv_data} == expected[0], "beat data, exponent, error and last");
                void'(expected.pop_front());
            end
            beats_received++;
            if (inv_last) begin
                matrices_received++;
            end
        end
    end

    always @(negedge clk) begin
        inv_ready = ($urandom % 100) < ready_percent;
    end

    // ------------------------------------------------------------------------
    // Engine model
    // ------------------------------------------------------------------------
    int writes_done;
    bit abort_write = 1'b0;

    task automatic write_matrix(input int gap_percent, input bit error_flag);
        logic [127:0] data [64];
        logic [7:0]   row_exponent [16];
        int           order [64];

        @(negedge clk);
        while (!out_slot_free) @(negedge clk);
        for (int index = 0; index < 64; index++) begin
            data[index] = {$urandom, $urandom, $urandom, $urandom};
            order[index] = index;
        end
        foreach (row_exponent[row]) begin
            row_exponent[row] = 8'($urandom);
        end
        for (int index = 63; index > 0; index--) begin
            int other;
            int swap;
            other = $urandom % (index + 1);
            swap = order[index];
            order[index] = order[other];
            order[other] = swap;
        end
        writes_done = 0;
        for (int index = 0; index < 64; index++) begin
            while (($urandom % 100) < gap_percent) begin
                result_valid = 1'b0;
                @(negedge clk);
            end
            if (abort_write) begin
                break;
            end
            result_valid = 1'b1;
            result_row = 4'(order[index] / 4);
            result_beat = 2'(order[index] % 4);
            result_data = data[order[index]];
            result_exponent = row_exponent[order[index] / 4];
            // the flag may rise on any write of the matrix
            result_error = error_flag && index == 30;
            result_last = index == 63;
            @(negedge clk);
            writes_done++;
        end
        result_valid = 1'b0;
        result_last = 1'b0;
        result_error = 1'b0;
        if (!abort_write) begin
            for (int index = 0; index < 64; index++) begin
                expected.push_back({index == 63, error_flag, row_exponent[index / 4], data[index]});
            end
        end
    endtask

    task automatic drain();
        int guard;
        guard = 0;
        while (expected.size() > 0 && guard < 20000) begin
            @(negedge clk);
            guard++;
        end
        check(guard < 20000, "every matrix sent");
    endtask

    task automatic apply_reset(input int hold_cycles);
        #2 rst_n = 1'b0;
        reset_fall_edge = edge_count;
        repeat (3) @(negedge clk);
        in_reset = 1'b1;
        expected.delete();
        repeat (hold_cycles) @(negedge clk);
        #2 rst_n = 1'b1;
        reset_rise_edge = edge_count;
        @(posedge clk);
        @(posedge clk);
        @(posedge clk);
        #1 in_reset = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        repeat (4) @(negedge clk);
        check(!out_slot_free && !inv_valid, "slot and stream closed in reset");
        rst_n = 1'b1;
        reset_rise_edge = edge_count;
        repeat (3) @(negedge clk);
        in_reset = 1'b0;
        check(out_slot_free, "slot free after reset");
        check((^{out_slot_free, inv_valid, inv_last, inv_err}) !== 1'bx, "control outputs known after reset");

        // full rate: 64 beats on 64 consecutive edges
        ready_percent = 100;
        write_matrix(0, 1'b0);
        begin
            int start_edge;
            while (!inv_valid) @(negedge clk);
            start_edge = edge_count;
            while (expected.size() > 0) @(negedge clk);
            check(edge_count - start_edge == 64, "a matrix leaves in 64 cycles with inv_ready high");
        end

        // random gaps, back-pressure, error flags
        ready_percent = 60;
        fork
            for (int matrix = 0; matrix < 6; matrix++) begin
                write_matrix(20, matrix % 3 == 1);
            end
        join
        drain();

        // output slots full
        ready_percent = 0;
        write_matrix(0, 1'b1);
        write_matrix(0, 1'b0);
        repeat (4) @(negedge clk);
        check(!out_slot_free, "no slot free with two matrices held");
        repeat (50) @(negedge clk);
        check(inv_valid && !out_slot_free, "held matrices wait");
        fork
            write_matrix(0, 1'b0);
            begin
                repeat (20) @(negedge clk);
                ready_percent = 50;
            end
        join
        drain();

        // core reset while a matrix leaves and another is written
        ready_percent = 70;
        write_matrix(0, 1'b0);
        fork
            write_matrix(10, 1'b1);
            begin
                repeat (40) @(negedge clk);
                abort_write = 1'b1;
                apply_reset(10);
            end
        join
        abort_write = 1'b0;
        check(writes_done < 64, "write cut by the reset");
        check(!inv_valid, "stream empty after the reset");
        check((^{out_slot_free, inv_valid, inv_last, inv_err}) !== 1'bx, "control outputs known after the second reset");

        // access in the first cycle after the reset: a write, with the sink ready
        ready_percent = 100;
        write_matrix(0, 1'b0);
        write_matrix(5, 1'b1);
        drain();
        check(matrices_received >= 10, "matrices received");

        $display("%0d beats in %0d matrices", beats_received, matrices_received);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
