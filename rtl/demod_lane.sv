// ============================================================================
// demod_lane.sv
// Demodulation lane with its accumulator SRAMs
// ============================================================================

module demod_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // head word of the sample FIFO
    input  logic        head_needs_phase,  // head word would be accumulated
    input  logic [5:0]  head_index,
    output logic        head_hit,          // its phase row is buffered
    // pair accepted into the lane this cycle (the head word)
    input  logic        pair_accept,
    input  logic [13:0] pair_sample,
    input  logic [3:0]  pair_round,
    input  logic        pair_bank,
    // phase row fetch from the parameter table
    output logic        fetch_request,
    output logic [7:0]  fetch_addr,
    input  logic        fetch_grant,
    input  logic        fetch_valid,
    input  logic [3:0]  fetch_group,       // group of the row arriving with fetch_valid
    input  logic        fetch_restart,     // window left: the next pair is (0, 0)
    input  logic        window_cut,        // this pair (0, 0) cuts a window
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] fetch_rdata,       // phase in bits 7:0 of each slot
    // table bus write to a phase row, at its acknowledge
    input  logic        phase_write,
    input  logic [4:0]  phase_write_row,
    input  logic [63:0] phase_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    // drain read of I for the loop
    input  logic        drain_start,
    input  logic [5:0]  drain_index,
    input  logic        drain_bank,
    output logic        drain_block,       // hold the FIFO this cycle
    output logic        drain_valid,
    output logic [29:0] drain_rdata,       // I sums fit in 30 bits
    // host read of {Q, I}
    input  logic        host_request,
    input  logic [5:0]  host_index,
    input  logic        host_bank,
    output logic        host_ack,
    output logic [63:0] host_rdata,
    // round-15 write on port A this cycle
    output logic        round15_write
);

    // ------------------------------------------------------------------
    // Quarter-wave table T[i] = round(2047 * sin(2 * pi * i / 256))
    // ------------------------------------------------------------------
    function automatic logic [10:0] quarter_sine(input logic [6:0] i);
        case (i)
            7'd0: quarter_sine = 11'd0;
            7'd1: quarter_sine = 11'd50;
            7'd2: quarter_sine = 11'd100;
            7'd3: quarter_sine = 11'd151;
            7'd4: quarter_sine = 11'd201;
            7'd5: quarter_sine = 11'd251;
            7'd6: quarter_sine = 11'd300;
            7'd7: quarter_sine = 11'd350;
            7'd8: quarter_sine = 11'd399;
            7'd9: quarter_sine = 11'd449;
            7'd10: quarter_sine = 11'd497;
            7'd11: quarter_sine = 11'd546;
            7'd12: quarter_sine = 11'd594;
            7'd13: quarter_sine = 11'd642;
            7'd14: quarter_sine = 11'd690;
            7'd15: quarter_sine = 11'd737;
            7'd16: quarter_sine = 11'd783;
            7'd17: quarter_sine = 11'd830;
            7'd18: quarter_sine = 11'd875;
            7'd19: quarter_sine = 11'd920;
            7'd20: quarter_sine = 11'd965;
            7'd21: quarter_sine = 11'd1009;
            7'd22: quarter_sine = 11'd1052;
            7'd23: quarter_sine = 11'd1095;
            7'd24: quarter_sine = 11'd1137;
            7'd25: quarter_sine = 11'd1179;
            7'd26: quarter_sine = 11'd1219;
            7'd27: quarter_sine = 11'd1259;
            7'd28: quarter_sine = 11'd1299;
            7'd29: quarter_sine = 11'd1337;
            7'd30: quarter_sine = 11'd1375;
            7'd31: quarter_sine = 11'd1411;
            7'd32: quarter_sine = 11'd1447;
            7'd33: quarter_sine = 11'd1483;
            7'd34: quarter_sine = 11'd1517;
            7'd35: quarter_sine = 11'd1550;
            7'd36: quarter_sine = 11'd1582;
            7'd37: quarter_sine = 11'd1614;
            7'd38: quarter_sine = 11'd1644;
            7'd39: quarter_sine = 11'd1674;
            7'd40: quarter_sine = 11'd1702;
            7'd41: quarter_sine = 11'd1729;
            7'd42: quarter_sine = 11'd1756;
            7'd43: quarter_sine = 11'd1781;
            7'd44: quarter_sine = 11'd1805;
            7'd45: quarter_sine = 11'd1828;
            7'd46: quarter_sine = 11'd1850;
            7'd47: quarter_sine = 11'd1871;
            7'd48: quarter_sine = 11'd1891;
            7'd49: quarter_sine = 11'd1910;
            7'd50: quarter_sine = 11'd1927;
            7'd51: quarter_sine = 11'd1944;
            7'd52: quarter_sine = 11'd1959;
            7'd53: quarter_sine = 11'd1973;
            7'd54: quarter_sine = 11'd1986;
            7'd55: quarter_sine = 11'd1997;
            7'd56: quarter_sine = 11'd2008;
            7'd57: quarter_sine = 11'd2017;
            7'd58: quarter_sine = 11'd2025;
            7'd59: quarter_sine = 11'd2032;
            7'd60: quarter_sine = 11'd2037;
            7'd61: quarter_sine = 11'd2041;
            7'd62: quarter_sine = 11'd2045;
            7'd63: quarter_sine = 11'd2046;
            default: quarter_sine = 11'd2047;
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Phase row buffer
    // ------------------------------------------------------------------
    logic [3:0]  buffer_valid;
    logic [3:0]  buffer_group [4];
    logic [31:0] buffer_data [4];
    logic        group0_valid;
    logic [31:0] group0_data;
    logic [3:0]  next_fetch;        // next group to fetch
    logic [3:0]  expected_group;    // group of the next expected pair
    logic [3:0]  expected_group_next;
    logic [1:0]  fetch_count;       // fetches in flight, up to three
    logic [1:0]  drop_count;        // of these, dropped by a flush
    logic [1:0]  live;
    logic        restart_pending;
    logic [3:0]  head_group;
    logic [1:0]  head_entry;
    logic        buffer_hit;
    logic        head_coming;
    logic        group1_ready;
    logic        miss;
    logic        group0_restart;
    logic        flush;
    logic [3:0]  flush_fetch;
    logic        land;
    logic        done;
    logic [31:0] fetch_phases;
    logic [31:0] write_phases;
    logic        write_own;
    logic [31:0] head_row;
    logic [7:0]  head_phase;
    logic [3:0]  entry_load;
    logic [3:0]  entry_write;
    logic [3:0]  entry_clk;
    logic        group0_load;
    logic        group0_write;
    logic        group0_clk;

    assign head_group = head_index[5:2];
    assign head_entry = head_group[1:0];
    assign buffer_hit = buffer_valid[head_entry] & (buffer_group[head_entry] == head_group);
    assign head_hit = buffer_hit | (group0_valid & (head_group == 4'd0));

    assign fetch_request = (fetch_count != 2'd3) & ~buffer_valid[next_fetch[1:0]];
    assign fetch_addr = {3'b000, LANE[0], next_fetch};

    // A group is coming when its entry is free and it is in flight or next
    assign live = fetch_count - drop_count;
    assign head_coming = ~buffer_valid[head_entry] & ((next_fetch - head_group) <= {2'b00, live});
    assign group1_ready = buffer_valid[1] ? (buffer_group[1] == 4'd1)
                                          : ((next_fetch - 4'd1) <= {2'b00, live});
    assign miss = head_needs_phase & ~head_hit & ~head_coming;
    // A window cut short leaves rows of its later groups in the buffer, so
    // the start that cuts it fetches again from group 1
    assign group0_restart = pair_accept & (head_group == 4'd0) & (~group1_ready | window_cut);
    assign flush = miss | restart_pending | group0_restart;
    assign done = pair_accept & (head_index[1:0] == 2'd3);
    assign expected_group_next = pair_accept ? (head_group + 4'(done)) : expected_group;
    assign flush_fetch = miss ? head_group : (group0_restart ? 4'd1 : expected_group_next);
    assign write_own = phase_write & (phase_write_row[4] == LANE[0]);
    assign land = fetch_valid & (drop_count == 2'd0);

    // Phase bits 7:0 of the four slots
    assign fetch_phases = {fetch_rdata[55:48], fetch_rdata[39:32],
                           fetch_rdata[23:16], fetch_rdata[7:0]};
    assign write_phases = {phase_write_data[55:48], phase_write_data[39:32],
                           phase_write_data[23:16], phase_write_data[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_valid <= '0;
            group0_valid <= 1'b0;
            next_fetch <= '0;
            expected_group <= '0;
            fetch_count <= '0;
            drop_count <= '0;
            restart_pending <= 1'b0;
        end else begin
            fetch_count <= fetch_count + 2'(fetch_grant) - 2'(fetch_valid);
            if (flush) begin
                drop_count <= fetch_count + 2'(fetch_grant) - 2'(fetch_valid);
            end else if (fetch_valid && (drop_count != 2'd0)) begin
                drop_count <= drop_count - 2'd1;
            end
            for (int k = 0; k < 4; k++) begin
                if (flush) begin
                    buffer_valid[k] <= 1'b0;
                end else if (entry_load[k]) begin
                    buffer_valid[k] <= 1'b1;
                end else if (done && (head_entry == 2'(k))) begin
                    buffer_valid[k] <= 1'b0;
                end
            end
            if (group0_load) begin
                group0_valid <= 1'b1;
            end
            if (flush) begin
                next_fetch <= flush_fetch;
            end else if (fetch_grant) begin
                next_fetch <= next_fetch + 4'd1;
            end
            if (fetch_restart) begin
                expected_group <= '0;
            end else begin
                expected_group <= expected_group_next;
            end
            if (fetch_restart) begin
                restart_pending <= 1'b1;
            end else if (flush) begin
                restart_pending <= 1'b0;
            end
        end
    end

    // A table bus write updates a buffered row in place. Fetches granted
    // before the write have landed by then, and those granted after it read
    // the new row.
    for (genvar k = 0; k < 4; k++) begin : g_entry
        assign entry_load[k] = land & (fetch_group[1:0] == 2'(k));
        assign entry_write[k] = write_own & (buffer_group[k] == phase_write_row[3:0]);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[k] | entry_write[k]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[k])
        );

        always_ff @(posedge entry_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                buffer_group[k] <= '0;
                buffer_data[k] <= '0;
            end else if (entry_load[k]) begin
                buffer_group[k] <= fetch_group;
                buffer_data[k] <= fetch_phases;
            end else begin
                buffer_data[k] <= write_phases;
            end
        end
    end

    assign group0_load = land & (fetch_group == 4'd0);
    assign group0_write = write_own & (phase_write_row[3:0] == 4'd0);

    clock_gate u_group0_gate (
        .clk         (clk),
        .enable      (group0_load | group0_write),
        .test_enable (scan_en),
        .gated_clk   (group0_clk)
    );

    always_ff @(posedge group0_clk or negedge rst_n) begin
        if (!rst_n) begin
            group0_data <= '0;
        end else if (group0_load) begin
            group0_data <= fetch_phases;
        end else begin
            group0_data <= write_phases;
        end
    end

    assign head_row = buffer_hit ? buffer_data[head_entry] : group0_data;
    assign head_phase = head_row[8*head_index[1:0] +: 8];

    // ------------------------------------------------------------------
    // L0: accepted pair
    // ------------------------------------------------------------------
    logic        l0_valid;
    logic [13:0] l0_sample;
    logic [7:0]  l0_phase;
    logic [3:0]  l0_round;
    logic [5:0]  l0_index;
    logic        l0_bank;
    logic        l0_first;
    logic [7:0]  angle;
    logic [5:0]  angle_low;
    logic [10:0] table_a;
    logic [10:0] table_b;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;
    logic        sine_negative;
    logic        cosine_negative;
    logic        l0_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l0_valid <= 1'b0;
        end else begin
            l0_valid <= pair_accept;
        end
    end

    clock_gate u_l0_gate (
        .clk         (clk),
        .enable      (pair_accept),
        .test_enable (scan_en),
        .gated_clk   (l0_clk)
    );

    always_ff @(posedge l0_clk or negedge rst_n) begin
        if (!rst_n) begin
            l0_sample <= '0;
            l0_phase <= '0;
            l0_round <= '0;
            l0_index <= '0;
            l0_bank <= 1'b0;
        end else begin
            l0_sample <= pair_sample;
            l0_phase <= head_phase;
            l0_round <= pair_round;
            l0_index <= head_index;
            l0_bank <= pair_bank;
        end
    end

    assign l0_first = (l0_round == 4'd0);

    // a = phase + 16 k; S(a) from T[a mod 64] or T[64 - a mod 64], C(a) = S(a + 64)
    assign angle = l0_phase + {l0_round, 4'b0000};
    assign angle_low = angle[5:0];
    assign table_a = quarter_sine({1'b0, angle_low});
    assign table_b = quarter_sine(7'd64 - {1'b0, angle_low});
    assign sine_magnitude = angle[6] ? table_b : table_a;
    assign cosine_magnitude = angle[6] ? table_a : table_b;
    assign sine_negative = angle[7];
    assign cosine_negative = angle[7] ^ angle[6];

    // ------------------------------------------------------------------
    // L1 to L3
    // ------------------------------------------------------------------
    logic               l1_valid;
    logic signed [13:0] l1_sample;
    logic signed [11:0] l1_ref_sine;
    logic signed [11:0] l1_ref_cosine;
    logic               l1_first;
    logic               l1_round15;
    logic [5:0]         l1_index;
    logic               l1_bank;
    logic               l2_valid;
    logic               l2_first;
    logic               l2_round15;
    logic [5:0]         l2_index;
    logic               l2_bank;
    logic               l3_valid;
    logic               l3_first;
    logic               l3_round15;
    logic [5:0]         l3_index;
    logic               l3_bank;
    logic signed [25:0] product_i;
    logic signed [25:0] product_q;
    logic               l1_clk;
    logic               l2_clk;
    logic               l3_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l2_valid <= 1'b0;
            l3_valid <= 1'b0;
        end else begin
            l1_valid <= l0_valid;
            l2_valid <= l1_valid;
            l3_valid <= l2_valid;
        end
    end

    // Stage gates, each opened by the valid of the stage before
    clock_gate u_l1_gate (
        .clk         (clk),
        .enable      (l0_valid),
        .test_enable (scan_en),
        .gated_clk   (l1_clk)
    );

    clock_gate u_l2_gate (
        .clk         (clk),
        .enable      (l1_valid),
        .test_enable (scan_en),
        .gated_clk   (l2_clk)
    );

    clock_gate u_l3_gate (
        .clk         (clk),
        .enable      (l2_valid),
        .test_enable (scan_en),
        .gated_clk   (l3_clk)
    );

    always_ff @(posedge l1_clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_sample <= '0;
            l1_ref_sine <= '0;
            l1_ref_cosine <= '0;
            l1_first <= 1'b0;
            l1_round15 <= 1'b0;
            l1_index <= '0;
            l1_bank <= 1'b0;
        end else begin
            l1_sample <= l0_sample;
            l1_ref_sine <= sine_negative ? -$signed({1'b0, sine_magnitude})
                                         : $signed({1'b0, sine_magnitude});
            l1_ref_cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude})
                                             : $signed({1'b0, cosine_magnitude});
            l1_first <= l0_first;
            l1_round15 <= (l0_round == 4'd15);
            l1_index <= l0_index;
            l1_bank <= l0_bank;
        end
    end

    always_ff @(posedge l2_clk or negedge rst_n) begin
        if (!rst_n) begin
            l2_first <= 1'b0;
            l2_round15 <= 1'b0;
            l2_index <= '0;
            l2_bank <= 1'b0;
        end else begin
            l2_first <= l1_first;
            l2_round15 <= l1_round15;
            l2_index <= l1_index;
            l2_bank <= l1_bank;
        end
    end

    always_ff @(posedge l3_clk or negedge rst_n) begin
        if (!rst_n) begin
            l3_first <= 1'b0;
            l3_round15 <= 1'b0;
            l3_index <= '0;
            l3_bank <= 1'b0;
        end else begin
            l3_first <= l2_first;
            l3_round15 <= l2_round15;
            l3_index <= l2_index;
            l3_bank <= l2_bank;
        end
    end

    // I uses C(a), Q uses S(a)
    mul_pipe #(
        .AW     (14),
        .BW     (12),
        .CHUNKS (2)
    ) u_mul_i (
        .partial_clk (l2_clk),
        .product_clk (l3_clk),
        .rst_n       (rst_n),
        .a           (l1_sample),
        .b           (l1_ref_cosine),
        .p           (product_i)
    );

    mul_pipe #(
        .AW     (14),
        .BW     (12),
        .CHUNKS (2)
    ) u_mul_q (
        .partial_clk (l2_clk),
        .product_clk (l3_clk),
        .rst_n       (rst_n),
        .a           (l1_sample),
        .b           (l1_ref_sine),
        .p           (product_q)
    );

    // ------------------------------------------------------------------
    // Port scheduling
    // ------------------------------------------------------------------
    logic        free_b;
    logic        free_a;
    logic        drain_want;
    logic        drain_pending;
    logic [5:0]  drain_pending_index;
    logic        drain_pending_bank;
    logic [5:0]  drain_read_index;
    logic        drain_read_bank;
    logic        drain_grant_b;
    logic        drain_grant_a;
    logic        host_busy;
    logic        host_want;
    logic        host_grant_b;
    logic        host_grant_a;
    // read tags: [3] drain, [2] host, [1] drain on port A, [0] host on port A
    logic [3:0]  tag1;
    logic [3:0]  tag2;
    logic [3:0]  tag3;
    logic        drain_clk;

    assign free_b = ~(l0_valid & ~l0_first);
    assign free_a = ~l3_valid;

    assign drain_want = drain_start | drain_pending;
    assign drain_read_index = drain_start ? drain_index : drain_pending_index;
    assign drain_read_bank = drain_start ? drain_bank : drain_pending_bank;
    assign drain_grant_b = drain_want & free_b;
    assign drain_grant_a = drain_want & ~free_b & free_a;

    // A drain read still waiting in its second cycle keeps the next pair
    // out, so that port B is free in the cycle after. It is decoded from the
    // port state alone, because through the grants a new issue would reach
    // the FIFO pop.
    assign drain_block = drain_pending & ~free_b & ~free_a;

    assign host_busy = tag1[2] | tag2[2] | tag3[2];
    assign host_want = host_request & ~host_busy;
    assign host_grant_b = host_want & free_b & ~drain_grant_b;
    assign host_grant_a = host_want & free_a & ~drain_grant_a & ~host_grant_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pending <= 1'b0;
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
        end else begin
            drain_pending <= drain_want & ~drain_grant_a & ~drain_grant_b;
            tag1 <= {drain_grant_a | drain_grant_b, host_grant_a | host_grant_b,
                     drain_grant_a, host_grant_a};
            tag2 <= tag1;
            tag3 <= tag2;
        end
    end

    clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_want),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always_ff @(posedge drain_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pending_index <= '0;
            drain_pending_bank <= 1'b0;
        end else begin
            drain_pending_index <= drain_read_index;
            drain_pending_bank <= drain_read_bank;
        end
    end

    // ------------------------------------------------------------------
    // SRAM port registers
    // ------------------------------------------------------------------
    logic        b_en_i;
    logic        b_en_q;
    logic [7:0]  b_addr;
    logic        a_en_i;
    logic        a_en_q;
    logic        a_we;
    logic [7:0]  a_addr;
    logic [31:0] a_wdata_i;
    logic [31:0] a_wdata_q;
    logic        a_round15;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [31:0] a_rdata_i;
    logic [31:0] a_rdata_q;
    logic [31:0] b_rdata_i;
    logic [31:0] b_rdata_q;
    logic [31:0] read_a_i;
    logic [31:0] read_a_q;
    logic [31:0] read_b_i;
    logic [31:0] read_b_q;
    logic        b_access;
    logic        a_access;
    logic        read_a_arrive;
    logic        read_b_arrive;
    logic        b_addr_clk;
    logic        a_addr_clk;
    logic        wdata_clk;
    logic        read_a_clk;
    logic        read_b_clk;

    assign b_access = ~free_b | drain_grant_b | host_grant_b;
    assign a_access = l3_valid | drain_grant_a | host_grant_a;

    assign sum_i = (l3_first ? 32'd0 : read_b_i) + 32'(product_i);
    assign sum_q = (l3_first ? 32'd0 : read_b_q) + 32'(product_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_en_i <= 1'b0;
            b_en_q <= 1'b0;
            a_en_i <= 1'b0;
            a_en_q <= 1'b0;
            a_we <= 1'b0;
            a_round15 <= 1'b0;
        end else begin
            b_en_i <= b_access;
            b_en_q <= ~free_b | host_grant_b;
            a_en_i <= a_access;
            a_en_q <= l3_valid | host_grant_a;
            a_we <= l3_valid;
            a_round15 <= l3_valid & l3_round15;
        end
    end

    // Addresses and write data load only with an access
    clock_gate u_b_addr_gate (
        .clk         (clk),
        .enable      (b_access),
        .test_enable (scan_en),
        .gated_clk   (b_addr_clk)
    );

    clock_gate u_a_addr_gate (
        .clk         (clk),
        .enable      (a_access),
        .test_enable (scan_en),
        .gated_clk   (a_addr_clk)
    );

    clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (l3_valid),
        .test_enable (scan_en),
        .gated_clk   (wdata_clk)
    );

    always_ff @(posedge b_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_addr <= '0;
        end else if (!free_b) begin
            b_addr <= {1'b0, l0_bank, l0_index};
        end else if (drain_grant_b) begin
            b_addr <= {1'b0, drain_read_bank, drain_read_index};
        end else begin
            b_addr <= {1'b0, host_bank, host_index};
        end
    end

    always_ff @(posedge a_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_addr <= '0;
        end else if (l3_valid) begin
            a_addr <= {1'b0, l3_bank, l3_index};
        end else if (drain_grant_a) begin
            a_addr <= {1'b0, drain_read_bank, drain_read_index};
        end else begin
            a_addr <= {1'b0, host_bank, host_index};
        end
    end

    always_ff @(posedge wdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_wdata_i <= '0;
            a_wdata_q <= '0;
        end else begin
            a_wdata_i <= sum_i;
            a_wdata_q <= sum_q;
        end
    end

    assign round15_write = a_round15;

    // Read data registered with nothing in front, in the cycle after the
    // read: accumulation and loop or host reads on port B, loop or host
    // reads on port A
    assign read_b_arrive = (l2_valid & ~l2_first) | (tag2[3] & ~tag2[1]) | (tag2[2] & ~tag2[0]);
    assign read_a_arrive = tag2[1] | tag2[0];

    clock_gate u_read_b_gate (
        .clk         (clk),
        .enable      (read_b_arrive),
        .test_enable (scan_en),
        .gated_clk   (read_b_clk)
    );

    clock_gate u_read_a_gate (
        .clk         (clk),
        .enable      (read_a_arrive),
        .test_enable (scan_en),
        .gated_clk   (read_a_clk)
    );

    always_ff @(posedge read_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_a_i <= '0;
            read_a_q <= '0;
        end else begin
            read_a_i <= a_rdata_i;
            read_a_q <= a_rdata_q;
        end
    end

    always_ff @(posedge read_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_b_i <= '0;
            read_b_q <= '0;
        end else begin
            read_b_i <= b_rdata_i;
            read_b_q <= b_rdata_q;
        end
    end

    assign drain_valid = tag3[3];
    assign drain_rdata = tag3[1] ? read_a_i[29:0] : read_b_i[29:0];
    assign host_ack = tag3[2];
    assign host_rdata = tag3[0] ? {read_a_q, read_a_i} : {read_b_q, read_b_i};

    // ------------------------------------------------------------------
    // Accumulator SRAMs
    // ------------------------------------------------------------------
    if (LANE == 0) begin : g_sram
        sram_2p_256x32 acc_i0 (
            .a_clk   (clk),
            .a_en    (a_en_i),
            .a_we    (a_we),
            .a_addr  (a_addr),
            .a_wdata (a_wdata_i),
            .a_rdata (a_rdata_i),
            .b_clk   (clk),
            .b_en    (b_en_i),
            .b_we    (1'b0),
            .b_addr  (b_addr),
            .b_wdata (32'd0),
            .b_rdata (b_rdata_i)
        );

        sram_2p_256x32 acc_q0 (
            .a_clk   (clk),
            .a_en    (a_en_q),
            .a_we    (a_we),
            .a_addr  (a_addr),
            .a_wdata (a_wdata_q),
            .a_rdata (a_rdata_q),
            .b_clk   (clk),
            .b_en    (b_en_q),
            .b_we    (1'b0),
            .b_addr  (b_addr),
            .b_wdata (32'd0),
            .b_rdata (b_rdata_q)
        );
    end else begin : g_sram
        sram_2p_256x32 acc_i1 (
            .a_clk   (clk),
            .a_en    (a_en_i),
            .a_we    (a_we),
            .a_addr  (a_addr),
            .a_wdata (a_wdata_i),
            .a_rdata (a_rdata_i),
            .b_clk   (clk),
            .b_en    (b_en_i),
            .b_we    (1'b0),
            .b_addr  (b_addr),
            .b_wdata (32'd0),
            .b_rdata (b_rdata_i)
        );

        sram_2p_256x32 acc_q1 (
            .a_clk   (clk),
            .a_en    (a_en_q),
            .a_we    (a_we),
            .a_addr  (a_addr),
            .a_wdata (a_wdata_q),
            .a_rdata (a_rdata_q),
            .b_clk   (clk),
            .b_en    (b_en_q),
            .b_we    (1'b0),
            .b_addr  (b_addr),
            .b_wdata (32'd0),
            .b_rdata (b_rdata_q)
        );
    end

endmodule
