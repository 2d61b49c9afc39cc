// ============================================================================
// canby_minv.sv : matrix inversion block top level
// ============================================================================

module canby_minv #(
    parameter int COLUMNS = 4
) (
    // Clocks and resets
    input  logic         clk,
    input  logic         rst_n,
    input  logic         axi_clk,
    input  logic         axi_rst_n,

    // Gram input stream
    input  logic [127:0] gram_data,
    input  logic         gram_last,
    input  logic         gram_valid,
    output logic         gram_ready,

    // Inverse output stream
    output logic [127:0] inv_data,
    output logic [7:0]   inv_exp,
    output logic         inv_err,
    output logic         inv_last,
    output logic         inv_valid,
    input  logic         inv_ready,

    // Sample bus
    input  logic [255:0] smp_in_data,
    input  logic         smp_in_valid,
    output logic [255:0] smp_out_data,
    output logic         smp_out_valid,

    // AXI4-Lite slave
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,

    // Scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    logic rst_n_sync;
    logic axi_rst_n_sync;

    minv_reset_sync core_reset (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (rst_n_sync)
    );

    minv_reset_sync axi_reset (
        .clk           (axi_clk),
        .reset_n_async (axi_rst_n),
        .reset_n_sync  (axi_rst_n_sync)
    );

    // ------------------------------------------------------------------------
    // Internal interfaces
    // ------------------------------------------------------------------------
    logic                  config_enable;
    logic [31:0]           config_sigma;
    logic [1:0]            status_clear;
    logic                  status_busy;
    logic [15:0]           clamp_count;
    logic                  clamp_sticky;
    logic [31:0]           matrix_count;
    logic [15:0]           frame_error_count;
    logic                  frame_error_sticky;

    logic                  in_matrix_ready;
    logic                  load_start;
    logic [31:0]           load_sigma;
    logic [COLUMNS-1:0]    load_valid;
    logic [COLUMNS*4-1:0]  load_row;
    logic [COLUMNS*4-1:0]  load_col;
    logic [COLUMNS*34-1:0] load_data;
    logic                  load_done;

    logic                  out_slot_free;
    logic                  result_valid;
    logic [3:0]            result_row;
    logic [1:0]            result_beat;
    logic [127:0]          result_data;
    logic [7:0]            result_exponent;
    logic                  result_error;
    logic                  result_last;

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    minv_gram_in #(.COLUMNS(COLUMNS)) gram_input (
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

    minv_engine #(.COLUMNS(COLUMNS)) engine (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .scan_en         (scan_en),
        .config_enable   (config_enable),
        .config_sigma    (config_sigma),
        .in_matrix_ready (in_matrix_ready),
        .load_start      (load_start),
        .load_sigma      (load_sigma),
        .load_valid      (load_valid),
        .load_row        (load_row),
        .load_col        (load_col),
        .load_data       (load_data),
        .load_done       (load_done),
        .out_slot_free   (out_slot_free),
        .result_valid    (result_valid),
        .result_row      (result_row),
        .result_beat     (result_beat),
        .result_data     (result_data),
        .result_exponent (result_exponent),
        .result_error    (result_error),
        .result_last     (result_last),
        .status_busy     (status_busy),
        .clamp_count     (clamp_count),
        .clamp_sticky    (clamp_sticky),
        .matrix_count    (matrix_count),
        .status_clear    (status_clear)
    );

    minv_inv_out inverse_output (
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

    minv_axil #(.COLUMNS(COLUMNS)) registers (
        .axi_clk            (axi_clk),
        .axi_rst_n_sync     (axi_rst_n_sync),
        .s_axil_awaddr      (s_axil_awaddr),
        .s_axil_awvalid     (s_axil_awvalid),
        .s_axil_awready     (s_axil_awready),
        .s_axil_wdata       (s_axil_wdata),
        .s_axil_wstrb       (s_axil_wstrb),
        .s_axil_wvalid      (s_axil_wvalid),
        .s_axil_wready      (s_axil_wready),
        .s_axil_bresp       (s_axil_bresp),
        .s_axil_bvalid      (s_axil_bvalid),
        .s_axil_bready      (s_axil_bready),
        .s_axil_araddr      (s_axil_araddr),
        .s_axil_arvalid     (s_axil_arvalid),
        .s_axil_arready     (s_axil_arready),
        .s_axil_rdata       (s_axil_rdata),
        .s_axil_rresp       (s_axil_rresp),
        .s_axil_rvalid      (s_axil_rvalid),
        .s_axil_rready      (s_axil_rready),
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

    minv_sample_pipe sample_pipe (
        .clk           (clk),
        .smp_in_data   (smp_in_data),
        .smp_in_valid  (smp_in_valid),
        .smp_out_data  (smp_out_data),
        .smp_out_valid (smp_out_valid)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The chains are stitched on the placed design, which replaces these
    // ties and connects scan_in.
    assign scan_out = 8'h00;

endmodule
