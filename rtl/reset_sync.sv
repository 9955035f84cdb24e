// ============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic sync_rst_n,
    input  logic pad_rst_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // async_rst_n asserts the domain reset at once. sync_rst_n is taken
    // through both flops like data, so it is asserted and released only on
    // edges of clk.
    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= sync_rst_n;
            stage2 <= stage1;
        end
    end

    // In test mode the domain reset follows the pad directly, so that data
    // shifted through these flops never resets the scan chain. The bypass is
    // one kit mux, so that synthesis can't merge the pad reset into the
    // functional path.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (pad_rst_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
