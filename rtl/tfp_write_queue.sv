// ============================================================================
// tfp_write_queue.sv
// Per-layer hit write queue and SRAM port sequencer
// ============================================================================

module tfp_write_queue #(
    parameter int DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         push_first,
    input  logic [72:0]  first_entry,
    input  logic         push_second,
    input  logic [72:0]  second_entry,
    output logic [$clog2(DEPTH):0] count,
    output logic         idle,

    input  logic [63:0]  read_low,
    output logic         sram_ce,
    output logic         sram_we,
    output logic [7:0]   sram_addr,
    output logic [127:0] sram_wdata
);

    // Entry: {upper half, word address, stored hit}
    localparam int ENTRY_W = 73;
    localparam int POINTER_W = $clog2(DEPTH);

    // ========================================================================
    // Queue
    // ========================================================================

    logic [ENTRY_W-1:0]   entries [DEPTH];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] second_pointer;
    logic                 pop;

    logic [ENTRY_W-1:0]   head;
    logic                 head_valid;
    logic                 head_upper;
    logic [7:0]           head_addr;
    logic [63:0]          head_hit;

    assign second_pointer = write_pointer + 1'b1;

    assign head       = entries[read_pointer];
    assign head_valid = count != 0;
    assign head_upper = head[72];
    assign head_addr  = head[71:64];
    assign head_hit   = head[63:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end
        else begin
            write_pointer <= write_pointer + push_first + push_second;
            read_pointer  <= read_pointer + pop;
            count         <= count + push_first + push_second - pop;
        end
    end

    // Entry storage, one clock gate per entry
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
        logic load_first;
        logic load_second;
        logic entry_clk;

        logic [ENTRY_W-1:0] entry_q;

        assign load_first  = push_first & (write_pointer == POINTER_W'(slot));
        assign load_second = push_second & (second_pointer == POINTER_W'(slot));

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (load_first | load_second),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= load_second ? second_entry : first_entry;
        end

        assign entries[slot] = entry_q;
    end

    // ========================================================================
    // Port sequencer
    // ========================================================================

    // An upper-half hit is merged by reading the word first. The read is on
    // the port in one cycle, its data arrive in the next (the gap), and the
    // merged word is written in the cycle after. A lower-half write from the
    // queue may use the gap, because it never touches the word being merged.

    logic        port_read;
    logic        merge_gap;
    logic [7:0]  merge_addr;
    logic [63:0] merge_hit;

    logic        next_ce;
    logic        next_we;
    logic [7:0]  next_addr;
    logic [63:0] next_upper;
    logic [63:0] next_lower;
    logic        start_merge;

    assign port_read = sram_ce & !sram_we;

    always_comb begin
        next_ce     = 1'b0;
        next_we     = 1'b0;
        next_addr   = head_addr;
        next_upper  = '0;
        next_lower  = head_hit;
        pop         = 1'b0;
        start_merge = 1'b0;

        if (merge_gap) begin
            next_ce    = 1'b1;
            next_we    = 1'b1;
            next_addr  = merge_addr;
            next_upper = merge_hit;
            next_lower = read_low;
        end
        else if (head_valid & !head_upper) begin
            next_ce = 1'b1;
            next_we = 1'b1;
            pop     = 1'b1;
        end
        else if (head_valid & !port_read) begin
            next_ce     = 1'b1;
            pop         = 1'b1;
            start_merge = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_ce   <= 1'b0;
            sram_we   <= 1'b0;
            merge_gap <= 1'b0;
        end
        else begin
            sram_ce   <= next_ce;
            sram_we   <= next_we;
            merge_gap <= port_read;
        end
    end

    always_ff @(posedge clk) begin
        if (next_ce) begin
            sram_addr <= next_addr;
        end
    end

    logic write_clk;

    tfp_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (next_we),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        sram_wdata <= {next_upper, next_lower};
    end

    logic merge_clk;

    tfp_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (start_merge),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_addr <= head_addr;
        merge_hit  <= head_hit;
    end

    assign idle = !head_valid & !sram_ce & !merge_gap;

endmodule
