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
@@ -1439,6 +1446,475 @@
     read_expect(BIST_RESULT_ADDRESS, 16'(1) << STUCK_STATE_MEMORY);
   endtask
 
+  // RUN: BIST SCHEDULE
+  // The probes clear forced_reads at each rise of a macro's BIST enable and write reads at its
+  // fall. The bench marks both with -1, so it sees every edge in the cycle in which it comes, on
+  // the RTL and on a netlist alike.
+  localparam int BIST_MACROS_AT_ONCE = 4;      // one group, two strips
+  localparam int ENABLE_CYCLES = 5125;         // 5,120 operations, two idle cycles before and three after
+  localparam int START_TO_ENABLE = 4;          // group start pulse to the rise of its enables at the probes
+  localparam int HELD_START_CYCLES = 4;        // BIST_DONE to the first start pulse of a start held during the BIST
+  localparam int CFG_RESET_FAULT = 14;         // tile buffer of strip 7, in the first group
+  localparam int HELD_FAULT = 2;               // tile buffer of strip 1, in group 1
+  localparam int SCHEDULE_FAULT = 7;           // state memory of strip 3, in the last group
+
+  bit        schedule_watch = 1'b0;
+  bit        schedule_cancelled = 1'b0;
+  bit        start_held = 1'b0;                // a BIST_START written while the command runs
+  bit [15:0] in_bist = '0;
+  bit [15:0] tested = '0;
+  int        current_group = -1;
+  longint    group_rise [BIST_GROUPS] = '{default: 0};
+  longint    ended_rise [BIST_GROUPS] = '{default: 0};   // group starts of the command before the held one
+  longint    enable_rise [16] = '{default: 0};
+  int        forced_seen [16] = '{default: 0};
+  bit        ready_seen = 1'b1;
+  longint    hold_start = 0;
+  longint    hold_end = 0;
+  int        releases = 0;                     // rises of s_axis_tready
+
+  function automatic int group_of(input int macro);
+    return macro / 2 < BIST_GROUPS ? macro / 2 : 7 - macro / 2;
+  endfunction
+
+  function automatic bit [15:0] group_macros(input int group);
+    return (16'b11 << 2 * group) | (16'b11 << 2 * (7 - group));
+  endfunction
+
+  function automatic bit [15:0] rising_enables();
+    bit [15:0] rising = '0;
+    for (int m = 0; m < 16; m++)
+      rising[m] = !in_bist[m] && macro_faults::forced_reads[m] != -1;
+    return rising;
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
+      if (s_axis_tready === 1'b0) begin
+        hold_start = cycle;
+      end else begin
+        hold_end = cycle;
+        releases++;
+      end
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
+    // HELD START
+    // Only a start held from the command before may begin again once all 16 macros are tested
+    if (start_held && tested == '1 && in_bist == '0 && rising_enables() != '0) begin
+      ended_rise = group_rise;
+      tested = '0;
+      current_group = -1;
+      start_held = 0;
+    end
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
+  task automatic schedule_start();
+    tested = '0;
+    current_group = -1;
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+  endtask
+
+  task automatic wait_group(input int group);
+    longint limit;
+    limit = cycle + BIST_COMMAND_CYCLES;
+    while (current_group != group) begin
+      if (cycle > limit)
+        fail($sformatf("group %0d not started within %0d cycles", group, BIST_COMMAND_CYCLES));
+      @(posedge clk_core);
+    end
+  endtask
+
+  task automatic forced_expect();
+    for (int m = 0; m < 16; m++)
+      if (forced_seen[m] != (macro_faults::armed[m] ? macro_faults::last_read[m] - macro_faults::first_read[m] + 1 : 0))
+        fail($sformatf("macro %0d had %0d reads forced", m, forced_seen[m]));
+    macro_faults::armed = '0;
+  endtask
+
+  task automatic schedule_end(input int number, input bit [15:0] expected);
+    bit [31:0] status;
+    bit [31:0] expected_status;
+    longint command_cycles;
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
+    forced_expect();
+
+    // s_axis_tready rises in the cycle after BIST_DONE
+    command_cycles = hold_end - 1 - (group_rise[0] - START_TO_ENABLE);
+    $display("INFO bist_schedule: command %0d, first start pulse in cycle %0d, groups start at +0 +%0d +%0d +%0d, BIST_DONE at +%0d, input held %0d cycles",
+             number, group_rise[0] - START_TO_ENABLE, group_rise[1] - group_rise[0], group_rise[2] - group_rise[0],
+             group_rise[3] - group_rise[0], command_cycles, hold_end - hold_start);
+    if (hold_end <= group_rise[BIST_GROUPS - 1] || hold_start >= group_rise[0])
+      fail("no input hold around the BIST");
+    if (hold_end - hold_start > FRAME_CYCLE_BOUND)
+      fail($sformatf("input held for %0d cycles, bound %0d", hold_end - hold_start, FRAME_CYCLE_BOUND));
+    if (command_cycles != BIST_COMMAND_CYCLES)
+      fail($sformatf("command %0d took %0d cycles from its first start pulse to BIST_DONE, expected %0d", number,
+                     command_cycles, BIST_COMMAND_CYCLES));
+  endtask
+
+  // The run may follow another in the same simulation, so it starts from a core reset, which
+  // also clears every engine's done flag.
+  task automatic run_bist_schedule();
+    bit [31:0] expected;
+    longint second_hold_start;
+    longint second_done;
+    longint beats_before;
+    int releases_before;
+    watchdog_cycles = cycle + 4 * BIST_COMMAND_CYCLES;   // three commands and the cancelled one
+    phase = "core reset before the schedule";
+    pulse_core_reset(8);
+    for (int m = 0; m < 16; m++) begin
+      macro_faults::forced_reads[m] = -1;
+      macro_faults::reads[m] = -1;
+    end
+    schedule_watch = 1;
+    expected = macro_faults::march_read_data(macro_faults::BIST_READS);
+
+    // The core's BIST goes on through a cfg reset. BIST_FAIL is left out of the status read,
+    // since BIST_RESULT is defined only with BIST_DONE, and so is CLEAR_PENDING, since the
+    // interface does not say whether a clear raised before the core reset of the run survives it.
+    phase = "first command, cfg reset from group 1 to group 2";
+    arm_fault(CFG_RESET_FAULT, 5, ~expected[5], macro_faults::BIST_READS, macro_faults::BIST_READS);
+    schedule_start();
+    wait_group(1);
+    wait_cycles(100);
+    assert_cfg_reset();
+    wait_group(2);
+    wait_cycles(100);
+    release_cfg_reset();
+    read_expect(ID_ADDRESS, ID_VALUE);
+    read_expect(CONTROL_ADDRESS, 0);
+    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
+    schedule_end(1, 16'(1) << CFG_RESET_FAULT);
+
+    // Every engine's done flag is still set from the command before. The held start clears
+    // BIST_DONE of the second command at once, and no clk_cfg edge is given at which it can be
+    // read, so that command's result is checked at the macros and through the third command's
+    // BIST_RESULT.
+    phase = "second command, BIST_START written in group 2";
+    arm_fault(HELD_FAULT, 30, ~expected[30], macro_faults::BIST_READS, macro_faults::BIST_READS);
+    schedule_start();
+    wait_group(2);
+    start_held = 1;
+    second_hold_start = hold_start;
+    releases_before = releases;
+    beats_before = beats_accepted;
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    read_expect(STATUS_ADDRESS, BUSY | CLEAR_PENDING | BIST_PENDING | BIST_BUSY, ~BIST_FAIL);
+    while (start_held)
+      @(posedge clk_core);
+    phase = "end of command 2";
+    forced_expect();
+
+    // HAND-OVER
+    // BIST_DONE of command 2 is set for one cycle, 20,525 cycles after its first start pulse.
+    // With no beat offered, the input is released in the next cycle only, as at the end of
+    // commands 1 and 3. The held start pulses three cycles after the release, because the drain
+    // test needs the ready low both in the cycle that it samples and in the one before.
+    second_done = ended_rise[0] - START_TO_ENABLE + BIST_COMMAND_CYCLES;
+    $display("INFO bist_schedule: command 2, groups start at +0 +%0d +%0d +%0d, input released at +%0d, held again at +%0d, command 3 starts at +%0d",
+             ended_rise[1] - ended_rise[0], ended_rise[2] - ended_rise[0], ended_rise[3] - ended_rise[0],
+             hold_end - (ended_rise[0] - START_TO_ENABLE), hold_start - (ended_rise[0] - START_TO_ENABLE),
+             group_rise[0] - ended_rise[0]);
+    if (beats_accepted != beats_before)
+      fail("beat taken at the hand-over, which the run does not cover");
+    if (second_hold_start >= ended_rise[0])
+      fail("no input hold around the BIST");
+    if (releases - releases_before != 1)
+      fail($sformatf("input released %0d times between the held BIST_START and command 3, expected once",
+                     releases - releases_before));
+    if (hold_end != second_done + 1 || hold_start != second_done + 2)
+      fail($sformatf("input released from cycle %0d to %0d, expected in cycle %0d only", hold_end, hold_start,
+                     second_done + 1));
+    if (group_rise[0] - START_TO_ENABLE != second_done + HELD_START_CYCLES)
+      fail($sformatf("command 3 started %0d cycles after BIST_DONE of command 2, expected %0d",
+                     group_rise[0] - START_TO_ENABLE - second_done, HELD_START_CYCLES));
+    read_expect(CONTROL_ADDRESS, 0);
+
+    phase = "third command, from the held start, fault in group 3";
+    arm_fault(SCHEDULE_FAULT, 19, ~expected[19], macro_faults::BIST_READS, macro_faults::BIST_READS);
+    schedule_end(3, 16'(1) << SCHEDULE_FAULT);
+
+    // Reset in the gap between groups 0 and 1, where the next group would start within six cycles
+    phase = "core reset between groups";
+    schedule_start();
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
+  // RUN: BIST HAND-OVER
+  // A BIST_START written while the BIST runs is held, and a frame's first beat waits at the held
+  // input. The beat is taken in the released cycle, so the whole frame must be taken before any
+  // macro of the held command enters BIST. Nothing here depends on the number of groups.
+  localparam int FRAME_BEATS = 512 * 64;
+  localparam int FIRST_COMMAND_FAULT = 9;      // state memory of strip 4
+  localparam int HELD_COMMAND_FAULT = 12;      // tile buffer of strip 6
+
+  bit        handover_watch = 1'b0;
+  bit [15:0] handover_running = '0;
+  bit [15:0] handover_tested [2] = '{default: '0};
+  int        handover_command [16] = '{default: 0};
+  int        handover_forced [2][16];
+  longint    handover_first_rise [2] = '{default: 0};
+  longint    handover_last_fall [2] = '{default: 0};
+  longint    handover_release = 0;             // first cycle with s_axis_tready high after the first command
+  longint    frame_beats_before = -1;          // beats_accepted when the frame was queued
+
+  always @(negedge clk_core)
+    if (handover_watch)
+      handover_edge();
+
+  task automatic handover_edge();
+    int command;
+
+    // END OF A MACRO TEST
+    for (int m = 0; m < 16; m++)
+      if (handover_running[m] && macro_faults::reads[m] != -1) begin
+        command = handover_command[m];
+        if (macro_faults::reads[m] != macro_faults::BIST_READS)
+          fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
+        handover_forced[command][m] = macro_faults::forced_reads[m];
+        macro_faults::forced_reads[m] = -1;
+        handover_running[m] = 1'b0;
+        handover_tested[command][m] = 1'b1;
+        handover_last_fall[command] = cycle;
+      end
+
+    if (handover_release == 0 && handover_tested[0] == '1 && s_axis_tready === 1'b1)
+      handover_release = cycle;
+
+    // START OF A MACRO TEST
+    for (int m = 0; m < 16; m++)
+      if (!handover_running[m] && macro_faults::forced_reads[m] != -1) begin
+        command = handover_tested[0][m] ? 1 : 0;
+        if (handover_tested[1][m])
+          fail($sformatf("macro %0d tested a third time", m));
+        if (command == 1 && handover_tested[0] != '1)
+          fail($sformatf("macro %0d tested by the held command while macros %h were untested", m,
+                         ~handover_tested[0]));
+        if (command == 1 && frame_beats_before >= 0 && beats_accepted - frame_beats_before < FRAME_BEATS)
+          fail($sformatf("BIST enable of macro %0d rose with %0d of the frame's %0d beats taken, the input released in cycle %0d",
+                         m, beats_accepted - frame_beats_before, FRAME_BEATS, handover_release));
+        if (handover_first_rise[command] == 0)
+          handover_first_rise[command] = cycle;
+        handover_command[m] = command;
+        handover_running[m] = 1'b1;
+        macro_faults::reads[m] = -1;
+      end
+  endtask
+
+  task automatic handover_forced_expect(input int command, input int macro);
+    for (int m = 0; m < 16; m++)
+      if (handover_forced[command][m] != (m == macro ? 1 : 0))
+        fail($sformatf("macro %0d had %0d reads forced in command %0d", m, handover_forced[command][m],
+                       command + 1));
+  endtask
+
+  // The run may follow another in the same simulation, so it starts from a core reset
+  task automatic run_bist_handover();
+    bit [31:0] expected;
+    bit [31:0] status;
+    longint first_beat;
+    longint last_beat;
+    watchdog_cycles = cycle + 2 * BIST_COMMAND_CYCLES + 2 * FRAME_CYCLE_BOUND;
+    phase = "core reset before the hand-over";
+    schedule_watch = 0;
+    macro_faults::armed = '0;
+    pulse_core_reset(8);
+    for (int m = 0; m < 16; m++) begin
+      macro_faults::forced_reads[m] = -1;
+      macro_faults::reads[m] = -1;
+    end
+    handover_watch = 1;
+    expected = macro_faults::march_read_data(macro_faults::BIST_READS);
+
+    phase = "first command";
+    arm_fault(FIRST_COMMAND_FAULT, 11, ~expected[11], macro_faults::BIST_READS, macro_faults::BIST_READS);
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    while (handover_running == '0)
+      @(posedge clk_core);
+
+    phase = "BIST_START while the BIST runs";
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
+    if (s_axis_tready !== 1'b0)
+      fail("input not held while the BIST runs");
+    frame_beats_before = beats_accepted;
+    stimulus.push_frame("light", 32);
+
+    // The first command's fault is disarmed before any macro of the held command reads
+    phase = "end of the first command";
+    while (handover_tested[0] != '1)
+      @(posedge clk_core);
+    macro_faults::armed = '0;
+    arm_fault(HELD_COMMAND_FAULT, 24, ~expected[24], macro_faults::BIST_READS, macro_faults::BIST_READS);
+
+    phase = "frame taken at the hand-over";
+    wait_position(1, 16);
+    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | FRAME_OPEN,
+                BUSY | BIST_PENDING | BIST_BUSY | BIST_DONE | FRAME_OPEN);
+    wait_input_done();
+    first_beat = frame_first_beat[$];
+    last_beat = frame_last_beat;
+    if (beats_accepted - frame_beats_before != FRAME_BEATS)
+      fail($sformatf("%0d beats taken, the frame has %0d", beats_accepted - frame_beats_before, FRAME_BEATS));
+    if (handover_release == 0 || first_beat != handover_release + 1)
+      fail($sformatf("frame's first beat taken in cycle %0d, the input released in cycle %0d", first_beat,
+                     handover_release));
+
+    phase = "held command";
+    while (handover_tested[1] != '1 || handover_running != '0)
+      @(posedge clk_core);
+    status = BIST_PENDING;
+    while (status & (BIST_PENDING | BIST_BUSY))
+      axil_read(STATUS_ADDRESS, status);
+    if ((status & (BIST_DONE | BIST_FAIL)) != (BIST_DONE | BIST_FAIL))
+      fail($sformatf("STATUS %h after the held command", status));
+    read_expect(BIST_RESULT_ADDRESS, 16'(1) << HELD_COMMAND_FAULT);
+    handover_forced_expect(0, FIRST_COMMAND_FAULT);
+    handover_forced_expect(1, HELD_COMMAND_FAULT);
+    macro_faults::armed = '0;
+    $display("INFO bist_handover: first command's last enable fell in cycle %0d, input released in cycle %0d, frame's beats taken in cycles %0d to %0d, held command's first enable rose in cycle %0d and its last fell in cycle %0d",
+             handover_last_fall[0], handover_release, first_beat, last_beat, handover_first_rise[1],
+             handover_last_fall[1]);
+
+    phase = "output of the frame";
+    wait_output_done();
+    registers_expect_model();
+    handover_watch = 0;
+  endtask
+
+  // RUN: BIST MIDFRAME, POWER WINDOWS
+  // Each group's March phase is printed as two figures, which the power runs take as their
+  // window, so that a window follows the stimulus of whichever simulator gives the activity. A
+  // window runs from the falling edge before the group's first March access to the one after
+  // its last.
+  localparam int ENABLE_TO_MARCH = 2;          // enable rise seen at the probes to the falling edge before the first access
+  localparam int MARCH_EDGES = 5120;
+
+  bit        march_watch = 1'b0;
+  bit [15:0] march_seen = '0;
+
+  always @(negedge clk_core)
+    if (march_watch)
+      march_edge();
+
+  task automatic march_edge();
+    real from_ns;
+    for (int m = 0; m < 16; m++)
+      if (!march_seen[m] && macro_faults::forced_reads[m] != -1) begin
+        march_seen |= group_macros(group_of(m));
+        from_ns = $realtime + ENABLE_TO_MARCH * period_ns;
+        $display("FIGURE bist_group%0d_from_ns %0.3f", group_of(m), from_ns);
+        $display("FIGURE bist_group%0d_to_ns %0.3f", group_of(m), from_ns + MARCH_EDGES * period_ns);
+      end
+    if (march_seen == '1)
+      march_watch = 0;
+  endtask
+
+  task automatic march_windows();
+    for (int m = 0; m < 16; m++)
+      macro_faults::forced_reads[m] = -1;
+    march_seen = '0;
+    march_watch = 1;
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1463,14 +1939,27 @@
       "core_reset":     run_core_reset();
       "cfg_reset":      run_cfg_reset();
       "registers":      run_registers();
-      "bist_midframe":  run_bist_midframe();
+      "bist_midframe": begin
+        march_windows();
+        run_bist_midframe();
+      end
       "clear_midframe": run_clear_midframe();
       "malformed":      run_malformed();
       "vectors":        run_vectors();
       "both_resets":    run_both_resets();
       "bist_fault":     run_bist_fault();
+      "bist_schedule":  run_bist_schedule();
+      "bist_handover":  run_bist_handover();
       default:          fail({"unknown test ", test_name});
     endcase
+
+    // A second run in the same simulation keeps the list within the twelve runs that sign-off takes
+    if ($value$plusargs("then=%s", test_name))
+      case (test_name)
+        "bist_schedule": run_bist_schedule();
+        "bist_handover": run_bist_handover();
+        default:         fail({"unknown test ", test_name});
+      endcase
     finish_pass();
   end
 
