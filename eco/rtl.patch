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
diff -ru a/rtl/dup_loader.sv b/rtl/dup_loader.sv
--- a/rtl/dup_loader.sv
+++ b/rtl/dup_loader.sv
@@ -122,7 +122,7 @@
     .word_ready(tof_word_ready),
     .word_bank(tof_word_bank),
     .word_offset(tof_word_offset),
-    .word_data(tof_word_data),
+    .word_out(tof_word_data),
     .packet_index(tof_index),
     .packet_open(tof_open),
     .packet_closed(tof_closed),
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
@@ -13,7 +13,7 @@
   input  logic        word_ready,
   output logic [1:0]  word_bank,
   output logic [6:0]  word_offset,
-  output logic [63:0] word_data,
+  output logic [63:0] word_out,
   output logic [7:0]  packet_index,
   output logic        packet_open,
   output logic        packet_closed,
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
 
@@ -90,6 +92,16 @@
   logic [23:0] low_sample;
   logic        complete_word;
 
+  // A sample below the confidence floor is taken as a padded one. The
+  // comparison is registered beside each half of the word as a keep flag, and
+  // a half whose flag is clear leaves the loader as zeros.
+  logic [7:0]  floor_value;
+  logic        below_floor;
+  logic        keep_low;
+  logic        keep_word;
+  logic [63:0] word_data;
+
+  assign below_floor = tof_data[23:16] < floor_value;
   assign sample = padding ? 24'd0 : tof_data[23:0];
   assign complete_word = new_sample && count[0];
 
@@ -112,6 +124,7 @@
 
   always_ff @(posedge low_clk) begin
     low_sample <= sample;
+    keep_low <= !below_floor;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -125,11 +138,14 @@
   end
 
   always_ff @(posedge word_clk) begin
-    word_data <= {8'd0, sample, 8'd0, low_sample};
+    word_data <= {8'd0, sample, 8'd0, keep_low ? low_sample : 24'd0};
+    keep_word <= !below_floor;
     word_bank <= count[2:1];
     word_offset <= 7'd105 + 7'(count[7:3]);
   end
 
+  assign word_out = {word_data[63:56], keep_word ? word_data[55:32] : 24'd0, word_data[31:0]};
+
   assign idle = !padding && !word_valid;
 
   // configuration registers
@@ -157,6 +173,14 @@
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
