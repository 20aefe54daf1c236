`timescale 1ns/1ps

`include "masthead_enc_ref.svh"
`include "masthead_enc_stim.svh"

module masthead_enc_tb;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS          = 12'h000;
  localparam bit [11:0] CONTROL_ADDRESS     = 12'h004;
  localparam bit [11:0] STATUS_ADDRESS      = 12'h008;
  localparam bit [11:0] BIST_RESULT_ADDRESS = 12'h00C;
  localparam bit [11:0] FRAME_COUNT_ADDRESS = 12'h010;
  localparam bit [11:0] CLEAR_FRAME_ADDRESS = 12'h014;
  localparam bit [11:0] ERROR_COUNT_ADDRESS = 12'h018;
  localparam bit [11:0] STALL_COUNT_ADDRESS = 12'h01C;
  localparam bit [11:0] BIST_PREVIOUS_ADDRESS = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h4D45_4E43;

  localparam bit [31:0] STATS_CLEAR = 32'h1;
  localparam bit [31:0] BIST_START  = 32'h2;
  localparam bit [31:0] ERROR_CLEAR = 32'h4;
  localparam bit [31:0] PREVIOUS_DONE = 32'h1_0000;

  localparam bit [31:0] BUSY          = 32'h01;
  localparam bit [31:0] CLEAR_PENDING = 32'h02;
  localparam bit [31:0] BIST_PENDING  = 32'h04;
  localparam bit [31:0] BIST_BUSY     = 32'h08;
  localparam bit [31:0] BIST_DONE     = 32'h10;
  localparam bit [31:0] BIST_FAIL     = 32'h20;
  localparam bit [31:0] CORE_RESET    = 32'h40;
  localparam bit [31:0] FRAME_OPEN    = 32'h80;

  // LIMITS
  localparam int FRAME_CYCLE_BOUND = 32800;
  localparam int BIST_MIN_CYCLES = 3072;       // six March C- elements, 256 words, two backgrounds
  localparam int BIST_GROUPS = 4;
  localparam int BIST_GROUP_CYCLES = 5131;     // from one group's start pulse to the next one's
  localparam int BIST_COMMAND_CYCLES = BIST_GROUPS * BIST_GROUP_CYCLES + 1;   // first start pulse to BIST_DONE
  localparam int BIST_EXTRA_CYCLES = (BIST_GROUPS - 1) * BIST_GROUP_CYCLES;   // over the one-pass BIST
  localparam int MALFORMED_STALL_BOUND = 4096;
  localparam int VECTOR_DEPTH = 1 << 18;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  wire  cfg_clk;
  real  period_ns = 7.142;

  // SENSOR STREAM
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;

  // OUTPUT STREAM
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tuser;
  wire         m_axis_tlast;

  // AXI4-LITE
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;

  // TEST PINS
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  masthead_enc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .cfg_clk        (cfg_clk),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  frame_model     live;
  stimulus_source stimulus;
  string  test_name = "workload";
  string  phase = "reset";
  longint cycle = 0;
  longint watchdog_cycles = 100000;
  bit     checks_on = 1'b0;

  bit        presenting = 1'b0;
  bit        beat_taken = 1'b0;
  bit        input_flush = 1'b0;
  int        input_gap_pct = 0;
  longint    beats_accepted = 0;
  longint    stall_total = 0;
  int        stall_run = 0;
  int        longest_stall = 0;
  int        stall_bound = 0;
  longint    frame_first_beat [$];
  longint    frame_last_beat = 0;
  longint    stalls_in_frame = 0;
  bit        bist_armed = 1'b0;
  int        bist_frame = -1;
  longint    bist_resume = 0;
  int        bist_hold = 0;

  bit        ready_random = 1'b0;
  int        ready_pct = 100;
  int        stretch_per_mille = 0;
  int        stretch_max = 0;
  int        stretch_left = 0;
  bit        held_valid = 1'b0;
  bit [35:0] held_word = '0;
  longint    words_seen = 0;
  int        tiles_seen [8];
  int        word_in_tile [8];
  bit        mid_tile [8];

  bit        vector_mode = 1'b0;
  bit [32:0] vector_expected [8][$];

  longint    core_assert_cycle = 0;
  longint    core_release_cycle = -100;
  longint    cfg_assert_cycle = 0;
  longint    cfg_release_cycle = -100;
  bit        cfg_rate_check = 1'b0;
  bit        test_mode_near = 1'b0;
  realtime   last_cfg_edge = 0;
  bit        cfg_edge_seen = 1'b0;
  longint    last_cfg_edge_cycle = 0;

  longint    stall_at_read = 0;
  bit        read_outstanding = 1'b0;
  bit        write_outstanding = 1'b0;
  bit        bvalid_held = 1'b0;
  bit        rvalid_held = 1'b0;
  bit [31:0] rdata_held = '0;
  longint    write_edge = 0;                   // clk_core edges of the last handshakes
  longint    read_edge = 0;

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0.3f ns, %s)", test_name, message, cycle, $realtime, phase);
    $fatal(1, "%s", message);
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    cycle = cycle + 1;

  // STREAM SIDE
  // Inputs change and outputs are read at the falling edge, half a cycle from every design edge.
  // A handshake seen here takes place at the next rising edge.
  always @(negedge clk_core) begin
    macro_faults::reset_near = !rst_core_n || test_mode_near || cycle - core_release_cycle <= 4;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles, %0d words still expected", watchdog_cycles, live.pending_words()));
    if (checks_on)
      reset_windows();
    drive_input();
    drive_ready();
    if (checks_on) begin
      input_edge();
      output_edge();
      if (cfg_rate_check && cycle - last_cfg_edge_cycle > 3)
        fail("cfg_clk stopped");
    end
  end

  // A reset pin acts two clk_core edges after it falls and lets go two edges after it rises
  function automatic bit core_reset_acting();
    return (!rst_core_n && cycle - core_assert_cycle >= 2) || (rst_core_n && cycle - core_release_cycle <= 2);
  endfunction

  function automatic bit cfg_reset_acting();
    return (!rst_cfg_n && cycle - cfg_assert_cycle >= 2) || (rst_cfg_n && cycle - cfg_release_cycle <= 2);
  endfunction

  task automatic reset_windows();
    if (!rst_core_n && cycle - core_assert_cycle == 2)
      flush_core();
    if (core_reset_acting())
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail($sformatf("s_axis_tready %b, m_axis_tvalid %b while the core is in reset", s_axis_tready, m_axis_tvalid));
    if (!rst_cfg_n && cycle - cfg_assert_cycle == 2) begin
      read_outstanding = 0;
      write_outstanding = 0;
      bvalid_held = 0;
      rvalid_held = 0;
    end
    if (cfg_reset_acting())
      if ({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready/valid %b while the registers are in reset",
                       {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}));
  endtask

  // The receiver shares rst_core_n, so the scoreboard restarts with the core
  task automatic flush_core();
    live.core_reset();
    stall_total = 0;
    held_valid = 0;
    input_flush = 1;
    for (int s = 0; s < 8; s++) begin
      tiles_seen[s] = 0;
      word_in_tile[s] = 0;
      mid_tile[s] = 0;
      vector_expected[s].delete();
    end
  endtask

  // INPUT MONITOR
  task automatic input_edge();
    if ($isunknown(s_axis_tready))
      fail("s_axis_tready unknown");
    beat_taken = s_axis_tvalid && s_axis_tready;
    if (beat_taken) begin
      if (s_axis_tuser) begin
        frame_first_beat.push_back(cycle + 1);
        stalls_in_frame = 0;
      end
      if (s_axis_tuser && bist_armed && stall_run >= BIST_MIN_CYCLES) begin
        live.request_clear();
        bist_armed = 0;
        bist_frame = live.frame_count;
        bist_resume = cycle + 1;
        bist_hold = stall_run;
      end
      live.accept(s_axis_tuser, s_axis_tlast, s_axis_tdata);
      beats_accepted++;
      frame_last_beat = cycle + 1;
      if (live.model_error() != "")
        fail({"reference: ", live.model_error()});
    end
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_run++;
      stalls_in_frame++;
      if (!core_reset_acting())
        stall_total++;
      if (stall_run > longest_stall)
        longest_stall = stall_run;
      if (stall_bound > 0 && stall_run > stall_bound)
        fail($sformatf("input stalled for more than %0d cycles", stall_bound));
    end else begin
      stall_run = 0;
    end
  endtask

  task automatic drive_input();
    bit [33:0] beat;
    if (input_flush) begin
      input_flush = 0;
      stimulus.beats.delete();
      presenting = 0;
      beat_taken = 0;
      s_axis_tvalid = 1'b0;
      return;
    end
    if (presenting && !beat_taken)
      return;
    presenting = 0;
    if (stimulus.beats.size() > 0 && $urandom_range(99) >= input_gap_pct) begin
      beat = stimulus.beats.pop_front();
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beat[33];
      s_axis_tlast = beat[32];
      s_axis_tdata = beat[31:0];
      presenting = 1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
  endtask

  // OUTPUT MONITOR
  task automatic output_edge();
    bit [35:0] word;
    word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid unknown");
    if (core_reset_acting()) begin
      held_valid = 0;
      return;
    end
    if (m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
      fail("m_axis word unknown while m_axis_tvalid is high");
    if (held_valid && (!m_axis_tvalid || word != held_word))
      fail($sformatf("m_axis word %h changed to %h (valid %b) before it was taken", held_word, word, m_axis_tvalid));
    if (m_axis_tvalid && m_axis_tready)
      check_word(m_axis_tuser, m_axis_tlast, m_axis_tdata);
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_word = word;
  endtask

  task automatic check_word(input bit [2:0] strip, input bit last, input bit [31:0] data);
    bit [32:0] expected;
    if (vector_mode) begin
      if (vector_expected[strip].size() == 0)
        fail($sformatf("strip %0d sent %h beyond the model vector", strip, data));
      expected = vector_expected[strip].pop_front();
      if (expected != {last, data})
        fail($sformatf("vector mismatch strip %0d tile %0d word %0d: expected %h last %b, got %h last %b",
                       strip, tiles_seen[strip], word_in_tile[strip], expected[31:0], expected[32], data, last));
    end
    if (live.expected[strip].size() == 0)
      fail($sformatf("strip %0d sent %h (last %b) where no word is expected", strip, data, last));
    expected = live.expected[strip].pop_front();
    if (expected != {last, data})
      fail($sformatf("mismatch strip %0d tile %0d word %0d: expected %h last %b, got %h last %b",
                     strip, tiles_seen[strip], word_in_tile[strip], expected[31:0], expected[32], data, last));
    words_seen++;
    if (last) begin
      tiles_seen[strip]++;
      word_in_tile[strip] = 0;
      mid_tile[strip] = 0;
    end else begin
      word_in_tile[strip]++;
      mid_tile[strip] = 1;
    end
  endtask

  // Long low stretches fill the merge buffers and push the stall back to the input
  task automatic drive_ready();
    if (!ready_random) begin
      m_axis_tready = 1'b1;
    end else if (stretch_left > 0) begin
      stretch_left--;
      m_axis_tready = 1'b0;
    end else if ($urandom_range(999) < stretch_per_mille) begin
      stretch_left = $urandom_range(stretch_max, 1);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = $urandom_range(99) < ready_pct;
    end
  endtask

  // CFG CLOCK AND AXI4-LITE MONITOR
  always @(posedge cfg_clk) begin
    if (cfg_rate_check && cfg_edge_seen && ($realtime - last_cfg_edge > 2.0 * period_ns + 0.002
                                            || $realtime - last_cfg_edge < 2.0 * period_ns - 0.002))
      fail($sformatf("cfg_clk rising edges %0.3f ns apart, expected two clk_core periods", $realtime - last_cfg_edge));
    last_cfg_edge = $realtime;
    cfg_edge_seen = 1;
    last_cfg_edge_cycle = cycle;
  end

  // Checked a quarter cycle after the falling edge, once the master has driven its signals
  always @(negedge cfg_clk) begin
    #(period_ns / 4.0);
    if (checks_on && !cfg_reset_acting())
      axil_edge();
  end

  task automatic axil_edge();
    bit write_taken;
    bit read_taken;
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("AXI4-Lite ready or valid unknown");
    write_taken = s_axil_awvalid && s_axil_awready;
    if (write_taken != (s_axil_wvalid && s_axil_wready))
      fail("write address and write data not accepted together");
    if (write_taken && s_axil_bvalid)
      fail("write accepted while bvalid is high");
    if (s_axil_bvalid && !write_outstanding)
      fail("bvalid without an accepted write");
    if (bvalid_held && !s_axil_bvalid)
      fail("bvalid dropped before bready");
    if (s_axil_bvalid && s_axil_bready) begin
      if (s_axil_bresp !== 2'b00)
        fail($sformatf("bresp %b", s_axil_bresp));
      write_outstanding = 0;
    end
    if (write_taken) begin
      write_outstanding = 1;
      write_edge = cycle + 2;
    end
    bvalid_held = s_axil_bvalid && !s_axil_bready;

    read_taken = s_axil_arvalid && s_axil_arready;
    if (read_taken && s_axil_rvalid)
      fail("read accepted while rvalid is high");
    if (s_axil_rvalid && !read_outstanding)
      fail("rvalid without an accepted read");
    if (rvalid_held && (!s_axil_rvalid || s_axil_rdata !== rdata_held))
      fail("rvalid or rdata changed before rready");
    if (s_axil_rvalid && s_axil_rready) begin
      if (s_axil_rresp !== 2'b00)
        fail($sformatf("rresp %b", s_axil_rresp));
      read_outstanding = 0;
    end
    if (read_taken) begin
      read_outstanding = 1;
      read_edge = cycle + 2;
    end
    rvalid_held = s_axil_rvalid && !s_axil_rready;
    rdata_held = s_axil_rdata;
  endtask

  // REGISTER AGENT
  // Accesses are handed to this one process rather than made in tasks of their own, because
  // every call of a task with timing is compiled inline and the bench would take minutes to build.
  localparam int AGENT_IDLE = 0;
  localparam int AGENT_READ = 1;
  localparam int AGENT_WRITE = 2;
  localparam int AGENT_BOTH = 3;

  int        agent_request = AGENT_IDLE;
  bit [11:0] agent_address = '0;
  bit [31:0] agent_data = '0;
  bit [3:0]  agent_strobe = '0;
  bit [31:0] agent_result = '0;
  longint    agent_read_cycle = 0;
  longint    agent_write_cycle = 0;

  // Signals change at the falling edge of cfg_clk. A handshake seen there takes place at the next rising edge.
  initial forever begin
    @(negedge cfg_clk);
    if (agent_request != AGENT_IDLE) begin
      case (agent_request)
        AGENT_READ:  agent_read();
        AGENT_WRITE: agent_write();
        default:
          fork
            agent_read();
            agent_write();
          join
      endcase
      agent_request = AGENT_IDLE;
    end
  end

  task automatic agent_read();
    s_axil_araddr = agent_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!s_axil_arready)
      @(negedge cfg_clk);
    agent_read_cycle = cycle + 1;
    stall_at_read = stall_total;
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid)
      fail($sformatf("rvalid not set in the cycle after the read of %h", agent_address));
    if ($isunknown(s_axil_rdata))
      fail($sformatf("rdata %h unknown in the read of %h", s_axil_rdata, agent_address));
    agent_result = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic agent_write();
    s_axil_awaddr = agent_address;
    s_axil_wdata = agent_data;
    s_axil_wstrb = agent_strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (!(s_axil_awready && s_axil_wready))
      @(negedge cfg_clk);
    agent_write_cycle = cycle + 1;
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!s_axil_bvalid)
      fail($sformatf("bvalid not set in the cycle after the write of %h", agent_address));
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_access(input int request, input bit [11:0] address, input bit [31:0] data,
                                 input bit [3:0] strobe);
    agent_address = address;
    agent_data = data;
    agent_strobe = strobe;
    agent_request = request;
    while (agent_request != AGENT_IDLE)
      @(posedge clk_core);
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data);
    register_access(AGENT_READ, address, 0, 0);
    data = agent_result;
  endtask

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    register_access(AGENT_WRITE, address, data, strobe);
  endtask

  task automatic read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    register_access(AGENT_READ, address, 0, 0);
    if ((agent_result & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, agent_result, expected, mask));
  endtask

  // Read and write of one address offered together
  task automatic read_during_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                   input bit [31:0] expected);
    register_access(AGENT_BOTH, address, data, strobe);
    if (agent_read_cycle != agent_write_cycle)
      fail("read and write offered together were not accepted in the same cycle");
    if (agent_result !== expected)
      fail($sformatf("read accepted with a write returned %h, expected the old value %h", agent_result, expected));
  endtask

  task automatic registers_expect_model();
    read_expect(FRAME_COUNT_ADDRESS, live.frame_count);
    read_expect(CLEAR_FRAME_ADDRESS, live.clear_frame);
    read_expect(ERROR_COUNT_ADDRESS, live.error_register());
  endtask

  // RESET CONTROL
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic assert_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    core_assert_cycle = cycle;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic assert_cfg_reset();
    @(posedge clk_core);
    #(period_ns * 0.45);
    rst_cfg_n = 1'b0;
    cfg_assert_cycle = cycle;
  endtask

  task automatic release_cfg_reset();
    @(posedge clk_core);
    #(period_ns * 0.2);
    rst_cfg_n = 1'b1;
    cfg_release_cycle = cycle;
  endtask

  task automatic pulse_core_reset(input int hold);
    assert_core_reset();
    wait_cycles(hold);
    release_core_reset();
    wait_cycles(4);
  endtask

  // Test mode closes every macro enable at once and opens the cfg_clk gate, so the probes and the
  // cfg_clk rate check rest until a core reset has ended the broken command. The wrappers'
  // assertions must hold in these cycles.
  task automatic pulse_test_mode_then_core_reset(input int hold);
    cfg_rate_check = 0;
    test_mode_near = 1;
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (hold) @(negedge clk_core);
    test_mode = 1'b0;
    pulse_core_reset(10);
    test_mode_near = 0;
    restart_cfg_rate_check();
  endtask

  task automatic restart_cfg_rate_check();
    cfg_edge_seen = 0;
    last_cfg_edge_cycle = cycle;
    cfg_rate_check = 1;
  endtask

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cycles(3);
    checks_on = 1;
    wait_cycles(7);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_release_cycle = cycle;
    cfg_release_cycle = cycle;
    wait_cycles(6);
    restart_cfg_rate_check();
    macro_faults::watching = 1;
  endtask

  // WAITS ON THE STREAM
  task automatic wait_input_done();
    while (stimulus.beats.size() > 0 || presenting)
      @(posedge clk_core);
  endtask

  task automatic wait_position(input int frames_started, input int line);
    while (live.frame_count < frames_started || (live.frame_count == frames_started && live.frame_open && live.line < line))
      @(posedge clk_core);
  endtask

  task automatic wait_output_done();
    while (live.pending_words() > 0)
      @(posedge clk_core);
  endtask

  // A short frame after the queued stimulus, drained and checked with the registers
  task automatic stream_checked_frame();
    stimulus.push_frame("moderate", 2);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
  endtask

  // END OF RUN
  task automatic finish_pass();
    phase = "drain";
    wait_input_done();
    wait_output_done();
    wait_cycles(64);
    $display("INFO %s: %0d beats accepted, %0d words checked, longest input stall %0d cycles, %0d cycles of %0.3f ns",
             test_name, beats_accepted, words_seen, longest_stall, cycle, period_ns);
    $display("BENCH PASS");
    $finish;
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint frame_cycles;
    watchdog_cycles = 90000;
    phase = "stimulus";
    stimulus.push_frame("workload", 32);
    stimulus.push_frame("workload", 32);
    if (stimulus.largest > stimulus_source::DECISION_LIMIT)
      fail($sformatf("a stimulus tile needs %0d decisions", stimulus.largest));
    if (stimulus.high_tiles == 0)
      fail("no stimulus tile reaches 0.75 decisions per count");

    phase = "frames";
    while (frame_first_beat.size() < 2)
      @(posedge clk_core);
    wait_input_done();
    frame_cycles = frame_last_beat - frame_first_beat[1] + 1;
    $display("INFO workload: %0d tiles at 0.75 decisions per count or more, largest tile %0d decisions",
             stimulus.high_tiles, stimulus.largest);
    $display("INFO workload: second frame %0d cycles, %0d input stall cycles", frame_cycles, stalls_in_frame);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    if (frame_cycles > FRAME_CYCLE_BOUND)
      fail($sformatf("second frame took %0d cycles, bound %0d", frame_cycles, FRAME_CYCLE_BOUND));
  endtask

  // RUN: DENSE
  // Cut frames bring the second frame's restores from the state memory within the run
  task automatic run_dense();
    longint least;
    watchdog_cycles = 40000;
    phase = "frames";
    stimulus.push_frame("dense", 3);
    stimulus.push_frame("dense", 3);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    least = live.decisions_coded[0];
    for (int s = 1; s < 8; s++)
      if (live.decisions_coded[s] < least)
        least = live.decisions_coded[s];
    $display("INFO dense: every coder codes at least %0d decisions in %0d cycles", least, cycle);
    if (2 * least < cycle)
      fail("the coders are idle for most of the run");
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    watchdog_cycles = 120000;
    ready_random = 1;
    ready_pct = 60;
    stretch_per_mille = 4;
    stretch_max = 1500;
    input_gap_pct = 5;
    phase = "frames";
    stimulus.push_frame("moderate", 31);

    // A frame stays open until the tlast of line 511, so a tuser in a long line 511 cuts it
    stimulus.fill_band("moderate");
    for (int line = 0; line < 16; line++)
      stimulus.push_span(line, 0, line == 15 ? 66 : 64, 1'b0, line != 15);
    stream_checked_frame();
    read_expect(ERROR_COUNT_ADDRESS, 32'h0002_0100);
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    bit in_flight;
    watchdog_cycles = 60000;
    ready_random = 1;
    ready_pct = 50;
    stretch_per_mille = 10;
    stretch_max = 200;
    stimulus.push_frame("moderate", 32);

    phase = "traffic";
    in_flight = 0;
    while (!in_flight) begin
      @(posedge clk_core);
      if (live.frame_open && live.line >= 5 * 16)
        for (int s = 0; s < 8; s++)
          if (mid_tile[s])
            in_flight = 1;
    end

    phase = "core reset";
    assert_core_reset();
    wait_cycles(4);
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(STATUS_ADDRESS, CORE_RESET);
    read_expect(FRAME_COUNT_ADDRESS, 0);
    read_expect(STALL_COUNT_ADDRESS, 0);
    read_expect(CONTROL_ADDRESS, 0);
    wait_cycles(3);
    release_core_reset();
    stimulus.push_frame("moderate", 2);
    stimulus.push_frame_start();

    phase = "after release";
    wait_input_done();
    wait_output_done();
    read_expect(FRAME_COUNT_ADDRESS, 2);
    read_expect(STATUS_ADDRESS, BUSY | FRAME_OPEN);
  endtask

  // RUN: CFG RESET
  task automatic run_cfg_reset();
    watchdog_cycles = 40000;
    ready_random = 1;
    ready_pct = 80;
    stimulus.push_frame("moderate", 6);
    stimulus.push_frame("moderate", 6);
    stimulus.push_frame_start();

    phase = "reset during a read";
    wait_position(1, 20);
    @(negedge cfg_clk);
    s_axil_araddr = STATUS_ADDRESS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    while (!s_axil_arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid)
      fail("rvalid not set in the cycle after the read");
    @(negedge cfg_clk);
    assert_cfg_reset();
    wait_cycles(9);
    release_cfg_reset();
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, BUSY | FRAME_OPEN, BUSY | FRAME_OPEN | CORE_RESET | BIST_DONE);

    phase = "reset during a write";
    wait_position(2, 40);
    @(negedge cfg_clk);
    s_axil_awaddr = 12'h030;
    s_axil_wdata = 32'hFFFF_FFFF;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    while (!(s_axil_awready && s_axil_wready))
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!s_axil_bvalid)
      fail("bvalid not set after the write");
    assert_cfg_reset();
    wait_cycles(12);
    release_cfg_reset();
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(ID_ADDRESS, ID_VALUE);
    registers_expect_model();

    phase = "stream";
    wait_input_done();
    wait_output_done();
    registers_expect_model();
  endtask

  // RUN: REGISTERS
  task automatic run_registers();
    bit [11:0] unlisted [10];
    bit [31:0] value;
    bit [31:0] status;
    longint snapshot;
    watchdog_cycles = 60000;
    unlisted = '{12'h020, 12'h024, 12'h040, 12'h084, 12'h104, 12'h204, 12'h404, 12'h804, 12'hC00, 12'hFFC};

    phase = "reset values";
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
    read_expect(FRAME_COUNT_ADDRESS, 0);
    read_expect(CLEAR_FRAME_ADDRESS, 0);
    read_expect(ERROR_COUNT_ADDRESS, 0);
    read_expect(STALL_COUNT_ADDRESS, 0);

    phase = "address decode";
    read_expect(12'h001, ID_VALUE);
    read_expect(12'h003, ID_VALUE);
    read_expect(12'h00B, 0);
    foreach (unlisted[i])
      read_expect(unlisted[i], 0);

    phase = "writes without effect";
    axil_write(ID_ADDRESS, 32'hFFFF_FFFF);
    axil_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    axil_write(BIST_RESULT_ADDRESS, 32'hFFFF_FFFF);
    axil_write(FRAME_COUNT_ADDRESS, 32'hFFFF_FFFF);
    axil_write(CLEAR_FRAME_ADDRESS, 32'hFFFF_FFFF);
    axil_write(ERROR_COUNT_ADDRESS, 32'hFFFF_FFFF);
    axil_write(STALL_COUNT_ADDRESS, 32'hFFFF_FFFF);
    foreach (unlisted[i])
      axil_write(unlisted[i], STATS_CLEAR | BIST_START | ERROR_CLEAR);
    wait_cycles(40);
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(FRAME_COUNT_ADDRESS, 0);
    read_expect(ERROR_COUNT_ADDRESS, 0);
    read_expect(STALL_COUNT_ADDRESS, 0);
    foreach (unlisted[i])
      read_expect(unlisted[i], 0);

    phase = "responses held";
    @(negedge cfg_clk);
    s_axil_awaddr = 12'h020;
    s_axil_wdata = 0;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    while (!(s_axil_awready && s_axil_wready))
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_awaddr = 12'h028;
    repeat (4)
      @(negedge cfg_clk);
    s_axil_bready = 1'b1;
    @(negedge cfg_clk);
    while (!(s_axil_awready && s_axil_wready))
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
    s_axil_araddr = ID_ADDRESS;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    while (!s_axil_arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_araddr = CONTROL_ADDRESS;
    repeat (4)
      @(negedge cfg_clk);
    s_axil_rready = 1'b1;
    @(negedge cfg_clk);
    while (!s_axil_arready)
      @(negedge cfg_clk);
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;
    if (!s_axil_rvalid || s_axil_rdata !== 0)
      fail($sformatf("CONTROL read after a held read gave %h (valid %b)", s_axil_rdata, s_axil_rvalid));
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;

    phase = "commands during core reset";
    assert_core_reset();
    wait_cycles(6);
    read_expect(STATUS_ADDRESS, CORE_RESET);
    axil_write(CONTROL_ADDRESS, STATS_CLEAR, 4'b1110);
    read_expect(CONTROL_ADDRESS, 0);
    read_during_write(CONTROL_ADDRESS, STATS_CLEAR, 4'b0001, 0);
    read_expect(CONTROL_ADDRESS, STATS_CLEAR);
    read_during_write(CONTROL_ADDRESS, ERROR_CLEAR | STATS_CLEAR, 4'b0001, STATS_CLEAR);
    read_expect(CONTROL_ADDRESS, STATS_CLEAR | ERROR_CLEAR);
    wait_cycles(30);
    read_expect(CONTROL_ADDRESS, STATS_CLEAR | ERROR_CLEAR);
    // BUSY and CLEAR_PENDING are left out, since the interface does not settle whether a command
    // waiting for the core release shows in them.
    read_expect(STATUS_ADDRESS, CORE_RESET, ~(BUSY | CLEAR_PENDING));
    release_core_reset();
    wait_cycles(20);
    live.request_clear();
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, CLEAR_PENDING);

    phase = "frame open";
    for (int s = 0; s < 8; s++)
      stimulus.tile_sparse(s, 40, 10);
    for (int line = 0; line < 4; line++)
      stimulus.push_line(line, 64, line == 0);
    wait_input_done();
    wait_cycles(10);
    read_expect(STATUS_ADDRESS, BUSY | FRAME_OPEN);
    registers_expect_model();

    phase = "commands cancelled by a core reset";
    axil_write(CONTROL_ADDRESS, STATS_CLEAR | BIST_START);
    wait_cycles(20);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, BUSY | FRAME_OPEN | CLEAR_PENDING | BIST_PENDING);
    pulse_core_reset(10);
    wait_cycles(10);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(FRAME_COUNT_ADDRESS, 0);
    read_expect(STALL_COUNT_ADDRESS, 0);
    wait_cycles(300);
    read_expect(STATUS_ADDRESS, 0);

    // A core reset in mid-BIST must cancel it: no restart after the release and no BIST_DONE.
    phase = "core reset during a running BIST";
    axil_write(CONTROL_ADDRESS, BIST_START);
    status = 0;
    while (!(status & BIST_BUSY))
      axil_read(STATUS_ADDRESS, status);
    wait_cycles(500);
    pulse_test_mode_then_core_reset(3);
    wait_cycles(10);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
    // A command that outlived the reset would have set BIST_DONE before the read. The wait was
    // sized for the one-pass BIST and now also covers the three groups that follow the first.
    wait_cycles(6000 + BIST_EXTRA_CYCLES);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(CONTROL_ADDRESS, 0);

    phase = "counter read while it moves";
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    status = 0;
    while (!(status & BIST_BUSY))
      axil_read(STATUS_ADDRESS, status);
    stimulus.push_frame_start();
    for (int b = 1; b < 64; b++)
      stimulus.push_beat(1'b0, b == 63, 32'h0000_1000);
    status = 0;
    while (!(status & BIST_DONE)) begin
      axil_read(STALL_COUNT_ADDRESS, value);
      snapshot = stall_at_read;
      if (value > snapshot + 4 || value + 4 < snapshot)
        fail($sformatf("STALL_COUNT read %0d while %0d stall cycles were counted", value, snapshot));
      axil_read(STATUS_ADDRESS, status);
      if ((status & (BIST_BUSY | BIST_PENDING)) && !(status & BUSY))
        fail($sformatf("STATUS %h: BIST pending or running without BUSY", status));
    end
    read_expect(STATUS_ADDRESS, BIST_DONE, BIST_DONE | BIST_FAIL | BIST_BUSY | BIST_PENDING | CORE_RESET);
    read_expect(BIST_RESULT_ADDRESS, 0);
    wait_input_done();
    wait_cycles(10);
    read_expect(STALL_COUNT_ADDRESS, stall_total);
    read_expect(FRAME_COUNT_ADDRESS, 1);
    read_expect(CLEAR_FRAME_ADDRESS, 0);

    phase = "error counts";
    for (int s = 0; s < 8; s++)
      stimulus.tile_sparse(s, 40, 10);
    stimulus.push_line(1, 6, 0);
    stimulus.push_line(2, 67, 0);
    stimulus.push_span(3, 0, 20, 0, 0);
    stimulus.push_frame_start();
    stimulus.push_span(0, 1, 9, 0, 0);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
    read_expect(ERROR_COUNT_ADDRESS, 32'h0002_0101);
    axil_write(CONTROL_ADDRESS, ERROR_CLEAR);
    wait_cycles(10);
    live.clear_errors();
    read_expect(ERROR_COUNT_ADDRESS, 0);
    read_expect(FRAME_COUNT_ADDRESS, 3);
    read_expect(STALL_COUNT_ADDRESS, stall_total);

    phase = "BIST_DONE cleared by a core reset";
    read_expect(STATUS_ADDRESS, BIST_DONE, BIST_DONE);
    wait_output_done();
    pulse_core_reset(8);
    wait_cycles(4);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
  endtask

  // RUN: BIST IN MID-FRAME
  // A frame whose first beat meets the rising hold is taken first, so the BIST runs after frame 0
  // or after frame 1. The frame that follows the long stall is coded from the initial states.
  task automatic run_bist_midframe();
    bit [31:0] status;
    longint last_busy_read;
    int busy_reads;
    watchdog_cycles = 100000;
    stimulus.push_frame("light", 32);
    stimulus.push_frame("light", 1);

    phase = "BIST start in mid-frame";
    wait_position(1, 160);
    axil_write(CONTROL_ADDRESS, BIST_START);
    bist_armed = 1;
    wait_cycles(10);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | FRAME_OPEN, BUSY | BIST_PENDING | BIST_BUSY | BIST_DONE | FRAME_OPEN);

    phase = "end of frame 0";
    while (live.frame_count < 2 && live.frame_open)
      @(posedge clk_core);
    wait_cycles(8);
    if (live.frame_count == 2) begin
      for (int p = 1; p < 32; p++) begin
        stimulus.fill_band("light");
        stimulus.push_band(1'b0);
      end
      stimulus.push_frame("moderate", 3);
    end else begin
      for (int p = 1; p < 3; p++) begin
        stimulus.fill_band("moderate");
        stimulus.push_band(1'b0);
      end
    end
    stimulus.push_frame_start();

    phase = "BIST";
    busy_reads = 0;
    last_busy_read = 0;
    status = BIST_PENDING;
    while (status & (BIST_PENDING | BIST_BUSY)) begin
      axil_read(STATUS_ADDRESS, status);
      if ((status & (BIST_PENDING | BIST_BUSY)) && !(status & BUSY))
        fail($sformatf("STATUS %h: BIST pending or running without BUSY", status));
      if (status & (BIST_PENDING | BIST_BUSY))
        last_busy_read = agent_read_cycle;
      if (status & BIST_BUSY)
        busy_reads++;
    end
    if (busy_reads == 0)
      fail("BIST_BUSY never read as 1");
    if (!(status & BIST_DONE) || (status & BIST_FAIL))
      fail($sformatf("STATUS %h after the BIST", status));
    read_expect(BIST_RESULT_ADDRESS, 0);
    while (bist_frame < 0)
      @(posedge clk_core);
    if (bist_resume < last_busy_read - 2)
      fail($sformatf("input resumed at cycle %0d while STATUS read the BIST as pending or running at %0d",
                     bist_resume, last_busy_read));
    if (bist_frame == 2 && frame_first_beat[1] != frame_first_beat[0] + 32768)
      fail("the BIST waited for frame 1, whose first beat did not follow frame 0 at once");
    $display("INFO bist_midframe: BIST after frame %0d, input held for %0d cycles", bist_frame - 1, bist_hold);

    phase = "frame after the BIST";
    wait_cycles(20);
    read_expect(CLEAR_FRAME_ADDRESS, bist_frame);
    read_expect(STATUS_ADDRESS, BIST_DONE, BIST_DONE | BIST_BUSY | BIST_PENDING | CLEAR_PENDING);
    wait_input_done();
    wait_output_done();
    registers_expect_model();
  endtask

  // RUN: STATISTICS CLEAR IN MID-FRAME
  task automatic run_clear_midframe();
    watchdog_cycles = 50000;
    for (int frame = 0; frame < 3; frame++)
      stimulus.push_frame("moderate", 8);
    stimulus.push_frame_start();

    phase = "clear in mid-frame";
    wait_position(1, 4 * 16 + 3);
    axil_write(CONTROL_ADDRESS, STATS_CLEAR);
    live.request_clear();
    wait_cycles(10);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, CLEAR_PENDING | BUSY | FRAME_OPEN, CLEAR_PENDING | FRAME_OPEN | BUSY);
    read_expect(CLEAR_FRAME_ADDRESS, 0);

    phase = "first frame after the clear";
    wait_position(2, 20);
    read_expect(STATUS_ADDRESS, BUSY | FRAME_OPEN, CLEAR_PENDING | FRAME_OPEN | BUSY);
    read_expect(CLEAR_FRAME_ADDRESS, 1);

    phase = "second frame after the clear";
    wait_position(3, 20);
    read_expect(CLEAR_FRAME_ADDRESS, 1);
    read_expect(FRAME_COUNT_ADDRESS, 3);
    wait_input_done();
    wait_output_done();
    registers_expect_model();
  endtask

  // RUN: MALFORMED INPUT
  task automatic run_malformed();
    watchdog_cycles = 70000;
    stall_bound = MALFORMED_STALL_BOUND;

    phase = "frames";
    stimulus.push_outside(20);

    // short lines, one of them a single beat, long lines, then a cut in mid-line
    for (int p = 0; p < 3; p++) begin
      stimulus.fill_band("light");
      for (int line = 0; line < 16; line++)
        if (p == 2 && line == 8) begin
          stimulus.push_span(line, 0, 20, 0, 0);
          break;
        end else if (p == 0 && line == 2)
          stimulus.push_line(line, 10, 0);
        else if (p == 0 && line == 3)
          stimulus.push_line(line, 1, 0);
        else if (p == 1 && line == 5)
          stimulus.push_line(line, 70, 0);
        else if (p == 1 && line == 7)
          stimulus.push_line(line, 65, 0);
        else
          stimulus.push_line(line, 64, p == 0 && line == 0);
    end

    // a cut at the start of a line
    stimulus.push_frame("light", 1);

    // Every line is long or short, enough of each to saturate both counters. The long line 511
    // keeps the frame open until its tlast, so its extra beats start no run outside a frame.
    for (int p = 0; p < 32; p++) begin
      stimulus.fill_band("light");
      for (int line = 0; line < 16; line++)
        stimulus.push_line(line, p == 31 && line == 15 ? 67 : line % 2 == 0 ? 65 : 63, p == 0 && line == 0);
    end
    stimulus.push_outside(15);
    stimulus.push_frame("light", 1);
    stimulus.push_frame_start();

    phase = "error counts";
    wait_input_done();
    wait_output_done();
    registers_expect_model();
    read_expect(ERROR_COUNT_ADDRESS, 32'h0203_FFFF);
    read_expect(FRAME_COUNT_ADDRESS, 5);

    // A missing tlast followed at once by a tuser counts no long line, and a tuser beat with tlast
    // is a short line.
    phase = "error clear";
    axil_write(CONTROL_ADDRESS, ERROR_CLEAR);
    wait_cycles(10);
    live.clear_errors();
    read_expect(ERROR_COUNT_ADDRESS, 0);
    stimulus.fill_band("light");
    stimulus.push_span(0, 1, 5, 0, 1);
    stimulus.push_line(1, 66, 0);
    stimulus.push_span(2, 0, 64, 0, 0);
    stimulus.push_beat(1'b1, 1'b1, stimulus.beat_data(0, 0));
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    read_expect(ERROR_COUNT_ADDRESS, 32'h0002_0102);
    registers_expect_model();

    phase = "tiles";
    for (int s = 0; s < 8; s++)
      if (live.tiles[s] != 32 * 6)
        fail($sformatf("reference committed %0d tiles in strip %0d, expected %0d", live.tiles[s], s, 32 * 6));
    $display("INFO malformed: longest input stall %0d cycles", longest_stall);
  endtask

  // RUN: MODEL VECTORS
  bit [35:0] vector_in [VECTOR_DEPTH];
  bit [35:0] vector_out [VECTOR_DEPTH];
  bit [31:0] vector_meta [8];

  task automatic read_vector_file(input string path, input int kind);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing ", path});
    $fclose(handle);
    case (kind)
      0: $readmemh(path, vector_meta);
      1: $readmemh(path, vector_in);
      default: $readmemh(path, vector_out);
    endcase
  endtask

  task automatic load_vectors(input string name);
    foreach (vector_in[i])
      vector_in[i] = '1;
    foreach (vector_out[i])
      vector_out[i] = '1;
    foreach (vector_meta[i])
      vector_meta[i] = '1;
    read_vector_file({"tests/cases/", name, ".meta.hex"}, 0);
    read_vector_file({"tests/cases/", name, ".in.hex"}, 1);
    read_vector_file({"tests/cases/", name, ".out.hex"}, 2);

    if (vector_meta[7] === '1 || vector_meta[0] >= VECTOR_DEPTH || vector_meta[1] >= VECTOR_DEPTH)
      fail({name, ".meta.hex: short or out of range"});
    for (int i = 0; i < vector_meta[0]; i++)
      if (vector_in[i][35:34] != 2'b00)
        fail($sformatf("%s.in.hex: line %0d missing or malformed", name, i + 1));
    if (vector_in[vector_meta[0]] !== '1)
      fail($sformatf("%s.in.hex: more than %0d lines", name, vector_meta[0]));
    for (int i = 0; i < vector_meta[1]; i++)
      if (vector_out[i] === '1)
        fail($sformatf("%s.out.hex: line %0d missing", name, i + 1));
    if (vector_out[vector_meta[1]] !== '1)
      fail($sformatf("%s.out.hex: more than %0d lines", name, vector_meta[1]));
  endtask

  // The bench's reference and the project's model are held to each other before the design runs
  task automatic check_vectors_offline(input string name);
    frame_model offline;
    bit [32:0] reference;
    int strip;
    offline = new();
    for (int i = 0; i < vector_meta[0]; i++)
      offline.accept(vector_in[i][33], vector_in[i][32], vector_in[i][31:0]);
    if (offline.model_error() != "")
      fail({"reference: ", offline.model_error()});
    for (int i = 0; i < vector_meta[1]; i++) begin
      strip = vector_out[i][35:33];
      if (offline.expected[strip].size() == 0)
        fail($sformatf("%s.out.hex line %0d: strip %0d has more words than the reference", name, i + 1, strip));
      reference = offline.expected[strip].pop_front();
      if (reference != vector_out[i][32:0])
        fail($sformatf("%s.out.hex line %0d: strip %0d model %h last %b, reference %h last %b",
                       name, i + 1, strip, vector_out[i][31:0], vector_out[i][32], reference[31:0], reference[32]));
    end
    if (offline.pending_words() != 0)
      fail($sformatf("%s: the reference has %0d words more than the model", name, offline.pending_words()));
    if (offline.error_register() != {frame_model::saturate(vector_meta[5]), frame_model::saturate(vector_meta[4]),
                                      frame_model::saturate(vector_meta[3]), frame_model::saturate(vector_meta[2])})
      fail($sformatf("%s: reference errors %h, model errors %0d %0d %0d %0d", name, offline.error_register(),
                     vector_meta[2], vector_meta[3], vector_meta[4], vector_meta[5]));
    if (offline.frame_count != vector_meta[6] || offline.clear_frame != vector_meta[7])
      fail($sformatf("%s: reference FRAME_COUNT %0d CLEAR_FRAME %0d, model %0d %0d", name,
                     offline.frame_count, offline.clear_frame, vector_meta[6], vector_meta[7]));
  endtask

  task automatic run_vectors();
    string names [5];
    watchdog_cycles = 260000;
    names = '{"frames_small", "flush_ff", "malformed", "dense_band", "byte_edges"};
    foreach (names[n]) begin
      phase = {"vector ", names[n]};
      load_vectors(names[n]);
      check_vectors_offline(names[n]);
      pulse_core_reset(8);
      wait_cycles(2);
      for (int i = 0; i < vector_meta[1]; i++)
        vector_expected[vector_out[i][35:33]].push_back(vector_out[i][32:0]);
      vector_mode = 1;
      for (int i = 0; i < vector_meta[0]; i++)
        stimulus.push_beat(vector_in[i][33], vector_in[i][32], vector_in[i][31:0]);
      wait_input_done();
      wait_output_done();
      wait_cycles(64);
      read_expect(ERROR_COUNT_ADDRESS, {frame_model::saturate(vector_meta[5]), frame_model::saturate(vector_meta[4]),
                                        frame_model::saturate(vector_meta[3]), frame_model::saturate(vector_meta[2])});
      read_expect(FRAME_COUNT_ADDRESS, vector_meta[6]);
      read_expect(CLEAR_FRAME_ADDRESS, vector_meta[7]);
      $display("INFO vectors: %s, %0d beats, %0d words", names[n], vector_meta[0], vector_meta[1]);
      vector_mode = 0;
    end
  endtask

  // RUN: BOTH RESETS
  task automatic both_resets_assert();
    @(posedge clk_core);
    #(period_ns * 0.3);
    cfg_rate_check = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_assert_cycle = cycle;
    cfg_assert_cycle = cycle;
  endtask

  task automatic run_both_resets();
    watchdog_cycles = 30000;
    ready_random = 1;
    ready_pct = 70;
    stimulus.push_frame("moderate", 3);

    phase = "both resets, core released first";
    wait_position(1, 24);
    both_resets_assert();
    wait_cycles(16);
    release_core_reset();
    wait_cycles(6);
    restart_cfg_rate_check();
    wait_cycles(16);
    release_cfg_reset();
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(CONTROL_ADDRESS, 0);

    phase = "both resets, registers released first";
    stimulus.push_frame("moderate", 1);
    wait_position(1, 8);
    both_resets_assert();
    wait_cycles(16);
    release_cfg_reset();
    wait_cycles(6);
    restart_cfg_rate_check();
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(STATUS_ADDRESS, CORE_RESET);
    axil_write(CONTROL_ADDRESS, STATS_CLEAR | BIST_START);
    read_expect(CONTROL_ADDRESS, STATS_CLEAR | BIST_START);

    phase = "register reset cancels a waiting command";
    cfg_rate_check = 0;
    assert_cfg_reset();
    wait_cycles(12);
    release_cfg_reset();
    wait_cycles(6);
    restart_cfg_rate_check();
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, CORE_RESET);
    release_core_reset();
    wait_cycles(6);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(CONTROL_ADDRESS, 0);
    wait_cycles(200);
    read_expect(STATUS_ADDRESS, 0);

    phase = "stream after the resets";
    stream_checked_frame();
  endtask

  // RUN: BIST WITH FAULTY MACROS
  // First every macro has one read forced wrong, at reads spread over both backgrounds and all
  // five read elements, the very first and last reads among them. Then a tile buffer and a
  // state memory each fail alone, with one bit stuck through the whole test.
  localparam int SINGLE_READ [16] = '{2560, 1, 256, 257, 600, 1000, 1100, 1280,
                                      1281, 1400, 1700, 1900, 2200, 2304, 2305, 2450};
  localparam int STUCK_TILE_BUFFER = 10;      // strip 5
  localparam int STUCK_STATE_MEMORY = 5;      // strip 2

  task automatic arm_fault(input int macro, input int stuck_bit, input bit value, input int first, input int last);
    macro_faults::stuck_bit[macro] = stuck_bit;
    macro_faults::stuck_value[macro] = value;
    macro_faults::first_read[macro] = first;
    macro_faults::last_read[macro] = last;
    macro_faults::armed[macro] = 1'b1;
  endtask

  // The result of the previous test must not show while the next one is pending or running
  task automatic faulty_bist(input bit [15:0] expected);
    bit [31:0] status;
    int busy_reads;
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    busy_reads = 0;
    status = BIST_PENDING;
    while (status & (BIST_PENDING | BIST_BUSY)) begin
      axil_read(STATUS_ADDRESS, status);
      if ((status & (BIST_PENDING | BIST_BUSY)) && (status & BIST_DONE))
        fail($sformatf("STATUS %h while the BIST is pending or running", status));
      if ((status & BIST_PENDING) && (status & BIST_FAIL))
        fail($sformatf("STATUS %h while the BIST is pending", status));

      // BIST_FAIL may rise one cycle before BIST_DONE, so only the first read of a running
      // test expects it low.
      if (status & BIST_BUSY) begin
        if (busy_reads == 0) begin
          if (status & BIST_FAIL)
            fail($sformatf("STATUS %h at the start of the BIST", status));
          read_expect(BIST_RESULT_ADDRESS, 0);
        end
        busy_reads++;
      end
    end
    if (busy_reads == 0)
      fail("BIST_BUSY never read as 1");
    if ((status & (BIST_DONE | BIST_FAIL)) != (BIST_DONE | BIST_FAIL))
      fail($sformatf("STATUS %h after a BIST with faulty macros", status));
    read_expect(BIST_RESULT_ADDRESS, expected);

    for (int m = 0; m < 16; m++) begin
      if (macro_faults::reads[m] != macro_faults::BIST_READS)
        fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
      if (macro_faults::forced_reads[m] != (macro_faults::armed[m]
                                            ? macro_faults::last_read[m] - macro_faults::first_read[m] + 1 : 0))
        fail($sformatf("macro %0d had %0d reads forced", m, macro_faults::forced_reads[m]));
    end
    macro_faults::armed = '0;
  endtask

  task automatic run_bist_fault();
    bit [31:0] expected;
    int stuck_bit;
    // three commands, each 15,393 cycles longer in four groups
    watchdog_cycles = 40000 + 3 * BIST_EXTRA_CYCLES;

    phase = "one faulty read in every macro";
    for (int m = 0; m < 16; m++) begin
      expected = macro_faults::march_read_data(SINGLE_READ[m]);
      stuck_bit = (7 * m + 3) % 32;
      arm_fault(m, stuck_bit, ~expected[stuck_bit], SINGLE_READ[m], SINGLE_READ[m]);
    end
    faulty_bist(16'hFFFF);

    phase = "tile buffer bit 13 stuck at 1";
    arm_fault(STUCK_TILE_BUFFER, 13, 1'b1, 1, macro_faults::BIST_READS);
    faulty_bist(16'(1) << STUCK_TILE_BUFFER);

    phase = "state memory bit 22 stuck at 0";
    arm_fault(STUCK_STATE_MEMORY, 22, 1'b0, 1, macro_faults::BIST_READS);
    faulty_bist(16'(1) << STUCK_STATE_MEMORY);

    phase = "stream after the faults";
    stream_checked_frame();
    read_expect(STATUS_ADDRESS, BIST_DONE | BIST_FAIL, BIST_DONE | BIST_FAIL | BIST_BUSY | BIST_PENDING);
    read_expect(BIST_RESULT_ADDRESS, 16'(1) << STUCK_STATE_MEMORY);
  endtask

  // RUN: BIST SCHEDULE
  // The probes clear forced_reads at each rise of a macro's BIST enable and write reads at its
  // fall. The bench marks both with -1, so it sees every edge in the cycle in which it comes, on
  // the RTL and on a netlist alike.
  localparam int BIST_MACROS_AT_ONCE = 4;      // one group, two strips
  localparam int ENABLE_CYCLES = 5125;         // 5,120 operations, two idle cycles before and three after
  localparam int START_TO_ENABLE = 4;          // group start pulse to the rise of its enables at the probes
  localparam int HELD_START_CYCLES = 4;        // BIST_DONE to the first start pulse of a start held during the BIST
  localparam int CFG_RESET_FAULT = 14;         // tile buffer of strip 7, in the first group
  localparam int HELD_FAULT = 2;               // tile buffer of strip 1, in group 1
  localparam int SCHEDULE_FAULT = 7;           // state memory of strip 3, in the last group

  bit        schedule_watch = 1'b0;
  bit        schedule_cancelled = 1'b0;
  bit        start_held = 1'b0;                // a BIST_START written while the command runs
  bit [15:0] in_bist = '0;
  bit [15:0] tested = '0;
  int        current_group = -1;
  longint    group_rise [BIST_GROUPS] = '{default: 0};
  longint    ended_rise [BIST_GROUPS] = '{default: 0};   // group starts of the command before the held one
  longint    enable_rise [16] = '{default: 0};
  int        forced_seen [16] = '{default: 0};
  bit        ready_seen = 1'b1;
  longint    hold_start = 0;
  longint    hold_end = 0;
  int        releases = 0;                     // rises of s_axis_tready

  function automatic int group_of(input int macro);
    return macro / 2 < BIST_GROUPS ? macro / 2 : 7 - macro / 2;
  endfunction

  function automatic bit [15:0] group_macros(input int group);
    return (16'b11 << 2 * group) | (16'b11 << 2 * (7 - group));
  endfunction

  function automatic bit [15:0] rising_enables();
    bit [15:0] rising = '0;
    for (int m = 0; m < 16; m++)
      rising[m] = !in_bist[m] && macro_faults::forced_reads[m] != -1;
    return rising;
  endfunction

  always @(negedge clk_core)
    if (schedule_watch)
      schedule_edge();

  task automatic schedule_edge();
    int group;

    // A core reset drops the enables without a fall at the probes
    if (macro_faults::reset_near) begin
      for (int m = 0; m < 16; m++)
        if (in_bist[m])
          macro_faults::forced_reads[m] = -1;
      in_bist = '0;
      return;
    end

    // INPUT HOLD
    if (s_axis_tready !== ready_seen) begin
      if (s_axis_tready === 1'b0) begin
        hold_start = cycle;
      end else begin
        hold_end = cycle;
        releases++;
      end
      ready_seen = s_axis_tready;
    end

    // END OF A MACRO TEST
    for (int m = 0; m < 16; m++)
      if (in_bist[m] && macro_faults::reads[m] != -1) begin
        if (macro_faults::reads[m] != macro_faults::BIST_READS)
          fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
        if (cycle - enable_rise[m] != ENABLE_CYCLES)
          fail($sformatf("BIST enable of macro %0d high for %0d cycles, expected %0d", m,
                         cycle - enable_rise[m], ENABLE_CYCLES));
        forced_seen[m] = macro_faults::forced_reads[m];
        macro_faults::forced_reads[m] = -1;
        in_bist[m] = 1'b0;
        tested[m] = 1'b1;
      end

    // HELD START
    // Only a start held from the command before may begin again once all 16 macros are tested
    if (start_held && tested == '1 && in_bist == '0 && rising_enables() != '0) begin
      ended_rise = group_rise;
      tested = '0;
      current_group = -1;
      start_held = 0;
    end

    // START OF A MACRO TEST
    for (int m = 0; m < 16; m++)
      if (!in_bist[m] && macro_faults::forced_reads[m] != -1) begin
        group = group_of(m);
        if (schedule_cancelled)
          fail($sformatf("BIST enable of macro %0d rose after a core reset cancelled the command", m));
        if (tested[m])
          fail($sformatf("macro %0d tested twice in one command", m));
        if (group != current_group) begin
          if (group != current_group + 1)
            fail($sformatf("group %0d started after group %0d", group, current_group));
          if (in_bist != '0)
            fail($sformatf("group %0d started while macros %h were in BIST", group, in_bist));
          if (current_group >= 0 && cycle - group_rise[current_group] != BIST_GROUP_CYCLES)
            fail($sformatf("group %0d started %0d cycles after group %0d, expected %0d", group,
                           cycle - group_rise[current_group], current_group, BIST_GROUP_CYCLES));
          current_group = group;
          group_rise[group] = cycle;
        end else if (cycle != group_rise[group]) begin
          fail($sformatf("macro %0d started %0d cycles after the rest of group %0d", m,
                         cycle - group_rise[group], group));
        end
        in_bist[m] = 1'b1;
        enable_rise[m] = cycle;
        macro_faults::reads[m] = -1;
      end

    // MACROS IN BIST
    if ($countones(in_bist) > BIST_MACROS_AT_ONCE)
      fail($sformatf("macros %h in BIST at once, at most %0d allowed", in_bist, BIST_MACROS_AT_ONCE));
    if (current_group >= 0 && cycle == group_rise[current_group] && in_bist != group_macros(current_group))
      fail($sformatf("group %0d started macros %h, expected %h", current_group, in_bist,
                     group_macros(current_group)));
  endtask

  task automatic schedule_start();
    tested = '0;
    current_group = -1;
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
  endtask

  task automatic wait_group(input int group);
    longint limit;
    limit = cycle + BIST_COMMAND_CYCLES;
    while (current_group != group) begin
      if (cycle > limit)
        fail($sformatf("group %0d not started within %0d cycles", group, BIST_COMMAND_CYCLES));
      @(posedge clk_core);
    end
  endtask

  task automatic forced_expect();
    for (int m = 0; m < 16; m++)
      if (forced_seen[m] != (macro_faults::armed[m] ? macro_faults::last_read[m] - macro_faults::first_read[m] + 1 : 0))
        fail($sformatf("macro %0d had %0d reads forced", m, forced_seen[m]));
    macro_faults::armed = '0;
  endtask

  task automatic schedule_end(input int number, input bit [15:0] expected);
    bit [31:0] status;
    bit [31:0] expected_status;
    longint command_cycles;
    status = BIST_PENDING;
    while (status & (BIST_PENDING | BIST_BUSY)) begin
      axil_read(STATUS_ADDRESS, status);
      if ((status & (BIST_PENDING | BIST_BUSY)) && (status & BIST_DONE))
        fail($sformatf("STATUS %h while the BIST is pending or running", status));
    end
    wait_cycles(2);

    phase = $sformatf("end of command %0d", number);
    if (tested != '1)
      fail($sformatf("BIST_DONE with macros %h untested", ~tested));
    if (in_bist != '0)
      fail($sformatf("BIST_DONE with macros %h in BIST", in_bist));
    expected_status = expected != 0 ? BIST_DONE | BIST_FAIL : BIST_DONE;
    if ((status & (BIST_DONE | BIST_FAIL)) != expected_status)
      fail($sformatf("STATUS %h after command %0d, expected %h", status, number, expected_status));
    read_expect(BIST_RESULT_ADDRESS, expected);
    forced_expect();

    // s_axis_tready rises in the cycle after BIST_DONE
    command_cycles = hold_end - 1 - (group_rise[0] - START_TO_ENABLE);
    $display("INFO bist_schedule: command %0d, first start pulse in cycle %0d, groups start at +0 +%0d +%0d +%0d, BIST_DONE at +%0d, input held %0d cycles",
             number, group_rise[0] - START_TO_ENABLE, group_rise[1] - group_rise[0], group_rise[2] - group_rise[0],
             group_rise[3] - group_rise[0], command_cycles, hold_end - hold_start);
    if (hold_end <= group_rise[BIST_GROUPS - 1] || hold_start >= group_rise[0])
      fail("no input hold around the BIST");
    if (hold_end - hold_start > FRAME_CYCLE_BOUND)
      fail($sformatf("input held for %0d cycles, bound %0d", hold_end - hold_start, FRAME_CYCLE_BOUND));
    if (command_cycles != BIST_COMMAND_CYCLES)
      fail($sformatf("command %0d took %0d cycles from its first start pulse to BIST_DONE, expected %0d", number,
                     command_cycles, BIST_COMMAND_CYCLES));
  endtask

  // The run may follow another in the same simulation, so it starts from a core reset, which
  // also clears every engine's done flag.
  task automatic run_bist_schedule();
    bit [31:0] expected;
    longint second_hold_start;
    longint second_done;
    longint beats_before;
    int releases_before;
    watchdog_cycles = cycle + 4 * BIST_COMMAND_CYCLES;   // three commands and the cancelled one
    phase = "core reset before the schedule";
    pulse_core_reset(8);
    for (int m = 0; m < 16; m++) begin
      macro_faults::forced_reads[m] = -1;
      macro_faults::reads[m] = -1;
    end
    schedule_watch = 1;
    expected = macro_faults::march_read_data(macro_faults::BIST_READS);

    // The core's BIST goes on through a cfg reset. BIST_FAIL is left out of the status read,
    // since BIST_RESULT is defined only with BIST_DONE, and so is CLEAR_PENDING, since the
    // interface does not say whether a clear raised before the core reset of the run survives it.
    phase = "first command, cfg reset from group 1 to group 2";
    arm_fault(CFG_RESET_FAULT, 5, ~expected[5], macro_faults::BIST_READS, macro_faults::BIST_READS);
    schedule_start();
    wait_group(1);
    wait_cycles(100);
    assert_cfg_reset();
    wait_group(2);
    wait_cycles(100);
    release_cfg_reset();
    read_expect(ID_ADDRESS, ID_VALUE);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
    schedule_end(1, 16'(1) << CFG_RESET_FAULT);

    // Every engine's done flag is still set from the command before. The held start clears
    // BIST_DONE of the second command at once, and no clk_cfg edge is given at which it can be
    // read, so that command's result is checked at the macros and through the third command's
    // BIST_RESULT.
    phase = "second command, BIST_START written in group 2";
    arm_fault(HELD_FAULT, 30, ~expected[30], macro_faults::BIST_READS, macro_faults::BIST_READS);
    schedule_start();
    wait_group(2);
    start_held = 1;
    second_hold_start = hold_start;
    releases_before = releases;
    beats_before = beats_accepted;
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    read_expect(CONTROL_ADDRESS, BIST_START);
    read_expect(STATUS_ADDRESS, BUSY | CLEAR_PENDING | BIST_PENDING | BIST_BUSY, ~BIST_FAIL);
    while (start_held)
      @(posedge clk_core);
    phase = "end of command 2";
    forced_expect();

    // HAND-OVER
    // BIST_DONE of command 2 is set for one cycle, 20,525 cycles after its first start pulse.
    // With no beat offered, the input is released in the next cycle only, as at the end of
    // commands 1 and 3. The held start pulses three cycles after the release, because the drain
    // test needs the ready low both in the cycle that it samples and in the one before.
    second_done = ended_rise[0] - START_TO_ENABLE + BIST_COMMAND_CYCLES;
    $display("INFO bist_schedule: command 2, groups start at +0 +%0d +%0d +%0d, input released at +%0d, held again at +%0d, command 3 starts at +%0d",
             ended_rise[1] - ended_rise[0], ended_rise[2] - ended_rise[0], ended_rise[3] - ended_rise[0],
             hold_end - (ended_rise[0] - START_TO_ENABLE), hold_start - (ended_rise[0] - START_TO_ENABLE),
             group_rise[0] - ended_rise[0]);
    if (beats_accepted != beats_before)
      fail("beat taken at the hand-over, which the run does not cover");
    if (second_hold_start >= ended_rise[0])
      fail("no input hold around the BIST");
    if (releases - releases_before != 1)
      fail($sformatf("input released %0d times between the held BIST_START and command 3, expected once",
                     releases - releases_before));
    if (hold_end != second_done + 1 || hold_start != second_done + 2)
      fail($sformatf("input released from cycle %0d to %0d, expected in cycle %0d only", hold_end, hold_start,
                     second_done + 1));
    if (group_rise[0] - START_TO_ENABLE != second_done + HELD_START_CYCLES)
      fail($sformatf("command 3 started %0d cycles after BIST_DONE of command 2, expected %0d",
                     group_rise[0] - START_TO_ENABLE - second_done, HELD_START_CYCLES));
    read_expect(CONTROL_ADDRESS, 0);

    phase = "third command, from the held start, fault in group 3";
    arm_fault(SCHEDULE_FAULT, 19, ~expected[19], macro_faults::BIST_READS, macro_faults::BIST_READS);
    schedule_end(3, 16'(1) << SCHEDULE_FAULT);

    // Reset in the gap between groups 0 and 1, where the next group would start within six cycles
    phase = "core reset between groups";
    schedule_start();
    while (current_group != 0 || in_bist != '0)
      @(posedge clk_core);
    schedule_cancelled = 1;
    pulse_core_reset(8);
    wait_cycles(200);
    if (s_axis_tready !== 1'b1)
      fail("input still held after the command was cancelled");
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
    if (tested != group_macros(0))
      fail($sformatf("macros %h tested before the reset, expected group 0", tested));
  endtask

  // RUN: BIST HAND-OVER
  // A BIST_START written while the BIST runs is held, and a frame's first beat waits at the held
  // input. The beat is taken in the released cycle, so the whole frame must be taken before any
  // macro of the held command enters BIST. Nothing here depends on the number of groups.
  localparam int FRAME_BEATS = 512 * 64;
  localparam int FIRST_COMMAND_FAULT = 9;      // state memory of strip 4
  localparam int HELD_COMMAND_FAULT = 12;      // tile buffer of strip 6

  bit        handover_watch = 1'b0;
  bit [15:0] handover_running = '0;
  bit [15:0] handover_tested [2] = '{default: '0};
  int        handover_command [16] = '{default: 0};
  int        handover_forced [2][16];
  longint    handover_first_rise [2] = '{default: 0};
  longint    handover_last_fall [2] = '{default: 0};
  longint    handover_release = 0;             // first cycle with s_axis_tready high after the first command
  longint    frame_beats_before = -1;          // beats_accepted when the frame was queued

  always @(negedge clk_core)
    if (handover_watch)
      handover_edge();

  task automatic handover_edge();
    int command;

    // END OF A MACRO TEST
    for (int m = 0; m < 16; m++)
      if (handover_running[m] && macro_faults::reads[m] != -1) begin
        command = handover_command[m];
        if (macro_faults::reads[m] != macro_faults::BIST_READS)
          fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
        handover_forced[command][m] = macro_faults::forced_reads[m];
        macro_faults::forced_reads[m] = -1;
        handover_running[m] = 1'b0;
        handover_tested[command][m] = 1'b1;
        handover_last_fall[command] = cycle;
      end

    if (handover_release == 0 && handover_tested[0] == '1 && s_axis_tready === 1'b1)
      handover_release = cycle;

    // START OF A MACRO TEST
    for (int m = 0; m < 16; m++)
      if (!handover_running[m] && macro_faults::forced_reads[m] != -1) begin
        command = handover_tested[0][m] ? 1 : 0;
        if (handover_tested[1][m])
          fail($sformatf("macro %0d tested a third time", m));
        if (command == 1 && handover_tested[0] != '1)
          fail($sformatf("macro %0d tested by the held command while macros %h were untested", m,
                         ~handover_tested[0]));
        if (command == 1 && frame_beats_before >= 0 && beats_accepted - frame_beats_before < FRAME_BEATS)
          fail($sformatf("BIST enable of macro %0d rose with %0d of the frame's %0d beats taken, the input released in cycle %0d",
                         m, beats_accepted - frame_beats_before, FRAME_BEATS, handover_release));
        if (handover_first_rise[command] == 0)
          handover_first_rise[command] = cycle;
        handover_command[m] = command;
        handover_running[m] = 1'b1;
        macro_faults::reads[m] = -1;
      end
  endtask

  task automatic handover_forced_expect(input int command, input int macro);
    for (int m = 0; m < 16; m++)
      if (handover_forced[command][m] != (m == macro ? 1 : 0))
        fail($sformatf("macro %0d had %0d reads forced in command %0d", m, handover_forced[command][m],
                       command + 1));
  endtask

  // The run may follow another in the same simulation, so it starts from a core reset
  task automatic run_bist_handover();
    bit [31:0] expected;
    bit [31:0] status;
    longint first_beat;
    longint last_beat;
    watchdog_cycles = cycle + 2 * BIST_COMMAND_CYCLES + 2 * FRAME_CYCLE_BOUND;
    phase = "core reset before the hand-over";
    schedule_watch = 0;
    macro_faults::armed = '0;
    pulse_core_reset(8);
    for (int m = 0; m < 16; m++) begin
      macro_faults::forced_reads[m] = -1;
      macro_faults::reads[m] = -1;
    end
    handover_watch = 1;
    expected = macro_faults::march_read_data(macro_faults::BIST_READS);

    phase = "first command";
    arm_fault(FIRST_COMMAND_FAULT, 11, ~expected[11], macro_faults::BIST_READS, macro_faults::BIST_READS);
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    while (handover_running == '0)
      @(posedge clk_core);

    phase = "BIST_START while the BIST runs";
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    read_expect(CONTROL_ADDRESS, BIST_START);
    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
    if (s_axis_tready !== 1'b0)
      fail("input not held while the BIST runs");
    frame_beats_before = beats_accepted;
    stimulus.push_frame("light", 32);

    // The first command's fault is disarmed before any macro of the held command reads
    phase = "end of the first command";
    while (handover_tested[0] != '1)
      @(posedge clk_core);
    macro_faults::armed = '0;
    arm_fault(HELD_COMMAND_FAULT, 24, ~expected[24], macro_faults::BIST_READS, macro_faults::BIST_READS);

    phase = "frame taken at the hand-over";
    wait_position(1, 16);
    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | FRAME_OPEN,
                BUSY | BIST_PENDING | BIST_BUSY | BIST_DONE | FRAME_OPEN);
    wait_input_done();
    first_beat = frame_first_beat[$];
    last_beat = frame_last_beat;
    if (beats_accepted - frame_beats_before != FRAME_BEATS)
      fail($sformatf("%0d beats taken, the frame has %0d", beats_accepted - frame_beats_before, FRAME_BEATS));
    if (handover_release == 0 || first_beat != handover_release + 1)
      fail($sformatf("frame's first beat taken in cycle %0d, the input released in cycle %0d", first_beat,
                     handover_release));

    phase = "held command";
    while (handover_tested[1] != '1 || handover_running != '0)
      @(posedge clk_core);
    status = BIST_PENDING;
    while (status & (BIST_PENDING | BIST_BUSY))
      axil_read(STATUS_ADDRESS, status);
    if ((status & (BIST_DONE | BIST_FAIL)) != (BIST_DONE | BIST_FAIL))
      fail($sformatf("STATUS %h after the held command", status));
    read_expect(BIST_RESULT_ADDRESS, 16'(1) << HELD_COMMAND_FAULT);
    handover_forced_expect(0, FIRST_COMMAND_FAULT);
    handover_forced_expect(1, HELD_COMMAND_FAULT);
    macro_faults::armed = '0;
    $display("INFO bist_handover: first command's last enable fell in cycle %0d, input released in cycle %0d, frame's beats taken in cycles %0d to %0d, held command's first enable rose in cycle %0d and its last fell in cycle %0d",
             handover_last_fall[0], handover_release, first_beat, last_beat, handover_first_rise[1],
             handover_last_fall[1]);

    phase = "output of the frame";
    wait_output_done();
    registers_expect_model();
    handover_watch = 0;
  endtask

  // RUN: BIST MIDFRAME, POWER WINDOWS
  // Each group's March phase is printed as two figures, which the power runs take as their
  // window, so that a window follows the stimulus of whichever simulator gives the activity. A
  // window runs from the falling edge before the group's first March access to the one after
  // its last.
  localparam int ENABLE_TO_MARCH = 2;          // enable rise seen at the probes to the falling edge before the first access
  localparam int MARCH_EDGES = 5120;

  bit        march_watch = 1'b0;
  bit [15:0] march_seen = '0;

  always @(negedge clk_core)
    if (march_watch)
      march_edge();

  task automatic march_edge();
    real from_ns;
    for (int m = 0; m < 16; m++)
      if (!march_seen[m] && macro_faults::forced_reads[m] != -1) begin
        march_seen |= group_macros(group_of(m));
        from_ns = $realtime + ENABLE_TO_MARCH * period_ns;
        $display("FIGURE bist_group%0d_from_ns %0.3f", group_of(m), from_ns);
        $display("FIGURE bist_group%0d_to_ns %0.3f", group_of(m), from_ns + MARCH_EDGES * period_ns);
      end
    if (march_seen == '1)
      march_watch = 0;
  endtask

  task automatic march_windows();
    for (int m = 0; m < 16; m++)
      macro_faults::forced_reads[m] = -1;
    march_seen = '0;
    march_watch = 1;
  endtask

  // RELEASE 1.4 RUNS: COMMANDS AT THE MACRO PINS
  // A command is over once all 16 macros have been tested, and the next enable that rises starts
  // the next one. The cycles of a command follow from its first enable rise, so these runs need
  // nothing but the ports and the probes, on the RTL and on a netlist alike.
  localparam int WATCHED_COMMANDS = 4;

  bit        command_watch = 1'b0;
  int        commands = 0;
  bit [15:0] command_running = '0;
  bit [15:0] command_tested [WATCHED_COMMANDS];
  int        command_forced [WATCHED_COMMANDS][16];
  longint    command_rise [WATCHED_COMMANDS];
  int        rearm_macro = -1;                 // armed once the first command has tested every macro
  int        rearm_bit = 0;
  int        rearm_read = 0;
  bit        ready_watched = 1'b0;
  longint    ready_rise = 0;
  longint    ready_fall = 0;

  always @(negedge clk_core)
    if (command_watch)
      command_edge();

  task automatic command_edge();
    int current;

    // INPUT RELEASE
    if (s_axis_tready !== ready_watched) begin
      if (s_axis_tready === 1'b1)
        ready_rise = cycle;
      else
        ready_fall = cycle;
      ready_watched = s_axis_tready;
    end

    if (macro_faults::reset_near) begin
      if (command_running != '0)
        fail($sformatf("core reset with macros %h in BIST", command_running));
      return;
    end

    // END OF A MACRO TEST
    current = commands - 1;
    for (int m = 0; m < 16; m++)
      if (command_running[m] && macro_faults::reads[m] != -1) begin
        if (macro_faults::reads[m] != macro_faults::BIST_READS)
          fail($sformatf("macro %0d saw %0d BIST reads", m, macro_faults::reads[m]));
        command_forced[current][m] = macro_faults::forced_reads[m];
        macro_faults::forced_reads[m] = -1;
        command_running[m] = 1'b0;
        command_tested[current][m] = 1'b1;
      end

    if (rearm_macro >= 0 && commands == 1 && command_tested[0] == '1) begin
      macro_faults::armed = '0;
      arm_read_fault(rearm_macro, rearm_bit, rearm_read);
      rearm_macro = -1;
    end

    // START OF A MACRO TEST
    for (int m = 0; m < 16; m++)
      if (!command_running[m] && macro_faults::forced_reads[m] != -1) begin
        if (commands == 0 || command_tested[commands - 1] == '1) begin
          if (commands == WATCHED_COMMANDS)
            fail($sformatf("BIST enable of macro %0d rose for a command beyond the %0d the run writes", m, commands));
          commands++;
          command_tested[commands - 1] = '0;
          command_rise[commands - 1] = cycle;
        end else if (command_tested[commands - 1][m]) begin
          fail($sformatf("macro %0d tested twice in command %0d", m, commands));
        end
        command_running[m] = 1'b1;
        macro_faults::reads[m] = -1;
      end
  endtask

  function automatic longint pulse_of(input int command);
    return command_rise[command] - START_TO_ENABLE;
  endfunction

  // BIST_DONE is first 1 in this cycle
  function automatic longint done_of(input int command);
    return pulse_of(command) + BIST_COMMAND_CYCLES;
  endfunction

  function automatic bit [31:0] previous_value(input bit done, input bit [15:0] result);
    return (done ? PREVIOUS_DONE : 0) | 32'(result);
  endfunction

  // One read of a macro forced to the opposite of the word that March C- expects
  task automatic arm_read_fault(input int macro, input int stuck_bit, input int read);
    bit [31:0] expected;
    expected = macro_faults::march_read_data(read);
    arm_fault(macro, stuck_bit, ~expected[stuck_bit], read, read);
  endtask

  // The run may follow another in the same simulation, so it starts from a core reset
  task automatic begin_command_watch(input longint budget);
    watchdog_cycles = cycle + budget;
    schedule_watch = 0;
    handover_watch = 0;
    march_watch = 0;
    ready_random = 0;
    input_gap_pct = 0;
    stall_bound = 0;
    macro_faults::armed = '0;
    pulse_core_reset(8);
    for (int m = 0; m < 16; m++) begin
      macro_faults::forced_reads[m] = -1;
      macro_faults::reads[m] = -1;
    end
    commands = 0;
    command_running = '0;
    rearm_macro = -1;
    ready_watched = s_axis_tready;
    command_watch = 1;
  endtask

  task automatic command_expect(input int command, input int fault_macro);
    if (command_tested[command] != '1)
      fail($sformatf("command %0d left macros %h untested", command + 1, ~command_tested[command]));
    for (int m = 0; m < 16; m++)
      if (command_forced[command][m] != (m == fault_macro ? 1 : 0))
        fail($sformatf("macro %0d had %0d reads forced in command %0d", m, command_forced[command][m], command + 1));
  endtask

  task automatic results_expect(input bit [15:0] result, input bit [31:0] previous);
    read_expect(STATUS_ADDRESS, result != 0 ? BIST_DONE | BIST_FAIL : BIST_DONE,
                BIST_DONE | BIST_FAIL | BIST_PENDING | BIST_BUSY);
    read_expect(BIST_RESULT_ADDRESS, 32'(result));
    read_expect(BIST_PREVIOUS_ADDRESS, previous);
    read_expect(CONTROL_ADDRESS, 0);
  endtask

  // One band and a cut, coded and checked with the registers
  task automatic short_frame_checked();
    stimulus.push_frame("light", 1);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
  endtask

  // RUN: BIST RESULTS OF A HELD COMMAND
  // The held start is taken in the cycle in which the first command's BIST_DONE is set, so software
  // reads that command's flag and fail bits from BIST_PREVIOUS.
  localparam int PAIR_FIRST_FAULT = 13;        // state memory of strip 6, group 1
  localparam int PAIR_FIRST_READ = 1280;
  localparam int PAIR_HELD_FAULT = 0;          // tile buffer of strip 0, group 0
  localparam int PAIR_HELD_READ = 2305;

  task automatic run_bist_held_results();
    bit [31:0] status;
    bit [31:0] previous;
    bit [31:0] first_previous;
    bit [31:0] held_previous;
    int previous_reads;
    int done_reads;
    int polls;
    phase = "core reset before the held pair";
    begin_command_watch(3 * BIST_COMMAND_CYCLES);
    read_expect(BIST_PREVIOUS_ADDRESS, 0);
    first_previous = previous_value(1'b1, 16'(1) << PAIR_FIRST_FAULT);
    held_previous = previous_value(1'b1, 16'(1) << PAIR_HELD_FAULT);

    phase = "first command, from the core reset";
    arm_read_fault(PAIR_FIRST_FAULT, 9, PAIR_FIRST_READ);
    rearm_macro = PAIR_HELD_FAULT;
    rearm_bit = 17;
    rearm_read = PAIR_HELD_READ;
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    while (commands == 0)
      @(posedge clk_core);
    read_expect(BIST_PREVIOUS_ADDRESS, 0);

    phase = "BIST_START held during the first command";
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    read_expect(CONTROL_ADDRESS, BIST_START);

    // A read returns the value from before its edge, and the copy is made at the edge after the
    // one that sets BIST_DONE, so only a read at that edge may find either value
    phase = "polling across the hand-over";
    previous_reads = 0;
    done_reads = 0;
    polls = 0;
    status = BIST_PENDING;
    while (!(status & BIST_DONE) || (status & (BIST_PENDING | BIST_BUSY))) begin
      axil_read(STATUS_ADDRESS, status);
      if ((status & BIST_DONE) && (status & (BIST_PENDING | BIST_BUSY)))
        done_reads++;
      axil_read(BIST_PREVIOUS_ADDRESS, previous);
      polls++;
      if (previous == first_previous)
        previous_reads++;
      if (read_edge <= done_of(0) && previous != 0 || read_edge > done_of(0) + 1 && previous != first_previous)
        fail($sformatf("BIST_PREVIOUS read %h at edge %0d, BIST_DONE of the first command set at edge %0d", previous,
                       read_edge, done_of(0)));
    end
    if (commands != 2)
      fail($sformatf("%0d commands ran, two were written", commands));
    if (previous_reads == 0)
      fail("BIST_PREVIOUS never read the first command's result while the held one ran");
    if (done_reads > 1)
      fail($sformatf("the first command's BIST_DONE read as 1 %0d times", done_reads));
    if (pulse_of(1) != done_of(0) + HELD_START_CYCLES)
      fail($sformatf("held command started %0d cycles after BIST_DONE, expected %0d", pulse_of(1) - done_of(0),
                     HELD_START_CYCLES));
    results_expect(16'(1) << PAIR_HELD_FAULT, first_previous);
    command_expect(0, PAIR_FIRST_FAULT);
    command_expect(1, PAIR_HELD_FAULT);
    macro_faults::armed = '0;
    $display("INFO bist_held_results: BIST_DONE of the first command in cycle %0d, held command from cycle %0d, BIST_PREVIOUS read %h in %0d of %0d polls, BIST_DONE read %0d times before the end",
             done_of(0), pulse_of(1), first_previous, previous_reads, polls, done_reads);

    // Once the first start has cleared BIST_DONE, a copy by the merged one would leave 0
    phase = "BIST_START merged into a pending one";
    stimulus.push_frame("light", 1);
    wait_input_done();
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    wait_cycles(10);
    read_expect(STATUS_ADDRESS, BUSY | BIST_PENDING | FRAME_OPEN,
                BUSY | BIST_PENDING | BIST_BUSY | BIST_DONE | BIST_FAIL | FRAME_OPEN);
    read_expect(BIST_RESULT_ADDRESS, 0);
    read_expect(BIST_PREVIOUS_ADDRESS, held_previous);
    axil_write(CONTROL_ADDRESS, BIST_START);
    wait_cycles(10);
    read_expect(CONTROL_ADDRESS, 0);
    read_expect(BIST_PREVIOUS_ADDRESS, held_previous);

    phase = "core reset with the command pending";
    assert_core_reset();
    wait_cycles(4);
    read_expect(STATUS_ADDRESS, CORE_RESET);
    read_expect(BIST_PREVIOUS_ADDRESS, 0);
    wait_cycles(3);
    release_core_reset();
    wait_cycles(4);
    read_expect(BIST_PREVIOUS_ADDRESS, 0);
    read_expect(STATUS_ADDRESS, 0);
    wait_cycles(200);
    if (commands != 2 || command_running != '0)
      fail("BIST enable rose after a core reset cancelled the pending command");

    phase = "frame after the reset";
    short_frame_checked();
    read_expect(BIST_PREVIOUS_ADDRESS, 0);
    command_watch = 0;
  endtask

  task automatic wait_command_end(input int command);
    while (commands <= command || command_tested[command] != '1 || command_running != '0)
      @(posedge clk_core);
  endtask

  // Software's view: STATUS is read back to back until a command has ended with none pending
  task automatic poll_bist_done(output bit [31:0] status);
    status = BIST_PENDING;
    while (!(status & BIST_DONE) || (status & (BIST_PENDING | BIST_BUSY)))
      axil_read(STATUS_ADDRESS, status);
  endtask

  // RUN: BIST AMONG CUT FRAMES
  // Every frame is cut by the next one's tuser. The cutting beat that follows BIST_START is taken
  // and held through the BIST, and its frame is coded after BIST_DONE with that beat first, so
  // that beat carries counts.
  localparam int CUT_FRAME_BANDS = 2;
  localparam int CUT_FAULT = 6;                // tile buffer of strip 3, group 3
  localparam int CUT_READ = 1281;

  task automatic push_cut_frame();
    for (int p = 0; p < CUT_FRAME_BANDS; p++) begin
      stimulus.fill_band("light");
      if (p == 0) begin
        stimulus.band[0][0] = 4'd9;
        stimulus.band[0][3] = 4'd1;
        stimulus.band[0][7] = 4'd6;
      end
      stimulus.push_band(p == 0);
    end
  endtask

  task automatic run_bist_cut_frames();
    bit [31:0] status;
    longint command_edge;
    longint held_edge;
    longint held_beats;
    int held_frame;
    phase = "core reset before the cut frames";
    begin_command_watch(2 * FRAME_CYCLE_BOUND + BIST_COMMAND_CYCLES);
    arm_read_fault(CUT_FAULT, 21, CUT_READ);
    push_cut_frame();
    push_cut_frame();

    // The first frame start after the write is the cutting beat, and no beat may follow it
    // before the BIST
    phase = "BIST_START among cut frames";
    wait_position(2, 8);
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    command_edge = write_edge;
    held_edge = 0;
    while (commands == 0) begin
      if (cycle - command_edge > FRAME_CYCLE_BOUND)
        fail($sformatf("BIST not started within %0d cycles of BIST_START, every frame cut by the next",
                       FRAME_CYCLE_BOUND));
      if (held_edge == 0 && frame_first_beat[$] > command_edge) begin
        held_edge = frame_first_beat[$];
        held_beats = beats_accepted;
        held_frame = live.frame_count;
      end
      if (held_edge != 0 && beats_accepted != held_beats)
        fail($sformatf("beat taken in cycle %0d after the cutting beat of cycle %0d, with the BIST pending",
                       frame_last_beat, held_edge));
      if (stimulus.beats.size() < 64)
        push_cut_frame();
      @(posedge clk_core);
    end

    // The held beat belongs to no frame until BIST_DONE, while the reference has started its frame
    phase = "BIST after the cut";
    if (held_edge == 0)
      fail("BIST started with no frame cut after BIST_START");
    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
    read_expect(FRAME_COUNT_ADDRESS, held_frame - 1);
    read_expect(ERROR_COUNT_ADDRESS, live.error_register());
    while (cycle < done_of(0))
      @(posedge clk_core);
    if (beats_accepted != held_beats)
      fail($sformatf("%0d beats taken between the held beat and BIST_DONE", beats_accepted - held_beats));
    if (live.pending_words() != 0)
      fail($sformatf("%0d words of the frames before the BIST not sent by BIST_DONE", live.pending_words()));
    wait_command_end(0);
    while (beats_accepted == held_beats)
      @(posedge clk_core);
    if (frame_last_beat != done_of(0) + 2)
      fail($sformatf("beat after the held one taken at edge %0d, BIST_DONE in cycle %0d, the input released in the next",
                     frame_last_beat, done_of(0)));
    $display("INFO bist_cut_frames: BIST_START taken at edge %0d, held beat in cycle %0d, first start pulse in cycle %0d (+%0d), BIST_DONE in cycle %0d, next beat in cycle %0d",
             command_edge, held_edge, pulse_of(0), pulse_of(0) - command_edge, done_of(0), frame_last_beat);

    phase = "frames after the BIST";
    poll_bist_done(status);
    results_expect(16'(1) << CUT_FAULT, 0);
    command_expect(0, CUT_FAULT);
    macro_faults::armed = '0;
    push_cut_frame();
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
    read_expect(CLEAR_FRAME_ADDRESS, held_frame - 1);
    command_watch = 0;
  endtask

  // RUN: CUT BEAT AND A START HELD DURING ITS BIST
  // The held start is taken in the cycle in which BIST_DONE is set, and the kept beat is written
  // in the next one. Its frame is open at the pins from the cut, so the ready stays up and the rest
  // of the frame, up to the next cut, is taken at one beat per cycle before the held BIST.
  task automatic run_bist_cut_held();
    bit [31:0] status;
    longint held_beats;
    longint frame_beats;
    phase = "core reset before the cut frames";
    begin_command_watch(2 * FRAME_CYCLE_BOUND + 2 * BIST_COMMAND_CYCLES);
    push_cut_frame();
    push_cut_frame();

    phase = "BIST_START among cut frames";
    wait_position(2, 8);
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    while (commands == 0) begin
      if (stimulus.beats.size() < 64)
        push_cut_frame();
      @(posedge clk_core);
    end
    held_beats = beats_accepted;

    phase = "BIST_START held during the first command";
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    read_expect(CONTROL_ADDRESS, BIST_START);
    while (cycle < done_of(0))
      @(posedge clk_core);
    if (beats_accepted != held_beats)
      fail($sformatf("%0d beats taken during the first command", beats_accepted - held_beats));

    // The rest of the kept beat's frame and the tuser that cuts it
    phase = "frame of the kept beat";
    frame_beats = CUT_FRAME_BANDS * 64 * 16;
    while (beats_accepted < held_beats + frame_beats && cycle < done_of(0) + 2 * frame_beats) begin
      if (stimulus.beats.size() < 64)
        push_cut_frame();
      @(posedge clk_core);
    end
    if (beats_accepted != held_beats + frame_beats || frame_last_beat != done_of(0) + 1 + frame_beats)
      fail($sformatf("%0d beats taken from cycle %0d to %0d, BIST_DONE in cycle %0d; %0d expected, one a cycle",
                     beats_accepted - held_beats, done_of(0) + 1, frame_last_beat - 1, done_of(0), frame_beats));

    phase = "held command after the next cut";
    while (commands < 2 || cycle <= done_of(1)) begin
      if (beats_accepted != held_beats + frame_beats)
        fail($sformatf("beat taken in cycle %0d after the cut, with the held command pending", frame_last_beat - 1));
      if (cycle > done_of(0) + FRAME_CYCLE_BOUND + BIST_COMMAND_CYCLES)
        fail("held command did not end within a frame time of the cut");
      @(posedge clk_core);
    end
    wait_command_end(1);
    while (beats_accepted == held_beats + frame_beats)
      @(posedge clk_core);
    if (frame_last_beat != done_of(1) + 2)
      fail($sformatf("beat after the second held one taken at edge %0d, BIST_DONE in cycle %0d", frame_last_beat,
                     done_of(1)));
    $display("INFO bist_cut_held: BIST_DONE in cycle %0d, %0d beats taken in cycles %0d to %0d, held command from cycle %0d to %0d",
             done_of(0), frame_beats, done_of(0) + 1, done_of(0) + frame_beats, pulse_of(1), done_of(1));

    phase = "frames after the held command";
    poll_bist_done(status);
    results_expect(0, previous_value(1'b1, 0));
    command_expect(0, -1);
    command_expect(1, -1);
    push_cut_frame();
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
    command_watch = 0;
  endtask

  // RUN: BIST_START ACCEPTED AT THE EDGE OF BIST_DONE
  // The core takes a write in the cycle that begins at its handshake. To meet BIST_DONE with no
  // start held, the second write is accepted at the clk_cfg edge that sets it. A command written
  // from idle ends an odd number of cycles after its write, off the clk_cfg edges, so the first
  // command is written during a core reset and starts from the edge at which the core leaves
  // reset, which the run puts between two clk_cfg edges.
  localparam int TAKE_TO_PULSE = 4;            // start taken to the first start pulse, no frame open, no beat offered
  localparam int AFTER_DONE_FIRST_FAULT = 3;   // state memory of strip 1, group 1
  localparam int AFTER_DONE_FIRST_READ = 2560;
  localparam int AFTER_DONE_SECOND_FAULT = 8;  // tile buffer of strip 4, group 3
  localparam int AFTER_DONE_SECOND_READ = 1;

  // The write is handed to the agent at once, and its handshake comes at the first clk_cfg edge
  // with the slave ready
  task automatic issue_write(input bit [11:0] address, input bit [31:0] data);
    agent_address = address;
    agent_data = data;
    agent_strobe = 4'hF;
    agent_request = AGENT_WRITE;
  endtask

  task automatic wait_agent();
    while (agent_request != AGENT_IDLE)
      @(posedge clk_core);
  endtask

  // The slave raises its ready a clk_cfg cycle after the valid, so the agent must have the write
  // two clk_cfg edges ahead of the handshake
  localparam int WRITE_LEAD = 5;

  task automatic write_at_edge(input bit [11:0] address, input bit [31:0] data, input longint handshake);
    if (handshake - WRITE_LEAD <= cycle)
      fail($sformatf("write for edge %0d asked for in cycle %0d", handshake, cycle));
    do
      @(negedge clk_core);
    while (cycle < handshake - WRITE_LEAD);
    issue_write(address, data);
    wait_agent();
    if (write_edge != handshake)
      fail($sformatf("write taken at edge %0d, expected %0d", write_edge, handshake));
  endtask

  task automatic ready_expect(input longint rise, input longint fall);
    if (ready_rise != rise || ready_fall != fall)
      fail($sformatf("input released from cycle %0d to %0d, expected %0d to %0d", ready_rise, ready_fall - 1, rise,
                     fall - 1));
  endtask

  task automatic run_bist_after_done();
    bit [31:0] status;
    bit [31:0] first_previous;
    longint leave;
    longint done;
    phase = "core reset before the first command";
    begin_command_watch(3 * BIST_COMMAND_CYCLES);
    first_previous = previous_value(1'b1, 16'(1) << AFTER_DONE_FIRST_FAULT);

    // The core leaves reset at the second edge that samples the pin high
    phase = "first command, written during a core reset";
    arm_read_fault(AFTER_DONE_FIRST_FAULT, 2, AFTER_DONE_FIRST_READ);
    rearm_macro = AFTER_DONE_SECOND_FAULT;
    rearm_bit = 30;
    rearm_read = AFTER_DONE_SECOND_READ;
    assert_core_reset();
    wait_cycles(4);
    axil_write(CONTROL_ADDRESS, BIST_START);
    live.request_clear();
    @(negedge clk_core);
    if ((cycle - write_edge) % 2 != 0)
      @(negedge clk_core);
    release_core_reset();
    leave = core_release_cycle + 2;
    while (commands == 0)
      @(posedge clk_core);
    if (pulse_of(0) != leave + TAKE_TO_PULSE)
      fail($sformatf("first start pulse %0d cycles after the core left reset, expected %0d", pulse_of(0) - leave,
                     TAKE_TO_PULSE));
    ready_expect(leave + 1, leave + 2);
    done = done_of(0);
    if ((done - write_edge) % 2 != 0)
      fail($sformatf("BIST_DONE set at edge %0d, which is no clk_cfg edge", done));

    phase = "BIST_START accepted at the edge of BIST_DONE";
    write_at_edge(CONTROL_ADDRESS, BIST_START, done);
    live.request_clear();
    while (commands < 2)
      @(posedge clk_core);
    ready_expect(done + 1, done + 2);
    if (pulse_of(1) != done + HELD_START_CYCLES)
      fail($sformatf("second command started %0d cycles after BIST_DONE, expected %0d", pulse_of(1) - done,
                     HELD_START_CYCLES));
    $display("INFO bist_after_done: core out of reset at edge %0d, first start pulse in cycle %0d, BIST_DONE at edge %0d, second write at edge %0d, input released in cycle %0d only, second start pulse in cycle %0d",
             leave, pulse_of(0), done, write_edge, ready_rise, pulse_of(1));
    read_expect(STATUS_ADDRESS, BUSY | BIST_BUSY, ~(CLEAR_PENDING | BIST_FAIL));
    read_expect(BIST_RESULT_ADDRESS, 0);
    read_expect(BIST_PREVIOUS_ADDRESS, first_previous);

    phase = "end of the second command";
    poll_bist_done(status);
    results_expect(16'(1) << AFTER_DONE_SECOND_FAULT, first_previous);
    command_expect(0, AFTER_DONE_FIRST_FAULT);
    command_expect(1, AFTER_DONE_SECOND_FAULT);
    macro_faults::armed = '0;

    phase = "frame after the BIST";
    short_frame_checked();
    if (commands != 2)
      fail($sformatf("%0d commands ran, two were written", commands));
    command_watch = 0;
  endtask

  // RUN: BIST_START RIGHT AFTER A RESET
  // Each write is taken at the first edge that the interface allows after a reset ends, and its
  // command must start as one from an idle core and run once. A frame after a command stays open,
  // and only a core reset closes it, so the register reset follows the core reset's command
  // directly and the frame after both comes once.
  localparam int RESET_CORE_FAULT = 1;         // state memory of strip 0, group 0
  localparam int RESET_CFG_FAULT = 11;         // state memory of strip 5, group 2
  localparam int RESET_BOTH_FAULT = 15;        // state memory of strip 7, group 0

  // A rise of 0 stands for a ready that was high before the take
  task automatic reset_command_end(input int command, input int fault, input bit [31:0] previous,
                                   input longint reset_end, input longint handshake, input longint rise);
    bit [31:0] status;
    if (write_edge != handshake)
      fail($sformatf("write taken at edge %0d, the reset ended at edge %0d, expected edge %0d", write_edge, reset_end,
                     handshake));
    wait_cycles(TAKE_TO_PULSE + START_TO_ENABLE + 2);
    if (commands <= command)
      fail($sformatf("no BIST enable risen %0d cycles after the write at edge %0d", cycle - write_edge, write_edge));
    if (pulse_of(command) != write_edge + TAKE_TO_PULSE)
      fail($sformatf("first start pulse %0d cycles after the write, expected %0d", pulse_of(command) - write_edge,
                     TAKE_TO_PULSE));
    ready_expect(rise != 0 ? rise : ready_rise, write_edge + 2);
    poll_bist_done(status);
    wait_cycles(100);
    if (commands != command + 1 || command_running != '0)
      fail($sformatf("%0d commands ran, %0d were written", commands, command + 1));
    results_expect(16'(1) << fault, previous);
    command_expect(command, fault);
    macro_faults::armed = '0;
    $display("INFO bist_after_resets: %s, reset ended at edge %0d, write at edge %0d, first start pulse in cycle %0d",
             phase, reset_end, write_edge, pulse_of(command));
  endtask

  task automatic run_bist_after_resets();
    longint release_edge;
    longint reset_end;
    phase = "core reset before the commands";
    begin_command_watch(3 * BIST_COMMAND_CYCLES + 3 * FRAME_CYCLE_BOUND);
    axil_read(ID_ADDRESS, agent_result);

    // The handshake is put at the edge at which the core leaves reset
    phase = "core reset alone";
    arm_read_fault(RESET_CORE_FAULT, 4, 700);
    assert_core_reset();
    wait_cycles(4);
    @(negedge clk_core);
    if ((cycle - read_edge) % 2 == 0)
      @(negedge clk_core);
    release_edge = cycle + WRITE_LEAD - 2;
    issue_write(CONTROL_ADDRESS, BIST_START);
    wait_cycles(WRITE_LEAD - 3);
    release_core_reset();
    wait_agent();
    live.request_clear();
    if (core_release_cycle != release_edge)
      fail($sformatf("core reset released at edge %0d, expected %0d", core_release_cycle, release_edge));
    reset_command_end(0, RESET_CORE_FAULT, 0, core_release_cycle + 2, core_release_cycle + 2, core_release_cycle + 3);

    // The slave raises its ready at the first clk_cfg edge after the reset ends and takes the write
    // at the second. The core keeps the first command's outcome through this reset.
    phase = "register reset alone";
    arm_read_fault(RESET_CFG_FAULT, 12, 1900);
    assert_cfg_reset();
    wait_cycles(6);
    issue_write(CONTROL_ADDRESS, BIST_START);
    release_cfg_reset();
    reset_end = cfg_release_cycle + 2;
    wait_agent();
    live.request_clear();
    reset_command_end(1, RESET_CFG_FAULT, previous_value(1'b1, 16'(1) << RESET_CORE_FAULT), reset_end,
                      reset_end + ((reset_end - read_edge) % 2 == 0 ? 4 : 3), 0);
    short_frame_checked();

    // The write is offered before clk_cfg stops, so that the slave sees it at its first edge
    phase = "both resets";
    arm_read_fault(RESET_BOTH_FAULT, 28, 100);
    both_resets_assert();
    issue_write(CONTROL_ADDRESS, BIST_START);
    wait_cycles(12);
    @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_release_cycle = cycle;
    cfg_release_cycle = cycle;
    reset_end = cycle + 2;
    wait_cycles(6);
    restart_cfg_rate_check();
    wait_agent();
    live.request_clear();
    reset_command_end(2, RESET_BOTH_FAULT, 0, reset_end, reset_end + 4, reset_end + 1);
    short_frame_checked();
    command_watch = 0;
  endtask

  // MAIN
  initial begin
    int seed;
    live = new();
    stimulus = new();
    for (int s = 0; s < 8; s++) begin
      tiles_seen[s] = 0;
      word_in_tile[s] = 0;
      mid_tile[s] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    power_on_reset();
    if (macro_faults::present != '1)
      fail($sformatf("fault-capable models in macros %h, expected all 16", macro_faults::present));
    case (test_name)
      "workload":       run_workload();
      "dense":          run_dense();
      "backpressure":   run_backpressure();
      "core_reset":     run_core_reset();
      "cfg_reset":      run_cfg_reset();
      "registers":      run_registers();
      "bist_midframe": begin
        march_windows();
        run_bist_midframe();
      end
      "clear_midframe": run_clear_midframe();
      "malformed":      run_malformed();
      "vectors":        run_vectors();
      "both_resets":    run_both_resets();
      "bist_fault":     run_bist_fault();
      "bist_schedule":  run_bist_schedule();
      "bist_handover":  run_bist_handover();
      "bist_held_results": run_bist_held_results();
      "bist_cut_frames":   run_bist_cut_frames();
      "bist_after_done":   run_bist_after_done();
      "bist_after_resets": run_bist_after_resets();
      default:          fail({"unknown test ", test_name});
    endcase

    // A second run in the same simulation keeps the list within the twelve runs that sign-off takes
    if ($value$plusargs("then=%s", test_name))
      case (test_name)
        "bist_schedule": run_bist_schedule();
        "bist_handover": run_bist_handover();
        "bist_held_results": run_bist_held_results();
        "bist_cut_frames":   run_bist_cut_frames();
        "bist_cut_held":     run_bist_cut_held();
        "bist_after_done":   run_bist_after_done();
        "bist_after_resets": run_bist_after_resets();
        default:         fail({"unknown test ", test_name});
      endcase
    finish_pass();
  end

endmodule
