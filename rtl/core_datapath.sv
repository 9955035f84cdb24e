// ============================================================================
// core_datapath.sv
// Demodulation, Z loop, heater port and table bus
// ============================================================================

module core_datapath #(
    parameter int MAC_LANES = 4
) (
    input  logic        clk,
    // rst_n also clears the setpoint handover flops together with host_rst_n
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,
    // sample FIFO read side
    input  logic        sample_valid,
    input  logic [38:0] sample_word,
    output logic        sample_pop,
    // control and status
    input  logic        loop_enable,
    output logic        evt_discard,
    output logic        evt_underrun,
    output logic        evt_saturate,
    output logic [15:0] window_count,
    output logic        integ_bank,
    output logic        integ_valid,
    output logic        setpoint_valid,
    // table bus
    input  logic        tbl_req,
    input  logic        tbl_we,
    input  logic [1:0]  tbl_sel,
    input  logic [7:0]  tbl_addr,
    input  logic [63:0] tbl_wdata,
    output logic        tbl_ack,
    output logic [63:0] tbl_rdata,
    // setpoint SRAM port B
    output logic        sp_en,
    output logic [7:0]  sp_addr,
    input  logic [15:0] sp_rdata,
    // setpoint handover
    input  logic        host_rst_n,
    input  logic        sp_req_toggle,
    output logic        sp_ack_toggle,
    output logic        sp_core_bank,
    // readback SRAM port A
    output logic        rb_en,
    output logic        rb_we,
    output logic [7:0]  rb_addr,
    output logic [31:0] rb_wdata,
    input  logic [31:0] rb_rdata,
    // readback handover
    output logic        rb_req_toggle,
    output logic        rb_bank,
    // heater DAC port
    output logic        dac_clk,
    output logic [15:0] dac_data,
    output logic        dac_frame
);

    // ------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------
    logic        head_needs_phase;
    logic [5:0]  head_index;
    logic        head_hit0;
    logic        head_hit1;
    logic        pair_accept;
    logic [3:0]  pair_round;
    logic        pair_bank;
    logic        drain_block0;
    logic        drain_block1;
    logic        round15_write0;
    logic        round15_write1;
    logic        host_read_bank;
    logic        drain_start0;
    logic        drain_start1;
    logic [5:0]  drain_index;
    logic        drain_bank;
    logic        drain_valid0;
    logic        drain_valid1;
    logic [29:0] drain_rdata0;
    logic [29:0] drain_rdata1;
    logic        sequencer_request;
    logic        sequencer_kind;
    logic [7:0]  sequencer_addr;
    logic        sequencer_valid;
    logic        sequencer_row_kind;
    logic        fetch0_request;
    logic [7:0]  fetch0_addr;
    logic        fetch0_grant;
    logic        fetch0_valid;
    logic        fetch1_request;
    logic [7:0]  fetch1_addr;
    logic        fetch1_grant;
    logic        fetch1_valid;
    logic [63:0] param_rdata;
    logic        phase_write;
    logic [3:0]  fetch_group;
    logic        window_left;
    logic        window_cut;
    logic        loop_busy;
    logic        pi_start;
    logic [7:0]  pi_index;
    logic        loop_integ_bank;
    logic        loop_integ_valid;
    logic [1:0]  phase;
    logic        loop_start;
    logic        loop_readback_bank;
    logic        frame_start;
    logic        readback_write_last;
    logic        early_valid;
    logic [7:0]  early_slot;
    logic        drive_valid;
    logic [15:0] raw_drive;
    logic [15:0] deflection;
    logic        write_valid;
    logic [6:0]  write_row;
    logic [31:0] write_data;

    // ------------------------------------------------------------------
    // Table bus: target decode, ignored writes, read data
    // ------------------------------------------------------------------
    logic        target_param;
    logic        target_coef;
    logic        target_integ;
    logic        target_accum0;
    logic        target_accum1;
    logic        target_ignored;
    logic        ignored_ack;
    logic        param_ack;
    logic        coef_ack;
    logic        integ_ack;
    logic        accum_ack0;
    logic        accum_ack1;
    logic [63:0] coef_rdata;
    logic [47:0] integ_rdata;
    logic [63:0] accum_rdata0;
    logic [63:0] accum_rdata1;

    assign target_param = tbl_req & (tbl_sel == 2'd0);
    assign target_coef = tbl_req & (tbl_sel == 2'd1);
    assign target_integ = tbl_req & (tbl_sel == 2'd2) & ~tbl_we;
    assign target_accum0 = tbl_req & (tbl_sel == 2'd3) & ~tbl_we & ~tbl_addr[6];
    assign target_accum1 = tbl_req & (tbl_sel == 2'd3) & ~tbl_we & tbl_addr[6];
    assign target_ignored = tbl_req & tbl_sel[1] & tbl_we;

    // Writes to the integrator or accumulator readout are acked and dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ignored_ack <= 1'b0;
        end else begin
            ignored_ack <= target_ignored & ~ignored_ack;
        end
    end

    assign tbl_ack = param_ack | coef_ack | integ_ack | accum_ack0 | accum_ack1 | ignored_ack;

    always_comb begin
        case (tbl_sel)
            2'd0: tbl_rdata = param_rdata;
            2'd1: tbl_rdata = coef_rdata;
            2'd2: tbl_rdata = {16'd0, integ_rdata};
            default: tbl_rdata = tbl_addr[6] ? accum_rdata1 : accum_rdata0;
        endcase
    end

    // ------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------
    loop_sequencer u_seq (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sample_valid        (sample_valid),
        .sample_pos          (sample_word[38:28]),
        .sample_pop          (sample_pop),
        .loop_enable         (loop_enable),
        .evt_discard         (evt_discard),
        .window_count        (window_count),
        .integ_bank          (integ_bank),
        .integ_valid         (integ_valid),
        .setpoint_valid      (setpoint_valid),
        .head_needs_phase    (head_needs_phase),
        .head_index          (head_index),
        .head_hit0           (head_hit0),
        .head_hit1           (head_hit1),
        .pair_accept         (pair_accept),
        .pair_round          (pair_round),
        .pair_bank           (pair_bank),
        .window_left         (window_left),
        .window_cut          (window_cut),
        .drain_block0        (drain_block0),
        .drain_block1        (drain_block1),
        .round15_write0      (round15_write0),
        .round15_write1      (round15_write1),
        .host_read_bank      (host_read_bank),
        .drain_start0        (drain_start0),
        .drain_start1        (drain_start1),
        .drain_index         (drain_index),
        .drain_bank          (drain_bank),
        .sequencer_request   (sequencer_request),
        .sequencer_kind      (sequencer_kind),
        .sequencer_addr      (sequencer_addr),
        .loop_busy           (loop_busy),
        .pi_start            (pi_start),
        .pi_index            (pi_index),
        .loop_integ_bank     (loop_integ_bank),
        .loop_integ_valid    (loop_integ_valid),
        .phase               (phase),
        .host_rst_n          (host_rst_n),
        .sp_req_toggle       (sp_req_toggle),
        .sp_ack_toggle       (sp_ack_toggle),
        .sp_core_bank        (sp_core_bank),
        .loop_start          (loop_start),
        .loop_readback_bank  (loop_readback_bank),
        .frame_start         (frame_start),
        .readback_write_last (readback_write_last),
        .rb_req_toggle       (rb_req_toggle),
        .rb_bank             (rb_bank)
    );

    demod_lane #(
        .LANE (0)
    ) u_lane0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .head_needs_phase (head_needs_phase),
        .head_index       (head_index),
        .head_hit         (head_hit0),
        .pair_accept      (pair_accept),
        .pair_sample      (sample_word[13:0]),
        .pair_round       (pair_round),
        .pair_bank        (pair_bank),
        .fetch_request    (fetch0_request),
        .fetch_addr       (fetch0_addr),
        .fetch_grant      (fetch0_grant),
        .fetch_valid      (fetch0_valid),
        .fetch_group      (fetch_group),
        .fetch_restart    (window_left),
        .window_cut       (window_cut),
        .fetch_rdata      (param_rdata),
        .phase_write      (phase_write),
        .phase_write_row  (tbl_addr[4:0]),
        .phase_write_data (tbl_wdata),
        .drain_start      (drain_start0),
        .drain_index      (drain_index),
        .drain_bank       (drain_bank),
        .drain_block      (drain_block0),
        .drain_valid      (drain_valid0),
        .drain_rdata      (drain_rdata0),
        .host_request     (target_accum0),
        .host_index       (tbl_addr[5:0]),
        .host_bank        (host_read_bank),
        .host_ack         (accum_ack0),
        .host_rdata       (accum_rdata0),
        .round15_write    (round15_write0)
    );

    // Both lanes take the same pairs in the same cycles
    demod_lane #(
        .LANE (1)
    ) u_lane1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .head_needs_phase (head_needs_phase),
        .head_index       (head_index),
        .head_hit         (head_hit1),
        .pair_accept      (pair_accept),
        .pair_sample      (sample_word[27:14]),
        .pair_round       (pair_round),
        .pair_bank        (pair_bank),
        .fetch_request    (fetch1_request),
        .fetch_addr       (fetch1_addr),
        .fetch_grant      (fetch1_grant),
        .fetch_valid      (fetch1_valid),
        .fetch_group      (fetch_group),
        .fetch_restart    (window_left),
        .window_cut       (window_cut),
        .fetch_rdata      (param_rdata),
        .phase_write      (phase_write),
        .phase_write_row  (tbl_addr[4:0]),
        .phase_write_data (tbl_wdata),
        .drain_start      (drain_start1),
        .drain_index      (drain_index),
        .drain_bank       (drain_bank),
        .drain_block      (drain_block1),
        .drain_valid      (drain_valid1),
        .drain_rdata      (drain_rdata1),
        .host_request     (target_accum1),
        .host_index       (tbl_addr[5:0]),
        .host_bank        (host_read_bank),
        .host_ack         (accum_ack1),
        .host_rdata       (accum_rdata1),
        .round15_write    (round15_write1)
    );

    param_table u_param (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .sequencer_request  (sequencer_request),
        .sequencer_kind     (sequencer_kind),
        .sequencer_addr     (sequencer_addr),
        .sequencer_valid    (sequencer_valid),
        .sequencer_row_kind (sequencer_row_kind),
        .fetch0_request     (fetch0_request),
        .fetch0_addr        (fetch0_addr),
        .fetch0_grant       (fetch0_grant),
        .fetch0_valid       (fetch0_valid),
        .fetch1_request     (fetch1_request),
        .fetch1_addr        (fetch1_addr),
        .fetch1_grant       (fetch1_grant),
        .fetch1_valid       (fetch1_valid),
        .fetch_group        (fetch_group),
        .phase_write        (phase_write),
        .bus_request        (target_param),
        .bus_we             (tbl_we),
        .bus_addr           (tbl_addr),
        .bus_wdata          (tbl_wdata),
        .bus_ack            (param_ack),
        .rdata              (param_rdata)
    );

    pi_unit u_pi (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .loop_busy          (loop_busy),
        .phase              (phase),
        .pi_start           (pi_start),
        .pi_index           (pi_index),
        .loop_integ_bank    (loop_integ_bank),
        .loop_integ_valid   (loop_integ_valid),
        .integ_valid        (integ_valid),
        .setpoint_bank      (sp_core_bank),
        .setpoint_valid     (setpoint_valid),
        .drain_valid        (drain_valid0 | drain_valid1),
        .drain_rdata        (drain_valid1 ? drain_rdata1 : drain_rdata0),
        .sequencer_valid    (sequencer_valid),
        .sequencer_row_kind (sequencer_row_kind),
        .param_rdata        (param_rdata),
        .sp_en              (sp_en),
        .sp_addr            (sp_addr),
        .sp_rdata           (sp_rdata),
        .early_valid        (early_valid),
        .early_slot         (early_slot),
        .drive_valid        (drive_valid),
        .drive_out          (raw_drive),
        .deflection_out     (deflection),
        .saturate           (evt_saturate),
        .host_request       (target_integ),
        .host_addr          (tbl_addr),
        .host_ack           (integ_ack),
        .host_rdata         (integ_rdata)
    );

    decoupler #(
        .MAC_LANES (MAC_LANES)
    ) u_dec (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .loop_busy     (loop_busy),
        .phase         (phase),
        .early_valid   (early_valid),
        .early_slot    (early_slot),
        .drive_valid   (drive_valid),
        .drive_in      (raw_drive),
        .deflection_in (deflection),
        .write_valid   (write_valid),
        .write_row     (write_row),
        .write_data    (write_data),
        .host_request  (target_coef),
        .host_we       (tbl_we),
        .host_addr     (tbl_addr),
        .host_wdata    (tbl_wdata),
        .host_ack      (coef_ack),
        .host_rdata    (coef_rdata)
    );

    heater_port u_heat (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .phase               (phase),
        .loop_start          (loop_start),
        .loop_readback_bank  (loop_readback_bank),
        .frame_start         (frame_start),
        .write_valid         (write_valid),
        .write_row           (write_row),
        .write_data          (write_data),
        .rb_en               (rb_en),
        .rb_we               (rb_we),
        .rb_addr             (rb_addr),
        .rb_wdata            (rb_wdata),
        .rb_rdata            (rb_rdata),
        .readback_write_last (readback_write_last),
        .evt_underrun        (evt_underrun),
        .dac_clk             (dac_clk),
        .dac_data            (dac_data),
        .dac_frame           (dac_frame)
    );

endmodule
