--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -92,7 +92,7 @@
   localparam logic [15:0] RESET_AMP_INIT    = 16'h2000;
   localparam logic [3:0]  RESET_AMP_SHIFT   = 4'h6;
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   logic        active;
   logic        port_ready;
--- a/rtl/trk_core.sv
+++ b/rtl/trk_core.sv
@@ -110,6 +110,7 @@
   logic signed [60:0] sums_q;
   logic        [50:0] sums_power;
   logic               error_valid;
+  logic               offered_valid;
   logic signed [19:0] error_i;
   logic signed [19:0] error_q;
 
@@ -353,12 +354,15 @@
     .zero_power   (status_zero_power)
   );
 
+  // A result without sum power is not offered on the stream
+  assign offered_valid = error_valid && !status_zero_power;
+
   err_stream u_err_stream (
     .clk        (clk),
     .scan_en    (scan_en),
     .in_reset   (in_reset),
     .rst_n      (rst_n),
-    .in_valid   (error_valid),
+    .in_valid   (offered_valid),
     .in_data    ({error_q, error_i}),
     .err_tdata  (err_tdata),
     .err_tvalid (err_tvalid),
