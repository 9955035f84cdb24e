// ============================================================================
// host_tx.sv
// Host link transmitter for readback frames and responses
// ============================================================================

module host_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        scan_en,
    output logic [7:0]  tx_data,

    // Response FIFO read side
    input  logic        resp_valid,
    input  logic [78:0] resp_word,
    output logic        resp_pop,

    // Readback SRAM port B
    output logic        rb_en,
    output logic [7:0]  rb_addr,
    input  logic [31:0] rb_rdata,

    // Readback handover
    input  logic        rb_req_toggle,
    input  logic        rb_bank,

    // Readback flags
    input  logic        setpoint_dropped,
    input  logic        command_dropped,
    output logic        flags_taken
);

    typedef enum logic [1:0] {
        TX_IDLE,
        TX_HEADER,
        TX_ROWS,
        TX_RESPONSE
    } tx_state_t;

    tx_state_t  state_q;
    logic [3:0] count_q;
    logic [6:0] row_q;
    logic       frame_start;

    // ------------------------------------------------------------------------
    // Readback handover
    // ------------------------------------------------------------------------

    logic       toggle_sync;
    logic       toggle_seen_q;
    logic [1:0] settle_q;
    logic       settled;
    logic       frame_pending_q;
    logic       frame_bank_q;
    logic       toggle_change;

    sync_bit u_toggle_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (rb_req_toggle),
        .q     (toggle_sync)
    );

    // A host link reset alone leaves the core's toggle as it was, so the
    // first value through the synchronizer is taken as seen and starts no
    // frame
    assign settled       = (settle_q == 2'd3);
    assign toggle_change = settled & (toggle_sync ^ toggle_seen_q);

    // rb_bank changes only on the core edge that flips the toggle, and no
    // reset clears it, so it is sampled directly once the synchronized toggle
    // has changed
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            toggle_seen_q   <= 1'b0;
            settle_q        <= '0;
            frame_pending_q <= 1'b0;
            frame_bank_q    <= 1'b0;
        end else begin
            toggle_seen_q <= toggle_sync;
            if (!settled) begin
                settle_q <= settle_q + 2'd1;
            end
            if (toggle_change) begin
                frame_pending_q <= 1'b1;
                frame_bank_q    <= rb_bank;
            end else if (frame_start) begin
                frame_pending_q <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet sequencer
    // ------------------------------------------------------------------------

    logic response_start;
    logic header_last;
    logic row_last;
    logic response_last;

    assign frame_start    = (state_q == TX_IDLE) & frame_pending_q;
    assign response_start = (state_q == TX_IDLE) & ~frame_pending_q & resp_valid;
    assign header_last    = (state_q == TX_HEADER) & (count_q == 4'd2);
    assign row_last       = (state_q == TX_ROWS) & (count_q == 4'd5);
    assign response_last  = (state_q == TX_RESPONSE) & (count_q == 4'd13);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= TX_IDLE;
            count_q <= '0;
            row_q   <= '0;
        end else begin
            case (state_q)
                TX_IDLE: begin
                    count_q <= 4'd1;
                    row_q   <= '0;
                    if (frame_start) begin
                        state_q <= TX_HEADER;
                    end else if (response_start) begin
                        state_q <= TX_RESPONSE;
                    end
                end
                TX_HEADER: begin
                    if (header_last) begin
                        state_q <= TX_ROWS;
                        count_q <= '0;
                    end else begin
                        count_q <= count_q + 4'd1;
                    end
                end
                TX_ROWS: begin
                    if (row_last) begin
                        count_q <= '0;
                        row_q   <= row_q + 7'd1;
                        if (row_q == 7'd127) begin
                            state_q <= TX_IDLE;
                        end
                    end else begin
                        count_q <= count_q + 4'd1;
                    end
                end
                default: begin
                    if (response_last) begin
                        state_q <= TX_IDLE;
                    end else begin
                        count_q <= count_q + 4'd1;
                    end
                end
            endcase
        end
    end

    assign resp_pop    = response_last;
    assign flags_taken = header_last;

    // ------------------------------------------------------------------------
    // Readback SRAM reads
    // ------------------------------------------------------------------------

    // Row r is read while byte 3 of row r - 1 goes out, so that its data
    // reaches row_data_q just as byte 0 of row r is formed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_en   <= 1'b0;
            rb_addr <= '0;
        end else begin
            rb_en <= 1'b0;
            if (frame_start) begin
                rb_en   <= 1'b1;
                rb_addr <= {frame_bank_q, 7'd0};
            end else if ((state_q == TX_ROWS) && (count_q == 4'd3) && (row_q != 7'd127)) begin
                rb_en        <= 1'b1;
                rb_addr[6:0] <= row_q + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame builder registers
    // ------------------------------------------------------------------------

    logic        builder_clk;
    logic        builder_enable;
    logic [31:0] row_data_q;
    logic [6:0]  sequence_q;

    assign builder_enable = (state_q == TX_HEADER) | (state_q == TX_ROWS);

    clock_gate u_builder_gate (
        .clk         (clk),
        .enable      (builder_enable),
        .test_enable (scan_en),
        .gated_clk   (builder_clk)
    );

    // The SRAM output holds between reads, so row_data_q samples it on every
    // enabled edge with no logic in front
    always_ff @(posedge builder_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_data_q <= '0;
            sequence_q <= '0;
        end else begin
            row_data_q <= rb_rdata;
            if (row_last && (row_q == 7'd127)) begin
                sequence_q <= sequence_q + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output byte
    // ------------------------------------------------------------------------

    logic [7:0] row_byte;
    logic [7:0] response_byte;
    logic [7:0] next_byte;

    always_comb begin
        case (count_q)
            4'd0:    row_byte = {1'b0, row_data_q[22:16]};
            4'd1:    row_byte = {1'b0, row_data_q[29:23]};
            4'd2:    row_byte = {6'd0, row_data_q[31:30]};
            4'd3:    row_byte = {1'b0, row_data_q[6:0]};
            4'd4:    row_byte = {1'b0, row_data_q[13:7]};
            default: row_byte = {6'd0, row_data_q[15:14]};
        endcase
    end

    always_comb begin
        case (count_q)
            4'd1:    response_byte = {1'b0, resp_word[78:72]};
            4'd2:    response_byte = {1'b0, resp_word[70:64]};
            4'd3:    response_byte = {7'd0, resp_word[71]};
            4'd4:    response_byte = {1'b0, resp_word[6:0]};
            4'd5:    response_byte = {1'b0, resp_word[13:7]};
            4'd6:    response_byte = {1'b0, resp_word[20:14]};
            4'd7:    response_byte = {1'b0, resp_word[27:21]};
            4'd8:    response_byte = {1'b0, resp_word[34:28]};
            4'd9:    response_byte = {1'b0, resp_word[41:35]};
            4'd10:   response_byte = {1'b0, resp_word[48:42]};
            4'd11:   response_byte = {1'b0, resp_word[55:49]};
            4'd12:   response_byte = {1'b0, resp_word[62:56]};
            default: response_byte = {7'd0, resp_word[63]};
        endcase
    end

    always_comb begin
        case (state_q)
            TX_IDLE: begin
                if (frame_pending_q) begin
                    next_byte = 8'h80;
                end else if (resp_valid) begin
                    next_byte = 8'h81;
                end else begin
                    next_byte = 8'h00;
                end
            end
            TX_HEADER: begin
                if (count_q == 4'd1) begin
                    next_byte = {1'b0, sequence_q};
                end else begin
                    next_byte = {6'd0, command_dropped, setpoint_dropped};
                end
            end
            TX_ROWS: begin
                next_byte = row_byte;
            end
            default: begin
                next_byte = response_byte;
            end
        endcase
    end

    // The pins' byte has a synchronous clear, so that every reset changes
    // host_tx_data only on an edge through a timed path. An asynchronous
    // clear would reach the pins after the edge by its clear-to-output arc,
    // which the timer does not check against the output window.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tx_data <= '0;
        end else begin
            tx_data <= next_byte;
        end
    end

endmodule
