blockrep testbench: ENGINE_CTRL bit 2 in the decoder, and accesses and beats at the edges of the rules
--- a/tb/lzms_tb.sv
+++ b/tb/lzms_tb.sv
@@ -190,11 +190,21 @@
   real    core_reset_fall_ns = 0.0;
   real    core_reset_rise_ns = 0.0;
   int     first_cycle_beats = 0;
+  int     apb_reset_beats = 0;
+  int     edge_writes = 0;
+  longint edge_write_lag = 0;
+  longint edge_beat_lag = 0;
+  longint end_records_cycle = 0;
+  longint edge_acknowledge = 0;
+  int     edge_beat = -1;
   int     apb_accesses = 0;
   bit     apb_busy = 1'b0;
   real    apb_start_ns = 0.0;
   int     apb_start_edges = 0;
   bit     apb_start_low = 1'b0;
+  longint apb_start_cycle = 0;
+  event   apb_acknowledged;
+  logic   acknowledged_error = 1'b0;
   logic [31:0] tracked_ctrl = CTRL_RESET;
   string  activity = "loading the case";
 
@@ -299,7 +309,9 @@
   function automatic void load_stimulus();
     int open_block [ENGINES];
     bit in_cut;
+    bit quiet_cut;
     in_cut = 1'b0;
+    quiet_cut = 1'b0;
     for (int e = 0; e < ENGINES; e++) begin
       open_block[e] = -1;
       segment_first_block[e].push_back(0);
@@ -357,13 +369,25 @@
           if (word[144])
             open_block[e] = -1;
         end
-        KIND_WRITE:
+        KIND_WRITE: begin
           if (word[48] != (word[43:34] != ADDRESS_CTRL[11:2]))
             stimulus_error(index, "the expected pslverr of a write disagrees with the register map");
-        KIND_READ: ;
-        KIND_APB_RESET:
+          if (in_cut && quiet_cut)
+            stimulus_error(index, "an access inside a core reset that is read after its rise");
+        end
+        KIND_READ:
+          if (in_cut && quiet_cut)
+            stimulus_error(index, "an access inside a core reset that is read after its rise");
+        KIND_APB_RESET: begin
+          int next;
           if (word[7:0] == 0)
             stimulus_error(index, "an APB reset of no cycles");
+          next = index + 1;
+          if (index + 1 < STIM_WORDS && stim[index + 1][159:156] inside {KIND_WRITE, KIND_READ})
+            next = index + 2;
+          if (word[8] && (next >= STIM_WORDS || stim[next][159:156] != KIND_BEAT))
+            stimulus_error(index, "an APB reset with a beat beside the access is not followed by a beat");
+        end
         KIND_IDLE: begin
           if (in_cut)
             stimulus_error(index, "wait idle inside a core reset");
@@ -377,6 +401,7 @@
           if (word[7:0] < 4)
             stimulus_error(index, "rst_n low for fewer than 4 cycles");
           in_cut = 1'b1;
+          quiet_cut = word[8];
           stim_resets++;
         end
         KIND_RESUME: begin
@@ -512,6 +537,10 @@
     end
     if (word[144])
       blocks_sent[e]++;
+    if (index == edge_beat) begin
+      if (cycle - edge_acknowledge > edge_beat_lag)
+        edge_beat_lag = cycle - edge_acknowledge;
+    end
 
     if (!quarter_seen && 4 * bytes_total >= send_bytes_total) begin
       quarter_seen = 1'b1;
@@ -539,6 +568,11 @@
     end else if (block_error[e][block]) begin
       frame_start[e] = begin_offset;
     end
+    if (block_ctrl[e][block][2]) begin
+      repeat0[e] = 1;
+      repeat1[e] = 4;
+      repeat2[e] = 8;
+    end
     history_start[e] = block_ctrl[e][block][1] ? begin_offset : frame_start[e];
     search_enabled[e] = block_ctrl[e][block][0];
     decode_cursor[e] = begin_offset;
@@ -868,6 +902,7 @@
     apb_start_ns = $realtime;
     apb_start_edges = core_reset_edges;
     apb_start_low = !rst_n;
+    apb_start_cycle = cycle;
     apb_psel = 1'b1;
     apb_penable = 1'b0;
     apb_pwrite = write;
@@ -886,6 +921,8 @@
         finish_failed("APB access never ended");
       end
     end while (!apb_pready);
+    acknowledged_error = apb_pslverr;
+    -> apb_acknowledged;
     read_data = apb_prdata;
     error = apb_pslverr;
     @(negedge apb_pclk);
@@ -995,13 +1032,14 @@
 
   // STATUS now and then while the stimulus runs
   bit stimulus_done = 1'b0;
+  bit status_hold = 1'b0;
 
   initial begin
     @(posedge rst_n);
     while (status_watch && !stimulus_done) begin
       apb_random = xorshift(apb_random);
       repeat (100 + int'(apb_random[7:0])) @(posedge apb_pclk);
-      if (!apb_busy && rst_n && apb_presetn && !stimulus_done)
+      if (!apb_busy && rst_n && apb_presetn && !stimulus_done && !status_hold)
         check_status();
     end
   end
@@ -1054,6 +1092,35 @@
     end
   endtask
 
+  // Wait for the end records alone, with the bus free, so that the next access
+  // starts in the first apb_pclk cycle after the last end record has left
+  task automatic wait_end_records();
+    bit busy;
+    activity = "waiting for every end record";
+    status_hold = 1'b1;
+    @(posedge clk);
+    do begin
+      busy = apb_busy;
+      for (int e = 0; e < ENGINES; e++)
+        busy |= blocks_ended[e] < blocks_sent[e];
+      if (busy)
+        @(posedge clk);
+    end while (busy);
+    end_records_cycle = cycle;
+  endtask
+
+  // An access of the stimulus beside the beats that follow it
+  logic [159:0] beside_word;
+  bit           beside_at_once;
+  bit           beside_cut;
+
+  task automatic apb_beside();
+    logic write;
+    write = beside_word[159:156] == KIND_WRITE;
+    apb_checked(write, beside_word[43:32], write ? beside_word[31:0] : '0, beside_word[31:0], beside_word[48],
+                beside_at_once, beside_cut);
+  endtask
+
   // APB reset while a read is in flight
   task automatic apb_reset_during_read(input logic [11:0] address, input int cycles);
     int hold;
@@ -1152,6 +1219,11 @@
     bit apb_at_once;
     bit own_read;
     bit read_at_rise;
+    bit read_after_rise;
+    bit after_end_records;
+    bit apb_beside_next;
+    bit beat_after_access;
+    bit beat_after_apb_reset;
 
     // The initial core reset lasts through an APB read, which must be refused,
     // and the first beat goes out in the first cycle after rst_n rises
@@ -1165,6 +1237,11 @@
     in_cut = 1'b0;
     own_read = 1'b0;
     read_at_rise = 1'b0;
+    read_after_rise = 1'b0;
+    after_end_records = 1'b0;
+    apb_beside_next = 1'b0;
+    beat_after_access = 1'b0;
+    beat_after_apb_reset = 1'b0;
     index = 0;
 
     while (index < stim_entries) begin
@@ -1191,8 +1268,15 @@
             end
             activity = $sformatf("sending beat %0d", index - 1);
             first_cycle_beats += int'(beat_at_once);
-            send_beat(index - 1, beat_at_once);
+            apb_reset_beats += int'(beat_after_apb_reset);
+            if (beat_after_access)
+              edge_beat = index - 1;
+            send_beat(index - 1, beat_at_once || beat_after_access || beat_after_apb_reset);
             beat_at_once = 1'b0;
+            beat_after_access = 1'b0;
+            beat_after_apb_reset = 1'b0;
+            after_end_records = 1'b0;
+            status_hold = 1'b0;
           end
         KIND_WRITE, KIND_READ: begin
           bit write;
@@ -1202,13 +1286,47 @@
           // an access of the stimulus inside a core reset starts once the APB side has seen the reset
           while (in_cut && !rst_n && $realtime < core_reset_fall_ns + RESET_MARGIN_NS)
             @(posedge clk);
-          apb_checked(write, word[43:32], write ? word[31:0] : '0, word[31:0], word[48], apb_at_once, in_cut);
-          apb_at_once = 1'b0;
           beat_at_once = 1'b0;
+          beat_after_apb_reset = apb_at_once && apb_beside_next;
+          beat_after_access = after_end_records;
+          if (beat_after_apb_reset || beat_after_access) begin
+            // The next beat goes out in the first clk cycle after apb_presetn rises,
+            // or after the access at the end records' edge is acknowledged.
+            beside_word = word;
+            beside_at_once = apb_at_once;
+            beside_cut = in_cut;
+            fork
+              apb_beside();
+            join_none
+            // The beat may be taken before the access ends, so a write of
+            // ENGINE_CTRL counts from its acknowledge.
+            if (beat_after_access) begin
+              @(apb_acknowledged);
+              if (write && !acknowledged_error && word[43:34] == ADDRESS_CTRL[11:2])
+                tracked_ctrl = word[31:0];
+            end
+          end else begin
+            apb_checked(write, word[43:32], write ? word[31:0] : '0, word[31:0], word[48], apb_at_once, in_cut);
+          end
+          apb_at_once = 1'b0;
+          apb_beside_next = 1'b0;
+          if (after_end_records) begin
+            edge_writes += int'(write);
+            if (apb_start_cycle - end_records_cycle > edge_write_lag)
+              edge_write_lag = apb_start_cycle - end_records_cycle;
+            edge_acknowledge = cycle;
+            after_end_records = 1'b0;
+            status_hold = 1'b0;
+          end
         end
         KIND_IDLE, KIND_END: begin
           release_raw();
-          wait_idle();
+          if (word[159:156] == KIND_IDLE && word[0]) begin
+            wait_end_records();
+            after_end_records = 1'b1;
+          end else begin
+            wait_idle();
+          end
           beat_at_once = 1'b0;
         end
         KIND_CORE_RESET: begin
@@ -1224,11 +1342,13 @@
           // The bench's own read that the core reset overlaps, beside the stimulus.
           // An access in flight when rst_n falls may wait for the end of the reset,
           // so when the stimulus has accesses inside the reset, the read overlaps
-          // the rise instead.
+          // the rise instead. With bit 8 of the entry it starts in the first
+          // apb_pclk cycle after the rise.
+          read_after_rise = word[8];
           read_at_rise = 1'b0;
           for (int ahead = index; ahead < stim_entries && stim[ahead][159:156] != KIND_RESUME; ahead++)
             read_at_rise |= stim[ahead][159:156] inside {KIND_WRITE, KIND_READ};
-          if (!read_at_rise)
+          if (!read_at_rise && !read_after_rise)
             fork
               apb_checked(1'b0, ADDRESS_CTRL, '0, CTRL_RESET, 1'b0, 1'b0, 1'b1);
             join_none
@@ -1240,6 +1360,7 @@
           beat_at_once = 1'b0;
           // An access starts in the first apb_pclk cycle after the reset
           apb_at_once = 1'b1;
+          apb_beside_next = word[8];
           own_read = stim[index][159:156] != KIND_WRITE && stim[index][159:156] != KIND_READ;
         end
         KIND_RESUME: begin
@@ -1255,6 +1376,12 @@
             end
             if (!rst_n)
               @(posedge rst_n);
+            if (read_after_rise && apb_busy)
+              report_error("the APB bus is busy as rst_n rises, so no read starts in the first apb_pclk cycle");
+            else if (read_after_rise)
+              fork
+                apb_checked(1'b0, ADDRESS_CTRL, '0, CTRL_RESET, 1'b0, 1'b1, 1'b0);
+              join_none
             beat_at_once = 1'b1;
           end else begin
             $display("note: rst_n rose before the resume at entry %0d, so no beat was offered in the first cycle",
@@ -1275,8 +1402,11 @@
     if (segment != stim_resets)
       report_error($sformatf("%0d of %0d core resets took place", segment, stim_resets));
 
-    $display("bench: %0d bytes in, %0d sequences out, %0d APB accesses, %0d beats offered in the first cycle after rst_n rose",
-             bytes_total, sequences_total, apb_accesses, first_cycle_beats);
+    $display("bench: %0d bytes in, %0d sequences out, %0d APB accesses, %0d beats offered in the first cycle after rst_n rose, %0d after apb_presetn rose",
+             bytes_total, sequences_total, apb_accesses, first_cycle_beats, apb_reset_beats);
+    if (edge_writes > 0)
+      $display("bench: %0d ENGINE_CTRL writes at the end records' edge, each started at most %0d clk cycles after the last end record, and its next beat taken at most %0d cycles after apb_pready",
+               edge_writes, edge_write_lag, edge_beat_lag);
     if (test_name == "workload" || test_name == "bursts") begin
       real megabytes_per_second;
       if (three_quarter_cycle <= quarter_cycle)
