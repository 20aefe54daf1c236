Release 1.5: a bench run for STATUS.BUSY at the ends and starts of frames and for commands that wait for the core, and the layout revision.

Reason: the interface (Registers, STATUS bits) and the plan (Memory BIST). BUSY is 1 while a frame
is open, a strip holds a tile, a BIST is pending or running, or a command waits for the core, and a
strip holds a tile from its commit until its coding ends. STATUS bits 31:28 read 2 on this release,
so every existing read of STATUS expects 2 in place of 1. No other expected value, wait or stimulus
of an existing run changes, and the new code sits after the main process so that the seeds of the
random stimulus stay as they were. One run is added, status_busy, which follows dense in one
simulation (+test=dense +then=status_busy).
status_busy starts from a core reset and writes two BIST_START commands, the second while the first
runs. Four frames of 512 full lines follow, band 31 of each with eight tiles of 768 to 819
decisions in the reference. The first frame is offered during the held command, and its first beat
is taken in the cycle after that command's BIST_DONE. The others start from an idle core. STATUS is
read at every read slot of the slave, one in four clk_core cycles, from before the held command's
BIST_DONE to the end of the last frame's output. Each frame's first beat falls in another of the
four cycles between two reads, so the four frames together sample every cycle around a first and a
last beat. A read breaks a rule if it shows FRAME_OPEN, BIST_PENDING or BIST_BUSY without BUSY, or
BUSY clear from the 16th cycle of a frame up to T + N, where T is the cycle in which s_axis takes the
last beat of line 511 and N the decisions of band 31's largest tile. The commit of band 31 comes no
earlier than T and the tile coder codes at most one decision per cycle, so its coding cannot end
before T + N. Within 256 cycles of a frame's last output word a read must find BUSY and FRAME_OPEN
clear.
The idle core then takes STATS_CLEAR and after it ERROR_CLEAR, each written twice with planned
accesses. CONTROL is read at the clk_cfg edge after the first write's handshake and at the three
read slots that follow, and STATUS at the same offsets from the second write. The slave holds a
command from the handshake until the core's acknowledge, so the first CONTROL read must show it. A
STATUS read breaks a rule if it has BUSY clear where the CONTROL read at its offset shows the
command, or BUSY set at the fourth slot once the command is taken. Every read that breaks a rule is
printed, and the run fails after the commands.

diff -ru a/tb/masthead_enc_tb.sv b/tb/masthead_enc_tb.sv
--- a/tb/masthead_enc_tb.sv
+++ b/tb/masthead_enc_tb.sv
@@ -16,7 +16,7 @@
   localparam bit [11:0] STALL_COUNT_ADDRESS = 12'h01C;
   localparam bit [11:0] BIST_PREVIOUS_ADDRESS = 12'h020;
   localparam bit [31:0] ID_VALUE = 32'h4D45_4E43;
-  localparam bit [3:0]  REVISION = 4'h1;       // STATUS bits 31:28 of release 1.4.1
+  localparam bit [3:0]  REVISION = 4'h2;       // STATUS bits 31:28 of release 1.5
 
   localparam bit [31:0] STATS_CLEAR = 32'h1;
   localparam bit [31:0] BIST_START  = 32'h2;
@@ -3276,6 +3276,7 @@
       "bist_after_resets": run_bist_after_resets();
       "bist_count_merges": run_bist_count_merges();
       "bist_count_pair":   run_bist_count_pair();
+      "status_busy":       run_status_busy();
       default:          fail({"unknown test ", test_name});
     endcase
 
@@ -3291,6 +3292,7 @@
         "bist_after_resets": run_bist_after_resets();
         "bist_count_merges": run_bist_count_merges();
         "bist_count_pair":   run_bist_count_pair();
+        "status_busy":       run_status_busy();
         default:         fail({"unknown test ", test_name});
       endcase
     finish_pass();
@@ -3368,4 +3370,310 @@
     else fail($sformatf("BIST_RESULT read %h at edge %0d, %h at the first read after the end read at edge %0d",
                         final_data, flight_edge, end_result, end_edge));
 
+  // RELEASE 1.5 RUN: BUSY AROUND FRAMES AND WAITING COMMANDS
+  // STATUS is read at every read slot of the slave, one in four clk_core cycles, through four
+  // frames of 512 full lines and their output. Band 31 of each frame has tiles close to the
+  // decision limit. Each frame's first beat falls in another of the four cycles between two reads,
+  // so the reads of the four frames together sample every cycle around a first and a last beat.
+  // The first frame waits at the input for a BIST command that was written while another ran, and
+  // its first beat is taken in the cycle after that command's BIST_DONE. The others start from an
+  // idle core.
+  //
+  // No read may show FRAME_OPEN, BIST_PENDING or BIST_BUSY without BUSY. The distributor commits
+  // band 31 no earlier than the cycle in which the pins take the last beat of line 511, and a strip
+  // holds its tile from the commit until its coding ends, at one decision per cycle at most. BUSY
+  // must therefore read 1 from the 16th cycle of a frame up to that last beat's cycle plus the
+  // decisions of band 31's largest tile in the reference. Within 256 cycles of the frame's last
+  // output word a read must find BUSY and FRAME_OPEN clear.
+  //
+  // The idle core then takes STATS_CLEAR and after it ERROR_CLEAR, each written twice through the
+  // planned accesses. CONTROL is read at the four read slots after the first write, the first of
+  // them at the next clk_cfg edge, and STATUS at the same offsets from the second. The slave holds
+  // a command from the write's handshake until the core acknowledges it, so the CONTROL read at
+  // the next edge must show it. A STATUS read breaks a rule if it has BUSY clear where the CONTROL
+  // read at its offset shows the command, or BUSY set at the fourth slot once the command is taken.
+  // Every read that breaks a rule is printed, and the run fails after the commands.
+  // Placed after MAIN, so that the seeds of every run's random stimulus stay as they were.
+  localparam int READ_SLOT_CYCLES = 4;         // one read in two clk_cfg cycles
+  localparam int BUSY_FRAMES = READ_SLOT_CYCLES;
+  localparam int FRAME_OPEN_CYCLES = 16;       // first beat taken to the frame open at the distributor, at most
+  localparam int IDLE_READ_BOUND = 256;        // last word to a read with BUSY and FRAME_OPEN clear
+  localparam int COMMAND_READS = 4;            // read slots after a command write
+
+  bit     busy_watch = 1'b0;
+  bit     busy_polling = 1'b0;
+  bit     busy_stop = 1'b0;
+  longint busy_next = 0;                       // handshake of the next read
+  longint busy_reads = 0;
+  int     busy_errors = 0;
+  int     busy_frame = 0;
+  longint busy_done = 0;                       // BIST_DONE of the held command
+  longint busy_first_beat = 0;
+  longint busy_last_beat = 0;
+  longint busy_from = 0;                       // BUSY must read 1 in the cycles from busy_from
+  longint busy_to = 0;                         // up to this one
+  longint busy_seen = 0;                       // last cycle read with BUSY set
+  longint idle_after = 0;
+  longint idle_seen = -1;                      // first cycle after idle_after read with BUSY and FRAME_OPEN clear
+
+  always @(negedge clk_core)
+    if (busy_watch)
+      busy_edge();
+
+  // The agent rests meanwhile. The response ready stays high until the last read's data is taken.
+  task automatic busy_edge();
+    if (busy_polling && cycle == busy_next) begin
+      if (read_edge != cycle || !s_axil_rvalid)
+        fail($sformatf("STATUS read planned for edge %0d taken at edge %0d", cycle, read_edge));
+      busy_check(cycle - 1, s_axil_rdata);
+      busy_reads++;
+      busy_next += READ_SLOT_CYCLES;
+      if (busy_stop) begin
+        busy_polling = 0;
+        busy_next = cycle + 3;
+      end
+    end
+    if (busy_polling) begin
+      s_axil_araddr = STATUS_ADDRESS;
+      s_axil_arvalid = cycle >= busy_next - 3;
+      s_axil_rready = 1'b1;
+    end else begin
+      s_axil_arvalid = 1'b0;
+      if (cycle >= busy_next) begin
+        s_axil_rready = 1'b0;
+        busy_watch = 0;
+      end
+    end
+  endtask
+
+  function automatic string relative(input longint value, input longint base, input string name);
+    return value >= base ? $sformatf("%s + %0d", name, value - base) : $sformatf("%s - %0d", name, base - value);
+  endfunction
+
+  // A read accepted at an edge returns the state of the cycle before it
+  task automatic busy_check(input longint state, input bit [31:0] data);
+    string rule;
+    string where;
+    rule = "";
+    if ((data & FRAME_OPEN) && !(data & BUSY))
+      rule = "FRAME_OPEN without BUSY";
+    else if ((data & (BIST_PENDING | BIST_BUSY)) && !(data & BUSY))
+      rule = "BIST pending or running without BUSY";
+    else if (state >= busy_from && state < busy_to && !(data & BUSY))
+      rule = $sformatf("BUSY clear before band 31's coding can end at %s", relative(busy_to, busy_last_beat, "T"));
+    if (rule != "") begin
+      busy_errors++;
+      if (busy_first_beat == 0)
+        where = {relative(state, busy_done, "D"), " before frame 0"};
+      else
+        where = $sformatf("%s%s = %s in frame %0d", busy_frame == 0 ? {relative(state, busy_done, "D"), " = "} : "",
+                          relative(state, busy_first_beat, "F"), relative(state, busy_last_beat, "T"), busy_frame);
+      $display("ERROR %s: STATUS read %h at edge %0d, state of cycle %0d = %s (BIST_DONE in D, first beat F, last beat T): %s",
+               test_name, data, state + 1, state, where, rule);
+    end
+    if (data & BUSY)
+      busy_seen = state;
+    else if (idle_seen < 0 && state > idle_after && !(data & FRAME_OPEN))
+      idle_seen = state;
+  endtask
+
+  // Light bands and a band 31 near the decision limit in every strip
+  function automatic void push_busy_frame(output int least, output int largest);
+    int decisions;
+    for (int p = 0; p < 31; p++) begin
+      stimulus.fill_band("light");
+      stimulus.push_band(p == 0);
+    end
+    least = stimulus_source::DECISION_LIMIT;
+    largest = 0;
+    for (int s = 0; s < 8; s++) begin
+      stimulus.tile_sparse(s, 125, 4);
+      stimulus.tile_trim(s, stimulus_source::DECISION_LIMIT);
+      decisions = stimulus.tile_decisions(s);
+      if (decisions < least)
+        least = decisions;
+      if (decisions > largest)
+        largest = decisions;
+    end
+    stimulus.push_band(1'b0);
+  endfunction
+
+  // Commands written to an idle core
+  task automatic busy_commands();
+    bit [31:0] command;
+    string     name;
+    bit [31:0] control [COMMAND_READS];
+    longint    control_write;
+    longint    write;
+    bit [31:0] status;
+    string     rule;
+    string     control_list;
+    string     busy_list;
+    for (int c = 0; c < 2; c++) begin
+      command = c == 0 ? STATS_CLEAR : ERROR_CLEAR;
+      name = c == 0 ? "STATS_CLEAR" : "ERROR_CLEAR";
+      for (int pass = 0; pass < 2; pass++) begin
+        phase = $sformatf("%s on an idle core, %s read after it", name, pass == 0 ? "CONTROL" : "STATUS");
+        wait_cycles(8);
+        @(negedge clk_core);
+        write = cfg_edge_from(cycle + 8);
+        plan_writes.push_back(write);
+        for (int r = 0; r < COMMAND_READS; r++)
+          plan_read(write + 2 + READ_SLOT_CYCLES * r, pass == 0 ? CONTROL_ADDRESS : STATUS_ADDRESS);
+        plan_start();
+        s_axil_wdata = command;
+        plan_finish();
+        if (command == STATS_CLEAR)
+          live.request_clear();
+        else
+          live.clear_errors();
+
+        if (pass == 0) begin
+          control_write = write;
+          for (int r = 0; r < COMMAND_READS; r++)
+            control[r] = plan_data[r];
+          if (!(control[0] & command))
+            fail($sformatf("CONTROL read %h at edge %0d, the clk_cfg edge after the %s write, without the command",
+                           control[0], write + 2, name));
+          continue;
+        end
+
+        control_list = "";
+        busy_list = "";
+        for (int r = 0; r < COMMAND_READS; r++) begin
+          status = plan_data[r];
+          busy_reads++;
+          control_list = {control_list, $sformatf(" %0d", (control[r] & command) != 0)};
+          busy_list = {busy_list, $sformatf(" %0d", status[0])};
+          if (status & (FRAME_OPEN | BIST_PENDING | BIST_BUSY))
+            fail($sformatf("STATUS read %h at edge %0d, a frame or a BIST after the %s write", status,
+                           write + 2 + READ_SLOT_CYCLES * r, name));
+          rule = "";
+          if (!(status & BUSY) && (control[r] & command))
+            rule = $sformatf("BUSY clear while the CONTROL read at the same offset from the write at edge %0d shows %s",
+                             control_write, name);
+          else if ((status & BUSY) && !(control[r] & command) && r == COMMAND_READS - 1)
+            rule = "BUSY set on an idle core with no command waiting";
+          if (rule != "") begin
+            busy_errors++;
+            $display("ERROR %s: STATUS read %h at edge %0d = W + %0d, W the handshake of the %s write: %s",
+                     test_name, status, write + 2 + READ_SLOT_CYCLES * r, 2 + READ_SLOT_CYCLES * r, name, rule);
+          end
+        end
+        $display("INFO status_busy: %s written at edges W = %0d and %0d, reads at W + 2 + 4k give CONTROL%s and BUSY%s",
+                 name, control_write, write, control_list, busy_list);
+      end
+    end
+  endtask
+
+  task automatic run_status_busy();
+    longint done;
+    longint first_edge;
+    longint start;
+    longint last_word;
+    longint beats_before;
+    bit [READ_SLOT_CYCLES-1:0] slots;
+    int slot;
+    int least;
+    int largest;
+    phase = "core reset before the BIST commands";
+    wait_output_done();
+    begin_command_watch(2 * BIST_COMMAND_CYCLES + BUSY_FRAMES * (FRAME_BEATS + 4096));
+
+    phase = "BIST_START written while the first command runs";
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    while (commands == 0)
+      @(posedge clk_core);
+    axil_write(CONTROL_ADDRESS, BIST_START);
+    live.request_clear();
+    read_expect(CONTROL_ADDRESS, BIST_START);
+    while (commands < 2)
+      @(posedge clk_core);
+
+    // A read at edge D + 4 returns the state of cycle D + 3, the third after BIST_DONE
+    done = done_of(1);
+    if ((done - read_edge) % 2 != 0)
+      fail($sformatf("BIST_DONE of the held command set in cycle %0d, between clk_cfg edges", done));
+    first_edge = done - 16 * READ_SLOT_CYCLES;
+    busy_done = done;
+    busy_first_beat = 0;
+    busy_next = first_edge;
+    busy_reads = 0;
+    busy_errors = 0;
+    busy_from = 0;
+    busy_to = 0;
+    busy_stop = 0;
+    busy_polling = 1;
+    busy_watch = 1;
+
+    slots = '0;
+    for (int frame = 0; frame < BUSY_FRAMES; frame++) begin
+      phase = $sformatf("frame %0d", frame);
+      beats_before = beats_accepted;
+      if (frame == 0) begin
+        push_busy_frame(least, largest);
+      end else begin
+        slot = 0;
+        while (slots[slot])
+          slot++;
+        start = cycle + 8;
+        while ((start - first_edge) % READ_SLOT_CYCLES != slot)
+          start++;
+        do
+          @(negedge clk_core);
+        while (cycle < start - 2);
+        #(period_ns / 4.0);
+        push_busy_frame(least, largest);
+      end
+      if (least < stimulus_source::DECISION_HIGH)
+        fail($sformatf("a tile of band 31 needs %0d decisions, fewer than %0d", least, stimulus_source::DECISION_HIGH));
+      while (beats_accepted == beats_before)
+        @(posedge clk_core);
+      busy_frame = frame;
+      busy_first_beat = frame_first_beat[$];
+      busy_last_beat = busy_first_beat + FRAME_BEATS - 1;
+      busy_from = busy_first_beat + FRAME_OPEN_CYCLES;
+      busy_to = busy_last_beat + largest;
+      slots[(busy_first_beat - first_edge) % READ_SLOT_CYCLES] = 1'b1;
+      if (frame == 0 && busy_first_beat != done + 2)
+        fail($sformatf("first beat taken at edge %0d, BIST_DONE in cycle %0d", busy_first_beat, done));
+      if (frame > 0 && busy_first_beat != start)
+        fail($sformatf("first beat taken at edge %0d, offered for edge %0d", busy_first_beat, start));
+
+      wait_input_done();
+      if (frame_last_beat != busy_last_beat)
+        fail($sformatf("last beat taken at edge %0d, %0d cycles after the first", frame_last_beat,
+                       frame_last_beat - busy_first_beat));
+      wait_output_done();
+      last_word = cycle;
+      idle_after = last_word;
+      idle_seen = -1;
+      while (idle_seen < 0) begin
+        if (cycle > last_word + IDLE_READ_BOUND)
+          fail($sformatf("BUSY or FRAME_OPEN still read 1 %0d cycles after the last word", cycle - last_word));
+        @(posedge clk_core);
+      end
+      $display("INFO status_busy: frame %0d, first beat F at edge %0d, last beat T at edge %0d, reads of cycles F + %0d + 4k, band 31 tiles of %0d to %0d decisions; BUSY read 1 last in cycle %s, last word at edge %s, BUSY and FRAME_OPEN read 0 in cycle %s",
+               frame, busy_first_beat, busy_last_beat, ((first_edge - 1 - busy_first_beat) % READ_SLOT_CYCLES + READ_SLOT_CYCLES) % READ_SLOT_CYCLES,
+               least, largest, relative(busy_seen, busy_last_beat, "T"), relative(last_word, busy_last_beat, "T"),
+               relative(idle_seen, busy_last_beat, "T"));
+    end
+
+    phase = "end of the reads";
+    busy_stop = 1;
+    while (busy_watch)
+      @(posedge clk_core);
+    command_watch = 0;
+    $display("INFO status_busy: BIST_DONE of the held command in cycle D = %0d, %0d reads of STATUS at edges D - %0d + 4k",
+             done, busy_reads, done - first_edge);
+    if (slots != '1)
+      fail($sformatf("first beats taken in read slots %b only", slots));
+
+    busy_commands();
+    phase = "end of the reads";
+    if (busy_errors > 0)
+      fail($sformatf("BUSY rules broken by %0d of %0d reads of STATUS", busy_errors, busy_reads));
+  endtask
+
 endmodule
