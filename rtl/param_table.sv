// ============================================================================
// param_table.sv
// Parameter SRAM and its port arbiter
// ============================================================================

module param_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    // loop sequencer
    input  logic        sequencer_request,
    input  logic        sequencer_kind,    // 0 gain row, 1 kp/ki row
    input  logic [7:0]  sequencer_addr,
    output logic        sequencer_valid,
    output logic        sequencer_row_kind,
    // phase row fetches
    input  logic        fetch0_request,
    input  logic [7:0]  fetch0_addr,
    output logic        fetch0_grant,
    output logic        fetch0_valid,
    input  logic        fetch1_request,
    input  logic [7:0]  fetch1_addr,
    output logic        fetch1_grant,
    output logic        fetch1_valid,
    output logic [3:0]  fetch_group,       // phase group of the row with fetch0_valid/fetch1_valid
    output logic        phase_write,       // a phase row (0..31) write is acknowledged
    // table bus, target 0
    input  logic        bus_request,
    input  logic        bus_we,
    input  logic [7:0]  bus_addr,
    input  logic [63:0] bus_wdata,
    output logic        bus_ack,
    // registered read data
    output logic [63:0] rdata
);

    logic        fetch1_turn;      // lane 1 goes first when both ask
    logic        bus_busy;
    logic        bus_go;
    logic        en;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] sram_rdata;
    // tags: [5] sequencer, [4] its kind, [3] lane 0, [2] lane 1, [1] table
    // bus, [0] table bus write
    logic [5:0]  tag1;
    logic [5:0]  tag2;
    logic [5:0]  tag3;
    logic [3:0]  fetch_group1;
    logic [3:0]  fetch_group2;
    logic [3:0]  fetch_group3;
    logic        access;
    logic        read_arrive;
    logic        addr_clk;
    logic        group1_clk;
    logic        group2_clk;
    logic        group3_clk;
    logic        rdata_clk;

    assign fetch0_grant = fetch0_request & ~sequencer_request & ~(fetch1_request & fetch1_turn);
    assign fetch1_grant = fetch1_request & ~sequencer_request & ~(fetch0_request & ~fetch1_turn);
    assign bus_busy = tag1[1] | tag2[1] | tag3[1];
    assign bus_go = bus_request & ~bus_busy & ~sequencer_request
                  & ~fetch0_request & ~fetch1_request;
    assign access = sequencer_request | fetch0_request | fetch1_request | bus_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch1_turn <= 1'b0;
            en <= 1'b0;
            we <= 1'b0;
            tag1 <= '0;
            tag2 <= '0;
            tag3 <= '0;
        end else begin
            if (fetch0_grant) begin
                fetch1_turn <= 1'b1;
            end else if (fetch1_grant) begin
                fetch1_turn <= 1'b0;
            end
            en <= access;
            we <= bus_go & bus_we;
            tag1 <= {sequencer_request, sequencer_kind, fetch0_grant, fetch1_grant,
                     bus_go, bus_go & bus_we};
            tag2 <= tag1;
            tag3 <= tag2;
        end
    end

    // Address gate
    clock_gate u_addr_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr <= '0;
        end else if (sequencer_request) begin
            addr <= sequencer_addr;
        end else if (fetch0_grant) begin
            addr <= fetch0_addr;
        end else if (fetch1_grant) begin
            addr <= fetch1_addr;
        end else begin
            addr <= bus_addr;
        end
    end

    // Fetch group pipeline, moved only by phase row fetches
    clock_gate u_group1_gate (
        .clk         (clk),
        .enable      (fetch0_grant | fetch1_grant),
        .test_enable (scan_en),
        .gated_clk   (group1_clk)
    );

    clock_gate u_group2_gate (
        .clk         (clk),
        .enable      (tag1[3] | tag1[2]),
        .test_enable (scan_en),
        .gated_clk   (group2_clk)
    );

    clock_gate u_group3_gate (
        .clk         (clk),
        .enable      (tag2[3] | tag2[2]),
        .test_enable (scan_en),
        .gated_clk   (group3_clk)
    );

    always_ff @(posedge group1_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_group1 <= '0;
        end else begin
            fetch_group1 <= fetch0_grant ? fetch0_addr[3:0] : fetch1_addr[3:0];
        end
    end

    always_ff @(posedge group2_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_group2 <= '0;
        end else begin
            fetch_group2 <= fetch_group1;
        end
    end

    always_ff @(posedge group3_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_group3 <= '0;
        end else begin
            fetch_group3 <= fetch_group2;
        end
    end

    // The table bus holds its write data until the acknowledge
    sram_1p_256x64 param (
        .clk   (clk),
        .en    (en),
        .we    (we),
        .addr  (addr),
        .wdata (bus_wdata),
        .rdata (sram_rdata)
    );

    // Loaded in the cycle after every access, writes included
    assign read_arrive = tag2[5] | tag2[3] | tag2[2] | tag2[1];

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (read_arrive),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else begin
            rdata <= sram_rdata;
        end
    end

    assign sequencer_valid = tag3[5];
    assign sequencer_row_kind = tag3[4];
    assign fetch0_valid = tag3[3];
    assign fetch1_valid = tag3[2];
    assign fetch_group = fetch_group3;
    assign bus_ack = tag3[1];
    assign phase_write = tag3[0] & (bus_addr[7:5] == 3'd0);

endmodule
