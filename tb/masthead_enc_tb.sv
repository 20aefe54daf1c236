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
  localparam bit [31:0] ID_VALUE = 32'h4D45_4E43;

  localparam bit [31:0] STATS_CLEAR = 32'h1;
  localparam bit [31:0] BIST_START  = 32'h2;
  localparam bit [31:0] ERROR_CLEAR = 32'h4;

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
  realtime   last_cfg_edge = 0;
  bit        cfg_edge_seen = 1'b0;
  longint    last_cfg_edge_cycle = 0;

  longint    stall_at_read = 0;
  bit        read_outstanding = 1'b0;
  bit        write_outstanding = 1'b0;
  bit        bvalid_held = 1'b0;
  bit        rvalid_held = 1'b0;
  bit [31:0] rdata_held = '0;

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
    macro_faults::reset_near = !rst_core_n || cycle - core_release_cycle <= 4;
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
    if (write_taken)
      write_outstanding = 1;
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
    if (read_taken)
      read_outstanding = 1;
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
    stimulus.push_frame("moderate", 2);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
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
    pulse_core_reset(10);
    wait_cycles(10);
    read_expect(STATUS_ADDRESS, 0);
    read_expect(BIST_RESULT_ADDRESS, 0);
    wait_cycles(6000);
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
    stimulus.push_frame("moderate", 2);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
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
    watchdog_cycles = 40000;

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
    stimulus.push_frame("moderate", 2);
    stimulus.push_frame_start();
    wait_input_done();
    wait_output_done();
    registers_expect_model();
    read_expect(STATUS_ADDRESS, BIST_DONE | BIST_FAIL, BIST_DONE | BIST_FAIL | BIST_BUSY | BIST_PENDING);
    read_expect(BIST_RESULT_ADDRESS, 16'(1) << STUCK_STATE_MEMORY);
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
      "bist_midframe":  run_bist_midframe();
      "clear_midframe": run_clear_midframe();
      "malformed":      run_malformed();
      "vectors":        run_vectors();
      "both_resets":    run_both_resets();
      "bist_fault":     run_bist_fault();
      default:          fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end

endmodule
