// ============================================================================
// minv_axil.sv : AXI4-Lite slave and register map
// ============================================================================

module minv_axil #(
    parameter int COLUMNS = 4
) (
    input  logic        axi_clk,
    input  logic        axi_rst_n_sync,

    // AXI4-Lite slave
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // Configuration to the core
    output logic        config_enable,
    output logic [31:0] config_sigma,
    output logic [1:0]  status_clear,

    // Core status, read as levels
    input  logic        status_busy,
    input  logic [15:0] clamp_count,
    input  logic        clamp_sticky,
    input  logic [31:0] matrix_count,
    input  logic [15:0] frame_error_count,
    input  logic        frame_error_sticky
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [9:0]  WORD_ID           = 10'd0;
    localparam logic [9:0]  WORD_CTRL         = 10'd1;
    localparam logic [9:0]  WORD_SIGMA        = 10'd2;
    localparam logic [9:0]  WORD_STATUS       = 10'd3;
    localparam logic [9:0]  WORD_CLAMP_COUNT  = 10'd4;
    localparam logic [9:0]  WORD_FRAME_ERRORS = 10'd5;
    localparam logic [9:0]  WORD_MATRIX_COUNT = 10'd6;
    localparam logic [9:0]  WORD_COLUMNS      = 10'd7;

    localparam logic [31:0] ID_VALUE          = 32'h4D49_4E56;
    localparam logic [31:0] SIGMA_RESET       = 32'h0001_0000;

    localparam logic [1:0]  RESP_OKAY         = 2'b00;
    localparam logic [1:0]  RESP_SLVERR       = 2'b10;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        address_taken;
    logic        data_taken;
    logic [9:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;

    logic        aw_handshake;
    logic        w_handshake;
    logic        b_handshake;
    logic        write_go;
    logic        address_taken_next;
    logic        data_taken_next;
    logic        bvalid_next;
    logic        write_mapped;

    assign aw_handshake = s_axil_awvalid && awready;
    assign w_handshake  = s_axil_wvalid && wready;
    assign b_handshake  = bvalid && s_axil_bready;
    assign write_go     = address_taken && data_taken;
    assign write_mapped = write_word < 10'd8;

    always_comb begin
        address_taken_next = address_taken || aw_handshake;
        data_taken_next    = data_taken || w_handshake;
        bvalid_next        = bvalid && !b_handshake;
        if (write_go) begin
            address_taken_next = 1'b0;
            data_taken_next    = 1'b0;
            bvalid_next        = 1'b1;
        end
    end

    // Handshake state
    // Each ready stays low from its own handshake until the B response is
    // taken, so only one write is ever outstanding.
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            address_taken <= 1'b0;
            data_taken    <= 1'b0;
            bvalid        <= 1'b0;
            awready       <= 1'b0;
            wready        <= 1'b0;
        end else begin
            address_taken <= address_taken_next;
            data_taken    <= data_taken_next;
            bvalid        <= bvalid_next;
            awready       <= !address_taken_next && !bvalid_next;
            wready        <= !data_taken_next && !bvalid_next;
        end
    end

    // Address and data capture
    always_ff @(posedge axi_clk) begin
        if (aw_handshake) begin
            write_word <= s_axil_awaddr[11:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (w_handshake) begin
            write_data   <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // The responses are reset so that no response output is unknown before
    // the first transfer.
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            bresp <= RESP_OKAY;
        end else if (write_go) begin
            bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        read_pending;
    logic [9:0]  read_word;

    logic        ar_handshake;
    logic        r_handshake;
    logic        read_pending_next;
    logic        rvalid_next;
    logic [31:0] read_value;
    logic        read_mapped;

    assign ar_handshake = s_axil_arvalid && arready;
    assign r_handshake  = rvalid && s_axil_rready;

    always_comb begin
        read_pending_next = read_pending || ar_handshake;
        rvalid_next       = rvalid && !r_handshake;
        if (read_pending) begin
            read_pending_next = 1'b0;
            rvalid_next       = 1'b1;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            read_pending <= 1'b0;
            rvalid       <= 1'b0;
            arready      <= 1'b0;
        end else begin
            read_pending <= read_pending_next;
            rvalid       <= rvalid_next;
            arready      <= !read_pending_next && !rvalid_next;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (ar_handshake) begin
            read_word <= s_axil_araddr[11:2];
        end
    end

    // Read multiplexer
    always_comb begin
        read_mapped = 1'b1;
        case (read_word)
            WORD_ID:           read_value = ID_VALUE;
            WORD_CTRL:         read_value = {31'd0, config_enable};
            WORD_SIGMA:        read_value = config_sigma;
            WORD_STATUS:       read_value = {29'd0, status_busy, frame_error_sticky, clamp_sticky};
            WORD_CLAMP_COUNT:  read_value = {16'd0, clamp_count};
            WORD_FRAME_ERRORS: read_value = {16'd0, frame_error_count};
            WORD_MATRIX_COUNT: read_value = matrix_count;
            WORD_COLUMNS:      read_value = 32'(COLUMNS);
            default: begin
                read_value  = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    // The value is taken on the edge after the AR handshake, which is also
    // the edge on which a write accepted together with it takes effect, so
    // the read returns the old value.
    always_ff @(posedge axi_clk) begin
        if (read_pending) begin
            rdata <= read_value;
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            rresp <= RESP_OKAY;
        end else if (read_pending) begin
            rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            config_enable <= 1'b0;
        end else if (write_go && write_word == WORD_CTRL && write_strobe[0]) begin
            config_enable <= write_data[0];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            config_sigma <= SIGMA_RESET;
        end else if (write_go && write_word == WORD_SIGMA) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (write_strobe[lane]) begin
                    config_sigma[lane*8 +: 8] <= write_data[lane*8 +: 8];
                end
            end
        end
    end

    // W1C ignores the strobes. The clear is high for one axi_clk cycle, so
    // the core sees it on two of its edges.
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n_sync) begin
            status_clear <= 2'b00;
        end else if (write_go && write_word == WORD_STATUS) begin
            status_clear <= write_data[1:0];
        end else begin
            status_clear <= 2'b00;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign s_axil_awready = awready;
    assign s_axil_wready  = wready;
    assign s_axil_bvalid  = bvalid;
    assign s_axil_bresp   = bresp;
    assign s_axil_arready = arready;
    assign s_axil_rvalid  = rvalid;
    assign s_axil_rdata   = rdata;
    assign s_axil_rresp   = rresp;

endmodule
