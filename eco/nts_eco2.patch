# ============================================================================
# nts_eco2.patch : RTL change of the block's revision ECO 2
# ============================================================================
# A fill beat whose lane mask is zero sets ERROR.FILL_TARGET, and STALL_COUNT
# counts only cycles in which the dispatcher sees CONTROL.ENABLE at 1
# (interface definition, section 12). Applied with patch -p1 by make to
# copies of the files that it touches.

--- a/rtl/nts.sv
+++ b/rtl/nts.sv
@@ -64,6 +64,7 @@
   logic        head_invalid;
   logic [44:0] head_query;
   logic        head_take;
+  logic        dispatch_enable;
   logic        query_written;
   logic        invalid_query;
   logic        queue_overflow;
@@ -83,6 +84,7 @@
     .head_invalid   (head_invalid),
     .head_query     (head_query),
     .head_take      (head_take),
+    .dispatch_enable(dispatch_enable),
     .query_written  (query_written),
     .invalid_query  (invalid_query),
     .queue_overflow (queue_overflow),
@@ -91,7 +93,6 @@
   );
 
   // Dispatcher
-  logic        dispatch_enable;
   logic [7:0]  lane_query_valid;
   logic [40:0] lane_query_data;
   logic [7:0]  lane_query_free;
--- a/rtl/nts_fill.sv
+++ b/rtl/nts_fill.sv
@@ -56,11 +56,14 @@
   end
 
   // Target check
+  // A beat that selects no lane is flagged as a target error too.
   logic target_valid;
+  logic lane_mask_zero;
 
   assign target_valid      = (beat_user[10:8] <= 3'd4);
+  assign lane_mask_zero    = (beat_user[18:11] == 8'd0);
   assign fill_accepted     = beat_valid;
-  assign fill_target_error = beat_valid && !target_valid;
+  assign fill_target_error = beat_valid && (!target_valid || lane_mask_zero);
 
   // Distribution register
   logic lane_clk;
--- a/rtl/nts_query_in.sv
+++ b/rtl/nts_query_in.sv
@@ -17,6 +17,7 @@
   output logic        head_invalid,
   output logic [44:0] head_query,
   input  logic        head_take,
+  input  logic        dispatch_enable,
 
   output logic        query_written,
   output logic        invalid_query,
@@ -116,11 +117,12 @@
   assign head_query   = empty ? port_query : entry[read_pointer][44:0];
 
   // Stall cycles
+  // Cycles with dispatch disabled are not stalls.
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       queue_stall <= 1'b0;
     end else begin
-      queue_stall <= !empty && !head_take;
+      queue_stall <= !empty && !head_take && dispatch_enable;
     end
   end
 
