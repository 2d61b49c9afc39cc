// ============================================================================
// minv_gram_in.sv : Gram stream input, matrix slots and loader
// ============================================================================

module minv_gram_in #(
    parameter int COLUMNS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n_sync,

    // Gram stream
    input  logic [127:0]          gram_data,
    input  logic                  gram_last,
    input  logic                  gram_valid,
    output logic                  gram_ready,

    // Load interface
    output logic                  in_matrix_ready,
    input  logic                  load_start,
    input  logic [31:0]           load_sigma,
    output logic [COLUMNS-1:0]    load_valid,
    output logic [COLUMNS*4-1:0]  load_row,
    output logic [COLUMNS*4-1:0]  load_col,
    output logic [COLUMNS*34-1:0] load_data,
    output logic                  load_done,

    // Status
    output logic [15:0]           frame_error_count,
    output logic                  frame_error_sticky,
    input  logic [1:0]            status_clear
);

    // ------------------------------------------------------------------------
    // Folded row order
    // ------------------------------------------------------------------------
    function automatic int folded_row(input int group, input int column);
        if (group % 2 == 0) begin
            return group * COLUMNS + column;
        end
        return group * COLUMNS + COLUMNS - 1 - column;
    endfunction

    function automatic int group_count(input int column);
        int count;
        count = 0;
        while (folded_row(count, column) < 16) begin
            count++;
        end
        return count;
    endfunction

    localparam int GROUP_BITS = 3;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    logic         ready;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic         beat_last;
    logic         skid_valid;
    logic [127:0] skid_data;
    logic         skid_last;

    logic         accept;
    logic         take;
    logic         head_free;
    logic         skid_valid_next;
    logic         stall_next;

    // Slot state, defined with the framing below
    logic         write_slot;
    logic         read_slot;
    logic [1:0]   slot_full;
    logic         write_slot_next;
    logic [1:0]   slot_full_next;

    assign accept    = gram_valid && ready;
    assign take      = beat_valid && !slot_full[write_slot];
    assign head_free = take || !beat_valid;

    always_comb begin
        skid_valid_next = skid_valid;
        if (head_free) begin
            skid_valid_next = skid_valid && accept;
        end else if (accept) begin
            skid_valid_next = 1'b1;
        end
    end

    assign stall_next = slot_full_next[write_slot_next];

    // Ready is a register. It falls only when the skid entry will be
    // occupied and the head will be held, which needs both slots full.
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            ready      <= 1'b0;
            beat_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready      <= !skid_valid_next || !stall_next;
            skid_valid <= skid_valid_next;
            if (head_free) begin
                beat_valid <= skid_valid || accept;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_free && skid_valid) begin
            beat_data <= skid_data;
            beat_last <= skid_last;
        end else if (head_free) begin
            beat_data <= gram_data;
            beat_last <= gram_last;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && (skid_valid || !head_free)) begin
            skid_data <= gram_data;
            skid_last <= gram_last;
        end
    end

    assign gram_ready = ready;

    // ------------------------------------------------------------------------
    // Framing and slots
    // ------------------------------------------------------------------------
    logic [5:0]  beat_count;
    logic        overrun;
    logic        loading;
    logic        loading_next;
    logic        finish_load;
    logic        frame_good;
    logic        frame_error;
    logic        read_slot_next;

    assign frame_good  = take && beat_last && !overrun && beat_count == 6'd63;
    assign frame_error = take && beat_last && (overrun || beat_count != 6'd63);

    always_comb begin
        slot_full_next  = slot_full;
        write_slot_next = write_slot;
        read_slot_next  = read_slot;
        loading_next    = loading;
        if (finish_load) begin
            slot_full_next[read_slot] = 1'b0;
            read_slot_next            = !read_slot;
            loading_next              = 1'b0;
        end
        if (frame_good) begin
            slot_full_next[write_slot] = 1'b1;
            write_slot_next            = !write_slot;
        end
        if (load_start && in_matrix_ready) begin
            loading_next = 1'b1;
        end
    end

    // A frame that runs past 64 beats stops writing at beat 64 and is
    // dropped at its gram_last, so it never reaches the other slot.
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            beat_count <= 6'd0;
            overrun    <= 1'b0;
        end else if (take && beat_last) begin
            beat_count <= 6'd0;
            overrun    <= 1'b0;
        end else if (take && beat_count == 6'd63) begin
            overrun    <= 1'b1;
        end else if (take && !overrun) begin
            beat_count <= beat_count + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            slot_full       <= 2'b00;
            write_slot      <= 1'b0;
            read_slot       <= 1'b0;
            loading         <= 1'b0;
            in_matrix_ready <= 1'b0;
        end else begin
            slot_full       <= slot_full_next;
            write_slot      <= write_slot_next;
            read_slot       <= read_slot_next;
            loading         <= loading_next;
            in_matrix_ready <= slot_full_next[read_slot_next] && !loading_next;
        end
    end

    // Frame errors
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            frame_error_count <= 16'd0;
        end else if (frame_error) begin
            frame_error_count <= frame_error_count + 16'd1;
        end
    end

    // The clear lasts two core cycles. Only its first cycle acts, so that an
    // error in the second one is not lost.
    logic clear_previous;
    logic clear_frame_error;

    assign clear_frame_error = status_clear[1] && !clear_previous;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            clear_previous <= 1'b0;
        end else begin
            clear_previous <= status_clear[1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            frame_error_sticky <= 1'b0;
        end else if (frame_error) begin
            frame_error_sticky <= 1'b1;
        end else if (clear_frame_error) begin
            frame_error_sticky <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot memories
    // ------------------------------------------------------------------------
    // Elements 0 and 1 of every beat go to the low memory and elements 2
    // and 3 to the high one, so a beat is written and read in one cycle.
    logic        write_enable;
    logic [6:0]  write_address;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data_low;
    logic [63:0] read_data_high;

    assign write_enable  = take && !overrun;
    assign write_address = {write_slot, beat_count};

    minv_sram_1r1w_128x64 slot_memory_low (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_low),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (beat_data[63:0])
    );

    minv_sram_1r1w_128x64 slot_memory_high (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_high),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (beat_data[127:64])
    );

    // ------------------------------------------------------------------------
    // Read schedule
    // ------------------------------------------------------------------------
    // Column lanes share the read port in round-robin order, and a lane
    // asks only when its buffer will be empty by the time the beat lands.
    // Each lane walks its rows from the last group down to group 0 and each
    // row from beat 3 down to its diagonal beat, so its final beat is short.
    logic [GROUP_BITS-1:0] lane_group [COLUMNS];
    logic [1:0]            lane_beat [COLUMNS];
    logic [3:0]            lane_read_row [COLUMNS];
    logic [COLUMNS-1:0]    lane_pending;
    logic [COLUMNS-1:0]    lane_request;
    logic [COLUMNS-1:0]    lane_empty;
    logic [COLUMNS-1:0]    priority_mask;
    logic [COLUMNS-1:0]    masked_request;
    logic [COLUMNS-1:0]    candidates;
    logic [COLUMNS-1:0]    grant;
    logic [5:0]            grant_address;

    // Round-robin arbiter
    // The mask holds the lanes above the last grant. When none of them
    // asks, the lowest asking lane wins.
    assign masked_request = lane_request & priority_mask;
    assign candidates     = (masked_request != '0) ? masked_request : lane_request;
    assign grant          = candidates & (~candidates + 1'b1);

    always_comb begin
        grant_address = 6'd0;
        for (int column = 0; column < COLUMNS; column++) begin
            if (grant[column]) begin
                grant_address = grant_address | {lane_read_row[column], lane_beat[column]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            priority_mask <= '1;
        end else if (!loading) begin
            priority_mask <= '1;
        end else if (grant != '0) begin
            priority_mask <= ~(grant | (grant - 1'b1));
        end
    end

    // Read pipeline
    // The grant is registered before it reaches the memory pins, so a beat
    // lands two cycles after its grant.
    logic               issue_valid;
    logic [COLUMNS-1:0] issue_lane;
    logic [3:0]         issue_row;
    logic [1:0]         issue_beat;
    logic               fetch_valid;
    logic [COLUMNS-1:0] fetch_lane;
    logic [3:0]         fetch_row;
    logic [1:0]         fetch_beat;

    assign read_enable  = issue_valid;
    assign read_address = {read_slot, issue_row, issue_beat};
    assign finish_load  = loading && lane_pending == '0 && !issue_valid && !fetch_valid && lane_empty == '1;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            issue_valid <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            issue_valid <= grant != '0;
            fetch_valid <= issue_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_lane <= grant;
        issue_row  <= grant_address[5:2];
        issue_beat <= grant_address[1:0];
        fetch_lane <= issue_lane;
        fetch_row  <= issue_row;
        fetch_beat <= issue_beat;
    end

    // The diagonal adds round(SIGMA / 2^16), which fits 17 bits unsigned.
    logic [32:0] sigma_rounded;

    assign sigma_rounded = {1'b0, load_sigma} + 33'h0_0000_8000;

    for (genvar column = 0; column < COLUMNS; column++) begin : lane
        localparam int LAST_GROUP = group_count(column) - 1;

        logic [1:0]   diagonal_beat;
        logic [3:0]   next_row;
        logic [127:0] elements;
        logic [2:0]   count;
        logic [3:0]   row;
        logic [3:0]   col;
        logic         landing;
        logic         in_flight;
        logic [2:0]   landing_count;
        logic         is_diagonal;
        logic [15:0]  element_i;
        logic [15:0]  element_q;
        logic [16:0]  regularization;
        logic [17:0]  diagonal_sum;
        logic [16:0]  diagonal_real;

        // Schedule
        assign diagonal_beat         = lane_read_row[column][3:2];
        assign next_row              = 4'(folded_row(int'(lane_group[column]) - 1, column));
        assign in_flight             = (issue_valid && issue_lane[column]) || landing;
        assign lane_request[column]  = loading && lane_pending[column] && count <= 3'd3 && !in_flight;
        assign lane_empty[column]    = count == 3'd0;

        always_ff @(posedge clk) begin
            if (!rst_n_sync) begin
                lane_pending[column] <= 1'b0;
            end else if (load_start && in_matrix_ready) begin
                lane_pending[column] <= 1'b1;
            end else if (grant[column] && lane_beat[column] == diagonal_beat && lane_group[column] == '0) begin
                lane_pending[column] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (load_start && in_matrix_ready) begin
                lane_group[column]    <= GROUP_BITS'(LAST_GROUP);
                lane_beat[column]     <= 2'd3;
                lane_read_row[column] <= 4'(folded_row(LAST_GROUP, column));
            end else if (grant[column] && lane_beat[column] == diagonal_beat) begin
                lane_group[column]    <= lane_group[column] - 1'b1;
                lane_beat[column]     <= 2'd3;
                lane_read_row[column] <= next_row;
            end else if (grant[column]) begin
                lane_beat[column]     <= lane_beat[column] - 2'd1;
            end
        end

        // Element buffer
        // A landing beat holds 4 elements, or 4 - row[1:0] on the diagonal
        // beat. Elements leave from the top, highest column first.
        assign landing       = fetch_valid && fetch_lane[column];
        assign landing_count = (fetch_beat == fetch_row[3:2]) ? 3'd4 - {1'b0, fetch_row[1:0]} : 3'd4;

        always_ff @(posedge clk) begin
            if (!rst_n_sync) begin
                count <= 3'd0;
            end else if (landing) begin
                count <= landing_count;
            end else if (count != 3'd0) begin
                count <= count - 3'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (landing) begin
                elements <= {read_data_high, read_data_low};
                row      <= fetch_row;
                col      <= {fetch_beat, 2'b11};
            end else if (count != 3'd0) begin
                elements <= {elements[95:0], 32'd0};
                col      <= col - 4'd1;
            end
        end

        // Output stage
        assign is_diagonal   = row == col;
        assign element_i     = elements[127:112];
        assign element_q     = elements[111:96];
        assign diagonal_real = (!diagonal_sum[17] && diagonal_sum[16]) ? 17'h0_FFFF : diagonal_sum[16:0];

        // Each lane keeps its own copy of the regularization, placed beside
        // its output stage, because one register cannot reach every lane and
        // still leave the 18-bit add a cycle.
        always_ff @(posedge clk) begin
            regularization <= sigma_rounded[32:16];
        end

        minv_prefix_adder #(
            .WIDTH (18)
        ) diagonal_adder (
            .a        ({{2{element_i[15]}}, element_i}),
            .b        ({1'b0, regularization}),
            .carry_in (1'b0),
            .sum      (diagonal_sum)
        );

        always_ff @(posedge clk) begin
            if (!rst_n_sync) begin
                load_valid[column] <= 1'b0;
            end else begin
                load_valid[column] <= count != 3'd0;
            end
        end

        always_ff @(posedge clk) begin
            load_row[column*4 +: 4] <= row;
            load_col[column*4 +: 4] <= col;
            if (is_diagonal) begin
                load_data[column*34 +: 34] <= {diagonal_real, 17'd0};
            end else begin
                load_data[column*34 +: 34] <= {element_i[15], element_i, element_q[15], element_q};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            load_done <= 1'b0;
        end else begin
            load_done <= finish_load;
        end
    end

endmodule
