// ============================================================================
// tfp_window_buffer.sv
// Outer-hit window words of one group
// ============================================================================

module tfp_window_buffer #(
    parameter int INDEX_W = 3,
    parameter int WORD_W  = 120
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               write,
    input  logic               write_layer,
    input  logic [INDEX_W-1:0] write_index,
    input  logic [WORD_W-1:0]  write_data,
    input  logic               read_layer,
    input  logic [INDEX_W-1:0] read_index,
    output logic [WORD_W-1:0]  read_data
);

    localparam int WORDS = 1 << INDEX_W;

    logic [WORD_W-1:0] words [2*WORDS];

    // one gated clock a word
    for (genvar w = 0; w < 2 * WORDS; w++) begin : g_word
        logic              word_clk;
        logic              word_write;
        logic [WORD_W-1:0] stored;

        assign word_write = write && ({write_layer, write_index} == (INDEX_W + 1)'(w));

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (word_write),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            stored <= write_data;
        end

        assign words[w] = stored;
    end

    assign read_data = words[{read_layer, read_index}];

endmodule
