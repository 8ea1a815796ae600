// ============================================================================
// tfp_config.sv
// AXI4-Lite configuration registers and frame snapshots
// ============================================================================

module tfp_config
    import tfp_pkg::*;
(
    input  logic              axi_clk,
    input  logic              axi_rst_n,
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // Address bits 1:0 and data bits above the widest register are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]        s_axi_awaddr,
    input  logic              s_axi_awvalid,
    output logic              s_axi_awready,
    input  logic [31:0]       s_axi_wdata,
    input  logic [3:0]        s_axi_wstrb,
    input  logic              s_axi_wvalid,
    output logic              s_axi_wready,
    output logic [1:0]        s_axi_bresp,
    output logic              s_axi_bvalid,
    input  logic              s_axi_bready,
    input  logic [7:0]        s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic              s_axi_arvalid,
    output logic              s_axi_arready,
    output logic [31:0]       s_axi_rdata,
    output logic [1:0]        s_axi_rresp,
    output logic              s_axi_rvalid,
    input  logic              s_axi_rready,

    input  logic [1:0]        snap_take,
    input  logic [15:0]       frames_accepted,
    output logic [SNAP_W-1:0] snap_0,
    output logic [SNAP_W-1:0] snap_1
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [31:0] BLOCK_ID = 32'h5446_5001;

    localparam logic [5:0] WORD_ID            = 6'h00;
    localparam logic [5:0] WORD_COMMIT        = 6'h01;
    localparam logic [5:0] WORD_FRAMES        = 6'h02;
    localparam logic [5:0] WORD_W_PHI_123     = 6'h04;
    localparam logic [5:0] WORD_W_THETA_123   = 6'h05;
    localparam logic [5:0] WORD_W_PHI_234     = 6'h06;
    localparam logic [5:0] WORD_W_THETA_234   = 6'h07;
    localparam logic [5:0] WORD_CHI2_CUT      = 6'h08;
    localparam logic [5:0] WORD_CURV_WINDOW   = 6'h09;
    localparam logic [5:0] WORD_C_W_PHI_123   = 6'h0C;
    localparam logic [5:0] WORD_C_W_THETA_123 = 6'h0D;
    localparam logic [5:0] WORD_C_W_PHI_234   = 6'h0E;
    localparam logic [5:0] WORD_C_W_THETA_234 = 6'h0F;
    localparam logic [5:0] WORD_C_CHI2_CUT    = 6'h10;
    localparam logic [5:0] WORD_C_CURV_WINDOW = 6'h11;

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // ========================================================================
    // Write channel
    // ========================================================================

    logic        address_held;
    logic [5:0]  write_word;
    logic        data_held;
    logic [17:0] write_data;
    logic [2:0]  write_strobe;
    logic        response_valid;
    logic [1:0]  response;

    logic        address_take;
    logic        data_take;
    logic        write_apply;
    logic        write_legal;
    logic        commit_apply;

    assign s_axi_awready = !address_held & axi_rst_n;
    assign s_axi_wready  = !data_held & axi_rst_n;
    assign s_axi_bvalid  = response_valid & axi_rst_n;
    assign s_axi_bresp   = response;

    assign address_take = s_axi_awvalid & s_axi_awready;
    assign data_take    = s_axi_wvalid & s_axi_wready;

    // A write is applied one edge after both halves are held, and only once
    // the previous response has been taken.
    assign write_apply = address_held & data_held & !response_valid;

    always_comb begin
        case (write_word)
            WORD_COMMIT,
            WORD_W_PHI_123,
            WORD_W_THETA_123,
            WORD_W_PHI_234,
            WORD_W_THETA_234,
            WORD_CHI2_CUT,
            WORD_CURV_WINDOW: write_legal = 1'b1;
            default:          write_legal = 1'b0;
        endcase
    end

    assign commit_apply = write_apply & (write_word == WORD_COMMIT) & write_strobe[0] & write_data[0];

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            address_held   <= 1'b0;
            data_held      <= 1'b0;
            response_valid <= 1'b0;
            response       <= RESP_OKAY;
        end
        else begin
            if (address_take) begin
                address_held <= 1'b1;
            end
            else if (write_apply) begin
                address_held <= 1'b0;
            end

            if (data_take) begin
                data_held <= 1'b1;
            end
            else if (write_apply) begin
                data_held <= 1'b0;
            end

            if (write_apply) begin
                response_valid <= 1'b1;
                response       <= write_legal ? RESP_OKAY : RESP_SLVERR;
            end
            else if (s_axi_bready) begin
                response_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge axi_clk) begin
        if (address_take) begin
            write_word <= s_axi_awaddr[7:2];
        end
    end

    always_ff @(posedge axi_clk) begin
        if (data_take) begin
            write_data   <= s_axi_wdata[17:0];
            write_strobe <= s_axi_wstrb[2:0];
        end
    end

    // ========================================================================
    // Staging and committed registers
    // ========================================================================

    logic [WEIGHT_W-1:0] w_phi_123;
    logic [WEIGHT_W-1:0] w_theta_123;
    logic [WEIGHT_W-1:0] w_phi_234;
    logic [WEIGHT_W-1:0] w_theta_234;
    logic [CHI2_W-1:0]   chi2_cut;
    logic [CURV_W-1:0]   curv_window;

    logic [SNAP_W-1:0]   staging;
    logic [SNAP_W-1:0]   committed;

    function automatic logic [15:0] merge_half(
        input logic [15:0] old_value,
        input logic [15:0] data,
        input logic [1:0]  strobe
    );
        logic [15:0] merged;
        merged[7:0]  = strobe[0] ? data[7:0]  : old_value[7:0];
        merged[15:8] = strobe[1] ? data[15:8] : old_value[15:8];
        return merged;
    endfunction

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            w_phi_123   <= '0;
            w_theta_123 <= '0;
            w_phi_234   <= '0;
            w_theta_234 <= '0;
            chi2_cut    <= '0;
            curv_window <= '0;
        end
        else if (write_apply) begin
            case (write_word)
                WORD_W_PHI_123:   w_phi_123   <= merge_half(w_phi_123, write_data[15:0], write_strobe[1:0]);
                WORD_W_THETA_123: w_theta_123 <= merge_half(w_theta_123, write_data[15:0], write_strobe[1:0]);
                WORD_W_PHI_234:   w_phi_234   <= merge_half(w_phi_234, write_data[15:0], write_strobe[1:0]);
                WORD_W_THETA_234: w_theta_234 <= merge_half(w_theta_234, write_data[15:0], write_strobe[1:0]);
                WORD_CHI2_CUT:    chi2_cut    <= merge_half(chi2_cut, write_data[15:0], write_strobe[1:0]);
                WORD_CURV_WINDOW: begin
                    curv_window[15:0] <= merge_half(curv_window[15:0], write_data[15:0], write_strobe[1:0]);
                    if (write_strobe[2]) begin
                        curv_window[17:16] <= write_data[17:16];
                    end
                end
                default: ;
            endcase
        end
    end

    assign staging = {curv_window, chi2_cut, w_theta_234, w_phi_234, w_theta_123, w_phi_123};

    // Committed copy
    logic committed_clk;

    tfp_clock_gate u_committed_gate (
        .clk         (axi_clk),
        .enable      (commit_apply | !axi_rst_n),
        .test_enable (scan_en),
        .gated_clk   (committed_clk)
    );

    always_ff @(posedge committed_clk) begin
        if (!axi_rst_n) begin
            committed <= '0;
        end
        else begin
            committed <= staging;
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    logic        read_valid;
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic        read_take;
    logic [31:0] read_value;
    logic        read_legal;

    assign s_axi_arready = !read_valid & axi_rst_n;
    assign s_axi_rvalid  = read_valid & axi_rst_n;
    assign s_axi_rdata   = read_data;
    assign s_axi_rresp   = read_response;

    assign read_take = s_axi_arvalid & s_axi_arready;

    // Register values as they stand before the edge that takes the address
    always_comb begin
        read_legal = 1'b1;
        read_value = '0;
        case (s_axi_araddr[7:2])
            WORD_ID:            read_value = BLOCK_ID;
            WORD_FRAMES:        read_value[15:0] = frames_accepted;
            WORD_W_PHI_123:     read_value[15:0] = w_phi_123;
            WORD_W_THETA_123:   read_value[15:0] = w_theta_123;
            WORD_W_PHI_234:     read_value[15:0] = w_phi_234;
            WORD_W_THETA_234:   read_value[15:0] = w_theta_234;
            WORD_CHI2_CUT:      read_value[15:0] = chi2_cut;
            WORD_CURV_WINDOW:   read_value[17:0] = curv_window;
            WORD_C_W_PHI_123:   read_value[15:0] = committed[15:0];
            WORD_C_W_THETA_123: read_value[15:0] = committed[31:16];
            WORD_C_W_PHI_234:   read_value[15:0] = committed[47:32];
            WORD_C_W_THETA_234: read_value[15:0] = committed[63:48];
            WORD_C_CHI2_CUT:    read_value[15:0] = committed[79:64];
            WORD_C_CURV_WINDOW: read_value[17:0] = committed[97:80];
            default:            read_legal = 1'b0;
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            read_valid    <= 1'b0;
            read_data     <= '0;
            read_response <= RESP_OKAY;
        end
        else if (read_take) begin
            read_valid    <= 1'b1;
            read_data     <= read_value;
            read_response <= read_legal ? RESP_OKAY : RESP_SLVERR;
        end
        else if (s_axi_rready) begin
            read_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Frame snapshots (clk domain)
    // ========================================================================

    // The committed copy is read here directly. axi_clk is clk divided by
    // two and edge-aligned, so this is a timed single-cycle path.
    logic [1:0] snap_clk;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_snap_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (snap_take[buffer] | !rst_n),
            .test_enable (scan_en),
            .gated_clk   (snap_clk[buffer])
        );
    end

    always_ff @(posedge snap_clk[0]) begin
        if (!rst_n) begin
            snap_0 <= '0;
        end
        else begin
            snap_0 <= committed;
        end
    end

    always_ff @(posedge snap_clk[1]) begin
        if (!rst_n) begin
            snap_1 <= '0;
        end
        else begin
            snap_1 <= committed;
        end
    end

endmodule
