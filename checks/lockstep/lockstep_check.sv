`timescale 1ns/1ps

// Release 1.4 RTL run beside masthead_enc on the same inputs, compared at every port and register word in every cycle.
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
  input logic [15:0] scan_out
);

  localparam int STRIPS = 8;
  localparam int WORDS = 9;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] RESULT_WORD = 10'h003;       // BIST_RESULT
  localparam logic [3:0] REVISION = 4'h2;

  // RELEASE COPY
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

  ref_masthead_enc #(
    .MERGE_DEPTH (MERGE_DEPTH)
  ) u_reference (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (s_axis_tvalid),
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

  // REGISTER VIEWS
  // Each readable word gets a copy of each side's register slave, fed exactly the inputs of that
  // slave except for a read channel of its own that asks for the word in every clk_cfg cycle.
  // The copy's read mux then holds in every cycle what a read of the word would return. The
  // release copy's view takes its word at the first clk_cfg edge after the register reset, and
  // both views of the word are compared from then on.
`define LOCKSTEP_SLAVE_INPUTS(slave) \
    .clk             (slave.clk), \
    .rst_n           (slave.rst_n), \
    .s_axil_awvalid  (slave.s_axil_awvalid), \
    .s_axil_awaddr   (slave.s_axil_awaddr), \
    .s_axil_wvalid   (slave.s_axil_wvalid), \
    .s_axil_wdata    (slave.s_axil_wdata), \
    .s_axil_wstrb    (slave.s_axil_wstrb), \
    .s_axil_bready   (slave.s_axil_bready), \
    .s_axil_arvalid  (1'b1), \
    .s_axil_araddr   (12'(word * 4)), \
    .s_axil_rready   (1'b1), \
    .clear_ack       (slave.clear_ack), \
    .bist_ack        (slave.bist_ack), \
    .error_clear_ack (slave.error_clear_ack), \
    .core_in_reset   (slave.core_in_reset), \
    .busy            (slave.busy), \
    .clear_pending   (slave.clear_pending), \
    .bist_pending    (slave.bist_pending), \
    .bist_busy       (slave.bist_busy), \
    .bist_done       (slave.bist_done), \
    .bist_result     (slave.bist_result), \
    .bist_previous   (slave.bist_previous), \
    .frame_open      (slave.frame_open), \
    .frame_count     (slave.frame_count), \
    .clear_frame     (slave.clear_frame), \
    .error_count     (slave.error_count), \
    .stall_count     (slave.stall_count)

  logic [WORDS-1:0][31:0] words;
  logic [WORDS-1:0][31:0] reference_words;
  logic [WORDS-1:0]       word_shown;
  string word_names [WORDS] = '{
    "ID", "CONTROL", "STATUS", "BIST_RESULT", "FRAME_COUNT", "CLEAR_FRAME", "ERROR_COUNT",
    "STALL_COUNT", "BIST_PREVIOUS"
  };

  for (genvar word = 0; word < WORDS; word++) begin : g_view
    axil_regs u_current (
      `LOCKSTEP_SLAVE_INPUTS(u_axil_regs),
      .bist_count      (u_axil_regs.bist_count)
    );

    ref_axil_regs u_release (
      `LOCKSTEP_SLAVE_INPUTS(u_reference.u_axil_regs)
    );

    assign words[word] = u_current.read_value;
    assign reference_words[word] = u_release.read_value;
    assign word_shown[word] = u_release.rst_n === 1'b1 && u_release.read_word == 10'(word);
  end
`undef LOCKSTEP_SLAVE_INPUTS

  // RESULT STATE
  real    period_ns = 6.25;
  bit     exact = 1'b0;                      // no stated change applied
  longint cycle = 0;
  longint samples = 0;
  longint word_samples = 0;                 // samples with every register view on its word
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

  // STATED CHANGES
  // Release 1.5 differs from release 1.4 in three fields of two words. Every other bit of both
  // words is compared as it stands.
  //   STATUS bits 31:28       the layout revision, 4'h2, where release 1.4 must read 0
  //   STATUS bit 0            BUSY, which may read 1 where release 1.4 reads 0, never 0 where it reads 1
  //   BIST_RESULT bits 17:16  BIST commands started, modulo 4, where release 1.4 must read 0
  // BUSY only gains terms (the distributor's free bits in the busy register, frame_open, and every
  // pending command), so a release that drops one of release 1.4's shows as a 0 against a 1.
  //
  // The expected count is kept from the release copy's sequencer, one for each start that it
  // takes from idle. A start merged with a pending one, in the register slave or in the drain,
  // gets no take from idle and does not count.
  logic [1:0] started = 'x;
  longint     starts = 0;

  always @(posedge u_reference.u_mbist_control.clk or negedge u_reference.u_mbist_control.rst_n) begin
    if (u_reference.u_mbist_control.rst_n === 1'b0) begin
      started <= '0;
    end else if (u_reference.u_mbist_control.rst_n === 1'b1 && u_reference.u_mbist_control.take === 1'b1
                 && u_reference.u_mbist_control.state == u_reference.u_mbist_control.IDLE) begin
      started <= started + 1'b1;
      starts++;
    end
  end

  function automatic logic [31:0] stated(input logic [9:0] word, input logic [31:0] reference,
                                         input logic [1:0] count);
    if (exact)
      return reference;
    if (word == STATUS_WORD)
      return {REVISION, reference[27:0]};
    if (word == RESULT_WORD)
      return {reference[31:18], count, reference[15:0]};
    return reference;
  endfunction

  // An X on either side is no rise, so it is compared exactly.
  function automatic bit busy_raised(input logic [9:0] word, input logic [31:0] value,
                                     input logic [31:0] reference);
    return !exact && word == STATUS_WORD && reference[0] === 1'b0 && value[0] === 1'b1;
  endfunction

  // The release copy must read 0 in the revision and the count, or either field would hide a
  // change of its own. Returns 1 when the word agreed only through a BUSY rise.
  function automatic bit compare_word(input string name, input logic [9:0] word, input logic [31:0] value,
                                      input logic [31:0] reference, input logic [1:0] count);
    logic [31:0] expected = stated(word, reference, count);
    bit raised = busy_raised(word, value, reference);
    if (raised)
      expected[0] = 1'b1;
    if (!exact && word == STATUS_WORD && reference[31:28] !== 4'h0)
      differ({name, " bits 31:28"}, "-", {hex(32'(reference[31:28]), 4), " (stated: 0)"});
    if (!exact && word == RESULT_WORD && reference[17:16] !== 2'h0)
      differ({name, " bits 17:16"}, "-", {hex(32'(reference[17:16]), 2), " (stated: 0)"});
    if (value !== expected) begin
      differ(name, hex(value, 32), expected === reference ? hex(reference, 32)
             : $sformatf("%s, so %s with the stated fields", hex(reference, 32), hex(expected, 32)));
      return 1'b0;
    end
    if ($isunknown(value))
      unknown_samples[name]++;
    return raised;
  endfunction

  // READ DATA
  // The read data holds the word of the last read taken, with the count as it stood at that edge.
  // Both are kept at the copy's clk_cfg edge, before the sequencer's flops and the count move.
  logic [9:0] read_word = '0;
  logic [1:0] read_count = '0;
  longint     reads = 0;
  longint     busy_read = -1;                 // last read counted in busy_reads
  longint     busy_reads = 0;                 // STATUS reads with BUSY 1 against 0
  longint     busy_samples = 0;               // STATUS view samples with BUSY 1 against 0
  longint     status_reads = 0;
  longint     result_reads = 0;
  bit [3:0]   counts_read = '0;

  always @(posedge u_reference.u_axil_regs.clk or negedge u_reference.u_axil_regs.rst_n) begin
    if (u_reference.u_axil_regs.rst_n !== 1'b1) begin
      read_word = '0;
      read_count = '0;
    end else if (s_axil_arvalid === 1'b1 && reference_s_axil_arready === 1'b1) begin
      read_word = s_axil_araddr[11:2];
      read_count = started;
      reads++;
      if (read_word == STATUS_WORD)
        status_reads++;
      if (read_word == RESULT_WORD) begin
        result_reads++;
        if (!$isunknown(started))
          counts_read[started] = 1'b1;
      end
    end
  end

  // SAMPLES
  // Both copies are sampled a quarter period after each edge of clk_core. The bench drives the
  // stream and its resets between the edges and AXI4-Lite at the falling edge of cfg_clk, so no
  // sample races an input.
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
    compare("s_axis_tready", s_axis_tready, reference_s_axis_tready, 1);
    compare("m_axis_tvalid", m_axis_tvalid, reference_m_axis_tvalid, 1);
    compare("m_axis_tdata", m_axis_tdata, reference_m_axis_tdata, 32);
    compare("m_axis_tuser", m_axis_tuser, reference_m_axis_tuser, 3);
    compare("m_axis_tlast", m_axis_tlast, reference_m_axis_tlast, 1);

    if (compare_word($sformatf("s_axil_rdata (read at 0x%03h)", {read_word, 2'b00}), read_word, s_axil_rdata,
                     reference_s_axil_rdata, read_count) && busy_read != reads) begin
      busy_read = reads;
      busy_reads++;
    end

    if (&word_shown)
      word_samples++;
    for (int word = 0; word < WORDS; word++)
      if (word_shown[word]
          && compare_word({"register ", word_names[word]}, 10'(word), words[word], reference_words[word], started))
        busy_samples++;

    if (differences > 0 && !failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL first difference in cycle %0d, %0d signals", cycle, differences);
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    #(period_ns / 4.0);
    compare_all("high");
  end

  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    compare_all("low");
  end

  // RESULT
  function automatic string count_list(input bit [3:0] seen);
    string text = "";
    for (int count = 0; count < 4; count++)
      if (seen[count])
        text = {text, text == "" ? "" : ",", $sformatf("%0d", count)};
    return text;
  endfunction

  final begin
    if (!failed && cycle > 0 && word_samples == 0) begin
      failed = 1'b1;
      $display("LOCKSTEP FAIL the register views never held their words in %0d cycles", cycle);
    end
    if (!failed && cycle > 0) begin
      foreach (unknown_samples[name])
        $display("LOCKSTEP INFO %s carried X on both sides in %0d samples", name, unknown_samples[name]);
      $display("LOCKSTEP INFO stated fields: %0d STATUS reads (%0d with BUSY 1 against 0), BUSY 1 against 0 in %0d STATUS view samples, %0d BIST_RESULT reads with counts {%s}, %0d BIST starts taken from idle%s",
               status_reads, busy_reads, busy_samples, result_reads, count_list(counts_read), starts,
               exact ? " (no stated change applied)" : "");
      $display("LOCKSTEP PASS %0d cycles, %0d samples, every register word in %0d of them, in lockstep throughout",
               cycle, samples, word_samples);
    end
  end

endmodule

bind masthead_enc lockstep_check #(
  .MERGE_DEPTH (MERGE_DEPTH)
) u_lockstep (.*);
