// ============================================================================
// xcheck_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    import tfp_pkg::*;

    parameter int CYCLES = 1500;

    // Minimum reset lengths of the specification, in cycles of each clock.
    localparam int RESET_CYCLES = 4;

    // The synchronized reset masks the port handshakes from the second
    // rising edge after the pin falls, and the registers behind them take
    // their reset values on the third.
    localparam int MASKED_EDGE = 2;
    localparam int ACTED_EDGE  = 3;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk = 1'b0;
    logic axi_clk = 1'b0;
    logic rst_n = 1'b0;
    logic axi_rst_n = 1'b0;

    // axi_clk rises with every second rising edge of clk.
    always #0.5 clk = ~clk;
    always #1.0 axi_clk = ~axi_clk;

    int clk_edges = 0;
    int axi_edges = 0;

    always @(posedge clk) clk_edges <= clk_edges + 1;
    always @(posedge axi_clk) axi_edges <= axi_edges + 1;

    // Both pins are low from the start, which is the asynchronous
    // assertion, and each is released after its minimum length.
    initial begin
        #(RESET_CYCLES * 1.0);
        rst_n = 1'b1;
    end

    initial begin
        #(RESET_CYCLES * 2.0);
        axi_rst_n = 1'b1;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         hit_valid = 1'b0;
    logic         hit_ready;
    logic [127:0] hit_data = '0;
    logic         hit_sof = 1'b0;
    logic         hit_eof = 1'b0;
    logic         trk_valid;
    logic         trk_ready = 1'b0;
    logic [127:0] trk_data;
    logic         trk_eof;
    logic         arc_in_valid = 1'b0;
    logic [511:0] arc_in_data = '0;
    logic         arc_out_valid;
    logic [511:0] arc_out_data;
    logic [7:0]   s_axi_awaddr = '0;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = 1'b0;
    logic [7:0]   s_axi_araddr = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = 1'b0;
    logic [TOP_CHAINS-1:0] scan_out;

    tfp_top u_dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .hit_valid     (hit_valid),
        .hit_ready     (hit_ready),
        .hit_data      (hit_data),
        .hit_sof       (hit_sof),
        .hit_eof       (hit_eof),
        .trk_valid     (trk_valid),
        .trk_ready     (trk_ready),
        .trk_data      (trk_data),
        .trk_eof       (trk_eof),
        .arc_in_valid  (arc_in_valid),
        .arc_in_data   (arc_in_data),
        .arc_out_valid (arc_out_valid),
        .arc_out_data  (arc_out_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Traffic
    // ========================================================================

    int seed = 1;
    int hits_taken = 0;
    int frames_sent = 0;
    int words_out = 0;
    int trailers_out = 0;
    int axi_writes = 0;
    int axi_reads = 0;
    int results = 0;
    int unknown_before = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end

    function automatic logic [63:0] random_hit();
        logic [2:0] layer;
        logic [4:0] bin;
        layer = 3'($urandom_range(1, 4));
        bin   = 5'($urandom_range(12, 15));
        return {layer, bin, 8'h00, 16'($urandom()), 16'($urandom()), 16'($urandom())};
    endfunction

    // hit port: frames of 6 to 20 words from the first released edge
    initial begin
        @(posedge rst_n);
        repeat (4) @(posedge clk);
        forever begin
            int words;
            words = $urandom_range(6, 20);
            for (int word = 0; word < words; word++) begin
                @(negedge clk);
                hit_valid = 1'b1;
                hit_data  = {random_hit(), random_hit()};
                hit_sof   = (word == 0);
                hit_eof   = (word == words - 1);
                do @(posedge clk); while (!hit_ready);
                hits_taken++;
            end
            @(negedge clk);
            hit_valid = 1'b0;
            frames_sent++;
            repeat ($urandom_range(0, 30)) @(posedge clk);
        end
    end

    // track port: ready in random spans
    always @(negedge clk) begin
        if ($urandom_range(0, 99) < 70) trk_ready <= 1'b1;
        else trk_ready <= 1'b0;
    end

    always @(posedge clk) begin
        for (int tile = 0; tile < N_TILES; tile++) begin
            if (u_dut.res_valid[tile] === 1'b1) results++;
        end
        if (trk_valid === 1'b1 && trk_ready) begin
            words_out++;
            if (trk_eof === 1'b1) trailers_out++;
        end
    end

    // archive bus: known from the first edge
    always @(negedge clk) begin
        arc_in_valid <= $urandom_range(0, 1);
        arc_in_data  <= {16{32'($urandom())}};
    end

    // AXI4-Lite: weights, cut and window, a commit, reads of every register
    task automatic axi_write(logic [7:0] address, logic [31:0] data);
        @(negedge axi_clk);
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hf;
        s_axi_wvalid  = 1'b1;
        fork
            begin
                do @(posedge axi_clk); while (!s_axi_awready);
                @(negedge axi_clk);
                s_axi_awvalid = 1'b0;
            end
            begin
                do @(posedge axi_clk); while (!s_axi_wready);
                @(negedge axi_clk);
                s_axi_wvalid = 1'b0;
            end
        join
        forever begin
            @(negedge axi_clk);
            s_axi_bready = 1'($urandom_range(0, 1));
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1 && s_axi_bready) break;
        end
        @(negedge axi_clk);
        s_axi_bready = 1'b0;
        axi_writes++;
    endtask

    task automatic axi_read(logic [7:0] address);
        @(negedge axi_clk);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_arready);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        forever begin
            s_axi_rready = 1'($urandom_range(0, 1));
            @(posedge axi_clk);
            if (s_axi_rvalid === 1'b1 && s_axi_rready) break;
            @(negedge axi_clk);
        end
        @(negedge axi_clk);
        s_axi_rready = 1'b0;
        axi_reads++;
    endtask

    initial begin
        @(posedge axi_rst_n);
        repeat (2) @(posedge axi_clk);
        axi_write(8'h10, 32'h0000_0100);
        axi_write(8'h14, 32'h0000_0100);
        axi_write(8'h18, 32'h0000_0100);
        axi_write(8'h1c, 32'h0000_0100);
        axi_write(8'h20, 32'h0000_ffff);
        axi_write(8'h24, 32'h0003_ffff);
        axi_write(8'h04, 32'h0000_0001);
        forever begin
            logic [7:0] address;
            address = 8'($urandom_range(0, 20) * 4);
            if ($urandom_range(0, 1)) axi_read(address);
            else axi_write(address, $urandom());
            repeat ($urandom_range(0, 8)) @(posedge axi_clk);
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int unknown = 0;
    int samples = 0;

    // The design's assertions are disabled by its synchronized resets, which
    // are unknown until the synchronizers fill, so they wake only once the
    // reset has acted.
    initial begin
        $assertoff(0, u_dut);
        wait (clk_edges >= ACTED_EDGE && axi_edges >= ACTED_EDGE);
        $asserton(0, u_dut);
    end

    task automatic expect_known(string name, logic [31:0] value, int width);
        logic [31:0] mask;
        mask = (32'd1 << width) - 32'd1;
        if ($isunknown(value & mask)) begin
            if (unknown < 20) begin
                $display("xcheck: %s unknown (%b) at %0.1f ns, clk edge %0d, axi_clk edge %0d",
                         name, value & mask, $realtime, clk_edges, axi_edges);
            end
            unknown++;
        end
    endtask

    // Sampled in the middle of each clk cycle, when every output has settled.
    always @(negedge clk) begin
        if (clk_edges < MASKED_EDGE && $isunknown({hit_ready, trk_valid, u_dut.res_valid})) begin
            unknown_before++;
        end
        if (clk_edges >= MASKED_EDGE) begin
            samples++;
            expect_known("hit_ready", hit_ready, 1);
            expect_known("trk_valid", trk_valid, 1);
            if (trk_valid === 1'b1) expect_known("trk_eof", trk_eof, 1);
            expect_known("arc_out_valid", arc_out_valid, 1);
        end
        if (clk_edges >= ACTED_EDGE) begin
            expect_known("res_valid", u_dut.res_valid, N_TILES);
            expect_known("res_last", u_dut.res_last, N_TILES);
            expect_known("res_frame_end", u_dut.res_frame_end, N_TILES);
        end
        if (axi_edges >= MASKED_EDGE) begin
            expect_known("s_axi_awready", s_axi_awready, 1);
            expect_known("s_axi_wready", s_axi_wready, 1);
            expect_known("s_axi_bvalid", s_axi_bvalid, 1);
            expect_known("s_axi_arready", s_axi_arready, 1);
            expect_known("s_axi_rvalid", s_axi_rvalid, 1);
            if (s_axi_bvalid === 1'b1) expect_known("s_axi_bresp", s_axi_bresp, 2);
            if (s_axi_rvalid === 1'b1) expect_known("s_axi_rresp", s_axi_rresp, 2);
        end
    end

    initial begin
        wait (clk_edges == CYCLES);
        $display("xcheck: %0d cycles sampled, %0d hit words and %0d frames in, %0d words and %0d trailers out",
                 samples, hits_taken, frames_sent, words_out, trailers_out);
        $display("xcheck: %0d tile results, %0d AXI4-Lite writes, %0d reads", results, axi_writes, axi_reads);
        $display("xcheck: %0d samples with unknown outputs before the reset acted", unknown_before);
        if (unknown != 0) begin
            $display("xcheck: %0d unknown samples", unknown);
            $error("xcheck: FAIL");
        end
        else if (frames_sent < 3 || trailers_out < 1 || results < 1 || axi_writes < 7 || axi_reads < 1) begin
            $error("xcheck: FAIL, too little traffic to judge");
        end
        else begin
            $display("xcheck: PASS, no unknown control output after reset");
        end
        $finish;
    end

endmodule
