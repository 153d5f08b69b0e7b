--- a/rtl/carnlough_trk.sv
+++ b/rtl/carnlough_trk.sv
@@ -78,6 +78,9 @@
   logic [31:0] samples;
   logic [15:0] overruns;
   logic [15:0] align_drops;
+  logic        result_held;
+  logic [19:0] result_i;
+  logic [19:0] result_q;
 
   // ==========================================================================
   // Clocks and resets
@@ -193,6 +196,9 @@
     .samples           (samples),
     .overruns          (overruns),
     .align_drops       (align_drops),
+    .result_held       (result_held),
+    .result_i          (result_i),
+    .result_q          (result_q),
     .probe_sym_valid   (),
     .probe_sym_base    (),
     .probe_dec_valid   (),
@@ -249,6 +255,9 @@
     .samples             (samples),
     .overruns            (overruns),
     .align_drops         (align_drops),
+    .result_held         (result_held),
+    .result_i            (result_i),
+    .result_q            (result_q),
     .framing_errors_gray (framing_errors_gray),
     .overflows_gray      (overflows_gray)
   );
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -51,6 +51,11 @@
   input  logic [15:0] overruns,
   input  logic [15:0] align_drops,
 
+  // Newest result, clk_core
+  input  logic        result_held,
+  input  logic [19:0] result_i,
+  input  logic [19:0] result_q,
+
   // Event counts in Gray code, rx_fclk
   input  logic [15:0] framing_errors_gray,
   input  logic [15:0] overflows_gray
@@ -73,6 +78,8 @@
   localparam logic [5:0] INDEX_SAMPLES        = 6'h0B;
   localparam logic [5:0] INDEX_ALIGN_DROPS    = 6'h0C;
   localparam logic [5:0] INDEX_INFO           = 6'h0D;
+  localparam logic [5:0] INDEX_ERROR_I        = 6'h0E;
+  localparam logic [5:0] INDEX_ERROR_Q        = 6'h0F;
   localparam logic [5:0] INDEX_COEF0          = 6'h10;
 
   // Reset values
@@ -85,7 +92,8 @@
   localparam logic [15:0] RESET_AMP_INIT    = 16'h2000;
   localparam logic [3:0]  RESET_AMP_SHIFT   = 4'h6;
 
-  localparam logic [31:0] INFO_VALUE = {16'h0000, 8'(trk_pkg::LAG), 8'(trk_pkg::MF_TAPS)};
+  localparam logic [7:0]  REVISION   = 8'd1;
+  localparam logic [31:0] INFO_VALUE = {8'h00, REVISION, 8'(trk_pkg::LAG), 8'(trk_pkg::MF_TAPS)};
 
   logic        active;
   logic        port_ready;
@@ -117,6 +125,9 @@
   logic [15:0] framing_errors;
   logic [15:0] overflows;
   logic [31:0] read_value;
+  logic [19:0] newest_i;
+  logic [19:0] newest_q;
+  logic [19:0] error_q_read;
 
   // ==========================================================================
   // Handshakes
@@ -308,6 +319,19 @@
 
   assign read_index = s_axil_araddr[7:2];
 
+  // Newest result, 0 until the first one after a core reset
+  assign newest_i = result_held ? result_i : 20'd0;
+  assign newest_q = result_held ? result_q : 20'd0;
+
+  // Q of the result that the last ERROR_I read returned
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_q_read <= 20'd0;
+    end else if (read_accept && read_index == INDEX_ERROR_I) begin
+      error_q_read <= newest_q;
+    end
+  end
+
   always_comb begin
     read_value = 32'd0;
     case (read_index)
@@ -325,6 +349,8 @@
       INDEX_SAMPLES:        read_value = samples;
       INDEX_ALIGN_DROPS:    read_value = {16'd0, align_drops};
       INDEX_INFO:           read_value = INFO_VALUE;
+      INDEX_ERROR_I:        read_value = {{12{newest_i[19]}}, newest_i};
+      INDEX_ERROR_Q:        read_value = {{12{error_q_read[19]}}, error_q_read};
       default: begin
         for (int k = 0; k < TAPS; k++) begin
           if (read_index == INDEX_COEF0 + 6'(k)) begin
--- a/rtl/normalizer.sv
+++ b/rtl/normalizer.sv
@@ -12,6 +12,7 @@
   output logic               result_valid,
   output logic signed [19:0] result_i,
   output logic signed [19:0] result_q,
+  output logic               result_held,
   output logic               zero_power
 );
 
@@ -60,6 +61,7 @@
       phase        <= IDLE;
       step         <= '0;
       result_valid <= 1'b0;
+      result_held  <= 1'b0;
       zero_power   <= 1'b0;
     end else begin
       result_valid <= 1'b0;
@@ -85,6 +87,7 @@
         default: begin
           phase        <= IDLE;
           result_valid <= 1'b1;
+          result_held  <= 1'b1;
           zero_power   <= zero;
         end
       endcase
--- a/rtl/trk_core.sv
+++ b/rtl/trk_core.sv
@@ -31,6 +31,9 @@
   output logic        [31:0]                   samples,
   output logic        [15:0]                   overruns,
   output logic        [15:0]                   align_drops,
+  output logic                                 result_held,
+  output logic signed [19:0]                   result_i,
+  output logic signed [19:0]                   result_q,
   output logic                                 probe_sym_valid,
   output logic        [15:0]                   probe_sym_base,
   output logic                                 probe_dec_valid,
@@ -314,6 +317,7 @@
     .result_valid (error_valid),
     .result_i     (error_i),
     .result_q     (error_q),
+    .result_held  (result_held),
     .zero_power   (status_zero_power)
   );
 
@@ -329,6 +333,10 @@
     .overruns   (overruns)
   );
 
+  // Newest result, read through the register file
+  assign result_i = error_i;
+  assign result_q = error_q;
+
   // Status and probes
   assign status_filled     = filled;
   assign status_offered    = err_tvalid;
