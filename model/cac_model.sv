// ============================================================================
// cac_model.sv
// Bit-exact reference model of biwa-cac
// ============================================================================

package cac_model;

    // ========================================================================
    // Sizes and codes
    // ========================================================================

    localparam int CANTILEVERS     = 128;
    localparam int LANE_LENGTH     = 64;
    localparam int ROUNDS          = 16;
    localparam int TAPS            = 7;

    localparam int READBACK_BYTES  = 771;
    localparam int RESPONSE_BYTES  = 14;

    localparam logic [7:0] HEAD_SETPOINT = 8'h80;
    localparam logic [7:0] HEAD_WRITE    = 8'h81;
    localparam logic [7:0] HEAD_READ     = 8'h82;
    localparam logic [7:0] HEAD_READBACK = 8'h80;
    localparam logic [7:0] HEAD_RESPONSE = 8'h81;

    localparam int TARGET_PARAM     = 0;
    localparam int TARGET_COEF      = 1;
    localparam int TARGET_INTEG     = 2;
    localparam int TARGET_ACCUM     = 3;
    localparam int TARGET_REGISTERS = 4;

    localparam int REG_ID         = 0;
    localparam int REG_CONTROL    = 1;
    localparam int REG_STATUS     = 2;
    localparam int REG_WINDOWS    = 3;
    localparam int REG_LOOP_STATE = 4;

    // ID register fields
    localparam logic [23:0] PART_NUMBER    = 24'h00B1CA;
    localparam logic [3:0]  BASE_REVISION  = 4'h1;
    localparam logic [3:0]  METAL_REVISION = 4'h0;
    localparam logic [31:0] CHIP_ID        = {PART_NUMBER, BASE_REVISION, METAL_REVISION};

    // events returned by one ADC cycle
    localparam int EVENT_WINDOW_START = 1;
    localparam int EVENT_ROUND15      = 2;
    localparam int EVENT_COMMIT       = 4;
    localparam int EVENT_DISCARD      = 8;
    localparam int EVENT_LOOP_RAN     = 16;

    // saturation counters
    localparam int SAT_D_HIGH = 0;
    localparam int SAT_D_LOW  = 1;
    localparam int SAT_E_HIGH = 2;
    localparam int SAT_E_LOW  = 3;
    localparam int SAT_V_HIGH = 4;
    localparam int SAT_V_LOW  = 5;
    localparam int SAT_U_HIGH = 6;
    localparam int SAT_U_LOW  = 7;
    localparam int SAT_W_HIGH = 8;
    localparam int SAT_W_LOW  = 9;
    localparam int SAT_KINDS  = 10;

    typedef logic [7:0] byte_queue_t [$];

    // ========================================================================
    // Arithmetic
    // ========================================================================

    // round(2047 * sin(2 * pi * i / 256)), half away from zero
    localparam int QUARTER_WAVE [0:64] = '{
           0,   50,  100,  151,  201,  251,  300,  350,  399,  449,  497,  546,
         594,  642,  690,  737,  783,  830,  875,  920,  965, 1009, 1052, 1095,
        1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411, 1447, 1483, 1517, 1550,
        1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
        1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032,
        2037, 2041, 2045, 2046, 2047
    };

    function automatic int sine_ref(int angle);
        int a;
        int r;
        a = angle & 255;
        r = a % 64;
        case (a / 64)
            0:       return  QUARTER_WAVE[r];
            1:       return  QUARTER_WAVE[64 - r];
            2:       return -QUARTER_WAVE[r];
            default: return -QUARTER_WAVE[64 - r];
        endcase
    endfunction

    function automatic int cosine_ref(int angle);
        return sine_ref((angle + 64) & 255);
    endfunction

    function automatic longint sat16(longint x);
        if (x > 32767)  return 32767;
        if (x < -32768) return -32768;
        return x;
    endfunction

    function automatic longint sat32(longint x);
        if (x > 64'sd2147483647)  return 64'sd2147483647;
        if (x < -64'sd2147483648) return -64'sd2147483648;
        return x;
    endfunction

    function automatic int signed16(logic [15:0] v);
        return int'($signed(v));
    endfunction

    function automatic logic [15:0] slot(logic [63:0] row, int s);
        return row[16 * s +: 16];
    endfunction

    // ========================================================================
    // Host byte framing
    // ========================================================================

    // Least significant 7-bit group first; bits above the width are sent as 0
    function automatic void put_value(ref byte_queue_t q, input logic [63:0] value, input int width);
        logic [63:0] v;
        int count;
        v = (width >= 64) ? value : (value & ((64'd1 << width) - 64'd1));
        count = (width + 6) / 7;
        for (int i = 0; i < count; i++) begin
            q.push_back({1'b0, 7'((v >> (7 * i)) & 64'h7F)});
        end
    endfunction

    // Inverse of put_value; junk above the width is dropped
    function automatic logic [63:0] get_value(const ref byte_queue_t q, input int first, input int width);
        logic [63:0] v;
        int count;
        v = '0;
        count = (width + 6) / 7;
        for (int i = 0; i < count; i++) begin
            v |= 64'(q[first + i] & 8'h7F) << (7 * i);
        end
        if (width < 64) v &= (64'd1 << width) - 64'd1;
        return v;
    endfunction

    // Every bit above the width is zero
    function automatic bit value_clean(const ref byte_queue_t q, input int first, input int width);
        int count;
        int spare;
        count = (width + 6) / 7;
        spare = 7 * count - width;
        if (spare == 0) return 1'b1;
        return (q[first + count - 1] & ~(8'hFF >> (spare + 1))) == 8'h00;
    endfunction

    function automatic byte_queue_t setpoint_packet(int values [CANTILEVERS]);
        byte_queue_t q;
        q.push_back(HEAD_SETPOINT);
        for (int c = 0; c < CANTILEVERS; c++) put_value(q, 64'(values[c]), 16);
        return q;
    endfunction

    function automatic byte_queue_t write_packet(int target, int address, logic [63:0] data);
        byte_queue_t q;
        q.push_back(HEAD_WRITE);
        put_value(q, 64'(target), 7);
        put_value(q, 64'(address), 8);
        put_value(q, data, 64);
        return q;
    endfunction

    function automatic byte_queue_t read_packet(int target, int address);
        byte_queue_t q;
        q.push_back(HEAD_READ);
        put_value(q, 64'(target), 7);
        put_value(q, 64'(address), 8);
        return q;
    endfunction

    function automatic byte_queue_t readback_packet(int sequence_number, int flags,
                                                    int deflection [CANTILEVERS],
                                                    int corrected [CANTILEVERS]);
        byte_queue_t q;
        q.push_back(HEAD_READBACK);
        put_value(q, 64'(sequence_number), 7);
        put_value(q, 64'(flags), 2);
        for (int c = 0; c < CANTILEVERS; c++) begin
            put_value(q, 64'(deflection[c]), 16);
            put_value(q, 64'(corrected[c]), 16);
        end
        return q;
    endfunction

    // ========================================================================
    // Reset timing
    // ========================================================================

    localparam int  SOFT_RESET_CYCLES   = 16;
    localparam int  COMMAND_HOST_EDGES  = 2;
    localparam int  COMMAND_CORE_EDGES  = 3;
    localparam int  ROWS_WRITTEN_CYCLES = 82;

    // The constraints bound every crossing by the core period of the grade,
    // so the bench sets it from the run's period before the first reset
    real crossing_ns = 7.299;

    function automatic void set_core_period(real period);
        crossing_ns = period;
    endfunction

    // Port boundaries, in edges of the port's clock after the reset ends
    localparam int  CAPTURE_FIRST_EDGE = 3;
    localparam int  RECEIVE_FIRST_EDGE = 3;
    localparam int  LINK_FIRST_EDGE    = 2;
    localparam int  PAIR_FIRST_EDGE    = 1;
    localparam int  DAC_FIRST_EDGE     = 4;

    // Edges of a clock lie at offset + k * period. Times closer than 10 ps
    // count as one instant.
    function automatic real edge_at_or_after(real t, real offset, real period);
        real k;
        k = $ceil((t - offset) / period - 1.0e-5);
        if (k < 0.0) k = 0.0;
        return offset + period * k;
    endfunction

    // A change that crosses into a clock is taken by the first edge after it,
    // or by the first that comes at least crossing_ns after it. An edge at
    // the same instant may already take it.
    function automatic real taking_edge(real t, real offset, real period, bit late);
        if (late) return edge_at_or_after(t + crossing_ns, offset, period);
        return edge_at_or_after(t - 0.01, offset, period);
    endfunction

    // Core edge S, after which a soft reset is asserted, from the host edge
    // that samples the last byte of its WRITE
    function automatic real soft_reset_start(real last_byte, real host_period,
                                             real core_offset, real core_period, bit late);
        real entered;
        entered = last_byte + real'(COMMAND_HOST_EDGES) * host_period;
        return taking_edge(entered, core_offset, core_period, late) + real'(COMMAND_CORE_EDGES) * core_period;
    endfunction

    function automatic real soft_reset_end(real last_byte, real host_period,
                                           real core_offset, real core_period, bit late);
        return soft_reset_start(last_byte, host_period, core_offset, core_period, late)
             + real'(SOFT_RESET_CYCLES) * core_period;
    endfunction

    // Edge n of a domain after its reset ends at t. A soft reset ends on a
    // core edge, so in the core domain edge 1 is simply the next one.
    function automatic real domain_edge(real t, int n, real offset, real period, bit same_clock, bit late);
        real first;
        if (same_clock) first = edge_at_or_after(t + 0.01, offset, period);
        else first = taking_edge(t, offset, period, late);
        return first + real'(n - 1) * period;
    endfunction

    // Last edge at which a transfer is surely refused, and first at which it
    // is surely taken
    function automatic real last_refused(real t, int first_edge, real offset, real period, bit same_clock);
        return domain_edge(t, first_edge - 1, offset, period, same_clock, 1'b0);
    endfunction

    function automatic real first_taken(real t, int first_edge, real offset, real period, bit same_clock);
        return domain_edge(t, first_edge, offset, period, same_clock, 1'b1);
    endfunction

    // ========================================================================
    // Expected outputs
    // ========================================================================

    class heater_frame;
        int serial;
        int words [CANTILEVERS];
    endclass

    class readback_frame;
        int serial;
        int sequence_number;
        int flags;
        int deflection [CANTILEVERS];
        int corrected [CANTILEVERS];
    endclass

    // ========================================================================
    // Chip state as seen at the pins
    // ========================================================================

    class cac_reference;

        // tables as written by the host
        logic [63:0] param_rows [256];
        bit          param_known [256];
        logic [63:0] coef_rows [256];
        bit          coef_known [256];

        // capture
        bit          locked;
        int          capture_index;
        int          capture_round;

        // window in progress
        bit          in_window;
        bit          loop_runs;
        bit          window_dirty;
        longint      acc_i [CANTILEVERS];
        longint      acc_q [CANTILEVERS];
        int          serial;

        // accumulator readout banks, and values read from a bank of unknown
        // content, which must not change until the bank is written again
        longint      bank_i [2][CANTILEVERS];
        longint      bank_q [2][CANTILEVERS];
        bit          bank_known [2];
        logic [63:0] bank_seen [2][CANTILEVERS];
        bit          bank_seen_valid [2][CANTILEVERS];
        int          read_bank;
        int          write_bank;

        // discard reporting: the core waits for its first pair after a reset,
        // and an ADC reset is reported with the first pair after it
        bit          core_fresh;
        bit          core_blocked;
        bit          discard_pending;
        bit          discard_known;

        // loop state
        int          integ [CANTILEVERS];
        int          drive [CANTILEVERS];
        bit          integ_valid;

        // integrator rows of the bank that the loop reads, and of the bank
        // that it writes as they were before the loop
        int          integ_read_bank [CANTILEVERS];
        int          drive_read_bank [CANTILEVERS];
        bit          read_bank_known;
        int          integ_write_bank [CANTILEVERS];
        int          drive_write_bank [CANTILEVERS];
        bit          write_bank_known;
        int          integ_bank;
        bit          integ_bank_known;

        // setpoint banks
        int          setpoint_active [CANTILEVERS];
        bit          setpoint_valid;
        int          setpoint_offered [CANTILEVERS];
        bit          offered;

        // registers
        bit          loop_enable;
        bit          status_discard;
        bit          status_underrun;
        int          windows;

        // STATUS.saturated (bit 2). A loop window may clamp an integrator
        // from the start of its round 15 until its readback frame has been
        // received; until then a READ may return the bit either way. One
        // entry per loop window that is still open in that sense.
        bit          status_saturated;
        bit          saturated_known;
        int          sat_event;
        int          sat_serial [$];
        bit          sat_decided [$];
        bit          sat_clamp [$];
        bit          sat_cleared [$];
        int          sat_open_at [$];
        int          sat_close_at [$];
        bit          loop_clamped;

        // readback
        int          sequence_number;
        bit          flag_setpoint_drop;
        bit          flag_command_drop;

        // last loop results
        int          deflection [CANTILEVERS];
        int          raw_drive [CANTILEVERS];
        int          corrected [CANTILEVERS];
        bit          corrected_valid;

        // expected outputs, taken by the testbench
        heater_frame   heater_queue [$];
        readback_frame readback_queue [$];

        int          saturations [SAT_KINDS];
        int          commits;
        int          loop_commits;
        int          discards;

        function new();
            for (int r = 0; r < 256; r++) begin
                param_rows[r]  = '0;
                param_known[r] = 1'b0;
                coef_rows[r]   = '0;
                coef_known[r]  = 1'b0;
            end
            for (int k = 0; k < SAT_KINDS; k++) saturations[k] = 0;
            serial = 0;
            commits = 0;
            loop_commits = 0;
            discards = 0;
            corrected_valid = 1'b0;
            for (int c = 0; c < CANTILEVERS; c++) begin
                deflection[c] = 0;
                raw_drive[c] = 0;
                corrected[c] = 0;
            end
            for (int b = 0; b < 2; b++) begin
                bank_known[b] = 1'b0;
                for (int c = 0; c < CANTILEVERS; c++) bank_seen_valid[b][c] = 1'b0;
            end
            power_on_reset();
        endfunction

        // --------------------------------------------------------------------
        // Table fields
        // --------------------------------------------------------------------

        function int phase_of(int c);
            return int'(slot(param_rows[c / 4], c % 4)) & 255;
        endfunction

        function int gain_of(int c);
            return signed16(slot(param_rows[32 + c / 4], c % 4));
        endfunction

        function int kp_of(int c);
            return signed16(slot(param_rows[64 + c / 2], (c % 2) * 2));
        endfunction

        function int ki_of(int c);
            return signed16(slot(param_rows[64 + c / 2], (c % 2) * 2 + 1));
        endfunction

        // offset -3 .. 3
        function int coef_of(int c, int offset);
            int k;
            k = offset + 3;
            if (k < 4) return signed16(slot(coef_rows[2 * c], k));
            return signed16(slot(coef_rows[2 * c + 1], k - 4));
        endfunction

        function bit loop_tables_known();
            for (int r = 0; r < 128; r++) if (!param_known[r]) return 1'b0;
            for (int r = 0; r < 256; r++) if (!coef_known[r]) return 1'b0;
            return 1'b1;
        endfunction

        function bit phase_rows_known();
            for (int r = 0; r < 32; r++) if (!param_known[r]) return 1'b0;
            return 1'b1;
        endfunction

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        function void power_on_reset();
            locked = 1'b0;
            capture_index = 0;
            capture_round = 0;
            in_window = 1'b0;
            loop_runs = 1'b0;
            window_dirty = 1'b0;
            integ_valid = 1'b0;
            integ_bank = 0;
            integ_bank_known = 1'b0;
            read_bank_known = 1'b0;
            write_bank_known = 1'b0;
            setpoint_valid = 1'b0;
            offered = 1'b0;
            loop_enable = 1'b0;
            status_discard = 1'b0;
            status_underrun = 1'b0;
            status_saturated = 1'b0;
            saturated_known = 1'b1;
            sat_event = 0;
            sat_serial.delete();
            sat_decided.delete();
            sat_clamp.delete();
            sat_cleared.delete();
            sat_open_at.delete();
            sat_close_at.delete();
            windows = 0;
            sequence_number = 0;
            flag_setpoint_drop = 1'b0;
            flag_command_drop = 1'b0;
            core_blocked = 1'b0;
            discard_pending = 1'b0;
            discard_known = 1'b1;
            readout_reset();
            for (int c = 0; c < CANTILEVERS; c++) begin
                integ[c] = 0;
                drive[c] = 0;
                setpoint_active[c] = 0;
                setpoint_offered[c] = 0;
                acc_i[c] = 0;
                acc_q[c] = 0;
            end
        endfunction

        // A reset within ROWS_WRITTEN_CYCLES of a window's last pair can cut the
        // writes of its last rows
        function void readout_cut();
            bank_known[read_bank] = 1'b0;
            for (int c = 0; c < CANTILEVERS; c++) bank_seen_valid[read_bank][c] = 1'b0;
        endfunction

        // READs go to bank 1 and the next window to bank 0
        function void readout_reset();
            read_bank = 1;
            write_bank = 0;
            core_fresh = 1'b1;
        endfunction

        // The window in progress and an offered setpoint frame are lost, the
        // capture keeps its lock. The loss is reported by the first pair after
        // the reset, unless that pair is round 0, index 0.
        function void core_reset();
            saturation_cut();
            in_window = 1'b0;
            discard_pending = 1'b0;
            readout_reset();
            offered = 1'b0;
            integ_valid = 1'b0;
            integ_bank_known = 1'b0;
            read_bank_known = 1'b0;
            write_bank_known = 1'b0;
            setpoint_valid = 1'b0;
            windows = 0;
        endfunction

        function void adc_reset();
            saturation_cut();
            discard_pending = in_window;
            in_window = 1'b0;
            locked = 1'b0;
        endfunction

        function void host_reset();
            sequence_number = 0;
            flag_setpoint_drop = 1'b0;
            flag_command_drop = 1'b0;
            offered = 1'b0;
        endfunction

        // A window that loses a pair changes nothing but STATUS.discard. A
        // frame error or a lost pair sets the flag between windows as well.
        function void discard_window();
            if (in_window) begin
                saturation_cut();
                in_window = 1'b0;
            end
            flag_discard();
        endfunction

        function void flag_discard();
            status_discard = 1'b1;
            discards++;
        endfunction

        // --------------------------------------------------------------------
        // ADC capture, one sampled cycle
        // --------------------------------------------------------------------

        function int adc_cycle(bit frame0, bit frame1, int sample0, int sample1);
            bit error;
            if (!locked) begin
                if (!(frame0 && frame1)) return 0;
                locked = 1'b1;
                capture_index = 0;
                capture_round = 0;
            end else begin
                capture_index++;
                if (capture_index == LANE_LENGTH) begin
                    capture_index = 0;
                    capture_round = (capture_round + 1) % ROUNDS;
                end
                error = (frame0 != frame1)
                     || (frame0 && frame1 && capture_index != 0)
                     || (!frame0 && !frame1 && capture_index == 0);
                if (error) begin
                    locked = 1'b0;
                    if (core_blocked) return 0;
                    core_fresh = 1'b0;
                    discard_window();
                    return EVENT_DISCARD;
                end
            end
            if (core_blocked) return 0;
            return core_pair(capture_round, capture_index, sample0, sample1);
        endfunction

        function int core_pair(int round, int index, int sample0, int sample1);
            int events;
            events = 0;
            if (discard_pending) begin
                discard_pending = 1'b0;
                flag_discard();
                events |= EVENT_DISCARD;
            end
            if (core_fresh) begin
                core_fresh = 1'b0;
                if (round != 0 || index != 0) begin
                    flag_discard();
                    events |= EVENT_DISCARD;
                end
            end
            if (round == 0 && index == 0) begin
                if (in_window) discard_window();
                in_window = 1'b1;
                write_bank = read_bank ^ 1;
                bank_known[write_bank] = 1'b0;
                for (int c = 0; c < CANTILEVERS; c++) bank_seen_valid[write_bank][c] = 1'b0;
                loop_runs = 1'b0;
                window_dirty = 1'b0;
                serial++;
                for (int c = 0; c < CANTILEVERS; c++) begin
                    acc_i[c] = 0;
                    acc_q[c] = 0;
                end
                events |= EVENT_WINDOW_START;
            end
            if (!in_window) return events;

            accumulate(index, round, sample0);
            accumulate(index + LANE_LENGTH, round, sample1);

            if (round == 15 && index == 0) begin
                events |= EVENT_ROUND15;
                round15();
            end
            if (round == 15 && index == LANE_LENGTH - 1) begin
                events |= EVENT_COMMIT;
                if (loop_runs) events |= EVENT_LOOP_RAN;
                commit();
            end
            return events;
        endfunction

        function void accumulate(int c, int round, int x);
            int a;
            a = (phase_of(c) + 16 * round) & 255;
            acc_i[c] += longint'(x) * longint'(cosine_ref(a));
            acc_q[c] += longint'(x) * longint'(sine_ref(a));
        endfunction

        // Loop decision and setpoint take at the start of round 15
        function void round15();
            loop_runs = loop_enable;
            if (loop_runs) saturation_open();
            if (loop_runs && offered) begin
                setpoint_active = setpoint_offered;
                offered = 1'b0;
                setpoint_valid = 1'b1;
            end
        endfunction

        function void commit();
            heater_frame   heater;
            readback_frame readback;
            in_window = 1'b0;
            windows = (windows + 1) & 16'hFFFF;
            commits++;
            bank_i[write_bank] = acc_i;
            bank_q[write_bank] = acc_q;
            bank_known[write_bank] = !window_dirty;
            read_bank = write_bank;
            if (!loop_runs) return;

            integ_write_bank = integ_read_bank;
            drive_write_bank = drive_read_bank;
            write_bank_known = read_bank_known;
            integ_read_bank = integ;
            drive_read_bank = drive;
            read_bank_known = integ_valid;
            run_loop();
            saturation_decide(loop_clamped);
            loop_commits++;
            integ_valid = 1'b1;
            integ_bank = integ_bank ^ 1;
            corrected_valid = 1'b1;

            heater = new();
            heater.serial = serial;
            heater.words = corrected;
            heater_queue.push_back(heater);

            readback = new();
            readback.serial = serial;
            readback.sequence_number = sequence_number;
            readback.flags = {30'd0, flag_command_drop, flag_setpoint_drop};
            readback.deflection = deflection;
            readback.corrected = corrected;
            readback_queue.push_back(readback);
            sequence_number = (sequence_number + 1) % 128;
            flag_setpoint_drop = 1'b0;
            flag_command_drop = 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Z loop and decoupling
        // --------------------------------------------------------------------

        function void run_loop();
            longint d, e, p, v, u, sum, full;
            loop_clamped = 1'b0;
            for (int c = 0; c < CANTILEVERS; c++) begin
                full = (acc_i[c] * longint'(gain_of(c))) >>> 16;
                d = sat16(full);
                if (full > d) saturations[SAT_D_HIGH]++;
                if (full < d) saturations[SAT_D_LOW]++;

                full = longint'(setpoint_valid ? setpoint_active[c] : 0) - d;
                e = sat16(full);
                if (full > e) saturations[SAT_E_HIGH]++;
                if (full < e) saturations[SAT_E_LOW]++;

                p = (longint'(kp_of(c)) * e) >>> 8;

                full = longint'(integ_valid ? integ[c] : 0) + longint'(ki_of(c)) * e;
                v = sat32(full);
                if (full > v) saturations[SAT_V_HIGH]++;
                if (full < v) saturations[SAT_V_LOW]++;
                if (full != v) loop_clamped = 1'b1;

                full = p + (v >>> 16);
                u = sat16(full);
                if (full > u) saturations[SAT_U_HIGH]++;
                if (full < u) saturations[SAT_U_LOW]++;

                deflection[c] = int'(d);
                integ[c] = int'(v);
                raw_drive[c] = int'(u);
            end
            drive = raw_drive;

            for (int c = 0; c < CANTILEVERS; c++) begin
                sum = 0;
                for (int o = -3; o <= 3; o++) begin
                    if (c + o >= 0 && c + o < CANTILEVERS) begin
                        sum += longint'(coef_of(c, o)) * longint'(raw_drive[c + o]);
                    end
                end
                full = sum >>> 14;
                corrected[c] = int'(sat16(full));
                if (full > corrected[c]) saturations[SAT_W_HIGH]++;
                if (full < corrected[c]) saturations[SAT_W_LOW]++;
            end
        endfunction

        // --------------------------------------------------------------------
        // STATUS.saturated
        // --------------------------------------------------------------------

        // Interface section 3.2 clamps v = sat32(integ + ki * e) of each
        // cantilever; a clamp of any cantilever in a window for which the loop
        // ran sets the bit. At the pins the bit is surely clear for a READ
        // answered before round 15 of the first clamping window began, and
        // surely set for a READ sent after that window's readback frame has
        // been received. sat_event counts the openings and closings of the
        // windows in between, so a READ can tell which ones it overlapped.

        function int saturation_find(int window_serial);
            for (int k = 0; k < sat_serial.size(); k++) begin
                if (sat_serial[k] == window_serial && sat_close_at[k] < 0) return k;
            end
            return -1;
        endfunction

        function void saturation_open();
            // closed entries older than any READ in flight are dropped
            while (sat_serial.size() > 32 && sat_close_at[0] >= 0) begin
                void'(sat_serial.pop_front());
                void'(sat_decided.pop_front());
                void'(sat_clamp.pop_front());
                void'(sat_cleared.pop_front());
                void'(sat_open_at.pop_front());
                void'(sat_close_at.pop_front());
            end
            sat_event++;
            sat_serial.push_back(serial);
            sat_decided.push_back(1'b0);
            sat_clamp.push_back(1'b0);
            sat_cleared.push_back(1'b0);
            sat_open_at.push_back(sat_event);
            sat_close_at.push_back(-1);
        endfunction

        function void saturation_close(int k);
            sat_event++;
            sat_close_at[k] = sat_event;
        endfunction

        // At commit the window's clamps are known. A window with none closes.
        function void saturation_decide(bit clamped);
            int k;
            k = saturation_find(serial);
            if (k < 0) return;
            sat_decided[k] = 1'b1;
            sat_clamp[k] = clamped;
            if (!clamped) saturation_close(k);
        endfunction

        // The readback frame of the window has been received
        function void saturation_resolve(int window_serial);
            int k;
            k = saturation_find(window_serial);
            if (k < 0) return;
            if (sat_clamp[k]) begin
                // a clear written while the window could still clamp leaves
                // the bit either way
                if (sat_cleared[k]) saturated_known = 1'b0;
                else status_saturated = 1'b1;
            end
            saturation_close(k);
        endfunction

        // The loop of a window stopped by a discard or a reset before its
        // commit may have clamped some cantilevers before it stopped. Unless
        // no cantilever can clamp with any error, the bit is unknown.
        function void saturation_cut();
            longint base, reach, ki;
            bit could;
            for (int k = 0; k < sat_serial.size(); k++) begin
                if (sat_close_at[k] >= 0 || sat_decided[k]) continue;
                could = 1'b0;
                for (int c = 0; c < CANTILEVERS; c++) begin
                    base = integ_valid ? longint'(integ[c]) : 64'sd0;
                    ki = longint'(ki_of(c));
                    reach = 64'sd32768 * (ki < 0 ? -ki : ki);
                    if (base + reach > 64'sd2147483647) could = 1'b1;
                    if (base - reach < -64'sd2147483648) could = 1'b1;
                end
                if (could) saturated_known = 1'b0;
                saturation_close(k);
            end
        endfunction

        // Readback frames that will not be sent (host link reset): the bit
        // stays unknown until the next clear
        function void saturation_orphan();
            for (int k = 0; k < sat_serial.size(); k++) begin
                if (sat_close_at[k] >= 0) continue;
                if (!sat_decided[k] || sat_clamp[k]) saturated_known = 1'b0;
                saturation_close(k);
            end
        endfunction

        // Writing 1 to bit 2 clears the bit. A window that may still clamp can
        // set it again at once, which a READ may or may not see.
        function void saturation_clear();
            status_saturated = 1'b0;
            saturated_known = 1'b1;
            for (int k = 0; k < sat_serial.size(); k++) begin
                if (sat_close_at[k] < 0) sat_cleared[k] = 1'b1;
            end
        endfunction

        // Whether a clamp could have set the bit between a READ sent at event
        // count sent_event and now
        function bit saturation_may_set(int sent_event);
            for (int k = 0; k < sat_serial.size(); k++) begin
                if (sat_close_at[k] >= 0 && sat_close_at[k] <= sent_event) continue;
                if (!sat_decided[k] || sat_clamp[k]) return 1'b1;
            end
            return 1'b0;
        endfunction

        // --------------------------------------------------------------------
        // Setpoint frames
        // --------------------------------------------------------------------

        // Returns 0 when the new frame is dropped
        function bit setpoint_start();
            if (offered) begin
                flag_setpoint_drop = 1'b1;
                return 1'b0;
            end
            return 1'b1;
        endfunction

        function void setpoint_done(int values [CANTILEVERS]);
            for (int c = 0; c < CANTILEVERS; c++) setpoint_offered[c] = signed16(16'(values[c]));
            offered = 1'b1;
        endfunction

        // --------------------------------------------------------------------
        // Host commands
        // --------------------------------------------------------------------

        // Returns the soft reset bits of a CONTROL write
        function int write_command(int target, int address, logic [63:0] data);
            case (target)
                TARGET_PARAM: begin
                    param_rows[address] = data;
                    param_known[address] = 1'b1;
                    if (address < 32 && in_window) window_dirty = 1'b1;
                end
                TARGET_COEF: begin
                    coef_rows[address] = data;
                    coef_known[address] = 1'b1;
                end
                TARGET_REGISTERS: begin
                    if (address == REG_CONTROL) begin
                        loop_enable = data[0];
                        return int'(data[3:1]);
                    end
                    if (address == REG_STATUS) begin
                        if (data[0]) begin
                        status_discard = 1'b0;
                        discard_known = 1'b1;
                    end
                        if (data[1]) status_underrun = 1'b0;
                        if (data[2]) saturation_clear();
                    end
                end
                default: ;
            endcase
            return 0;
        endfunction

        // The first READ of a row of unknown content sets what later READs of
        // it must return, until the bank is written again
        function void learn_accum(int bank, int address, logic [63:0] data);
            if (bank_known[bank] || bank_seen_valid[bank][address % 128]) return;
            bank_seen[bank][address % 128] = data;
            bank_seen_valid[bank][address % 128] = 1'b1;
        endfunction

        // A READ of the integrator table while the loop of the last commit
        // still writes it. Rows of the bank being written may be read before
        // or after the loop's write, given as data and other.
        function void read_integ_in_loop(input int address, output logic [63:0] data,
                                         output logic [63:0] other, output logic [63:0] mask);
            int c;
            c = address % 128;
            data = {16'd0, 16'(drive[c]), 32'(integ[c])};
            other = data;
            mask = integ_valid && integ_bank_known ? '1 : '0;
            if ((address / 128) == integ_bank) begin
                other = {16'd0, 16'(drive_write_bank[c]), 32'(integ_write_bank[c])};
                if (!write_bank_known) mask = '0;
            end else begin
                data = {16'd0, 16'(drive_read_bank[c]), 32'(integ_read_bank[c])};
                other = data;
                if (!read_bank_known) mask = '0;
            end
        endfunction

        function logic [31:0] register_value(int address);
            case (address)
                REG_ID:         return CHIP_ID;
                REG_CONTROL:    return {31'd0, loop_enable};
                REG_STATUS:     return {29'd0, status_saturated, status_underrun, status_discard};
                REG_WINDOWS:    return 32'(windows & 16'hFFFF);
                REG_LOOP_STATE: return {29'd0, setpoint_valid, integ_valid, 1'(integ_bank)};
                default:        return 32'd0;
            endcase
        endfunction

        // Expected READ data and the bits that can be judged
        function void read_command(input int target, input int address,
                                   output logic [63:0] data, output logic [63:0] mask);
            data = '0;
            mask = '1;
            case (target)
                TARGET_PARAM: begin
                    data = param_rows[address];
                    if (!param_known[address]) mask = '0;
                end
                TARGET_COEF: begin
                    data = coef_rows[address];
                    if (!coef_known[address]) mask = '0;
                end
                TARGET_INTEG: begin
                    if (integ_valid) begin
                        data = {16'd0, 16'(drive[address % 128]), 32'(integ[address % 128])};
                        if (!integ_bank_known || (address / 128) != integ_bank) mask = '0;
                    end
                end
                TARGET_ACCUM: begin
                    int c;
                    c = address % 128;
                    data = {32'(bank_q[read_bank][c]), 32'(bank_i[read_bank][c])};
                    if (!bank_known[read_bank]) begin
                        data = bank_seen[read_bank][c];
                        if (!bank_seen_valid[read_bank][c]) mask = '0;
                    end
                end
                TARGET_REGISTERS: begin
                    data = 64'(register_value(address));
                    if (address == REG_LOOP_STATE && !integ_bank_known) mask[0] = 1'b0;
                    if (address == REG_STATUS && !discard_known) mask[0] = 1'b0;
                    if (address == REG_STATUS && !saturated_known) mask[2] = 1'b0;
                end
                default: mask = '0;
            endcase
        endfunction

    endclass

endpackage
