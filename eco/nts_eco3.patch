# ============================================================================
# nts_eco3.patch : RTL change of the revisions ECO 3
# ============================================================================
# STATUS bits 12:9 give the largest queue occupancy since the last core reset
# (interface definition, section 12.1). Applied with patch -p1 by make after
# ECO 2's patch, to copies of the files that the two patches touch.

--- a/rtl/nts.sv
+++ b/rtl/nts.sv
@@ -70,6 +70,7 @@
   logic        queue_overflow;
   logic        queue_stall;
   logic [3:0]  queue_count;
+  logic [3:0]  queue_peak;
 
   nts_query_in u_query_in (
     .clk            (clk),
@@ -89,7 +90,8 @@
     .invalid_query  (invalid_query),
     .queue_overflow (queue_overflow),
     .queue_stall    (queue_stall),
-    .queue_count    (queue_count)
+    .queue_count    (queue_count),
+    .queue_peak     (queue_peak)
   );
 
   // Dispatcher
@@ -351,6 +353,7 @@
     .fill_target_error  (fill_target_error),
     .result_transferred (result_transferred),
     .queue_count        (queue_count),
+    .queue_peak         (queue_peak),
     .entries_in_use     (entries_in_use)
   );
 
--- a/rtl/nts_query_in.sv
+++ b/rtl/nts_query_in.sv
@@ -23,7 +23,8 @@
   output logic        invalid_query,
   output logic        queue_overflow,
   output logic        queue_stall,
-  output logic [3:0]  queue_count
+  output logic [3:0]  queue_count,
+  output logic [3:0]  queue_peak
 );
 
   // Port registers
@@ -88,6 +89,24 @@
 
   assign queue_count = count;
 
+  // Occupancy peak
+  // The register holds the largest occupancy of the cycles before this one,
+  // and the field adds the occupancy of this cycle. Both fields of STATUS
+  // therefore change at the same edge, and a read never finds the peak below
+  // the occupancy. The occupancy's next state is too late in the cycle for
+  // the spare gates that carry this logic.
+  logic [3:0] peak_before;
+
+  assign queue_peak = (count > peak_before) ? count : peak_before;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      peak_before <= 4'd0;
+    end else begin
+      peak_before <= queue_peak;
+    end
+  end
+
   // Entry storage
   // Every written query is copied into the entry at the write pointer, even one
   // that bypasses, to keep head_take out of the clock gate enables.
--- a/rtl/nts_regs.sv
+++ b/rtl/nts_regs.sv
@@ -38,6 +38,7 @@
   input  logic        fill_target_error,
   input  logic        result_transferred,
   input  logic [3:0]  queue_count,
+  input  logic [3:0]  queue_peak,
   input  logic [4:0]  entries_in_use
 );
 
@@ -271,7 +272,7 @@
     case (read_index)
       INDEX_ID      : read_value = ID_VALUE;
       INDEX_CONTROL : read_value = {31'd0, control_enable};
-      INDEX_STATUS  : read_value = {23'd0, entries_in_use, queue_count};
+      INDEX_STATUS  : read_value = {19'd0, queue_peak, entries_in_use, queue_count};
       INDEX_ERROR   : read_value = {29'd0, error_flags};
       default       : read_value = counter[read_index[1:0]];
     endcase
