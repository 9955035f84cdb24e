// ============================================================================
// pi_unit.sv
// PI unit with saturating integrator
// ============================================================================

module pi_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        loop_busy,
    input  logic [1:0]  phase,
    // loop
    input  logic        pi_start,
    input  logic [7:0]  pi_index,
    input  logic        loop_integ_bank,
    input  logic        loop_integ_valid,
    input  logic        integ_valid,
    input  logic        setpoint_bank,
    input  logic        setpoint_valid,
    input  logic        drain_valid,
    input  logic [29:0] drain_rdata,     // I sums fit in 30 bits
    input  logic        sequencer_valid,
    input  logic        sequencer_row_kind,
    input  logic [63:0] param_rdata,
    // setpoint SRAM port B
    output logic        sp_en,
    output logic [7:0]  sp_addr,
    input  logic [15:0] sp_rdata,
    // to the decoupler
    output logic        early_valid,
    output logic [7:0]  early_slot,
    output logic        drive_valid,
    output logic [15:0] drive_out,
    output logic [15:0] deflection_out,
    output logic        saturate,
    // host reads of the integrator table
    input  logic        host_request,
    input  logic [7:0]  host_addr,
    output logic        host_ack,
    output logic [47:0] host_rdata
);

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------
    logic        gated_clk;
    logic        clock_enable;
    logic [15:7] stage_valid;
    logic        integ_en;
    logic        integ_we;
    logic [7:0]  integ_addr;
    logic [2:0]  host_tag;

    assign clock_enable = loop_busy | pi_start | drain_valid | sequencer_valid | (|stage_valid)
                        | sp_en | integ_en | host_request | (|host_tag);

    clock_gate u_cg (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------
    logic signed [29:0] i_hold;
    logic [63:0]        gain_row;
    logic [63:0]        kpki_row;
    logic [15:0]        setpoint_q;
    logic [47:0]        integ_q;
    logic [47:0]        integ_rdata;
    logic [7:0]         slot1;
    logic [7:0]         slot2;
    logic [7:0]         slot3;

    // The sum of 16 products fits in 30 bits
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            i_hold <= '0;
            gain_row <= '0;
            kpki_row <= '0;
        end else begin
            if (drain_valid) begin
                i_hold <= drain_rdata;
            end
            if (sequencer_valid && !sequencer_row_kind) begin
                gain_row <= param_rdata;
            end
            if (sequencer_valid && sequencer_row_kind) begin
                kpki_row <= param_rdata;
            end
        end
    end

    // SRAM read data registered with nothing in front
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            setpoint_q <= '0;
            integ_q <= '0;
        end else begin
            setpoint_q <= sp_rdata;
            integ_q <= integ_rdata;
        end
    end

    // ------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------
    logic signed [15:0] gain_q;
    logic signed [45:16] i_gain;
    logic signed [15:0] d_q;
    logic signed [15:0] d_delay_q;
    logic signed [15:0] setpoint_operand;
    logic signed [16:0] e_full;
    logic signed [15:0] e_q;
    logic signed [15:0] kp_q;
    logic signed [15:0] ki_q;
    logic signed [31:8] kp_e;
    logic signed [31:0] ki_e;
    logic signed [31:0] integ_operand;
    logic signed [32:0] v_full;
    logic signed [31:0] v_q;
    logic signed [23:0] p_q;
    logic signed [24:0] u_full;
    logic signed [15:0] u_q;
    logic signed [29:0] i_gain_high;

    mul_pipe #(
        .AW     (30),
        .BW     (16),
        .CHUNKS (4),
        .LSB    (16)
    ) u_mul_gain (
        .partial_clk (gated_clk),
        .product_clk (gated_clk),
        .rst_n       (rst_n),
        .a           (i_hold),
        .b           (gain_q),
        .p           (i_gain)
    );

    assign i_gain_high = i_gain;
    assign setpoint_operand = setpoint_valid ? setpoint_q : 16'sd0;
    assign e_full = 17'(setpoint_operand) - 17'(d_q);

    mul_pipe #(
        .AW     (16),
        .BW     (16),
        .CHUNKS (2),
        .LSB    (8)
    ) u_mul_kp (
        .partial_clk (gated_clk),
        .product_clk (gated_clk),
        .rst_n       (rst_n),
        .a           (e_q),
        .b           (kp_q),
        .p           (kp_e)
    );

    mul_pipe #(
        .AW     (16),
        .BW     (16),
        .CHUNKS (2)
    ) u_mul_ki (
        .partial_clk (gated_clk),
        .product_clk (gated_clk),
        .rst_n       (rst_n),
        .a           (e_q),
        .b           (ki_q),
        .p           (ki_e)
    );

    // Integrator: zero until the first commit after reset
    assign integ_operand = loop_integ_valid ? $signed(integ_q[31:0]) : 32'sd0;
    assign v_full = 33'(integ_operand) + 33'(ki_e);
    assign u_full = 25'(p_q) + 25'($signed(v_q[31:16]));

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            slot1 <= '0;
            slot2 <= '0;
            slot3 <= '0;
            gain_q <= '0;
            kp_q <= '0;
            ki_q <= '0;
            d_q <= '0;
            d_delay_q <= '0;
            e_q <= '0;
            v_q <= '0;
            p_q <= '0;
            u_q <= '0;
        end else begin
            stage_valid <= {stage_valid[14:7], pi_start};
            if (pi_start) begin
                slot1 <= pi_index;
                gain_q <= gain_row[16*pi_index[1:0] +: 16];
            end
            if (stage_valid[10]) begin
                slot2 <= slot1;
                // kp in slot 0 (even c) or 2 (odd c), ki in slot 1 or 3
                kp_q <= slot1[0] ? kpki_row[47:32] : kpki_row[15:0];
                ki_q <= slot1[0] ? kpki_row[63:48] : kpki_row[31:16];
            end
            if (stage_valid[14]) begin
                slot3 <= slot2;
            end
            if (stage_valid[9]) begin
                if (i_gain_high > 30'sd32767) begin
                    d_q <= 16'sd32767;
                end else if (i_gain_high < -30'sd32768) begin
                    d_q <= -16'sd32768;
                end else begin
                    d_q <= i_gain_high[15:0];
                end
            end
            if (stage_valid[10]) begin
                if (e_full > 17'sd32767) begin
                    e_q <= 16'sd32767;
                end else if (e_full < -17'sd32768) begin
                    e_q <= -16'sd32768;
                end else begin
                    e_q <= e_full[15:0];
                end
            end
            if (stage_valid[13]) begin
                if (v_full[32] != v_full[31]) begin
                    v_q <= v_full[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
                end else begin
                    v_q <= v_full[31:0];
                end
                p_q <= kp_e;
                d_delay_q <= d_q;
            end
            if (stage_valid[14]) begin
                if (slot2[7]) begin
                    u_q <= '0;
                end else if (u_full > 25'sd32767) begin
                    u_q <= 16'sd32767;
                end else if (u_full < -25'sd32768) begin
                    u_q <= -16'sd32768;
                end else begin
                    u_q <= u_full[15:0];
                end
            end
        end
    end

    // A clamp of a cantilever's integrator. The sum is live in idle cycles and
    // in the flush slots, which read no integrator row, so both are masked.
    assign saturate = stage_valid[13] & ~slot2[7] & (v_full[32] != v_full[31]);

    assign early_valid = stage_valid[13];
    assign early_slot = slot2;
    assign drive_valid = stage_valid[15];
    assign drive_out = u_q;
    assign deflection_out = d_delay_q;

    // ------------------------------------------------------------------
    // Setpoint read (@7) and integrator port
    // ------------------------------------------------------------------
    logic host_go;
    logic host_phase;

    // Host phases 0 and 1, registered a cycle early on the ungated clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_phase <= 1'b1;
        end else begin
            host_phase <= (phase == 2'd3) | (phase == 2'd0);
        end
    end

    a_host_phase: assert property (@(posedge clk) disable iff (!rst_n)
        host_phase == ~phase[1]);

    assign host_go = host_request & ~(|host_tag) & host_phase;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_en <= 1'b0;
            sp_addr <= '0;
            integ_en <= 1'b0;
            integ_we <= 1'b0;
            integ_addr <= '0;
            host_tag <= '0;
        end else begin
            sp_en <= pi_start & ~pi_index[7];
            sp_addr <= {setpoint_bank, pi_index[6:0]};
            if (stage_valid[10]) begin
                integ_en <= ~slot1[7];
                integ_we <= 1'b0;
                integ_addr <= {loop_integ_bank, slot1[6:0]};
            end else if (stage_valid[15]) begin
                integ_en <= ~slot3[7];
                integ_we <= 1'b1;
                integ_addr <= {~loop_integ_bank, slot3[6:0]};
            end else begin
                integ_en <= host_go;
                integ_we <= 1'b0;
                integ_addr <= host_addr;
            end
            host_tag <= {host_tag[1:0], host_go};
        end
    end

    sram_1p_256x48 integ (
        .clk   (clk),
        .en    (integ_en),
        .we    (integ_we),
        .addr  (integ_addr),
        .wdata ({u_q, v_q}),
        .rdata (integ_rdata)
    );

    // Host reads show zero until the first commit, as the loop does
    assign host_ack = host_tag[2];
    assign host_rdata = integ_valid ? integ_q : 48'd0;

endmodule
