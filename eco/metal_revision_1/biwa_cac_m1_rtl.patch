diff -ru a/rtl/cac_core.sv b/rtl/cac_core.sv
--- a/rtl/cac_core.sv
+++ b/rtl/cac_core.sv
@@ -301,6 +301,7 @@
     logic        loop_enable;
     logic        evt_discard;
     logic        evt_underrun;
+    logic        evt_saturate;
     logic [15:0] window_count;
     logic        integ_bank;
     logic        integ_valid;
@@ -332,6 +333,7 @@
         .loop_enable    (loop_enable),
         .evt_discard    (evt_discard),
         .evt_underrun   (evt_underrun),
+        .evt_saturate   (evt_saturate),
         .window_count   (window_count),
         .integ_bank     (integ_bank),
         .integ_valid    (integ_valid),
@@ -408,6 +410,7 @@
         .loop_enable    (loop_enable),
         .evt_discard    (evt_discard),
         .evt_underrun   (evt_underrun),
+        .evt_saturate   (evt_saturate),
         .window_count   (window_count),
         .integ_bank     (integ_bank),
         .integ_valid    (integ_valid),
diff -ru a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -30,6 +30,7 @@
     output logic        loop_enable,
     input  logic        evt_discard,
     input  logic        evt_underrun,
+    input  logic        evt_saturate,
     input  logic [15:0] window_count,
     input  logic        integ_bank,
     input  logic        integ_valid,
@@ -143,6 +144,7 @@
 
     logic       status_discard_q;
     logic       status_underrun_q;
+    logic       status_saturated_q;
     logic       soft_core_q;
     logic       soft_adc_q;
     logic       soft_host_q;
@@ -159,9 +161,10 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            loop_enable       <= 1'b0;
-            status_discard_q  <= 1'b0;
-            status_underrun_q <= 1'b0;
+            loop_enable        <= 1'b0;
+            status_discard_q   <= 1'b0;
+            status_underrun_q  <= 1'b0;
+            status_saturated_q <= 1'b0;
         end else begin
             if (control_write) begin
                 loop_enable <= data_q[0];
@@ -176,6 +179,11 @@
             end else if (status_write && data_q[1]) begin
                 status_underrun_q <= 1'b0;
             end
+            if (evt_saturate) begin
+                status_saturated_q <= 1'b1;
+            end else if (status_write && data_q[2]) begin
+                status_saturated_q <= 1'b0;
+            end
         end
     end
 
@@ -224,7 +232,7 @@
     logic [3:0] metal_value;
 
     metal_revision #(
-        .VALUE (4'h0)
+        .VALUE (4'h1)
     ) u_metal_revision (
         .revision (metal_value)
     );
@@ -241,7 +249,7 @@
         case (addr_q)
             ADDR_ID:         register_value = {PART_NUMBER, BASE_REVISION, metal_value};
             ADDR_CONTROL:    register_value = {31'd0, loop_enable};
-            ADDR_STATUS:     register_value = {30'd0, status_underrun_q, status_discard_q};
+            ADDR_STATUS:     register_value = {29'd0, status_saturated_q, status_underrun_q, status_discard_q};
             ADDR_WINDOWS:    register_value = {16'd0, window_count};
             ADDR_LOOP_STATE: register_value = {29'd0, setpoint_valid, integ_valid, integ_bank};
             default:         register_value = '0;
diff -ru a/rtl/core_datapath.sv b/rtl/core_datapath.sv
--- a/rtl/core_datapath.sv
+++ b/rtl/core_datapath.sv
@@ -20,6 +20,7 @@
     input  logic        loop_enable,
     output logic        evt_discard,
     output logic        evt_underrun,
+    output logic        evt_saturate,
     output logic [15:0] window_count,
     output logic        integ_bank,
     output logic        integ_valid,
@@ -340,6 +341,7 @@
         .drive_valid        (drive_valid),
         .drive_out          (raw_drive),
         .deflection_out     (deflection),
+        .saturate           (evt_saturate),
         .host_request       (target_integ),
         .host_addr          (tbl_addr),
         .host_ack           (integ_ack),
diff -ru a/rtl/pi_unit.sv b/rtl/pi_unit.sv
--- a/rtl/pi_unit.sv
+++ b/rtl/pi_unit.sv
@@ -32,6 +32,7 @@
     output logic        drive_valid,
     output logic [15:0] drive_out,
     output logic [15:0] deflection_out,
+    output logic        saturate,
     // host reads of the integrator table
     input  logic        host_request,
     input  logic [7:0]  host_addr,
@@ -243,6 +244,10 @@
         end
     end
 
+    // A clamp of a cantilever's integrator. The sum is live in idle cycles and
+    // in the flush slots, which read no integrator row, so both are masked.
+    assign saturate = stage_valid[13] & ~slot2[7] & (v_full[32] != v_full[31]);
+
     assign early_valid = stage_valid[13];
     assign early_slot = slot2;
     assign drive_valid = stage_valid[15];
