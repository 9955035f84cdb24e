// ============================================================================
// loop_sequencer.sv
// Window bookkeeping, loop issue and handovers
// ============================================================================

module loop_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    // sample FIFO head
    input  logic        sample_valid,
    input  logic [10:0] sample_pos,      // {discard, round, index}
    output logic        sample_pop,
    // control and status
    input  logic        loop_enable,
    output logic        evt_discard,
    output logic [15:0] window_count,
    output logic        integ_bank,
    output logic        integ_valid,
    output logic        setpoint_valid,
    // lanes
    output logic        head_needs_phase,
    output logic [5:0]  head_index,
    input  logic        head_hit0,
    input  logic        head_hit1,
    output logic        pair_accept,
    output logic [3:0]  pair_round,
    output logic        pair_bank,
    output logic        window_left,     // window left early: the next pair is (0, 0)
    output logic        window_cut,      // this pair (0, 0) cuts the window in progress
    input  logic        drain_block0,
    input  logic        drain_block1,
    input  logic        round15_write0,  // lane 0 round-15 write
    input  logic        round15_write1,  // lane 1 round-15 write
    output logic        host_read_bank,
    output logic        drain_start0,
    output logic        drain_start1,
    output logic [5:0]  drain_index,
    output logic        drain_bank,
    // parameter rows
    output logic        sequencer_request,
    output logic        sequencer_kind,
    output logic [7:0]  sequencer_addr,
    // PI unit
    output logic        loop_busy,
    output logic        pi_start,
    output logic [7:0]  pi_index,
    output logic        loop_integ_bank,
    output logic        loop_integ_valid,
    // DAC divider phase
    input  logic [1:0]  phase,
    // setpoint handover
    input  logic        host_rst_n,
    input  logic        sp_req_toggle,
    output logic        sp_ack_toggle,
    output logic        sp_core_bank,
    // heater frames and readback handover
    output logic        loop_start,
    output logic        loop_readback_bank,
    output logic        frame_start,
    input  logic        readback_write_last,
    output logic        rb_req_toggle,
    output logic        rb_bank
);

    // ------------------------------------------------------------------
    // Window rules on the head word
    // ------------------------------------------------------------------
    logic       word_discard;
    logic [3:0] word_round;
    logic [5:0] word_index;
    logic       in_window;
    logic       fresh;              // no word taken since the reset
    logic [9:0] expected_position;
    logic       accum_write_bank;   // bank of the window in progress
    logic       accum_commit_bank;  // bank of the last committed window
    logic       word_at_start;
    logic       expected_hit;
    logic       start;
    logic       discard_event;
    logic       commit;
    logic       round15_start;
    logic [6:0] round15_count;      // round-15 rows written in the window

    assign word_discard = sample_pos[10];
    assign word_round = sample_pos[9:6];
    assign word_index = sample_pos[5:0];

    assign word_at_start = (word_round == 4'd0) & (word_index == 6'd0);
    assign expected_hit = in_window & ({word_round, word_index} == expected_position);
    assign head_needs_phase = sample_valid & ~word_discard & (word_at_start | expected_hit);
    assign head_index = word_index;

    assign sample_pop = sample_valid & ~drain_block0 & ~drain_block1
                      & (~head_needs_phase | (head_hit0 & head_hit1));
    assign pair_accept = sample_pop & head_needs_phase;
    assign pair_round = word_round;
    assign pair_bank = word_at_start ? ~accum_commit_bank : accum_write_bank;

    // (0, 0) is never the expected position inside a window. A marked word
    // is a discard event wherever it arrives, between windows too.
    assign start = sample_pop & ~word_discard & word_at_start;
    assign discard_event = sample_pop & (word_discard | (in_window & ~expected_hit)
                                       | (fresh & ~word_at_start));
    assign commit = pair_accept & ~word_at_start & (word_round == 4'd15) & (word_index == 6'd63);
    assign round15_start = pair_accept & (word_round == 4'd15) & (word_index == 6'd0);
    assign window_left = discard_event & ~start;
    assign window_cut = start & in_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_window <= 1'b0;
            fresh <= 1'b1;
            expected_position <= '0;
            accum_write_bank <= 1'b0;
            accum_commit_bank <= 1'b1;
            host_read_bank <= 1'b1;
            evt_discard <= 1'b0;
            window_count <= '0;
        end else begin
            if (start) begin
                in_window <= 1'b1;
                expected_position <= 10'd1;
                accum_write_bank <= ~accum_commit_bank;
            end else if (discard_event || commit) begin
                in_window <= 1'b0;
            end else if (pair_accept) begin
                expected_position <= expected_position + 10'd1;
            end
            if (commit) begin
                accum_commit_bank <= accum_write_bank;
                window_count <= window_count + 16'd1;
            end
            // Host reads see the new bank once its last rows are written
            if (round15_write1 && (round15_count == 7'd63)) begin
                host_read_bank <= accum_commit_bank;
            end
            if (sample_pop) begin
                fresh <= 1'b0;
            end
            evt_discard <= discard_event;
        end
    end

    // ------------------------------------------------------------------
    // Setpoint handover
    // ------------------------------------------------------------------
    logic setpoint_rst_n;
    logic setpoint_request_sync;
    logic setpoint_take;
    logic loop_launch;

    // Cleared while either the core or the host link is in reset
    /* verilator lint_off SYNCASYNCNET */
    assign setpoint_rst_n = rst_n & host_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_sp_sync (
        .clk   (clk),
        .rst_n (setpoint_rst_n),
        .d     (sp_req_toggle),
        .q     (setpoint_request_sync)
    );

    assign loop_launch = round15_start & loop_enable;
    assign setpoint_take = loop_launch & (setpoint_request_sync != sp_ack_toggle);

    always_ff @(posedge clk or negedge setpoint_rst_n) begin
        if (!setpoint_rst_n) begin
            sp_ack_toggle <= 1'b0;
        end else if (setpoint_take) begin
            sp_ack_toggle <= ~sp_ack_toggle;
        end
    end

    // ------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------
    logic       loop_waiting;         // the loop's window has not completed yet
    logic [7:0] next_slot;            // next slot to issue, 0..130
    logic       loop_accum_bank;      // accumulator bank of the loop's window
    logic       readback_write_bank;  // readback bank of the next loop
    logic       ready;
    logic       issue;
    logic       phase_zero;

    // Phase 0 strobe, registered in phase 3 beside the issue logic. The
    // divider sits in the heater port, and its wire is too long to decode in
    // front of the issue and pop logic.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_zero <= 1'b1;
        end else begin
            phase_zero <= (phase == 2'd3);
        end
    end

    a_phase_zero: assert property (@(posedge clk) disable iff (!rst_n)
        phase_zero == (phase == 2'd0));

    assign ready = next_slot[7] | next_slot[6] | (round15_count > {1'b0, next_slot[5:0]});
    assign issue = loop_busy & phase_zero & ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_busy <= 1'b0;
            loop_waiting <= 1'b0;
            next_slot <= '0;
            round15_count <= '0;
            loop_accum_bank <= 1'b0;
            loop_integ_bank <= 1'b0;
            loop_integ_valid <= 1'b0;
            loop_readback_bank <= 1'b0;
            readback_write_bank <= 1'b0;
            integ_bank <= 1'b0;
            integ_valid <= 1'b0;
            sp_core_bank <= 1'b0;
            setpoint_valid <= 1'b0;
            loop_start <= 1'b0;
            frame_start <= 1'b0;
            rb_req_toggle <= 1'b0;
        end else begin
            if (loop_launch) begin
                loop_busy <= 1'b1;
                loop_waiting <= 1'b1;
                next_slot <= '0;
                loop_accum_bank <= accum_write_bank;
                loop_integ_bank <= integ_bank;
                loop_integ_valid <= integ_valid;
                loop_readback_bank <= readback_write_bank;
            end else if (discard_event && loop_waiting) begin
                loop_busy <= 1'b0;
                loop_waiting <= 1'b0;
            end else begin
                if (issue) begin
                    next_slot <= next_slot + 8'd1;
                end
                if (issue && (next_slot == 8'd130)) begin
                    loop_busy <= 1'b0;
                end
                if (commit) begin
                    loop_waiting <= 1'b0;
                end
            end
            if (round15_start) begin
                round15_count <= '0;
            end else if (round15_write0) begin
                round15_count <= round15_count + 7'd1;
            end
            if (commit) begin
                readback_write_bank <= ~readback_write_bank;
            end
            if (commit && loop_waiting) begin
                integ_bank <= ~integ_bank;
                integ_valid <= 1'b1;
            end
            if (setpoint_take) begin
                sp_core_bank <= ~sp_core_bank;
                setpoint_valid <= 1'b1;
            end
            loop_start <= loop_launch;
            frame_start <= commit & loop_waiting;
            if (readback_write_last) begin
                rb_req_toggle <= ~rb_req_toggle;
            end
        end
    end

    // The host link reads rb_bank directly once it sees the toggle change,
    // which can be after a core reset. No reset clears it, so it holds the
    // bank of the last handover until the next one.
    always_ff @(posedge clk) begin
        if (readback_write_last) begin
            rb_bank <= loop_readback_bank;
        end
    end

    // ------------------------------------------------------------------
    // Issue chain
    // ------------------------------------------------------------------
    logic [6:1] issue_delay;
    logic [7:0] issue_slot0;      // slot of the issue, valid @1..@4
    logic [7:0] issue_slot1;      // valid @5..@8
    logic       gain_read;
    logic       kpki_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_delay <= '0;
            issue_slot0 <= '0;
            issue_slot1 <= '0;
        end else begin
            issue_delay <= {issue_delay[5:1], issue};
            if (issue) begin
                issue_slot0 <= next_slot;
            end
            if (issue_delay[4]) begin
                issue_slot1 <= issue_slot0;
            end
        end
    end

    assign drain_start0 = issue & ~next_slot[7] & ~next_slot[6];
    assign drain_start1 = issue & ~next_slot[7] & next_slot[6];
    assign drain_index = next_slot[5:0];
    assign drain_bank = loop_accum_bank;

    // gain row 32 + c / 4 for c mod 4 = 0; kp/ki row 64 + c / 2 for even c
    assign gain_read = issue_delay[2] & ~issue_slot0[7] & (issue_slot0[1:0] == 2'd0);
    assign kpki_read = issue_delay[6] & ~issue_slot1[7] & ~issue_slot1[0];
    assign sequencer_request = gain_read | kpki_read;
    assign sequencer_kind = kpki_read;
    assign sequencer_addr = kpki_read ? {2'b01, issue_slot1[6:1]} : {3'b001, issue_slot0[6:2]};

    assign pi_start = issue_delay[6];
    assign pi_index = issue_slot1;

endmodule
