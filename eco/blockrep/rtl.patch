blockrep: ENGINE_CTRL bit 2 goes with each line and resets the repeat offsets at its block
diff -u a/rtl/engine/lzms_engine.sv b/rtl/engine/lzms_engine.sv
--- a/rtl/engine/lzms_engine.sv	2026-12-21 07:01:33.984795258 +0000
+++ b/rtl/engine/lzms_engine.sv	2026-12-21 07:01:38.030535825 +0000
@@ -63,8 +63,8 @@
   assign scan_out = 4'd0;
 
   // input queue
-  // ENGINE_CTRL bits 0 and 1 go with every line and count at a block's first line.
-  localparam int LINE_WIDTH = 138;
+  // ENGINE_CTRL bits 0 to 2 go with every line and count at a block's first line.
+  localparam int LINE_WIDTH = 139;
 
   logic [LINE_WIDTH-1:0] head_line;
   logic                  head_valid;
@@ -78,6 +78,7 @@
   logic                  head_last;
   logic                  head_enable;
   logic                  head_history;
+  logic                  head_repeats;
 
   lzms_input_queue #(
     .WIDTH (LINE_WIDTH)
@@ -87,7 +88,7 @@
     .scan_en    (scan_en),
     .open       (cleared),
     .push       (in_valid_q),
-    .push_line  ({ctrl_word_q[1:0], in_last_q, in_frame_q, in_first_q, in_bytes_q, in_data_q}),
+    .push_line  ({ctrl_word_q[2:0], in_last_q, in_frame_q, in_first_q, in_bytes_q, in_data_q}),
     .pop        (pop),
     .head_valid (head_valid),
     .head_line  (head_line),
@@ -102,6 +103,7 @@
   assign head_last    = head_line[135];
   assign head_enable  = head_line[136];
   assign head_history = head_line[137];
+  assign head_repeats = head_line[138];
 
   // window slot, taken by an extension step or a restart's first issue, then
   // by a line write, then by the search
@@ -142,6 +144,7 @@
     .head_last           (head_last),
     .head_enable         (head_enable),
     .head_history        (head_history),
+    .head_repeats        (head_repeats),
     .pop                 (pop),
     .commit_position     (commit_position),
     .insert_position     (insert_position),
diff -u a/rtl/engine/lzms_line_writer.sv b/rtl/engine/lzms_line_writer.sv
--- a/rtl/engine/lzms_line_writer.sv	2026-12-21 07:01:33.985097094 +0000
+++ b/rtl/engine/lzms_line_writer.sv	2026-12-21 07:01:38.034437402 +0000
@@ -14,6 +14,7 @@
   input  logic        head_last,
   input  logic        head_enable,
   input  logic        head_history,
+  input  logic        head_repeats,
   output logic        pop,
 
   // write-ahead and credits
@@ -103,7 +104,10 @@
   assign protocol_error  = !frame_start && ended_partial;
   assign history_restart = frame_start || protocol_error;
   assign history_base    = (history_restart || written_history) ? 13'd0 : frame_count;
-  assign reset_repeats   = frame_start || pending_reset;
+  // Bit 2 is read from the queue head in the write cycle, since the head
+  // holds still until the write ends. It joins reset_repeats so that both
+  // the block entry and pending_reset take it.
+  assign reset_repeats   = frame_start || pending_reset || head_repeats;
   assign tiny            = written_last && written_bytes < 5'd4;
 
   // a restart counts the line alone, which is below the limit, so the restart
