diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
             "+test=overflow",
             "+test=tables",
             "+test=iq_readout",
-            "+test=saturation",
+            "+test=saturation,saturation_flag",
             "+test=host_framing"
         ]
     },
diff -ru a/model/cac_model.sv b/model/cac_model.sv
--- a/model/cac_model.sv
+++ b/model/cac_model.sv
@@ -38,7 +38,7 @@
     // ID register fields
     localparam logic [23:0] PART_NUMBER    = 24'h00B1CA;
     localparam logic [3:0]  BASE_REVISION  = 4'hD;
-    localparam logic [3:0]  METAL_REVISION = 4'h0;
+    localparam logic [3:0]  METAL_REVISION = 4'h1;
     localparam logic [31:0] CHIP_ID        = {PART_NUMBER, BASE_REVISION, METAL_REVISION};
 
     // events returned by one ADC cycle
@@ -345,6 +345,21 @@
         bit          status_underrun;
         int          windows;
 
+        // STATUS.saturated (bit 2). A loop window may clamp an integrator
+        // from the start of its round 15 until its readback frame has been
+        // received; until then a READ may return the bit either way. One
+        // entry per loop window that is still open in that sense.
+        bit          status_saturated;
+        bit          saturated_known;
+        int          sat_event;
+        int          sat_serial [$];
+        bit          sat_decided [$];
+        bit          sat_clamp [$];
+        bit          sat_cleared [$];
+        int          sat_open_at [$];
+        int          sat_close_at [$];
+        bit          loop_clamped;
+
         // readback
         int          sequence_number;
         bit          flag_setpoint_drop;
@@ -450,6 +465,15 @@
             loop_enable = 1'b0;
             status_discard = 1'b0;
             status_underrun = 1'b0;
+            status_saturated = 1'b0;
+            saturated_known = 1'b1;
+            sat_event = 0;
+            sat_serial.delete();
+            sat_decided.delete();
+            sat_clamp.delete();
+            sat_cleared.delete();
+            sat_open_at.delete();
+            sat_close_at.delete();
             windows = 0;
             sequence_number = 0;
             flag_setpoint_drop = 1'b0;
@@ -486,6 +510,7 @@
         // capture keeps its lock. The loss is reported by the first pair after
         // the reset, unless that pair is round 0, index 0.
         function void core_reset();
+            saturation_cut();
             in_window = 1'b0;
             discard_pending = 1'b0;
             readout_reset();
@@ -499,6 +524,7 @@
         endfunction
 
         function void adc_reset();
+            saturation_cut();
             discard_pending = in_window;
             in_window = 1'b0;
             locked = 1'b0;
@@ -514,6 +540,7 @@
         // A window that loses a pair changes nothing but STATUS.discard
         function void discard_window();
             if (in_window) begin
+                saturation_cut();
                 in_window = 1'b0;
                 flag_discard();
             end
@@ -620,6 +647,7 @@
         // Loop decision and setpoint take at the start of round 15
         function void round15();
             loop_runs = loop_enable;
+            if (loop_runs) saturation_open();
             if (loop_runs && offered) begin
                 setpoint_active = setpoint_offered;
                 offered = 1'b0;
@@ -646,6 +674,7 @@
             drive_read_bank = drive;
             read_bank_known = integ_valid;
             run_loop();
+            saturation_decide(loop_clamped);
             loop_commits++;
             integ_valid = 1'b1;
             integ_bank = integ_bank ^ 1;
@@ -674,6 +703,7 @@
 
         function void run_loop();
             longint d, e, p, v, u, sum, full;
+            loop_clamped = 1'b0;
             for (int c = 0; c < CANTILEVERS; c++) begin
                 full = (acc_i[c] * longint'(gain_of(c))) >>> 16;
                 d = sat16(full);
@@ -691,6 +721,7 @@
                 v = sat32(full);
                 if (full > v) saturations[SAT_V_HIGH]++;
                 if (full < v) saturations[SAT_V_LOW]++;
+                if (full != v) loop_clamped = 1'b1;
 
                 full = p + (v >>> 16);
                 u = sat16(full);
@@ -718,6 +749,124 @@
         endfunction
 
         // --------------------------------------------------------------------
+        // STATUS.saturated
+        // --------------------------------------------------------------------
+
+        // Interface section 3.2 clamps v = sat32(integ + ki * e) of each
+        // cantilever; a clamp of any cantilever in a window for which the loop
+        // ran sets the bit. At the pins the bit is surely clear for a READ
+        // answered before round 15 of the first clamping window began, and
+        // surely set for a READ sent after that window's readback frame has
+        // been received. sat_event counts the openings and closings of the
+        // windows in between, so a READ can tell which ones it overlapped.
+
+        function int saturation_find(int window_serial);
+            for (int k = 0; k < sat_serial.size(); k++) begin
+                if (sat_serial[k] == window_serial && sat_close_at[k] < 0) return k;
+            end
+            return -1;
+        endfunction
+
+        function void saturation_open();
+            // closed entries older than any READ in flight are dropped
+            while (sat_serial.size() > 32 && sat_close_at[0] >= 0) begin
+                void'(sat_serial.pop_front());
+                void'(sat_decided.pop_front());
+                void'(sat_clamp.pop_front());
+                void'(sat_cleared.pop_front());
+                void'(sat_open_at.pop_front());
+                void'(sat_close_at.pop_front());
+            end
+            sat_event++;
+            sat_serial.push_back(serial);
+            sat_decided.push_back(1'b0);
+            sat_clamp.push_back(1'b0);
+            sat_cleared.push_back(1'b0);
+            sat_open_at.push_back(sat_event);
+            sat_close_at.push_back(-1);
+        endfunction
+
+        function void saturation_close(int k);
+            sat_event++;
+            sat_close_at[k] = sat_event;
+        endfunction
+
+        // At commit the window's clamps are known. A window with none closes.
+        function void saturation_decide(bit clamped);
+            int k;
+            k = saturation_find(serial);
+            if (k < 0) return;
+            sat_decided[k] = 1'b1;
+            sat_clamp[k] = clamped;
+            if (!clamped) saturation_close(k);
+        endfunction
+
+        // The readback frame of the window has been received
+        function void saturation_resolve(int window_serial);
+            int k;
+            k = saturation_find(window_serial);
+            if (k < 0) return;
+            if (sat_clamp[k]) begin
+                // a clear written while the window could still clamp leaves
+                // the bit either way
+                if (sat_cleared[k]) saturated_known = 1'b0;
+                else status_saturated = 1'b1;
+            end
+            saturation_close(k);
+        endfunction
+
+        // The loop of a window stopped by a discard or a reset before its
+        // commit may have clamped some cantilevers before it stopped. Unless
+        // no cantilever can clamp with any error, the bit is unknown.
+        function void saturation_cut();
+            longint base, reach, ki;
+            bit could;
+            for (int k = 0; k < sat_serial.size(); k++) begin
+                if (sat_close_at[k] >= 0 || sat_decided[k]) continue;
+                could = 1'b0;
+                for (int c = 0; c < CANTILEVERS; c++) begin
+                    base = integ_valid ? longint'(integ[c]) : 64'sd0;
+                    ki = longint'(ki_of(c));
+                    reach = 64'sd32768 * (ki < 0 ? -ki : ki);
+                    if (base + reach > 64'sd2147483647) could = 1'b1;
+                    if (base - reach < -64'sd2147483648) could = 1'b1;
+                end
+                if (could) saturated_known = 1'b0;
+                saturation_close(k);
+            end
+        endfunction
+
+        // Readback frames that will not be sent (host link reset): the bit
+        // stays unknown until the next clear
+        function void saturation_orphan();
+            for (int k = 0; k < sat_serial.size(); k++) begin
+                if (sat_close_at[k] >= 0) continue;
+                if (!sat_decided[k] || sat_clamp[k]) saturated_known = 1'b0;
+                saturation_close(k);
+            end
+        endfunction
+
+        // Writing 1 to bit 2 clears the bit. A window that may still clamp can
+        // set it again at once, which a READ may or may not see.
+        function void saturation_clear();
+            status_saturated = 1'b0;
+            saturated_known = 1'b1;
+            for (int k = 0; k < sat_serial.size(); k++) begin
+                if (sat_close_at[k] < 0) sat_cleared[k] = 1'b1;
+            end
+        endfunction
+
+        // Whether a clamp could have set the bit between a READ sent at event
+        // count sent_event and now
+        function bit saturation_may_set(int sent_event);
+            for (int k = 0; k < sat_serial.size(); k++) begin
+                if (sat_close_at[k] >= 0 && sat_close_at[k] <= sent_event) continue;
+                if (!sat_decided[k] || sat_clamp[k]) return 1'b1;
+            end
+            return 1'b0;
+        endfunction
+
+        // --------------------------------------------------------------------
         // Setpoint frames
         // --------------------------------------------------------------------
 
@@ -762,6 +911,7 @@
                         discard_known = 1'b1;
                     end
                         if (data[1]) status_underrun = 1'b0;
+                        if (data[2]) saturation_clear();
                     end
                 end
                 default: ;
@@ -801,7 +951,7 @@
             case (address)
                 REG_ID:         return CHIP_ID;
                 REG_CONTROL:    return {31'd0, loop_enable};
-                REG_STATUS:     return {30'd0, status_underrun, status_discard};
+                REG_STATUS:     return {29'd0, status_saturated, status_underrun, status_discard};
                 REG_WINDOWS:    return 32'(windows & 16'hFFFF);
                 REG_LOOP_STATE: return {29'd0, setpoint_valid, integ_valid, 1'(integ_bank)};
                 default:        return 32'd0;
@@ -841,6 +991,7 @@
                     data = 64'(register_value(address));
                     if (address == REG_LOOP_STATE && !integ_bank_known) mask[0] = 1'b0;
                     if (address == REG_STATUS && !discard_known) mask[0] = 1'b0;
+                    if (address == REG_STATUS && !saturated_known) mask[2] = 1'b0;
                 end
                 default: mask = '0;
             endcase
diff -ru a/tb/biwa_cac_tb.sv b/tb/biwa_cac_tb.sv
--- a/tb/biwa_cac_tb.sv
+++ b/tb/biwa_cac_tb.sv
@@ -330,6 +330,33 @@
         end
     endfunction
 
+    // STATUS.saturated. Gains of zero make every deflection 0, so with
+    // every setpoint at FLAG_SETPOINT each error is FLAG_SETPOINT and each
+    // integrator moves by ki * FLAG_SETPOINT in a loop window. Cantilever
+    // 127 takes FLAG_KI_RAIL, which brings it to 2 * 32767 * 32767 in two
+    // windows, 131,069 below the rail; the others stay far from it.
+    localparam int FLAG_SETPOINT = 32767;
+    localparam int FLAG_KI_RAIL  = 32767;
+    localparam int FLAG_KI_126   = 31;
+
+    function automatic void plan_flag();
+        for (int c = 0; c < CANTILEVERS; c++) begin
+            plan_phase[c] = rand_range(0, 255);
+            signal_phase[c] = plan_phase[c];
+            amplitude[c] = 3000.0;
+            plan_gain[c] = 0;
+            plan_kp[c] = 0;
+            plan_ki[c] = rand_range(100, 1000);
+            for (int k = 0; k < TAPS; k++) plan_coef[c][k] = 0;
+            plan_coef[c][3] = 16384;
+            setpoint_plan[c] = FLAG_SETPOINT;
+        end
+        plan_ki[126] = FLAG_KI_126;
+        plan_ki[127] = FLAG_KI_RAIL;
+        signal_kind = SIGNAL_FIXED;
+        noise_level = 0;
+    endfunction
+
     // Known phases: the signal sits on, across or against the reference
     function automatic void plan_readout();
         for (int c = 0; c < CANTILEVERS; c++) begin
@@ -622,6 +649,7 @@
         int          values [CANTILEVERS];
         bit          optional;
         bit          in_loop;
+        bit          strict;
         bit          accepted;
         bit          sent;
         bit          void_hooks;
@@ -634,6 +662,7 @@
             data = '0;
             optional = 1'b0;
             in_loop = 1'b0;
+            strict = 1'b0;
             accepted = 1'b0;
             sent = 1'b0;
             void_hooks = 1'b0;
@@ -652,6 +681,9 @@
         int          learn_accum;
         int          loop_commits;
         real         deadline;
+        bit          status_read;
+        int          sat_event;
+        bit          strict;
     endclass
 
     host_packet     host_queue [$];
@@ -757,6 +789,9 @@
         r.learn_accum = -1;
         r.loop_commits = model.loop_commits;
         r.deadline = $realtime + 10000.0;
+        r.status_read = (p.target == TARGET_REGISTERS && p.address == REG_STATUS);
+        r.sat_event = model.sat_event;
+        r.strict = p.strict;
         if (p.in_loop) begin
             model.read_integ_in_loop(p.address, r.data, r.other, r.mask);
             response_q.push_back(r);
@@ -859,6 +894,7 @@
         end
         expected = readback_q.pop_front();
         void'(readback_deadline.pop_front());
+        model.saturation_resolve(expected.serial);
         if (verbose) $display("[%0.3f ns] readback frame of window %0d", $realtime, expected.serial);
         bytes = readback_packet(expected.sequence_number, expected.flags, expected.deflection, expected.corrected);
         shown = 0;
@@ -925,6 +961,15 @@
             end
             model.learn_accum(r.learn_accum, address, data);
         end
+        // STATUS.saturated may have been set by a window that could clamp
+        // between the READ's last byte and its answer
+        if (r.status_read) begin
+            if (!model.saturated_known) r.mask[2] = 1'b0;
+            else if (model.saturation_may_set(r.sat_event)) r.other = r.data | 64'h4;
+            if (r.strict && (r.mask[2] == 1'b0 || r.other != r.data)) begin
+                schedule_error($sformatf("STATUS READ planned with a known bit 2 answered while a clamp could set it (mask 0x%0h)", r.mask));
+            end
+        end
         if ((data & r.mask) != (r.data & r.mask) && (data & r.mask) != (r.other & r.mask)) begin
             if (r.other != r.data) begin
                 fail($sformatf("READ target %0d row %0d expected 0x%016h or 0x%016h got 0x%016h (mask 0x%016h)",
@@ -1207,6 +1252,7 @@
             if (response_q.size() > 0) schedule_error("host reset with READs outstanding");
             if (near_window_end(t, 200.0, 1000.0)) schedule_error("host reset next to a window end");
             model.host_reset();
+            model.saturation_orphan();
             link_boundaries(soft_end_early, soft_end_late, 1'b0);
             tx_cut_from = start_early - HOST_PERIOD;
             tx_idle_from = start_late;
@@ -1273,6 +1319,18 @@
         test_mode_done = 1'b1;
     end
 
+    function automatic void split_tests(string list, ref string names [$]);
+        int from;
+        names.delete();
+        from = 0;
+        for (int i = 0; i <= list.len(); i++) begin
+            if (i == list.len() || list[i] == ",") begin
+                names.push_back(list.substr(from, i - 1));
+                from = i + 1;
+            end
+        end
+    endfunction
+
     // ========================================================================
     // Sequences
     // ========================================================================
@@ -1905,6 +1963,9 @@
             stop = gen_window_start + WINDOW_NS;
             wait_until(stop - 200.0);
             @(posedge core_clk);
+            // off the edge, so that the DAC check's delay at this edge takes
+            // the old period whatever order the simulator runs them in
+            #0.1;
             core_period = 230.0;
             model.discard_window();
             model.core_blocked = 1'b1;
@@ -2063,6 +2124,181 @@
                      model.saturations[8], model.saturations[9]);
         endtask
 
+        // --------------------------------------------------------------------
+        // STATUS.saturated (release 1.2)
+        // --------------------------------------------------------------------
+
+        // A STATUS READ whose bit 2 the model must know when it is answered
+        task automatic expect_status(logic [2:0] bits, string why);
+            host_packet p;
+            if (model.register_value(REG_STATUS) != 32'(bits)) begin
+                schedule_error($sformatf("STATUS planned as %03b (%s), model has %03b", bits, why,
+                                         model.register_value(REG_STATUS)));
+            end
+            if (verbose) $display("[%0.3f ns] STATUS expected %03b: %s", $realtime, bits, why);
+            while (outstanding_reads >= READ_LIMIT) @(posedge host_rx_clk);
+            p = make_read(TARGET_REGISTERS, REG_STATUS);
+            p.strict = 1'b1;
+            send(p);
+        endtask
+
+        task automatic write_status(logic [2:0] bits);
+            write_row(TARGET_REGISTERS, REG_STATUS, 64'(bits));
+        endtask
+
+        task automatic write_param_row(int r);
+            if (model.loop_enable) schedule_error("parameter row written with loop_enable set");
+            pack_tables(1'b0);
+            write_row(TARGET_PARAM, r, param_plan[r]);
+        endtask
+
+        // READs of row 127 of the bank that the loop of the last commit
+        // reads, while that loop runs through its last cantilevers and the
+        // flush slots, so that the host READ also loads the integrator
+        // operand. One READ is left free for a STATUS READ behind them.
+        task automatic stream_row127(real until_wt);
+            host_packet p;
+            wait_window_time(150.0);
+            while (window_time($realtime) < until_wt) begin
+                while (outstanding_reads >= READ_LIMIT - 1) @(posedge host_rx_clk);
+                if (window_time($realtime) >= until_wt) break;
+                p = make_read(TARGET_INTEG, (model.integ_bank ^ 1) * 128 + 127);
+                p.in_loop = 1'b1;
+                send(p);
+            end
+        endtask
+
+        // A frame error at round 3 discards the window and sets bit 0
+        task automatic discard_one();
+            wait_window_time(300.0);
+            inject_frame_error(3, 17, ERROR_EXTRA_FRAME);
+            wait_next_window();
+        endtask
+
+        // Integrator clamps that the model has counted, over all tests of the run
+        function automatic int integrator_clamps();
+            return model.saturations[SAT_V_HIGH] + model.saturations[SAT_V_LOW];
+        endfunction
+
+        function automatic longint flush_sum();
+            return longint'(model.integ[127]) + longint'(FLAG_KI_126) * longint'(FLAG_SETPOINT);
+        endfunction
+
+        task automatic run_saturation_flag();
+            int clamps_before;
+            clamps_before = integrator_clamps();
+            plan_flag();
+            pack_tables(1'b0);
+            power_on();
+            read_row(TARGET_REGISTERS, REG_ID);
+            configure_tables();
+            expect_status(3'b000, "after rst_n");
+
+            // Loop windows A and B bring integ[127] to 2 * 32767 * 32767
+            wait_window_time(300.0);
+            send(make_setpoints(1'b0));
+            set_control(4'b0001);
+
+            // While no readback frame holds the link, so that the answer
+            // gives the bank before the READs of row 127
+            wait_window_time(4500.0);
+            read_row(TARGET_REGISTERS, REG_LOOP_STATE);
+
+            // Window C: the loop is held off at round 15 only long enough to
+            // load row 127 again, now with ki[127] = 0. From C on, cantilever
+            // 127 keeps its integrator 131,069 below the rail, while the flush
+            // slots, which take ki[126] = 31 from row 127 and the integrator
+            // operand last loaded (row 127, or a host READ of it), add
+            // 1,015,777 to it. No cantilever clamps.
+            wait_next_window();
+            wait_next_window();
+            wait_window_time(200.0);
+            set_control(4'b0000);
+            wait_window_time(4400.0);
+            read_integ(127);
+            expect_status(3'b000, "two loop windows without a clamp");
+            plan_ki[127] = 0;
+            write_param_row(64 + 63);
+            set_control(4'b0001);
+            if (model.integ[127] != 2 * FLAG_KI_RAIL * FLAG_SETPOINT) schedule_error("integ[127] not 131,069 below the rail");
+            if (flush_sum() <= 64'sd2147483647) schedule_error("the flush slots' sum would not clamp");
+
+            // Loop windows C, D and E, with READs of row 127 while their loops
+            // reach the flush slots
+            for (int n = 0; n < 3; n++) begin
+                wait_next_window();
+                stream_row127(3300.0);
+                if (n == 2) set_control(4'b0000);
+                wait_window_time(4500.0);
+                expect_status(3'b000, "no cantilever clamps, the flush slots' sums would");
+            end
+            if (integrator_clamps() != clamps_before) begin
+                schedule_error("an integrator clamped in the run meant to have none");
+            end
+            if (flush_sum() <= 64'sd2147483647) schedule_error("the flush slots' sum would not clamp");
+
+            // Window G: ki[127] = 32767 again, so cantilever 127 clamps. The
+            // readback frame of E has gone, so a READ near the end of G is
+            // answered before G's round 15 and reads 0.
+            wait_next_window();
+            wait_window_time(300.0);
+            plan_ki[127] = FLAG_KI_RAIL;
+            write_param_row(64 + 63);
+            set_control(4'b0001);
+            wait_window_time(8000.0);
+            expect_status(3'b000, "answered before round 15 of the first clamping window");
+
+            // Windows H and I run no loop. G's readback frame is received early
+            // in I, and a READ after it reads 1.
+            wait_next_window();
+            wait_window_time(200.0);
+            set_control(4'b0000);
+            if (integrator_clamps() == clamps_before) schedule_error("window G did not clamp");
+            wait_window_time(4500.0);
+            read_row(TARGET_REGISTERS, REG_STATUS);
+            wait_next_window();
+            wait_window_time(4500.0);
+            expect_status(3'b100, "READ sent after the clamping window's readback frame");
+
+            // bits 0 and 1 leave bit 2 alone, and bit 2 leaves bit 0 alone
+            discard_one();
+            wait_window_time(4500.0);
+            expect_status(3'b101, "discard set by a frame error");
+            write_status(3'b001);
+            expect_status(3'b100, "writing bit 0 leaves bit 2");
+            write_status(3'b010);
+            expect_status(3'b100, "writing bit 1 leaves bit 2");
+            discard_one();
+            wait_window_time(4500.0);
+            expect_status(3'b101, "discard set again");
+            write_status(3'b100);
+            expect_status(3'b001, "writing bit 2 clears it and leaves bit 0");
+
+            // no clamp in the next window, so bit 2 stays clear
+            wait_next_window();
+            wait_window_time(4500.0);
+            expect_status(3'b001, "no clamp since the clear");
+            write_status(3'b001);
+            expect_status(3'b000, "bit 0 cleared");
+
+            // a new clamp sets it again
+            wait_next_window();
+            wait_window_time(300.0);
+            set_control(4'b0001);
+            wait_window_time(8000.0);
+            expect_status(3'b000, "answered before round 15 of the new clamping window");
+            wait_next_window();
+            wait_window_time(200.0);
+            set_control(4'b0000);
+            wait_next_window();
+            wait_window_time(4500.0);
+            expect_status(3'b100, "set again by the new clamp");
+            write_status(3'b111);
+            expect_status(3'b000, "all cleared");
+            $display("saturation flag: integ[127] %0d, flush sum %0d, integrator clamps %0d",
+                     model.integ[127], flush_sum(), integrator_clamps() - clamps_before);
+        endtask
+
         task automatic run_host_framing();
             byte_queue_t bytes;
             int received;
@@ -2160,8 +2396,27 @@
             window_traffic(SIGNAL_PLANT, 1'b1, 1'b0);
         endtask
 
+        // +test= takes one test, or several separated by commas, which run
+        // in turn in one simulation, each from its own rst_n, so that the
+        // bench stays within its twelve runs
         task automatic start();
-            case (test_name)
+            string names [$];
+            split_tests(test_name, names);
+            for (int k = 0; k < names.size(); k++) begin
+                if (k > 0) begin
+                    drain();
+                    integ_streaming = 1'b0;
+                    idle_random = 1'b0;
+                    for (int c = 0; c < CANTILEVERS; c++) amplitude_step[c] = 0.0;
+                end
+                $display("test %s", names[k]);
+                run_test(names[k]);
+            end
+            finish_run();
+        endtask
+
+        task automatic run_test(string name);
+            case (name)
                 "sustained":    run_sustained(1'b0);
                 "power_virus":  run_sustained(1'b1);
                 "reset_core":   run_reset_core();
@@ -2174,9 +2429,9 @@
                 "iq_readout":   run_iq_readout();
                 "saturation":   run_saturation();
                 "host_framing": run_host_framing();
-                default: fail({"unknown test ", test_name});
+                "saturation_flag": run_saturation_flag();
+                default: fail({"unknown test ", name});
             endcase
-            finish_run();
         endtask
 
     endclass
@@ -2194,6 +2449,11 @@
         keep_going = $test$plusargs("keep_going");
         verbose = $test$plusargs("verbose");
         void'($urandom(seed));
+        begin
+            string names [$];
+            split_tests(test_name, names);
+            watchdog_ns = watchdog_ns * real'(names.size());
+        end
         model = new();
         host_current = null;
         host_first_pending = null;
