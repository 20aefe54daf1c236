Release 1.4.1: bench runs for the count of started BIST commands and the layout revision.

Reason: design review rows N3 and R1, and the interface (Memory BIST, Registers, Requests that
meet). BIST_RESULT bits 17:16 count the BIST commands that the core has started from idle,
modulo 4, and STATUS bits 31:28 read the layout revision, 1 on this release. Every existing read
of STATUS therefore expects the revision, and every read of BIST_RESULT after a start the count
that the run's takes from idle give. No other expected value, wait or stimulus of an existing run
changes, and the checks added to every run sit after the main process so that the seeds of the
random stimulus stay as they were. Two runs are added, each ended by a core reset.
bist_count_merges writes two starts back to back to an idle core, a start at the edge at which the
core leaves reset, a register reset during a command, and a second start at every clk_cfg edge of
two drains that an open frame lengthens, one cycle apart, so that both the last merged cycle and
the first start pulse's cycle are written. bist_count_pair runs four commands to their end, each
with a start held in the slave that the core takes in the cycle in which BIST_DONE is set, twice
with BIST_DONE at a clk_cfg edge and twice between two edges. The slave merges the two starts
written during a core reset, the two written while the first command runs, and a start accepted
at the edge of BIST_DONE or at the next edge into the held start, and a start accepted at the
second clk_cfg edge after BIST_DONE is held. STATUS is read at the first and the second clk_cfg
edge after BIST_DONE in both phases, and the only read that samples the cycle of BIST_DONE must
find BIST_PENDING set. The fourth take wraps the count from 3 to 0. A register reset alone then
cancels a held start and keeps the count, and after a core reset a start at the first edge after
a register reset alone follows. Assertions hold every read of STATUS to the revision and every
read of BIST_RESULT to the count. In every run, once a read of STATUS shows BIST_DONE with
BIST_PENDING and BIST_BUSY clear, no later read of STATUS or BIST_RESULT may differ until the next
BIST_START is accepted or the core is reset.

diff -ru a/tb/masthead_enc_tb.sv b/tb/masthead_enc_tb.sv
--- a/tb/masthead_enc_tb.sv
+++ b/tb/masthead_enc_tb.sv
@@ -16,6 +16,7 @@
   localparam bit [11:0] STALL_COUNT_ADDRESS = 12'h01C;
   localparam bit [11:0] BIST_PREVIOUS_ADDRESS = 12'h020;
   localparam bit [31:0] ID_VALUE = 32'h4D45_4E43;
+  localparam bit [3:0]  REVISION = 4'h1;       // STATUS bits 31:28 of release 1.4.1
 
   localparam bit [31:0] STATS_CLEAR = 32'h1;
   localparam bit [31:0] BIST_START  = 32'h2;
@@ -537,11 +538,18 @@
   endtask
 
   task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
+    if (address[11:2] == STATUS_ADDRESS[11:2])
+      expected[31:28] = REVISION;
     register_access(AGENT_READ, address, 0, 0);
     if ((agent_result & mask) !== (expected & mask))
       fail($sformatf("register %h reads %h, expected %h (mask %h)", address, agent_result, expected, mask));
   endtask
 
+  // BIST_RESULT bits 17:16, the commands started from idle since the core reset
+  function automatic bit [31:0] count_field(input int count);
+    return 32'(count % 4) << 16;
+  endfunction
+
   // Read and write of one address offered together
   task automatic read_during_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                    input bit [31:0] expected);
@@ -1008,7 +1016,7 @@
         fail($sformatf("STATUS %h: BIST pending or running without BUSY", status));
     end
     read_expect(STATUS_ADDRESS, BIST_DONE, BIST_DONE | BIST_FAIL | BIST_BUSY | BIST_PENDING | CORE_RESET);
-    read_expect(BIST_RESULT_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
     wait_input_done();
     wait_cycles(10);
     read_expect(STALL_COUNT_ADDRESS, stall_total);
@@ -1098,7 +1106,7 @@
       fail("BIST_BUSY never read as 1");
     if (!(status & BIST_DONE) || (status & BIST_FAIL))
       fail($sformatf("STATUS %h after the BIST", status));
-    read_expect(BIST_RESULT_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
     while (bist_frame < 0)
       @(posedge clk_core);
     if (bist_resume < last_busy_read - 2)
@@ -1401,7 +1409,7 @@
   endtask
 
   // The result of the previous test must not show while the next one is pending or running
-  task automatic faulty_bist(input bit [15:0] expected);
+  task automatic faulty_bist(input bit [15:0] expected, input int count);
     bit [31:0] status;
     int busy_reads;
     axil_write(CONTROL_ADDRESS, BIST_START);
@@ -1421,7 +1429,7 @@
         if (busy_reads == 0) begin
           if (status & BIST_FAIL)
             fail($sformatf("STATUS %h at the start of the BIST", status));
-          read_expect(BIST_RESULT_ADDRESS, 0);
+          read_expect(BIST_RESULT_ADDRESS, count_field(count));
         end
         busy_reads++;
       end
@@ -1430,7 +1438,7 @@
       fail("BIST_BUSY never read as 1");
     if ((status & (BIST_DONE | BIST_FAIL)) != (BIST_DONE | BIST_FAIL))
       fail($sformatf("STATUS %h after a BIST with faulty macros", status));
-    read_expect(BIST_RESULT_ADDRESS, expected);
+    read_expect(BIST_RESULT_ADDRESS, count_field(count) | 32'(expected));
 
     for (int m = 0; m < 16; m++) begin
       if (macro_faults::reads[m] != macro_faults::BIST_READS)
@@ -1454,20 +1462,20 @@
       stuck_bit = (7 * m + 3) % 32;
       arm_fault(m, stuck_bit, ~expected[stuck_bit], SINGLE_READ[m], SINGLE_READ[m]);
     end
-    faulty_bist(16'hFFFF);
+    faulty_bist(16'hFFFF, 1);
 
     phase = "tile buffer bit 13 stuck at 1";
     arm_fault(STUCK_TILE_BUFFER, 13, 1'b1, 1, macro_faults::BIST_READS);
-    faulty_bist(16'(1) << STUCK_TILE_BUFFER);
+    faulty_bist(16'(1) << STUCK_TILE_BUFFER, 2);
 
     phase = "state memory bit 22 stuck at 0";
     arm_fault(STUCK_STATE_MEMORY, 22, 1'b0, 1, macro_faults::BIST_READS);
-    faulty_bist(16'(1) << STUCK_STATE_MEMORY);
+    faulty_bist(16'(1) << STUCK_STATE_MEMORY, 3);
 
     phase = "stream after the faults";
     stream_checked_frame();
     read_expect(STATUS_ADDRESS, BIST_DONE | BIST_FAIL, BIST_DONE | BIST_FAIL | BIST_BUSY | BIST_PENDING);
-    read_expect(BIST_RESULT_ADDRESS, 16'(1) << STUCK_STATE_MEMORY);
+    read_expect(BIST_RESULT_ADDRESS, count_field(3) | 32'(16'(1) << STUCK_STATE_MEMORY));
   endtask
 
   // RUN: BIST SCHEDULE
@@ -1641,7 +1649,8 @@
     expected_status = expected != 0 ? BIST_DONE | BIST_FAIL : BIST_DONE;
     if ((status & (BIST_DONE | BIST_FAIL)) != expected_status)
       fail($sformatf("STATUS %h after command %0d, expected %h", status, number, expected_status));
-    read_expect(BIST_RESULT_ADDRESS, expected);
+    // Each command of the run is one start taken from idle after its core reset
+    read_expect(BIST_RESULT_ADDRESS, count_field(number) | 32'(expected));
     forced_expect();
 
     // s_axis_tready rises in the cycle after BIST_DONE
@@ -1890,7 +1899,7 @@
       axil_read(STATUS_ADDRESS, status);
     if ((status & (BIST_DONE | BIST_FAIL)) != (BIST_DONE | BIST_FAIL))
       fail($sformatf("STATUS %h after the held command", status));
-    read_expect(BIST_RESULT_ADDRESS, 16'(1) << HELD_COMMAND_FAULT);
+    read_expect(BIST_RESULT_ADDRESS, count_field(2) | 32'(16'(1) << HELD_COMMAND_FAULT));
     handover_forced_expect(0, FIRST_COMMAND_FAULT);
     handover_forced_expect(1, HELD_COMMAND_FAULT);
     macro_faults::armed = '0;
@@ -2065,10 +2074,10 @@
         fail($sformatf("macro %0d had %0d reads forced in command %0d", m, command_forced[command][m], command + 1));
   endtask
 
-  task automatic results_expect(input bit [15:0] result, input bit [31:0] previous);
+  task automatic results_expect(input bit [15:0] result, input bit [31:0] previous, input int count);
     read_expect(STATUS_ADDRESS, result != 0 ? BIST_DONE | BIST_FAIL : BIST_DONE,
                 BIST_DONE | BIST_FAIL | BIST_PENDING | BIST_BUSY);
-    read_expect(BIST_RESULT_ADDRESS, 32'(result));
+    read_expect(BIST_RESULT_ADDRESS, count_field(count) | 32'(result));
     read_expect(BIST_PREVIOUS_ADDRESS, previous);
     read_expect(CONTROL_ADDRESS, 0);
   endtask
@@ -2148,7 +2157,7 @@
     if (pulse_of(1) != done_of(0) + HELD_START_CYCLES)
       fail($sformatf("held command started %0d cycles after BIST_DONE, expected %0d", pulse_of(1) - done_of(0),
                      HELD_START_CYCLES));
-    results_expect(16'(1) << PAIR_HELD_FAULT, first_previous);
+    results_expect(16'(1) << PAIR_HELD_FAULT, first_previous, 2);
     command_expect(0, PAIR_FIRST_FAULT);
     command_expect(1, PAIR_HELD_FAULT);
     macro_faults::armed = '0;
@@ -2164,7 +2173,7 @@
     wait_cycles(10);
     read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | FRAME_OPEN,
                 BUSY | BIST_PENDING | BIST_BUSY | BIST_DONE | BIST_FAIL | FRAME_OPEN);
-    read_expect(BIST_RESULT_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, count_field(3));
     read_expect(BIST_PREVIOUS_ADDRESS, held_previous);
     axil_write(CONTROL_ADDRESS, BIST_START);
     wait_cycles(10);
@@ -2284,7 +2293,7 @@
 
     phase = "frames after the BIST";
     poll_bist_done(status);
-    results_expect(16'(1) << CUT_FAULT, 0);
+    results_expect(16'(1) << CUT_FAULT, 0, 1);
     command_expect(0, CUT_FAULT);
     macro_faults::armed = '0;
     push_cut_frame();
@@ -2360,7 +2369,7 @@
 
     phase = "frames after the held command";
     poll_bist_done(status);
-    results_expect(0, previous_value(1'b1, 0));
+    results_expect(0, previous_value(1'b1, 0), 2);
     command_expect(0, -1);
     command_expect(1, -1);
     push_cut_frame();
@@ -2465,12 +2474,12 @@
     $display("INFO bist_after_done: core out of reset at edge %0d, first start pulse in cycle %0d, BIST_DONE at edge %0d, second write at edge %0d, input released in cycle %0d only, second start pulse in cycle %0d",
              leave, pulse_of(0), done, write_edge, ready_rise, pulse_of(1));
     read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
-    read_expect(BIST_RESULT_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, count_field(2));
     read_expect(BIST_PREVIOUS_ADDRESS, first_previous);
 
     phase = "end of the second command";
     poll_bist_done(status);
-    results_expect(16'(1) << AFTER_DONE_SECOND_FAULT, first_previous);
+    results_expect(16'(1) << AFTER_DONE_SECOND_FAULT, first_previous, 2);
     command_expect(0, AFTER_DONE_FIRST_FAULT);
     command_expect(1, AFTER_DONE_SECOND_FAULT);
     macro_faults::armed = '0;
@@ -2493,7 +2502,8 @@
 
   // A rise of 0 stands for a ready that was high before the take
   task automatic reset_command_end(input int command, input int fault, input bit [31:0] previous,
-                                   input longint reset_end, input longint handshake, input longint rise);
+                                   input longint reset_end, input longint handshake, input longint rise,
+                                   input int count);
     bit [31:0] status;
     if (write_edge != handshake)
       fail($sformatf("write taken at edge %0d, the reset ended at edge %0d, expected edge %0d", write_edge, reset_end,
@@ -2509,7 +2519,7 @@
     wait_cycles(100);
     if (commands != command + 1 || command_running != '0)
       fail($sformatf("%0d commands ran, %0d were written", commands, command + 1));
-    results_expect(16'(1) << fault, previous);
+    results_expect(16'(1) << fault, previous, count);
     command_expect(command, fault);
     macro_faults::armed = '0;
     $display("INFO bist_after_resets: %s, reset ended at edge %0d, write at edge %0d, first start pulse in cycle %0d",
@@ -2539,7 +2549,7 @@
     live.request_clear();
     if (core_release_cycle != release_edge)
       fail($sformatf("core reset released at edge %0d, expected %0d", core_release_cycle, release_edge));
-    reset_command_end(0, RESET_CORE_FAULT, 0, core_release_cycle + 2, core_release_cycle + 2, core_release_cycle + 3);
+    reset_command_end(0, RESET_CORE_FAULT, 0, core_release_cycle + 2, core_release_cycle + 2, core_release_cycle + 3, 1);
 
     // The slave raises its ready at the first clk_cfg edge after the reset ends and takes the write
     // at the second. The core keeps the first command's outcome through this reset.
@@ -2553,7 +2563,7 @@
     wait_agent();
     live.request_clear();
     reset_command_end(1, RESET_CFG_FAULT, previous_value(1'b1, 16'(1) << RESET_CORE_FAULT), reset_end,
-                      reset_end + ((reset_end - read_edge) % 2 == 0 ? 4 : 3), 0);
+                      reset_end + ((reset_end - read_edge) % 2 == 0 ? 4 : 3), 0, 2);
     short_frame_checked();
 
     // The write is offered before clk_cfg stops, so that the slave sees it at its first edge
@@ -2573,11 +2583,658 @@
     restart_cfg_rate_check();
     wait_agent();
     live.request_clear();
-    reset_command_end(2, RESET_BOTH_FAULT, 0, reset_end, reset_end + 4, reset_end + 1);
+    reset_command_end(2, RESET_BOTH_FAULT, 0, reset_end, reset_end + 4, reset_end + 1, 1);
     short_frame_checked();
     command_watch = 0;
   endtask
 
+  // RELEASE 1.4.1 RUNS: COMMAND COUNT AND LAYOUT REVISION
+  // BIST_RESULT bits 17:16 count the BIST commands that the core has started from idle since its
+  // reset, modulo 4, and STATUS bits 31:28 read the layout revision. Both are seen at the register
+  // port only, so these runs hold on the RTL and on a netlist alike. The runs advance a model of
+  // the count at each take from idle that the interface gives for their accesses, and every read
+  // of BIST_RESULT must return the model's value at its handshake.
+  localparam int COUNT_TAKE = 0;
+  localparam int COUNT_CORE_RESET = 1;
+
+  bit [9:0]  returned_word = '0;               // word of the read whose data is on the port
+  longint    returned_edge = 0;                // and its handshake
+  bit        count_watch = 1'b0;
+  int        count_cause = COUNT_CORE_RESET;
+  bit [1:0]  count_before = '0;
+  bit [1:0]  count_after = '0;
+  longint    count_from = 0;                   // reads up to this edge return count_before,
+  longint    count_to = 0;                     // after this one count_after, and between either
+
+  always @(posedge cfg_clk)
+    if (s_axil_arvalid && s_axil_arready) begin
+      returned_word <= s_axil_araddr[11:2];
+      returned_edge <= read_edge;
+    end
+
+  function automatic bit count_allowed(input longint handshake, input bit [1:0] value);
+    if (handshake <= count_from)
+      return value == count_before;
+    if (handshake > count_to)
+      return value == count_after;
+    return value == count_before || value == count_after;
+  endfunction
+
+  // The count changes between two edges of the model
+  task automatic count_change(input longint from, input longint to, input bit [1:0] value, input int cause);
+    if (from < count_to)
+      fail($sformatf("count changes at edges %0d and %0d too close for the model", count_to, from));
+    count_before = count_after;
+    count_after = value;
+    count_from = from;
+    count_to = to;
+    count_cause = cause;
+  endtask
+
+  // A start taken in the cycle that begins at edge "take" shows in reads from edge take + 2
+  task automatic count_take(input longint take);
+    count_change(take, take + 1, count_after + 2'd1, COUNT_TAKE);
+  endtask
+
+  task automatic count_watch_on();
+    count_before = '0;
+    count_after = '0;
+    count_from = cycle;
+    count_to = cycle;
+    count_cause = COUNT_CORE_RESET;
+    count_watch = 1;
+  endtask
+
+  // The pin acts two edges after it falls, and reads return the cleared count from the third
+  always @(negedge rst_core_n)
+    if (count_watch)
+      count_change(cycle, cycle + 3, 2'd0, COUNT_CORE_RESET);
+
+  // REGISTER READ CHECKS
+  status_revision : assert property (@(posedge cfg_clk) disable iff (!checks_on)
+    s_axil_rvalid && s_axil_rready && returned_word == STATUS_ADDRESS[11:2] |-> s_axil_rdata[31:8] == {REVISION, 20'h0})
+    else fail($sformatf("STATUS read %h at edge %0d, revision %h expected in bits 31:28 and 0 in 27:8",
+                        s_axil_rdata, returned_edge, REVISION));
+
+  result_high_bits_clear : assert property (@(posedge cfg_clk) disable iff (!checks_on)
+    s_axil_rvalid && s_axil_rready && returned_word == BIST_RESULT_ADDRESS[11:2] |-> s_axil_rdata[31:18] == '0)
+    else fail($sformatf("BIST_RESULT read %h at edge %0d, bits 31:18 set", s_axil_rdata, returned_edge));
+
+  count_advanced_by_take : assert property (@(posedge cfg_clk) disable iff (!count_watch)
+    s_axil_rvalid && s_axil_rready && returned_word == BIST_RESULT_ADDRESS[11:2] && count_cause == COUNT_TAKE
+      |-> count_allowed(returned_edge, s_axil_rdata[17:16]))
+    else fail($sformatf("BIST_RESULT read %h at edge %0d, count %0d until edge %0d and %0d after edge %0d",
+                        s_axil_rdata, returned_edge, count_before, count_from, count_after, count_to));
+
+  count_cleared_by_core_reset : assert property (@(posedge cfg_clk) disable iff (!count_watch)
+    s_axil_rvalid && s_axil_rready && returned_word == BIST_RESULT_ADDRESS[11:2] && count_cause == COUNT_CORE_RESET
+      |-> count_allowed(returned_edge, s_axil_rdata[17:16]))
+    else fail($sformatf("BIST_RESULT read %h at edge %0d, core reset at edge %0d, count %0d expected from edge %0d",
+                        s_axil_rdata, returned_edge, count_from, count_after, count_to + 1));
+
+  count_kept_by_register_reset : assert property (@(posedge cfg_clk) disable iff (!count_watch)
+    s_axil_rvalid && s_axil_rready && returned_word == BIST_RESULT_ADDRESS[11:2]
+      && cfg_release_cycle > count_to && returned_edge > cfg_release_cycle |-> s_axil_rdata[17:16] == count_after)
+    else fail($sformatf("BIST_RESULT read %h at edge %0d after the register reset of edge %0d, count %0d expected",
+                        s_axil_rdata, returned_edge, cfg_release_cycle, count_after));
+
+  // FIRST START PULSE
+  // The first BIST enable that rises at the probes once armed, wherever a core reset cuts a command
+  bit     pulse_watch = 1'b0;
+  longint pulse_rise = 0;
+
+  always @(negedge clk_core)
+    if (pulse_watch)
+      pulse_edge();
+
+  task automatic pulse_edge();
+    for (int m = 0; m < 16; m++)
+      if (macro_faults::forced_reads[m] != -1) begin
+        if (pulse_rise == 0)
+          pulse_rise = cycle;
+        macro_faults::forced_reads[m] = -1;
+      end
+  endtask
+
+  function automatic longint first_pulse();
+    return pulse_rise - START_TO_ENABLE;
+  endfunction
+
+  task automatic wait_first_pulse(input longint limit);
+    while (pulse_rise == 0) begin
+      if (cycle > limit)
+        fail($sformatf("no BIST enable risen by cycle %0d", limit));
+      @(posedge clk_core);
+    end
+  endtask
+
+  // PLANNED ACCESSES
+  // Writes of BIST_START to CONTROL and reads, each at a planned clk_cfg edge, driven at the pins
+  // with both response readies held high. The slave raises a ready at the clk_cfg edge that first
+  // sees the valid, so a handshake at edge E needs the valid at edges E - 2 and E. Each channel
+  // then takes one access in four clk_core cycles at most.
+  bit        plan_on = 1'b0;
+  longint    plan_writes [$];
+  longint    plan_reads [$];
+  bit [11:0] plan_read_address [$];
+  bit [31:0] plan_data [$];                    // read data in plan order
+  int        writes_done = 0;
+  int        reads_done = 0;
+
+  always @(negedge clk_core)
+    if (plan_on)
+      plan_edge();
+
+  task automatic plan_edge();
+    if (writes_done < plan_writes.size() && cycle == plan_writes[writes_done]) begin
+      if (write_edge != cycle)
+        fail($sformatf("planned write taken at edge %0d, expected %0d", write_edge, cycle));
+      writes_done++;
+    end
+    if (reads_done < plan_reads.size() && cycle == plan_reads[reads_done]) begin
+      if (read_edge != cycle || !s_axil_rvalid)
+        fail($sformatf("planned read of %h taken at edge %0d, expected %0d", plan_read_address[reads_done],
+                       read_edge, cycle));
+      plan_data.push_back(s_axil_rdata);
+      reads_done++;
+    end
+    s_axil_awvalid = writes_done < plan_writes.size() && cycle >= plan_writes[writes_done] - 3;
+    s_axil_wvalid = s_axil_awvalid;
+    s_axil_arvalid = reads_done < plan_reads.size() && cycle >= plan_reads[reads_done] - 3;
+    if (reads_done < plan_reads.size())
+      s_axil_araddr = plan_read_address[reads_done];
+    if (writes_done == plan_writes.size() && reads_done == plan_reads.size())
+      plan_on = 0;
+  endtask
+
+  task automatic plan_read(input longint handshake, input bit [11:0] address);
+    plan_reads.push_back(handshake);
+    plan_read_address.push_back(address);
+  endtask
+
+  task automatic plan_start();
+    wait_agent();
+    if ((plan_writes.size() > 0 && plan_writes[0] < cycle + 4) || (plan_reads.size() > 0 && plan_reads[0] < cycle + 4))
+      fail("access planned too close to the present cycle");
+    s_axil_awaddr = CONTROL_ADDRESS;
+    s_axil_wdata = BIST_START;
+    s_axil_wstrb = 4'hF;
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    writes_done = 0;
+    reads_done = 0;
+    plan_data.delete();
+    plan_on = 1;
+  endtask
+
+  task automatic plan_finish();
+    while (plan_on)
+      @(posedge clk_core);
+    wait_cycles(4);
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    plan_writes.delete();
+    plan_reads.delete();
+    plan_read_address.delete();
+  endtask
+
+  task automatic planned_expect(input int index, input bit [31:0] expected, input string what);
+    if (plan_data[index] !== expected)
+      fail($sformatf("%s reads %h, expected %h", what, plan_data[index], expected));
+  endtask
+
+  // The first clk_cfg edge from the given one on
+  function automatic longint cfg_edge_from(input longint first);
+    return (first - read_edge) % 2 == 0 ? first : first + 1;
+  endfunction
+
+  // The run may follow another in the same simulation, so it starts from a core reset
+  task automatic begin_count_watch(input longint budget);
+    begin_command_watch(budget);
+    command_watch = 0;
+    count_watch_on();
+    pulse_rise = 0;
+    pulse_watch = 1;
+  endtask
+
+  // The write is accepted at the edge at which the core leaves reset, the second that samples the
+  // pin high, and the core takes it from idle in the cycle that begins there
+  task automatic start_leaving_core_reset(output longint leave);
+    @(negedge clk_core);
+    if ((cycle - read_edge) % 2 == 0)
+      @(negedge clk_core);
+    leave = cycle + 5;
+    plan_writes.push_back(leave);
+    plan_read(leave + 4, BIST_RESULT_ADDRESS);
+    plan_read(leave + 8, CONTROL_ADDRESS);
+    plan_start();
+    count_take(leave);
+    pulse_rise = 0;
+    do
+      @(negedge clk_core);
+    while (cycle < leave - 3);
+    release_core_reset();
+    if (core_release_cycle + 2 != leave)
+      fail($sformatf("core reset left at edge %0d, expected %0d", core_release_cycle + 2, leave));
+    plan_finish();
+    wait_first_pulse(leave + 40);
+    if (first_pulse() != leave + TAKE_TO_PULSE)
+      fail($sformatf("first start pulse %0d cycles after the core left reset with the write, expected %0d",
+                     first_pulse() - leave, TAKE_TO_PULSE));
+    planned_expect(0, count_field(1), "BIST_RESULT after the take");
+    planned_expect(1, 0, "CONTROL after the take");
+  endtask
+
+  // RUN: BIST COMMAND COUNT, MERGES AND HELD STARTS
+  // Every trial ends with a core reset as soon as the count and CONTROL tell merged from held,
+  // long before BIST_DONE. A start merged into the pending command leaves CONTROL clear and the
+  // count where the first start put it, and a held one waits in CONTROL.
+  //
+  // The drain sweeps open a frame before the first start and cut it a few cycles after the take,
+  // so that the first start pulse follows the cut frame's drain, some 640 cycles on. A second start
+  // is then written at every clk_cfg edge from the fourth cycle after the take up to the first one
+  // past the start pulse. One trial writes every eighth cycle, with CONTROL read four cycles after
+  // each write and BIST_RESULT eight cycles after it, so that four trials cover every clk_cfg edge.
+  // Writes reach the core only at clk_cfg edges, and the last merged cycle and the pulse's own
+  // cycle differ in parity, so a second drain, cut one cycle later, gives the other of the two.
+  localparam int TRIAL_BEATS = 10;             // frame start and line 0 beats before the first start
+  localparam int CUT_AFTER_TAKE = 5;           // cutting beat taken at this edge after the take, first drain
+  localparam int DRAINS = 2;
+  localparam int SWEEP_STEP = 8;
+  localparam int SWEEP_TRIALS = SWEEP_STEP / 2;
+  localparam int MERGES_BUDGET = 40000;
+
+  // A trial begins with a core reset, which ends the one before, and opens a frame if asked
+  task automatic trial_begin(input bit frame);
+    pulse_core_reset(8);
+    pulse_rise = 0;
+    if (frame) begin
+      stimulus.push_frame_start();
+      for (int b = 1; b < TRIAL_BEATS; b++)
+        stimulus.push_beat(1'b0, 1'b0, 32'(b) << 12);
+      wait_input_done();
+    end
+    wait_cycles(12);
+  endtask
+
+  // The beat that cuts the open frame, taken at the given edge
+  task automatic cut_at(input longint handshake);
+    if (cycle >= handshake - 2)
+      fail($sformatf("cut for edge %0d asked for in cycle %0d", handshake, cycle));
+    do
+      @(negedge clk_core);
+    while (cycle < handshake - 2);
+    #(period_ns / 4.0);
+    stimulus.push_frame_start();
+  endtask
+
+  task automatic run_bist_count_merges();
+    longint take;
+    longint leave;
+    longint pulse;
+    longint last;
+    longint drain [DRAINS];
+    longint last_merged [DRAINS];
+    longint first_held [DRAINS];
+    int     merged_trial [DRAINS];
+    int     held_trial [DRAINS];
+    int     index;
+    bit     pulse_cycle_hit;
+    bit     last_merged_hit;
+    phase = "core reset before the merges";
+    begin_count_watch(MERGES_BUDGET);
+
+    phase = "layout revision";
+    read_expect(STATUS_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+
+    // With no frame open the first start pulse comes four cycles after the take, in the cycle in
+    // which the second write reaches the core at the earliest
+    phase = "two starts written back to back to an idle core";
+    take = cfg_edge_from(cycle + 8);
+    plan_writes.push_back(take);
+    plan_writes.push_back(take + 4);
+    plan_read(take + 8, CONTROL_ADDRESS);
+    plan_read(take + 12, BIST_RESULT_ADDRESS);
+    plan_read(take + 16, STATUS_ADDRESS);
+    plan_start();
+    count_take(take);
+    plan_finish();
+    wait_first_pulse(take + 40);
+    if (first_pulse() != take + TAKE_TO_PULSE)
+      fail($sformatf("first start pulse %0d cycles after the take, expected %0d", first_pulse() - take,
+                     TAKE_TO_PULSE));
+    planned_expect(0, BIST_START, "CONTROL with the second start held");
+    planned_expect(1, count_field(1), "BIST_RESULT with the second start held");
+    planned_expect(2, {REVISION, 28'h0} | BUSY | BIST_PENDING | BIST_BUSY, "STATUS with the second start held");
+    $display("INFO bist_count_merges: starts at edges %0d and %0d, first start pulse in cycle %0d, the second held",
+             take, take + 4, first_pulse());
+
+    // The core's count goes on through a register reset, which cancels the held start
+    phase = "register reset alone during a command";
+    assert_cfg_reset();
+    wait_cycles(9);
+    release_cfg_reset();
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
+    read_expect(CONTROL_ADDRESS, 0);
+
+    phase = "core reset, start at the edge that leaves it";
+    assert_core_reset();
+    wait_cycles(4);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    start_leaving_core_reset(leave);
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
+    $display("INFO bist_count_merges: core reset left at edge %0d with a start, first start pulse in cycle %0d",
+             leave, first_pulse());
+
+    // DRAIN SWEEPS
+    for (int d = 0; d < DRAINS; d++) begin
+      phase = $sformatf("drain %0d, first start alone", d);
+      trial_begin(1'b1);
+      take = cfg_edge_from(cycle + 8);
+      plan_writes.push_back(take);
+      plan_read(take + 4, BIST_RESULT_ADDRESS);
+      plan_start();
+      count_take(take);
+      cut_at(take + CUT_AFTER_TAKE + d);
+      plan_finish();
+      wait_first_pulse(take + FRAME_CYCLE_BOUND);
+      if (frame_first_beat[$] != take + CUT_AFTER_TAKE + d)
+        fail($sformatf("cutting beat taken at edge %0d, expected %0d", frame_first_beat[$], take + CUT_AFTER_TAKE + d));
+      drain[d] = first_pulse() - take;
+      if (drain[d] <= SWEEP_STEP)
+        fail($sformatf("first start pulse %0d cycles after the take with a frame open", drain[d]));
+      last = drain[d] % 2 == 0 ? drain[d] + 2 : drain[d] + 1;
+      last_merged[d] = 0;
+      first_held[d] = 0;
+      $display("INFO bist_count_merges: drain %0d, frame cut at +%0d, first start pulse at +%0d", d,
+               CUT_AFTER_TAKE + d, drain[d]);
+
+      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
+        phase = $sformatf("drain %0d, trial %0d", d, trial);
+        trial_begin(1'b1);
+        take = cfg_edge_from(cycle + 8);
+        plan_writes.push_back(take);
+        for (longint offset = 4 + 2 * trial; offset <= last; offset += SWEEP_STEP) begin
+          plan_writes.push_back(take + offset);
+          plan_read(take + offset + 4, CONTROL_ADDRESS);
+          plan_read(take + offset + 8, BIST_RESULT_ADDRESS);
+        end
+        plan_start();
+        count_take(take);
+        cut_at(take + CUT_AFTER_TAKE + d);
+        plan_finish();
+        wait_first_pulse(take + FRAME_CYCLE_BOUND);
+        pulse = first_pulse() - take;
+        if (pulse != drain[d])
+          fail($sformatf("first start pulse at +%0d with second starts in the drain, +%0d without", pulse, drain[d]));
+
+        index = 0;
+        for (longint offset = 4 + 2 * trial; offset <= last; offset += SWEEP_STEP) begin
+          if (offset < pulse) begin
+            planned_expect(2 * index, 0, $sformatf("CONTROL after a start merged at +%0d, pulse at +%0d", offset, pulse));
+            if (offset > last_merged[d]) begin
+              last_merged[d] = offset;
+              merged_trial[d] = trial;
+            end
+          end else begin
+            planned_expect(2 * index, BIST_START, $sformatf("CONTROL after a start held at +%0d, pulse at +%0d", offset, pulse));
+            if (first_held[d] == 0 || offset < first_held[d]) begin
+              first_held[d] = offset;
+              held_trial[d] = trial;
+            end
+          end
+          planned_expect(2 * index + 1, count_field(1), $sformatf("BIST_RESULT after a start at +%0d, pulse at +%0d",
+                                                                  offset, pulse));
+          index++;
+        end
+      end
+      $display("INFO bist_count_merges: drain %0d, first start pulse at +%0d: last start merged at +%0d in trial %0d, first held at +%0d in trial %0d",
+               d, drain[d], last_merged[d], merged_trial[d], first_held[d], held_trial[d]);
+    end
+
+    // Both edge cases must have been written, one in each drain
+    last_merged_hit = 0;
+    pulse_cycle_hit = 0;
+    for (int d = 0; d < DRAINS; d++) begin
+      if (last_merged[d] == drain[d] - 1)
+        last_merged_hit = 1;
+      if (first_held[d] == drain[d])
+        pulse_cycle_hit = 1;
+    end
+    if (!last_merged_hit || !pulse_cycle_hit)
+      fail($sformatf("the sweeps wrote no start in the last drain cycle (%b) or in the pulse's cycle (%b)",
+                     last_merged_hit, pulse_cycle_hit));
+
+    phase = "core reset after the sweeps";
+    pulse_core_reset(8);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    pulse_watch = 0;
+    count_watch = 0;
+  endtask
+
+  // RUN: BIST COMMAND COUNT OF HELD STARTS
+  // Four commands run to their end, each with a start held in the slave, which the core takes in
+  // the cycle in which BIST_DONE is set (D). A command lasts an odd number of cycles, so D of the
+  // first and third is a clk_cfg edge and D of the second and fourth lies between two. One more
+  // start is written at each hand-over, at D, D + 1, D + 2 and D + 3 in turn: the first two are
+  // merged in the slave and the last two held. The slave takes one read in two clk_cfg cycles, so
+  // each hand-over reads STATUS at one of the first two clk_cfg edges after D and again two clk_cfg
+  // cycles later, and the four cover both edges in both phases. Only the read at D + 1 samples
+  // cycle D, and it must find BIST_PENDING beside BIST_DONE. The fourth take wraps the count to 0.
+  localparam int COUNT_FIRST_FAULT = 4;        // tile buffer of strip 2, group 2
+  localparam int COUNT_FIRST_READ = 1900;
+  localparam int COUNT_HELD_FAULT = 15;        // state memory of strip 7, group 0
+  localparam int COUNT_HELD_READ = 300;
+  localparam int COUNT_THIRD_FAULT = 12;       // tile buffer of strip 6, group 1
+  localparam int COUNT_THIRD_READ = 1000;
+  localparam int COUNT_FOURTH_FAULT = 5;       // state memory of strip 2, group 2
+  localparam int COUNT_FOURTH_READ = 2400;
+  localparam int HANDOVER_STATUS_MASK = BIST_PENDING | BIST_BUSY | BIST_DONE;
+
+  // STATUS read at an edge after D: the held start is pending from the slave in cycle D and from
+  // the core up to the first start pulse, and a held write keeps it set after the pulse
+  function automatic bit [31:0] handover_status(input longint offset, input bit held);
+    if (offset == 1)
+      return BIST_DONE | BIST_PENDING;
+    if (offset <= HELD_START_CYCLES)
+      return BIST_PENDING;
+    return held ? BIST_BUSY | BIST_PENDING : BIST_BUSY;
+  endfunction
+
+  // Groups 0 to 2 of the running command are over, so a fault armed now meets only the next one
+  task automatic arm_next_command(input int command, input int fault, input int stuck_bit, input int read);
+    while (cycle < pulse_of(command) + (BIST_GROUPS - 1) * BIST_GROUP_CYCLES + START_TO_ENABLE)
+      @(posedge clk_core);
+    macro_faults::armed = '0;
+    if (fault >= 0)
+      arm_read_fault(fault, stuck_bit, read);
+  endtask
+
+  task automatic count_held_start(input int command);
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    read_expect(BIST_RESULT_ADDRESS, count_field(command + 1));
+  endtask
+
+  // The held start is taken at D. A start is written at D + write_offset and STATUS is read at
+  // D + read_offset and four cycles later.
+  task automatic count_handover(input int command, input int write_offset, input int read_offset, input bit held,
+                                input bit [31:0] previous);
+    longint done;
+    longint next_pulse;
+    bit [31:0] first_status;
+    bit [31:0] second_status;
+    done = done_of(command);
+    if (cfg_edge_from(done + write_offset) != done + write_offset)
+      fail($sformatf("BIST_DONE set at edge %0d, so edge %0d is no clk_cfg edge", done, done + write_offset));
+    plan_writes.push_back(done + write_offset);
+    plan_read(done + read_offset, STATUS_ADDRESS);
+    plan_read(done + read_offset + 4, STATUS_ADDRESS);
+    plan_start();
+    count_take(done);
+    plan_finish();
+    first_status = plan_data[0];
+    second_status = plan_data[1];
+
+    if (command_watch) begin
+      while (commands < command + 2)
+        @(posedge clk_core);
+      next_pulse = pulse_of(command + 1);
+    end else begin
+      wait_first_pulse(done + 40);
+      next_pulse = first_pulse();
+    end
+    if (next_pulse != done + HELD_START_CYCLES)
+      fail($sformatf("held command started %0d cycles after BIST_DONE, expected %0d", next_pulse - done,
+                     HELD_START_CYCLES));
+    if ((first_status & HANDOVER_STATUS_MASK) != handover_status(read_offset, held))
+      fail($sformatf("STATUS read %h at edge D + %0d, expected %h in bits %h", first_status, read_offset,
+                     handover_status(read_offset, held), HANDOVER_STATUS_MASK));
+    if ((second_status & HANDOVER_STATUS_MASK) != handover_status(read_offset + 4, held))
+      fail($sformatf("STATUS read %h at edge D + %0d, expected %h in bits %h", second_status, read_offset + 4,
+                     handover_status(read_offset + 4, held), HANDOVER_STATUS_MASK));
+    read_expect(CONTROL_ADDRESS, held ? BIST_START : 0);
+    read_expect(STATUS_ADDRESS, held ? BUSY | BIST_BUSY | BIST_PENDING : BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
+    read_expect(BIST_RESULT_ADDRESS, count_field(command + 2));
+    read_expect(BIST_PREVIOUS_ADDRESS, previous);
+    $display("INFO bist_count_pair: command %0d sets BIST_DONE at edge D = %0d, %s; start written at D + %0d, %s; STATUS read at edge %0d = D + %0d from cycle D + %0d: %h, at edge %0d = D + %0d from cycle D + %0d: %h; next start pulse in cycle D + %0d",
+             command + 1, done, write_offset % 2 == 0 ? "a clk_cfg edge" : "between clk_cfg edges", write_offset,
+             held ? "held" : "merged", done + read_offset, read_offset, read_offset - 1, first_status,
+             done + read_offset + 4, read_offset + 4, read_offset + 3, second_status, next_pulse - done);
+  endtask
+
+  task automatic run_bist_count_pair();
+    bit [31:0] first_previous;
+    bit [31:0] held_previous;
+    bit [31:0] third_previous;
+    bit [31:0] fourth_previous;
+    longint leave;
+    longint reset_end;
+    longint handshake;
+    phase = "core reset before the held starts";
+    begin_command_watch(5 * BIST_COMMAND_CYCLES);
+    count_watch_on();
+    first_previous = previous_value(1'b1, 16'(1) << COUNT_FIRST_FAULT);
+    held_previous = previous_value(1'b1, 16'(1) << COUNT_HELD_FAULT);
+    third_previous = previous_value(1'b1, 16'(1) << COUNT_THIRD_FAULT);
+    fourth_previous = previous_value(1'b1, 16'(1) << COUNT_FOURTH_FAULT);
+
+    phase = "first command, two starts written during a core reset";
+    arm_read_fault(COUNT_FIRST_FAULT, 7, COUNT_FIRST_READ);
+    rearm_macro = COUNT_HELD_FAULT;
+    rearm_bit = 26;
+    rearm_read = COUNT_HELD_READ;
+    assert_core_reset();
+    wait_cycles(4);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    @(negedge clk_core);
+    if ((cycle - write_edge) % 2 != 0)
+      @(negedge clk_core);
+    release_core_reset();
+    leave = core_release_cycle + 2;
+    count_take(leave);
+    while (commands == 0)
+      @(posedge clk_core);
+    if (pulse_of(0) != leave + TAKE_TO_PULSE)
+      fail($sformatf("first start pulse %0d cycles after the core left reset, expected %0d", pulse_of(0) - leave,
+                     TAKE_TO_PULSE));
+    read_expect(CONTROL_ADDRESS, 0);
+    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
+    read_expect(BIST_PREVIOUS_ADDRESS, 0);
+    $display("INFO bist_count_pair: core out of reset at edge %0d, first start pulse in cycle %0d", leave, pulse_of(0));
+
+    phase = "two starts written while the first command runs";
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    read_expect(BIST_RESULT_ADDRESS, count_field(1));
+
+    phase = "start accepted at D, BIST_DONE at a clk_cfg edge";
+    count_handover(0, 0, 2, 1'b0, first_previous);
+    command_expect(0, COUNT_FIRST_FAULT);
+
+    phase = "start held during the second command";
+    count_held_start(1);
+    arm_next_command(1, COUNT_THIRD_FAULT, 12, COUNT_THIRD_READ);
+
+    phase = "start accepted at D + 1, BIST_DONE between clk_cfg edges";
+    count_handover(1, 1, 1, 1'b0, held_previous);
+    command_expect(1, COUNT_HELD_FAULT);
+
+    phase = "start held during the third command";
+    count_held_start(2);
+    arm_next_command(2, COUNT_FOURTH_FAULT, 19, COUNT_FOURTH_READ);
+
+    // The fourth take brings the count past 3 to 0
+    phase = "start accepted at D + 2, BIST_DONE at a clk_cfg edge";
+    count_handover(2, 2, 4, 1'b1, third_previous);
+    command_expect(2, COUNT_THIRD_FAULT);
+
+    // A fifth command would overrun the watch, so its start pulse is taken from the probes
+    phase = "start accepted at D + 3, BIST_DONE between clk_cfg edges";
+    arm_next_command(3, -1, 0, 0);
+    wait_command_end(3);
+    command_expect(3, COUNT_FOURTH_FAULT);
+    command_watch = 0;
+    pulse_rise = 0;
+    pulse_watch = 1;
+    count_handover(3, 3, 3, 1'b1, fourth_previous);
+
+    phase = "register reset alone with a start held";
+    assert_cfg_reset();
+    wait_cycles(6);
+    release_cfg_reset();
+    read_expect(CONTROL_ADDRESS, 0);
+    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
+    read_expect(BIST_RESULT_ADDRESS, count_field(5));
+    read_expect(BIST_PREVIOUS_ADDRESS, fourth_previous);
+
+    phase = "core reset during the fifth command";
+    pulse_core_reset(8);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    read_expect(BIST_PREVIOUS_ADDRESS, 0);
+
+    // The read accepted with the write returns the count from before the take
+    phase = "register reset alone, start at the first edge after it";
+    pulse_rise = 0;
+    assert_cfg_reset();
+    wait_cycles(6);
+    release_cfg_reset();
+    reset_end = cfg_release_cycle + 2;
+    handshake = reset_end + ((reset_end - read_edge) % 2 == 0 ? 4 : 3);
+    plan_writes.push_back(handshake);
+    plan_read(handshake, BIST_RESULT_ADDRESS);
+    plan_read(handshake + 4, BIST_RESULT_ADDRESS);
+    plan_read(handshake + 8, BIST_PREVIOUS_ADDRESS);
+    plan_start();
+    count_take(handshake);
+    plan_finish();
+    wait_first_pulse(handshake + 40);
+    if (first_pulse() != handshake + TAKE_TO_PULSE)
+      fail($sformatf("first start pulse %0d cycles after the write, expected %0d", first_pulse() - handshake,
+                     TAKE_TO_PULSE));
+    planned_expect(0, 0, "BIST_RESULT with the write");
+    planned_expect(1, count_field(1), "BIST_RESULT after the take");
+    planned_expect(2, 0, "BIST_PREVIOUS after the take");
+    $display("INFO bist_count_pair: register reset ended at edge %0d, write at edge %0d, first start pulse in cycle %0d",
+             reset_end, handshake, first_pulse());
+
+    phase = "core reset during the last command";
+    pulse_core_reset(8);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    pulse_watch = 0;
+    count_watch = 0;
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2617,6 +3274,8 @@
       "bist_cut_frames":   run_bist_cut_frames();
       "bist_after_done":   run_bist_after_done();
       "bist_after_resets": run_bist_after_resets();
+      "bist_count_merges": run_bist_count_merges();
+      "bist_count_pair":   run_bist_count_pair();
       default:          fail({"unknown test ", test_name});
     endcase
 
@@ -2630,9 +3289,83 @@
         "bist_cut_held":     run_bist_cut_held();
         "bist_after_done":   run_bist_after_done();
         "bist_after_resets": run_bist_after_resets();
+        "bist_count_merges": run_bist_count_merges();
+        "bist_count_pair":   run_bist_count_pair();
         default:         fail({"unknown test ", test_name});
       endcase
     finish_pass();
   end
 
+  // END OF A COMMAND AS SOFTWARE SEES IT
+  // Placed after MAIN, so that the seeds of every run's random stimulus stay as they were.
+  // A read of STATUS with BIST_DONE at 1 and BIST_PENDING and BIST_BUSY at 0 ends software's wait.
+  // Until the next BIST_START is accepted or the core is reset, every later read of STATUS must
+  // show that end again and every read of BIST_RESULT the value of the first one after it. A start
+  // accepted at or after the handshake of the STATUS read, or a core reset since, makes it no end.
+  // The flags are set a quarter cycle after the falling edge of cfg_clk for the next rising edge.
+  bit        end_final = 1'b0;
+  longint    end_edge = 0;                     // handshake of the read that showed the end
+  bit        end_result_read = 1'b0;
+  bit [17:0] end_result = '0;
+  bit [9:0]  flight_word = '0;                 // read whose data is on its way
+  longint    flight_edge = 0;
+  bit        flight_spoiled = 1'b0;            // a start or a core reset since its handshake
+  bit        final_status_read = 1'b0;         // data returned at the next edge, with the end before it
+  bit        final_result_read = 1'b0;
+  bit [31:0] final_data = '0;
+
+  always @(negedge cfg_clk) begin
+    #(period_ns / 4.0);
+    end_watch_edge();
+  end
+
+  always @(negedge rst_core_n) begin
+    end_final = 0;
+    flight_spoiled = 1;
+  end
+
+  task automatic end_watch_edge();
+    bit start;
+    bit reset;
+    bit returned;
+    start = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && s_axil_wstrb[0]
+            && s_axil_wdata[1] && s_axil_awaddr[11:2] == CONTROL_ADDRESS[11:2];
+    reset = !rst_core_n || core_reset_acting();
+    returned = s_axil_rvalid && s_axil_rready;
+    final_data = s_axil_rdata;
+    final_status_read = end_final && returned && flight_word == STATUS_ADDRESS[11:2];
+    final_result_read = end_final && end_result_read && returned && flight_word == BIST_RESULT_ADDRESS[11:2];
+
+    if (end_final && !end_result_read && returned && flight_word == BIST_RESULT_ADDRESS[11:2]) begin
+      end_result_read = 1;
+      end_result = s_axil_rdata[17:0];
+    end
+    if (!end_final && returned && flight_word == STATUS_ADDRESS[11:2] && !flight_spoiled
+        && (s_axil_rdata & (BIST_DONE | BIST_PENDING | BIST_BUSY)) == BIST_DONE) begin
+      end_final = 1;
+      end_edge = flight_edge;
+      end_result_read = 0;
+    end
+    if (start || reset)
+      end_final = 0;
+
+    if (s_axil_arvalid && s_axil_arready) begin
+      flight_word = s_axil_araddr[11:2];
+      flight_edge = cycle + 2;
+      flight_spoiled = start || reset;
+    end else if (start || reset) begin
+      flight_spoiled = 1;
+    end
+  endtask
+
+  end_status_final : assert property (@(posedge cfg_clk) disable iff (!checks_on)
+    final_status_read |-> (final_data & (BIST_DONE | BIST_PENDING | BIST_BUSY)) == BIST_DONE)
+    else fail($sformatf("STATUS read %h at edge %0d, after the end read at edge %0d and no BIST_START since",
+                        final_data, flight_edge, end_edge));
+
+  end_count_final : assert property (@(posedge cfg_clk) disable iff (!checks_on)
+    final_result_read |-> final_data[17:0] == end_result)
+    else fail($sformatf("BIST_RESULT read %h at edge %0d, %h at the first read after the end read at edge %0d",
+                        final_data, flight_edge, end_result, end_edge));
+
 endmodule
