deliberate trial change for the metal-only ECO rehearsal, not a fix: the released RTL stays as it is
apply with: patch -p1 -d COPY_OF_PROJECT < tests/eco/trial.patch

--- a/rtl/lane_framer.sv
+++ b/rtl/lane_framer.sv
@@ -58,12 +58,24 @@
     end
   end
 
+  // Trial change for the metal-only ECO rehearsal: the first block after
+  // the data path leaves reset goes without a sync header mark.
+  logic header_sent;
+
+  always_ff @(posedge clk) begin
+    if (datapath_reset) begin
+      header_sent <= 1'b0;
+    end else if (c_valid && block_start) begin
+      header_sent <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (datapath_reset) begin
       framed_header <= 1'b0;
       framed_valid  <= 1'b0;
     end else begin
-      framed_header <= c_valid && block_start;
+      framed_header <= c_valid && block_start && header_sent;
       framed_valid  <= c_valid;
     end
   end
