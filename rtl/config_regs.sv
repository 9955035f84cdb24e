// ============================================================================
// config_regs.sv
// Command execution, registers, table access and soft resets
// ============================================================================

module config_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,

    // Command FIFO read side
    input  logic        cmd_valid,
    input  logic [79:0] cmd_word,
    output logic        cmd_pop,

    // Response FIFO write side
    output logic        resp_push,
    output logic [78:0] resp_word,
    input  logic        resp_full,

    // Soft resets
    output logic        soft_core,
    output logic        soft_adc,
    output logic        soft_host,
    output logic        soft_sample,
    output logic        soft_link,

    // Datapath control and status
    output logic        loop_enable,
    input  logic        evt_discard,
    input  logic        evt_underrun,
    input  logic        evt_saturate,
    input  logic [15:0] window_count,
    input  logic        integ_bank,
    input  logic        integ_valid,
    input  logic        setpoint_valid,

    // Table bus
    output logic        tbl_req,
    output logic        tbl_we,
    output logic [1:0]  tbl_sel,
    output logic [7:0]  tbl_addr,
    output logic [63:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic [63:0] tbl_rdata
);

    localparam logic [23:0] PART_NUMBER   = 24'h00B1CA;
    // The base revision counts mask sets modulo 16
    localparam logic [3:0]  BASE_REVISION = 4'h1;

    localparam logic [7:0] ADDR_ID         = 8'd0;
    localparam logic [7:0] ADDR_CONTROL    = 8'd1;
    localparam logic [7:0] ADDR_STATUS     = 8'd2;
    localparam logic [7:0] ADDR_WINDOWS    = 8'd3;
    localparam logic [7:0] ADDR_LOOP_STATE = 8'd4;

    typedef enum logic [1:0] {
        CMD_IDLE,
        CMD_EXECUTE,
        CMD_TABLE,
        CMD_RESPOND
    } cmd_state_t;

    cmd_state_t  state_q;
    logic        read_q;
    logic [6:0]  target_q;
    logic [7:0]  addr_q;
    logic [63:0] data_q;

    // ------------------------------------------------------------------------
    // Command decode
    // ------------------------------------------------------------------------

    logic fetch;
    logic to_registers;
    logic to_table;
    logic register_write;
    logic register_read;
    logic table_done;

    // Writes to the read-only tables and reads of unknown targets never reach
    // the table bus
    assign fetch          = (state_q == CMD_IDLE) & cmd_valid;
    assign to_registers   = (target_q == 7'd4);
    assign to_table       = (target_q[6:1] == 6'd0) | ((target_q[6:2] == 5'd0) & read_q);
    assign register_write = (state_q == CMD_EXECUTE) & to_registers & ~read_q;
    assign register_read  = (state_q == CMD_EXECUTE) & ~to_table & read_q;
    assign table_done     = (state_q == CMD_TABLE) & tbl_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q  <= CMD_IDLE;
            read_q   <= 1'b0;
            target_q <= '0;
            addr_q   <= '0;
            tbl_req  <= 1'b0;
        end else begin
            case (state_q)
                CMD_IDLE: begin
                    if (cmd_valid) begin
                        state_q  <= CMD_EXECUTE;
                        read_q   <= cmd_word[79];
                        target_q <= cmd_word[78:72];
                        addr_q   <= cmd_word[71:64];
                    end
                end
                CMD_EXECUTE: begin
                    if (to_table) begin
                        state_q <= CMD_TABLE;
                        tbl_req <= 1'b1;
                    end else if (read_q) begin
                        state_q <= CMD_RESPOND;
                    end else begin
                        state_q <= CMD_IDLE;
                    end
                end
                CMD_TABLE: begin
                    if (tbl_ack) begin
                        tbl_req <= 1'b0;
                        state_q <= read_q ? CMD_RESPOND : CMD_IDLE;
                    end
                end
                default: begin
                    if (!resp_full) begin
                        state_q <= CMD_IDLE;
                    end
                end
            endcase
        end
    end

    assign cmd_pop   = fetch;
    assign resp_push = (state_q == CMD_RESPOND) & ~resp_full;
    assign resp_word = {target_q, addr_q, data_q};
    assign tbl_we    = ~read_q;
    assign tbl_sel   = target_q[1:0];
    assign tbl_addr  = addr_q;
    assign tbl_wdata = data_q;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic       status_discard_q;
    logic       status_underrun_q;
    logic       status_saturated_q;
    logic       soft_core_q;
    logic       soft_adc_q;
    logic       soft_host_q;
    logic       soft_sample_q;
    logic       soft_link_q;
    logic [3:0] soft_count_q;
    logic       control_write;
    logic       status_write;
    logic       soft_start;

    assign control_write = register_write & (addr_q == ADDR_CONTROL);
    assign status_write  = register_write & (addr_q == ADDR_STATUS);
    assign soft_start    = control_write & (data_q[3:1] != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_enable        <= 1'b0;
            status_discard_q   <= 1'b0;
            status_underrun_q  <= 1'b0;
            status_saturated_q <= 1'b0;
        end else begin
            if (control_write) begin
                loop_enable <= data_q[0];
            end
            if (evt_discard) begin
                status_discard_q <= 1'b1;
            end else if (status_write && data_q[0]) begin
                status_discard_q <= 1'b0;
            end
            if (evt_underrun) begin
                status_underrun_q <= 1'b1;
            end else if (status_write && data_q[1]) begin
                status_underrun_q <= 1'b0;
            end
            if (evt_saturate) begin
                status_saturated_q <= 1'b1;
            end else if (status_write && data_q[2]) begin
                status_saturated_q <= 1'b0;
            end
        end
    end

    // Each soft reset is held for 16 cycles. A second reset written while
    // one is held joins it and restarts the count. The crossings reset by two
    // domains get a flop of their own, so that no reset input is a gate of
    // two flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_core_q   <= 1'b0;
            soft_adc_q    <= 1'b0;
            soft_host_q   <= 1'b0;
            soft_sample_q <= 1'b0;
            soft_link_q   <= 1'b0;
            soft_count_q  <= '0;
        end else if (soft_start) begin
            soft_core_q   <= soft_core_q | data_q[1];
            soft_adc_q    <= soft_adc_q | data_q[2];
            soft_host_q   <= soft_host_q | data_q[3];
            soft_sample_q <= soft_sample_q | data_q[1] | data_q[2];
            soft_link_q   <= soft_link_q | data_q[1] | data_q[3];
            soft_count_q  <= 4'd15;
        end else if (soft_count_q != 4'd0) begin
            soft_count_q <= soft_count_q - 4'd1;
        end else begin
            soft_core_q   <= 1'b0;
            soft_adc_q    <= 1'b0;
            soft_host_q   <= 1'b0;
            soft_sample_q <= 1'b0;
            soft_link_q   <= 1'b0;
        end
    end

    // Masked in test mode so that shifting through these flops never resets
    // the scan chain
    assign soft_core   = soft_core_q & ~test_mode;
    assign soft_adc    = soft_adc_q & ~test_mode;
    assign soft_host   = soft_host_q & ~test_mode;
    assign soft_sample = soft_sample_q & ~test_mode;
    assign soft_link   = soft_link_q & ~test_mode;

    // ------------------------------------------------------------------------
    // Metal revision
    // ------------------------------------------------------------------------

    logic [3:0] metal_value;

    metal_revision #(
        .VALUE (4'h0)
    ) u_metal_revision (
        .revision (metal_value)
    );

    // ------------------------------------------------------------------------
    // Data register
    // ------------------------------------------------------------------------

    logic [31:0] register_value;
    logic        data_clk;
    logic        data_enable;

    always_comb begin
        case (addr_q)
            ADDR_ID:         register_value = {PART_NUMBER, BASE_REVISION, metal_value};
            ADDR_CONTROL:    register_value = {31'd0, loop_enable};
            ADDR_STATUS:     register_value = {29'd0, status_saturated_q, status_underrun_q, status_discard_q};
            ADDR_WINDOWS:    register_value = {16'd0, window_count};
            ADDR_LOOP_STATE: register_value = {29'd0, setpoint_valid, integ_valid, integ_bank};
            default:         register_value = '0;
        endcase
    end

    // data_q holds the write data of a command and then the read result, and
    // is clocked only when one of them is loaded
    assign data_enable = fetch | register_read | (table_done & read_q);

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            data_q <= '0;
        end else if (fetch) begin
            data_q <= cmd_word[63:0];
        end else if (state_q == CMD_TABLE) begin
            data_q <= tbl_rdata;
        end else begin
            data_q <= {32'd0, to_registers ? register_value : 32'd0};
        end
    end

endmodule
