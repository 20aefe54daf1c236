Release 1.5: STATUS.BUSY from sources of equal depth, and the layout revision.

Reason: the interface (Registers, STATUS bits). BUSY is 1 while a frame is open, a strip holds a
tile, a BIST is pending or running, or a command is written and not yet taken by the core. The busy
register took frame_open and the strips' idle flags. frame_open falls in the cycle that commits the
last band, which reaches the strips only through the three stages of each strip bus, so BUSY read 0
for three cycles at the end of every frame; and since busy is registered, STATUS bit 0 rose one
cycle after FRAME_OPEN at the start of every frame. The busy register now also takes the
distributor's free bits, which fall in the cycle of each commit and rise only at the strip's
release, and STATUS bit 0 takes frame_open in the cycle in which bit 7 does. A STATS_CLEAR or
ERROR_CLEAR written and not yet taken now sets BUSY as a BIST_START does. STATUS bits 31:28 read 2.
Hand-written.

diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -56,8 +56,9 @@
   localparam logic [9:0] WORD_BIST_PREVIOUS = 10'h008;
 
   localparam logic [31:0] BLOCK_ID = 32'h4D45_4E43;
-  // Layout revision in STATUS bits 31:28: 0 on release 1.4, 1 on its metal-only ECO 1.4.1.
-  localparam logic [3:0]  REVISION = 4'h1;
+  // Layout revision in STATUS bits 31:28: 0 on release 1.4, 1 on its metal-only ECO 1.4.1,
+  // 2 on release 1.5.
+  localparam logic [3:0]  REVISION = 4'h2;
 
   // command bits: 0 STATS_CLEAR, 1 BIST_START, 2 ERROR_CLEAR
   localparam int COMMANDS = 3;
@@ -175,7 +176,8 @@
   // core is in reset, when every core bit reads as its reset value.
   assign core_running = !core_in_reset;
 
-  assign status[0] = busy || (command_pending[1] && core_running);
+  // busy is registered from frame_open, so frame_open itself covers the first cycle of a frame
+  assign status[0] = busy || frame_open || ((|command_pending) && core_running);
   assign status[1] = clear_pending || (command_pending[0] && core_running);
   assign status[2] = bist_pending || (command_pending[1] && core_running);
   assign status[3] = bist_busy;
diff -ru a/rtl/distributor.sv b/rtl/distributor.sv
--- a/rtl/distributor.sv
+++ b/rtl/distributor.sv
@@ -20,6 +20,7 @@
   input  logic [7:0]       strip_release_valid,
   input  logic [7:0]       strip_release_half,
   input  logic [7:0]       strip_idle,
+  output logic             halves_free,
   input  logic             clear_req,
   output logic             clear_ack,
   input  logic             error_clear_req,
@@ -422,6 +423,8 @@
     end
   end
 
+  assign halves_free = &free;
+
   // STRIP BUSES
   // The distributor's own register is followed by two more stages for every
   // strip, so that each lane can be spread towards its strip across the core.
diff -ru a/rtl/masthead_enc.sv b/rtl/masthead_enc.sv
--- a/rtl/masthead_enc.sv
+++ b/rtl/masthead_enc.sv
@@ -75,6 +75,7 @@
   logic                    bist_hold;
   logic                    input_stopped;
   logic                    input_drained;
+  logic                    halves_free;
   logic [STRIPS/2-1:0]     group_start;      // BIST start of strips g and 7 - g
   logic                    bist_restart;
   logic [STRIPS-1:0]       strip_bist_done;
@@ -135,6 +136,7 @@
     .strip_release_valid (strip_release_valid),
     .strip_release_half  (strip_release_half),
     .strip_idle          (strip_idle),
+    .halves_free         (halves_free),
     .clear_req           (clear_req),
     .clear_ack           (clear_ack),
     .error_clear_req     (error_clear_req),
@@ -207,6 +209,7 @@
     .bist_hold       (bist_hold),
     .input_drained   (input_drained),
     .frame_open      (frame_open),
+    .halves_free     (halves_free),
     .strip_idle      (strip_idle),
     .group_start     (group_start),
     .strip_bist_done (strip_bist_done),
diff -ru a/rtl/mbist_control.sv b/rtl/mbist_control.sv
--- a/rtl/mbist_control.sv
+++ b/rtl/mbist_control.sv
@@ -9,6 +9,7 @@
   output logic            bist_hold,
   input  logic            input_drained,
   input  logic            frame_open,
+  input  logic            halves_free,       // no half committed and not yet released
   input  logic [7:0]      strip_idle,
 
   output logic [3:0]      group_start,
@@ -159,11 +160,14 @@
   end
 
   // STATUS BUSY
+  // The distributor clears frame_open in the cycle that commits the last band, which reaches
+  // the strips three cycles later. Its free bits fall in the same cycle as frame_open, so they
+  // cover the band until the strips' idle flags do.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)
       busy <= 1'b0;
     else
-      busy <= frame_open || !(&strip_idle) || bist_pending || bist_busy;
+      busy <= frame_open || !halves_free || !(&strip_idle) || bist_pending || bist_busy;
   end
 
   // SEQUENCE CHECKS
