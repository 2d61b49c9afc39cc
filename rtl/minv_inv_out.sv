// ============================================================================
// minv_inv_out.sv : inverse output slots and stream
// ============================================================================

module minv_inv_out (
    input  logic         clk,
    input  logic         rst_n_sync,

    // Result writes from the engine
    output logic         out_slot_free,
    input  logic         result_valid,
    input  logic [3:0]   result_row,
    input  logic [1:0]   result_beat,
    input  logic [127:0] result_data,
    input  logic [7:0]   result_exponent,
    input  logic         result_error,
    input  logic         result_last,

    // Inverse stream
    output logic [127:0] inv_data,
    output logic [7:0]   inv_exp,
    output logic         inv_err,
    output logic         inv_last,
    output logic         inv_valid,
    input  logic         inv_ready
);

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    // A slot is busy from the first result write of its matrix until its
    // last beat has been read for sending, and full once result_last is in.
    logic       write_slot;
    logic       writing;
    logic       send_slot;
    logic [5:0] send_beat;
    logic [1:0] slot_busy;
    logic [1:0] slot_full;

    logic       write_slot_next;
    logic [1:0] slot_busy_next;
    logic [1:0] slot_full_next;
    logic       issue;
    logic       send_done;

    assign send_done = issue && send_beat == 6'd63;

    always_comb begin
        write_slot_next = write_slot;
        slot_busy_next  = slot_busy;
        slot_full_next  = slot_full;
        if (send_done) begin
            slot_busy_next[send_slot] = 1'b0;
            slot_full_next[send_slot] = 1'b0;
        end
        if (result_valid) begin
            slot_busy_next[write_slot] = 1'b1;
        end
        if (result_valid && result_last) begin
            slot_full_next[write_slot] = 1'b1;
            write_slot_next            = !write_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            write_slot    <= 1'b0;
            writing       <= 1'b0;
            slot_busy     <= 2'b00;
            slot_full     <= 2'b00;
            out_slot_free <= 1'b0;
        end else begin
            write_slot    <= write_slot_next;
            writing       <= result_valid ? !result_last : writing;
            slot_busy     <= slot_busy_next;
            slot_full     <= slot_full_next;
            out_slot_free <= !slot_busy_next[write_slot_next];
        end
    end

    // ------------------------------------------------------------------------
    // Row exponents and error flags
    // ------------------------------------------------------------------------
    logic [7:0] exponent [2][16];
    logic [1:0] matrix_error;

    always_ff @(posedge clk) begin
        if (result_valid) begin
            exponent[write_slot][result_row] <= result_exponent;
        end
    end

    // The flag restarts with the first write of a matrix.
    always_ff @(posedge clk) begin
        if (result_valid && writing) begin
            matrix_error[write_slot] <= matrix_error[write_slot] || result_error;
        end else if (result_valid) begin
            matrix_error[write_slot] <= result_error;
        end
    end

    // ------------------------------------------------------------------------
    // Slot memories
    // ------------------------------------------------------------------------
    logic [6:0]  read_address;
    logic [63:0] read_data_low;
    logic [63:0] read_data_high;

    assign read_address = {send_slot, send_beat};

    minv_sram_1r1w_128x64 slot_memory_low (
        .clk           (clk),
        .read_enable   (issue),
        .read_address  (read_address),
        .read_data     (read_data_low),
        .write_enable  (result_valid),
        .write_address ({write_slot, result_row, result_beat}),
        .write_data    (result_data[63:0])
    );

    minv_sram_1r1w_128x64 slot_memory_high (
        .clk           (clk),
        .read_enable   (issue),
        .read_address  (read_address),
        .read_data     (read_data_high),
        .write_enable  (result_valid),
        .write_address ({write_slot, result_row, result_beat}),
        .write_data    (result_data[127:64])
    );

    // ------------------------------------------------------------------------
    // Send reads
    // ------------------------------------------------------------------------
    // The output buffer has three entries. A read is issued only when the
    // entries held plus the read in flight leave room for it, so inv_ready
    // never reaches the memory read enable.
    logic [1:0] buffer_count;
    logic       landing_valid;
    logic [7:0] landing_exp;
    logic       landing_err;
    logic       landing_last;

    assign issue = slot_full[send_slot] && ({1'b0, buffer_count} + {2'b00, landing_valid}) < 3'd3;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            send_slot     <= 1'b0;
            send_beat     <= 6'd0;
            landing_valid <= 1'b0;
        end else begin
            landing_valid <= issue;
            if (send_done) begin
                send_slot <= !send_slot;
            end
            if (issue) begin
                send_beat <= send_beat + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        landing_exp  <= exponent[send_slot][send_beat[5:2]];
        landing_err  <= matrix_error[send_slot];
        landing_last <= send_beat == 6'd63;
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------
    // Entry 0 is the port register. Entries shift down when a beat is
    // taken, and a landing beat goes to the first free entry. The last and
    // error flags are reset so that they are never unknown at the port.
    localparam int ENTRY_BITS = 138;

    logic [135:0]          entry_data [3];
    logic [1:0]            entry_flags [3];
    logic [ENTRY_BITS-1:0] entry [3];
    logic [ENTRY_BITS-1:0] entry_hold [3];
    logic [ENTRY_BITS-1:0] entry_shift [3];
    logic [ENTRY_BITS-1:0] landing_entry;
    logic                  pop;
    logic [1:0]            buffer_count_next;

    assign landing_entry     = {landing_last, landing_err, landing_exp, read_data_high, read_data_low};
    assign pop               = inv_valid && inv_ready;
    assign buffer_count_next = buffer_count - {1'b0, pop} + {1'b0, landing_valid};

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            buffer_count <= 2'd0;
            inv_valid    <= 1'b0;
        end else begin
            buffer_count <= buffer_count_next;
            inv_valid    <= buffer_count_next != 2'd0;
        end
    end

    // Both next values of every entry are formed from registers, so that
    // inv_ready only drives the final select.
    for (genvar index = 0; index < 3; index++) begin : buffer_entry
        logic [ENTRY_BITS-1:0] above;

        assign entry[index] = {entry_flags[index], entry_data[index]};

        if (index < 2) begin : shifted
            assign above = entry[index + 1];
        end else begin : top
            assign above = entry[index];
        end

        assign entry_hold[index]  = (landing_valid && buffer_count == 2'(index)) ? landing_entry : entry[index];
        assign entry_shift[index] = (landing_valid && buffer_count == 2'(index + 1)) ? landing_entry : above;

        always_ff @(posedge clk) begin
            if (pop) begin
                entry_data[index] <= entry_shift[index][135:0];
            end else begin
                entry_data[index] <= entry_hold[index][135:0];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n_sync) begin
                entry_flags[index] <= 2'b00;
            end else if (pop) begin
                entry_flags[index] <= entry_shift[index][137:136];
            end else begin
                entry_flags[index] <= entry_hold[index][137:136];
            end
        end
    end

    assign inv_data = entry[0][127:0];
    assign inv_exp  = entry[0][135:128];
    assign inv_err  = entry[0][136];
    assign inv_last = entry[0][137];

endmodule
