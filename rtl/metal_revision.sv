// ============================================================================
// metal_revision.sv
// Metal revision bits on swappable tie cells
// ============================================================================

module metal_revision #(
    parameter logic [3:0] VALUE = 4'h0
) (
    output logic [3:0] revision
);

    // Each bit has a tie-low and a tie-high cell side by side, and only one
    // of them drives the bit. A metal-only change moves the bit's wire to the
    // other cell, so both cells must survive synthesis and layout.
    for (genvar i = 0; i < 4; i++) begin : g_bit
        logic low;
        logic high;

        sg13g2_tielo u_low (
            .L_LO (low)
        );

        sg13g2_tiehi u_high (
            .L_HI (high)
        );

        assign revision[i] = VALUE[i] ? high : low;
    end

endmodule
