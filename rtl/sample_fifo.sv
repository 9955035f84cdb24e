// ============================================================================
// sample_fifo.sv
// Asynchronous sample FIFO from the ADC to the core
// ============================================================================

module sample_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        push,
    input  logic [38:0] push_word,
    output logic        full,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        head_valid,
    output logic [38:0] head_word,
    input  logic        pop,
    input  logic        scan_en
);

    // Sixteen words cover a phase miss of the lanes at either grade
    localparam int DEPTH = 16;
    localparam int POINTER_BITS = $clog2(DEPTH) + 1;

    logic [38:0]             memory [DEPTH];
    logic [POINTER_BITS-1:0] wr_bin_q;
    logic [POINTER_BITS-1:0] wr_gray_q;
    logic [POINTER_BITS-1:0] rd_bin_q;
    logic [POINTER_BITS-1:0] rd_gray_q;
    logic [POINTER_BITS-1:0] rd_gray_sync;
    logic [POINTER_BITS-1:0] rd_gray_seen;
    logic [POINTER_BITS-1:0] wr_gray_sync;

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < POINTER_BITS; i++) begin : g_sync
        sync_bit u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray_q[i]),
            .q     (rd_gray_sync[i])
        );

        sync_bit u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray_q[i]),
            .q     (wr_gray_sync[i])
        );
    end

    // A soft reset clears the read side on the core clock and the write side
    // two ADC edges after it takes the request. The third stage keeps the
    // cleared read pointer from reaching the write side before its own reset,
    // which would show a full FIFO and mark a lost pair in the capture.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            rd_gray_seen <= '0;
        end else begin
            rd_gray_seen <= rd_gray_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic                    write;
    logic [POINTER_BITS-1:0] wr_bin_next;

    assign full        = (wr_gray_q == {~rd_gray_seen[POINTER_BITS-1:POINTER_BITS-2],
                                        rd_gray_seen[POINTER_BITS-3:0]});
    assign write       = push & ~full;
    assign wr_bin_next = wr_bin_q + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin_q  <= '0;
            wr_gray_q <= '0;
        end else if (write) begin
            wr_bin_q  <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Each entry has its own clock gate in place of a load enable. A soft
    // reset reaches the two sides on edges of different clocks, so the words
    // have no reset and only the pointers qualify them.
    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        logic entry_clk;
        logic [38:0] word_q;

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (write && (wr_bin_q[POINTER_BITS-2:0] == (POINTER_BITS-1)'(k))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= push_word;
        end

        assign memory[k] = word_q;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // The head word sits in a register so that the core sees flop outputs
    logic                    memory_empty;
    logic                    load;
    logic [POINTER_BITS-1:0] rd_bin_next;
    logic                    head_clk;

    assign memory_empty = (rd_gray_q == wr_gray_sync);
    assign load         = ~memory_empty & (~head_valid | pop);
    assign rd_bin_next  = rd_bin_q + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q   <= '0;
            rd_gray_q  <= '0;
            head_valid <= 1'b0;
        end else if (load) begin
            rd_bin_q   <= rd_bin_next;
            rd_gray_q  <= rd_bin_next ^ (rd_bin_next >> 1);
            head_valid <= 1'b1;
        end else if (pop) begin
            head_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk         (rd_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            head_word <= '0;
        end else begin
            head_word <= memory[rd_bin_q[POINTER_BITS-2:0]];
        end
    end

endmodule
