// ============================================================================
// scan_shift_tb.sv
// Scan chain shift test through the pins
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    // ========================================================================
    // Pins
    // ========================================================================

    logic        scan_clk  = 1'b0;
    logic        scan_in   = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en   = 1'b1;
    logic        rst_n     = 1'b1;

    wire         dac_clk;
    wire  [15:0] dac_data;
    wire         dac_frame;
    wire         host_tx_clk;
    wire  [7:0]  host_tx_data;
    wire         scan_out;

    // Functional clocks and inputs are held low, so every register is clocked
    // from scan_clk through its clock mux
    biwa_cac dut (
        .adc_clk      (1'b0),
        .adc0_data    (14'd0),
        .adc0_frame   (1'b0),
        .adc1_data    (14'd0),
        .adc1_frame   (1'b0),
        .core_clk     (1'b0),
        .rst_n        (rst_n),
        .dac_clk      (dac_clk),
        .dac_data     (dac_data),
        .dac_frame    (dac_frame),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_clk     (scan_clk),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .host_rx_clk  (1'b0),
        .host_rx_data (8'd0),
        .host_tx_clk  (host_tx_clk),
        .host_tx_data (host_tx_data)
    );

    // ========================================================================
    // Shift
    // ========================================================================

    localparam real PERIOD = 50.0;

    int chain_length = 0;
    int seed         = 1;
    int errors       = 0;
    int checked      = 0;

    // The stream is a flush pattern that fills the chain and is compared as
    // it leaves, a random pattern, and a second flush that pushes it out
    bit stream [$];

    initial begin
        if (!$value$plusargs("chain_length=%d", chain_length) || chain_length < 1) begin
            $display("SCAN FAIL: no +chain_length given");
            $error("no chain length");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        for (int i = 0; i < chain_length; i++) stream.push_back(i % 4 >= 2);
        for (int i = 0; i < chain_length; i++) stream.push_back($urandom % 2);
        for (int i = 0; i < chain_length; i++) stream.push_back(i % 4 >= 2);
        $display("shifting %0d bits through a chain of %0d flip-flops", stream.size(), chain_length);

        // Each bit is driven a tenth of a period after a rising edge of
        // scan_clk, inside the input window of the shift mode's timing, and
        // enters the chain at the next rising edge. scan_out is read just
        // before each rising edge, when the bit that was driven chain_length
        // cycles earlier must be on it.
        for (int cycle = 0; cycle < stream.size(); cycle++) begin
            scan_clk = 1'b1;
            #(PERIOD / 10.0);
            scan_in = stream[cycle];
            #(PERIOD / 2.0 - PERIOD / 10.0);
            scan_clk = 1'b0;
            #(PERIOD / 2.0);
            if (cycle >= chain_length) begin
                checked++;
                if (scan_out !== stream[cycle - chain_length]) begin
                    errors++;
                    if (errors <= 10)
                        $display("[%0.1f ns] bit %0d: scan_out %b, expected %b (%s pattern)",
                                 $realtime, cycle - chain_length, scan_out, stream[cycle - chain_length],
                                 cycle < 2 * chain_length ? "flush" : "random");
                end
            end
        end

        if (errors == 0 && checked == 2 * chain_length) begin
            $display("SCAN PASS: %0d bits compared", checked);
        end else begin
            $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
            $error("scan shift mismatch");
        end
        $finish;
    end

endmodule
