// ============================================================================
// cac_core.sv
// Core logic: clocks, resets, periphery, buffers and datapath
// ============================================================================

module cac_core #(
    parameter int MAC_LANES = 4
) (
    input  logic        adc_clk,
    input  logic [13:0] adc0_data,
    input  logic        adc0_frame,
    input  logic [13:0] adc1_data,
    input  logic        adc1_frame,
    input  logic        core_clk,
    input  logic        rst_n,
    output logic        dac_clk,
    output logic [15:0] dac_data,
    output logic        dac_frame,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        scan_clk,
    input  logic        host_rx_clk,
    input  logic [7:0]  host_rx_data,
    output logic        host_tx_clk,
    output logic [7:0]  host_tx_data
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_core;
    logic clk_adc;
    logic clk_host;

    clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_core)
    );

    clock_mux u_adc_clock_mux (
        .clk0    (adc_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_adc)
    );

    clock_mux u_host_clock_mux (
        .clk0    (host_rx_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_host)
    );

    // The forwarded clock leaves through a mux cell matched to the data
    // path, and is held low in test mode
    clock_mux u_host_tx_clock_mux (
        .clk0    (clk_host),
        .clk1    (1'b0),
        .select  (test_mode),
        .clk_out (host_tx_clk)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic soft_core;
    logic soft_adc;
    logic soft_host;
    logic soft_sample;
    logic soft_link;
    logic core_source_n;
    logic host_source_n;
    logic sample_source_n;
    logic rst_cfg_n;
    logic rst_core_n;
    logic rst_host_core_n;
    logic rst_adc_n;
    logic rst_sample_wr_n;
    logic rst_sample_rd_n;
    logic rst_host_n;
    logic rst_link_n;

    // Core clock synchronizers
    // The soft resets are core flops, so their clears here land just after a
    // core edge. A crossing with state on both sides is reset from either
    // side's soft reset.
    assign core_source_n   = rst_n & ~soft_core;
    assign host_source_n   = rst_n & ~soft_host;
    assign sample_source_n = rst_n & ~soft_sample;

    reset_sync u_rst_cfg (
        .clk         (clk_core),
        .async_rst_n (rst_n),
        .sync_rst_n  (1'b1),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_cfg_n)
    );

    reset_sync u_rst_core (
        .clk         (clk_core),
        .async_rst_n (core_source_n),
        .sync_rst_n  (1'b1),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_core_n)
    );

    reset_sync u_rst_host_core (
        .clk         (clk_core),
        .async_rst_n (host_source_n),
        .sync_rst_n  (1'b1),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_host_core_n)
    );

    reset_sync u_rst_sample_rd (
        .clk         (clk_core),
        .async_rst_n (sample_source_n),
        .sync_rst_n  (1'b1),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_sample_rd_n)
    );

    // ADC and host clock synchronizers
    // Only rst_n clears these. A soft reset is taken as data on the domain's
    // own clock, because a clear at an arbitrary phase would reset part of
    // the domain while the rest of it, and the setpoint SRAM's port A, still
    // act on the same edge.
    reset_sync u_rst_adc (
        .clk         (clk_adc),
        .async_rst_n (rst_n),
        .sync_rst_n  (~soft_adc),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_adc_n)
    );

    reset_sync u_rst_sample_wr (
        .clk         (clk_adc),
        .async_rst_n (rst_n),
        .sync_rst_n  (~soft_sample),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_sample_wr_n)
    );

    reset_sync u_rst_host (
        .clk         (clk_host),
        .async_rst_n (rst_n),
        .sync_rst_n  (~soft_host),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_host_n)
    );

    reset_sync u_rst_link (
        .clk         (clk_host),
        .async_rst_n (rst_n),
        .sync_rst_n  (~soft_link),
        .pad_rst_n   (rst_n),
        .test_mode   (test_mode),
        .rst_out_n   (rst_link_n)
    );

    // ------------------------------------------------------------------------
    // ADC capture and sample FIFO
    // ------------------------------------------------------------------------

    logic        capture_push;
    logic [38:0] capture_word;
    logic        sample_full;
    logic        sample_valid;
    logic [38:0] sample_word;
    logic        sample_pop;

    adc_capture u_adc_capture (
        .clk        (clk_adc),
        .rst_n      (rst_adc_n),
        .adc0_data  (adc0_data),
        .adc0_frame (adc0_frame),
        .adc1_data  (adc1_data),
        .adc1_frame (adc1_frame),
        .fifo_full  (sample_full),
        .fifo_push  (capture_push),
        .fifo_word  (capture_word)
    );

    sample_fifo u_sample_fifo (
        .wr_clk     (clk_adc),
        .wr_rst_n   (rst_sample_wr_n),
        .push       (capture_push),
        .push_word  (capture_word),
        .full       (sample_full),
        .rd_clk     (clk_core),
        .rd_rst_n   (rst_sample_rd_n),
        .head_valid (sample_valid),
        .head_word  (sample_word),
        .pop        (sample_pop),
        .scan_en    (scan_en)
    );

    // ------------------------------------------------------------------------
    // Host link
    // ------------------------------------------------------------------------

    logic        cmd_push;
    logic [79:0] cmd_push_word;
    logic        cmd_full;
    logic        cmd_valid;
    logic [79:0] cmd_word;
    logic        cmd_pop;
    logic        resp_push;
    logic [78:0] resp_push_word;
    logic        resp_full;
    logic        resp_valid;
    logic [78:0] resp_word;
    logic        resp_pop;
    logic        sp_host_en;
    logic [7:0]  sp_host_addr;
    logic [15:0] sp_host_wdata;
    logic        sp_req_toggle;
    logic        sp_ack_toggle;
    logic        sp_core_bank;
    logic        rb_host_en;
    logic [7:0]  rb_host_addr;
    logic [31:0] rb_host_rdata;
    logic        rb_req_toggle;
    logic        rb_bank;
    logic        setpoint_dropped;
    logic        command_dropped;
    logic        flags_taken;

    host_rx u_host_rx (
        .clk              (clk_host),
        .rst_n            (rst_host_n),
        .link_rst_n       (rst_link_n),
        .scan_en          (scan_en),
        .rx_data          (host_rx_data),
        .cmd_push         (cmd_push),
        .cmd_word         (cmd_push_word),
        .cmd_full         (cmd_full),
        .sp_en            (sp_host_en),
        .sp_addr          (sp_host_addr),
        .sp_wdata         (sp_host_wdata),
        .sp_req_toggle    (sp_req_toggle),
        .sp_ack_toggle    (sp_ack_toggle),
        .sp_core_bank     (sp_core_bank),
        .setpoint_dropped (setpoint_dropped),
        .command_dropped  (command_dropped),
        .flags_taken      (flags_taken)
    );

    host_tx u_host_tx (
        .clk              (clk_host),
        .rst_n            (rst_host_n),
        .link_rst_n       (rst_link_n),
        .scan_en          (scan_en),
        .tx_data          (host_tx_data),
        .resp_valid       (resp_valid),
        .resp_word        (resp_word),
        .resp_pop         (resp_pop),
        .rb_en            (rb_host_en),
        .rb_addr          (rb_host_addr),
        .rb_rdata         (rb_host_rdata),
        .rb_req_toggle    (rb_req_toggle),
        .rb_bank          (rb_bank),
        .setpoint_dropped (setpoint_dropped),
        .command_dropped  (command_dropped),
        .flags_taken      (flags_taken)
    );

    cmd_fifo u_cmd_fifo (
        .wr_clk     (clk_host),
        .wr_rst_n   (rst_host_n),
        .push       (cmd_push),
        .push_word  (cmd_push_word),
        .full       (cmd_full),
        .rd_clk     (clk_core),
        .rd_rst_n   (rst_host_core_n),
        .head_valid (cmd_valid),
        .head_word  (cmd_word),
        .pop        (cmd_pop),
        .scan_en    (scan_en)
    );

    resp_fifo u_resp_fifo (
        .wr_clk     (clk_core),
        .wr_rst_n   (rst_host_core_n),
        .push       (resp_push),
        .push_word  (resp_push_word),
        .full       (resp_full),
        .rd_clk     (clk_host),
        .rd_rst_n   (rst_host_n),
        .head_valid (resp_valid),
        .head_word  (resp_word),
        .pop        (resp_pop),
        .scan_en    (scan_en)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        loop_enable;
    logic        evt_discard;
    logic        evt_underrun;
    logic        evt_saturate;
    logic [15:0] window_count;
    logic        integ_bank;
    logic        integ_valid;
    logic        setpoint_valid;
    logic        tbl_req;
    logic        tbl_we;
    logic [1:0]  tbl_sel;
    logic [7:0]  tbl_addr;
    logic [63:0] tbl_wdata;
    logic        tbl_ack;
    logic [63:0] tbl_rdata;

    config_regs u_config_regs (
        .clk            (clk_core),
        .rst_n          (rst_cfg_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .cmd_valid      (cmd_valid),
        .cmd_word       (cmd_word),
        .cmd_pop        (cmd_pop),
        .resp_push      (resp_push),
        .resp_word      (resp_push_word),
        .resp_full      (resp_full),
        .soft_core      (soft_core),
        .soft_adc       (soft_adc),
        .soft_host      (soft_host),
        .soft_sample    (soft_sample),
        .soft_link      (soft_link),
        .loop_enable    (loop_enable),
        .evt_discard    (evt_discard),
        .evt_underrun   (evt_underrun),
        .evt_saturate   (evt_saturate),
        .window_count   (window_count),
        .integ_bank     (integ_bank),
        .integ_valid    (integ_valid),
        .setpoint_valid (setpoint_valid),
        .tbl_req        (tbl_req),
        .tbl_we         (tbl_we),
        .tbl_sel        (tbl_sel),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata)
    );

    // ------------------------------------------------------------------------
    // Setpoint and readback buffers
    // ------------------------------------------------------------------------

    logic        sp_core_en;
    logic [7:0]  sp_core_addr;
    logic [15:0] sp_core_rdata;
    logic        rb_core_en;
    logic        rb_core_we;
    logic [7:0]  rb_core_addr;
    logic [31:0] rb_core_wdata;
    logic [31:0] rb_core_rdata;

    // The host only writes the setpoint buffer, so its port A read data is
    // left open
    /* verilator lint_off PINCONNECTEMPTY */
    sram_2p_256x16 setpoint (
        .a_clk   (clk_host),
        .a_en    (sp_host_en),
        .a_we    (1'b1),
        .a_addr  (sp_host_addr),
        .a_wdata (sp_host_wdata),
        .a_rdata (),
        .b_clk   (clk_core),
        .b_en    (sp_core_en),
        .b_we    (1'b0),
        .b_addr  (sp_core_addr),
        .b_wdata (16'd0),
        .b_rdata (sp_core_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    sram_2p_256x32 readback (
        .a_clk   (clk_core),
        .a_en    (rb_core_en),
        .a_we    (rb_core_we),
        .a_addr  (rb_core_addr),
        .a_wdata (rb_core_wdata),
        .a_rdata (rb_core_rdata),
        .b_clk   (clk_host),
        .b_en    (rb_host_en),
        .b_we    (1'b0),
        .b_addr  (rb_host_addr),
        .b_wdata (32'd0),
        .b_rdata (rb_host_rdata)
    );

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    core_datapath #(
        .MAC_LANES (MAC_LANES)
    ) u_datapath (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .scan_en        (scan_en),
        .sample_valid   (sample_valid),
        .sample_word    (sample_word),
        .sample_pop     (sample_pop),
        .loop_enable    (loop_enable),
        .evt_discard    (evt_discard),
        .evt_underrun   (evt_underrun),
        .evt_saturate   (evt_saturate),
        .window_count   (window_count),
        .integ_bank     (integ_bank),
        .integ_valid    (integ_valid),
        .setpoint_valid (setpoint_valid),
        .tbl_req        (tbl_req),
        .tbl_we         (tbl_we),
        .tbl_sel        (tbl_sel),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata),
        .sp_en          (sp_core_en),
        .sp_addr        (sp_core_addr),
        .sp_rdata       (sp_core_rdata),
        .host_rst_n     (rst_host_core_n),
        .sp_req_toggle  (sp_req_toggle),
        .sp_ack_toggle  (sp_ack_toggle),
        .sp_core_bank   (sp_core_bank),
        .rb_en          (rb_core_en),
        .rb_we          (rb_core_we),
        .rb_addr        (rb_core_addr),
        .rb_wdata       (rb_core_wdata),
        .rb_rdata       (rb_core_rdata),
        .rb_req_toggle  (rb_req_toggle),
        .rb_bank        (rb_bank),
        .dac_clk        (dac_clk),
        .dac_data       (dac_data),
        .dac_frame      (dac_frame)
    );

endmodule
