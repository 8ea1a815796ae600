// ============================================================================
// tfp_track_fifo.sv
// Shift FIFO with registered head and ready
// ============================================================================

module tfp_track_fifo #(
    parameter int WIDTH = 84,
    parameter int DEPTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             push_valid,
    input  logic [WIDTH-1:0] push_data,
    output logic             push_ready,

    output logic             pop_valid,
    output logic [WIDTH-1:0] pop_data,
    input  logic             pop_ready
);

    localparam int COUNT_W = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]   entries [DEPTH];
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] count_next;
    logic [COUNT_W-1:0] fill_position;
    logic               push;
    logic               pop;

    assign push          = push_valid & push_ready;
    assign pop           = pop_valid & pop_ready;
    assign pop_valid     = count != '0;
    assign pop_data      = entries[0];
    assign count_next    = count + push - pop;
    assign fill_position = count - pop;

    // Ready comes from a register, so the producer sees no path through the
    // consumer's logic
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count      <= '0;
            push_ready <= 1'b0;
        end
        else begin
            count      <= count_next;
            push_ready <= count_next != COUNT_W'(DEPTH);
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic fill;
        logic shift;
        logic entry_clk;

        assign fill = push & (fill_position == i);

        if (i < DEPTH - 1) begin : g_shift
            assign shift = pop & (count > i + 1);
        end
        else begin : g_last
            assign shift = 1'b0;
        end

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (fill | shift),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        logic [WIDTH-1:0] value;

        if (i < DEPTH - 1) begin : g_load
            always_ff @(posedge entry_clk) begin
                value <= fill ? push_data : entries[i+1];
            end
        end
        else begin : g_load
            always_ff @(posedge entry_clk) begin
                value <= push_data;
            end
        end

        assign entries[i] = value;
    end

endmodule
