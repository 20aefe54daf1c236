`timescale 1ns/1ps

// Four-state reset check of masthead_enc: no control output is unknown once a reset has acted.
module reset_x_tb;

  // TIMING
  localparam int RESET_CYCLES = 8;        // longer than the three-cycle minimum pulse
  localparam int SETTLE_CYCLES = 6;       // synchronizer and clk_cfg phase after the resets are asserted
  localparam int WINDOW_CYCLES = 300;     // checked cycles after each release
  localparam int WATCHDOG_CYCLES = 2000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  real period_ns = 6.25;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_cfg_n = 1'b0;

  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;

  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tuser;
  wire         m_axis_tlast;

  wire         cfg_clk;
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

  // CONTROL OUTPUTS
  // Read and stream data may stay unknown, since the read registers of the macros have no reset.
  wire [31:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp, cfg_clk, scan_out};

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
    if ($isunknown(m_axis_tuser)) names = {names, " m_axis_tuser"};
    if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
    if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
    if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
    if ($isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
    if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
    if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
    if ($isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    if ($isunknown(cfg_clk)) names = {names, " cfg_clk"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      $fatal(1, "clock period %f ns", period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // X MONITOR
  // Outputs are sampled a quarter period after each clock edge, so both phases of cfg_clk are
  // seen and every output has settled.
  bit     checking = 1'b0;
  longint samples = 0;
  int     failures = 0;

  always @(clk_core) begin
    #(period_ns / 4.0);
    if (checking) begin
      samples++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 10)
          $error("cycle %0d: unknown control outputs:%s", cycle, unknown_names());
      end
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    $fatal(1, "watchdog: the run did not finish in %0d cycles", WATCHDOG_CYCLES);
  end

  // REGISTER READ WHILE THE CORE IS IN RESET
  task automatic read_status(output bit answered);
    answered = 1'b0;
    @(posedge cfg_clk);
    s_axil_araddr <= STATUS_ADDRESS;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    for (int i = 0; i < 16; i++) begin
      @(posedge cfg_clk);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
      if (s_axil_rvalid === 1'b1) begin
        answered = 1'b1;
        break;
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  // STREAM BEATS WHILE THE REGISTERS ARE IN RESET
  task automatic send_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= (beat == 0);
      s_axis_tdata <= 32'h0000_0100 << (beat % 24);
      @(posedge clk_core);
      while (s_axis_tready !== 1'b1)
        @(posedge clk_core);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'b0;
    s_axis_tdata <= '0;
  endtask

  // SEQUENCE
  initial begin
    bit answered;

    // both resets from time 0
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    // core reset alone, registers running
    rst_core_n <= 1'b0;
    fork
      read_status(answered);
      repeat (RESET_CYCLES) @(posedge clk_core);
    join
    if (!answered)
      $error("no read response while the core was in reset");
    rst_core_n <= 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    // register reset alone, stream running
    @(posedge clk_core);
    rst_cfg_n <= 1'b0;
    send_beats(RESET_CYCLES + 4);
    rst_cfg_n <= 1'b1;
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    checking = 1'b0;
    if (failures > 0)
      $error("%0d of %0d samples had unknown control outputs", failures, samples);
    else
      $display("RESET-X PASS %0d samples over %0d cycles", samples, cycle);
    $finish;
  end

endmodule
