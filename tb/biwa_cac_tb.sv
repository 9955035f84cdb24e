// ============================================================================
// biwa_cac_tb.sv
// Self-checking chip testbench through the pins
// ============================================================================

`timescale 1ns/1ps

module biwa_cac_tb;

    import cac_model::*;

    // ========================================================================
    // Pins
    // ========================================================================

    logic        core_clk     = 1'b0;
    logic        adc_clk      = 1'b0;
    logic        host_rx_clk  = 1'b0;
    logic        rst_n        = 1'b0;
    logic [13:0] adc0_data    = '0;
    logic        adc0_frame   = 1'b0;
    logic [13:0] adc1_data    = '0;
    logic        adc1_frame   = 1'b0;
    logic [7:0]  host_rx_data = '0;
    logic        test_mode    = 1'b0;
    logic        scan_en      = 1'b0;
    logic        scan_clk     = 1'b0;
    logic        scan_in      = 1'b0;

    wire         dac_clk;
    wire  [15:0] dac_data;
    wire         dac_frame;
    wire         host_tx_clk;
    wire  [7:0]  host_tx_data;
    wire         scan_out;

    biwa_cac dut (
        .adc_clk      (adc_clk),
        .adc0_data    (adc0_data),
        .adc0_frame   (adc0_frame),
        .adc1_data    (adc1_data),
        .adc1_frame   (adc1_frame),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .dac_clk      (dac_clk),
        .dac_data     (dac_data),
        .dac_frame    (dac_frame),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_clk     (scan_clk),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .host_rx_clk  (host_rx_clk),
        .host_rx_data (host_rx_data),
        .host_tx_clk  (host_tx_clk),
        .host_tx_data (host_tx_data)
    );

    // ========================================================================
    // Run settings and reporting
    // ========================================================================

    localparam real ADC_PERIOD    = 10.0;
    localparam real ADC_OFFSET    = 1.3;
    localparam real HOST_PERIOD   = 10.0;
    localparam real HOST_OFFSET   = 6.1;
    localparam real WINDOW_NS     = 10240.0;
    localparam real ROUND15_NS    = 9600.0;
    localparam real LAST_PAIR_NS  = 10230.0;
    localparam real CORE_OFFSET   = 0.2;
    localparam real CORE_ALIGN_NS = 3.0;
    localparam real ROUND_NS      = 640.0;

    // Heater latency budget, in core cycles at the core edge. The ADC cycle
    // is added at the run's period, and the stages that the design declares
    // on the drive path (+added_stages=N) are added to the limits.
    localparam int  LATENCY_CORE_CYCLES = 13;
    localparam int  MAX_ADDED_STAGES    = 8;
    localparam int  FRAME_CYCLES        = 508;
    localparam real DAC_PAD_NS          = 4.0;
    localparam real FIRST_WORD_PIN_MAX  = 24.0;
    localparam real LAST_WORD_PIN_MAX   = 540.0;

    // Loop schedule, in core cycles after the window start
    localparam int  STATE_SETTLED_CYCLES = 575;
    localparam int  HANDOVER_CYCLES      = 616;
    localparam int  LOOP_STREAM_CYCLES   = 260;
    localparam int  ROW127_STEP_CYCLES   = 7;

    // A pair sampled at an ADC edge is in the sample FIFO two edges later
    localparam int  SAMPLE_WRITE_EDGE = 2;
    localparam real RST_AFTER_WRITE   = 4.0;
    localparam int  CUT_WINDOW_INDEX  = 10;

    // READs in flight, within the four-entry response buffer
    localparam int  READ_LIMIT       = 4;

    string       test_name   = "sustained";
    real         core_period = 7.299;
    int          seed        = 1;
    bit          keep_going  = 1'b0;
    bit          verbose     = 1'b0;
    int          error_count = 0;
    real         watchdog_ns = 400000.0;
    int          added_stages     = 0;
    int          first_word_limit = 0;
    int          last_word_limit  = 0;

    cac_reference model;

    function automatic void fail(string what);
        error_count++;
        $display("[%0.3f ns] MISMATCH %s", $realtime, what);
        if (!keep_going) begin
            $display("BENCH FAIL: %s, %0d error(s)", test_name, error_count);
            $error("%s", what);
            $finish;
        end
    endfunction

    // Broken scheduling rules make the expected values ambiguous
    function automatic void schedule_error(string what);
        fail({"bench schedule: ", what});
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'($urandom % 32'(high - low + 1));
    endfunction

    function automatic real distance(real a, real b);
        return (a > b) ? a - b : b - a;
    endfunction

    function automatic real next_edge(real t, real offset, real period);
        real k;
        k = $ceil((t - offset) / period - 1.0e-6);
        if (k < 0.0) k = 0.0;
        return offset + period * k;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_high = 3.649;
    real core_low  = 3.650;

    // Rising edges lie at core_offset + k * core_period. A test can hold
    // the clock low until core_align_at, which fixes the phase of the core
    // clock against the ADC and host clocks whatever ran before it.
    real core_offset   = CORE_OFFSET;
    real core_align_at = -1.0;

    initial begin
        #(CORE_OFFSET);
        forever begin
            core_high = $floor(core_period * 500.0) / 1000.0;
            core_low  = core_period - core_high;
            core_clk = 1'b1;
            #(core_high);
            core_clk = 1'b0;
            #(core_low);
            if (core_align_at > $realtime) begin
                #(core_align_at - $realtime);
                core_offset = core_align_at - core_period * $floor(core_align_at / core_period);
                core_align_at = -1.0;
            end
        end
    end

    initial begin
        #(ADC_OFFSET);
        forever begin
            adc_clk = 1'b1;
            #(ADC_PERIOD / 2.0);
            adc_clk = 1'b0;
            #(ADC_PERIOD / 2.0);
        end
    end

    initial begin
        #(HOST_OFFSET);
        forever begin
            host_rx_clk = 1'b1;
            #(HOST_PERIOD / 2.0);
            host_rx_clk = 1'b0;
            #(HOST_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // Stimulus plans
    // ========================================================================

    localparam int SIGNAL_PLANT  = 0;
    localparam int SIGNAL_VIRUS  = 1;
    localparam int SIGNAL_FIXED  = 2;

    int          signal_kind = SIGNAL_PLANT;
    real         amplitude [CANTILEVERS];
    real         amplitude_rest [CANTILEVERS];
    real         amplitude_step [CANTILEVERS];
    int          signal_phase [CANTILEVERS];
    int          noise_level = 0;
    int          virus_state [2];

    int          plan_phase [CANTILEVERS];
    int          plan_gain [CANTILEVERS];
    int          plan_kp [CANTILEVERS];
    int          plan_ki [CANTILEVERS];
    int          plan_coef [CANTILEVERS][TAPS];
    logic [63:0] param_plan [256];
    logic [63:0] coef_plan [256];
    int          setpoint_plan [CANTILEVERS];
    int          setpoint_frames = 0;

    initial begin
        for (int c = 0; c < CANTILEVERS; c++) begin
            amplitude[c] = 0.0;
            amplitude_rest[c] = 0.0;
            amplitude_step[c] = 0.0;
            signal_phase[c] = 0;
            plan_phase[c] = 0;
            plan_gain[c] = 0;
            plan_kp[c] = 0;
            plan_ki[c] = 0;
            setpoint_plan[c] = 0;
            for (int o = 0; o < TAPS; o++) plan_coef[c][o] = 0;
        end
        for (int r = 0; r < 256; r++) begin
            param_plan[r] = '0;
            coef_plan[r] = '0;
        end
        virus_state[0] = 0;
        virus_state[1] = 0;
    end

    // Unused slots carry random bits when junk is set
    function automatic void pack_tables(bit junk);
        for (int r = 0; r < 256; r++) begin
            param_plan[r] = junk ? {$urandom, $urandom} : 64'd0;
            coef_plan[r]  = junk ? {$urandom, $urandom} : 64'd0;
        end
        for (int c = 0; c < CANTILEVERS; c++) begin
            param_plan[c / 4][16 * (c % 4) +: 8] = 8'(plan_phase[c]);
            if (!junk) param_plan[c / 4][16 * (c % 4) + 8 +: 8] = 8'd0;
            param_plan[32 + c / 4][16 * (c % 4) +: 16] = 16'(plan_gain[c]);
            param_plan[64 + c / 2][16 * ((c % 2) * 2) +: 16] = 16'(plan_kp[c]);
            param_plan[64 + c / 2][16 * ((c % 2) * 2 + 1) +: 16] = 16'(plan_ki[c]);
            for (int k = 0; k < TAPS; k++) begin
                if (k < 4) coef_plan[2 * c][16 * k +: 16] = 16'(plan_coef[c][k]);
                else       coef_plan[2 * c + 1][16 * (k - 4) +: 16] = 16'(plan_coef[c][k]);
            end
            if (!junk) coef_plan[2 * c + 1][63:48] = 16'd0;
        end
    endfunction

    // Plant and tables in the range of a real array
    function automatic void plan_sustained();
        for (int c = 0; c < CANTILEVERS; c++) begin
            plan_phase[c] = rand_range(0, 255);
            signal_phase[c] = (plan_phase[c] + rand_range(-4, 4)) & 255;
            plan_gain[c] = rand_range(6, 10);
            plan_kp[c] = rand_range(192, 320);
            plan_ki[c] = rand_range(6000, 12000);
            plan_coef[c][0] = rand_range(-100, 0);
            plan_coef[c][1] = rand_range(-400, -100);
            plan_coef[c][2] = rand_range(-1500, -500);
            plan_coef[c][3] = 16384 + rand_range(-2000, 2000);
            plan_coef[c][4] = rand_range(-1500, -500);
            plan_coef[c][5] = rand_range(-400, -100);
            plan_coef[c][6] = rand_range(-100, 0);
            amplitude_rest[c] = 1500.0 + real'(rand_range(0, 1000));
            amplitude[c] = amplitude_rest[c];
        end
        signal_kind = SIGNAL_PLANT;
        noise_level = 6;
    endfunction

    function automatic void setpoints_sustained();
        for (int c = 0; c < CANTILEVERS; c++) begin
            setpoint_plan[c] = 5000 + int'(1500.0 * $sin(6.2831853 * (real'(c) / 128.0 + real'(setpoint_frames) / 6.0)));
        end
    endfunction

    function automatic void plan_virus();
        for (int c = 0; c < CANTILEVERS; c++) begin
            plan_phase[c] = rand_range(0, 255);
            plan_gain[c] = rand_range(-48, 48);
            plan_kp[c] = rand_range(-512, 512);
            plan_ki[c] = rand_range(-2048, 2048);
            for (int k = 0; k < TAPS; k++) plan_coef[c][k] = rand_range(-8192, 8191);
            plan_coef[c][3] = rand_range(8192, 24576);
        end
        signal_kind = SIGNAL_VIRUS;
        virus_state[0] = rand_range(0, 16383);
        virus_state[1] = rand_range(0, 16383);
    endfunction

    function automatic void setpoints_random();
        for (int c = 0; c < CANTILEVERS; c++) setpoint_plan[c] = rand_range(-16384, 16383);
    endfunction

    // Each cantilever class drives one end of the arithmetic
    function automatic void plan_saturation();
        for (int c = 0; c < CANTILEVERS; c++) begin
            plan_phase[c] = rand_range(0, 255);
            signal_phase[c] = (c % 16 < 8) ? plan_phase[c] : ((plan_phase[c] + 128) & 255);
            amplitude[c] = 8000.0;
            for (int k = 0; k < TAPS; k++) plan_coef[c][k] = rand_range(-4096, 4096);
            plan_coef[c][3] = 16384;
            case (c % 8)
                0: begin
                    plan_gain[c] = 32767;  plan_kp[c] = 32767;  plan_ki[c] = 32767;
                    for (int k = 0; k < TAPS; k++) plan_coef[c][k] = 32767;
                end
                1: begin
                    plan_gain[c] = -32768; plan_kp[c] = 32767;  plan_ki[c] = 32767;
                    for (int k = 0; k < TAPS; k++) plan_coef[c][k] = -32768;
                end
                2: begin
                    plan_gain[c] = 8;      plan_kp[c] = 256;    plan_ki[c] = 2000;
                end
                3: begin
                    plan_gain[c] = 32767;  plan_kp[c] = rand_range(-32768, 32767);
                    plan_ki[c] = rand_range(-32768, 32767);
                end
                4: begin
                    plan_gain[c] = 1;      plan_kp[c] = -32768; plan_ki[c] = -32768;
                end
                5: begin
                    plan_gain[c] = rand_range(-32768, 32767);
                    plan_kp[c] = rand_range(-32768, 32767);
                    plan_ki[c] = rand_range(-32768, 32767);
                    for (int k = 0; k < TAPS; k++) plan_coef[c][k] = rand_range(-32768, 32767);
                end
                6: begin
                    plan_gain[c] = rand_range(-64, 64); plan_kp[c] = 0; plan_ki[c] = 0;
                    plan_coef[c][2] = 32767; plan_coef[c][4] = 32767;
                end
                default: begin
                    plan_gain[c] = 100;    plan_kp[c] = 300;    plan_ki[c] = -32768;
                end
            endcase
        end
        signal_kind = SIGNAL_FIXED;
        noise_level = 0;
    endfunction

    function automatic void setpoints_saturation();
        for (int c = 0; c < CANTILEVERS; c++) begin
            case (c % 8)
                0:       setpoint_plan[c] = -32768;
                1:       setpoint_plan[c] = 32767;
                2:       setpoint_plan[c] = 3000;
                3:       setpoint_plan[c] = 32767;
                4:       setpoint_plan[c] = -32768;
                5:       setpoint_plan[c] = rand_range(-32768, 32767);
                6:       setpoint_plan[c] = rand_range(-32768, 32767);
                default: setpoint_plan[c] = 0;
            endcase
        end
    endfunction

    // STATUS.saturated. Gains of zero make every deflection 0, so with
    // every setpoint at FLAG_SETPOINT each error is FLAG_SETPOINT and each
    // integrator moves by ki * FLAG_SETPOINT in a loop window. Cantilever
    // 127 takes FLAG_KI_RAIL, which brings it to 2 * 32767 * 32767 in two
    // windows, 131,069 below the rail; the others stay far from it.
    localparam int FLAG_SETPOINT = 32767;
    localparam int FLAG_KI_RAIL  = 32767;
    localparam int FLAG_KI_126   = 31;

    function automatic void plan_flag();
        for (int c = 0; c < CANTILEVERS; c++) begin
            plan_phase[c] = rand_range(0, 255);
            signal_phase[c] = plan_phase[c];
            amplitude[c] = 3000.0;
            plan_gain[c] = 0;
            plan_kp[c] = 0;
            plan_ki[c] = rand_range(100, 1000);
            for (int k = 0; k < TAPS; k++) plan_coef[c][k] = 0;
            plan_coef[c][3] = 16384;
            setpoint_plan[c] = FLAG_SETPOINT;
        end
        plan_ki[126] = FLAG_KI_126;
        plan_ki[127] = FLAG_KI_RAIL;
        signal_kind = SIGNAL_FIXED;
        noise_level = 0;
    endfunction

    // Known phases: the signal sits on, across or against the reference
    function automatic void plan_readout();
        for (int c = 0; c < CANTILEVERS; c++) begin
            plan_phase[c] = (c * 29 + 7) & 255;
            case (c % 5)
                0:       signal_phase[c] = plan_phase[c];
                1:       signal_phase[c] = (plan_phase[c] + 64) & 255;
                2:       signal_phase[c] = (plan_phase[c] + 128) & 255;
                3:       signal_phase[c] = (plan_phase[c] + 192) & 255;
                default: signal_phase[c] = (c * 13) & 255;
            endcase
            amplitude_rest[c] = real'(1000 + (c * 61) % 7000);
            amplitude[c] = amplitude_rest[c];
            amplitude_step[c] = real'(50 + c);
        end
        signal_kind = SIGNAL_FIXED;
        noise_level = 0;
    endfunction

    // ========================================================================
    // ADC stream
    // ========================================================================

    localparam int ERROR_FRAME0_ALONE = 0;
    localparam int ERROR_FRAME1_ALONE = 1;
    localparam int ERROR_EXTRA_FRAME  = 2;
    localparam int ERROR_NO_FRAME     = 3;

    bit          gen_on = 1'b0;
    bit          gen_restart = 1'b0;
    real         gen_realign_at = -1.0;
    bit          pin_frame = 1'b0;
    bit          pin_start = 1'b0;
    real         gen_hold_until = 0.0;
    int          gen_round = 0;
    int          gen_index = 0;
    bit          gen_after_error = 1'b0;
    int          gen_window = 0;
    real         gen_window_start = -1.0e9;
    int          error_window = -1;
    int          error_round = 0;
    int          error_index = 0;
    int          error_kind = 0;

    function automatic int clamp14(int x);
        if (x > 8191)  return 8191;
        if (x < -8192) return -8192;
        return x;
    endfunction

    function automatic int signal_sample(int c, int round);
        real angle;
        int x;
        angle = 6.283185307179586 * real'(16 * round + signal_phase[c]) / 256.0;
        x = int'(amplitude[c] * $cos(angle));
        if (noise_level > 0) x += rand_range(-noise_level, noise_level);
        return clamp14(x);
    endfunction

    // Switching power rises with the transition density of the inputs at a
    // given signal probability and spatial correlation ("High-Level Power
    // Modeling of CPLDs and FPGAs", section 4). Each sample is therefore the
    // complement of the one before with one random magnitude bit kept: the sign
    // switches in every cycle and each other bit in 12 of 13, every bit is one
    // half of the time, and neighbouring bits, the two ports and the successive
    // samples of a cantilever stay uncorrelated. A density of exactly one would
    // give every cantilever the same value in all rounds and zero I and Q.
    function automatic int virus_sample(int port);
        int next;
        next = (~virus_state[port] ^ (1 << rand_range(0, 12))) & 16'h3FFF;
        virus_state[port] = next;
        return (next >= 8192) ? next - 16384 : next;
    endfunction

    // Plant and amplitude updates at each window start
    function automatic void window_begins();
        if (signal_kind == SIGNAL_PLANT) begin
            for (int c = 0; c < CANTILEVERS; c++) begin
                real target;
                target = amplitude_rest[c] + (model.corrected_valid ? 0.25 * real'(model.corrected[c]) : 0.0);
                amplitude[c] = amplitude[c] + 0.5 * (target - amplitude[c]);
                if (amplitude[c] < 0.0)    amplitude[c] = 0.0;
                if (amplitude[c] > 7000.0) amplitude[c] = 7000.0;
            end
        end else if (signal_kind == SIGNAL_FIXED) begin
            for (int c = 0; c < CANTILEVERS; c++) begin
                if (amplitude_step[c] != 0.0) begin
                    amplitude[c] = amplitude_rest[c] + amplitude_step[c] * real'(gen_window % 4);
                end
            end
        end
    endfunction

    function automatic void adc_gap(real until_time);
        gen_on = 1'b0;
        gen_restart = 1'b1;
        gen_hold_until = until_time;
    endfunction

    always @(negedge adc_clk) begin
        real t;
        int x0, x1;
        bit f0, f1;
        t = $realtime + ADC_PERIOD / 2.0;
        if (gen_restart && t >= gen_hold_until - 0.001) begin
            gen_restart = 1'b0;
            gen_on = 1'b1;
            gen_round = 0;
            gen_index = 0;
            gen_after_error = 1'b0;
        end
        // The capture relocks after a reset on whichever frame it meets
        // first, so the window count follows it
        if (gen_on && gen_realign_at > 0.0 && t > gen_realign_at - 0.01) begin
            if (gen_index != 0 || t > gen_realign_at + 0.01) schedule_error("ADC window realigned off a frame");
            gen_round = 0;
            gen_realign_at = -1.0;
        end
        pin_frame = 1'b0;
        pin_start = 1'b0;
        if (!gen_on) begin
            adc0_frame = 1'b0;
            adc1_frame = 1'b0;
            adc0_data = 14'($urandom);
            adc1_data = 14'($urandom);
        end else begin
            pin_start = (gen_round == 0 && gen_index == 0);
            if (gen_round == 0 && gen_index == 0) begin
                gen_window++;
                gen_window_start = t;
                window_begins();
            end
            f0 = (gen_index == 0);
            f1 = f0;
            if (signal_kind == SIGNAL_VIRUS) begin
                x0 = virus_sample(0);
                x1 = virus_sample(1);
            end else begin
                x0 = signal_sample(gen_index, gen_round);
                x1 = signal_sample(gen_index + LANE_LENGTH, gen_round);
            end
            if (gen_window == error_window && gen_round == error_round && gen_index == error_index) begin
                case (error_kind)
                    ERROR_FRAME0_ALONE: begin f0 = 1'b1; f1 = 1'b0; end
                    ERROR_FRAME1_ALONE: begin f0 = 1'b0; f1 = 1'b1; end
                    ERROR_EXTRA_FRAME:  begin f0 = 1'b1; f1 = 1'b1; end
                    default:            begin f0 = 1'b0; f1 = 1'b0; end
                endcase
                gen_after_error = 1'b1;
                error_window = -1;
            end
            adc0_frame = f0;
            adc1_frame = f1;
            pin_frame = f0 & f1;
            adc0_data = 14'(x0);
            adc1_data = 14'(x1);
            gen_index++;
            if (gen_index == LANE_LENGTH) begin
                gen_index = 0;
                gen_round++;
                if (gen_round == ROUNDS || gen_after_error) begin
                    gen_round = 0;
                    gen_after_error = 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Reference model, fed with the sampled ADC pins
    // ========================================================================

    real         dirty_until = 0.0;
    real         last_commit_time = -1.0e9;

    // Reset boundaries on the ADC pins. Edges strictly between a band's
    // limits may go either way, so no frame, or no round 0, index 0 after a
    // core reset, is put on them.
    real         adc_feed_from = 1.0e12;
    real         frame_band_from = -1.0;
    real         frame_band_until = -1.0;
    real         core_open_at = -1.0;
    real         pair_band_from = -1.0;
    real         pair_band_until = -1.0;

    heater_frame   heater_q [$];
    real           heater_end [$];
    readback_frame readback_q [$];
    real           readback_deadline [$];

    function automatic int signed14(logic [13:0] v);
        return int'($signed(v));
    endfunction

    function automatic bit in_band(real t, real low, real high);
        return t > low + 0.01 && t < high - 0.01;
    endfunction

    always @(posedge adc_clk) begin
        int events;
        if (in_band($realtime, frame_band_from, frame_band_until) && pin_frame) begin
            schedule_error("ADC frame on an edge that the reset leaves open");
        end
        if (in_band($realtime, pair_band_from, pair_band_until) && pin_start) begin
            schedule_error("round 0, index 0 on an edge that the core reset leaves open");
        end
        if (rst_n) begin
            if (model.core_blocked && $realtime > core_open_at - 0.01) begin
                // Pairs on the open edges may already have reported the cut window
                model.core_blocked = 1'b0;
                if (pin_start) model.discard_known = 1'b0;
            end
            if ($realtime > adc_feed_from - 0.01) begin
                events = model.adc_cycle(adc0_frame, adc1_frame, signed14(adc0_data), signed14(adc1_data));
                if ((events & EVENT_WINDOW_START) != 0 && $realtime < dirty_until) model.window_dirty = 1'b1;
                if (verbose && (events & (EVENT_WINDOW_START | EVENT_COMMIT | EVENT_DISCARD)) != 0) begin
                    $display("[%0.3f ns] window %0d events %b", $realtime, model.serial, 5'(events));
                end
                if ((events & EVENT_COMMIT) != 0) begin
                    last_commit_time = $realtime;
                    if (model.loop_runs && model.window_dirty) schedule_error("loop ran on a window with a phase write");
                end
                while (model.heater_queue.size() > 0) begin
                    heater_q.push_back(model.heater_queue.pop_front());
                    heater_end.push_back($realtime);
                end
                while (model.readback_queue.size() > 0) begin
                    readback_q.push_back(model.readback_queue.pop_front());
                    readback_deadline.push_back($realtime + 14000.0);
                end
            end
        end
    end

    // ========================================================================
    // Window timing, for the scheduling rules
    // ========================================================================

    function automatic real window_time(real t);
        return t - gen_window_start;
    endfunction

    // A regular stream is assumed around the present window
    function automatic bit near_mark(real t, real mark, real lead, real after);
        for (int k = -1; k <= 1; k++) begin
            real m;
            m = gen_window_start + mark + WINDOW_NS * real'(k);
            if (t > m - lead && t < m + after) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit near_round15(real t, real lead, real after);
        if (!gen_on) return 1'b0;
        return near_mark(t, ROUND15_NS, lead, after);
    endfunction

    function automatic bit near_window_end(real t, real lead, real after);
        if (!gen_on) return 1'b0;
        return near_mark(t, LAST_PAIR_NS, lead, after);
    endfunction

    // Loop state settles after the loop has written every row
    function automatic bit state_readable(real t);
        real wt;
        wt = window_time(t);
        return gen_on && wt >= real'(STATE_SETTLED_CYCLES) * core_period && wt <= 9000.0;
    endfunction

    // ========================================================================
    // Host link transmitter side of the bench
    // ========================================================================

    localparam int STATE_DEFAULT = 0;
    localparam int STATE_DISCARD = 1;
    localparam int STATE_INTEG   = 2;

    localparam int PACKET_SETPOINT = 0;
    localparam int PACKET_WRITE    = 1;
    localparam int PACKET_READ     = 2;
    localparam int PACKET_RAW      = 3;

    class host_packet;
        int          kind;
        byte_queue_t bytes;
        real         not_before;
        int          target;
        int          address;
        logic [63:0] data;
        int          values [CANTILEVERS];
        bit          optional;
        bit          in_loop;
        bit          strict;
        bit          accepted;
        bit          sent;
        bit          void_hooks;
        real         first_edge;
        string       note;
        function new();
            kind = PACKET_RAW;
            not_before = 0.0;
            target = 0;
            address = 0;
            data = '0;
            optional = 1'b0;
            in_loop = 1'b0;
            strict = 1'b0;
            accepted = 1'b0;
            sent = 1'b0;
            void_hooks = 1'b0;
            first_edge = -1.0;
            note = "";
        endfunction
    endclass

    class response_expect;
        int          target;
        int          address;
        logic [63:0] data;
        logic [63:0] other;
        logic [63:0] mask;
        bit          optional;
        bit          learn_bank;
        int          learn_accum;
        int          loop_commits;
        real         deadline;
        bit          status_read;
        int          sat_event;
        bit          strict;
        string       note;
    endclass

    host_packet     host_queue [$];
    host_packet     host_current;
    int             host_position = 0;
    host_packet     host_first_pending;
    host_packet     host_last_pending;
    bit             idle_random = 1'b0;
    bit             integ_streaming = 1'b0;
    response_expect response_q [$];
    int             outstanding_reads = 0;
    int             optional_received = 0;
    int             optional_dropped = 0;

    // Host receive boundaries of the last reset: packets that start after
    // the reset's cause and before link_take_from are lost
    real            reset_write_edge = -1.0;
    real            expected_write_edge = -1.0;
    real            link_refuse_until = -1.0;
    real            link_take_from = -1.0;
    bit             link_setpoint_only = 1'b0;

    always @(negedge host_rx_clk) begin
        real t;
        t = $realtime + HOST_PERIOD / 2.0;
        if (host_current == null && host_queue.size() > 0) begin
            if (host_queue[0].not_before <= t + 0.001) begin
                host_current = host_queue.pop_front();
                host_position = 0;
            end
        end
        if (host_current != null) begin
            host_rx_data = host_current.bytes[host_position];
            if (host_position == 0) host_first_pending = host_current;
            host_position++;
            if (host_position == host_current.bytes.size()) begin
                host_last_pending = host_current;
                host_current = null;
            end
        end else begin
            host_rx_data = idle_random ? {1'b0, 7'($urandom)} : 8'h00;
        end
    end

    always @(posedge host_rx_clk) begin
        if (host_first_pending != null) begin
            host_first_pending.first_edge = $realtime;
            packet_start(host_first_pending);
            host_first_pending = null;
        end
        if (host_last_pending != null) begin
            packet_done(host_last_pending);
            host_last_pending = null;
        end
    end

    function automatic void packet_start(host_packet p);
        if (p.kind != PACKET_RAW && !p.void_hooks && in_band($realtime, reset_write_edge, link_take_from)
                && (p.kind == PACKET_SETPOINT || !link_setpoint_only)) begin
            schedule_error("packet starts before the host link takes packets again");
        end
        if (p.void_hooks || p.kind != PACKET_SETPOINT) return;
        if (near_round15($realtime, 200.0, 600.0)) schedule_error("setpoint frame starts next to round 15");
        p.accepted = model.setpoint_start();
    endfunction

    function automatic void packet_done(host_packet p);
        p.sent = 1'b1;
        if (p.void_hooks) return;
        case (p.kind)
            PACKET_SETPOINT: begin
                if (p.accepted) begin
                    if (near_round15($realtime, 500.0, 300.0)) schedule_error("setpoint frame ends next to round 15");
                    model.setpoint_done(p.values);
                end
            end
            PACKET_WRITE: write_done(p);
            PACKET_READ:  read_done(p);
            default: ;
        endcase
    endfunction

    function automatic void write_done(host_packet p);
        int soft_bits;
        bit loop_row;
        loop_row = (p.target == TARGET_COEF) || (p.target == TARGET_PARAM && p.address < 128);
        if (loop_row && model.loop_enable) schedule_error("loop table written while the loop runs");
        if (p.target == TARGET_PARAM && p.address < 32) dirty_until = $realtime + 500.0;
        if (p.target == TARGET_REGISTERS && p.address == REG_CONTROL && p.data[0] != model.loop_enable) begin
            if (near_round15($realtime, 100.0, 500.0)) schedule_error("loop_enable changes next to round 15");
        end
        soft_bits = model.write_command(p.target, p.address, p.data);
        if (soft_bits != 0) soft_reset(soft_bits, $realtime);
    endfunction

    function automatic void read_done(host_packet p);
        response_expect r;
        r = new();
        r.target = p.target;
        r.address = p.address;
        r.optional = p.optional;
        r.learn_bank = 1'b0;
        r.learn_accum = -1;
        r.loop_commits = model.loop_commits;
        r.deadline = $realtime + 10000.0;
        r.status_read = (p.target == TARGET_REGISTERS && p.address == REG_STATUS);
        r.sat_event = model.sat_event;
        r.strict = p.strict;
        r.note = (p.note == "") ? "" : {" (", p.note, ")"};
        if (p.in_loop) begin
            model.read_integ_in_loop(p.address, r.data, r.other, r.mask);
            response_q.push_back(r);
            outstanding_reads++;
            return;
        end
        model.read_command(p.target, p.address, r.data, r.mask);
        r.other = r.data;
        if (p.target == TARGET_INTEG || (p.target == TARGET_REGISTERS
                && (p.address == REG_STATUS || p.address == REG_WINDOWS || p.address == REG_LOOP_STATE))) begin
            if (!state_readable($realtime)) schedule_error($sformatf("state read of target %0d row %0d at window time %0.1f",
                                                           p.target, p.address, window_time($realtime)));
        end
        if (p.target == TARGET_ACCUM && near_window_end($realtime, 100.0, 600.0)) schedule_error("accumulator read next to a window end");
        if (p.target == TARGET_ACCUM && !model.bank_known[model.read_bank]) r.learn_accum = model.read_bank;
        if (p.target == TARGET_REGISTERS && p.address == REG_LOOP_STATE && !model.integ_bank_known) r.learn_bank = 1'b1;
        response_q.push_back(r);
        outstanding_reads++;
    endfunction

    // ========================================================================
    // Host link receiver side of the bench
    // ========================================================================

    bit          tx_on = 1'b0;
    real         tx_cut_from = -1.0;
    real         tx_idle_from = -1.0;
    real         tx_idle_until = -1.0;
    real         tx_last_rise = -1.0;
    bit          tx_in_packet = 1'b0;
    real         tx_packet_end_at = -1.0;
    int          tx_length = 0;
    byte_queue_t tx_packet;
    int          readback_frames = 0;
    real         readback_head_at = -1.0;
    int          responses = 0;
    int          torn_packets = 0;
    int          cut_readbacks = 0;
    int          cut_responses = 0;
    readback_frame tx_readback_expected;
    readback_frame tx_readback_previous;

    // The bytes launched up to host edge A + 1 of a host link reset are
    // the packet's own and are checked
    real         tx_own_until = -1.0;

    always @(posedge host_tx_clk) begin
        if (tx_on && rst_n && tx_last_rise > 0.0) begin
            if ($realtime - tx_last_rise > HOST_PERIOD + 0.01 || $realtime - tx_last_rise < HOST_PERIOD - 0.01) begin
                fail($sformatf("host_tx_clk period %0.3f ns", $realtime - tx_last_rise));
            end
        end
        tx_last_rise = $realtime;
    end

    // Data is launched on the rising edge, so it is taken at the falling edge
    always @(negedge host_tx_clk) tx_byte(host_tx_data, tx_last_rise);

    // host_tx_data may change only at a rising edge of host_tx_clk. The
    // check waits one picosecond, so that a clock edge at the same instant
    // has been seen whichever of the two events runs first.
    bit          tx_edge_check = 1'b0;
    int          tx_changes = 0;

    always @(host_tx_data) begin
        real t;
        logic [7:0] b;
        t = $realtime;
        b = host_tx_data;
        if (tx_edge_check && tx_on && rst_n) begin
            #0.001;
            tx_changes++;
            if (t - tx_last_rise > 0.0005) begin
                fail($sformatf("host_tx_data changed to 0x%02h at %0.3f ns, %0.3f ns after a rising edge of host_tx_clk",
                               b, t, t - tx_last_rise));
            end
        end
    end

    // t is the launch edge. A byte launched just before the reset takes
    // effect may be cut, and the transmitter sends idle bytes until edge 3.
    function automatic void tx_byte(logic [7:0] b, real t);
        real cut_from;
        if (tx_on && rst_n && in_band(t, tx_idle_from, tx_idle_until) && b != 8'h00) begin
            fail($sformatf("host_tx_data 0x%02h launched at %0.1f ns, in the host link reset", b, t));
        end
        cut_from = (tx_own_until > tx_cut_from) ? tx_own_until : tx_cut_from;
        if (!tx_on || !rst_n || in_band(t, cut_from, tx_idle_until)) begin
            if (tx_in_packet) begin
                torn_packets++;
                check_cut_packet();
            end
            tx_in_packet = 1'b0;
            return;
        end
        if (tx_in_packet) begin
            if (!b[7]) begin
                tx_packet.push_back(b);
                if (tx_packet.size() == tx_length) begin
                    tx_in_packet = 1'b0;
                    tx_packet_end_at = t;
                    tx_process();
                end
                return;
            end
            fail($sformatf("host_tx packet 0x%02h cut after %0d bytes by byte 0x%02h", tx_packet[0], tx_packet.size(), b));
            tx_in_packet = 1'b0;
        end
        if (b[7]) begin
            if (b == HEAD_READBACK) begin
                tx_length = READBACK_BYTES;
                readback_head_at = t;
                tx_readback_expected = (readback_q.size() > 0) ? readback_q[0] : null;
            end else if (b == HEAD_RESPONSE) tx_length = RESPONSE_BYTES;
            else begin
                fail($sformatf("host_tx unknown packet byte 0x%02h", b));
                return;
            end
            tx_packet.delete();
            tx_packet.push_back(b);
            tx_in_packet = 1'b1;
        end else if (b != 8'h00) begin
            fail($sformatf("host_tx idle byte 0x%02h", b));
        end
    endfunction

    // The bytes sent before a cut are the start of the packet expected
    function automatic void check_cut_packet();
        byte_queue_t expected;
        if (tx_packet[0] == HEAD_READBACK) begin
            if (tx_readback_expected == null) return;
            expected = readback_packet(tx_readback_expected.sequence_number, tx_readback_expected.flags,
                                       tx_readback_expected.deflection, tx_readback_expected.corrected);
        end else begin
            if (response_q.size() == 0) return;
            expected = read_packet(response_q[0].target, response_q[0].address);
            expected[0] = HEAD_RESPONSE;
            if (response_q[0].mask == '1) put_value(expected, response_q[0].data, 64);
        end
        if (tx_packet[0] == HEAD_READBACK) cut_readbacks++;
        else cut_responses++;
        for (int i = 0; i < tx_packet.size() && i < expected.size(); i++) begin
            if (tx_packet[i] != expected[i]) begin
                fail($sformatf("packet 0x%02h cut after %0d bytes, byte %0d expected 0x%02h got 0x%02h",
                               tx_packet[0], tx_packet.size(), i, expected[i], tx_packet[i]));
                break;
            end
        end
    endfunction

    function automatic void tx_process();
        if (tx_packet[0] == HEAD_READBACK) check_readback();
        else check_response();
    endfunction

    function automatic void check_readback();
        readback_frame expected;
        byte_queue_t   bytes;
        int            shown;
        readback_frames++;
        if (readback_q.size() == 0) begin
            fail($sformatf("readback frame sequence %0d with no committed window", tx_packet[1]));
            return;
        end
        expected = readback_q.pop_front();
        void'(readback_deadline.pop_front());
        model.saturation_resolve(expected.serial);
        if (verbose) $display("[%0.3f ns] readback frame of window %0d", $realtime, expected.serial);
        bytes = readback_packet(expected.sequence_number, expected.flags, expected.deflection, expected.corrected);
        if (tx_readback_previous != null && tx_readback_previous.serial != expected.serial
                && rows_match(tx_packet, tx_readback_previous) && !rows_match(tx_packet, expected)) begin
            fail($sformatf("readback window %0d sequence %0d carries the rows of window %0d",
                           expected.serial, tx_packet[1], tx_readback_previous.serial));
        end
        tx_readback_previous = expected;
        shown = 0;
        for (int i = 0; i < READBACK_BYTES; i++) begin
            if (tx_packet[i] != bytes[i]) begin
                shown++;
                if (i == 1) fail($sformatf("readback window %0d sequence expected %0d got %0d", expected.serial, bytes[1], tx_packet[1]));
                else if (i == 2) fail($sformatf("readback window %0d flags expected %0d got %0d", expected.serial, bytes[2], tx_packet[2]));
                else begin
                    int c, field;
                    c = (i - 3) / 6;
                    field = ((i - 3) % 6) / 3;
                    fail($sformatf("readback window %0d cantilever %0d %s expected %0d got %0d", expected.serial, c,
                                   field == 0 ? "d" : "w",
                                   field == 0 ? expected.deflection[c] : expected.corrected[c],
                                   signed16(16'(get_value(tx_packet, 3 + 6 * c + 3 * field, 16)))));
                    i = 3 + 6 * c + 3 * field + 2;
                end
                if (shown >= 8) break;
            end
        end
    endfunction

    function automatic bit rows_match(const ref byte_queue_t packet, input readback_frame frame);
        byte_queue_t bytes;
        bytes = readback_packet(frame.sequence_number, frame.flags, frame.deflection, frame.corrected);
        for (int i = 3; i < READBACK_BYTES; i++) if (packet[i] != bytes[i]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void check_response();
        int target, address;
        logic [63:0] data;
        response_expect r;
        responses++;
        target = int'(get_value(tx_packet, 1, 7));
        address = int'(get_value(tx_packet, 2, 8));
        data = get_value(tx_packet, 4, 64);
        if (!value_clean(tx_packet, 2, 8) || !value_clean(tx_packet, 4, 64)) fail("response bits above a value's width not zero");
        while (response_q.size() > 0 && response_q[0].optional
               && (response_q[0].target != target || response_q[0].address != address)) begin
            void'(response_q.pop_front());
            optional_dropped++;
            outstanding_reads--;
        end
        if (response_q.size() == 0) begin
            fail($sformatf("response target %0d row %0d with no READ", target, address));
            return;
        end
        r = response_q.pop_front();
        outstanding_reads--;
        if (r.optional) optional_received++;
        if (r.target != target || r.address != address) begin
            fail($sformatf("response for target %0d row %0d, expected target %0d row %0d", target, address, r.target, r.address));
            return;
        end
        if (target == TARGET_REGISTERS && address == REG_ID && !id_matches(data)) return;
        if (r.learn_bank) begin
            int bank;
            bank = int'(data[0]) ^ ((model.loop_commits - r.loop_commits) & 1);
            if (!model.integ_bank_known) begin
                model.integ_bank = bank;
                model.integ_bank_known = 1'b1;
            end
        end
        if (r.learn_accum >= 0) begin
            if (r.mask == '0 && model.bank_seen_valid[r.learn_accum][address % 128]) begin
                r.data = model.bank_seen[r.learn_accum][address % 128];
                r.other = r.data;
                r.mask = '1;
            end
            model.learn_accum(r.learn_accum, address, data);
        end
        // STATUS.saturated may have been set by a window that could clamp
        // between the READ's last byte and its answer
        if (r.status_read) begin
            if (!model.saturated_known) r.mask[2] = 1'b0;
            else if (model.saturation_may_set(r.sat_event)) r.other = r.data | 64'h4;
            if (r.strict && (r.mask[2] == 1'b0 || r.other != r.data)) begin
                schedule_error($sformatf("STATUS READ planned with a known bit 2 answered while a clamp could set it (mask 0x%0h)", r.mask));
            end
        end
        if ((data & r.mask) != (r.data & r.mask) && (data & r.mask) != (r.other & r.mask)) begin
            if (r.other != r.data) begin
                fail($sformatf("READ target %0d row %0d expected 0x%016h or 0x%016h got 0x%016h (mask 0x%016h)%s",
                               target, address, r.data, r.other, data, r.mask, r.note));
            end else begin
                fail($sformatf("READ target %0d row %0d expected 0x%016h got 0x%016h (mask 0x%016h)%s",
                               target, address, r.data, data, r.mask, r.note));
            end
        end
    endfunction

    // The metal revision bits come from tie cells that a metal-only change
    // swaps, so a wrong ID is broken down into its fields
    function automatic bit id_matches(logic [63:0] data);
        string fields;
        fields = "";
        if (data[31:8] != PART_NUMBER) begin
            fields = {fields, $sformatf(", part number 0x%06h, expected 0x%06h", data[31:8], PART_NUMBER)};
        end
        if (data[7:4] != BASE_REVISION) begin
            fields = {fields, $sformatf(", base revision 0x%01h, expected 0x%01h", data[7:4], BASE_REVISION)};
        end
        if (data[3:0] != METAL_REVISION) begin
            fields = {fields, $sformatf(", metal revision 0x%01h, expected 0x%01h", data[3:0], METAL_REVISION)};
        end
        if (data[63:32] != 32'd0) begin
            fields = {fields, $sformatf(", bits 63 to 32 0x%08h, expected 0", data[63:32])};
        end
        if (fields == "") return 1'b1;
        fail($sformatf("ID register 0x%08h, expected 0x%08h%s", data[31:0], CHIP_ID, fields));
        return 1'b0;
    endfunction

    // READs whose responses the chip must send
    function automatic int required_reads();
        int count;
        count = 0;
        foreach (response_q[k]) if (!response_q[k].optional) count++;
        return count;
    endfunction

    // Removes the READs that the chip was allowed to drop
    function automatic void settle_optional();
        while (response_q.size() > 0 && response_q[0].optional) begin
            void'(response_q.pop_front());
            optional_dropped++;
            outstanding_reads--;
        end
    endfunction

    // ========================================================================
    // Heater DAC port
    // ========================================================================

    bit          dac_on = 1'b0;
    bit          dac_in_frame = 1'b0;
    real         dac_cut_at = -1.0;
    int          dac_word = 0;
    heater_frame dac_expected;
    real         dac_expected_end = 0.0;
    real         dac_exempt_until = 0.0;
    int          heater_frames = 0;
    int          first_word_max = 0;
    int          last_word_max = 0;
    real         frame_starts [$];
    int          frame_serials [$];

    // A word measured at n cycles reaches the DAC pins by n plus the pad delay
    function automatic void set_latency_limits();
        real pad_cycles;
        pad_cycles = DAC_PAD_NS / core_period;
        if (added_stages < 0 || added_stages > MAX_ADDED_STAGES) begin
            fail($sformatf("%0d added stages declared, at most %0d allowed", added_stages, MAX_ADDED_STAGES));
            added_stages = MAX_ADDED_STAGES;
        end
        first_word_limit = int'($ceil(ADC_PERIOD / core_period + real'(LATENCY_CORE_CYCLES + added_stages) - 1.0e-6));
        while (real'(first_word_limit) + pad_cycles > FIRST_WORD_PIN_MAX) first_word_limit--;
        last_word_limit = first_word_limit + FRAME_CYCLES;
        while (real'(last_word_limit) + pad_cycles > LAST_WORD_PIN_MAX) last_word_limit--;
    endfunction

    function automatic real rows_written_ns();
        return real'(ROWS_WRITTEN_CYCLES) * core_period;
    endfunction

    function automatic int cycles_after(real t, real start);
        return int'($ceil((t - start) / core_period - 1.0e-6));
    endfunction

    // After a reset of the core, dac_clk first rises on core edge 4
    bit          dac_watch = 1'b0;
    real         dac_low_from = 0.0;
    real         dac_rise_from = 0.0;
    real         dac_rise_by = 0.0;
    real         dac_rise_at = -1.0;

    always @(posedge dac_clk) begin
        dac_rise_at = $realtime;
        if (dac_on && dac_watch && $realtime > dac_low_from + 0.01) begin
            if ($realtime < dac_rise_from - 0.01 || $realtime > dac_rise_by + 0.01) begin
                fail($sformatf("dac_clk first rose at %0.3f ns after the reset, expected %0.3f to %0.3f ns",
                               $realtime, dac_rise_from, dac_rise_by));
            end
            dac_watch = 1'b0;
        end
        if (dac_on && rst_n) dac_edge({dac_frame, dac_data});
    end

    // Loop window at the pins: from the first rise of dac_frame to its last
    // change, the span over which the power comparison and the static IR
    // drop take the workload's activity
    real         loop_start_ns = -1.0;
    real         loop_end_ns = -1.0;

    always @(dac_frame) begin
        if (dac_frame === 1'b1 && loop_start_ns < 0.0) loop_start_ns = $realtime;
        if (loop_start_ns >= 0.0 && (dac_frame === 1'b0 || dac_frame === 1'b1)) loop_end_ns = $realtime;
    end

    function automatic void dac_edge(logic [16:0] value);
        logic [15:0] word;
        bit frame;
        int latency;
        word = value[15:0];
        frame = value[16];
        if (dac_cut_at > 0.0 && $realtime > dac_cut_at + 0.01) begin
            if (dac_in_frame) begin
                $display("[%0.3f ns] heater frame of window %0d cut at word %0d", $realtime, dac_expected.serial, dac_word);
            end
            dac_in_frame = 1'b0;
            dac_cut_at = -1.0;
        end
        if (!dac_in_frame) begin
            if (!frame) begin
                if (word != 16'd0) fail($sformatf("dac_data 0x%04h between frames", word));
                return;
            end
            if (heater_q.size() == 0) begin
                fail("heater frame with no committed window for which the loop ran");
                return;
            end
            dac_expected = heater_q.pop_front();
            if (verbose) $display("[%0.3f ns] heater frame of window %0d", $realtime, dac_expected.serial);
            dac_expected_end = heater_end.pop_front();
            dac_in_frame = 1'b1;
            dac_word = 0;
            heater_frames++;
            latency = cycles_after($realtime, dac_expected_end);
            if (latency > first_word_max) first_word_max = latency;
            if (latency > first_word_limit) fail($sformatf("first heater word after %0d core cycles", latency));
            frame_starts.push_back($realtime);
            frame_serials.push_back(dac_expected.serial);
        end else if (frame) begin
            fail($sformatf("dac_frame high at word %0d", dac_word));
        end
        if (16'(dac_expected.words[dac_word]) != word) begin
            fail($sformatf("heater window %0d word %0d expected %0d got %0d", dac_expected.serial, dac_word,
                           dac_expected.words[dac_word], signed16(word)));
        end
        if (dac_word == CANTILEVERS - 1) begin
            latency = cycles_after($realtime, dac_expected_end);
            if (latency > last_word_max) last_word_max = latency;
            if (latency > last_word_limit) fail($sformatf("last heater word after %0d core cycles", latency));
            dac_in_frame = 1'b0;
        end
        dac_word++;
    endfunction

    // Outputs may change only one core cycle after a dac_clk rising edge
    logic [16:0] dac_previous = '0;
    bit          dac_clk_1 = 1'b0;
    bit          dac_clk_2 = 1'b0;
    bit          dac_running = 1'b0;

    always @(posedge core_clk) begin
        #(core_period * 0.25);
        dac_cycle({dac_frame, dac_data}, dac_clk);
    end

    function automatic void dac_cycle(logic [16:0] value, logic clock);
        if (!dac_on) begin
            dac_previous = value;
            return;
        end
        if (!rst_n) begin
            if (clock !== 1'b0) fail("dac_clk not low while rst_n is low");
            dac_running = 1'b0;
        end else if ($realtime < dac_exempt_until) begin
            dac_running = 1'b0;
        end else if (dac_running) begin
            if (clock == dac_clk_2) fail("dac_clk is not core_clk divided by 4");
            if (value != dac_previous && !(dac_clk_1 && !dac_clk_2)) begin
                fail($sformatf("dac outputs changed from 0x%05h to 0x%05h outside the cycle after a dac_clk rise",
                               dac_previous, value));
            end
        end else if (clock && !dac_clk_1) begin
            dac_running = 1'b1;
        end
        dac_previous = value;
        dac_clk_2 = dac_clk_1;
        dac_clk_1 = clock;
    endfunction

    // ========================================================================
    // Deadlines and watchdog
    // ========================================================================

    initial begin
        forever begin
            #500.0;
            check_deadlines();
        end
    end

    function automatic void check_deadlines();
        if (dac_on && dac_watch && $realtime > dac_rise_by + 1.0) begin
            fail($sformatf("dac_clk did not rise by %0.3f ns after the reset", dac_rise_by));
            dac_watch = 1'b0;
        end
        if (heater_q.size() > 0 && !dac_in_frame && $realtime > heater_end[0] + 60.0 * core_period) begin
            fail($sformatf("no heater frame for window %0d", heater_q[0].serial));
            void'(heater_q.pop_front());
            void'(heater_end.pop_front());
        end
        if (readback_q.size() > 0 && $realtime > readback_deadline[0]) begin
            fail($sformatf("no readback frame for window %0d", readback_q[0].serial));
            void'(readback_q.pop_front());
            void'(readback_deadline.pop_front());
        end
        if (response_q.size() > 0 && !response_q[0].optional && $realtime > response_q[0].deadline) begin
            fail($sformatf("no response to READ target %0d row %0d", response_q[0].target, response_q[0].address));
            void'(response_q.pop_front());
            outstanding_reads--;
        end
    endfunction

    initial begin
        #1.0;
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: %s, watchdog", test_name);
        $error("watchdog");
        $finish;
    end

    // ========================================================================
    // Resets
    // ========================================================================

    real         rst_rise_time = 0.0;
    real         soft_end_early = 0.0;
    real         soft_end_late = 0.0;

    // Set while a test places core resets on the readback handover, which
    // may cut the heater frame in progress
    bit          handover_reset = 1'b0;

    function automatic void abort_monitors();
        if (dac_in_frame) begin
            $display("[%0.3f ns] heater frame of window %0d cut at word %0d", $realtime, dac_expected.serial, dac_word);
        end
        dac_in_frame = 1'b0;
    endfunction

    // Boundaries of the host link after a reset that ends at t, early or late
    // by the synchronizers
    // A core reset leaves the receiver running and resets only the setpoint
    // side, which decodes the first byte one edge after the receiver has
    // sampled it
    function automatic void link_boundaries(real early, real late, bit setpoint_only);
        int first;
        first = setpoint_only ? LINK_FIRST_EDGE : RECEIVE_FIRST_EDGE;
        link_refuse_until = last_refused(early, first, HOST_OFFSET, HOST_PERIOD, 1'b0);
        link_take_from = first_taken(late, first, HOST_OFFSET, HOST_PERIOD, 1'b0);
        link_setpoint_only = setpoint_only;
    endfunction

    function automatic void dac_boundaries(real start, real early, real late, bit same_clock);
        dac_low_from = start;
        dac_rise_from = domain_edge(early, DAC_FIRST_EDGE, core_offset, core_period, same_clock, 1'b0);
        dac_rise_by = domain_edge(late, DAC_FIRST_EDGE, core_offset, core_period, same_clock, 1'b1);
        dac_exempt_until = dac_rise_by + core_period;
        dac_watch = 1'b1;
    endfunction

    // t is the host edge that samples the WRITE's last byte
    function automatic void soft_reset(int bits, real t);
        real start_early, start_late;
        start_early = soft_reset_start(t, HOST_PERIOD, core_offset, core_period, 1'b0);
        start_late = soft_reset_start(t, HOST_PERIOD, core_offset, core_period, 1'b1);
        soft_end_early = start_early + real'(SOFT_RESET_CYCLES) * core_period;
        soft_end_late = start_late + real'(SOFT_RESET_CYCLES) * core_period;
        reset_write_edge = t;
        if (expected_write_edge > 0.0 && (t < expected_write_edge - 0.01 || t > expected_write_edge + 0.01)) begin
            schedule_error($sformatf("reset WRITE ended at %0.1f ns, planned for %0.1f ns", t, expected_write_edge));
        end
        expected_write_edge = -1.0;
        if (verbose) $display("[%0.3f ns] soft reset %b from %0.3f/%0.3f to %0.3f/%0.3f ns", t, 3'(bits),
                              start_early, start_late, soft_end_early, soft_end_late);
        if (bits[0] && handover_reset) begin
            if (heater_q.size() > 0) schedule_error("core reset before the heater frame starts");
            if (dac_in_frame) dac_cut_at = start_late;
        end else if (bits[0]) begin
            if (heater_q.size() > 0 || dac_in_frame) schedule_error("core reset with a heater frame pending");
            if (window_time(t) < real'(HANDOVER_CYCLES) * core_period) schedule_error("core reset before the readback handover");
        end
        if (bits[0]) begin
            if (start_late - last_commit_time < rows_written_ns()) model.readout_cut();
            model.core_reset();
            model.core_blocked = 1'b1;
            core_open_at = first_taken(soft_end_late, PAIR_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
            pair_band_from = last_refused(soft_end_early, PAIR_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
            pair_band_until = core_open_at;
            dac_boundaries(start_late, soft_end_early, soft_end_late, 1'b1);
            link_boundaries(soft_end_early, soft_end_late, 1'b1);
        end
        if (bits[1]) begin
            if (window_time(t) < 200.0 || window_time(t) > 9400.0) schedule_error("ADC reset outside a window");
            model.adc_reset();
            adc_feed_from = first_taken(soft_end_late, CAPTURE_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
            frame_band_from = last_refused(soft_end_early, CAPTURE_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
            frame_band_until = adc_feed_from;
        end
        if (bits[2]) begin
            if (required_reads() > 0) schedule_error("host reset with READs outstanding");
            if (near_window_end(t, 200.0, 1000.0)) schedule_error("host reset next to a window end");
            model.host_reset();
            model.saturation_orphan();
            link_boundaries(soft_end_early, soft_end_late, 1'b0);
            tx_cut_from = start_early - HOST_PERIOD;
            // The host domain takes the start on its edge A, and host_tx_data
            // is 0x00 from the byte launched on edge A + 2
            tx_idle_from = domain_edge(start_late, 3, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b1);
            tx_idle_until = domain_edge(soft_end_early, RECEIVE_FIRST_EDGE, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b0);
            tx_own_until = domain_edge(start_early, 2, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b0);
            readback_q.delete();
            readback_deadline.delete();
        end
    endfunction

    // rst_n rose at t
    function automatic void rst_n_released(real t);
        rst_rise_time = t;
        adc_feed_from = first_taken(t, CAPTURE_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
        frame_band_from = last_refused(t, CAPTURE_FIRST_EDGE, ADC_OFFSET, ADC_PERIOD, 1'b0);
        frame_band_until = adc_feed_from;
        link_boundaries(t, t, 1'b0);
        tx_cut_from = t;
        tx_own_until = -1.0;
        tx_idle_from = t;
        tx_idle_until = domain_edge(t, RECEIVE_FIRST_EDGE, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b0);
        dac_boundaries(t, t, t, 1'b0);
    endfunction

    // Host edge that samples the last byte of a soft reset WRITE whose
    // boundary on the ADC pins falls on the target edge, or a negative time.
    // The late boundary is the first edge that surely takes, the early one
    // the last that surely refuses.
    function automatic real write_edge_for(real target, int first_edge, bit late);
        real h, r, b;
        h = next_edge(target - 400.0, HOST_OFFSET, HOST_PERIOD);
        while (h < target - 60.0) begin
            r = soft_reset_end(h, HOST_PERIOD, core_offset, core_period, late);
            if (late) b = first_taken(r, first_edge, ADC_OFFSET, ADC_PERIOD, 1'b0);
            else b = last_refused(r, first_edge, ADC_OFFSET, ADC_PERIOD, 1'b0);
            if (b > target - 0.01 && b < target + 0.01) return h;
            h += HOST_PERIOD;
        end
        return -1.0;
    endfunction

    // ========================================================================
    // Test mode
    // ========================================================================

    // test_mode and scan_clk are driven from a module process, because the
    // simulator was seen not to settle the clock muxes after pin writes made
    // from the sequence class. A single scan_clk pulse is enough, and it
    // gives scan_clk no period in any run.
    bit          test_mode_start = 1'b0;
    bit          test_mode_done = 1'b0;

    initial begin
        while (!test_mode_start) @(posedge host_rx_clk);
        test_mode = 1'b1;
        #5.0;
        scan_clk = 1'b1;
        #2.0;
        if (host_tx_clk !== 1'b0) fail("host_tx_clk not held low in test mode");
        #23.0;
        scan_clk = 1'b0;
        #2.0;
        if (host_tx_clk !== 1'b0) fail("host_tx_clk not held low in test mode");
        #23.0;
        test_mode = 1'b0;
        test_mode_done = 1'b1;
    end

    function automatic void split_tests(string list, ref string names [$]);
        int from;
        names.delete();
        from = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                names.push_back(list.substr(from, i - 1));
                from = i + 1;
            end
        end
    endfunction

    // ========================================================================
    // Sequences
    // ========================================================================

    // Kept in a class, so that the simulator compiles each step once
    class bench_sequence;

        // Packet builders
        function automatic host_packet make_write(int target, int address, logic [63:0] data);
            host_packet p;
            p = new();
            p.kind = PACKET_WRITE;
            p.target = target;
            p.address = address;
            p.data = data;
            p.bytes = write_packet(target, address, data);
            return p;
        endfunction

        function automatic host_packet make_read(int target, int address);
            host_packet p;
            p = new();
            p.kind = PACKET_READ;
            p.target = target;
            p.address = address;
            p.bytes = read_packet(target, address);
            return p;
        endfunction

        // With junk set, the unused bits of each third byte are filled
        function automatic host_packet make_setpoints(bit junk);
            host_packet p;
            p = new();
            p.kind = PACKET_SETPOINT;
            p.values = setpoint_plan;
            p.bytes = setpoint_packet(setpoint_plan);
            if (junk) begin
                for (int c = 0; c < CANTILEVERS; c++) p.bytes[3 + 3 * c] |= 8'($urandom) & 8'h7C;
            end
            setpoint_frames++;
            return p;
        endfunction

        function automatic host_packet make_raw(byte_queue_t bytes);
            host_packet p;
            p = new();
            p.kind = PACKET_RAW;
            p.bytes = bytes;
            return p;
        endfunction

        task automatic send(host_packet p);
            host_queue.push_back(p);
            while (!p.sent) @(posedge host_rx_clk);
        endtask

        // Two packets with no idle byte between them
        task automatic send_pair(host_packet first, host_packet second);
            host_queue.push_back(first);
            host_queue.push_back(second);
            while (!second.sent) @(posedge host_rx_clk);
        endtask

        task automatic send_at(host_packet p, real t);
            p.not_before = t;
            send(p);
        endtask

        // A packet whose first byte must come exactly on a boundary edge
        task automatic send_on_edge(host_packet p, real t);
            send_at(p, t);
            if (p.first_edge < t - 0.01 || p.first_edge > t + 0.01) begin
                schedule_error($sformatf("packet planned for the edge at %0.1f ns started at %0.1f ns", t, p.first_edge));
            end
        endtask

        task automatic write_row(int target, int address, logic [63:0] data);
            send(make_write(target, address, data));
        endtask

        task automatic read_row(int target, int address);
            while (outstanding_reads >= READ_LIMIT) @(posedge host_rx_clk);
            send(make_read(target, address));
        endtask

        // rst_n falls just after an ADC edge and rises at rise_at, or just
        // after the ADC edge that follows low_ns. The ADC stream can run on
        // through the reset.
        task automatic pulse_rst_n(real low_ns, real after_edge = 0.5, real rise_at = -1.0, bit keep_stream = 1'b0);
            real t;
            t = next_edge($realtime + 0.001, ADC_OFFSET, ADC_PERIOD) + after_edge;
            #(t - $realtime);
            rst_n = 1'b0;
            reset_write_edge = $realtime;
            link_take_from = 1.0e12;
            link_setpoint_only = 1'b0;
            abort_monitors();
            if ($realtime - last_commit_time < rows_written_ns()) model.readout_cut();
            model.power_on_reset();
            adc_feed_from = 1.0e12;
            if (!keep_stream) begin
                gen_on = 1'b0;
                gen_restart = 1'b0;
            end
            if (host_current != null) host_current.void_hooks = 1'b1;
            host_current = null;
            host_queue.delete();
            response_q.delete();
            outstanding_reads = 0;
            heater_q.delete();
            heater_end.delete();
            readback_q.delete();
            readback_deadline.delete();
            if (tx_in_packet) torn_packets++;
            tx_in_packet = 1'b0;
            t = (rise_at > 0.0) ? rise_at : next_edge($realtime + low_ns, ADC_OFFSET, ADC_PERIOD) + 0.5;
            #(t - $realtime);
            rst_n = 1'b1;
            rst_n_released($realtime);
            dac_on = 1'b1;
            tx_on = 1'b1;
        endtask

        // Sends a soft reset WRITE whose boundary on the ADC pins falls on a
        // frame edge no earlier than the given time, trying one frame in
        // every step. Bit 0 of bits is loop_enable.
        task automatic reset_on_boundary(logic [3:0] bits, int first_edge, bit late, real earliest,
                                         real step, output real boundary);
            real h;
            boundary = gen_window_start;
            while (boundary < earliest) boundary += step;
            h = write_edge_for(boundary, first_edge, late);
            while (h < 0.0) begin
                boundary += step;
                h = write_edge_for(boundary, first_edge, late);
            end
            expected_write_edge = h;
            send_at(make_write(TARGET_REGISTERS, REG_CONTROL, 64'(bits)), h - 13.0 * HOST_PERIOD);
            if (late) $display("[%0.3f ns] soft reset %b, first taking edge on the ADC frame at %0.1f ns", $realtime, bits[3:1], boundary);
            else $display("[%0.3f ns] soft reset %b, last refusing edge on the ADC frame at %0.1f ns", $realtime, bits[3:1], boundary);
        endtask

        // Two READs of the same rows in the first window after a reset. That
        // window is accumulated into the other bank, so both must agree.
        task automatic read_rows_twice();
            int rows [2];
            rows[0] = rand_range(0, 127);
            rows[1] = rand_range(0, 127);
            wait_window_time(700.0);
            read_accum(rows[0]);
            read_accum(rows[1]);
            at_window_time(8200.0);
            read_accum(rows[0]);
            read_accum(rows[1]);
        endtask

        // ====================================================================
        // Sequencing tasks
        // ====================================================================

        task automatic wait_until(real t);
            if (t > $realtime) #(t - $realtime);
        endtask

        // Waits for a time in the present window, or in the next one when past
        task automatic wait_window_time(real wt);
            real s;
            s = gen_window_start;
            if ($realtime - s > wt) s = s + WINDOW_NS;
            wait_until(s + wt);
        endtask

        task automatic at_window_time(real wt);
            wait_until(gen_window_start + wt);
        endtask

        task automatic wait_next_window();
            int w;
            w = gen_window;
            while (gen_window == w) @(posedge adc_clk);
            @(posedge adc_clk);
        endtask

        task automatic wait_reads();
            while (outstanding_reads > 0) @(posedge host_rx_clk);
        endtask

        // rst_n is held low while the core clock waits for its phase
        task automatic power_on_aligned();
            rst_n = 1'b0;
            core_align_at = next_edge($realtime + 2.0 * core_period, ADC_OFFSET, ADC_PERIOD) + CORE_ALIGN_NS;
            wait_until(core_align_at + 1.0);
            power_on();
        endtask

        task automatic power_on();
            rst_n = 1'b0;
            #200.0;
            pulse_rst_n(0.0);
            adc_gap(rst_rise_time + 400.0);
            wait_until(link_take_from + 50.0);
        endtask

        // Phase rows first, so that the demodulation settles early
        task automatic configure_tables();
            for (int r = 0; r < 128; r++) write_row(TARGET_PARAM, r, param_plan[r]);
            for (int r = 0; r < 256; r++) write_row(TARGET_COEF, r, coef_plan[r]);
        endtask

        task automatic set_control(logic [3:0] bits);
            write_row(TARGET_REGISTERS, REG_CONTROL, 64'(bits));
        endtask

        // Sets loop_enable early enough in a window for its round 15 to see it
        task automatic enable_loop(bit with_setpoints);
            if (window_time($realtime) > 8800.0 || window_time($realtime) < 100.0) wait_window_time(200.0);
            set_control(4'b0001);
            if (with_setpoints && window_time($realtime) < 4900.0) send(make_setpoints(1'b0));
        endtask

        // Three READs at most, answered after the readback frame
        task automatic read_state(int kind = STATE_DEFAULT);
            at_window_time(6000.0);
            case (kind)
                STATE_DISCARD: begin
                    read_row(TARGET_REGISTERS, REG_STATUS);
                    write_row(TARGET_REGISTERS, REG_STATUS, 64'h1);
                    read_row(TARGET_REGISTERS, REG_STATUS);
                    read_row(TARGET_REGISTERS, REG_WINDOWS);
                end
                STATE_INTEG: begin
                    read_row(TARGET_REGISTERS, REG_LOOP_STATE);
                    read_integ(8 * rand_range(0, 15));
                    read_integ(8 * rand_range(0, 15) + 1);
                end
                default: begin
                    read_row(TARGET_REGISTERS, REG_LOOP_STATE);
                    if (model.integ_bank_known && model.integ_valid) read_integ(rand_range(0, 127));
                    else read_row(TARGET_REGISTERS, REG_STATUS);
                    read_row(TARGET_REGISTERS, REG_WINDOWS);
                end
            endcase
        endtask

        // Rows of the bank in use, once the bank is known
        task automatic read_integ(int c);
            if (model.integ_bank_known && model.integ_valid) read_row(TARGET_INTEG, model.integ_bank * 128 + c);
            else read_row(TARGET_REGISTERS, REG_LOOP_STATE);
        endtask

        // Keeps the READ clear of the window end while it waits for a slot
        task automatic read_accum(int c);
            forever begin
                while (outstanding_reads >= READ_LIMIT) @(posedge host_rx_clk);
                if (window_time($realtime) >= 700.0 && window_time($realtime) <= 9300.0) break;
                wait_window_time(700.0);
            end
            send(make_read(TARGET_ACCUM, c));
        endtask

        // Integrator READs while the loop of the last commit writes its rows.
        // The end is fixed on entry, because window_time starts again from
        // 0 at the next window.
        task automatic stream_integ(int until_cycles);
            host_packet p;
            real stop;
            stop = gen_window_start + real'(until_cycles) * core_period;
            while ($realtime < stop) begin
                while (outstanding_reads >= READ_LIMIT && $realtime < stop) @(posedge host_rx_clk);
                if ($realtime >= stop) break;
                p = make_read(TARGET_INTEG, rand_range(0, 255));
                p.in_loop = 1'b1;
                send(p);
            end
        endtask

        // One window of host traffic: readout, a setpoint frame, then state reads
        task automatic window_traffic(int kind, bit with_setpoints, bit busy, int state = STATE_DEFAULT);
            logic [63:0] data;
            int row;
            if (integ_streaming && model.loop_enable && model.integ_bank_known && model.integ_valid) begin
                wait_window_time(150.0);
                stream_integ(LOOP_STREAM_CYCLES);
            end else begin
                wait_window_time(700.0);
            end
            read_accum(rand_range(0, 127));
            read_accum(rand_range(0, 127));
            row = rand_range(128, 255);
            data = {$urandom, $urandom};
            write_row(TARGET_PARAM, row, data);
            read_row(TARGET_PARAM, row);
            if (busy) begin
                while (window_time($realtime) < 1800.0) begin
                    row = rand_range(128, 255);
                    data = {$urandom, $urandom};
                    write_row(TARGET_PARAM, row, data);
                end
            end
            at_window_time(2000.0);
            if (with_setpoints) begin
                if (kind == SIGNAL_PLANT) setpoints_sustained();
                else if (kind == SIGNAL_VIRUS) setpoints_random();
                else setpoints_saturation();
                send(make_setpoints(busy));
            end
            read_state(state);
            if (busy) begin
                while (window_time($realtime) < 8800.0) begin
                    row = rand_range(128, 255);
                    data = {$urandom, $urandom};
                    write_row(TARGET_PARAM, row, data);
                end
            end
        endtask

        // Clears loop_enable so that the outputs come to an end
        task automatic stop_loop();
            if (!model.loop_enable) return;
            if (window_time($realtime) > 8800.0 || window_time($realtime) < 100.0) wait_window_time(200.0);
            set_control(4'b0000);
        endtask

        // Waits until every expected frame and response has been seen
        task automatic drain();
            real limit;
            stop_loop();
            limit = $realtime + 30000.0;
            while ((heater_q.size() > 0 || dac_in_frame || readback_q.size() > 0 || tx_in_packet
                    || outstanding_reads > 0 || host_queue.size() > 0 || host_current != null) && $realtime < limit) begin
                #100.0;
            end
            settle_optional();
            if (heater_q.size() > 0 || readback_q.size() > 0 || outstanding_reads > 0) begin
                fail($sformatf("missing at the end: %0d heater frames, %0d readback frames, %0d responses",
                               heater_q.size(), readback_q.size(), outstanding_reads));
            end
        endtask

        task automatic check_test_mode();
            dac_on = 1'b0;
            tx_on = 1'b0;
            test_mode_start = 1'b1;
            while (!test_mode_done) @(posedge host_rx_clk);
        endtask

        task automatic finish_run();
            drain();
            check_test_mode();
            $display("checked %0d heater frames, %0d readback frames, %0d responses, %0d committed windows (%0d with the loop), %0d discarded, %0d packets cut by resets",
                     heater_frames, readback_frames, responses, model.commits, model.loop_commits, model.discards, torn_packets);
            if (error_count == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %s, %0d error(s)", test_name, error_count);
                $error("%0d mismatches", error_count);
            end
            $finish;
        endtask

        function automatic void print_figures();
            real total;
            int intervals;
            total = 0.0;
            intervals = 0;
            for (int i = 1; i < frame_starts.size(); i++) begin
                if (frame_serials[i] == frame_serials[i - 1] + 1) begin
                    total += frame_starts[i] - frame_starts[i - 1];
                    intervals++;
                end
            end
            if (intervals == 0) begin
                fail("no successive heater frames to measure");
                return;
            end
            $display("FIGURE window_cycles %0d", $rtoi(total / real'(intervals) / core_period + 0.5));
            $display("FIGURE first_word_cycles %0d", first_word_max);
            $display("FIGURE last_word_cycles %0d", last_word_max);
        endfunction

        // ====================================================================
        // Runs
        // ====================================================================

        task automatic run_sustained(bit virus);
            if (virus) begin
                plan_virus();
                idle_random = 1'b1;
            end else begin
                plan_sustained();
            end
            pack_tables(1'b0);
            power_on();
            configure_tables();
            enable_loop(1'b1);
            integ_streaming = 1'b1;
            for (int n = 0; n < 9; n++) begin
                window_traffic(virus ? SIGNAL_VIRUS : SIGNAL_PLANT, 1'b1, virus);
            end
            window_traffic(virus ? SIGNAL_VIRUS : SIGNAL_PLANT, 1'b1, virus, STATE_DISCARD);
            drain();
            print_figures();
            if (loop_start_ns < 0.0 || loop_end_ns <= loop_start_ns) fail("no loop window at dac_frame");
            $display("FIGURE loop_start_ns %0d", $rtoi($floor(loop_start_ns)));
            $display("FIGURE loop_end_ns %0d", $rtoi($ceil(loop_end_ns)));
            if (model.discards != 0) fail("a window was discarded at the specified clock rates");
        endtask

        task automatic start_loop();
            configure_tables();
            enable_loop(1'b1);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_reset_core();
            real boundary;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // alone at round 7, index 37, with a readback frame on the link.
            // READs are taken all through a core reset, and a setpoint frame
            // on the last host edge that the reset refuses is lost.
            wait_window_time(7.0 * 640.0 + 370.0 - 140.0);
            set_control(4'b0011);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
            setpoints_random();
            send_on_edge(make_raw(setpoint_packet(setpoint_plan)), link_refuse_until);
            read_row(TARGET_INTEG, model.integ_bank * 128 + rand_range(0, 127));
            read_row(TARGET_INTEG, (model.integ_bank ^ 1) * 128 + rand_range(0, 127));
            wait_next_window();
            read_rows_twice();
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // the next window's round 0, index 0 on the last ADC edge that the
            // reset refuses, so that window is lost, and a setpoint frame on
            // the first host edge that takes it
            wait_window_time(8000.0);
            reset_on_boundary(4'b0011, PAIR_FIRST_EDGE, 1'b0, gen_window_start + WINDOW_NS, WINDOW_NS, boundary);
            setpoints_sustained();
            send_on_edge(make_setpoints(1'b0), link_take_from);
            read_state();
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0, STATE_DISCARD);

            // again with round 0, index 0 on the first ADC edge that the core
            // surely takes, so that window is committed
            wait_window_time(8000.0);
            reset_on_boundary(4'b0011, PAIR_FIRST_EDGE, 1'b1, gen_window_start + WINDOW_NS, WINDOW_NS, boundary);
            send_on_edge(make_read(TARGET_REGISTERS, REG_CONTROL), link_take_from);
            wait_until(boundary + 1.0);
            read_rows_twice();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_reset_adc();
            real boundary;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // The ADC stream runs on through the reset, with READs on the
            // link. A frame on the last ADC edge that the capture must ignore,
            // so it locks on the next frame.
            wait_window_time(1000.0);
            read_row(TARGET_REGISTERS, REG_ID);
            reset_on_boundary(4'b0101, CAPTURE_FIRST_EDGE, 1'b0, gen_window_start + 3.0 * ROUND_NS, ROUND_NS, boundary);
            gen_realign_at = boundary + ROUND_NS;
            read_row(TARGET_REGISTERS, REG_CONTROL);
            read_row(TARGET_REGISTERS, REG_ID);
            wait_until(boundary + ROUND_NS + 1.0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // again with the frame on the first ADC edge that must lock it
            wait_window_time(1000.0);
            reset_on_boundary(4'b0101, CAPTURE_FIRST_EDGE, 1'b1, gen_window_start + 3.0 * ROUND_NS, ROUND_NS, boundary);
            gen_realign_at = boundary;
            read_row(TARGET_REGISTERS, REG_CONTROL);
            wait_until(boundary + 1.0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_reset_host();
            byte_queue_t cut;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // a setpoint frame cut by the reset, then a READ on the last host
            // edge that the reset refuses, which gets no response
            wait_window_time(5000.0);
            wait_reads();
            set_control(4'b1001);
            setpoints_random();
            cut = setpoint_packet(setpoint_plan);
            while (real'(cut.size()) > (link_refuse_until - $realtime) / HOST_PERIOD - 2.0) void'(cut.pop_back());
            send(make_raw(cut));
            send_on_edge(make_raw(read_packet(TARGET_REGISTERS, REG_ID)), link_refuse_until);
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // a packet cut by the reset, then a READ on the first host edge
            // that the reset surely takes
            wait_window_time(4600.0);
            wait_reads();
            set_control(4'b1001);
            setpoints_random();
            cut = setpoint_packet(setpoint_plan);
            while (cut.size() > 12) void'(cut.pop_back());
            send(make_raw(cut));
            send_on_edge(make_read(TARGET_REGISTERS, REG_CONTROL), link_take_from);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
            setpoints_sustained();
            send(make_setpoints(1'b0));
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_reset_chip();
            real frame;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // during a heater frame, a readback frame and a setpoint frame,
            // with the ADC stream running on. A frame on the last ADC edge and
            // a READ on the last host edge that the reset refuses, so the
            // capture locks on the next frame.
            wait_window_time(300.0);
            setpoints_sustained();
            host_queue.push_back(make_setpoints(1'b0));
            wait_window_time(600.0);
            frame = gen_window_start + 3.0 * ROUND_NS;
            pulse_rst_n(0.0, 0.5, frame - 2.0 * ADC_PERIOD + 0.5, 1'b1);
            gen_realign_at = frame + ROUND_NS;
            send_on_edge(make_raw(read_packet(TARGET_REGISTERS, REG_ID)), link_refuse_until);
            restart_after_rst_n(frame + ROUND_NS, 1'b0);

            // again just after the word of round 0, index 0 has been written
            // to the sample FIFO, before the core can have taken it, so that
            // the reset has to clear it. The next frame comes on the first
            // ADC edge that must lock, and the WRITE that sets loop_enable on
            // the first host edge that takes it.
            wait_next_window();
            wait_until(gen_window_start + real'(SAMPLE_WRITE_EDGE) * ADC_PERIOD - 1.0);
            frame = gen_window_start + ROUND_NS;
            pulse_rst_n(0.0, RST_AFTER_WRITE, frame - 3.0 * ADC_PERIOD + 0.5, 1'b1);
            gen_realign_at = frame;
            restart_after_rst_n(frame, 1'b1);

            // again just after round 0, index 10 has been sampled, so that
            // round 0, index 0 and the pairs after it are still among the
            // last 16 written to the sample FIFO. The reset must drop them
            // all, so the window that locks on the frame of round 1 is the
            // first and STATUS.discard stays clear.
            wait_next_window();
            wait_until(gen_window_start + real'(CUT_WINDOW_INDEX) * ADC_PERIOD - 1.0);
            frame = gen_window_start + ROUND_NS;
            pulse_rst_n(0.0, 0.5, frame - 3.0 * ADC_PERIOD + 0.5, 1'b1);
            gen_realign_at = frame;
            send_on_edge(make_write(TARGET_REGISTERS, REG_CONTROL, 64'h1), link_take_from);
            wait_until(frame + 1.0);
            wait_window_time(4500.0);
            expect_status(3'b000, "first window after rst_n, with the cut window's pairs in the sample FIFO at the reset");
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b000, "second window after rst_n");
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
        endtask

        task automatic restart_after_rst_n(real lock, bit on_edge);
            $display("[%0.3f ns] rst_n high, host link from %0.1f ns, ADC capture from %0.1f ns",
                     $realtime, link_take_from, adc_feed_from);
            if (on_edge) send_on_edge(make_write(TARGET_REGISTERS, REG_CONTROL, 64'h1), link_take_from);
            else send_at(make_write(TARGET_REGISTERS, REG_CONTROL, 64'h1), link_take_from);
            read_row(TARGET_REGISTERS, REG_ID);
            read_row(TARGET_REGISTERS, REG_CONTROL);
            wait_until(lock + 1.0);
            read_rows_twice();
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_STATUS);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic inject_frame_error(int round, int index, int kind);
            error_window = gen_window;
            error_round = round;
            error_index = index;
            error_kind = kind;
        endtask

        task automatic run_frame_error();
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // frame 0 alone at round 15, index 40, while the loop runs
            wait_window_time(300.0);
            inject_frame_error(15, 40, ERROR_FRAME0_ALONE);
            wait_window_time(9000.0);
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // both frames at index 17 of round 3
            wait_window_time(300.0);
            inject_frame_error(3, 17, ERROR_EXTRA_FRAME);
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);

            // no frames at index 0 of round 9
            wait_window_time(300.0);
            inject_frame_error(9, 0, ERROR_NO_FRAME);
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0, STATE_DISCARD);

            // frame 1 alone at index 0 of round 6
            wait_window_time(300.0);
            inject_frame_error(6, 0, ERROR_FRAME1_ALONE);
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_overflow();
            real normal, stop;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // core clock at 20 ns for 1.5 us in the middle of a window
            wait_window_time(5000.0);
            normal = core_period;
            core_period = 20.0;
            model.discard_window();
            $display("[%0.3f ns] core clock slowed to %0.1f ns", $realtime, core_period);
            #1500.0;
            core_period = normal;
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // Core clock stopped from 200 ns before a window start to 30 ns
            // after it. The sample FIFO is full long before round 0, index 0
            // arrives, so that pair is lost and its window with it. The
            // window before loses its last pairs and is discarded as well.
            wait_window_time(8000.0);
            stop = gen_window_start + WINDOW_NS;
            wait_until(stop - 200.0);
            @(posedge core_clk);
            // off the edge, so that the DAC check's delay at this edge takes
            // the old period whatever order the simulator runs them in
            #0.1;
            core_period = 230.0;
            model.discard_window();
            model.core_blocked = 1'b1;
            core_open_at = stop + 5.0;
            @(posedge core_clk);
            #1.0;
            core_period = normal;
            wait_next_window();
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_DISCARD);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        task automatic run_tables();
            int row;
            plan_sustained();
            pack_tables(1'b1);
            power_on();

            // ID straight after reset
            read_row(TARGET_REGISTERS, REG_ID);

            // every row of both tables, with reads of rows already written
            for (int r = 0; r < 256; r++) begin
                write_row(TARGET_PARAM, r, param_plan[r]);
                if (r % 8 == 7) read_row(TARGET_PARAM, rand_range(0, r));
            end
            for (int r = 0; r < 256; r++) begin
                write_row(TARGET_COEF, r, coef_plan[r]);
                if (r % 8 == 7) read_row(TARGET_COEF, rand_range(0, r));
            end
            for (int k = 0; k < 16; k++) read_row(rand_range(0, 1), rand_range(0, 255));

            // registers, with writes to the read-only ones
            read_row(TARGET_REGISTERS, REG_ID);
            write_row(TARGET_REGISTERS, REG_ID, 64'h1234_5678_9ABC_DEF0);
            read_row(TARGET_REGISTERS, REG_ID);
            write_row(TARGET_REGISTERS, REG_CONTROL, 64'hFFFF_FFFF_FFFF_FFF0);
            read_row(TARGET_REGISTERS, REG_CONTROL);
            write_row(TARGET_REGISTERS, REG_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_STATUS);
            write_row(TARGET_REGISTERS, REG_WINDOWS, 64'hFFFF);
            write_row(TARGET_REGISTERS, REG_LOOP_STATE, 64'h7);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
            for (int k = 0; k < 10; k++) begin
                int address;
                address = (k < 3) ? 5 + k : rand_range(8, 255);
                write_row(TARGET_REGISTERS, address, {$urandom, $urandom});
                read_row(TARGET_REGISTERS, address);
            end

            // the integrator table reads zero until the loop has run
            if (window_time($realtime) < 4300.0 || window_time($realtime) > 8500.0) wait_window_time(4500.0);
            for (int k = 0; k < 3; k++) read_row(TARGET_INTEG, rand_range(0, 255));

            // the loop, then writes to the read-only tables
            enable_loop(1'b1);
            read_row(TARGET_REGISTERS, REG_CONTROL);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
            wait_window_time(4500.0);
            for (int k = 0; k < 2; k++) begin
                row = rand_range(0, 127);
                write_row(TARGET_ACCUM, row, {$urandom, $urandom});
                read_accum(row);
                row = model.integ_bank * 128 + rand_range(0, 127);
                write_row(TARGET_INTEG, row, {$urandom, $urandom});
                write_row(TARGET_INTEG, row ^ 128, {$urandom, $urandom});
                read_integ(row % 128);
            end
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0, STATE_INTEG);
        endtask

        task automatic run_iq_readout();
            plan_readout();
            pack_tables(1'b0);
            power_on();
            for (int r = 0; r < 32; r++) write_row(TARGET_PARAM, r, param_plan[r]);
            wait_next_window();
            wait_next_window();

            // every row, in the part of each window clear of its end
            for (int c = 0; c < CANTILEVERS; c++) read_accum(c);
            wait_reads();

            // a discarded window leaves the previous values readable
            wait_window_time(300.0);
            inject_frame_error(8, 20, ERROR_EXTRA_FRAME);
            wait_next_window();
            for (int k = 0; k < 24; k++) begin
                if (window_time($realtime) > 9000.0) break;
                read_accum(rand_range(0, 127));
            end
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_STATUS);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            wait_window_time(700.0);
            for (int k = 0; k < 16; k++) read_accum(rand_range(0, 255));

            // phase groups 0 to 3 of both lanes rewritten while the stream
            // runs, in round 0 and again in round 7
            wait_reads();
            rewrite_first_groups(300.0, 37);
            rewrite_first_groups(7.0 * 640.0 - 100.0, 90);
            wait_next_window();
            wait_next_window();
            for (int c = 0; c < 16; c++) begin
                read_accum(c);
                read_accum(LANE_LENGTH + c);
            end

            // A frame error at index 63 is followed at once by round 0, so the
            // new window starts on the lanes' own copy of group 0, which the
            // writes above have updated. Five windows vary the clock phases.
            for (int k = 0; k < 5; k++) begin
                wait_window_time(300.0);
                inject_frame_error(2 + k, LANE_LENGTH - 1, k % 2 == 0 ? ERROR_EXTRA_FRAME : ERROR_FRAME1_ALONE);
                wait_next_window();
                wait_next_window();
                for (int c = 0; c < 4; c++) begin
                    read_accum(c);
                    read_accum(LANE_LENGTH + c);
                end
            end
        endtask

        task automatic rewrite_first_groups(real wt, int shift);
            wait_window_time(wt);
            for (int c = 0; c < 16; c++) begin
                plan_phase[c] = (plan_phase[c] + shift + c) & 255;
                plan_phase[LANE_LENGTH + c] = (plan_phase[LANE_LENGTH + c] + shift - c) & 255;
            end
            pack_tables(1'b0);
            for (int r = 0; r < 4; r++) begin
                write_row(TARGET_PARAM, r, param_plan[r]);
                write_row(TARGET_PARAM, 16 + r, param_plan[16 + r]);
            end
        endtask

        task automatic run_saturation();
            plan_saturation();
            pack_tables(1'b0);
            power_on();
            configure_tables();
            setpoints_saturation();
            enable_loop(1'b1);
            for (int n = 0; n < 5; n++) window_traffic(SIGNAL_FIXED, 1'b1, 1'b0, STATE_INTEG);
            drain();
            for (int k = 0; k < SAT_KINDS; k++) begin
                if (model.saturations[k] == 0) fail($sformatf("saturation case %0d never reached", k));
            end
            $display("saturations d %0d/%0d e %0d/%0d v %0d/%0d u %0d/%0d w %0d/%0d",
                     model.saturations[0], model.saturations[1], model.saturations[2], model.saturations[3],
                     model.saturations[4], model.saturations[5], model.saturations[6], model.saturations[7],
                     model.saturations[8], model.saturations[9]);
        endtask

        // --------------------------------------------------------------------
        // STATUS.saturated (release 1.2)
        // --------------------------------------------------------------------

        // A STATUS READ whose bit 2 the model must know when it is answered
        task automatic expect_status(logic [2:0] bits, string why);
            host_packet p;
            if (model.register_value(REG_STATUS) != 32'(bits)) begin
                schedule_error($sformatf("STATUS planned as %03b (%s), model has %03b", bits, why,
                                         model.register_value(REG_STATUS)));
            end
            if (verbose) $display("[%0.3f ns] STATUS expected %03b: %s", $realtime, bits, why);
            while (outstanding_reads >= READ_LIMIT) @(posedge host_rx_clk);
            p = make_read(TARGET_REGISTERS, REG_STATUS);
            p.strict = 1'b1;
            p.note = why;
            send(p);
        endtask

        task automatic write_status(logic [2:0] bits);
            write_row(TARGET_REGISTERS, REG_STATUS, 64'(bits));
        endtask

        task automatic write_param_row(int r);
            if (model.loop_enable) schedule_error("parameter row written with loop_enable set");
            pack_tables(1'b0);
            write_row(TARGET_PARAM, r, param_plan[r]);
        endtask

        // READs of row 127 of the bank that the loop of the last commit
        // reads, while that loop runs through its last cantilevers and the
        // flush slots, so that a host READ also loads the integrator operand
        // of a flush slot. One READ is left free for a STATUS READ behind
        // them.
        //
        // The READs follow one another at the pace of their responses, so
        // each window of a series starts them ROW127_STEP_CYCLES later than
        // the one before, after the previous readback frame has left the link.
        // Three windows then place a READ within the 14 cycles between the
        // loop's read of row 127 and the last flush slot at any period. The
        // stream ends when this loop's readback frame starts, which the loop
        // hands over only after the flush slots. Responses then wait for the
        // whole frame, so the end is also fixed in time on entry.
        task automatic stream_row127(int step);
            host_packet p;
            real start, stop;
            int sent;
            wait_window_time(150.0);
            start = gen_window_start;
            stop = start + real'(STATE_SETTLED_CYCLES) * core_period;
            while ((tx_in_packet || outstanding_reads > 0) && $realtime < stop) @(posedge host_rx_clk);
            #(real'(ROW127_STEP_CYCLES * step) * core_period);
            sent = 0;
            while (readback_head_at < start && $realtime < stop) begin
                if (outstanding_reads < READ_LIMIT - 1) begin
                    p = make_read(TARGET_INTEG, (model.integ_bank ^ 1) * 128 + 127);
                    p.in_loop = 1'b1;
                    send(p);
                    sent++;
                end else begin
                    @(posedge host_rx_clk);
                end
            end
            if (readback_head_at < start) schedule_error("no readback frame of the loop to end the READs of row 127");
            if (verbose) $display("[%0.3f ns] %0d READs of row 127, readback frame from %0.1f ns of the window",
                                  $realtime, sent, readback_head_at - start);
        endtask

        // A frame error at round 3 discards the window and sets bit 0
        task automatic discard_one();
            wait_window_time(300.0);
            inject_frame_error(3, 17, ERROR_EXTRA_FRAME);
            wait_next_window();
        endtask

        // Integrator clamps that the model has counted, over all tests of the run
        function automatic int integrator_clamps();
            return model.saturations[SAT_V_HIGH] + model.saturations[SAT_V_LOW];
        endfunction

        function automatic longint flush_sum();
            return longint'(model.integ[127]) + longint'(FLAG_KI_126) * longint'(FLAG_SETPOINT);
        endfunction

        task automatic run_saturation_flag();
            int clamps_before;
            clamps_before = integrator_clamps();
            plan_flag();
            pack_tables(1'b0);
            power_on();
            read_row(TARGET_REGISTERS, REG_ID);
            configure_tables();
            expect_status(3'b000, "after rst_n");

            // Loop windows A and B bring integ[127] to 2 * 32767 * 32767
            wait_window_time(300.0);
            send(make_setpoints(1'b0));
            set_control(4'b0001);

            // While no readback frame holds the link, so that the answer
            // gives the bank before the READs of row 127
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);

            // Window C: the loop is held off at round 15 only long enough to
            // load row 127 again, now with ki[127] = 0. From C on, cantilever
            // 127 keeps its integrator 131,069 below the rail, while the flush
            // slots, which take ki[126] = 31 from row 127 and the integrator
            // operand last loaded (row 127, or a host READ of it), add
            // 1,015,777 to it. No cantilever clamps.
            wait_next_window();
            wait_next_window();
            wait_window_time(200.0);
            set_control(4'b0000);
            wait_window_time(4400.0);
            read_integ(127);
            expect_status(3'b000, "two loop windows without a clamp");
            plan_ki[127] = 0;
            write_param_row(64 + 63);
            set_control(4'b0001);
            if (model.integ[127] != 2 * FLAG_KI_RAIL * FLAG_SETPOINT) schedule_error("integ[127] not 131,069 below the rail");
            if (flush_sum() <= 64'sd2147483647) schedule_error("the flush slots' sum would not clamp");

            // Loop windows C, D and E, with READs of row 127 while their loops
            // reach the flush slots
            for (int n = 0; n < 3; n++) begin
                wait_next_window();
                stream_row127(n);
                if (n == 2) set_control(4'b0000);
                wait_window_time(4500.0);
                expect_status(3'b000, "no cantilever clamps, the flush slots' sums would");
            end
            if (integrator_clamps() != clamps_before) begin
                schedule_error("an integrator clamped in the run meant to have none");
            end
            if (flush_sum() <= 64'sd2147483647) schedule_error("the flush slots' sum would not clamp");

            // Window G: ki[127] = 32767 again, so cantilever 127 clamps. The
            // readback frame of E has gone, so a READ near the end of G is
            // answered before G's round 15 and reads 0.
            wait_next_window();
            wait_window_time(300.0);
            plan_ki[127] = FLAG_KI_RAIL;
            write_param_row(64 + 63);
            set_control(4'b0001);
            wait_window_time(8000.0);
            expect_status(3'b000, "answered before round 15 of the first clamping window");

            // Windows H and I run no loop. G's readback frame is received early
            // in I, and a READ after it reads 1.
            wait_next_window();
            wait_window_time(200.0);
            set_control(4'b0000);
            if (integrator_clamps() == clamps_before) schedule_error("window G did not clamp");
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_STATUS);
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b100, "READ sent after the clamping window's readback frame");

            // bits 0 and 1 leave bit 2 alone, and bit 2 leaves bit 0 alone
            discard_one();
            wait_window_time(4500.0);
            expect_status(3'b101, "discard set by a frame error");
            write_status(3'b001);
            expect_status(3'b100, "writing bit 0 leaves bit 2");
            write_status(3'b010);
            expect_status(3'b100, "writing bit 1 leaves bit 2");
            discard_one();
            wait_window_time(4500.0);
            expect_status(3'b101, "discard set again");
            write_status(3'b100);
            expect_status(3'b001, "writing bit 2 clears it and leaves bit 0");

            // no clamp in the next window, so bit 2 stays clear
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b001, "no clamp since the clear");
            write_status(3'b001);
            expect_status(3'b000, "bit 0 cleared");

            // a new clamp sets it again
            wait_next_window();
            wait_window_time(300.0);
            set_control(4'b0001);
            wait_window_time(8000.0);
            expect_status(3'b000, "answered before round 15 of the new clamping window");
            wait_next_window();
            wait_window_time(200.0);
            set_control(4'b0000);
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b100, "set again by the new clamp");
            write_status(3'b111);
            expect_status(3'b000, "all cleared");
            $display("saturation flag: integ[127] %0d, flush sum %0d, integrator clamps %0d",
                     model.integ[127], flush_sum(), integrator_clamps() - clamps_before);
        endtask

        task automatic run_host_framing();
            byte_queue_t bytes;
            int received;
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            idle_random = 1'b1;

            // a WRITE abandoned by a new packet
            read_row(TARGET_REGISTERS, REG_CONTROL);
            bytes = write_packet(TARGET_REGISTERS, REG_CONTROL, 64'h1);
            while (bytes.size() > 7) void'(bytes.pop_back());
            send_pair(make_raw(bytes), make_read(TARGET_REGISTERS, REG_CONTROL));

            // packets of unknown type
            bytes = write_packet(TARGET_REGISTERS, REG_CONTROL, 64'h1);
            bytes[0] = 8'h85;
            send(make_raw(bytes));
            bytes[0] = 8'hFF;
            send(make_raw(bytes));
            read_row(TARGET_REGISTERS, REG_CONTROL);

            // bits above a value's width are ignored
            write_row(TARGET_PARAM, 133, 64'h0123_4567_89AB_CDEF);
            write_row(TARGET_PARAM, 7, 64'h1111_2222_3333_4444);
            bytes = write_packet(TARGET_PARAM, 5, 64'h8765_4321_0FED_CBA9);
            bytes[3] |= 8'h7E;
            bytes[13] |= 8'h7E;
            begin
                host_packet p;
                p = make_write(TARGET_PARAM, 5, 64'h8765_4321_0FED_CBA9);
                p.bytes = bytes;
                send(p);
            end
            begin
                host_packet p;
                p = make_read(TARGET_PARAM, 5);
                p.bytes[3] |= 8'h7E;
                while (outstanding_reads >= READ_LIMIT) @(posedge host_rx_clk);
                send(p);
            end
            read_row(TARGET_PARAM, 133);

            // a WRITE abandoned inside its data
            bytes = write_packet(TARGET_PARAM, 7, 64'h5555_6666_7777_8888);
            while (bytes.size() > 12) void'(bytes.pop_back());
            send_pair(make_raw(bytes), make_read(TARGET_PARAM, 7));

            // no heater frame while loop_enable is clear
            configure_tables();
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
            wait_next_window();
            enable_loop(1'b1);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);

            // a frame that starts while the free bank is still offered is dropped
            wait_window_time(300.0);
            setpoints_sustained();
            send(make_setpoints(1'b1));
            wait_window_time(5000.0);
            setpoints_random();
            send(make_setpoints(1'b1));
            window_traffic(SIGNAL_PLANT, 1'b0, 1'b0);

            // a frame abandoned by a new packet is not offered
            wait_window_time(300.0);
            setpoints_random();
            bytes = setpoint_packet(setpoint_plan);
            while (bytes.size() > 200) void'(bytes.pop_back());
            send_pair(make_raw(bytes), make_read(TARGET_REGISTERS, REG_ID));
            read_state();
            wait_next_window();

            // commands beyond the buffers while a readback frame is sent
            wait_window_time(2000.0);
            setpoints_sustained();
            send(make_setpoints(1'b1));
            wait_reads();
            wait_window_time(5900.0);
            for (int k = 0; k < 14; k++) begin
                host_packet p;
                p = make_read(TARGET_REGISTERS, REG_ID);
                p.optional = 1'b1;
                host_queue.push_back(p);
            end
            model.flag_command_drop = 1'b1;
            wait_next_window();
            wait_window_time(3000.0);
            received = optional_received;
            settle_optional();
            $display("command burst: %0d of 14 READs answered, %0d dropped", received, optional_dropped);
            if (received < 8 || received > 10) fail($sformatf("%0d of 14 READs answered with buffers of four commands and four responses", received));
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        // --------------------------------------------------------------------
        // Frame errors outside a window
        // --------------------------------------------------------------------

        // Round 0, index 0 of the next window carries the error
        task automatic error_at_window_start(int kind);
            error_window = gen_window + 1;
            error_round = 0;
            error_index = 0;
            error_kind = kind;
        endtask

        // Every READ of STATUS here follows a clear, so that only the frame
        // error can have set bit 0
        task automatic run_frame_error_outside();
            plan_sustained();
            pack_tables(1'b0);
            power_on();
            start_loop();

            // no frames just after a loop window has committed
            wait_window_time(4500.0);
            write_status(3'b001);
            expect_status(3'b000, "cleared before the frame error");
            error_at_window_start(ERROR_NO_FRAME);
            wait_next_window();
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b001, "frame error at round 0, index 0 after a loop window");
            write_status(3'b001);
            expect_status(3'b000, "cleared");

            // frame 0 alone just after a window without the loop
            stop_loop();
            error_at_window_start(ERROR_FRAME0_ALONE);
            wait_next_window();
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b001, "frame error at round 0, index 0 after a window without the loop");

            // A core reset in round 7, whose discard is cleared once the
            // first pair has reached the core. Frame 1 alone at index 10 of
            // round 10 then falls outside any window of the core.
            write_status(3'b001);
            wait_window_time(4800.0);
            set_control(4'b0010);
            wait_until(core_open_at + 200.0);
            inject_frame_error(10, 10, ERROR_FRAME1_ALONE);
            expect_status(3'b001, "first pair after the core reset");
            write_status(3'b001);
            expect_status(3'b000, "discard of the core reset cleared");
            wait_next_window();
            wait_window_time(4500.0);
            expect_status(3'b001, "frame error after a core reset, outside any window");
            write_status(3'b001);
            enable_loop(1'b1);
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        // --------------------------------------------------------------------
        // ADC resets next to a frame
        // --------------------------------------------------------------------

        // Host edge of the WRITE's last byte that puts core edge S nearest
        // to the target
        function automatic real write_edge_near(real target, output real start);
            real h, s, best;
            best = -1.0;
            h = next_edge(target - 70.0, HOST_OFFSET, HOST_PERIOD);
            while (h < target - 20.0) begin
                s = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b0);
                if (best < 0.0 || distance(s, target) < distance(start, target)) begin
                    best = h;
                    start = s;
                end
                h += HOST_PERIOD;
            end
            return best;
        endfunction

        // An ADC reset with edge S at offset ns from the ADC edge that
        // samples index 0 of the round. The capture locks on the next frame,
        // and the window that it starts must commit.
        task automatic adc_reset_near_frame(int round, real offset);
            real frame, h, start;
            frame = gen_window_start + real'(round) * ROUND_NS;
            h = write_edge_near(frame + offset, start);
            while (host_queue.size() > 0 || host_current != null) @(posedge host_rx_clk);
            if (h - 13.0 * HOST_PERIOD < $realtime + HOST_PERIOD) schedule_error("ADC reset planned too late");
            expected_write_edge = h;
            $display("[%0.3f ns] ADC reset, S %0.1f ns from index 0 of round %0d, window %0d",
                     $realtime, start - frame, round, model.serial);
            send_at(make_write(TARGET_REGISTERS, REG_CONTROL, 64'h5), h - 13.0 * HOST_PERIOD);
            gen_realign_at = frame + ROUND_NS;
            wait_until(frame + ROUND_NS + 1.0);
        endtask

        // Offsets of S in ns cover 60 ns before to 120 ns after the frame,
        // where the window after the reset was seen to be lost. The host
        // edges allow S only to within about 5 ns of the offset.
        localparam int  ADC_RESETS = 8;
        localparam int  RESET_ROUNDS [ADC_RESETS]  = '{2, 5, 9, 13, 3, 7, 11, 6};
        localparam real RESET_OFFSETS [ADC_RESETS] = '{-20.0, 0.0, -60.0, -36.0, 100.0, 20.0, 60.0, 120.0};

        task automatic run_reset_adc_frame();
            plan_sustained();
            pack_tables(1'b0);
            power_on_aligned();
            start_loop();
            for (int k = 0; k < ADC_RESETS; k++) begin
                wait_window_time(real'(RESET_ROUNDS[k]) * ROUND_NS - 400.0);
                adc_reset_near_frame(RESET_ROUNDS[k], RESET_OFFSETS[k]);
                wait_window_time(4500.0);
                read_row(TARGET_REGISTERS, REG_STATUS);
                write_status(3'b001);
                read_row(TARGET_REGISTERS, REG_WINDOWS);
                wait_next_window();
            end
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
        endtask

        // --------------------------------------------------------------------
        // Host link resets at many phases of the host clock
        // --------------------------------------------------------------------

        // Three windows, each with a readback frame cut first and responses
        // after it, take the phases in an order that spreads them
        localparam int  HOST_RESETS_PER_WINDOW = 6;
        localparam int  HOST_PHASES            = 18;

        // A storage row whose 7-bit groups are all non-zero, so that every
        // data byte of its response differs from an idle byte
        localparam int  CUT_ROW = 200;

        function automatic real host_phase(real t);
            return t - HOST_OFFSET - HOST_PERIOD * $floor((t - HOST_OFFSET) / HOST_PERIOD);
        endfunction

        // Host edge of the WRITE's last byte, among the next 60 from
        // earliest on, that puts core edge S nearest to the given time after
        // it. S follows the WRITE by between three and four core cycles plus
        // two host cycles, so the phases of S against host_rx_clk span one
        // core period.
        function automatic real write_edge_for_delay(real earliest, real delay);
            real h, s, best, error, best_error;
            best = -1.0;
            best_error = 1.0e9;
            h = next_edge(earliest, HOST_OFFSET, HOST_PERIOD);
            for (int n = 0; n < 60; n++) begin
                s = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b0);
                error = distance(s - h, delay);
                if (error < best_error) begin
                    best_error = error;
                    best = h;
                end
                h += HOST_PERIOD;
            end
            return best;
        endfunction

        // A host link reset with S at the delay after the WRITE, cutting the
        // response of a READ sent just before the WRITE, or the readback
        // frame on the link
        task automatic host_reset_after(real delay, bit response);
            host_packet read, write;
            real h, start;
            while (host_queue.size() > 0 || host_current != null) @(posedge host_rx_clk);
            h = write_edge_for_delay($realtime + 300.0, delay);
            start = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b0);
            expected_write_edge = h;
            write = make_write(TARGET_REGISTERS, REG_CONTROL, 64'h9);
            if (response) begin
                read = make_read(TARGET_PARAM, CUT_ROW);
                read.optional = 1'b1;
                read.not_before = h - 17.0 * HOST_PERIOD;
                host_queue.push_back(read);
            end
            send_at(write, h - 13.0 * HOST_PERIOD);
            // before the bytes that the reset may cut
            wait_until(start - 2.0 * HOST_PERIOD);
            if (!tx_in_packet) schedule_error("host link reset with no packet on host_tx_data");
            else if (response && tx_packet[0] != HEAD_RESPONSE) schedule_error("host link reset without the response on host_tx_data");
            else if (!response && tx_packet[0] != HEAD_READBACK) schedule_error("host link reset without a readback frame on host_tx_data");
            $display("[%0.3f ns] host link reset, S %0.2f ns after a host_rx_clk edge, %s cut",
                     $realtime, host_phase(start), response ? "response" : "readback frame");
            wait_until((tx_idle_until > link_take_from ? tx_idle_until : link_take_from) + 2.0 * HOST_PERIOD);
            settle_optional();
        endtask

        task automatic run_reset_host_phase();
            int k;
            real delay;
            plan_sustained();
            pack_tables(1'b0);
            power_on_aligned();
            write_row(TARGET_PARAM, CUT_ROW, '1);
            start_loop();
            tx_edge_check = 1'b1;
            k = 0;
            for (int w = 0; w < HOST_PHASES / HOST_RESETS_PER_WINDOW; w++) begin
                wait_reads();
                wait_window_time(4700.0);
                for (int n = 0; n < HOST_RESETS_PER_WINDOW; n++) begin
                    delay = real'(COMMAND_HOST_EDGES) * HOST_PERIOD + core_period
                          * (real'(COMMAND_CORE_EDGES) + (real'((7 * k) % HOST_PHASES) + 0.5) / real'(HOST_PHASES));
                    host_reset_after(delay, n > 0);
                    k++;
                end
                wait_next_window();
            end
            $display("host link resets: %0d, readback frames cut %0d, responses cut %0d, host_tx_data changes %0d",
                     k, cut_readbacks, cut_responses, tx_changes);
            if (cut_readbacks < HOST_PHASES / HOST_RESETS_PER_WINDOW) schedule_error("fewer readback frames cut than planned");
            window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
        endtask

        // --------------------------------------------------------------------
        // Core resets across the readback handover
        // --------------------------------------------------------------------

        // S in core cycles from the predicted handover, or one cycle later
        // where the host edges cannot reach it. After a core reset the
        // windows write readback banks 0, 1, 0 and so on, so the bank of
        // each handover after the first is set by the windows left between
        // the resets. Two cycles after the handover always lies between it
        // and the host edge that takes the synchronized toggle.
        localparam int  HANDOVER_RESETS = 8;
        localparam int  HANDOVER_CYCLES_FROM [HANDOVER_RESETS] = '{11, 2, -5, 2, 0, 2, 2, 1};
        localparam int  HANDOVER_BANKS [HANDOVER_RESETS]       = '{-1, 1, 0, 1, 1, 0, 1, 1};

        // Placement only. The handover is taken to lie on a core edge of a
        // fixed phase of dac_clk, the first after a fixed time from the
        // window start, and the link to launch the frame's first byte 30 to
        // 40 ns after it. Each measured frame keeps the pairs of phase and
        // time that agree with it.
        localparam real HEAD_LAG_LOW  = 30.0;
        localparam real HEAD_LAG_HIGH = 40.0;

        int  handover_sent = 0;
        int  handover_lost = 0;
        int  guess_phase [$];
        real guess_lag [$];

        function automatic real dac_grid_edge(real t, int phase);
            real base, slot;
            slot = 4.0 * core_period;
            base = dac_rise_at + real'(phase) * core_period;
            return base + slot * $ceil((t - base) / slot - 1.0e-6);
        endfunction

        function automatic bit guess_fits(int phase, real lag, real start, real head);
            real point;
            point = dac_grid_edge(start + lag, phase);
            return point > head - HEAD_LAG_HIGH - 0.01 && point < head - HEAD_LAG_LOW - 0.01;
        endfunction

        // First byte of the readback frame in the present window
        task automatic measure_head();
            real start, head;
            int kept;
            start = gen_window_start;
            while (readback_head_at < start && $realtime < start + 9000.0) @(posedge host_rx_clk);
            if (readback_head_at < start) begin
                schedule_error("no readback frame to place the handover reset by");
                return;
            end
            head = readback_head_at;
            kept = 0;
            for (int k = 0; k < guess_lag.size(); k++) begin
                if (guess_fits(guess_phase[k], guess_lag[k], start, head)) begin
                    guess_phase[kept] = guess_phase[k];
                    guess_lag[kept] = guess_lag[k];
                    kept++;
                end
            end
            while (guess_lag.size() > kept) begin
                void'(guess_phase.pop_back());
                void'(guess_lag.pop_back());
            end
            if (kept == 0) begin
                for (int phase = 0; phase < 4; phase++) begin
                    for (real lag = head - start - HEAD_LAG_HIGH - 4.0 * core_period; lag < head - start - HEAD_LAG_LOW; lag += 0.25) begin
                        if (guess_fits(phase, lag, start, head)) begin
                            guess_phase.push_back(phase);
                            guess_lag.push_back(lag);
                        end
                    end
                end
            end
            if (verbose) $display("[%0.3f ns] readback frame %0.1f ns into the window, %0d placements agree",
                                  $realtime, head - start, guess_lag.size());
        endtask

        // The point that most of the kept placements give
        function automatic real predicted_handover();
            real points [$];
            int votes [$];
            int best;
            foreach (guess_lag[k]) begin
                real point;
                int found;
                point = dac_grid_edge(gen_window_start + guess_lag[k], guess_phase[k]);
                found = -1;
                foreach (points[n]) if (distance(points[n], point) < 0.01) found = n;
                if (found < 0) begin
                    points.push_back(point);
                    votes.push_back(1);
                end else begin
                    votes[found]++;
                end
            end
            best = 0;
            foreach (votes[n]) if (votes[n] > votes[best]) best = n;
            return points[best];
        endfunction

        function automatic real write_edge_for_cycles(real base, int cycles, output real start);
            real target, h, s;
            for (int extra = 0; extra < 2; extra++) begin
                target = base + real'(cycles + extra) * core_period;
                h = next_edge(target - 70.0, HOST_OFFSET, HOST_PERIOD);
                while (h < target - 20.0) begin
                    s = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b0);
                    if (distance(s, target) < 0.01) begin
                        start = s;
                        return h;
                    end
                    h += HOST_PERIOD;
                end
            end
            return -1.0;
        endfunction

        // A frame that the reset loses takes its sequence number and flags
        // with it, so the next frame carries both
        function automatic void readback_lost();
            readback_frame lost;
            lost = readback_q.pop_front();
            void'(readback_deadline.pop_front());
            model.saturation_resolve(lost.serial);
            model.sequence_number = (model.sequence_number + 127) % 128;
            if (lost.flags[0]) model.flag_setpoint_drop = 1'b1;
            if (lost.flags[1]) model.flag_command_drop = 1'b1;
            foreach (readback_q[k]) readback_q[k].sequence_number = (readback_q[k].sequence_number + 127) % 128;
        endfunction

        // The frame is sent whole or lost whole, and a frame that has left
        // before edge A must be sent
        task automatic core_reset_at_handover(int cycles, int bank);
            real handover, h, start, start_late, edge_a, last_edge;
            int serial;
            while ((tx_in_packet || readback_q.size() > 1) && window_time($realtime) < 2000.0) @(posedge host_rx_clk);
            if (readback_q.size() != 1 || readback_head_at > last_commit_time) schedule_error("handover reset without a frame to hand over");
            serial = readback_q[0].serial;
            handover = predicted_handover();
            h = write_edge_for_cycles(handover, cycles, start);
            if (h < 0.0) schedule_error("no host edge puts S on the planned core edge");
            if (h - 13.0 * HOST_PERIOD < $realtime + HOST_PERIOD) schedule_error("handover reset planned too late");
            start_late = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b1);
            edge_a = domain_edge(start, 1, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b0);
            last_edge = domain_edge(start_late, 2, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b1);
            handover_reset = 1'b1;
            expected_write_edge = h;
            send_at(make_write(TARGET_REGISTERS, REG_CONTROL, 64'h3), h - 13.0 * HOST_PERIOD);
            wait_until(last_edge + 0.5 * HOST_PERIOD + 1.0);
            handover_reset = 1'b0;
            if (readback_head_at > last_commit_time) begin
                handover_sent++;
                $display("[%0.3f ns] core reset, S %0.0f cycles from the handover, bank %0d: frame of window %0d started %0.1f ns after S",
                         $realtime, (start - handover) / core_period, bank, serial, readback_head_at - start);
            end else begin
                handover_lost++;
                $display("[%0.3f ns] core reset, S %0.0f cycles from the handover, bank %0d: frame of window %0d lost",
                         $realtime, (start - handover) / core_period, bank, serial);
                if (handover + HEAD_LAG_HIGH + HOST_PERIOD < edge_a - 0.01) begin
                    fail($sformatf("readback frame of window %0d lost, handed over at %0.1f ns, edge A at %0.1f ns", serial, handover, edge_a));
                end
                readback_lost();
            end
        endtask

        task automatic run_reset_core_handover();
            plan_sustained();
            pack_tables(1'b0);
            power_on_aligned();
            start_loop();
            wait_reads();
            wait_next_window();
            measure_head();
            wait_next_window();
            measure_head();
            wait_next_window();
            for (int k = 0; k < HANDOVER_RESETS; k++) begin
                if (k > 0) begin
                    wait_next_window();
                    wait_next_window();
                    if (HANDOVER_BANKS[k] == 1) begin
                        measure_head();
                        wait_next_window();
                    end
                end
                core_reset_at_handover(HANDOVER_CYCLES_FROM[k], HANDOVER_BANKS[k]);
            end
            $display("handover resets: %0d frames sent, %0d lost", handover_sent, handover_lost);
            if (handover_sent == 0) fail("no readback frame sent across a handover reset");
            wait_next_window();
            wait_next_window();
            wait_window_time(4500.0);
            read_row(TARGET_REGISTERS, REG_WINDOWS);
            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
        endtask

        // --------------------------------------------------------------------
        // Host link resets over back-to-back responses
        // --------------------------------------------------------------------

        // Every 7-bit group of the row is non-zero, so no byte of its
        // response from the target on looks like an idle byte
        localparam int  FULL_ROW      = 250;
        localparam int  RESPONSE_GAPS = 24;

        bit  response_positions [RESPONSE_BYTES];

        // Four READs of the row, then the reset WRITE after gap idle bytes
        task automatic host_reset_over_responses(int gap);
            host_packet write, read;
            real first, h, start, edge_a;
            int position;
            while (host_queue.size() > 0 || host_current != null || tx_in_packet) @(posedge host_rx_clk);
            if (window_time($realtime) < 1300.0 || window_time($realtime) > 8600.0) wait_window_time(1300.0);
            first = next_edge($realtime + 2.0 * HOST_PERIOD, HOST_OFFSET, HOST_PERIOD);
            for (int k = 0; k < 4; k++) begin
                read = make_read(TARGET_PARAM, FULL_ROW);
                read.optional = 1'b1;
                if (k == 0) read.not_before = first;
                host_queue.push_back(read);
            end
            h = first + real'(4 * 4 + gap + 13) * HOST_PERIOD;
            start = soft_reset_start(h, HOST_PERIOD, core_offset, core_period, 1'b0);
            expected_write_edge = h;
            write = make_write(TARGET_REGISTERS, REG_CONTROL, 64'h8);
            write.not_before = h - 13.0 * HOST_PERIOD;
            host_queue.push_back(write);

            // byte of the response launched on the first edge that can be A
            edge_a = domain_edge(start, 1, HOST_OFFSET, HOST_PERIOD, 1'b0, 1'b0);
            wait_until(edge_a + 0.5 * HOST_PERIOD + 1.0);
            position = -1;
            if (tx_packet.size() > 0 && tx_packet[0] == HEAD_RESPONSE) begin
                if (tx_in_packet) position = tx_packet.size() - 1;
                else if (tx_packet_end_at > edge_a - 0.01 && tx_packet_end_at < edge_a + 0.01) position = RESPONSE_BYTES - 1;
            end
            if (position < 0) schedule_error("host link reset with no response byte on edge A");
            else response_positions[position] = 1'b1;
            if (verbose) $display("[%0.3f ns] host link reset, gap %0d, response byte %0d on edge A", $realtime, gap, position);
            while (!write.sent) @(posedge host_rx_clk);
            wait_until((tx_idle_until > link_take_from ? tx_idle_until : link_take_from) + 2.0 * HOST_PERIOD);
            settle_optional();
        endtask

        task automatic run_reset_host_response();
            int covered, resets;
            plan_sustained();
            pack_tables(1'b0);
            power_on_aligned();
            write_row(TARGET_PARAM, FULL_ROW, '1);
            read_row(TARGET_PARAM, FULL_ROW);
            wait_reads();
            resets = 0;
            tx_edge_check = 1'b1;
            // A second pass, at other phases of the core clock, fills the
            // byte positions that the first one skipped
            covered = 0;
            for (int n = 0; n < 2 * RESPONSE_GAPS && (n < RESPONSE_GAPS || covered < RESPONSE_BYTES); n++) begin
                host_reset_over_responses(n % RESPONSE_GAPS);
                covered = 0;
                foreach (response_positions[k]) covered += response_positions[k];
                resets++;
            end
            $display("host link resets over responses: %0d, byte positions on edge A %0d of %0d, responses cut %0d",
                     resets, covered, RESPONSE_BYTES, cut_responses);
            if (covered < RESPONSE_BYTES) schedule_error("a response byte position was never on edge A");
            read_row(TARGET_PARAM, FULL_ROW);
            read_row(TARGET_REGISTERS, REG_ID);
        endtask

        // +test= takes one test, or several separated by commas, which run
        // in turn in one simulation, each from its own rst_n, so that the
        // bench stays within its twelve runs
        task automatic start();
            string names [$];
            split_tests(test_name, names);
            for (int k = 0; k < names.size(); k++) begin
                if (k > 0) begin
                    drain();
                    integ_streaming = 1'b0;
                    idle_random = 1'b0;
                    for (int c = 0; c < CANTILEVERS; c++) amplitude_step[c] = 0.0;
                end
                $display("test %s", names[k]);
                run_test(names[k]);
            end
            finish_run();
        endtask

        task automatic run_test(string name);
            case (name)
                "sustained":    run_sustained(1'b0);
                "power_virus":  run_sustained(1'b1);
                "reset_core":   run_reset_core();
                "reset_adc":    run_reset_adc();
                "reset_host":   run_reset_host();
                "reset_chip":   run_reset_chip();
                "frame_error":  run_frame_error();
                "overflow":     run_overflow();
                "tables":       run_tables();
                "iq_readout":   run_iq_readout();
                "saturation":   run_saturation();
                "host_framing": run_host_framing();
                "saturation_flag": run_saturation_flag();
                "frame_error_outside": run_frame_error_outside();
                "reset_adc_frame":     run_reset_adc_frame();
                "reset_host_phase":    run_reset_host_phase();
                "reset_core_handover": run_reset_core_handover();
                "reset_host_response": run_reset_host_response();
                default: fail({"unknown test ", name});
            endcase
        endtask

    endclass

    // ========================================================================
    // Main
    // ========================================================================

    bench_sequence sequence_runner;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("added_stages=%d", added_stages));
        keep_going = $test$plusargs("keep_going");
        verbose = $test$plusargs("verbose");
        void'($urandom(seed));
        set_core_period(core_period);
        set_latency_limits();
        begin
            string names [$];
            split_tests(test_name, names);
            watchdog_ns = watchdog_ns * real'(names.size());
        end
        model = new();
        host_current = null;
        host_first_pending = null;
        host_last_pending = null;
        $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
        $display("heater word limits %0d and %0d core cycles", first_word_limit, last_word_limit);

        sequence_runner = new();
        sequence_runner.start();
    end

endmodule
