// ============================================================================
// gram_in_tb.sv : unit test of the Gram input and loader
// ============================================================================

module gram_in_tb;

    parameter int COLUMNS = 4;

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
    logic                  rst_n = 1'b0;
    logic                  rst_n_sync;
    logic [127:0]          gram_data = '0;
    logic                  gram_last = 1'b0;
    logic                  gram_valid = 1'b0;
    logic                  gram_ready;
    logic                  in_matrix_ready;
    logic                  load_start = 1'b0;
    logic [31:0]           load_sigma = '0;
    logic [COLUMNS-1:0]    load_valid;
    logic [COLUMNS*4-1:0]  load_row;
    logic [COLUMNS*4-1:0]  load_col;
    logic [COLUMNS*34-1:0] load_data;
    logic                  load_done;
    logic [15:0]           frame_error_count;
    logic                  frame_error_sticky;
    logic [1:0]            status_clear = 2'b00;

    minv_reset_sync sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (rst_n_sync)
    );

    minv_gram_in #(.COLUMNS(COLUMNS)) dut (
        .clk                (clk),
        .rst_n_sync         (rst_n_sync),
        .gram_data          (gram_data),
        .gram_last          (gram_last),
        .gram_valid         (gram_valid),
        .gram_ready         (gram_ready),
        .in_matrix_ready    (in_matrix_ready),
        .load_start         (load_start),
        .load_sigma         (load_sigma),
        .load_valid         (load_valid),
        .load_row           (load_row),
        .load_col           (load_col),
        .load_data          (load_data),
        .load_done          (load_done),
        .frame_error_count  (frame_error_count),
        .frame_error_sticky (frame_error_sticky),
        .status_clear       (status_clear)
    );

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------
    typedef logic [127:0] beat_t;
    typedef logic [64*128-1:0] matrix_t;

    matrix_t     kept [$];
    beat_t       frame [$];
    int          expected_errors = 0;
    int          matrices_loaded = 0;
    int          longest_load = 0;
    int          shortest_load = 1000;
    bit          in_reset = 1'b1;
    bit          engine_enable = 1'b1;
    int          reset_fall_edge = -100;
    int          reset_rise_edge = -100;
    int          beats_taken = 0;
    bit          engine_busy = 1'b0;
    bit          seen [16][16];
    int          seen_count;
    int          last_element_edge;
    int          start_edge;
    logic [31:0] active_sigma;


    function automatic int owner(input int row);
        int group;
        int position;
        group = row / COLUMNS;
        position = row % COLUMNS;
        return (group % 2 == 0) ? position : COLUMNS - 1 - position;
    endfunction

    function automatic logic [33:0] expected_element(input matrix_t matrix, input int row, input int col,
                                                      input logic [31:0] sigma);
        logic [31:0]        element;
        logic signed [15:0] part_i;
        logic signed [15:0] part_q;
        longint             sum;
        element = matrix[(row * 4 + col / 4) * 128 + (col % 4) * 32 +: 32];
        part_i = element[31:16];
        part_q = element[15:0];
        if (row != col) begin
            return {part_i[15], part_i, part_q[15], part_q};
        end
        sum = longint'(part_i) + ((longint'(sigma) + 32768) >>> 16);
        if (sum > 65535) begin
            sum = 65535;
        end
        return {17'(sum), 17'd0};
    endfunction

    // ------------------------------------------------------------------------
    // Stream monitor and transfer rules
    // ------------------------------------------------------------------------
    // Outputs are registers, so at the rising edge this block sees the
    // values that the edge samples.
    always @(posedge clk) begin
        edge_count++;
        if (gram_valid && gram_ready) begin
            check(!(edge_count >= reset_fall_edge + 4 && edge_count <= reset_rise_edge + 3),
                  "no beat taken from the fourth edge after the reset falls to the third after it rises");
            beats_taken++;
            if (!in_reset) begin
                frame.push_back(gram_data);
                if (gram_last) begin
                    if (frame.size() == 64) begin
                        matrix_t matrix;
                        for (int index = 0; index < 64; index++) begin
                            matrix[index*128 +: 128] = frame[index];
                        end
                        kept.push_back(matrix);
                    end else begin
                        expected_errors++;
                    end
                    frame.delete();
                end
            end
        end
        if (!in_reset && rst_n && edge_count > reset_rise_edge + 3 && !gram_ready) begin
            check(kept.size() >= 2, "gram_ready low only with two complete matrices held");
        end
    end

    // ------------------------------------------------------------------------
    // Engine model
    // ------------------------------------------------------------------------
    task automatic run_load();
        int wait_cycles;
        wait_cycles = $urandom % 4;
        repeat (wait_cycles) @(negedge clk);
        while (!in_matrix_ready || !engine_enable || in_reset) @(negedge clk);
        case ($urandom % 5)
            0: active_sigma = 32'h0;
            1: active_sigma = 32'hFFFF_FFFF;
            2: active_sigma = 32'h0000_7FFF;
            default: active_sigma = $urandom;
        endcase
        load_sigma = active_sigma;
        load_start = 1'b1;
        engine_busy = 1'b1;
        @(negedge clk);
        load_start = 1'b0;
        while (!load_done && engine_busy) @(negedge clk);
    endtask

    always @(posedge clk) begin
        if (engine_busy && !in_reset) begin
            for (int column = 0; column < COLUMNS; column++) begin
                if (load_valid[column]) begin
                    int row;
                    int col;
                    row = int'(load_row[column*4 +: 4]);
                    col = int'(load_col[column*4 +: 4]);
                    check(col >= row, "upper triangle only");
                    check(owner(row) == column, "element on the lane of its row");
                    check(!seen[row][col], "element delivered once");
                    seen[row][col] = 1'b1;
                    seen_count++;
                    check(kept.size() > 0, "load with a kept matrix");
                    if (kept.size() > 0) begin
                        check(load_data[column*34 +: 34] == expected_element(kept[0], row, col, active_sigma),
                              "element data and regularization");
                    end
                    last_element_edge = edge_count;
                end
            end
            if (load_done) begin
                int cycles;
                check(seen_count == 136, "all 136 upper elements delivered");
                check(last_element_edge == edge_count - 1, "load_done in the cycle after the last element");
                cycles = edge_count - start_edge;
                if (cycles > longest_load) longest_load = cycles;
                if (cycles < shortest_load) shortest_load = cycles;
                void'(kept.pop_front());
                matrices_loaded++;
                engine_busy = load_start;
            end
        end

        // A new load may start on the edge that sees the last load_done.
        if (load_start) begin
            check(in_matrix_ready, "load_start only with a matrix ready");
            foreach (seen[row, col]) begin
                seen[row][col] = 1'b0;
            end
            seen_count = 0;
            start_edge = edge_count;
        end
    end

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------
    int gap_percent = 20;

    task automatic send_frame(input int length);
        int index;
        index = 0;
        while (index < length) begin
            if (($urandom % 100) < gap_percent) begin
                gram_valid = 1'b0;
                gram_data = {4{$urandom}};
                @(negedge clk);
            end else begin
                logic taken;
                gram_valid = 1'b1;
                gram_data = {$urandom, $urandom, $urandom, $urandom};
                gram_last = index == length - 1;
                taken = gram_ready;
                @(negedge clk);
                if (taken) begin
                    index++;
                end else if (($urandom % 2) == 0) begin
                    // withdraw the offered beat
                    gram_valid = 1'b0;
                    @(negedge clk);
                end
            end
        end
        gram_valid = 1'b0;
        gram_last = 1'b0;
    endtask

    task automatic settle();
        int guard;
        guard = 0;
        while ((kept.size() > 0 || engine_busy) && guard < 5000) begin
            @(negedge clk);
            guard++;
        end
        check(guard < 5000, "every kept matrix loaded");
    endtask

    task automatic apply_reset(input int hold_cycles);
        #2 rst_n = 1'b0;
        reset_fall_edge = edge_count;
        repeat (3) @(negedge clk);
        in_reset = 1'b1;
        kept.delete();
        frame.delete();
        expected_errors = 0;
        engine_busy = 1'b0;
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
        rst_n = 1'b1;
        reset_rise_edge = edge_count;
        repeat (3) @(negedge clk);
        in_reset = 1'b0;

        fork
            forever run_load();
            begin
                // back to back good frames
                gap_percent = 0;
                repeat (6) send_frame(64);
                settle();
                check(longest_load <= ((COLUMNS == 3) ? 60 : 48), "load time");

                // random gaps and withdrawn beats
                gap_percent = 30;
                repeat (4) send_frame(64);

                // short, long and good frames
                send_frame(1);
                send_frame(63);
                send_frame(64);
                send_frame(65);
                send_frame(64);
                send_frame(130);
                send_frame(64);
                send_frame(12);
                send_frame(64);
                settle();
                check(frame_error_count == 16'(expected_errors), "frame error count");
                check(frame_error_sticky == (expected_errors != 0), "frame error sticky");

                // clear as the AXI side drives it, two core cycles
                @(negedge clk);
                status_clear = 2'b10;
                repeat (2) @(negedge clk);
                status_clear = 2'b00;
                check(!frame_error_sticky, "sticky cleared");
                check(frame_error_count == 16'(expected_errors), "count kept over a clear");

                // an error on either core cycle of a clear stays set
                gap_percent = 0;
                for (int offset = 0; offset < 2; offset++) begin
                    status_clear = 2'b10;
                    repeat (2) @(negedge clk);
                    status_clear = 2'b00;
                    check(!frame_error_sticky, "sticky clear before the error");
                    fork
                        send_frame(5);
                        begin
                            // The last beat is taken on the next edge and the error
                            // counted on the one after, which falls in the second
                            // cycle of the clear for offset 0 and in the first for 1.
                            do begin
                                @(negedge clk);
                                #1;
                            end while (!(gram_valid && gram_last && gram_ready));
                            repeat (offset) @(negedge clk);
                            status_clear = 2'b10;
                            repeat (2) @(negedge clk);
                            status_clear = 2'b00;
                        end
                    join
                    repeat (3) @(negedge clk);
                    check(frame_error_sticky, "error in a cycle of the clear keeps the sticky bit");
                end
                status_clear = 2'b11;
                repeat (2) @(negedge clk);
                status_clear = 2'b00;

                // input slots full: the engine holds off
                engine_enable = 1'b0;
                gap_percent = 0;
                fork
                    repeat (3) send_frame(64);
                    begin
                        repeat (200) @(negedge clk);
                        check(!gram_ready, "gram_ready low with both slots full");
                        check(kept.size() == 2 || kept.size() == 3, "two matrices held");
                        engine_enable = 1'b1;
                    end
                join
                settle();

                // core reset in mid-frame, the stream resuming on beat 21
                gap_percent = 0;
                fork
                    begin
                        send_frame(64);
                        send_frame(64);
                    end
                    begin
                        repeat (64 + 20) @(negedge clk);
                        apply_reset(10);
                    end
                join
                repeat (3) @(negedge clk);
                check(frame_error_count == 16'(expected_errors) && expected_errors == 1, "after reset, only the cut frame counted");
                fork
                    send_frame(64);
                    send_frame(64);
                join
                settle();

                // core reset during a load, beat offered in the first cycle
                engine_enable = 1'b0;
                send_frame(64);
                repeat (5) @(negedge clk);
                engine_enable = 1'b1;
                while (!engine_busy) @(negedge clk);
                repeat (10) @(negedge clk);
                gram_valid = 1'b1;
                gram_last = 1'b0;
                gram_data = {4{32'h5A5A_5A5A}};
                apply_reset(6);
                beats_taken = 0;
                @(posedge clk);
                #1 check(beats_taken == 1, "beat offered in the first cycle taken on the fourth edge");
                @(negedge clk);
                check(frame_error_count == 16'd0 && !frame_error_sticky, "status cleared by the core reset");
                gram_valid = 1'b0;
                gap_percent = 10;
                send_frame(63);
                send_frame(64);
                send_frame(64);
                settle();
                check(frame_error_count == 16'd0 && expected_errors == 0, "the beat after the reset starts a kept frame");

                $display("loads %0d, %0d to %0d cycles from load_start to load_done",
                         matrices_loaded, shortest_load, longest_load);
                $display("%0d passed, %0d failed", passed, failed);
                $finish;
            end
        join
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
