// ============================================================================
// mul_pipe.sv
// Two-stage pipelined signed multiplier
// ============================================================================

module mul_pipe #(
    parameter int AW     = 16,
    parameter int BW     = 16,
    parameter int CHUNKS = 2,
    parameter int LSB    = 0
) (
    input  logic                      partial_clk,
    input  logic                      product_clk,
    input  logic                      rst_n,
    input  logic signed [AW-1:0]      a,
    input  logic signed [BW-1:0]      b,
    output logic signed [AW+BW-1:LSB] p
);

    // Low chunks are CHUNK_WIDTH bits, unsigned; the top chunk holds the rest, signed
    localparam int CHUNK_WIDTH = BW / CHUNKS;
    localparam int HIGH_WIDTH = BW - (CHUNKS - 1) * CHUNK_WIDTH;
    localparam int PRODUCT_WIDTH = AW + BW;

    logic signed [PRODUCT_WIDTH-1:0] partial [CHUNKS];
    // Bits below LSB of the sum only carry into the kept bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [PRODUCT_WIDTH-1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < CHUNKS; k++) begin : g_pp
        if (k < CHUNKS - 1) begin : g_lo
            logic signed [CHUNK_WIDTH:0]    chunk;
            logic signed [AW+CHUNK_WIDTH:0] partial_q;

            assign chunk = $signed({1'b0, b[k*CHUNK_WIDTH +: CHUNK_WIDTH]});

            always_ff @(posedge partial_clk or negedge rst_n) begin
                if (!rst_n) begin
                    partial_q <= '0;
                end else begin
                    partial_q <= (AW+CHUNK_WIDTH+1)'(a) * (AW+CHUNK_WIDTH+1)'(chunk);
                end
            end

            assign partial[k] = PRODUCT_WIDTH'(partial_q) <<< (k * CHUNK_WIDTH);
        end else begin : g_hi
            logic signed [HIGH_WIDTH-1:0]    chunk;
            logic signed [AW+HIGH_WIDTH-1:0] partial_q;

            assign chunk = b[BW-1 -: HIGH_WIDTH];

            always_ff @(posedge partial_clk or negedge rst_n) begin
                if (!rst_n) begin
                    partial_q <= '0;
                end else begin
                    partial_q <= (AW+HIGH_WIDTH)'(a) * (AW+HIGH_WIDTH)'(chunk);
                end
            end

            assign partial[k] = PRODUCT_WIDTH'(partial_q) <<< (k * CHUNK_WIDTH);
        end
    end

    always_comb begin
        sum = '0;
        for (int k = 0; k < CHUNKS; k++) begin
            sum = sum + partial[k];
        end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            p <= '0;
        end else begin
            p <= sum[PRODUCT_WIDTH-1:LSB];
        end
    end

endmodule
