// ============================================================================
// canby_minv_tb.sv : self-checking top-level testbench
// ============================================================================

module canby_minv_tb;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int BEATS         = 64;
    localparam int MAX_MATRICES  = 16;
    localparam int SET_SPAN      = MAX_MATRICES * BEATS;
    localparam int MAX_ERRORS    = 10;
    localparam int AXI_TIMEOUT   = 200;
    localparam int MATRIX_CYCLES = 4000;
    localparam int HOLD_CYCLES   = 3000;
    localparam int FLAG_CYCLES   = 40;

    // 16 clamped pivots, 16 saturated diagonals and one count for saturation
    localparam int MATRIX_CLAMPS = 33;

    // steady-state cycles an inversion, measured and limit, for C = 3, 4, 5
    localparam int INVERSION_CYCLES [3] = '{1391, 1037, 1079};
    localparam int INVERSION_LIMIT  [3] = '{1300, 1100, 950};

    localparam int SET_WORKLOAD      = 0;
    localparam int SET_BASIC         = 1;
    localparam int SET_EDGES         = 2;
    localparam int SET_NOSIGMA       = 3;
    localparam int SET_TINYSIGMA     = 4;
    localparam int SET_UNITSIGMA     = 5;
    localparam int SET_FULLSIGMA     = 6;
    localparam int SET_RBOUND        = 7;
    localparam int SET_RBOUNDZERO    = 8;
    localparam int SET_COUPLED       = 9;
    localparam int SET_WIDESHIFT     = 10;
    localparam int SET_WIDESHIFTZERO = 11;
    localparam int SETS              = 12;

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_CTRL         = 12'h004;
    localparam logic [11:0] ADDR_SIGMA        = 12'h008;
    localparam logic [11:0] ADDR_STATUS       = 12'h00C;
    localparam logic [11:0] ADDR_CLAMP_COUNT  = 12'h010;
    localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h014;
    localparam logic [11:0] ADDR_MATRIX_COUNT = 12'h018;
    localparam logic [11:0] ADDR_COLUMNS      = 12'h01C;

    localparam logic [31:0] ID_VALUE      = 32'h4D49_4E56;
    localparam logic [31:0] SIGMA_DEFAULT = 32'h0001_0000;
    localparam logic [31:0] STATUS_CLAMP  = 32'h0000_0001;
    localparam logic [31:0] STATUS_FRAME  = 32'h0000_0002;
    localparam logic [31:0] STATUS_BUSY   = 32'h0000_0004;
    localparam logic [1:0]  RESP_OKAY     = 2'b00;
    localparam logic [1:0]  RESP_SLVERR   = 2'b10;

    localparam int ORDER_TOGETHER = 0;
    localparam int ORDER_AW_FIRST = 1;
    localparam int ORDER_W_FIRST  = 2;

    localparam int OPEN_ADDRESS  = 0;
    localparam int OPEN_DATA     = 1;
    localparam int OPEN_RESPONSE = 2;

    localparam logic [15:0] NO_PAUSE = 16'hFFFF;

    typedef struct packed {
        logic [7:0]  set;
        logic [7:0]  matrix;
        logic [15:0] length;
        logic [15:0] first_beat;
        logic [15:0] pause_after;
        logic [15:0] idle_before;
    } frame_plan_t;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         clk;
    logic         axi_clk;
    logic         rst_n;
    logic         axi_rst_n;

    logic [127:0] gram_data;
    logic         gram_last;
    logic         gram_valid;
    logic         gram_ready;

    logic [127:0] inv_data;
    logic [7:0]   inv_exp;
    logic         inv_err;
    logic         inv_last;
    logic         inv_valid;
    logic         inv_ready;

    logic [255:0] smp_in_data;
    logic         smp_in_valid;
    logic [255:0] smp_out_data;
    logic         smp_out_valid;

    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;

    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    canby_minv dut (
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
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    real    period_ns;
    longint cycle = 0;

    // Both clocks change in one step of this process. axi_clk toggles on
    // every clk rising edge, so its rising edges fall on every second one.
    initial begin
        int period_ps;
        int high_ps;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.943;
        period_ps = int'(period_ns * 1000.0);
        high_ps   = period_ps / 2;
        clk       = 1'b0;
        axi_clk   = 1'b0;
        forever begin
            #((period_ps - high_ps) * 1ps);
            clk     = 1'b1;
            axi_clk = ~axi_clk;
            #(high_ps * 1ps);
            clk     = 1'b0;
        end
    end

    // Posedge processes read a stable count, and axi_clk rises where it is even.
    always @(negedge clk)
        cycle <= cycle + 1;

    // ========================================================================
    // Sample bus
    // ========================================================================
    int unsigned sample_cycles;
    int unsigned sample_errors;

    canby_minv_tb_sample sample (
        .clk            (clk),
        .smp_in_data    (smp_in_data),
        .smp_in_valid   (smp_in_valid),
        .smp_out_data   (smp_out_data),
        .smp_out_valid  (smp_out_valid),
        .checked_cycles (sample_cycles),
        .error_count    (sample_errors)
    );

    // ========================================================================
    // Bench state
    // ========================================================================
    // Gram driver
    frame_plan_t  frame_queue [$];
    frame_plan_t  active_frame;
    bit           frame_active          = 1'b0;
    int           frame_position        = 0;
    int           idle_left             = 0;
    bit           gram_paused           = 1'b0;
    int           gram_valid_percent    = 100;
    int           gram_withdraw_percent = 0;
    longint       gram_beats_accepted   = 0;
    longint       gram_stall_cycles     = 0;
    longint       gram_accept_cycle [$];

    // input framing model and scoreboard
    int           expected_queue [$];
    int           input_beats           = 0;
    bit           input_in_order        = 1'b0;
    int           input_matrix          = 0;
    int           expected_frame_errors = 0;
    bit           expected_frame_sticky = 1'b0;
    bit           expected_clamp_sticky = 1'b0;
    int           frame_error_phase [2] = '{0, 0};
    int           output_beat           = 0;
    bit           output_mismatch       = 1'b0;
    int           outputs_done          = 0;
    int           outputs_since_reset   = 0;
    int           error_matrices        = 0;
    int           exact_checks          = 0;
    int           matrix_outputs [SETS*MAX_MATRICES] = '{default: 0};
    longint       last_beat_cycle [$];
    int           inv_ready_percent     = 100;
    bit           inv_hold_pending      = 1'b0;
    logic [137:0] inv_hold_value        = '0;
    bit           hold_last_beat        = 1'b0;
    int           flag_window           = 0;
    bit           was_in_reset          = 1'b0;

    // inverse cut by a core reset, and the beats it had sent
    bit           partial_watch         = 1'b0;
    int           partial_matrix        = 0;
    int           partial_beats         = 0;

    // Histories start at all ones so that nothing is judged on the first
    // three edges, before the power-up reset has reached the registers.
    logic [3:0]   rst_history           = 4'hF;
    logic [3:0]   axi_rst_history       = 4'hF;
    bit           core_reset_seen       = 1'b0;
    bit           axi_reset_seen        = 1'b0;

    // AXI4-Lite monitor
    int           writes_open           = 0;
    int           reads_open            = 0;
    bit           b_hold_pending        = 1'b0;
    bit           r_hold_pending        = 1'b0;
    logic [1:0]   b_hold_value          = '0;
    logic [33:0]  r_hold_value          = '0;

    // ========================================================================
    // Reporting
    // ========================================================================
    string test_name;
    int    error_count = 0;
    bit    finished    = 1'b0;
    int    watchdog_cycles;

    task automatic finish_run();
        int total;

        if (finished)
            return;
        finished = 1'b1;
        total = error_count + int'(sample_errors);
        if (sample_cycles < 100) begin
            $display("BENCH FAIL %s: sample bus checked on only %0d cycles", test_name, sample_cycles);
            total++;
        end
        $display("summary %s: %0d inverses checked, %0d sample bus cycles checked, %0d errors, %0d cycles",
                 test_name, outputs_done, sample_cycles, total, cycle);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic fail(input string message);
        error_count++;
        if (error_count <= MAX_ERRORS)
            $display("BENCH FAIL %s at cycle %0d: %s", test_name, cycle, message);
        if (error_count >= MAX_ERRORS)
            finish_run();
    endtask

    task automatic fatal(input string message);
        fail(message);
        finish_run();
    endtask

    function automatic string register_name(input logic [11:0] address);
        case (address)
            ADDR_ID:           return "ID";
            ADDR_CTRL:         return "CTRL";
            ADDR_SIGMA:        return "SIGMA";
            ADDR_STATUS:       return "STATUS";
            ADDR_CLAMP_COUNT:  return "CLAMP_COUNT";
            ADDR_FRAME_ERRORS: return "FRAME_ERRORS";
            ADDR_MATRIX_COUNT: return "MATRIX_COUNT";
            ADDR_COLUMNS:      return "COLUMNS";
            default:           return $sformatf("0x%03x", address);
        endcase
    endfunction

    // watchdog and early stop
    always @(negedge clk) begin
        if (!finished && cycle > longint'(watchdog_cycles))
            fatal($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
        if (!finished && sample_errors >= MAX_ERRORS)
            finish_run();
    end

    // ========================================================================
    // Test vectors
    // ========================================================================
    logic [31:0]  info_words  [0:2];
    logic [127:0] gram_vector [0:SETS*SET_SPAN-1];
    logic [139:0] inv_vector  [0:SETS*SET_SPAN-1];
    int           set_matrices [SETS];
    logic [31:0]  set_sigma    [SETS];
    int           set_clamps   [SETS] = '{default: -1};

    function automatic string set_name(input int set);
        case (set)
            SET_WORKLOAD:      return "workload";
            SET_BASIC:         return "basic";
            SET_EDGES:         return "edges";
            SET_NOSIGMA:       return "nosigma";
            SET_TINYSIGMA:     return "tinysigma";
            SET_UNITSIGMA:     return "unitsigma";
            SET_FULLSIGMA:     return "fullsigma";
            SET_RBOUND:        return "rbound";
            SET_RBOUNDZERO:    return "rboundzero";
            SET_WIDESHIFT:     return "wideshift";
            SET_WIDESHIFTZERO: return "wideshiftzero";
            default:           return "coupled";
        endcase
    endfunction

    // A missing or short file only warns in $readmemh, so every word it
    // should fill is preset to a value that no generated line can hold.
    task automatic load_set(input int set);
        string base;
        int    first;
        int    count;

        base = {"tests/cases/", set_name(set)};
        info_words[0] = 32'hFFFF_FFFF;
        info_words[1] = 32'hFFFF_FFFF;
        info_words[2] = 32'hFFFF_FFFF;
        $readmemh({base, ".info.hex"}, info_words);
        count = int'(info_words[0]);
        if (count < 1 || count > MAX_MATRICES)
            fatal($sformatf("%s.info.hex: unreadable or out of range matrix count 0x%08x", base, info_words[0]));
        if (info_words[2] > 32'(MATRIX_CLAMPS * count))
            fatal($sformatf("%s.info.hex: clamp total missing or above %0d a matrix (0x%08x)", base, MATRIX_CLAMPS,
                            info_words[2]));
        set_matrices[set] = count;
        set_sigma[set]    = info_words[1];
        set_clamps[set]   = int'(info_words[2]);

        first = set * SET_SPAN;
        for (int index = 0; index < SET_SPAN; index++)
            inv_vector[first + index] = {3'b111, 137'd0};
        $readmemh({base, ".gram.hex"}, gram_vector, first, first + count * BEATS - 1);
        $readmemh({base, ".inv.hex"}, inv_vector, first, first + count * BEATS - 1);
        for (int index = 0; index < count * BEATS; index++)
            if (inv_vector[first + index][139:137] != 3'b000)
                fatal($sformatf("%s.inv.hex: line for beat %0d missing or malformed", base, index));

        $display("cases %s: %0d matrices, SIGMA 0x%08x, %0d clamped pivots", set_name(set), count, set_sigma[set],
                 set_clamps[set]);
    endtask

    // ========================================================================
    // Gram stream driver
    // ========================================================================
    task automatic queue_frame(input int set, input int matrix, input int length,
                               input int first_beat, input int pause_after, input int idle_before);
        frame_plan_t plan;

        plan.set         = 8'(set);
        plan.matrix      = 8'(matrix);
        plan.length      = 16'(length);
        plan.first_beat  = 16'(first_beat);
        plan.pause_after = (pause_after < 0) ? NO_PAUSE : 16'(pause_after);
        plan.idle_before = 16'(idle_before);
        frame_queue.push_back(plan);
    endtask

    task automatic queue_matrix(input int set, input int matrix);
        queue_frame(set, matrix, BEATS, 0, -1, 0);
    endtask

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    task automatic drive_gram();
        int source;

        if (gram_valid && !gram_ready) begin
            if ($urandom_range(99) >= gram_withdraw_percent)
                return;
        end

        if (!frame_active && !gram_paused && frame_queue.size() > 0) begin
            active_frame   = frame_queue.pop_front();
            frame_active   = 1'b1;
            frame_position = 0;
            idle_left      = int'(active_frame.idle_before);
        end

        if (frame_active && idle_left > 0) begin
            idle_left--;
        end else if (frame_active && !gram_paused && $urandom_range(99) < gram_valid_percent) begin
            source = (int'(active_frame.first_beat) + frame_position) % BEATS;
            gram_valid <= 1'b1;
            gram_data  <= gram_vector[int'(active_frame.set) * SET_SPAN + int'(active_frame.matrix) * BEATS + source];
            gram_last  <= (frame_position == int'(active_frame.length) - 1);
            return;
        end

        // idle data and last are noise
        gram_valid <= 1'b0;
        gram_data  <= random_word();
        gram_last  <= 1'($urandom_range(1));
    endtask

    // ========================================================================
    // Input framing model and scoreboard
    // ========================================================================
    task automatic accept_gram_beat();
        int source;
        int matrix_id;

        source    = (int'(active_frame.first_beat) + frame_position) % BEATS;
        matrix_id = int'(active_frame.set) * MAX_MATRICES + int'(active_frame.matrix);
        gram_beats_accepted++;
        if (gram_beats_accepted <= 2 * BEATS)
            gram_accept_cycle.push_back(cycle);

        // driver position
        if (frame_position == int'(active_frame.pause_after))
            gram_paused = 1'b1;
        frame_position++;
        if (frame_position == int'(active_frame.length))
            frame_active = 1'b0;

        // frame as the input counts it
        if (input_beats == 0) begin
            input_matrix   = matrix_id;
            input_in_order = (source == 0);
        end else if (matrix_id != input_matrix || source != input_beats) begin
            input_in_order = 1'b0;
        end
        input_beats++;

        if (gram_last) begin
            if (input_beats == BEATS) begin
                if (input_in_order)
                    expected_queue.push_back(input_matrix);
                else
                    fail("bench sent a 64-beat frame that mixes matrices");
            end else begin
                expected_frame_errors++;
                expected_frame_sticky = 1'b1;
                frame_error_phase[int'(cycle % 2)]++;
            end
            input_beats = 0;
        end
    endtask

    task automatic accept_inverse_beat();
        int           matrix_id;
        logic [139:0] expected;
        logic [139:0] received;
        int           exact_scale;
        longint       exact_value;

        // Preset to a value that no generated line holds, for a beat with
        // no matrix outstanding.
        received = {3'b000, inv_err, inv_exp, inv_data};
        expected = '1;
        if (expected_queue.size() != 0) begin
            matrix_id = expected_queue[0];
            expected  = inv_vector[(matrix_id / MAX_MATRICES) * SET_SPAN + (matrix_id % MAX_MATRICES) * BEATS + output_beat];
        end

        if (partial_watch) begin
            for (int beat = partial_beats; beat < BEATS; beat++)
                if (received != expected && received == inv_vector[(partial_matrix / MAX_MATRICES) * SET_SPAN
                                                                  + (partial_matrix % MAX_MATRICES) * BEATS + beat])
                    fail($sformatf("beat %0d of the inverse cut by the core reset sent after it", beat + 1));
            partial_watch = 1'b0;
        end

        if (expected_queue.size() == 0) begin
            fail($sformatf("inverse beat with no matrix outstanding (inv_last %b)", inv_last));
            return;
        end
        if (received != expected) begin
            output_mismatch = 1'b1;
            fail($sformatf("%s matrix %0d beat %0d: err %b exp %02x data %032x, expected err %b exp %02x data %032x",
                           set_name(matrix_id / MAX_MATRICES), matrix_id % MAX_MATRICES, output_beat,
                           inv_err, inv_exp, inv_data, expected[136], expected[135:128], expected[127:0]));
        end
        if (inv_last != (output_beat == BEATS - 1))
            fail($sformatf("inv_last %b on beat %0d of an inverse", inv_last, output_beat));

        // The wideshift matrix has the exact inverse 8285 / 65536 at (14,14),
        // which is mantissa * 2^(inv_exp - 15).
        if (matrix_id == SET_WIDESHIFT * MAX_MATRICES && output_beat == 59) begin
            exact_checks++;
            exact_scale = int'($signed(inv_exp)) + 1;
            exact_value = longint'($signed(inv_data[95:80]));
            if (exact_scale >= 0 ? (exact_value <<< exact_scale) != 8285 : exact_value != (longint'(8285) <<< -exact_scale))
                fail($sformatf("wideshift element (14,14): mantissa %0d at inv_exp %0d, exact value 8285 / 65536",
                               $signed(inv_data[95:80]), $signed(inv_exp)));
        end

        output_beat++;
        if (inv_last || output_beat == BEATS) begin
            void'(expected_queue.pop_front());
            if (expected[136]) begin
                error_matrices++;
                expected_clamp_sticky = 1'b1;
            end
            matrix_outputs[matrix_id]++;
            // stop at the first wrong inverse
            if (output_mismatch)
                finish_run();
            output_beat = 0;
            outputs_done++;
            outputs_since_reset++;
            last_beat_cycle.push_back(cycle);
        end
    endtask

    // A core reset discards whatever the block held and counted.
    task automatic flush_core_state();
        expected_queue.delete();
        input_beats           = 0;
        output_beat           = 0;
        output_mismatch       = 1'b0;
        outputs_since_reset   = 0;
        error_matrices        = 0;
        matrix_outputs        = '{default: 0};
        expected_frame_errors = 0;
        expected_frame_sticky = 1'b0;
        expected_clamp_sticky = 1'b0;
    endtask

    // The core domain is in reset on every edge from the fourth after rst_n
    // falls to the third after it rises, and the history gives exactly that.
    always @(posedge clk) begin
        bit core_in_reset;

        core_in_reset = !rst_history[2];
        if (core_in_reset)
            core_reset_seen = 1'b1;

        if (core_in_reset && gram_ready)
            fail("gram_ready high while the core is in reset");
        if (core_in_reset && inv_valid)
            fail("inv_valid high while the core is in reset");

        // No inverse can be ready within FLAG_CYCLES of a core reset, since
        // a whole new frame must enter first, so the flags must read 0 too.
        if (was_in_reset && !core_in_reset)
            flag_window = FLAG_CYCLES;
        if (flag_window > 0) begin
            if (inv_valid || inv_last || inv_err)
                fail($sformatf("inv_valid %b inv_last %b inv_err %b on edge %0d after the core reset",
                               inv_valid, inv_last, inv_err, FLAG_CYCLES - flag_window + 1));
            flag_window--;
        end
        was_in_reset = core_in_reset;

        // held output beat
        if (inv_hold_pending && rst_history == 4'hF && rst_n) begin
            if (!inv_valid)
                fail("inv_valid fell before the beat was taken");
            else if ({inv_data, inv_exp, inv_err, inv_last} != inv_hold_value)
                fail("inverse beat changed while inv_ready was low");
        end
        inv_hold_pending = inv_valid && !inv_ready;
        inv_hold_value   = {inv_data, inv_exp, inv_err, inv_last};

        if (core_reset_seen && gram_valid && gram_ready)
            accept_gram_beat();
        else if (gram_valid)
            gram_stall_cycles++;
        if (core_reset_seen && inv_valid && inv_ready)
            accept_inverse_beat();

        if (core_in_reset)
            flush_core_state();

        drive_gram();
        if (hold_last_beat && output_beat == BEATS - 1)
            inv_ready <= 1'b0;
        else
            inv_ready <= ($urandom_range(99) < inv_ready_percent);

        rst_history = {rst_history[2:0], rst_n};
    end

    // ========================================================================
    // AXI4-Lite protocol monitor
    // ========================================================================
    always @(posedge axi_clk) begin
        bit axi_in_reset;

        axi_in_reset = !axi_rst_history[2];
        if (axi_in_reset)
            axi_reset_seen = 1'b1;

        if (axi_in_reset) begin
            if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
                fail("AXI ready or valid high while the AXI side is in reset");
            writes_open    = 0;
            reads_open     = 0;
            b_hold_pending = 1'b0;
            r_hold_pending = 1'b0;
        end else if (axi_reset_seen) begin
            if (s_axil_bvalid && writes_open == 0)
                fail("B response with no write accepted");
            if (s_axil_rvalid && reads_open == 0)
                fail("R response with no read accepted");
            if (b_hold_pending && (!s_axil_bvalid || s_axil_bresp != b_hold_value))
                fail("B response changed before it was taken");
            if (r_hold_pending && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_hold_value))
                fail("R response changed before it was taken");
            b_hold_pending = s_axil_bvalid && !s_axil_bready;
            r_hold_pending = s_axil_rvalid && !s_axil_rready;
            b_hold_value   = s_axil_bresp;
            r_hold_value   = {s_axil_rresp, s_axil_rdata};

            if (s_axil_awvalid && s_axil_awready)
                writes_open++;
            if (s_axil_bvalid && s_axil_bready)
                writes_open--;
            if (s_axil_arvalid && s_axil_arready)
                reads_open++;
            if (s_axil_rvalid && s_axil_rready)
                reads_open--;
        end

        axi_rst_history = {axi_rst_history[2:0], axi_rst_n};
    end

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================
    int axi_response_delay = 0;

    // Handshakes are sampled on the axi_clk edge and the master's outputs
    // change on the following clk falling edge. Verilator commits a
    // nonblocking write from a task before the design's flops sample it.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input int lag, output logic [1:0] response,
                             output longint accepted, output longint answered);
        bit address_sent;
        bit data_sent;
        bit address_done;
        bit data_done;
        bit address_taken;
        bit data_taken;
        bit response_taken;
        int gap;
        int waited;

        @(posedge axi_clk);
        @(negedge clk);
        address_sent = (order != ORDER_W_FIRST);
        data_sent    = (order != ORDER_AW_FIRST);
        if (address_sent) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr  = address;
        end
        if (data_sent) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata  = data;
            s_axil_wstrb  = strobe;
        end
        s_axil_bready = (axi_response_delay == 0);

        // address and data
        address_done = 1'b0;
        data_done    = 1'b0;
        gap          = 0;
        waited       = 0;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            if (s_axil_bvalid)
                fail($sformatf("B response before the write to %s was accepted", register_name(address)));
            address_taken = s_axil_awvalid && s_axil_awready;
            data_taken    = s_axil_wvalid && s_axil_wready;
            accepted      = cycle;
            @(negedge clk);
            if (address_taken) begin
                address_done   = 1'b1;
                s_axil_awvalid = 1'b0;
                s_axil_awaddr  = 12'($urandom);
            end
            if (data_taken) begin
                data_done     = 1'b1;
                s_axil_wvalid = 1'b0;
                s_axil_wdata  = $urandom;
                s_axil_wstrb  = 4'($urandom);
            end
            if (!address_sent && data_done) begin
                if (gap >= lag) begin
                    address_sent   = 1'b1;
                    s_axil_awvalid = 1'b1;
                    s_axil_awaddr  = address;
                end
                gap++;
            end
            if (!data_sent && address_done) begin
                if (gap >= lag) begin
                    data_sent     = 1'b1;
                    s_axil_wvalid = 1'b1;
                    s_axil_wdata  = data;
                    s_axil_wstrb  = strobe;
                end
                gap++;
            end
            waited++;
            if (waited > AXI_TIMEOUT)
                fatal($sformatf("write to %s not accepted", register_name(address)));
        end

        // response
        gap    = 0;
        waited = 0;
        forever begin
            @(posedge axi_clk);
            response_taken = s_axil_bvalid && s_axil_bready;
            response       = s_axil_bresp;
            answered       = cycle;
            if (s_axil_bvalid)
                gap++;
            @(negedge clk);
            if (response_taken)
                break;
            if (gap >= axi_response_delay)
                s_axil_bready = 1'b1;
            waited++;
            if (waited > AXI_TIMEOUT)
                fatal($sformatf("no B response for the write to %s", register_name(address)));
        end
        s_axil_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            output longint accepted);
        bit address_taken;
        bit response_taken;
        int gap;
        int waited;

        @(posedge axi_clk);
        @(negedge clk);
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_rready  = (axi_response_delay == 0);

        waited = 0;
        do begin
            @(posedge axi_clk);
            if (s_axil_rvalid)
                fail($sformatf("R response before the read of %s was accepted", register_name(address)));
            address_taken = s_axil_arvalid && s_axil_arready;
            accepted      = cycle;
            @(negedge clk);
            waited++;
            if (waited > AXI_TIMEOUT)
                fatal($sformatf("read of %s not accepted", register_name(address)));
        end while (!address_taken);
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = 12'($urandom);

        gap    = 0;
        waited = 0;
        forever begin
            @(posedge axi_clk);
            response_taken = s_axil_rvalid && s_axil_rready;
            data           = s_axil_rdata;
            response       = s_axil_rresp;
            if (s_axil_rvalid)
                gap++;
            @(negedge clk);
            if (response_taken)
                break;
            if (gap >= axi_response_delay)
                s_axil_rready = 1'b1;
            waited++;
            if (waited > AXI_TIMEOUT)
                fatal($sformatf("no R response for the read of %s", register_name(address)));
        end
        s_axil_rready = 1'b0;
    endtask

    // Offers a write in part or in whole and a read, and leaves them
    // unanswered with bready and rready low, for an AXI reset to cut off.
    task automatic open_transfers(input int kind);
        bit address_open;
        bit data_open;
        bit read_open;
        bit wait_response;
        int waited;

        @(posedge axi_clk);
        @(negedge clk);
        address_open  = (kind != OPEN_DATA);
        data_open     = (kind != OPEN_ADDRESS);
        read_open     = 1'b1;
        wait_response = (kind == OPEN_RESPONSE);
        s_axil_bready = 1'b0;
        s_axil_rready = 1'b0;
        if (address_open) begin
            s_axil_awvalid = 1'b1;
            s_axil_awaddr  = ADDR_SIGMA;
        end
        if (data_open) begin
            s_axil_wvalid = 1'b1;
            s_axil_wdata  = 32'hFFFF_FFFF;
            s_axil_wstrb  = 4'hF;
        end
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = ADDR_ID;

        waited = 0;
        while (address_open || data_open || read_open || (wait_response && !s_axil_bvalid) || !s_axil_rvalid) begin
            @(posedge axi_clk);
            if (s_axil_awvalid && s_axil_awready)
                address_open = 1'b0;
            if (s_axil_wvalid && s_axil_wready)
                data_open = 1'b0;
            if (s_axil_arvalid && s_axil_arready)
                read_open = 1'b0;
            @(negedge clk);
            if (!address_open)
                s_axil_awvalid = 1'b0;
            if (!data_open)
                s_axil_wvalid = 1'b0;
            if (!read_open)
                s_axil_arvalid = 1'b0;
            waited++;
            if (waited > AXI_TIMEOUT)
                fatal($sformatf("transfers to leave open (case %0d) not taken", kind));
        end
        if (s_axil_bvalid && !wait_response)
            fail("B response for a write that has no data or no address");
    endtask

    // ========================================================================
    // Register access
    // ========================================================================
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        logic [1:0] response;
        longint     accepted;
        longint     answered;

        axi_write(address, data, 4'hF, ORDER_TOGETHER, 0, response, accepted, answered);
        if (response != RESP_OKAY)
            fail($sformatf("write of %s answered %b", register_name(address), response));
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        longint     accepted;

        axi_read(address, data, response, accepted);
        if (response != RESP_OKAY)
            fail($sformatf("read of %s answered %b", register_name(address), response));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
        logic [31:0] value;

        read_register(address, value);
        if (value != expected)
            fail($sformatf("%s reads 0x%08x, expected 0x%08x", register_name(address), value, expected));
    endtask

    task automatic expect_unmapped(input logic [11:0] address);
        logic [31:0] value;
        logic [1:0]  response;
        longint      accepted;
        longint      answered;

        axi_read(address, value, response, accepted);
        if (value != 32'd0 || response != RESP_SLVERR)
            fail($sformatf("read of unmapped 0x%03x gave 0x%08x, response %b", address, value, response));
        axi_write(address, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER, 0, response, accepted, answered);
        if (response != RESP_SLVERR)
            fail($sformatf("write of unmapped 0x%03x answered %b", address, response));
    endtask

    task automatic configure(input int set);
        write_register(ADDR_SIGMA, set_sigma[set]);
        write_register(ADDR_CTRL, 32'd1);
    endtask

    task automatic clear_status(input logic [31:0] bits);
        write_register(ADDR_STATUS, bits);
        @(negedge clk);
        if (bits[0])
            expected_clamp_sticky = 1'b0;
        if (bits[1])
            expected_frame_sticky = 1'b0;
    endtask

    // the design's default column count, unless a run names another
    function automatic int design_columns();
        int columns;

        if (!$value$plusargs("columns=%d", columns))
            columns = 4;
        return columns;
    endfunction

    task automatic check_reset_values();
        expect_register(ADDR_ID, ID_VALUE);
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_SIGMA, SIGMA_DEFAULT);
        expect_register(ADDR_STATUS, 32'd0);
        expect_register(ADDR_CLAMP_COUNT, 32'd0);
        expect_register(ADDR_FRAME_ERRORS, 32'd0);
        expect_register(ADDR_MATRIX_COUNT, 32'd0);
        expect_register(ADDR_COLUMNS, 32'(design_columns()));
    endtask

    task automatic wait_busy(input bit level, input int limit);
        logic [31:0] status;
        longint      deadline;

        deadline = cycle + limit;
        forever begin
            read_register(ADDR_STATUS, status);
            if (status[2] == level)
                break;
            if (cycle > deadline)
                fatal($sformatf("BUSY not %b within %0d cycles", level, limit));
        end
    endtask

    // Every event is in the registers once the last inverse has left, so the
    // counters are read only when the block is drained.
    // The info files give one clamp total a set, and matrices without
    // inv_err add none. The count is known exactly when every inv_err matrix
    // of a set has left the same number of times since the last core reset.
    function automatic int expected_clamp_count();
        int total;
        int runs;
        int first;

        total = 0;
        for (int set = 0; set < SETS; set++) begin
            runs = -1;
            for (int matrix = 0; matrix < set_matrices[set]; matrix++) begin
                first = set * SET_SPAN + matrix * BEATS;
                if (inv_vector[first][136]) begin
                    if (runs < 0)
                        runs = matrix_outputs[set * MAX_MATRICES + matrix];
                    else if (runs != matrix_outputs[set * MAX_MATRICES + matrix])
                        return -1;
                end
            end
            if (runs > 0)
                total += runs * set_clamps[set];
        end
        return total;
    endfunction

    task automatic check_status();
        logic [31:0] value;
        int          expected_clamps;

        @(negedge clk);
        if (expected_queue.size() != 0 || frame_active || frame_queue.size() != 0)
            fail($sformatf("status read with %0d inverses outstanding", expected_queue.size()));

        expect_register(ADDR_MATRIX_COUNT, 32'(outputs_since_reset));
        expect_register(ADDR_FRAME_ERRORS, 32'(expected_frame_errors % 65536));
        read_register(ADDR_CLAMP_COUNT, value);
        if (error_matrices == 0 && value != 0)
            fail($sformatf("CLAMP_COUNT %0d with no inverse marked inv_err", value));
        if (error_matrices != 0 && (value < 32'(error_matrices) || value > 32'(MATRIX_CLAMPS * error_matrices)))
            fail($sformatf("CLAMP_COUNT %0d for %0d inverses marked inv_err", value, error_matrices));
        expected_clamps = expected_clamp_count();
        if (expected_clamps >= 0 && value != 32'(expected_clamps % 65536))
            fail($sformatf("CLAMP_COUNT %0d, the sets' clamp totals give %0d", value, expected_clamps));
        expect_register(ADDR_STATUS, {30'd0, expected_frame_sticky, expected_clamp_sticky});
        $display("status: MATRIX_COUNT %0d, FRAME_ERRORS %0d, CLAMP_COUNT %0d, %0d inverses with inv_err",
                 outputs_since_reset, expected_frame_errors, value, error_matrices);
    endtask

    // ========================================================================
    // Sequencing helpers
    // ========================================================================
    task automatic find_error_matrix(input int set, output int found);
        found = -1;
        for (int matrix = 0; matrix < set_matrices[set] && found < 0; matrix++)
            if (inv_vector[set * SET_SPAN + matrix * BEATS][136])
                found = matrix;
        if (found < 0)
            fatal($sformatf("no matrix of the %s set is marked inv_err", set_name(set)));
    endtask

    task automatic wait_outputs(input int count);
        longint deadline;

        deadline = cycle + longint'(MATRIX_CYCLES) * longint'(count - outputs_done + 1);
        while (outputs_done < count) begin
            @(negedge clk);
            if (cycle > deadline)
                fatal($sformatf("%0d of %0d inverses out", outputs_done, count));
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic start_up();
        watchdog_cycles = 200000;
        wait_cycles(8);
        rst_n     = 1'b1;
        axi_rst_n = 1'b1;
        check_reset_values();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // back-to-back workload and throughput figure
    task automatic run_workload();
        int     count;
        longint interval;
        longint largest;
        string  intervals;
        int     columns;

        load_set(SET_WORKLOAD);
        count = set_matrices[SET_WORKLOAD];
        watchdog_cycles = MATRIX_CYCLES * (count + 2);
        configure(SET_WORKLOAD);
        @(negedge clk);
        for (int matrix = 0; matrix < count; matrix++)
            queue_matrix(SET_WORKLOAD, matrix);
        wait_outputs(count);
        check_status();

        // input takes two matrices back to back
        if (gram_accept_cycle.size() == 2 * BEATS && gram_accept_cycle[2 * BEATS - 1] - gram_accept_cycle[0] != 2 * BEATS - 1)
            fail($sformatf("first two matrices took %0d cycles to enter, not %0d",
                           gram_accept_cycle[2 * BEATS - 1] - gram_accept_cycle[0] + 1, 2 * BEATS));

        // steady state, from the third matrix on
        if (count < 4)
            fatal($sformatf("workload set has %0d matrices, too few for a steady-state figure", count));
        largest   = 0;
        intervals = "";
        for (int matrix = 2; matrix < count; matrix++) begin
            interval  = last_beat_cycle[matrix] - last_beat_cycle[matrix - 1];
            intervals = {intervals, $sformatf(" %0d", interval)};
            if (interval > largest)
                largest = interval;
        end
        $display("inv_last intervals after the first two matrices:%s", intervals);
        $display("FIGURE inversion_cycles %0d", largest);

        // against the stated figure and limit for this column count
        columns = design_columns();
        if (columns < 3 || columns > 5)
            fatal($sformatf("no cycle figure for C = %0d", columns));
        if (largest > longint'(INVERSION_LIMIT[columns - 3]))
            fail($sformatf("%0d cycles an inversion, limit %0d at C = %0d", largest, INVERSION_LIMIT[columns - 3], columns));
        for (int matrix = 2; matrix < count; matrix++) begin
            interval = last_beat_cycle[matrix] - last_beat_cycle[matrix - 1];
            if (interval != longint'(INVERSION_CYCLES[columns - 3]))
                fail($sformatf("matrix %0d left %0d cycles after the one before, the stated figure is %0d",
                               matrix, interval, INVERSION_CYCLES[columns - 3]));
        end
    endtask

    // random gaps on both streams and a full output
    task automatic run_backpressure();
        int count;

        load_set(SET_BASIC);
        count = set_matrices[SET_BASIC];
        watchdog_cycles = MATRIX_CYCLES * (count + 4);
        axi_response_delay = 2;
        configure(SET_BASIC);
        @(negedge clk);
        gram_valid_percent    = 60;
        gram_withdraw_percent = 10;
        inv_ready_percent     = 0;
        for (int matrix = 0; matrix < count; matrix++)
            queue_matrix(SET_BASIC, matrix);

        // output blocked until the input backs up
        wait_cycles(3 * MATRIX_CYCLES / 2);
        if (outputs_done != 0)
            fail("inverse taken while inv_ready was low");
        // Two output slots, the engine's finished matrix and two input slots
        // must fill before gram_ready falls for good.
        $display("with the output blocked: %0d Gram beats taken, %0d stall cycles", gram_beats_accepted, gram_stall_cycles);
        if (gram_beats_accepted < longint'(5 * BEATS))
            fail($sformatf("the input stopped after %0d beats with the output blocked", gram_beats_accepted));
        if (count > 5 && gram_beats_accepted >= longint'(count * BEATS))
            fail("the input kept taking beats with the output blocked");
        inv_ready_percent = 40;

        wait_outputs(count);
        check_status();
    endtask

    // core reset alone at Gram beat 20 and inverse beat 20
    task automatic run_core_reset();
        logic [31:0] value;
        logic [1:0]  response;
        longint      accepted;
        longint      released;
        longint      fell;
        int          partial;
        int          base;
        int          flagged;

        load_set(SET_BASIC);
        watchdog_cycles = MATRIX_CYCLES * 16;
        configure(SET_BASIC);
        @(negedge clk);
        inv_ready_percent = 50;
        queue_frame(SET_BASIC, 5, 10, 0, -1, 0);
        for (int matrix = 0; matrix < 3; matrix++)
            queue_matrix(SET_BASIC, matrix);
        queue_frame(SET_BASIC, 3, BEATS, 0, 20, 0);

        for (int waited = 0; !gram_paused; waited++) begin
            if (waited > 3 * MATRIX_CYCLES)
                fatal("Gram beat 20 of matrix 3 not taken");
            @(negedge clk);
        end

        // Stop the sink after exactly 20 beats of an inverse, so that the
        // reset cuts the inverse with beat 21 offered and not taken.
        for (int waited = 0; output_beat != 20; waited++) begin
            if (waited > 2 * MATRIX_CYCLES)
                fatal("no inverse reached 20 beats before the core reset");
            @(negedge clk);
        end
        inv_ready_percent = 0;
        inv_ready         = 1'b0;
        for (int waited = 0; !inv_valid && waited < 100; waited++)
            @(negedge clk);
        partial        = output_beat;
        partial_matrix = expected_queue[0];
        partial_beats  = partial;
        $display("core reset with Gram beat 20 of matrix 3 taken and %0d beats of basic matrix %0d sent, inv_valid %b",
                 partial, partial_matrix % MAX_MATRICES, inv_valid);
        if (partial != 20)
            fail($sformatf("%0d beats of the inverse taken with inv_ready low, not 20", partial));

        fell          = cycle;
        rst_n         = 1'b0;
        partial_watch = 1'b1;
        wait_cycles(3);

        // counters read as 0 in reset
        axi_read(ADDR_FRAME_ERRORS, value, response, accepted);
        @(negedge clk);
        if (cycle <= fell + 12 && (value != 0 || response != RESP_OKAY))
            fail($sformatf("FRAME_ERRORS reads 0x%08x in core reset", value));
        while (cycle < fell + 12)
            @(negedge clk);

        // release and resume with beat 21
        released          = cycle;
        rst_n             = 1'b1;
        gram_paused       = 1'b0;
        inv_ready_percent = 50;
        base              = outputs_done;
        forever begin
            @(posedge clk);
            if (gram_valid && gram_ready)
                break;
            if (cycle > released + 100)
                fatal("no Gram beat taken within 100 cycles after the core reset");
        end
        $display("core reset held %0d cycles, first Gram beat after it taken on edge %0d after rst_n rose",
                 released - fell, cycle - released);

        // AXI registers kept
        expect_register(ADDR_CTRL, 32'd1);
        expect_register(ADDR_SIGMA, set_sigma[SET_BASIC]);

        @(negedge clk);
        queue_matrix(SET_BASIC, 4);
        queue_matrix(SET_BASIC, 5);
        queue_matrix(SET_BASIC, 0);
        wait_outputs(base + 3);
        if (outputs_since_reset != 3)
            fail($sformatf("%0d inverses after the core reset, expected 3", outputs_since_reset));
        if (partial_watch)
            fail("no inverse beat checked against the partial inverse after the core reset");
        check_status();

        // second reset with a flagged last beat waiting at the output
        load_set(SET_NOSIGMA);
        find_error_matrix(SET_NOSIGMA, flagged);
        configure(SET_NOSIGMA);
        @(negedge clk);
        inv_ready_percent = 100;
        hold_last_beat    = 1'b1;
        queue_matrix(SET_NOSIGMA, flagged);
        for (int waited = 0; !(inv_valid && inv_last && inv_err && !inv_ready); waited++) begin
            if (waited > 2 * MATRIX_CYCLES)
                fatal("last beat of a clamped inverse not held at the output");
            @(negedge clk);
        end
        $display("core reset with beat 64 of nosigma matrix %0d held, inv_last and inv_err set", flagged);
        rst_n = 1'b0;
        wait_cycles(12);
        rst_n          = 1'b1;
        hold_last_beat = 1'b0;
        wait_cycles(FLAG_CYCLES);
        if (outputs_since_reset != 0)
            fail("the held inverse completed across the core reset");

        // the whole set after it
        @(negedge clk);
        base = outputs_done;
        for (int matrix = 0; matrix < set_matrices[SET_NOSIGMA]; matrix++)
            queue_matrix(SET_NOSIGMA, matrix);
        wait_outputs(base + set_matrices[SET_NOSIGMA]);
        check_status();
    endtask

    // AXI reset alone with matrices queued
    task automatic run_axi_reset();
        logic [31:0] value;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        longint      read_accepted;
        longint      write_accepted;
        longint      write_answered;
        longint      released;

        load_set(SET_BASIC);
        watchdog_cycles = MATRIX_CYCLES * 10;
        if (set_sigma[SET_BASIC] == SIGMA_DEFAULT)
            $display("note: the basic set uses the default SIGMA, so a default left in force would go unseen");
        configure(SET_BASIC);
        @(negedge clk);
        for (int matrix = 0; matrix < 4; matrix++)
            queue_matrix(SET_BASIC, matrix);

        // matrix 0 running, 1 and 2 waiting, 3 held at the input
        wait_busy(1'b1, MATRIX_CYCLES);
        wait_cycles(200);
        if (outputs_done != 0)
            fatal("matrix 0 finished before the AXI reset");

        // write address and a read response open at the reset
        open_transfers(OPEN_ADDRESS);
        @(negedge clk);
        axi_rst_n = 1'b0;
        wait_cycles(20);
        axi_rst_n = 1'b1;
        released  = cycle;

        // access in the first cycle after the reset ends
        fork
            axi_read(ADDR_SIGMA, value, read_response, read_accepted);
            axi_write(ADDR_STATUS, 32'd0, 4'hF, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
        join
        $display("first AXI read after the AXI reset accepted on clk edge %0d after axi_rst_n rose", read_accepted - released);
        if (value != SIGMA_DEFAULT || read_response != RESP_OKAY)
            fail($sformatf("SIGMA reads 0x%08x after the AXI reset", value));
        if (write_response != RESP_OKAY)
            fail("first write after the AXI reset not OKAY");
        expect_register(ADDR_SIGMA, SIGMA_DEFAULT);
        expect_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_ID, ID_VALUE);

        // the running matrix finishes, the queued ones wait
        wait_outputs(1);
        wait_cycles(HOLD_CYCLES);
        if (outputs_done != 1)
            fail($sformatf("%0d inverses out with ENABLE cleared by the AXI reset", outputs_done));
        expect_register(ADDR_MATRIX_COUNT, 32'd1);
        expect_register(ADDR_STATUS, {30'd0, expected_frame_sticky, expected_clamp_sticky});
        if (!frame_active)
            fail("the input took a fourth matrix with both slots full");

        // AXI reset in the output pass of the last matrix
        configure(SET_BASIC);
        wait_outputs(3);
        for (int waited = 0; output_beat == 0; waited++) begin
            if (waited > MATRIX_CYCLES)
                fatal("the last inverse did not start");
            @(negedge clk);
        end
        $display("AXI reset at beat %0d of the last inverse", output_beat);
        open_transfers(OPEN_DATA);
        @(negedge clk);
        axi_rst_n = 1'b0;
        wait_cycles(6);
        axi_rst_n = 1'b1;
        write_register(ADDR_SIGMA, 32'h2468_ACE0);
        expect_register(ADDR_SIGMA, 32'h2468_ACE0);
        expect_register(ADDR_CTRL, 32'd0);
        wait_outputs(4);
        check_status();

        // whole write with its response open at the reset
        open_transfers(OPEN_RESPONSE);
        @(negedge clk);
        axi_rst_n = 1'b0;
        wait_cycles(6);
        axi_rst_n = 1'b1;
        fork
            expect_register(ADDR_SIGMA, SIGMA_DEFAULT);
            write_register(ADDR_CTRL, 32'd1);
        join
        expect_register(ADDR_CTRL, 32'd1);
        write_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_MATRIX_COUNT, 32'd4);
    endtask

    // AXI accesses that meet on one register
    task automatic run_axi_meet();
        logic [31:0] value;
        logic [31:0] old_value;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        longint      read_accepted;
        longint      write_accepted;
        longint      write_answered;
        logic [31:0] pattern [5];
        int          order [5];
        int          lag [5];

        load_set(SET_BASIC);
        load_set(SET_NOSIGMA);
        watchdog_cycles = MATRIX_CYCLES * 14;

        // channel orders
        pattern = '{32'h1357_9BDF, 32'h2468_ACE0, 32'h0F0F_F0F0, 32'h8000_0001, 32'h7FFF_FFFE};
        order   = '{ORDER_TOGETHER, ORDER_AW_FIRST, ORDER_W_FIRST, ORDER_AW_FIRST, ORDER_W_FIRST};
        lag     = '{0, 0, 0, 4, 4};
        for (int index = 0; index < 5; index++) begin
            axi_response_delay = index % 3;
            axi_write(ADDR_SIGMA, pattern[index], 4'hF, order[index], lag[index],
                      write_response, write_accepted, write_answered);
            if (write_response != RESP_OKAY)
                fail($sformatf("SIGMA write %0d answered %b", index, write_response));
            expect_register(ADDR_SIGMA, pattern[index]);
        end
        axi_response_delay = 0;

        // byte strobes
        write_register(ADDR_SIGMA, 32'h1122_3344);
        axi_write(ADDR_SIGMA, 32'hAABB_CCDD, 4'b0001, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
        expect_register(ADDR_SIGMA, 32'h1122_33DD);
        axi_write(ADDR_SIGMA, 32'hAABB_CCDD, 4'b0110, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
        expect_register(ADDR_SIGMA, 32'h11BB_CCDD);
        axi_write(ADDR_SIGMA, 32'h0000_0000, 4'b0000, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
        expect_register(ADDR_SIGMA, 32'h11BB_CCDD);
        axi_write(ADDR_SIGMA, 32'hAABB_CCDD, 4'b1000, ORDER_AW_FIRST, 1, write_response, write_accepted, write_answered);
        expect_register(ADDR_SIGMA, 32'hAABB_CCDD);
        axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b1110, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
        expect_register(ADDR_CTRL, 32'd0);
        axi_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0001, ORDER_W_FIRST, 2, write_response, write_accepted, write_answered);
        expect_register(ADDR_CTRL, 32'd1);
        write_register(ADDR_CTRL, 32'd0);
        expect_register(ADDR_CTRL, 32'd0);

        // read-only registers ignore writes
        write_register(ADDR_ID, 32'd0);
        write_register(ADDR_COLUMNS, 32'd0);
        write_register(ADDR_CLAMP_COUNT, 32'hFFFF_FFFF);
        write_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
        write_register(ADDR_MATRIX_COUNT, 32'hFFFF_FFFF);
        write_register(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_register(ADDR_ID, ID_VALUE);
        expect_register(ADDR_CLAMP_COUNT, 32'd0);
        expect_register(ADDR_FRAME_ERRORS, 32'd0);
        expect_register(ADDR_MATRIX_COUNT, 32'd0);
        expect_register(ADDR_STATUS, 32'd0);

        // unmapped addresses, including aliases of SIGMA and low bits ignored
        expect_unmapped(12'h020);
        expect_unmapped(12'h024);
        expect_unmapped(12'h048);
        expect_unmapped(12'h108);
        expect_unmapped(12'h808);
        expect_unmapped(12'hFFC);
        expect_register(ADDR_SIGMA, 32'hAABB_CCDD);
        expect_register(12'h00B, 32'hAABB_CCDD);
        expect_register(ADDR_CTRL, 32'd0);

        // read and write of one register on one edge
        old_value = 32'hAABB_CCDD;
        fork
            axi_write(ADDR_SIGMA, 32'h5555_AAAA, 4'hF, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
            axi_read(ADDR_SIGMA, value, read_response, read_accepted);
        join
        $display("SIGMA write accepted at cycle %0d, read at cycle %0d", write_accepted, read_accepted);
        if (read_accepted <= write_accepted && value != old_value)
            fail($sformatf("read on the edge of a write returned 0x%08x, not the old 0x%08x", value, old_value));
        if (read_accepted > write_answered && value != 32'h5555_AAAA)
            fail($sformatf("read after the B response returned 0x%08x", value));
        if (value != old_value && value != 32'h5555_AAAA)
            fail($sformatf("read beside a write returned 0x%08x", value));
        expect_register(ADDR_SIGMA, 32'h5555_AAAA);
        fork
            axi_write(ADDR_CTRL, 32'd1, 4'hF, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
            axi_read(ADDR_ID, value, read_response, read_accepted);
        join
        if (value != ID_VALUE)
            fail($sformatf("ID read beside a CTRL write returned 0x%08x", value));
        write_register(ADDR_CTRL, 32'd0);

        // frame error, seen after the next kept frame
        configure(SET_BASIC);
        @(negedge clk);
        queue_frame(SET_BASIC, 5, 1, 0, -1, 0);
        queue_matrix(SET_BASIC, 0);
        wait_outputs(1);
        expect_register(ADDR_FRAME_ERRORS, 32'd1);
        expect_register(ADDR_STATUS, {30'd0, 1'b1, expected_clamp_sticky});

        // W1C of the other bit and of BUSY leaves FRAME_ERROR set
        clear_status(STATUS_CLAMP | STATUS_BUSY);
        read_register(ADDR_STATUS, value);
        if (!value[1])
            fail("a W1C of bits 0 and 2 cleared FRAME_ERROR");

        // W1C and read of STATUS on one edge
        fork
            axi_write(ADDR_STATUS, STATUS_FRAME, 4'h0, ORDER_TOGETHER, 0, write_response, write_accepted, write_answered);
            axi_read(ADDR_STATUS, value, read_response, read_accepted);
        join
        @(negedge clk);
        expected_frame_sticky = 1'b0;
        if (read_accepted <= write_accepted && !value[1])
            fail("STATUS read on the edge of its W1C returned the cleared bit");
        expect_register(ADDR_STATUS, 32'd0);
        expect_register(ADDR_FRAME_ERRORS, 32'd1);

        // SIGMA written in mid-matrix applies to the next matrix
        @(negedge clk);
        queue_matrix(SET_BASIC, 1);
        wait_busy(1'b1, MATRIX_CYCLES);
        write_register(ADDR_SIGMA, set_sigma[SET_NOSIGMA]);
        @(negedge clk);
        queue_matrix(SET_NOSIGMA, 0);
        wait_outputs(3);
        if (set_sigma[SET_BASIC] == set_sigma[SET_NOSIGMA])
            $display("note: basic and nosigma share SIGMA, so the mid-matrix write goes unseen");
        write_register(ADDR_SIGMA, set_sigma[SET_BASIC]);

        // ENABLE cleared in mid-matrix holds the next one
        wait_busy(1'b0, MATRIX_CYCLES);
        @(negedge clk);
        queue_matrix(SET_BASIC, 2);
        queue_matrix(SET_BASIC, 3);
        wait_busy(1'b1, MATRIX_CYCLES);
        write_register(ADDR_CTRL, 32'd0);
        wait_outputs(4);
        wait_cycles(HOLD_CYCLES);
        if (outputs_done != 4)
            fail("a matrix started with ENABLE cleared");
        expect_register(ADDR_STATUS, {29'd0, 1'b0, expected_frame_sticky, expected_clamp_sticky});
        write_register(ADDR_CTRL, 32'd1);
        wait_outputs(5);
        check_status();

        // SIGMA written in the output pass of the last matrix
        @(negedge clk);
        queue_matrix(SET_BASIC, 4);
        for (int waited = 0; output_beat == 0; waited++) begin
            if (waited > 2 * MATRIX_CYCLES)
                fatal("the last inverse did not start");
            @(negedge clk);
        end
        write_register(ADDR_SIGMA, 32'h0100_0000);
        $display("SIGMA written by beat %0d of the last inverse", output_beat);
        wait_outputs(6);
        write_register(ADDR_SIGMA, set_sigma[SET_BASIC]);
        check_status();
        if (expected_clamp_sticky) begin
            clear_status(STATUS_CLAMP);
            expect_register(ADDR_STATUS, 32'd0);
        end
    endtask

    // number-range cases, clamp and inv_err
    task automatic run_range(input int set, input bit past_sixteen);
        int          count;
        int          base;
        int          passes;
        int          flagged [$];
        logic [31:0] clamps;

        load_set(set);
        count = set_matrices[set];
        for (int matrix = 0; matrix < count; matrix++)
            if (inv_vector[set * SET_SPAN + matrix * BEATS][136])
                flagged.push_back(matrix);

        if ((set_clamps[set] > 0) != (flagged.size() > 0))
            fatal($sformatf("%s: %0d clamps in the info file, %0d matrices marked inv_err", set_name(set),
                            set_clamps[set], flagged.size()));

        // clamped matrices again until CLAMP_COUNT needs bit 4
        passes = 1;
        if (past_sixteen) begin
            if (set_clamps[set] == 0)
                fatal($sformatf("the %s set has no clamped pivot", set_name(set)));
            passes = 16 / set_clamps[set] + 1;
            $display("%s: %0d passes over the clamped matrices for %0d clamps", set_name(set), passes,
                     passes * set_clamps[set]);
        end
        watchdog_cycles = int'(cycle) + MATRIX_CYCLES * (count + (passes - 1) * flagged.size() + 2);

        configure(set);
        @(negedge clk);
        base = outputs_done;
        for (int matrix = 0; matrix < count; matrix++)
            queue_matrix(set, matrix);
        for (int pass = 1; pass < passes; pass++)
            foreach (flagged[index])
                queue_matrix(set, flagged[index]);
        wait_outputs(base + count + (passes - 1) * flagged.size());
        check_status();

        if (flagged.size() == 0)
            $display("note: no inverse of the %s set is marked inv_err", set_name(set));
        read_register(ADDR_CLAMP_COUNT, clamps);
        clear_status(STATUS_CLAMP | STATUS_FRAME);
        expect_register(ADDR_STATUS, 32'd0);
        expect_register(ADDR_CLAMP_COUNT, clamps);
    endtask

    // dropped frames among kept ones
    task automatic run_framing();
        load_set(SET_BASIC);
        watchdog_cycles = MATRIX_CYCLES * 9;
        configure(SET_BASIC);
        @(negedge clk);
        gram_valid_percent = 80;
        queue_matrix(SET_BASIC, 0);
        queue_frame(SET_BASIC, 5, 10, 0, -1, 0);
        queue_matrix(SET_BASIC, 1);
        queue_frame(SET_BASIC, 5, 70, BEATS - 6, -1, 0);
        queue_matrix(SET_BASIC, 2);
        queue_frame(SET_BASIC, 5, 1, 0, -1, 0);
        queue_frame(SET_BASIC, 5, 63, 0, -1, 0);
        queue_frame(SET_BASIC, 5, 65, BEATS - 1, -1, 0);
        queue_matrix(SET_BASIC, 3);
        queue_frame(SET_BASIC, 5, 2 * BEATS, 0, -1, 0);
        queue_matrix(SET_BASIC, 4);
        wait_outputs(5);
        if (expected_frame_errors != 6)
            fail($sformatf("bench counted %0d dropped frames, planned 6", expected_frame_errors));
        check_status();
        clear_status(STATUS_FRAME);
        expect_register(ADDR_STATUS, {31'd0, expected_clamp_sticky});
        expect_register(ADDR_FRAME_ERRORS, 32'd6);
    endtask

    // frame errors on both phases of axi_clk
    task automatic run_status_phase();
        load_set(SET_BASIC);
        watchdog_cycles = MATRIX_CYCLES * 5;
        configure(SET_BASIC);
        @(negedge clk);
        queue_matrix(SET_BASIC, 0);
        for (int frame = 0; frame < 5; frame++)
            queue_frame(SET_BASIC, 5, 1, 0, -1, 0);
        for (int frame = 0; frame < 4; frame++)
            queue_frame(SET_BASIC, 5, 2, 0, -1, 0);
        queue_frame(SET_BASIC, 5, 2, 0, -1, 1);
        for (int frame = 0; frame < 3; frame++)
            queue_frame(SET_BASIC, 5, 2, 0, -1, 0);
        for (int frame = 0; frame < 3; frame++)
            queue_frame(SET_BASIC, 5, 3, 0, -1, 0);
        queue_matrix(SET_BASIC, 1);
        wait_outputs(2);
        $display("frame errors on edges where axi_clk rises: %0d, where it falls: %0d",
                 frame_error_phase[0], frame_error_phase[1]);
        if (frame_error_phase[0] == 0 || frame_error_phase[1] == 0)
            fail("frame errors fell on one phase only");
        check_status();

        // cleared, then set again from the other phase
        clear_status(STATUS_FRAME);
        expect_register(ADDR_STATUS, {31'd0, expected_clamp_sticky});
        @(negedge clk);
        queue_frame(SET_BASIC, 5, 1, 0, -1, 0);
        queue_frame(SET_BASIC, 5, 1, 0, -1, 0);
        queue_matrix(SET_BASIC, 2);
        wait_outputs(3);
        check_status();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        int seed;

        rst_n          = 1'b0;
        axi_rst_n      = 1'b0;
        gram_valid     = 1'b0;
        gram_last      = 1'b0;
        gram_data      = '0;
        inv_ready      = 1'b0;
        s_axil_awaddr  = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata   = '0;
        s_axil_wstrb   = '0;
        s_axil_wvalid  = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_araddr  = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready  = 1'b0;
        scan_en        = 1'b0;
        scan_in        = '0;
        watchdog_cycles = 200000;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        start_up();
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "core_reset":   run_core_reset();
            "axi_reset":    run_axi_reset();
            "axi_meet":     run_axi_meet();
            "edges": begin
                run_range(SET_EDGES, 1'b0);
                run_range(SET_TINYSIGMA, 1'b0);
                run_range(SET_UNITSIGMA, 1'b0);
                run_range(SET_FULLSIGMA, 1'b0);
            end
            "nosigma":      run_range(SET_NOSIGMA, 1'b1);
            "rbound": begin
                run_range(SET_RBOUND, 1'b0);
                run_range(SET_RBOUNDZERO, 1'b0);
            end
            "coupled":      run_range(SET_COUPLED, 1'b0);
            "wideshift": begin
                run_range(SET_WIDESHIFT, 1'b0);
                run_range(SET_WIDESHIFTZERO, 1'b0);
                if (exact_checks != 1)
                    fail($sformatf("element (14,14) of the wideshift matrix checked %0d times", exact_checks));
            end
            "framing":      run_framing();
            "status_phase": run_status_phase();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        wait_cycles(10);
        finish_run();
    end

endmodule
