// ============================================================================
// host_rx.sv
// Host link receiver, packet decode and setpoint writes
// ============================================================================

module host_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        link_rst_n,
    input  logic        scan_en,
    input  logic [7:0]  rx_data,

    // Command FIFO write side
    output logic        cmd_push,
    output logic [79:0] cmd_word,
    input  logic        cmd_full,

    // Setpoint SRAM port A
    output logic        sp_en,
    output logic [7:0]  sp_addr,
    output logic [15:0] sp_wdata,

    // Setpoint handover
    output logic        sp_req_toggle,
    input  logic        sp_ack_toggle,
    input  logic        sp_core_bank,

    // Readback flags
    output logic        setpoint_dropped,
    output logic        command_dropped,
    input  logic        flags_taken
);

    localparam logic [7:0] HEADER_SETPOINT = 8'h80;
    localparam logic [7:0] HEADER_WRITE    = 8'h81;
    localparam logic [7:0] HEADER_READ     = 8'h82;

    // ------------------------------------------------------------------------
    // Pad register and byte framing
    // ------------------------------------------------------------------------

    logic [7:0] byte_q;
    logic       header;
    logic       payload;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_q <= '0;
        end else begin
            byte_q <= rx_data;
        end
    end

    assign header  = byte_q[7];
    assign payload = ~byte_q[7];

    // ------------------------------------------------------------------------
    // WRITE and READ packets
    // ------------------------------------------------------------------------

    logic        cmd_active_q;
    logic        cmd_read_q;
    logic [3:0]  cmd_count_q;
    logic [6:0]  cmd_target_q;
    logic [7:0]  cmd_addr_q;
    logic [63:0] cmd_data_q;
    logic        cmd_push_q;
    logic        cmd_last;

    assign cmd_last = cmd_active_q & payload & (cmd_count_q == (cmd_read_q ? 4'd2 : 4'd12));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_active_q <= 1'b0;
            cmd_read_q   <= 1'b0;
            cmd_count_q  <= '0;
            cmd_push_q   <= 1'b0;
        end else begin
            cmd_push_q <= cmd_last;
            if (header) begin
                cmd_active_q <= (byte_q == HEADER_WRITE) | (byte_q == HEADER_READ);
                cmd_read_q   <= (byte_q == HEADER_READ);
                cmd_count_q  <= '0;
            end else if (cmd_active_q) begin
                cmd_count_q <= cmd_count_q + 4'd1;
                if (cmd_last) begin
                    cmd_active_q <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_target_q <= '0;
            cmd_addr_q   <= '0;
        end else if (cmd_active_q && payload) begin
            if (cmd_count_q == 4'd0) begin
                cmd_target_q <= byte_q[6:0];
            end
            if (cmd_count_q == 4'd1) begin
                cmd_addr_q[6:0] <= byte_q[6:0];
            end
            if (cmd_count_q == 4'd2) begin
                cmd_addr_q[7] <= byte_q[0];
            end
        end
    end

    // Data arrives in 7-bit groups, least significant first, and the tenth
    // byte carries only bit 63. The shift register is clocked only for data
    // bytes.
    logic data_clk;
    logic data_enable;

    assign data_enable = cmd_active_q & payload & (cmd_count_q > 4'd2);

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_data_q <= '0;
        end else if (cmd_count_q == 4'd12) begin
            cmd_data_q <= {byte_q[0], cmd_data_q[63:1]};
        end else begin
            cmd_data_q <= {byte_q[6:0], cmd_data_q[63:7]};
        end
    end

    // The FIFO takes the word one cycle after the last byte, before the next
    // packet's payload can change these registers
    assign cmd_push = cmd_push_q;
    assign cmd_word = {cmd_read_q, cmd_target_q, cmd_addr_q, cmd_data_q};

    // ------------------------------------------------------------------------
    // Setpoint handover
    // ------------------------------------------------------------------------

    logic ack_sync;
    logic core_bank_sync;
    logic ack_seen_q;
    logic req_q;
    logic offered_q;
    logic write_bank_q;
    logic last_q;
    logic pending;

    sync_bit u_ack_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (sp_ack_toggle),
        .q     (ack_sync)
    );

    sync_bit u_bank_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (sp_core_bank),
        .q     (core_bank_sync)
    );

    // A frame whose last write is still in flight counts as offered. The
    // acknowledge is read one flop after its synchronizer, so that a core
    // reset's cleared toggle reaches it no earlier than the link reset.
    assign pending = (req_q ^ ack_seen_q) | last_q;

    // Until the first offer the core cannot change banks, so the free bank is
    // read from the core. After it, each acknowledge hands the other bank back.
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ack_seen_q   <= 1'b0;
            req_q        <= 1'b0;
            offered_q    <= 1'b0;
            write_bank_q <= 1'b0;
        end else begin
            ack_seen_q <= ack_sync;
            if (last_q) begin
                req_q     <= ~req_q;
                offered_q <= 1'b1;
            end
            if (!offered_q) begin
                write_bank_q <= ~core_bank_sync;
            end else if (ack_sync != ack_seen_q) begin
                write_bank_q <= ~write_bank_q;
            end
        end
    end

    assign sp_req_toggle = req_q;

    // ------------------------------------------------------------------------
    // SETPOINT packets
    // ------------------------------------------------------------------------

    logic        sp_active_q;
    logic [1:0]  sp_group_q;
    logic [6:0]  sp_index_q;
    logic [13:0] sp_low_q;
    logic        sp_start;
    logic        sp_word_done;

    assign sp_start     = header & (byte_q == HEADER_SETPOINT);
    assign sp_word_done = sp_active_q & payload & (sp_group_q == 2'd2);

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            sp_active_q <= 1'b0;
            sp_group_q  <= '0;
            sp_index_q  <= '0;
            sp_low_q    <= '0;
            last_q      <= 1'b0;
        end else begin
            last_q <= sp_word_done & (sp_index_q == 7'd127);
            if (header) begin
                sp_active_q <= sp_start & ~pending;
                sp_group_q  <= '0;
                sp_index_q  <= '0;
            end else if (sp_active_q) begin
                if (sp_word_done) begin
                    sp_group_q <= '0;
                    sp_index_q <= sp_index_q + 7'd1;
                    if (sp_index_q == 7'd127) begin
                        sp_active_q <= 1'b0;
                    end
                end else begin
                    sp_group_q <= sp_group_q + 2'd1;
                end
                if (sp_group_q == 2'd0) begin
                    sp_low_q[6:0] <= byte_q[6:0];
                end
                if (sp_group_q == 2'd1) begin
                    sp_low_q[13:7] <= byte_q[6:0];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            sp_en    <= 1'b0;
            sp_addr  <= '0;
            sp_wdata <= '0;
        end else begin
            sp_en <= sp_word_done;
            if (sp_word_done) begin
                sp_addr  <= {write_bank_q, sp_index_q};
                sp_wdata <= {byte_q[1:0], sp_low_q};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readback flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setpoint_dropped <= 1'b0;
            command_dropped  <= 1'b0;
        end else begin
            if (sp_start && pending) begin
                setpoint_dropped <= 1'b1;
            end else if (flags_taken) begin
                setpoint_dropped <= 1'b0;
            end
            if (cmd_push_q && cmd_full) begin
                command_dropped <= 1'b1;
            end else if (flags_taken) begin
                command_dropped <= 1'b0;
            end
        end
    end

endmodule
