diff --git a/rtl/dassie_corr.sv b/rtl/dassie_corr.sv
index 845f45d..120c3f4 100644
--- a/rtl/dassie_corr.sv
+++ b/rtl/dassie_corr.sv
@@ -128,6 +128,7 @@ module dassie_corr
   // register ring
   logic [15:0] cfg_flags;
   logic [15:0] skipped_count;
+  logic [15:0] clipped_count;
   logic weight_request;
   logic weight_write;
   logic [7:0] weight_addr;
@@ -152,6 +153,7 @@ module dassie_corr
     .weight_done   (weight_done),
     .weight_rdata  (weight_rdata),
     .skipped_count (skipped_count),
+    .clipped_count (clipped_count),
     .bist_active   (bist_active),
     .test_mode     (test_mode)
   );
@@ -272,6 +274,7 @@ module dassie_corr
     .weight_rdata  (weight_rdata),
     .bist          (bist),
     .bist_fail     (weight_bist_fail),
+    .clipped_count (clipped_count),
     .test_mode     (test_mode)
   );
 
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 3467f3d..f1f2379 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -15,6 +15,7 @@ module ring_node (
   input  logic         weight_done,
   input  logic [127:0] weight_rdata,
   input  logic [15:0]  skipped_count,
+  input  logic [15:0]  clipped_count,
   input  logic         bist_active,
   input  logic         test_mode
 );
@@ -32,6 +33,7 @@ module ring_node (
   localparam logic [7:0] ADDRESS_FLAGS = 8'h01;
   localparam logic [7:0] ADDRESS_STATUS = 8'h02;
   localparam logic [7:0] ADDRESS_SKIPPED = 8'h03;
+  localparam logic [7:0] ADDRESS_CLIPPED = 8'h04;
 
   localparam logic [15:0] ID_VALUE = 16'hDA55;
 
@@ -81,6 +83,7 @@ module ring_node (
   logic         data_byte_ok;
   logic [127:0] wdata_copy;
   logic [15:0]  skipped_copy;
+  logic [15:0]  clipped_copy;
 
   logic         ack_toggle;
   logic         ack_sync;
@@ -98,6 +101,7 @@ module ring_node (
 
   logic [127:0] return_data;
   logic [15:0]  return_skipped;
+  logic [15:0]  return_clipped;
   logic         return_refused;
 
   // west edge: the port registers sample during reset too, so that a packet
@@ -190,7 +194,7 @@ module ring_node (
   end
 
   function automatic logic readable(input logic [7:0] where);
-    return where <= ADDRESS_SKIPPED || where[7:3] == 5'b00010;
+    return where <= ADDRESS_CLIPPED || where[7:3] == 5'b00010;
   endfunction
 
   function automatic logic [15:0] register_value(input logic [7:0] where);
@@ -199,6 +203,7 @@ module ring_node (
       ADDRESS_FLAGS:   return flags_seen;
       ADDRESS_STATUS:  return {13'd0, core_reset_seen, refused, pending};
       ADDRESS_SKIPPED: return skipped_copy;
+      ADDRESS_CLIPPED: return clipped_copy;
       default: begin
         if (where[7:3] == 5'b00010) begin
           return wdata_copy[{3'd7 - where[2:0], 4'd0} +: 16];
@@ -367,6 +372,7 @@ module ring_node (
       refused <= 1'b0;
       wdata_copy <= 128'd0;
       skipped_copy <= 16'd0;
+      clipped_copy <= 16'd0;
     end else begin
       if (accept) begin
         req_toggle <= !req_toggle;
@@ -379,12 +385,14 @@ module ring_node (
         pending <= 1'b0;
         refused <= return_refused;
         skipped_copy <= return_skipped;
+        clipped_copy <= return_clipped;
         if (held_kind == KIND_WEIGHT_READ && !return_refused) begin
           wdata_copy <= return_data;
         end
       end
       if (core_reset_seen) begin
         skipped_copy <= 16'd0;
+        clipped_copy <= 16'd0;
       end
     end
   end
@@ -478,6 +486,7 @@ module ring_node (
   always_ff @(posedge return_clk) begin
     if (new_req) begin
       return_skipped <= skipped_count;
+      return_clipped <= clipped_count;
       return_refused <= bist_active;
     end
     if (busy && weight_done && !weight_write) begin
diff --git a/rtl/rotator.sv b/rtl/rotator.sv
index 843de16..939f92b 100644
--- a/rtl/rotator.sv
+++ b/rtl/rotator.sv
@@ -21,6 +21,7 @@ module rotator
   output logic [127:0]     weight_rdata,
   input  bist_req_t        bist,
   output logic             bist_fail,
+  output logic [15:0]      clipped_count,
   input  logic             test_mode
 );
 
@@ -232,4 +233,25 @@ module rotator
     end
   end
 
+  // clip count: the compare and the increment in separate cycles
+  function automatic logic clips(input logic [32:21] p);
+    logic signed [11:0] value;
+    value = 12'($signed(p[32:22])) + 12'(p[21]);
+    return value > 12'sd7 || value < -12'sd7;
+  endfunction
+
+  logic clip_flag;
+
+  always_ff @(posedge clk_front) begin
+    if (rst) begin
+      clip_flag <= 1'b0;
+      clipped_count <= 16'd0;
+    end else begin
+      clip_flag <= valid_delay[6] && (clips(p_re) || clips(p_im));
+      if (clip_flag && clipped_count != 16'hFFFF) begin
+        clipped_count <= clipped_count + 16'd1;
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
index f238d18..958b0ab 100644
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -42,7 +42,7 @@ module tap_ctrl (
   localparam logic [3:0] MBIST_RUN = 4'b0101;
   localparam logic [3:0] MBIST_STATUS = 4'b0110;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h0DA5_5001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1DA5_5001;
 
   tap_state_t state;
   tap_state_t next_state;
