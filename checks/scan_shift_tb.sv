`timescale 1ns/1ps

// Scan shift through every chain of the stitched masthead_enc netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 32;       // bits checked at each output beyond the chain length

  real period_ns = 50.0;
  int  chain_length [CHAINS];
  bit  chain_inverted [CHAINS];

  // PORTS
  logic        clk_core = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire  [31:0] m_axis_tdata;
  wire  [2:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         cfg_clk;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;

  // The resets are held released while the chains shift.
  masthead_enc dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (1'b0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .cfg_clk        (cfg_clk),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain joined to another output, cut
  // short or lengthened by a cell shows a wrong bit within the extra bits.
  function automatic bit pattern(int chain, int position);
    logic [15:0] state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    for (int step = 0; step <= position; step++)
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return state[0];
  endfunction

  bit expected [CHAINS][];
  int longest = 0;

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge, half a period from the shift edges.
  initial begin
    int mismatches [CHAINS];
    int checked [CHAINS];
    int failures;
    int total;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      $fatal(1, "shift period %f ns", period_ns);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "plusarg chain_length_%0d is missing", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted))
        $fatal(1, "plusarg chain_inverted_%0d is missing", chain);
      if (chain_length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, chain_length[chain]);
      chain_inverted[chain] = inverted[0];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    total = longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = new[total];
      for (int position = 0; position < total; position++)
        expected[chain][position] = pattern(chain, position);
    end

    // The first bit is in place before the first rising edge, so bit k is taken at edge k and
    // reaches the output of a chain of length L after edge k + L - 1.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = expected[chain][0];
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
    join_none

    for (int step = 1; step <= total; step++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int source = step - chain_length[chain];
        if (source >= 0) begin
          automatic logic want = expected[chain][source] ^ chain_inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== want) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $error("chain %0d, shift %0d: scan_out is %b, expected %b (bit %0d of the pattern)",
                     chain, step, scan_out[chain], want, source);
          end
        end
        if (step < total)
          scan_in[chain] = expected[chain][step];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d wrong", chain, chain_length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < EXTRA_BITS)
        failures++;
    end
    if (failures > 0)
      $error("%0d of %0d chains failed the shift", failures, CHAINS);
    else
      $display("SCAN PASS %0d chains shifted over %0d cycles at %0.1f ns", CHAINS, total, period_ns);
    $finish;
  end

endmodule
