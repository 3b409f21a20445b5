diff -ru a/rtl/dup_fab_tof.sv b/rtl/dup_fab_tof.sv
--- a/rtl/dup_fab_tof.sv
+++ b/rtl/dup_fab_tof.sv
@@ -70,7 +70,13 @@
       end
       BEAT_CONFIG: begin
         has_main = !discard;
-        main_kind = beat_data[27:26] == 2'b00 ? TOF_CONFIG : TOF_ERROR;
+        if (beat_data[27:26] == 2'b00) begin
+          main_kind = TOF_CONFIG;
+        end else if (beat_data[27:24] == 4'd4) begin
+          main_kind = TOF_FLOOR;
+        end else begin
+          main_kind = TOF_ERROR;
+        end
         close_after = beat_last && open && !discard;
       end
       default: begin
diff -ru a/rtl/dup_pkg.sv b/rtl/dup_pkg.sv
--- a/rtl/dup_pkg.sv
+++ b/rtl/dup_pkg.sv
@@ -46,6 +46,7 @@
   localparam logic [2:0] TOF_CONFIG = 3'd4;
   localparam logic [2:0] TOF_CLOSE_SHORT = 3'd5;
   localparam logic [2:0] TOF_ERROR = 3'd6;
+  localparam logic [2:0] TOF_FLOOR = 3'd7;
 
   // configuration defaults
   localparam logic signed [2:0] LAMBDA_EXP_DEFAULT = 3'sd0;
diff -ru a/rtl/dup_tof_loader.sv b/rtl/dup_tof_loader.sv
--- a/rtl/dup_tof_loader.sv
+++ b/rtl/dup_tof_loader.sv
@@ -36,6 +36,7 @@
   logic       open_packet;
   logic       close_short;
   logic       write_config;
+  logic       write_floor;
 
   // a sample that completes a word waits while the previous word is still
   // held, so the check uses only registered state.
@@ -47,6 +48,7 @@
   assign open_packet = take_entry && !packet_open && tof_kind == TOF_HEADER;
   assign close_short = take_entry && packet_open && tof_kind == TOF_CLOSE_SHORT;
   assign write_config = take_entry && tof_kind == TOF_CONFIG;
+  assign write_floor = take_entry && tof_kind == TOF_FLOOR;
   assign tof_pop = take_entry;
   assign error_event = take_entry && (tof_kind == TOF_SAMPLE_SHORT || tof_kind == TOF_CLOSE_SHORT || tof_kind == TOF_ERROR);
 
@@ -90,7 +92,12 @@
   logic [23:0] low_sample;
   logic        complete_word;
 
-  assign sample = padding ? 24'd0 : tof_data[23:0];
+  // a sample below the confidence floor is taken as a padded one
+  logic [7:0] floor_value;
+  logic       below_floor;
+
+  assign below_floor = tof_data[23:16] < floor_value;
+  assign sample = padding || below_floor ? 24'd0 : tof_data[23:0];
   assign complete_word = new_sample && count[0];
 
   logic        low_clk;
@@ -157,6 +164,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_value <= 8'd0;
+    end else if (write_floor) begin
+      floor_value <= tof_data[7:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (new_sample && last_sample) begin
       tile_lambda_exp <= lambda_exp;
