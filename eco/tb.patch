--- a/model/rmc_model_pkg.sv
+++ b/model/rmc_model_pkg.sv
@@ -24,6 +24,10 @@
   // Cycles a descriptor write may trail the WRITE of its last row
   localparam int DESC_DELAY = 32;
 
+  // Cycles from the last word of a segment to the first trigger that sees
+  // its descriptor written
+  localparam int DESC_LATENCY = 9;
+
   typedef struct {
     longint first_row;
     longint rows;
@@ -32,6 +36,7 @@
     bit     overflow;
     bit     truncated;
     bit     ended;
+    longint ended_at;
   } segment_t;
 
   typedef struct {
--- a/model/rmc_model.sv
+++ b/model/rmc_model.sv
@@ -70,6 +70,7 @@
   longint read_low_history[DESC_DELAY];
   int     history_fill = 0;
   longint stop_holdoff = 0;
+  longint now          = 0;
 
   initial begin
     run_t first;
@@ -191,6 +192,7 @@
     if (!value && in_segment) begin
       segments[$].truncated = 1'b1;
       segments[$].ended     = 1'b1;
+      segments[$].ended_at  = now;
       in_segment = 1'b0;
     end
     enable = value;
@@ -274,6 +276,7 @@
         entry.overflow  = 1'b0;
         entry.truncated = 1'b0;
         entry.ended     = 1'b0;
+        entry.ended_at  = 0;
         segments.push_back(entry);
         in_segment = 1'b1;
         triggers_taken++;
@@ -298,7 +301,8 @@
       end
       segments[$].words++;
       if (segments[$].words >= seg_rows) begin
-        segments[$].ended = 1'b1;
+        segments[$].ended    = 1'b1;
+        segments[$].ended_at = now;
         in_segment = 1'b0;
       end
     end
@@ -316,30 +320,14 @@
     return count;
   endfunction
 
-  // Ended segments whose last row cannot have left tier one yet
+  // Ended segments whose descriptor cannot be written yet. Each segment
+  // end starts a short block at once, so only the latency bounds it.
   function automatic int descriptors_pending_low();
     int count;
-    if (flush_in_progress)
-      return 0;
     count = 0;
-    foreach (segments[k]) begin
-      longint end_row;
-      longint base;
-      longint run_row;
-      longint block_end;
-      end_row = segments[k].first_row + segments[k].rows;
-      base    = runs[0].base;
-      run_row = runs[0].first_row;
-      foreach (runs[i]) begin
-        if (runs[i].first_row < end_row) begin
-          base    = runs[i].base;
-          run_row = runs[i].first_row;
-        end
-      end
-      block_end = align_up(base + (end_row - run_row) * ROW_BYTES, BLOCK) - base;
-      if (segments[k].ended && end_row != 0 && run_row + (block_end - 1) / ROW_BYTES >= rows.size())
+    foreach (segments[k])
+      if (segments[k].ended && now - segments[k].ended_at < DESC_LATENCY)
         count++;
-    end
     return count;
   endfunction
 
@@ -355,8 +343,6 @@
     if (k < 0)
       fail($sformatf("short block ends at row %0d, which ends no segment that has ended", end_row));
     short_blocks++;
-    if (short_blocks > flush_requests - flush_base)
-      fail("short block written with no flush requested");
     entry.base      = next_base;
     entry.first_row = end_row;
     runs.push_back(entry);
@@ -408,14 +394,17 @@
     if (address % BLOCK == 0)
       block_start = address;
 
-    // without a flush the drain writes only blocks that tier one holds in full
-    if (!flush_in_progress && short_end < 0) begin
+    // the drain writes a block once tier one holds all of its rows, or up to
+    // the end of a segment that has ended, and pads it from there
+    if (short_end < 0 && (!mask[0] || missing)) begin
       longint block_end;
       longint need_row;
+      longint first_row;
       block_end = (address / BLOCK) * BLOCK + BLOCK;
       need_row  = runs[$].first_row + wrap(block_end - 1 - runs[$].base) / ROW_BYTES;
-      if (need_row >= rows.size())
-        fail($sformatf("WRITE to 0x%07h with no flush requested, but tier one holds %0d of the %0d rows of its block",
+      first_row = runs[$].first_row + wrap(address - runs[$].base) / ROW_BYTES;
+      if (need_row >= rows.size() && newest_ended_row() <= first_row)
+        fail($sformatf("WRITE to 0x%07h before its segment ended, but tier one holds %0d of the %0d rows of its block",
                        address, rows.size(), need_row + 1));
     end
 
@@ -449,6 +438,9 @@
         return;
       end
 
+      if (index == 0 && row > 0 && wrap(address + i) % BLOCK != 0 && segment_ending_at(row) >= 0)
+        fail($sformatf("row %0d opens a segment at 0x%07h, not on a 2 KB boundary", row, address + i));
+
       expected[8*i +: 8] = rows[row][8*index +: 8];
       if (missing) begin
         lost[i] = 1'b1;
@@ -609,6 +601,7 @@
     bit     all_full;
     bit     all_free;
 
+    now++;
     for (int i = DESC_DELAY - 1; i > 0; i--)
       read_low_history[i] = read_low_history[i-1];
     read_low_history[0] = rows_read_low();
--- a/tb/rmc_tb.sv
+++ b/tb/rmc_tb.sv
@@ -724,20 +724,22 @@
       end
     endtask
 
-    // Configuration with the front end paused, so the core sees a clean edge
+    // Configuration with the front end paused, so the core sees a clean edge.
+    // The model takes the value at once, because a segment that CTRL.enable
+    // truncates goes to DRAM before the pause ends.
     task automatic quiet_write(input logic [11:0] address, input logic [31:0] data);
       int unsigned rate;
       rate = u_frontend.rate_percent;
       u_frontend.rate_percent = 0;
       cycles(3);
       write(address, data);
-      cycles(16);
       case (address)
         CTRL:       model.set_enable(data[0]);
         SEG_ROWS:   model.set_seg_rows(longint'(data[15:0]));
         STOP_LEVEL: model.set_stop_level(longint'(data[9:0]));
         default: ;
       endcase
+      cycles(16);
       u_frontend.rate_percent = rate;
     endtask
 
@@ -1652,8 +1654,9 @@
     if (model.dropped_triggers != 1 || model.ended_segments() != 8)
       fail($sformatf("model: %0d segments, %0d triggers dropped", model.ended_segments(), model.dropped_triggers));
     regs.check(DROPPED, 32'h0001_0000);
-    regs.check(DESC_COUNT, 32'h0);
-    check_irq(1'b0, "no descriptor written yet");
+    cycles(100);
+    regs.check(DESC_COUNT, 32'h8);
+    check_irq(1'b1, "descriptors written at their segment ends");
     regs.flush_and_wait();
     regs.check(DESC_COUNT, 32'h8);
     regs.check(IRQ_STATUS, 32'h3, 32'h3);
@@ -2153,6 +2156,156 @@
                    u_checker.commands_seen[3], reads_total, writes_total));
   endtask
 
+  // ==========================================================================
+  // review: segment ends as short blocks
+  // ==========================================================================
+
+  // Every ended segment in DRAM without a flush, the stream at rest, and the
+  // descriptor of segment k
+  task automatic check_segment_placed(input longint k, input string what);
+    longint last_row;
+    int     waited;
+    last_row = model.newest_ended_row();
+    waited   = 0;
+    while (!model.stream_error && model.rows_written() < last_row && waited < 2000) begin
+      cycles(1);
+      waited++;
+    end
+    if (model.rows_written() < last_row)
+      fail($sformatf("%s: %0d of %0d rows of the ended segments in DRAM without a flush", what,
+                     model.rows_written(), last_row));
+    cycles(40);
+    regs.check(DESC_COUNT, 32'(model.ended_segments()), 32'h0000_ffff);
+    regs.check_descriptor(int'(k));
+    check_addresses();
+  endtask
+
+  // The next segment starts on the 2 KB boundary after segment k
+  task automatic check_next_start(input longint k, input string what);
+    longint after;
+    after = model.address_of_row(model.segments[k].first_row) + model.segments[k].rows * ROW_BYTES;
+    if (model.address_of_row(model.segments[k + 1].first_row) != wrap(align_up(after, BLOCK)))
+      fail($sformatf("%s: segment after 0x%07h + %0d rows starts at 0x%07h", what,
+                     model.address_of_row(model.segments[k].first_row), model.segments[k].rows,
+                     model.address_of_row(model.segments[k + 1].first_row)));
+  endtask
+
+  // Segments of the given lengths, each followed by a one-row segment
+  task automatic case_marker_lengths(input string what, input int lengths[$]);
+    foreach (lengths[i]) begin
+      longint k;
+      k = model.segments.size();
+      record_segment(lengths[i], 8000);
+      check_segment_placed(k, what);
+      record_segment(1);
+      check_segment_placed(k + 1, what);
+      check_next_start(k, what);
+    end
+  endtask
+
+  // CMD.flush written from before the marker to after it
+  task automatic case_marker_with_flush();
+    regs.quiet_write(SEG_ROWS, 24);
+    for (int delay = 0; delay < 32; delay += 2) begin
+      longint k;
+      k = model.segments.size();
+      u_frontend.trigger_period = 0;
+      u_frontend.trigger_next   = 1;
+      u_frontend.words_limit    = u_frontend.words_presented + 24;
+      u_frontend.rate_percent   = 100;
+      cycles(delay);
+      regs.start_flush();
+      while (u_frontend.words_presented < u_frontend.words_limit)
+        cycles(1);
+      u_frontend.rate_percent = 0;
+      u_frontend.words_limit  = 0;
+      regs.end_flush();
+      check_segment_placed(k, "marker with flush");
+      if (k > 0)
+        check_next_start(k - 1, "marker with flush");
+    end
+  endtask
+
+  // Segment ends while write staging is full: the PHY trains again during a
+  // core reset, so no WRITE leaves until training completes. The segments
+  // then wait in tier one, and each block starts with the next ones there.
+  task automatic case_marker_stage_full(input int lengths[$]);
+    longint k;
+    longint writes;
+    fork
+      u_clocks.pulse_core(CORE_RESET_CYCLES, 0.3);
+    join_none
+    @(negedge rst_core_n);
+    u_phy.init_done = 1'b0;
+    @(posedge rst_core_n);
+    wait_core_open();
+    cycles(20);
+    k      = model.segments.size();
+    writes = model.writes_seen;
+    foreach (lengths[i])
+      record_segment(lengths[i]);
+    cycles(100);
+    if (model.writes_seen != writes)
+      fail("WRITE issued before dfi_init_complete");
+    u_phy.init_done = 1'b1;
+    regs.wait_status(0, 1'b1, 2000, "core_ready after training");
+    check_segment_placed(k + lengths.size() - 1, "marker with write staging full");
+    for (int i = 0; i < lengths.size() - 1; i++) begin
+      regs.check_descriptor(int'(k) + i);
+      check_next_start(k + i, "marker with write staging full");
+    end
+  endtask
+
+  // Each reset from four words before a segment's last word to after its short block
+  task automatic case_reset_near_marker(input int kind, input int start);
+    regs.quiet_write(SEG_ROWS, 20);
+    u_frontend.trigger_period = 0;
+    u_frontend.trigger_next   = 1;
+    u_frontend.words_limit    = u_frontend.words_presented + 20;
+    u_frontend.rate_percent   = 100;
+    while (u_frontend.words_presented + 4 < u_frontend.words_limit)
+      cycles(1);
+    cycles(start);
+    case (kind)
+      0:       core_reset_event(0.3 * u_clocks.period_ns, CORE_RESET_CYCLES, 1'b0);
+      1:       reg_reset_event(0.3 * u_clocks.period_ns, 20);
+      default: both_reset_event(0.3 * u_clocks.period_ns, 20);
+    endcase
+    u_frontend.rate_percent = 0;
+    u_frontend.words_limit  = 0;
+    u_frontend.trigger_next = 0;
+    cycles(300);
+    if (!model.stream_error && model.rows_written() != model.rows.size())
+      fail($sformatf("reset %0d at %0d: %0d rows stored, %0d in DRAM without a flush", kind, start,
+                     model.rows.size(), model.rows_written()));
+    regs.check(DESC_COUNT, 32'(model.ended_segments()), 32'h0000_ffff);
+    check_addresses();
+    record_segment(5);
+    check_segment_placed(model.segments.size() - 1, "first segment after a reset near a marker");
+  endtask
+
+  task automatic test_markers();
+    int exact_64[$]   = '{4, 20, 40};
+    int exact_2k[$]   = '{128, 256};
+    int straddling[$] = '{41, 42, 43, 44, 85, 86, 87, 171};
+
+    regs.quiet_write(SEG_ROWS, 1);
+    regs.set_enable(1'b1);
+    record_segment(1);
+    regs.flush_and_wait();
+    case_marker_lengths("segment ending on 64 bytes", exact_64);
+    case_marker_lengths("segment ending on 2 KB", exact_2k);
+    case_marker_lengths("segment ending at a block boundary", straddling);
+    case_marker_with_flush();
+    case_marker_stage_full('{60, 5, 20});
+    case_marker_stage_full('{128, 10, 60});
+    case_marker_stage_full('{43, 10, 60});
+    case_marker_stage_full('{86, 4, 50});
+    for (int kind = 0; kind < 3; kind++)
+      for (int start = 0; start < 16; start++)
+        case_reset_near_marker(kind, start);
+  endtask
+
   task automatic test_review();
     host_traffic = 1'b0;
     case_flush_during_recording();
@@ -2162,6 +2315,7 @@
     case_uncommitted_read();
     case_reset_at_edge();
     case_long_core_reset();
+    test_markers();
     test_repairs();
     finish_traffic(4);
   endtask
@@ -2208,13 +2362,19 @@
     cycles(2);
   endtask
 
-  // Ended segments to DRAM: a flush in the base revision
+  // Ended segments to DRAM: each segment end starts its short block, so
+  // nothing is requested
   task automatic start_write_out();
-    regs.start_flush();
   endtask
 
   task automatic end_write_out(input int limit = 4000);
-    regs.end_flush(limit);
+    longint start;
+    start = longint'(cycle);
+    while (!model.stream_error && model.rows_written() < model.newest_ended_row() && longint'(cycle) - start < limit)
+      cycles(1);
+    if (model.rows_written() < model.newest_ended_row())
+      fail($sformatf("%0d of %0d rows of the ended segments in DRAM %0d cycles after their end", model.rows_written(),
+                     model.newest_ended_row(), limit));
   endtask
 
   task automatic wait_addresses(input longint committed, input longint write_address, input int limit,
@@ -3062,7 +3222,7 @@
       "resets":       begin cycle_limit =  80000; power_up(); test_resets(); end
       "reset_cycles": begin cycle_limit = 120000; power_up(); test_reset_cycles(); end
       "registers":    begin cycle_limit =  80000; power_up(); test_registers(); end
-      "review":       begin cycle_limit = 120000; power_up(); test_review(); end
+      "review":       begin cycle_limit = 200000; power_up(); test_review(); end
       "random":       begin cycle_limit = 100000; power_up(); test_random(); end
       "murphi":       begin cycle_limit = 120000; power_up(); test_murphi(); end
       "limits":       begin cycle_limit =  80000; power_up(); test_limits(); end
