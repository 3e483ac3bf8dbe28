--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -310,10 +310,11 @@
   // A short block ends at a segment end: the rows left before it, with the
   // units of the block they would fill. The values are registered and used
   // only after a cycle without a read or a commit, when they are current.
-  // Once the drain has read past the end there is nothing to cut, and the
-  // 11-bit gap would alias 2,048 rows on.
-  assign short_wanted  = flush_active_q & flush_target_q & ~flush_passed_q;
-  assign short_end_ptr = flush_end_ptr_q;
+  // Every ended segment gets one. The units of its last row that a full
+  // block leaves in the gearbox go out alone, because the values registered
+  // before the segment is taken still hold its end.
+  assign short_wanted  = head_valid;
+  assign short_end_ptr = head_end_ptr;
   assign short_gap     = short_end_ptr - read_ptr_q;
   assign short_units   = 8'(block_fill) + 8'(short_gap[5:0]) * 8'd3;
   assign short_fits    = short_wanted
@@ -338,9 +339,27 @@
     end
   end
 
+  // segment ends near the read pointer
+  logic near_q;
+  logic steady_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      near_q   <= 1'b0;
+      steady_q <= 1'b0;
+    end else begin
+      near_q   <= (head_valid & (short_gap[10:6] == 5'd0)) | seg_end_valid;
+      steady_q <= ~take & ~seg_end_valid;
+    end
+  end
+
   // read start: a full block once tier one holds all of its rows, or the
-  // rows up to a flushed segment end as a short block
-  assign full_block_ready  = (available >= 11'(rows_needed));
+  // rows up to a segment end as a short block. Within 64 rows of a segment
+  // end the full block waits until the short-block values have settled and
+  // show the end beyond it, because a stale value would let the block run
+  // past the end.
+  assign full_block_ready  = (available >= 11'(rows_needed))
+                           & (~near_q | (settled_q & steady_q & ~short_fits_q));
   assign flush_block_ready = settled_q & short_fits_q;
   assign read_start        = full_block_ready | flush_block_ready;
 
