// ============================================================================
// resp_fifo.sv
// Asynchronous response FIFO, core to host link
// ============================================================================

module resp_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        push,
    input  logic [78:0] push_word,
    output logic        full,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    output logic        head_valid,
    output logic [78:0] head_word,
    input  logic        pop,
    input  logic        scan_en
);

    logic [78:0] memory [4];
    logic [2:0]  wr_bin_q;
    logic [2:0]  wr_gray_q;
    logic [2:0]  rd_bin_q;
    logic [2:0]  rd_gray_q;
    logic [2:0]  rd_gray_sync;
    logic [2:0]  wr_gray_sync;

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < 3; i++) begin : g_sync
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

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic       write;
    logic [2:0] wr_bin_next;

    assign full        = (wr_gray_q == {~rd_gray_sync[2:1], rd_gray_sync[0]});
    assign write       = push & ~full;
    assign wr_bin_next = wr_bin_q + 3'd1;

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
    for (genvar k = 0; k < 4; k++) begin : g_entry
        logic entry_clk;
        logic [78:0] word_q;

        clock_gate u_gate (
            .clk         (wr_clk),
            .enable      (write && (wr_bin_q[1:0] == 2'(k))),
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

    logic [2:0] rd_bin_next;

    assign head_valid  = (rd_gray_q != wr_gray_sync);
    assign head_word   = memory[rd_bin_q[1:0]];
    assign rd_bin_next = rd_bin_q + 3'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin_q  <= '0;
            rd_gray_q <= '0;
        end else if (pop && head_valid) begin
            rd_bin_q  <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

endmodule
