diff -ruN a/rtl/north/londrina.sv b/rtl/north/londrina.sv
--- a/rtl/north/londrina.sv
+++ b/rtl/north/londrina.sv
@@ -77,12 +77,15 @@
   // status lane index k is the input of u_pgk from above
   logic sd_ready [GROUPS+1];
   logic sd_error [GROUPS+1];
+  logic lane_clear;
 
+  // The clear crosses the strip beside the partitions, on a net of its own.
   status_output u_status_output (
     .clk          (clk),
     .rst_n        (rst_n_q),
     .lane_ready   (sd_ready[0]),
     .lane_error   (sd_error[0]),
+    .lane_clear   (lane_clear),
     .st_dac_ready (st_dac_ready),
     .st_error     (st_error)
   );
@@ -347,6 +350,7 @@
 
   logic [31:0] ratio;
   logic        decoder_error;
+  logic        decoder_clear;
 
   pkt_decoder #(
     .PATHS (PATHS)
@@ -362,7 +366,8 @@
     .cfg_index   (bc_cfg_index[GROUPS]),
     .cfg_data    (bc_cfg_data[GROUPS]),
     .ratio       (ratio),
-    .error_pulse (decoder_error)
+    .error_pulse (decoder_error),
+    .clear_pulse (decoder_clear)
   );
 
   // ---------------------------------------------------------------------------
@@ -404,8 +409,10 @@
     .ready_sync      (ready_sync),
     .decoder_error   (decoder_error),
     .resampler_error (resampler_error),
+    .decoder_clear   (decoder_clear),
     .lane_ready      (sd_ready[GROUPS]),
-    .lane_error      (sd_error[GROUPS])
+    .lane_error      (sd_error[GROUPS]),
+    .lane_clear      (lane_clear)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/north/status_output.sv b/rtl/north/status_output.sv
--- a/rtl/north/status_output.sv
+++ b/rtl/north/status_output.sv
@@ -7,6 +7,7 @@
 
   input  logic lane_ready,
   input  logic lane_error,
+  input  logic lane_clear,
 
   output logic st_dac_ready,
   output logic st_error
@@ -18,7 +19,7 @@
       st_error     <= 1'b0;
     end else begin
       st_dac_ready <= lane_ready;
-      st_error     <= st_error || lane_error;
+      st_error     <= (st_error && !lane_clear) || lane_error;
     end
   end
 
diff -ruN a/rtl/north/status_source.sv b/rtl/north/status_source.sv
--- a/rtl/north/status_source.sv
+++ b/rtl/north/status_source.sv
@@ -8,18 +8,22 @@
   input  logic ready_sync,
   input  logic decoder_error,
   input  logic resampler_error,
+  input  logic decoder_clear,
 
   output logic lane_ready,
-  output logic lane_error
+  output logic lane_error,
+  output logic lane_clear
 );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lane_ready <= 1'b0;
       lane_error <= 1'b0;
+      lane_clear <= 1'b0;
     end else begin
       lane_ready <= ready_sync;
       lane_error <= decoder_error || resampler_error;
+      lane_clear <= decoder_clear;
     end
   end
 
diff -ruN a/rtl/top/pkt_decoder.sv b/rtl/top/pkt_decoder.sv
--- a/rtl/top/pkt_decoder.sv
+++ b/rtl/top/pkt_decoder.sv
@@ -18,7 +18,8 @@
   output logic [31:0] cfg_data,
 
   output logic [31:0] ratio,
-  output logic        error_pulse
+  output logic        error_pulse,
+  output logic        clear_pulse
 );
 
   // ---------------------------------------------------------------------------
@@ -32,6 +33,7 @@
   localparam logic [3:0] TYPE_STEP   = 4'h5;
   localparam logic [3:0] TYPE_COEF   = 4'h6;
   localparam logic [3:0] TYPE_RATIO  = 4'h7;
+  localparam logic [3:0] TYPE_CLEAR  = 4'h8;
 
   localparam logic [2:0] TARGET_TRAJ   = 3'd0;
   localparam logic [2:0] TARGET_DELAY  = 3'd1;
@@ -70,8 +72,8 @@
 
   assign header_type = word_cfg[7:4];
   assign header_path = word_cfg[3:0];
-  assign header_known = (header_type >= TYPE_TRAJ) && (header_type <= TYPE_RATIO);
-  assign header_path_bad = (header_type != TYPE_RATIO) && (32'(header_path) >= PATH_COUNT);
+  assign header_known = (header_type >= TYPE_TRAJ) && (header_type <= TYPE_CLEAR);
+  assign header_path_bad = (header_type != TYPE_RATIO) && (header_type != TYPE_CLEAR) && (32'(header_path) >= PATH_COUNT);
   assign header_good = header_known && !header_path_bad;
 
   // payload length less one
@@ -195,23 +197,30 @@
     endcase
   end
 
+  // A CLEAR takes the default branch above, whose range check it ignores.
+  // The lane's field registers may take its fields, but with the valid bit
+  // low, under which no partition reads them.
   logic is_ratio;
+  logic is_clear;
   logic write_lane;
   logic write_ratio;
+  logic write_clear;
 
   assign is_ratio = (packet_type == TYPE_RATIO);
+  assign is_clear = (packet_type == TYPE_CLEAR);
   assign write_lane = complete && !value_bad && !is_ratio;
   assign write_ratio = complete && !value_bad && is_ratio;
+  assign write_clear = complete && is_clear && payload[0][0];
 
   // ---------------------------------------------------------------------------
-  // Lane write, ratio and error registers
+  // Lane write, ratio, error and clear registers
   // ---------------------------------------------------------------------------
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_valid <= 1'b0;
     end else begin
-      cfg_valid <= write_lane;
+      cfg_valid <= write_lane && !is_clear;
     end
   end
 
@@ -242,7 +251,17 @@
     if (!rst_n) begin
       error_pulse <= 1'b0;
     end else begin
-      error_pulse <= parse_error_q || (complete && value_bad);
+      error_pulse <= parse_error_q || (complete && value_bad && !is_clear);
+    end
+  end
+
+  // The clear takes as many registers as an error, so that it meets the
+  // status register together with an error found in the same byte.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_pulse <= 1'b0;
+    end else begin
+      clear_pulse <= write_clear;
     end
   end
 
