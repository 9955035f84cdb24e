// ============================================================================
// decoupler.sv
// Crosstalk decoupler with the coefficient SRAM
// ============================================================================

module decoupler #(
    parameter int MAC_LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        loop_busy,
    input  logic [1:0]  phase,
    // from the PI unit
    input  logic        early_valid,
    input  logic [7:0]  early_slot,
    input  logic        drive_valid,
    input  logic [15:0] drive_in,
    input  logic [15:0] deflection_in,
    // readback write request, data from registers
    output logic        write_valid,
    output logic [6:0]  write_row,
    output logic [31:0] write_data,
    // table bus, target 1
    input  logic        host_request,
    input  logic        host_we,
    input  logic [7:0]  host_addr,
    input  logic [63:0] host_wdata,
    output logic        host_ack,
    output logic [63:0] host_rdata
);

    localparam int L = MAC_LANES;
    localparam int CYCLES = 8 / MAC_LANES;

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------
    logic       gated_clk;
    logic       clock_enable;
    logic       early_ok1;
    logic       early_ok2;
    logic       mac;
    logic [2:0] flags1;         // {active, first, last} of the MAC cycle one,
    logic [2:0] flags2;         // two, three and four cycles later
    logic [2:0] flags3;
    logic [2:0] flags4;
    logic       sum_done;
    logic       coef_en;
    logic [2:0] host_tag;
    logic       host_write_ack;

    assign clock_enable = loop_busy | early_valid | early_ok1 | early_ok2 | drive_valid | mac
                        | flags1[2] | flags2[2] | flags3[2] | flags4[2] | sum_done | coef_en
                        | host_request | (|host_tag) | host_write_ack;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Coefficient port
    // ------------------------------------------------------------------
    logic        early_ok;
    logic [6:0]  next_cantilever;
    logic [6:0]  row_cantilever;
    logic        row_valid;
    logic        first_slot;
    logic        second;
    logic        host_phase;
    logic        host_go;
    logic        coef_we;
    logic [7:0]  coef_addr;
    logic [63:0] coef_rdata;
    logic [63:0] coef_q;

    assign next_cantilever = early_slot[6:0] - 7'd3;
    assign early_ok = early_valid & (early_slot >= 8'd3);
    assign second = (CYCLES == 2) ? early_ok1 : early_ok2;
    // Host phases: 3 and 0 (four lanes) or 0 and 2 (two lanes). The strobe is
    // registered a cycle early on the ungated clock, so that the divider
    // reaches no port logic directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_phase <= 1'b1;
        end else if (CYCLES == 2) begin
            host_phase <= (phase == 2'd2) | (phase == 2'd3);
        end else begin
            host_phase <= (phase == 2'd1) | (phase == 2'd3);
        end
    end

    a_host_phase: assert property (@(posedge clk) disable iff (!rst_n)
        host_phase == ((CYCLES == 2) ? ~(phase[1] ^ phase[0]) : ~phase[0]));

    assign host_go = host_request & ~(|host_tag) & ~host_write_ack & host_phase;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_cantilever <= '0;
            row_valid <= 1'b0;
            first_slot <= 1'b0;
            early_ok1 <= 1'b0;
            early_ok2 <= 1'b0;
            coef_en <= 1'b0;
            coef_we <= 1'b0;
            coef_addr <= '0;
            host_tag <= '0;
            host_write_ack <= 1'b0;
        end else begin
            if (early_valid) begin
                row_cantilever <= next_cantilever;
                row_valid <= early_ok;
                first_slot <= (early_slot == 8'd0);
            end
            early_ok1 <= early_ok;
            early_ok2 <= early_ok1;
            if (early_ok) begin
                coef_en <= 1'b1;
                coef_we <= 1'b0;
                coef_addr <= {next_cantilever, 1'b0};
            end else if (second) begin
                coef_en <= 1'b1;
                coef_we <= 1'b0;
                coef_addr <= {row_cantilever, 1'b1};
            end else begin
                coef_en <= host_go;
                coef_we <= host_go & host_we;
                coef_addr <= host_addr;
            end
            host_tag <= {host_tag[1:0], host_go & ~host_we};
            host_write_ack <= host_go & host_we;
        end
    end

    // The table bus holds its write data until the acknowledge
    sram_1p_256x64 coef (
        .clk   (clk),
        .en    (coef_en),
        .we    (coef_we),
        .addr  (coef_addr),
        .wdata (host_wdata),
        .rdata (coef_rdata)
    );

    // Read data registered with nothing in front
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_q <= '0;
        end else begin
            coef_q <= coef_rdata;
        end
    end

    assign host_ack = host_tag[2] | host_write_ack;
    assign host_rdata = coef_q;

    // ------------------------------------------------------------------
    // Drive window and deflection delay
    // ------------------------------------------------------------------
    logic signed [15:0] window [7];
    logic [15:0]        deflection_delay [4];
    logic [6:0]         window_cantilever;
    logic [1:0]         mac_cycle;
    logic               mac_last;
    logic [15:0]        sum_deflection;
    logic [15:0]        write_deflection;
    logic [6:0]         sum_cantilever;
    logic [6:0]         write_cantilever;

    assign mac_last = mac & (mac_cycle == 2'(CYCLES - 1));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 7; k++) begin
                window[k] <= '0;
            end
            for (int k = 0; k < 4; k++) begin
                deflection_delay[k] <= '0;
            end
            window_cantilever <= '0;
            mac <= 1'b0;
            mac_cycle <= '0;
            sum_deflection <= '0;
            write_deflection <= '0;
            sum_cantilever <= '0;
            write_cantilever <= '0;
        end else begin
            if (drive_valid) begin
                // u[-1] .. u[-6] are zero at the start of a loop
                window[0] <= drive_in;
                for (int k = 1; k < 7; k++) begin
                    window[k] <= first_slot ? 16'sd0 : window[k-1];
                end
                deflection_delay[0] <= deflection_in;
                for (int k = 1; k < 4; k++) begin
                    deflection_delay[k] <= deflection_delay[k-1];
                end
                window_cantilever <= row_cantilever;
            end
            if (drive_valid && row_valid) begin
                mac <= 1'b1;
                mac_cycle <= '0;
            end else if (mac_last) begin
                mac <= 1'b0;
            end else if (mac) begin
                mac_cycle <= mac_cycle + 2'd1;
            end
            // d[c] and c follow the sum to the write
            if (mac_last) begin
                sum_deflection <= deflection_delay[3];
                sum_cantilever <= window_cantilever;
            end
            if (flags3[2] && flags3[0]) begin
                write_deflection <= sum_deflection;
                write_cantilever <= sum_cantilever;
            end
        end
    end

    // ------------------------------------------------------------------
    // Multiply-accumulate lanes
    // ------------------------------------------------------------------

    // Slot s = mac_cycle * L + lane takes coefficient s of rows 2c and 2c + 1
    // (slot 7 unused) and window entry 6 - s
    logic signed [15:0] coefficient [L];
    logic signed [15:0] operand [L];
    logic signed [15:0] coefficient_q [L];
    logic signed [15:0] operand_q [L];
    logic signed [31:0] product [L];
    logic signed [33:0] lane_sum;
    logic signed [33:0] lane_sum_q;
    logic signed [34:0] total_q;
    logic signed [20:0] total_high;
    logic signed [15:0] w_q;
    logic [15:0]        deflection_out;

    if (L == 2) begin : g_hold
        // Two lanes use the upper half of each row one cycle later
        logic [31:0] hold;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                hold <= '0;
            end else if (mac && !mac_cycle[0]) begin
                hold <= coef_q[63:32];
            end
        end

        always_comb begin
            for (int l = 0; l < L; l++) begin
                coefficient[l] = mac_cycle[0] ? hold[16*l +: 16] : coef_q[16*l +: 16];
            end
        end
    end else begin : g_nohold
        always_comb begin
            for (int l = 0; l < L; l++) begin
                coefficient[l] = coef_q[16*l +: 16];
            end
        end
    end

    always_comb begin
        for (int l = 0; l < L; l++) begin
            operand[l] = 16'sd0;
            for (int k = 0; k < 7; k++) begin
                if ((int'(mac_cycle) * L + l) == k) begin
                    operand[l] = window[6-k];
                end
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int l = 0; l < L; l++) begin
                coefficient_q[l] <= '0;
                operand_q[l] <= '0;
            end
        end else begin
            for (int l = 0; l < L; l++) begin
                coefficient_q[l] <= coefficient[l];
                operand_q[l] <= operand[l];
            end
        end
    end

    for (genvar l = 0; l < L; l++) begin : g_mac
        mul_pipe #(
            .AW     (16),
            .BW     (16),
            .CHUNKS (2)
        ) u_mul (
            .partial_clk (gated_clk),
            .product_clk (gated_clk),
            .rst_n       (rst_n),
            .a           (coefficient_q[l]),
            .b           (operand_q[l]),
            .p           (product[l])
        );
    end

    always_comb begin
        lane_sum = '0;
        for (int l = 0; l < L; l++) begin
            lane_sum = lane_sum + 34'(product[l]);
        end
    end

    assign total_high = total_q[34:14];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            flags1 <= '0;
            flags2 <= '0;
            flags3 <= '0;
            flags4 <= '0;
            sum_done <= 1'b0;
            lane_sum_q <= '0;
            total_q <= '0;
            w_q <= '0;
            deflection_out <= '0;
        end else begin
            flags1 <= {mac, mac_cycle == 2'd0, mac_last};
            flags2 <= flags1;
            flags3 <= flags2;
            flags4 <= flags3;
            sum_done <= flags4[2] & flags4[0];
            // products are valid with flags3, their sum with flags4
            if (flags3[2]) begin
                lane_sum_q <= lane_sum;
            end
            if (flags4[2]) begin
                total_q <= (flags4[1] ? 35'sd0 : total_q) + 35'(lane_sum_q);
            end
            if (sum_done) begin
                if (total_high > 21'sd32767) begin
                    w_q <= 16'sd32767;
                end else if (total_high < -21'sd32768) begin
                    w_q <= -16'sd32768;
                end else begin
                    w_q <= total_high[15:0];
                end
                deflection_out <= write_deflection;
            end
        end
    end

    assign write_valid = sum_done;
    assign write_row = write_cantilever;
    assign write_data = {deflection_out, w_q};

endmodule
