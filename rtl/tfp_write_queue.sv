// ============================================================================
// tfp_write_queue.sv
// Per-layer write queue, bin counts and SRAM port
// ============================================================================

module tfp_write_queue
    import tfp_pkg::*;
#(
    parameter int ENTRY_W = 65
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       buffer,
    input  logic [1:0]                 clear,
    output logic [N_BINS*COUNT_W-1:0]  occupancy_0,
    output logic [N_BINS*COUNT_W-1:0]  occupancy_1,

    input  logic [1:0]                 push,
    input  logic [2*ENTRY_W-1:0]       slot_entry,
    output logic [1:0]                 count,
    output logic                       pop,
    output logic                       idle,
    output logic                       drop,

    input  logic [HIT_W-1:0]           read_low,
    output logic                       sram_ce,
    output logic                       sram_we,
    output logic [7:0]                 sram_addr,
    output logic [127:0]               sram_wdata
);

    // Entry: {bin, stored hit}
    localparam int BIN_W = $clog2(N_BINS);

    // ========================================================================
    // Queue, two entries
    // ========================================================================

    // The head's bin has its own register, so the count lookup starts at a
    // flop and not behind the read pointer.

    logic [ENTRY_W-1:0] entry_q [2];
    logic [BIN_W-1:0]   bin_next [2];
    logic               write_pointer;
    logic               read_pointer;
    logic               read_next;
    logic               second_pointer;

    logic               head_valid;
    logic [BIN_W-1:0]   head_bin;
    logic [HIT_W-1:0]   head_hit;

    // The second slot goes behind the first when both are pushed
    assign second_pointer = push[0] ? !write_pointer : write_pointer;
    assign read_next      = read_pointer ^ pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= '0;
        end
        else begin
            write_pointer <= write_pointer ^ push[0] ^ push[1];
            read_pointer  <= read_next;
            count         <= count + {1'b0, push[0]} + {1'b0, push[1]} - {1'b0, pop};
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_entry
        logic               load_first;
        logic               load_second;
        logic               entry_clk;
        logic [ENTRY_W-1:0] entry_next;
        logic [ENTRY_W-1:0] stored_entry;

        assign load_first  = push[0] & (write_pointer == 1'(index));
        assign load_second = push[1] & (second_pointer == 1'(index));
        assign entry_next  = load_second ? slot_entry[ENTRY_W +: ENTRY_W] : slot_entry[0 +: ENTRY_W];
        assign bin_next[index] = (load_first | load_second) ? entry_next[HIT_W +: BIN_W]
                                                            : stored_entry[HIT_W +: BIN_W];

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (load_first | load_second),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored_entry <= entry_next;
        end

        assign entry_q[index] = stored_entry;
    end

    always_ff @(posedge clk) begin
        head_bin <= bin_next[read_next];
    end

    assign head_valid = count != 2'd0;
    assign head_hit   = entry_q[read_pointer][HIT_W-1:0];

    // ========================================================================
    // Bin counts of both buffers
    // ========================================================================

    // Every count has its own clock gate, so all counts of a buffer share one
    // data input: zero on a clear, else the looked-up count plus one.
    logic [COUNT_W-1:0] bin_count [2][N_BINS];
    logic [COUNT_W-1:0] lookup;
    logic               full;
    logic               written;

    assign lookup = bin_count[buffer][head_bin];
    assign full   = lookup[COUNT_W-1];

    for (genvar side = 0; side < 2; side++) begin : g_side
        logic               cleared;
        logic               stored;
        logic [COUNT_W-1:0] count_next;

        assign cleared    = !rst_n | clear[side];
        assign stored     = written & (buffer == 1'(side));
        assign count_next = cleared ? '0 : lookup + 1'b1;

        for (genvar bin = 0; bin < N_BINS; bin++) begin : g_bin
            logic               count_clk;
            logic [COUNT_W-1:0] stored_count;

            tfp_clock_gate u_gate (
                .clk         (clk),
                .enable      (cleared | (stored & (head_bin == BIN_W'(bin)))),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always_ff @(posedge count_clk) begin
                stored_count <= count_next;
            end

            assign bin_count[side][bin] = stored_count;

            if (side == 0) begin : g_out_0
                assign occupancy_0[bin*COUNT_W +: COUNT_W] = stored_count;
            end
            else begin : g_out_1
                assign occupancy_1[bin*COUNT_W +: COUNT_W] = stored_count;
            end
        end
    end

    // ========================================================================
    // Port sequencer
    // ========================================================================

    // Slot s of a bin is half s mod 2 of word 8 * bin + s / 2. An upper-half
    // hit is merged by reading the word first: the read is on the port in
    // one cycle, its data arrive in the next (the gap), and the merged word
    // is written in the cycle after. A lower-half write may use the gap,
    // because it never touches the word being merged. A hit whose bin is
    // full leaves the queue without a port cycle.

    logic        port_read;
    logic        merge_gap;
    logic        upper_write;
    logic [7:0]  merge_addr;
    logic [HIT_W-1:0] upper_hit;
    logic [HIT_W-1:0] lower_hit;

    logic        next_ce;
    logic        next_we;
    logic [7:0]  next_addr;
    logic        start_merge;

    assign port_read = sram_ce & !sram_we;

    always_comb begin
        next_ce     = 1'b0;
        next_we     = 1'b0;
        next_addr   = {head_bin, lookup[3:1]};
        pop         = head_valid & full;
        written     = 1'b0;
        start_merge = 1'b0;

        if (merge_gap) begin
            next_ce   = 1'b1;
            next_we   = 1'b1;
            next_addr = merge_addr;
        end
        else if (head_valid & !full & !lookup[0]) begin
            next_ce = 1'b1;
            next_we = 1'b1;
            pop     = 1'b1;
            written = 1'b1;
        end
        else if (head_valid & !full & !port_read) begin
            next_ce     = 1'b1;
            pop         = 1'b1;
            written     = 1'b1;
            start_merge = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sram_ce     <= 1'b0;
            sram_we     <= 1'b0;
            merge_gap   <= 1'b0;
            upper_write <= 1'b0;
            drop        <= 1'b0;
        end
        else begin
            sram_ce     <= next_ce;
            sram_we     <= next_we;
            merge_gap   <= port_read;
            upper_write <= merge_gap;
            drop        <= head_valid & full;
        end
    end

    // The address is ignored while the port is idle, so it loads every cycle
    always_ff @(posedge clk) begin
        sram_addr <= next_addr;
    end

    logic lower_clk;
    logic upper_clk;

    tfp_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (next_we),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
    );

    tfp_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (start_merge),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
        lower_hit <= merge_gap ? read_low : head_hit;
    end

    // The upper hit waits in its half of the write data. A lower-half write
    // in the gap sends that half as zero.
    always_ff @(posedge upper_clk) begin
        upper_hit  <= head_hit;
        merge_addr <= next_addr;
    end

    assign sram_wdata = {4'd0, upper_hit & {HIT_W{upper_write}}, 4'd0, lower_hit};

    assign idle = !head_valid & !sram_ce & !merge_gap;

endmodule
