// ============================================================================
// biwa_cac.sv
// Chip top with the pad ring
// ============================================================================

// Lint does not count a bit-select on the kit's inout pad pin as a read of
// the input bus
/* verilator lint_off UNUSEDSIGNAL */
module biwa_cac #(
    parameter int MAC_LANES = 4
) (
    input  wire        adc_clk,
    input  wire [13:0] adc0_data,
    input  wire        adc0_frame,
    input  wire [13:0] adc1_data,
    input  wire        adc1_frame,
    input  wire        core_clk,
    input  wire        rst_n,
    output wire        dac_clk,
    output wire [15:0] dac_data,
    output wire        dac_frame,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_clk,
    input  wire        scan_in,
    output wire        scan_out,
    input  wire        host_rx_clk,
    input  wire [7:0]  host_rx_data,
    output wire        host_tx_clk,
    output wire [7:0]  host_tx_data
);
/* verilator lint_on UNUSEDSIGNAL */

    logic        adc_clk_in;
    logic [13:0] adc0_data_in;
    logic        adc0_frame_in;
    logic [13:0] adc1_data_in;
    logic        adc1_frame_in;
    logic        core_clk_in;
    logic        rst_n_in;
    logic        dac_clk_out;
    logic [15:0] dac_data_out;
    logic        dac_frame_out;
    logic        test_mode_in;
    logic        scan_en_in;
    logic        scan_clk_in;
    logic        host_rx_clk_in;
    logic [7:0]  host_rx_data_in;
    logic        host_tx_clk_out;
    logic [7:0]  host_tx_data_out;

    // Pad supply pins are joined by abutment in the layout and stay open
    // here. Supply pads have no logic connection, so they are kept by
    // attribute. The kit models declare every pad pin inout, which lint
    // reports as a write to an input port.
    /* verilator lint_off PINMISSING */
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_off ASSIGNIN */

    // ------------------------------------------------------------------------
    // South edge: ADC ports
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      pad_adc0_data_0  (.pad (adc0_data[0]),  .p2c (adc0_data_in[0]));
    sg13g2_IOPadIn      pad_adc0_data_1  (.pad (adc0_data[1]),  .p2c (adc0_data_in[1]));
    sg13g2_IOPadIn      pad_adc0_data_2  (.pad (adc0_data[2]),  .p2c (adc0_data_in[2]));
    sg13g2_IOPadIn      pad_adc0_data_3  (.pad (adc0_data[3]),  .p2c (adc0_data_in[3]));
    sg13g2_IOPadIn      pad_adc0_data_4  (.pad (adc0_data[4]),  .p2c (adc0_data_in[4]));
    sg13g2_IOPadIn      pad_adc0_data_5  (.pad (adc0_data[5]),  .p2c (adc0_data_in[5]));
    sg13g2_IOPadIn      pad_adc0_data_6  (.pad (adc0_data[6]),  .p2c (adc0_data_in[6]));
    sg13g2_IOPadIn      pad_adc0_data_7  (.pad (adc0_data[7]),  .p2c (adc0_data_in[7]));
    sg13g2_IOPadIn      pad_adc0_data_8  (.pad (adc0_data[8]),  .p2c (adc0_data_in[8]));
    sg13g2_IOPadIn      pad_adc0_data_9  (.pad (adc0_data[9]),  .p2c (adc0_data_in[9]));
    sg13g2_IOPadIn      pad_adc0_data_10 (.pad (adc0_data[10]), .p2c (adc0_data_in[10]));
    sg13g2_IOPadIn      pad_adc0_data_11 (.pad (adc0_data[11]), .p2c (adc0_data_in[11]));
    sg13g2_IOPadIn      pad_adc0_data_12 (.pad (adc0_data[12]), .p2c (adc0_data_in[12]));
    sg13g2_IOPadIn      pad_adc0_data_13 (.pad (adc0_data[13]), .p2c (adc0_data_in[13]));
    sg13g2_IOPadIn      pad_adc0_frame   (.pad (adc0_frame),    .p2c (adc0_frame_in));
    sg13g2_IOPadIn      pad_adc_clk      (.pad (adc_clk),       .p2c (adc_clk_in));
    sg13g2_IOPadIn      pad_adc1_frame   (.pad (adc1_frame),    .p2c (adc1_frame_in));
    sg13g2_IOPadIn      pad_adc1_data_0  (.pad (adc1_data[0]),  .p2c (adc1_data_in[0]));
    sg13g2_IOPadIn      pad_adc1_data_1  (.pad (adc1_data[1]),  .p2c (adc1_data_in[1]));
    sg13g2_IOPadIn      pad_adc1_data_2  (.pad (adc1_data[2]),  .p2c (adc1_data_in[2]));
    sg13g2_IOPadIn      pad_adc1_data_3  (.pad (adc1_data[3]),  .p2c (adc1_data_in[3]));
    sg13g2_IOPadIn      pad_adc1_data_4  (.pad (adc1_data[4]),  .p2c (adc1_data_in[4]));
    sg13g2_IOPadIn      pad_adc1_data_5  (.pad (adc1_data[5]),  .p2c (adc1_data_in[5]));
    sg13g2_IOPadIn      pad_adc1_data_6  (.pad (adc1_data[6]),  .p2c (adc1_data_in[6]));
    sg13g2_IOPadIn      pad_adc1_data_7  (.pad (adc1_data[7]),  .p2c (adc1_data_in[7]));
    sg13g2_IOPadIn      pad_adc1_data_8  (.pad (adc1_data[8]),  .p2c (adc1_data_in[8]));
    sg13g2_IOPadIn      pad_adc1_data_9  (.pad (adc1_data[9]),  .p2c (adc1_data_in[9]));
    sg13g2_IOPadIn      pad_adc1_data_10 (.pad (adc1_data[10]), .p2c (adc1_data_in[10]));
    sg13g2_IOPadIn      pad_adc1_data_11 (.pad (adc1_data[11]), .p2c (adc1_data_in[11]));
    sg13g2_IOPadIn      pad_adc1_data_12 (.pad (adc1_data[12]), .p2c (adc1_data_in[12]));
    sg13g2_IOPadIn      pad_adc1_data_13 (.pad (adc1_data[13]), .p2c (adc1_data_in[13]));

    (* keep *) sg13g2_IOPadVdd   pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_s1 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_s2 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_s2 ();

    // ------------------------------------------------------------------------
    // North edge: core clock, reset, DAC port and test pins
    // ------------------------------------------------------------------------

    // scan_out is tied low and scan_in is left unread until the scan chain
    // is stitched in the layout database
    sg13g2_IOPadIn      pad_core_clk    (.pad (core_clk),     .p2c (core_clk_in));
    sg13g2_IOPadIn      pad_rst_n       (.pad (rst_n),        .p2c (rst_n_in));
    sg13g2_IOPadOut16mA pad_dac_clk     (.pad (dac_clk),      .c2p (dac_clk_out));
    sg13g2_IOPadOut16mA pad_dac_frame   (.pad (dac_frame),    .c2p (dac_frame_out));
    sg13g2_IOPadOut16mA pad_dac_data_0  (.pad (dac_data[0]),  .c2p (dac_data_out[0]));
    sg13g2_IOPadOut16mA pad_dac_data_1  (.pad (dac_data[1]),  .c2p (dac_data_out[1]));
    sg13g2_IOPadOut16mA pad_dac_data_2  (.pad (dac_data[2]),  .c2p (dac_data_out[2]));
    sg13g2_IOPadOut16mA pad_dac_data_3  (.pad (dac_data[3]),  .c2p (dac_data_out[3]));
    sg13g2_IOPadOut16mA pad_dac_data_4  (.pad (dac_data[4]),  .c2p (dac_data_out[4]));
    sg13g2_IOPadOut16mA pad_dac_data_5  (.pad (dac_data[5]),  .c2p (dac_data_out[5]));
    sg13g2_IOPadOut16mA pad_dac_data_6  (.pad (dac_data[6]),  .c2p (dac_data_out[6]));
    sg13g2_IOPadOut16mA pad_dac_data_7  (.pad (dac_data[7]),  .c2p (dac_data_out[7]));
    sg13g2_IOPadOut16mA pad_dac_data_8  (.pad (dac_data[8]),  .c2p (dac_data_out[8]));
    sg13g2_IOPadOut16mA pad_dac_data_9  (.pad (dac_data[9]),  .c2p (dac_data_out[9]));
    sg13g2_IOPadOut16mA pad_dac_data_10 (.pad (dac_data[10]), .c2p (dac_data_out[10]));
    sg13g2_IOPadOut16mA pad_dac_data_11 (.pad (dac_data[11]), .c2p (dac_data_out[11]));
    sg13g2_IOPadOut16mA pad_dac_data_12 (.pad (dac_data[12]), .c2p (dac_data_out[12]));
    sg13g2_IOPadOut16mA pad_dac_data_13 (.pad (dac_data[13]), .c2p (dac_data_out[13]));
    sg13g2_IOPadOut16mA pad_dac_data_14 (.pad (dac_data[14]), .c2p (dac_data_out[14]));
    sg13g2_IOPadOut16mA pad_dac_data_15 (.pad (dac_data[15]), .c2p (dac_data_out[15]));
    sg13g2_IOPadIn      pad_test_mode   (.pad (test_mode),    .p2c (test_mode_in));
    sg13g2_IOPadIn      pad_scan_en     (.pad (scan_en),      .p2c (scan_en_in));
    sg13g2_IOPadIn      pad_scan_clk    (.pad (scan_clk),     .p2c (scan_clk_in));
    sg13g2_IOPadIn      pad_scan_in     (.pad (scan_in),      .p2c ());
    sg13g2_IOPadOut16mA pad_scan_out    (.pad (scan_out),     .c2p (1'b0));

    (* keep *) sg13g2_IOPadVdd   pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_n2 ();
    (* keep *) sg13g2_IOPadVss   pad_vss_n2 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n1 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n1 ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n2 ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss_n2 ();

    // ------------------------------------------------------------------------
    // West edge: host input
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      pad_host_rx_clk    (.pad (host_rx_clk),     .p2c (host_rx_clk_in));
    sg13g2_IOPadIn      pad_host_rx_data_0 (.pad (host_rx_data[0]), .p2c (host_rx_data_in[0]));
    sg13g2_IOPadIn      pad_host_rx_data_1 (.pad (host_rx_data[1]), .p2c (host_rx_data_in[1]));
    sg13g2_IOPadIn      pad_host_rx_data_2 (.pad (host_rx_data[2]), .p2c (host_rx_data_in[2]));
    sg13g2_IOPadIn      pad_host_rx_data_3 (.pad (host_rx_data[3]), .p2c (host_rx_data_in[3]));
    sg13g2_IOPadIn      pad_host_rx_data_4 (.pad (host_rx_data[4]), .p2c (host_rx_data_in[4]));
    sg13g2_IOPadIn      pad_host_rx_data_5 (.pad (host_rx_data[5]), .p2c (host_rx_data_in[5]));
    sg13g2_IOPadIn      pad_host_rx_data_6 (.pad (host_rx_data[6]), .p2c (host_rx_data_in[6]));
    sg13g2_IOPadIn      pad_host_rx_data_7 (.pad (host_rx_data[7]), .p2c (host_rx_data_in[7]));

    // ------------------------------------------------------------------------
    // East edge: host output
    // ------------------------------------------------------------------------

    sg13g2_IOPadOut16mA pad_host_tx_clk    (.pad (host_tx_clk),     .c2p (host_tx_clk_out));
    sg13g2_IOPadOut16mA pad_host_tx_data_0 (.pad (host_tx_data[0]), .c2p (host_tx_data_out[0]));
    sg13g2_IOPadOut16mA pad_host_tx_data_1 (.pad (host_tx_data[1]), .c2p (host_tx_data_out[1]));
    sg13g2_IOPadOut16mA pad_host_tx_data_2 (.pad (host_tx_data[2]), .c2p (host_tx_data_out[2]));
    sg13g2_IOPadOut16mA pad_host_tx_data_3 (.pad (host_tx_data[3]), .c2p (host_tx_data_out[3]));
    sg13g2_IOPadOut16mA pad_host_tx_data_4 (.pad (host_tx_data[4]), .c2p (host_tx_data_out[4]));
    sg13g2_IOPadOut16mA pad_host_tx_data_5 (.pad (host_tx_data[5]), .c2p (host_tx_data_out[5]));
    sg13g2_IOPadOut16mA pad_host_tx_data_6 (.pad (host_tx_data[6]), .c2p (host_tx_data_out[6]));
    sg13g2_IOPadOut16mA pad_host_tx_data_7 (.pad (host_tx_data[7]), .c2p (host_tx_data_out[7]));

    /* verilator lint_on ASSIGNIN */
    /* verilator lint_on PINCONNECTEMPTY */
    /* verilator lint_on PINMISSING */

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    cac_core #(
        .MAC_LANES (MAC_LANES)
    ) u_core (
        .adc_clk      (adc_clk_in),
        .adc0_data    (adc0_data_in),
        .adc0_frame   (adc0_frame_in),
        .adc1_data    (adc1_data_in),
        .adc1_frame   (adc1_frame_in),
        .core_clk     (core_clk_in),
        .rst_n        (rst_n_in),
        .dac_clk      (dac_clk_out),
        .dac_data     (dac_data_out),
        .dac_frame    (dac_frame_out),
        .test_mode    (test_mode_in),
        .scan_en      (scan_en_in),
        .scan_clk     (scan_clk_in),
        .host_rx_clk  (host_rx_clk_in),
        .host_rx_data (host_rx_data_in),
        .host_tx_clk  (host_tx_clk_out),
        .host_tx_data (host_tx_data_out)
    );

endmodule
