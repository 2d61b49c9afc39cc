// ============================================================================
// minv_engine_stub.sv : pass-through engine for periphery tests
// ============================================================================

// Loads a matrix, then writes it back as its Hermitian completion with the
// row index as exponent. It keeps the interface timing of the real engine.
module minv_engine #(
    parameter int COLUMNS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n_sync,
    input  logic                  scan_en,
    input  logic                  config_enable,
    input  logic [31:0]           config_sigma,
    input  logic                  in_matrix_ready,
    output logic                  load_start,
    output logic [31:0]           load_sigma,
    input  logic [COLUMNS-1:0]    load_valid,
    input  logic [COLUMNS*4-1:0]  load_row,
    input  logic [COLUMNS*4-1:0]  load_col,
    input  logic [COLUMNS*34-1:0] load_data,
    input  logic                  load_done,
    input  logic                  out_slot_free,
    output logic                  result_valid,
    output logic [3:0]            result_row,
    output logic [1:0]            result_beat,
    output logic [127:0]          result_data,
    output logic [7:0]            result_exponent,
    output logic                  result_error,
    output logic                  result_last,
    output logic                  status_busy,
    output logic [15:0]           clamp_count,
    output logic                  clamp_sticky,
    output logic [31:0]           matrix_count,
    input  logic [1:0]            status_clear
);

    typedef enum logic [1:0] {IDLE, LOAD, WAIT_SLOT, WRITE} state_t;

    state_t      state;
    logic [33:0] element [16][16];
    logic [5:0]  beat;

    function automatic logic [31:0] output_element(input int row, input int col);
        logic [33:0] word;
        if (col >= row) begin
            word = element[row][col];
            return {word[32:17], word[15:0]};
        end
        word = element[col][row];
        return {word[32:17], 16'(-word[15:0])};
    endfunction

    always_ff @(posedge clk) begin
        for (int column = 0; column < COLUMNS; column++) begin
            if (load_valid[column]) begin
                element[load_row[column*4 +: 4]][load_col[column*4 +: 4]] <= load_data[column*34 +: 34];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            state        <= IDLE;
            load_start   <= 1'b0;
            result_valid <= 1'b0;
            result_last  <= 1'b0;
            status_busy  <= 1'b0;
            matrix_count <= 32'd0;
            beat         <= 6'd0;
        end else begin
            load_start   <= 1'b0;
            result_valid <= 1'b0;
            result_last  <= 1'b0;
            case (state)
                IDLE: begin
                    if (config_enable && in_matrix_ready && !load_start) begin
                        load_start  <= 1'b1;
                        load_sigma  <= config_sigma;
                        status_busy <= 1'b1;
                        state       <= LOAD;
                    end
                end
                LOAD: begin
                    if (load_done) begin
                        state <= WAIT_SLOT;
                    end
                end
                WAIT_SLOT: begin
                    if (out_slot_free) begin
                        beat  <= 6'd0;
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    result_valid    <= 1'b1;
                    result_row      <= beat[5:2];
                    result_beat     <= beat[1:0];
                    result_exponent <= {4'd0, beat[5:2]};
                    result_error    <= 1'b0;
                    result_last     <= beat == 6'd63;
                    for (int index = 0; index < 4; index++) begin
                        result_data[index*32 +: 32] <= output_element(int'(beat[5:2]), int'(beat[1:0]) * 4 + index);
                    end
                    beat <= beat + 6'd1;
                    if (beat == 6'd63) begin
                        status_busy  <= 1'b0;
                        matrix_count <= matrix_count + 32'd1;
                        state        <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    assign clamp_count  = 16'd0;
    assign clamp_sticky = 1'b0;

endmodule
