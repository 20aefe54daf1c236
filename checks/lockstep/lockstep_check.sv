`timescale 1ns/1ps

// Release 1.3.1 RTL run beside masthead_enc on the same inputs, compared at every port in every cycle.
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
  localparam logic [9:0] PREVIOUS_WORD = 10'h008;     // BIST_PREVIOUS, byte address 0x020

  // RELEASE COPY
  // The copy's stream input goes idle after a cut with a BIST pending (below).
  bit          cut_seen = 1'b0;

  logic        reference_s_axis_tvalid;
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

  assign reference_s_axis_tvalid = cut_seen ? 1'b0 : s_axis_tvalid;

  ref_masthead_enc #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_reference (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (reference_s_axis_tvalid),
    .s_axis_tready  (reference_s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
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
  // The copy's macros apply the bench's armed read faults themselves, by macro and read number.
  for (genvar s = 0; s < STRIPS; s++) begin : g_fault
    initial begin
      u_reference.g_strip[s].u_strip.u_tile_buffer.u_macro.number = 2 * s;
      u_reference.g_strip[s].u_strip.u_state_memory.u_macro.number = 2 * s + 1;
    end
  end

  // REGISTER WORDS
  // What the read mux of each copy would return for every address of release 1.3.1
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
  bit     exact = 1'b0;                      // no stated change applied
  longint cycle = 0;
  longint samples = 0;
  int     differences = 0;
  bit     failed = 1'b0;
  string  sample_phase;
  longint unknown_samples [string];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    exact = $test$plusargs("lockstep_exact");
  end

  function automatic string hex(input logic [31:0] value, input int bits);
    string text = $sformatf("%h", value);
    return $sformatf("%0d'h%s", bits, text.substr(8 - (bits + 3) / 4, 7));
  endfunction

  function automatic void stop(input string message);
    $display("LOCKSTEP FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    if (!failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL in cycle %0d", cycle);
    end
  endfunction

  function automatic void differ(input string name, input string current, input string reference);
    $display("LOCKSTEP FAIL %s differs in cycle %0d (%s phase, %0.3f ns): current %s, release %s",
             name, cycle, sample_phase, $realtime, current, reference);
    differences++;
  endfunction

  function automatic void compare(input string name, input logic [31:0] value, input logic [31:0] reference,
                                  input int bits);
    logic [31:0] mask = bits == 32 ? '1 : (32'(1) << bits) - 1;
    if ((value & mask) !== (reference & mask))
      differ(name, hex(value, bits), hex(reference, bits));
    else if ($isunknown(value & mask))
      unknown_samples[name]++;
  endfunction

  // STATED CHANGE: BIST_PREVIOUS
  // Release 1.4 adds the read-only register BIST_PREVIOUS at word 0x020, where release 1.3.1
  // decodes no register and returns 0. The read data of a read taken at that word is held to
  // exactly that until the next read is taken or the configuration reset clears it: 0 from the
  // copy, a known value from the design.
  bit previous_read = 1'b0;
  int previous_reads = 0;

  always @(posedge u_reference.u_axil_regs.clk or negedge u_reference.u_axil_regs.rst_n) begin
    if (u_reference.u_axil_regs.rst_n !== 1'b1) begin
      previous_read = 1'b0;
    end else if (s_axil_arvalid === 1'b1 && reference_s_axil_arready === 1'b1) begin
      previous_read = !exact && s_axil_araddr[11:2] == PREVIOUS_WORD;
      if (previous_read && !cut_seen)
        previous_reads++;
    end
  end

  function automatic void compare_read_data();
    if (!previous_read)
      compare("s_axil_rdata", s_axil_rdata, reference_s_axil_rdata, 32);
    else if (reference_s_axil_rdata !== '0 || $isunknown(s_axil_rdata))
      differ("s_axil_rdata of a BIST_PREVIOUS read", hex(s_axil_rdata, 32),
             {hex(reference_s_axil_rdata, 32), " (stated: 0 in the release copy, known in the current RTL)"});
  endfunction

  // STATED CHANGE: A CUT WITH A BIST PENDING
  // Where a tuser beat cuts an open frame while a BIST start is pending (the sequencer's hold, from
  // the cycle after it takes the start until BIST_DONE), release 1.4 closes the cut frame, runs
  // the BIST and writes the held beat after BIST_DONE, where release 1.3.1 takes it as a new
  // frame and keeps the BIST waiting. From the edge that takes that beat only the output words
  // that precede it are compared, each strip in order, together with the ports that do not
  // depend on the core. The copy's stream input then goes idle, so every word it sends still
  // belongs to the cut frame or one before it.
  bit          cut_coming = 1'b0;            // the copy takes such a beat at the coming edge
  longint      cut_cycle = 0;
  bit          cut_words = 1'b0;             // words after the cut still compared
  logic [32:0] design_output [STRIPS][$];
  logic [32:0] reference_output [STRIPS][$];
  longint      words_compared = 0;
  longint      words_dropped = 0;

  function automatic bit cutting_beat();
    return reference_s_axis_tvalid === 1'b1 && reference_s_axis_tready === 1'b1 && s_axis_tuser === 1'b1
        && u_reference.u_distributor.input_frame_open === 1'b1 && u_reference.bist_hold === 1'b1;
  endfunction

  task automatic follow_cut_words();
    logic [32:0] current;
    logic [32:0] release_word;

    if (core_rst_n === 1'b0 && u_reference.core_rst_n === 1'b0) begin
      for (int strip = 0; strip < STRIPS; strip++) begin
        if (reference_output[strip].size() > 0)
          stop($sformatf("core reset with %0d words of strip %0d from the release copy unmatched",
                         reference_output[strip].size(), strip));
        words_dropped += design_output[strip].size();
        design_output[strip].delete();
      end
      cut_words = 1'b0;
      return;
    end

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
          stop($sformatf("strip %0d output word %0d after the cut differs: current %h last %b, release %h last %b",
                         strip, words_compared, current[31:0], current[32], release_word[31:0], release_word[32]));
        words_compared++;
      end
    end
  endtask

  // SAMPLES
  // Both copies are sampled a quarter period after each edge of clk_core. The bench drives the
  // stream and its resets between the edges and AXI4-Lite at the falling edge of cfg_clk, so no
  // sample races an input. cfg_clk, scan_out and the AXI4-Lite handshakes do not depend on the
  // core and are compared to the end of every run.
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

    if (!cut_seen) begin
      compare("s_axis_tready", s_axis_tready, reference_s_axis_tready, 1);
      compare("m_axis_tvalid", m_axis_tvalid, reference_m_axis_tvalid, 1);
      compare("m_axis_tdata", m_axis_tdata, reference_m_axis_tdata, 32);
      compare("m_axis_tuser", m_axis_tuser, reference_m_axis_tuser, 3);
      compare("m_axis_tlast", m_axis_tlast, reference_m_axis_tlast, 1);
      compare_read_data();
      for (int word = 0; word < WORDS; word++)
        compare({"register ", word_names[word]}, words[word], reference_words[word], 32);
    end

    if (differences > 0 && !failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL first difference in cycle %0d, %0d signals", cycle, differences);
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    #(period_ns / 4.0);
    if (cut_coming) begin
      if (exact) begin
        $display("LOCKSTEP INFO cut with a BIST pending taken in cycle %0d, compared as before", cycle);
      end else begin
        cut_seen = 1'b1;
        cut_words = 1'b1;
        cut_cycle = cycle;
      end
    end
    compare_all("high");
  end

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    compare_all("low");
    if (cut_words)
      follow_cut_words();
    cut_coming = !cut_seen && cutting_beat();
  end

  // RESULT
  final begin
    if (!failed && cycle > 0 && cut_words) begin
      for (int strip = 0; strip < STRIPS; strip++) begin
        if (reference_output[strip].size() > 0) begin
          failed = 1'b1;
          $display("LOCKSTEP FAIL %0d words of strip %0d from the release copy unmatched at the end",
                   reference_output[strip].size(), strip);
        end
        words_dropped += design_output[strip].size();
      end
    end
    if (!failed && cycle > 0) begin
      foreach (unknown_samples[name])
        $display("LOCKSTEP INFO %s carried X on both sides in %0d samples", name, unknown_samples[name]);
      if (previous_reads > 0)
        $display("LOCKSTEP INFO BIST_PREVIOUS read at word 0x020 %0d times, 0 in the release copy", previous_reads);
      if (cut_seen)
        $display("LOCKSTEP INFO cut with a BIST pending: every port up to cycle %0d, then %0d output words in order (%0d later words of the current RTL not compared) and the core-independent ports",
                 cut_cycle, words_compared, words_dropped);
      $display("LOCKSTEP PASS %0d cycles, %0d samples, %s", cycle, samples,
               cut_seen ? $sformatf("in lockstep up to the cut with a BIST pending in cycle %0d", cut_cycle)
                        : "in lockstep throughout");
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
