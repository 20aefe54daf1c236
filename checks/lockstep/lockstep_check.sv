`timescale 1ns/1ps

// Release RTL run beside masthead_enc, in lockstep up to the first BIST and by stream words and BIST results after it.
module lockstep_check #(
  parameter int MERGE_DEPTH = 8
) (
  // PORTS OF THE DESIGN
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        rst_cfg_n,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic [31:0] s_axis_tdata,
  input logic        s_axis_tuser,
  input logic        s_axis_tlast,
  input logic        m_axis_tvalid,
  input logic        m_axis_tready,
  input logic [31:0] m_axis_tdata,
  input logic [2:0]  m_axis_tuser,
  input logic        m_axis_tlast,
  input logic        cfg_clk,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        test_mode,
  input logic        scan_en,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,

  // INTERNALS OF THE DESIGN
  input logic        core_rst_n,
  input logic [31:0] id_value,
  input logic [2:0]  command_pending,
  input logic [7:0]  status,
  input logic [15:0] bist_result,
  input logic [31:0] frame_count,
  input logic [31:0] clear_frame,
  input logic [31:0] error_count,
  input logic [31:0] stall_count
);

  localparam int STRIPS = 8;
  localparam int WORDS = 8;
  localparam int STALL_WORD = 7;
  localparam int BIST_BUSY_BIT = 3;
  localparam int BIST_DONE_BIT = 4;
  localparam int CONTROL_WORD = 1;
  localparam int STATUS_WORD = 2;
  localparam logic [31:0] HELD_START_CONTROL = 32'h02;   // BIST_START
  localparam logic [31:0] HELD_START_STATUS = 32'h05;    // BUSY, BIST_PENDING
  localparam int RESULT_WORD = 3;
  localparam logic [31:0] FAIL_STATUS = 32'h20;           // BIST_FAIL

  // RELEASE COPY
  logic        lockstep = 1'b1;              // cleared at the first BIST start
  logic        split_valid = 1'b0;
  logic [33:0] split_beat = '0;              // tuser, tlast, tdata

  logic        reference_s_axis_tvalid;
  logic [31:0] reference_s_axis_tdata;
  logic        reference_s_axis_tuser;
  logic        reference_s_axis_tlast;
  logic        reference_s_axis_tready;
  logic        reference_m_axis_tvalid;
  logic [31:0] reference_m_axis_tdata;
  logic [2:0]  reference_m_axis_tuser;
  logic        reference_m_axis_tlast;
  logic        reference_cfg_clk;
  logic        reference_s_axil_awready;
  logic        reference_s_axil_wready;
  logic        reference_s_axil_bvalid;
  logic [1:0]  reference_s_axil_bresp;
  logic        reference_s_axil_arready;
  logic        reference_s_axil_rvalid;
  logic [31:0] reference_s_axil_rdata;
  logic [1:0]  reference_s_axil_rresp;
  logic [15:0] reference_scan_out;

  assign reference_s_axis_tvalid = lockstep ? s_axis_tvalid : split_valid;
  assign {reference_s_axis_tuser, reference_s_axis_tlast, reference_s_axis_tdata} =
    lockstep ? {s_axis_tuser, s_axis_tlast, s_axis_tdata} : split_beat;

  ref_masthead_enc #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_reference (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (reference_s_axis_tvalid),
    .s_axis_tready  (reference_s_axis_tready),
    .s_axis_tdata   (reference_s_axis_tdata),
    .s_axis_tuser   (reference_s_axis_tuser),
    .s_axis_tlast   (reference_s_axis_tlast),
    .m_axis_tvalid  (reference_m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (reference_m_axis_tdata),
    .m_axis_tuser   (reference_m_axis_tuser),
    .m_axis_tlast   (reference_m_axis_tlast),
    .cfg_clk        (reference_cfg_clk),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (reference_s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (reference_s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (reference_s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (reference_s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (reference_s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (reference_s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (reference_s_axil_rdata),
    .s_axil_rresp   (reference_s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // MACRO NUMBERS
  // The macros of the copy apply the bench's armed read faults themselves, by macro and read
  // number, since their engines run at other times than the design's.
  for (genvar s = 0; s < STRIPS; s++) begin : g_fault
    initial begin
      u_reference.g_strip[s].u_strip.u_tile_buffer.u_macro.number = 2 * s;
      u_reference.g_strip[s].u_strip.u_state_memory.u_macro.number = 2 * s + 1;
    end
  end

  // REGISTER WORDS
  // The words that the read mux of each copy would return, for every readable address
  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0][31:0] reference_words;
  string word_names [WORDS] = '{
    "ID (u_axil_regs.BLOCK_ID)", "CONTROL (u_axil_regs.command_pending)", "STATUS (u_axil_regs.status)",
    "BIST_RESULT (u_axil_regs.bist_result)", "FRAME_COUNT (u_axil_regs.frame_count)",
    "CLEAR_FRAME (u_axil_regs.clear_frame)", "ERROR_COUNT (u_axil_regs.error_count)",
    "STALL_COUNT (u_axil_regs.stall_count)"
  };

  always_comb begin
    words[0] = id_value;
    words[1] = {29'h0, command_pending};
    words[2] = {24'h0, status};
    words[3] = {16'h0, bist_result};
    words[4] = frame_count;
    words[5] = clear_frame;
    words[6] = error_count;
    words[7] = stall_count;
  end

  always_comb begin
    reference_words[0] = u_reference.u_axil_regs.BLOCK_ID;
    reference_words[1] = {29'h0, u_reference.u_axil_regs.command_pending};
    reference_words[2] = {24'h0, u_reference.u_axil_regs.status};
    reference_words[3] = {16'h0, u_reference.u_axil_regs.bist_result};
    reference_words[4] = u_reference.u_axil_regs.frame_count;
    reference_words[5] = u_reference.u_axil_regs.clear_frame;
    reference_words[6] = u_reference.u_axil_regs.error_count;
    reference_words[7] = u_reference.u_axil_regs.stall_count;
  end

  // RESULT STATE
  real    period_ns = 6.25;
  longint extra_cycles = -1;                 // stated extra BIST duration of the current RTL
  longint cycle = 0;
  longint samples = 0;
  longint first_bist_cycle = 0;
  int     differences = 0;
  bit     failed = 1'b0;
  string  sample_phase;
  longint unknown_samples [string];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("lockstep_extra_cycles=%d", extra_cycles) || extra_cycles < 0) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL no +lockstep_extra_cycles=N, the stated extra BIST duration");
    end
  end

  function automatic string hex(input logic [31:0] value, input int bits);
    string text = $sformatf("%h", value);
    return $sformatf("%0d'h%s", bits, text.substr(8 - (bits + 3) / 4, 7));
  endfunction

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic void stop(input string message);
    $display("LOCKSTEP FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (!failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL in cycle %0d", cycle);
    end
  endfunction

  // CYCLE COMPARISON
  function automatic void compare(input string name, input logic [31:0] value, input logic [31:0] reference,
                                  input int bits);
    logic [31:0] mask = bits == 32 ? '1 : (32'(1) << bits) - 1;
    if ((value & mask) !== (reference & mask)) begin
      $display("LOCKSTEP FAIL %s differs in cycle %0d (%s phase, %0.3f ns): current %s, release %s",
               name, cycle, sample_phase, $realtime, hex(value, bits), hex(reference, bits));
      differences++;
    end else if ($isunknown(value & mask)) begin
      unknown_samples[name]++;
    end
  endfunction

  // The configuration clock, the scan outputs and the AXI4-Lite handshakes do not depend on
  // the core, so they are compared in every sample of a run.
  task automatic compare_all(input string phase);
    sample_phase = phase;
    samples++;

    compare("cfg_clk", cfg_clk, reference_cfg_clk, 1);
    compare("s_axil_awready", s_axil_awready, reference_s_axil_awready, 1);
    compare("s_axil_wready", s_axil_wready, reference_s_axil_wready, 1);
    compare("s_axil_bvalid", s_axil_bvalid, reference_s_axil_bvalid, 1);
    compare("s_axil_bresp", s_axil_bresp, reference_s_axil_bresp, 2);
    compare("s_axil_arready", s_axil_arready, reference_s_axil_arready, 1);
    compare("s_axil_rvalid", s_axil_rvalid, reference_s_axil_rvalid, 1);
    compare("s_axil_rresp", s_axil_rresp, reference_s_axil_rresp, 2);
    compare("scan_out", scan_out, reference_scan_out, 16);

    if (lockstep) begin
      compare("s_axis_tready", s_axis_tready, reference_s_axis_tready, 1);
      compare("m_axis_tvalid", m_axis_tvalid, reference_m_axis_tvalid, 1);
      compare("m_axis_tdata", m_axis_tdata, reference_m_axis_tdata, 32);
      compare("m_axis_tuser", m_axis_tuser, reference_m_axis_tuser, 3);
      compare("m_axis_tlast", m_axis_tlast, reference_m_axis_tlast, 1);
      compare("s_axil_rdata", s_axil_rdata, reference_s_axil_rdata, 32);
      for (int word = 0; word < WORDS; word++)
        compare({"register ", word_names[word]}, words[word], reference_words[word], 32);
    end

    if (differences > 0 && !failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL first difference in cycle %0d, %0d signals", cycle, differences);
    end
  endtask

  // STREAM INPUT OF THE COPY
  // From the first BIST start the copy takes the input beats at its own pace. The bench holds
  // each beat until the design takes it, so the copy, whose BIST ends earlier, would otherwise
  // take the held beat again in every cycle. The copy is offered the beats that the design has
  // taken and it has not (queued), else the beat on the pins, and no valid after it has taken
  // that beat ahead of the design.
  logic [33:0] queued_beats [$];
  bit          ahead = 1'b0;
  bit          stall_before_edge = 1'b0;     // the design's input stalls at the coming edge
  longint      port_stalls = 0;              // stalls at each copy's own input since its core reset
  longint      reference_port_stalls = 0;

  task automatic split_input();
    logic [33:0] presented;
    logic        reference_valid;
    bit          design_takes;
    bit          reference_takes;

    presented = {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    if (ahead) begin
      split_valid = 1'b0;
    end else if (queued_beats.size() > 0) begin
      split_valid = 1'b1;
      split_beat = queued_beats[0];
    end else begin
      split_valid = s_axis_tvalid;
      split_beat = presented;
    end
    reference_valid = lockstep ? s_axis_tvalid : split_valid;

    design_takes = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    reference_takes = reference_valid === 1'b1 && reference_s_axis_tready === 1'b1;
    stall_before_edge = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0;
    if (stall_before_edge && core_rst_n === 1'b1)
      port_stalls++;
    if (reference_valid === 1'b1 && reference_s_axis_tready === 1'b0 && u_reference.core_rst_n === 1'b1)
      reference_port_stalls++;

    if (ahead) begin
      if (design_takes)
        ahead = 1'b0;
    end else if (queued_beats.size() > 0) begin
      if (reference_takes)
        void'(queued_beats.pop_front());
      if (design_takes)
        queued_beats.push_back(presented);
    end else if (reference_takes && !design_takes) begin
      ahead = 1'b1;
    end else if (design_takes && !reference_takes) begin
      queued_beats.push_back(presented);
    end
  endtask

  // OUTPUT WORDS
  // Each strip's words, tlast included, in the order in which the receiver takes them
  logic [32:0] design_output [STRIPS][$];
  logic [32:0] reference_output [STRIPS][$];
  longint      words_compared = 0;

  task automatic compare_output();
    logic [32:0] current;
    logic [32:0] release_word;

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown(m_axis_tuser))
        stop("m_axis_tuser unknown in a word taken from the current RTL");
      else
        design_output[m_axis_tuser].push_back({m_axis_tlast, m_axis_tdata});
    end
    if (reference_m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if ($isunknown(reference_m_axis_tuser))
        stop("m_axis_tuser unknown in a word taken from the release copy");
      else
        reference_output[reference_m_axis_tuser].push_back({reference_m_axis_tlast, reference_m_axis_tdata});
    end
    for (int strip = 0; strip < STRIPS; strip++) begin
      while (design_output[strip].size() > 0 && reference_output[strip].size() > 0) begin
        current = design_output[strip].pop_front();
        release_word = reference_output[strip].pop_front();
        if (current !== release_word)
          stop($sformatf("strip %0d output word %0d differs: current %h last %b, release %h last %b", strip,
                         words_compared, current[31:0], current[32], release_word[31:0], release_word[32]));
        words_compared++;
      end
    end
  endtask

  // BIST COMMANDS
  // Each rise of BIST_DONE in the copy waits for the matching rise in the design. Until then
  // the design's input stalls are counted, because the design's STALL_COUNT goes on counting
  // them while the copy has already been read.
  typedef struct {
    longint                 cycle;
    longint                 duration;          // from the rise of BIST_BUSY
    logic [WORDS-1:0][31:0] words;
    longint                 between;           // cycles until the design's rise
    longint                 stalls;            // design's input stalls in those cycles
  } done_t;

  done_t  reference_dones [$];
  longint busy_rise = -1;
  longint reference_busy_rise = -1;
  bit     done_before = 1'b0;
  bit     reference_done_before = 1'b0;
  bit     busy_before = 1'b0;
  bit     reference_busy_before = 1'b0;
  bit     stall_at_edge = 1'b0;
  longint stall_offset = 0;                  // expected STALL_COUNT of the design less the copy's
  int     commands = 0;
  int     cancelled = 0;
  bit     held_before = 1'b0;                // the last BIST_DONE came with a start held
  int     held_commands = 0;

  task automatic follow_bist();
    bit busy_now = status[BIST_BUSY_BIT] === 1'b1;
    bit done_now = status[BIST_DONE_BIT] === 1'b1;
    bit reference_busy_now = reference_words[2][BIST_BUSY_BIT] === 1'b1;
    bit reference_done_now = reference_words[2][BIST_DONE_BIT] === 1'b1;
    done_t entry;

    if (core_rst_n === 1'b0 && u_reference.core_rst_n === 1'b0) begin
      cancelled += reference_dones.size();
      reference_dones.delete();
      stall_offset = 0;
      busy_rise = -1;
      reference_busy_rise = -1;
    end

    if (busy_now && !busy_before)
      busy_rise = cycle;
    if (reference_busy_now && !reference_busy_before)
      reference_busy_rise = cycle;

    if (reference_done_now && !reference_done_before) begin
      entry.cycle = cycle;
      entry.duration = reference_busy_rise < 0 ? -1 : cycle - reference_busy_rise;
      entry.words = reference_words;
      entry.between = 0;
      entry.stalls = 0;
      reference_dones.push_back(entry);
    end

    if (done_now && !done_before) begin
      longint duration = busy_rise < 0 ? -1 : cycle - busy_rise;
      if (reference_dones.size() == 0) begin
        stop("BIST_DONE rose in the current RTL, not yet in the release copy");
      end else begin
        entry = reference_dones.pop_front();
        commands++;
        stall_offset += entry.stalls;
        $display("LOCKSTEP INFO BIST command %0d: BIST_BUSY to BIST_DONE %0d cycles, release %0d (%s); STALL_COUNT %0d, release %0d (%s), the input stalled in %0d of the %0d cycles between the two rises",
                 commands, duration, entry.duration, signed_text(duration - entry.duration), words[STALL_WORD],
                 entry.words[STALL_WORD], signed_text(longint'(words[STALL_WORD]) - longint'(entry.words[STALL_WORD])),
                 entry.stalls, entry.between);
        // A start written while the current RTL's BIST ran is still held at its BIST_DONE, where
        // the release had ended that BIST before the write and taken the start at once. Its
        // bits are left out there. The release then runs that command while the bench still
        // arms the faults of the one before, so its fail bits are left out at the next
        // BIST_DONE too, which the bench's own run checks.
        bit held_now = (words[CONTROL_WORD] & HELD_START_CONTROL) != 0;
        for (int word = 0; word < WORDS; word++) begin
          logic [31:0] skip = '0;
          if (held_now)
            skip = word == CONTROL_WORD ? HELD_START_CONTROL : word == STATUS_WORD ? HELD_START_STATUS : '0;
          if (held_before)
            skip |= word == RESULT_WORD ? '1 : word == STATUS_WORD ? FAIL_STATUS : '0;
          if (word != STALL_WORD && (words[word] & ~skip) !== (entry.words[word] & ~skip))
            stop($sformatf("register %s at BIST_DONE of command %0d: current %s, release %s", word_names[word],
                           commands, hex(words[word], 32), hex(entry.words[word], 32)));
        end
        if (held_before)
          held_commands++;
        held_before = held_now;
        if (entry.duration < 0 || duration < 0 || duration - entry.duration != extra_cycles)
          stop($sformatf("BIST command %0d took %0d cycles, release %0d: %0d more, stated %0d", commands,
                         duration, entry.duration, duration - entry.duration, extra_cycles));
        if ($isunknown(words[STALL_WORD]) || $isunknown(entry.words[STALL_WORD])
            || longint'(words[STALL_WORD]) - longint'(entry.words[STALL_WORD]) != stall_offset)
          stop($sformatf("STALL_COUNT at BIST_DONE of command %0d: current %0d, release %0d, expected %0d more",
                         commands, words[STALL_WORD], entry.words[STALL_WORD], stall_offset));
      end
    end

    foreach (reference_dones[index]) begin
      reference_dones[index].between++;
      if (stall_at_edge)
        reference_dones[index].stalls++;
    end

    busy_before = busy_now;
    done_before = done_now;
    reference_busy_before = reference_busy_now;
    reference_done_before = reference_done_now;
  endtask

  // SAMPLES
  // Both copies are sampled a quarter period after each edge of clk_core. The bench drives its
  // inputs at the falling edge and its resets at 0.2 to 0.6 of a period after the rising edge, so
  // no sample races an input. The high-phase sample sees cfg_clk high. The copy's input beat for
  // the coming rising edge is set at the low-phase sample.
  always @(posedge clk_core) begin
    cycle++;
    #(period_ns / 4.0);
    stall_at_edge = stall_before_edge;
    compare_all("high");
    follow_bist();
    if (lockstep && (status[BIST_BUSY_BIT] === 1'b1 || reference_words[2][BIST_BUSY_BIT] === 1'b1)) begin
      lockstep = 1'b0;
      first_bist_cycle = cycle;
    end
  end

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    compare_all("low");
    if (core_rst_n === 1'b0 && u_reference.core_rst_n === 1'b0) begin
      for (int strip = 0; strip < STRIPS; strip++)
        if (design_output[strip].size() > 0 || reference_output[strip].size() > 0)
          stop($sformatf("core reset with strip %0d words unmatched: %0d of the current RTL, %0d of the release",
                         strip, design_output[strip].size(), reference_output[strip].size()));
      queued_beats.delete();
      ahead = 1'b0;
      port_stalls = 0;
      reference_port_stalls = 0;
    end
    split_input();
    compare_output();
  end

  // Once both inputs are idle, every register word must agree again, and each STALL_COUNT must
  // hold the stalls seen at its own input.
  function automatic void compare_final_words();
    longint offset = longint'(words[STALL_WORD]) - longint'(reference_words[STALL_WORD]);
    for (int word = 0; word < WORDS; word++)
      if (word != STALL_WORD && words[word] !== reference_words[word]) begin
        failed = 1'b1;
        $display("LOCKSTEP FAIL register %s at the end: current %s, release %s", word_names[word],
                 hex(words[word], 32), hex(reference_words[word], 32));
      end
    $display("LOCKSTEP INFO end of run: STALL_COUNT %0d, release %0d (%s); input stalls %0d and %0d at the two ports",
             words[STALL_WORD], reference_words[STALL_WORD], signed_text(offset), port_stalls, reference_port_stalls);
    if ($isunknown(words[STALL_WORD]) || $isunknown(reference_words[STALL_WORD])
        || words[STALL_WORD] != port_stalls || reference_words[STALL_WORD] != reference_port_stalls) begin
      failed = 1'b1;
      $display("LOCKSTEP FAIL STALL_COUNT at the end: current %0d, release %0d, input stalls %0d and %0d",
               words[STALL_WORD], reference_words[STALL_WORD], port_stalls, reference_port_stalls);
    end
  endfunction

  // RESULT
  final begin
    string unmatched;
    unmatched = "";
    for (int strip = 0; strip < STRIPS; strip++)
      if (design_output[strip].size() > 0 || reference_output[strip].size() > 0)
        unmatched = {unmatched, $sformatf(" strip %0d: %0d current, %0d release;", strip,
                                          design_output[strip].size(), reference_output[strip].size())};
    if (!failed && cycle > 0) begin
      if (unmatched != "") begin
        failed = 1'b1;
        $display("LOCKSTEP FAIL output words left unmatched at the end:%s", unmatched);
      end
      if (reference_dones.size() > 0) begin
        failed = 1'b1;
        $display("LOCKSTEP FAIL BIST_DONE rose %0d more times in the release copy", reference_dones.size());
      end
      if (queued_beats.size() > 0 || ahead) begin
        failed = 1'b1;
        $display("LOCKSTEP FAIL input beats unmatched at the end: %0d not taken by the release copy, %0d ahead",
                 queued_beats.size(), ahead);
      end
      if (!lockstep)
        compare_final_words();
    end
    if (!failed && cycle > 0) begin
      foreach (unknown_samples[name])
        $display("LOCKSTEP INFO %s carried X on both sides in %0d samples", name, unknown_samples[name]);
      if (cancelled > 0)
        $display("LOCKSTEP INFO BIST commands that ended in the release copy before a core reset cancelled them in the current RTL: %0d",
                 cancelled);
      if (lockstep)
        $display("LOCKSTEP PASS %0d cycles compared in every cycle, %0d samples", cycle, samples);
      else
        $display("LOCKSTEP PASS %0d cycles, every cycle up to the first BIST start in cycle %0d, then %0d output words in order, the registers at %0d BIST_DONE rises, each %0d cycles later (%0d after a held start, fail bits left out), and at the end",
                 cycle, first_bist_cycle, words_compared, commands, extra_cycles, held_commands);
    end
  end

endmodule

bind masthead_enc lockstep_check #(
  .MERGE_DEPTH (MERGE_DEPTH)
) u_lockstep (
  .*,
  .core_rst_n      (core_rst_n),
  .id_value        (u_axil_regs.BLOCK_ID),
  .command_pending (u_axil_regs.command_pending),
  .status          (u_axil_regs.status),
  .bist_result     (u_axil_regs.bist_result),
  .frame_count     (u_axil_regs.frame_count),
  .clear_frame     (u_axil_regs.clear_frame),
  .error_count     (u_axil_regs.error_count),
  .stall_count     (u_axil_regs.stall_count)
);
