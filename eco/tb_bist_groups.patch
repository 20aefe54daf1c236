--- a/tb/masthead_enc_tb.sv
+++ b/tb/masthead_enc_tb.sv
@@ -32,6 +32,10 @@
   // LIMITS
   localparam int FRAME_CYCLE_BOUND = 32800;
   localparam int BIST_MIN_CYCLES = 3072;       // six March C- elements, 256 words, two backgrounds
+  localparam int BIST_GROUPS = 4;
+  localparam int BIST_GROUP_CYCLES = 5131;     // from one group's start pulse to the next one's
+  localparam int BIST_COMMAND_CYCLES = BIST_GROUPS * BIST_GROUP_CYCLES + 1;   // first start pulse to BIST_DONE
+  localparam int BIST_EXTRA_CYCLES = (BIST_GROUPS - 1) * BIST_GROUP_CYCLES;   // over the one-pass BIST
   localparam int MALFORMED_STALL_BOUND = 4096;
   localparam int VECTOR_DEPTH = 1 << 18;
 
@@ -954,7 +958,9 @@
     wait_cycles(10);
     read_expect(STATUS_ADDRESS, 0);
     read_expect(BIST_RESULT_ADDRESS, 0);
-    wait_cycles(6000);
+    // A command that outlived the reset would have set BIST_DONE before the read. The wait was
+    // sized for the one-pass BIST and now also covers the three groups that follow the first.
+    wait_cycles(6000 + BIST_EXTRA_CYCLES);
     read_expect(STATUS_ADDRESS, 0);
     read_expect(CONTROL_ADDRESS, 0);
 
@@ -1415,7 +1421,8 @@
   task automatic run_bist_fault();
     bit [31:0] expected;
     int stuck_bit;
-    watchdog_cycles = 40000;
+    // three commands, each 15,393 cycles longer in four groups
+    watchdog_cycles = 40000 + 3 * BIST_EXTRA_CYCLES;
 
     phase = "one faulty read in every macro";
     for (int m = 0; m < 16; m++) begin
@@ -1439,6 +1446,194 @@
     read_expect(BIST_RESULT_ADDRESS, 16'(1) << STUCK_STATE_MEMORY);
   endtask
 
+  // RUN: BIST SCHEDULE
+  // The probes clear forced_reads at each rise of a macro's BIST enable and write reads at its
+  // fall. The bench marks both with -1, so it sees every edge in the cycle in which it comes, on
+  // the RTL and on a netlist alike.
+  localparam int BIST_MACROS_AT_ONCE = 4;      // one group, two strips
+  localparam int ENABLE_CYCLES = 5125;         // 5,120 operations, two idle cycles before and three after
+  localparam int START_TO_ENABLE = 4;          // group start pulse to the rise of its enables at the probes
+  localparam int SCHEDULE_FAULT = 7;           // state memory of strip 3, in the last group
+
+  bit        schedule_watch = 1'b0;
+  bit        schedule_cancelled = 1'b0;
+  bit [15:0] in_bist = '0;
+  bit [15:0] tested = '0;
+  int        current_group = -1;
+  longint    group_rise [BIST_GROUPS] = '{default: 0};
+  longint    enable_rise [16] = '{default: 0};
+  int        forced_seen [16] = '{default: 0};
+  bit        ready_seen = 1'b1;
+  longint    hold_start = 0;
+  longint    hold_end = 0;
+
+  function automatic int group_of(input int macro);
+    return macro / 2 < BIST_GROUPS ? macro / 2 : 7 - macro / 2;
+  endfunction
+
+  function automatic bit [15:0] group_macros(input int group);
+    return (16'b11 << 2 * group) | (16'b11 << 2 * (7 - group));
+  endfunction
+
+  always @(negedge clk_core)
+    if (schedule_watch)
+      schedule_edge();
+
+  task automatic schedule_edge();
+    int group;
+
+    // A core reset drops the enables without a fall at the probes
+    if (macro_faults::reset_near) begin
+      for (int m = 0; m < 16; m++)
+        if (in_bist[m])
+          macro_faults::forced_reads[m] = -1;
+      in_bist = '0;
+      return;
+    end
+
+    // INPUT HOLD
+    if (s_axis_tready !== ready_seen) begin
+      if (s_axis_tready === 1'b0)
+        hold_start = cycle;
+      else
+        hold_end = cycle;
+      ready_seen = s_axis_tready;
+    end
+
+    // END OF A MACRO TEST
+    for (int m = 0; m < 16; m++)
+      if (in_bist[m] && macro_faults::reads[m] != -1) begin
+        if (macro_faults::reads[m] != macro_faults::BIST_READS)
+          fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
+        if (cycle - enable_rise[m] != ENABLE_CYCLES)
+          fail($sformatf("BIST enable of macro %0d high for %0d cycles, expected %0d", m,
+                         cycle - enable_rise[m], ENABLE_CYCLES));
+        forced_seen[m] = macro_faults::forced_reads[m];
+        macro_faults::forced_reads[m] = -1;
+        in_bist[m] = 1'b0;
+        tested[m] = 1'b1;
+      end
+
+    // START OF A MACRO TEST
+    for (int m = 0; m < 16; m++)
+      if (!in_bist[m] && macro_faults::forced_reads[m] != -1) begin
+        group = group_of(m);
+        if (schedule_cancelled)
+          fail($sformatf("BIST enable of macro %0d rose after a core reset cancelled the command", m));
+        if (tested[m])
+          fail($sformatf("macro %0d tested twice in one command", m));
+        if (group != current_group) begin
+          if (group != current_group + 1)
+            fail($sformatf("group %0d started after group %0d", group, current_group));
+          if (in_bist != '0)
+            fail($sformatf("group %0d started while macros %h were in BIST", group, in_bist));
+          if (current_group >= 0 && cycle - group_rise[current_group] != BIST_GROUP_CYCLES)
+            fail($sformatf("group %0d started %0d cycles after group %0d, expected %0d", group,
+                           cycle - group_rise[current_group], current_group, BIST_GROUP_CYCLES));
+          current_group = group;
+          group_rise[group] = cycle;
+        end else if (cycle != group_rise[group]) begin
+          fail($sformatf("macro %0d started %0d cycles after the rest of group %0d", m,
+                         cycle - group_rise[group], group));
+        end
+        in_bist[m] = 1'b1;
+        enable_rise[m] = cycle;
+        macro_faults::reads[m] = -1;
+      end
+
+    // MACROS IN BIST
+    if ($countones(in_bist) > BIST_MACROS_AT_ONCE)
+      fail($sformatf("macros %h in BIST at once, at most %0d allowed", in_bist, BIST_MACROS_AT_ONCE));
+    if (current_group >= 0 && cycle == group_rise[current_group] && in_bist != group_macros(current_group))
+      fail($sformatf("group %0d started macros %h, expected %h", current_group, in_bist,
+                     group_macros(current_group)));
+  endtask
+
+  task automatic schedule_command(input int number, input bit [15:0] expected);
+    bit [31:0] status;
+    bit [31:0] expected_status;
+    longint command_cycles;
+    tested = '0;
+    current_group = -1;
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    status = BIST_PENDING;
+    while (status & (BIST_PENDING | BIST_BUSY)) begin
+      axil_read(STATUS_ADDRESS, status);
+      if ((status & (BIST_PENDING | BIST_BUSY)) && (status & BIST_DONE))
+        fail($sformatf("STATUS %h while the BIST is pending or running", status));
+    end
+    wait_cycles(2);
+
+    phase = $sformatf("end of command %0d", number);
+    if (tested != '1)
+      fail($sformatf("BIST_DONE with macros %h untested", ~tested));
+    if (in_bist != '0)
+      fail($sformatf("BIST_DONE with macros %h in BIST", in_bist));
+    expected_status = expected != 0 ? BIST_DONE | BIST_FAIL : BIST_DONE;
+    if ((status & (BIST_DONE | BIST_FAIL)) != expected_status)
+      fail($sformatf("STATUS %h after command %0d, expected %h", status, number, expected_status));
+    read_expect(BIST_RESULT_ADDRESS, expected);
+    for (int m = 0; m < 16; m++)
+      if (forced_seen[m] != (macro_faults::armed[m] ? macro_faults::last_read[m] - macro_faults::first_read[m] + 1 : 0))
+        fail($sformatf("macro %0d had %0d reads forced", m, forced_seen[m]));
+    macro_faults::armed = '0;
+
+    // s_axis_tready rises in the cycle after BIST_DONE
+    if (hold_end <= group_rise[BIST_GROUPS - 1] || hold_start >= group_rise[0])
+      fail("no input hold around the BIST");
+    if (hold_end - hold_start > FRAME_CYCLE_BOUND)
+      fail($sformatf("input held for %0d cycles, bound %0d", hold_end - hold_start, FRAME_CYCLE_BOUND));
+    command_cycles = hold_end - 1 - (group_rise[0] - START_TO_ENABLE);
+    $display("INFO bist_schedule: command %0d, groups start at +0 +%0d +%0d +%0d, BIST_DONE at +%0d, input held %0d cycles",
+             number, group_rise[1] - group_rise[0], group_rise[2] - group_rise[0], group_rise[3] - group_rise[0],
+             command_cycles, hold_end - hold_start);
+    if (command_cycles != BIST_COMMAND_CYCLES)
+      fail($sformatf("command %0d took %0d cycles from its first start pulse to BIST_DONE, expected %0d", number,
+                     command_cycles, BIST_COMMAND_CYCLES));
+  endtask
+
+  // The run may follow another in the same simulation, so it starts from a core reset, which
+  // also clears every engine's done flag.
+  task automatic run_bist_schedule();
+    bit [31:0] expected;
+    watchdog_cycles = cycle + 50000;
+    phase = "core reset before the schedule";
+    pulse_core_reset(8);
+    for (int m = 0; m < 16; m++) begin
+      macro_faults::forced_reads[m] = -1;
+      macro_faults::reads[m] = -1;
+    end
+    schedule_watch = 1;
+
+    phase = "first command";
+    schedule_command(1, 0);
+
+    // Every engine's done flag is still set from the first command
+    phase = "second command, fault in group 3";
+    expected = macro_faults::march_read_data(macro_faults::BIST_READS);
+    arm_fault(SCHEDULE_FAULT, 19, ~expected[19], macro_faults::BIST_READS, macro_faults::BIST_READS);
+    schedule_command(2, 16'(1) << SCHEDULE_FAULT);
+
+    // Reset in the gap between groups 0 and 1, where the next group would start within six cycles
+    phase = "core reset between groups";
+    tested = '0;
+    current_group = -1;
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    while (current_group != 0 || in_bist != '0)
+      @(posedge clk_core);
+    schedule_cancelled = 1;
+    pulse_core_reset(8);
+    wait_cycles(200);
+    if (s_axis_tready !== 1'b1)
+      fail("input still held after the command was cancelled");
+    read_expect(STATUS_ADDRESS, 0);
+    read_expect(BIST_RESULT_ADDRESS, 0);
+    if (tested != group_macros(0))
+      fail($sformatf("macros %h tested before the reset, expected group 0", tested));
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1469,8 +1664,16 @@
       "vectors":        run_vectors();
       "both_resets":    run_both_resets();
       "bist_fault":     run_bist_fault();
+      "bist_schedule":  run_bist_schedule();
       default:          fail({"unknown test ", test_name});
     endcase
+
+    // A second run in the same simulation keeps the list within the twelve runs that sign-off takes
+    if ($value$plusargs("then=%s", test_name))
+      case (test_name)
+        "bist_schedule": run_bist_schedule();
+        default:         fail({"unknown test ", test_name});
+      endcase
     finish_pass();
   end
 
