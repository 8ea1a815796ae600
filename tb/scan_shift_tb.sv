// ============================================================================
// scan_shift_tb.sv
// Scan chain shift check on a placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS  = 4;
    parameter int DEPTH   = 1200;
    parameter int PATTERN = 512;

    localparam real PERIOD_NS = 10.0;
    localparam int  CYCLES    = DEPTH + PATTERN;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic              clk = 1'b0;
    logic              rst_n = 1'b1;
    logic              axi_rst_n = 1'b1;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    always #(PERIOD_NS / 2) clk = ~clk;

    // Both clocks shift on the same pin edges.
    scan_dut u_dut (
        .clk       (clk),
        .axi_clk   (clk),
        .rst_n     (rst_n),
        .axi_rst_n (axi_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ========================================================================
    // Expected chains
    // ========================================================================

    // One line a chain: its length in flops and the inverters that lie on
    // it besides the flops, or -1 where the netlist trace did not reach its
    // scan input.
    int expected_length [CHAINS];
    int inverters       [CHAINS];

    initial begin
        string path;
        int    file;
        if (!$value$plusargs("expected=%s", path)) begin
            $fatal(1, "scan_shift: no +expected file");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", path);
        end
        for (int k = 0; k < CHAINS; k++) begin
            if ($fscanf(file, "%d %d", expected_length[k], inverters[k]) != 2) begin
                $fatal(1, "scan_shift: %s has no line for chain %0d", path, k);
            end
        end
        $fclose(file);
    end

    // ========================================================================
    // Shift
    // ========================================================================

    logic in_bits  [CHAINS][CYCLES];
    logic out_bits [CHAINS][CYCLES];

    int seed = 1;
    int passed = 0;
    int failed = 0;

    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shifting edge.
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // flush of zeros
        repeat (DEPTH + 2) @(negedge clk);

        // The first bit of every pattern is a one, so the first change at an
        // output marks the chain's length.
        for (int t = 0; t < CYCLES; t++) begin
            for (int k = 0; k < CHAINS; k++) begin
                in_bits[k][t] = (t == 0) ? 1'b1 : ($urandom() % 2 == 1);
                scan_in[k]    = in_bits[k][t];
            end
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                out_bits[k][t] = scan_out[k];
            end
        end

        for (int k = 0; k < CHAINS; k++) begin
            check_chain(k);
        end

        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("scan_shift: FAIL");
        end
        $finish;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    task automatic check_chain(int k);
        logic flushed;
        int   length;
        int   parity;
        int   mismatch;

        // After the flush the output holds the chain's parity: a zero passes
        // every QN output, so it arrives inverted once a flop.
        flushed = out_bits[k][0];
        if ($isunknown(flushed)) begin
            $display("chain %0d: FAIL, output unknown after %0d zeros", k, DEPTH + 2);
            failed++;
            return;
        end

        length = -1;
        for (int t = 0; t < CYCLES && length < 0; t++) begin
            if (out_bits[k][t] !== flushed) length = t + 1;
        end
        if (length < 0) begin
            $display("chain %0d: FAIL, marker not seen in %0d shifts (output stuck at %b)",
                     k, CYCLES, flushed);
            failed++;
            return;
        end

        mismatch = -1;
        for (int t = 0; t < CYCLES && mismatch < 0; t++) begin
            logic expected;
            expected = (t + 1 >= length) ? in_bits[k][t + 1 - length] ^ flushed : flushed;
            if (out_bits[k][t] !== expected) mismatch = t;
        end

        parity = (inverters[k] < 0) ? -1 : (length + inverters[k]) % 2;

        if (mismatch >= 0) begin
            $display("chain %0d: FAIL, length %0d, pattern differs at shift %0d", k, length, mismatch);
            failed++;
        end
        else if (length != expected_length[k]) begin
            $display("chain %0d: FAIL, length %0d, expected %0d", k, length, expected_length[k]);
            failed++;
        end
        else if (parity < 0) begin
            $display("chain %0d: FAIL, length %0d, but the netlist trace did not reach its input", k, length);
            failed++;
        end
        else if (parity != int'(flushed)) begin
            $display("chain %0d: FAIL, length %0d with %0d inverters, output after flush %b",
                     k, length, inverters[k], flushed);
            failed++;
        end
        else begin
            $display("chain %0d: length %0d, inverting stages %0d, pattern of %0d bits %s",
                     k, length, length + inverters[k], CYCLES,
                     flushed ? "inverted" : "true");
            passed++;
        end
    endtask

endmodule
