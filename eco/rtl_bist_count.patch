Release 1.4.1: a count of the BIST commands that the core has started, and the layout's revision.

Reason: design review row N3 and T1. A BIST_START merged into a pending command, in the register
slave (accepted while CONTROL's BIST_START bit is pending and not taken) or in the sequencer's
drain (taken before the first start pulse), leaves no trace, so software that takes it for a held
command reads an older outcome from BIST_PREVIOUS as its first command's. Every BIST that runs
begins with exactly one take from idle, and a merged start gets none of its own, so a count of
those takes, read before the writes and after BIST_DONE, advances by one for two starts that ran
as one BIST and by two for a held pair, wherever the merge happened. The count is BIST_RESULT
bits 17:16, cleared by a core reset and left alone by a register-port reset. A driver must know
whether these bits exist, so STATUS bits 31:28 read the layout's revision, 1 on this release and
0 on release 1.4. Hand-written; made in the metal layers alone with release 1.4's spare cells.

diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -36,6 +36,7 @@
   input  logic        bist_done,
   input  logic [15:0] bist_result,
   input  logic [16:0] bist_previous,
+  input  logic [1:0]  bist_count,
   input  logic        frame_open,
   input  logic [31:0] frame_count,
   input  logic [31:0] clear_frame,
@@ -55,6 +56,8 @@
   localparam logic [9:0] WORD_BIST_PREVIOUS = 10'h008;
 
   localparam logic [31:0] BLOCK_ID = 32'h4D45_4E43;
+  // Layout revision in STATUS bits 31:28: 0 on release 1.4, 1 on its metal-only ECO 1.4.1.
+  localparam logic [3:0]  REVISION = 4'h1;
 
   // command bits: 0 STATS_CLEAR, 1 BIST_START, 2 ERROR_CLEAR
   localparam int COMMANDS = 3;
@@ -186,8 +189,8 @@
     case (read_word)
       WORD_ID:          read_value = BLOCK_ID;
       WORD_CONTROL:     read_value = {{(32 - COMMANDS){1'b0}}, command_pending};
-      WORD_STATUS:      read_value = {24'h0, status};
-      WORD_BIST_RESULT: read_value = {16'h0, bist_result};
+      WORD_STATUS:      read_value = {REVISION, 20'h0, status};
+      WORD_BIST_RESULT: read_value = {14'h0, bist_count, bist_result};
       WORD_FRAME_COUNT: read_value = frame_count;
       WORD_CLEAR_FRAME: read_value = clear_frame;
       WORD_ERROR_COUNT: read_value = error_count;
diff -ru a/rtl/masthead_enc.sv b/rtl/masthead_enc.sv
--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -84,6 +84,7 @@
   logic                    bist_done;
   logic [15:0]             bist_result;
   logic [16:0]             bist_previous;
+  logic [1:0]              bist_count;
 
   // commands and status
   logic                    clear_req;
@@ -216,6 +217,7 @@
     .bist_done       (bist_done),
     .bist_result     (bist_result),
     .bist_previous   (bist_previous),
+    .bist_count      (bist_count),
     .busy            (busy)
   );
 
@@ -254,6 +256,7 @@
     .bist_done       (bist_done),
     .bist_result     (bist_result),
     .bist_previous   (bist_previous),
+    .bist_count      (bist_count),
     .frame_open      (frame_open),
     .frame_count     (frame_count),
     .clear_frame     (clear_frame),
diff -ru a/rtl/mbist_control.sv b/rtl/mbist_control.sv
--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -21,6 +21,7 @@
   output logic            bist_done,
   output logic [15:0]     bist_result,
   output logic [16:0]     bist_previous,     // done flag and fail bits before the last start
+  output logic [1:0]      bist_count,        // BIST commands started from idle, modulo 4
   output logic            busy
 );
 
@@ -146,6 +147,17 @@
     end
   end
 
+  // COMMAND COUNT
+  // Every BIST that runs begins with one take from idle, and a start merged anywhere, in the
+  // register slave or in the drain, gets no take from idle of its own. Counting these takes
+  // lets software tell two starts that ran as one BIST (one count) from a held pair (two).
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      bist_count <= '0;
+    else if (take && state == IDLE)
+      bist_count <= bist_count + 1'b1;
+  end
+
   // STATUS BUSY
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
@@ -168,4 +180,12 @@
   previous_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(take && state == IDLE) |=> $stable(bist_previous));
 
+  // COMMAND COUNT CHECKS
+  // The sampled reset stands in the antecedent, since a start that waited through a core reset
+  // is seen at the edge that releases it, where the count is still held clear.
+  count_advanced_at_idle_take : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    rst_n && take && state == IDLE |=> bist_count == $past(bist_count) + 2'd1);
+  count_held_otherwise : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(rst_n && take && state == IDLE) |=> $stable(bist_count));
+
 endmodule
