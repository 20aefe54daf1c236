`timescale 1ns/1ps

// Scan shift, capture and reset tests on the stitched masthead_enc netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 32;       // bits checked at each output beyond the chain length
  localparam int CAPTURE_CYCLES = 4;
  localparam int SHOWN = 3;             // failures printed of each kind

  real period_ns = 50.0;
  int  chain_length [CHAINS];
  bit  chain_inverted [CHAINS];
  int  longest = 0;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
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

  masthead_enc dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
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

  // Written by checks/scan_chains.py: MACROS, ENABLE_PINS, enable_name and enable_level.
  `include "macro_enables.svh"

  // FLOP TABLE
  // Position 0 is next to scan_in. The reset is 0 for no reset port, 1 for rst_core_n and 2 for
  // rst_cfg_n, and the cleared bit is what scan_out shows for the flop after its clear.
  int    flop_reset [CHAINS][];
  bit    flop_cleared [CHAINS][];
  string flop_name [CHAINS][];
  int    domain_size [3];

  function automatic int reset_code(string port);
    case (port)
      "-":          return 0;
      "rst_core_n": return 1;
      "rst_cfg_n":  return 2;
      default:      $fatal(1, "flop table names an unknown reset port %s", port);
    endcase
    return 0;
  endfunction

  task automatic read_flops(string path);
    int file;
    int chain;
    int position;
    int cleared;
    int rows = 0;
    string port;
    string name;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "flop table %s cannot be opened", path);
    for (int c = 0; c < CHAINS; c++) begin
      flop_reset[c] = new[chain_length[c]];
      flop_cleared[c] = new[chain_length[c]];
      flop_name[c] = new[chain_length[c]];
      for (int k = 0; k < chain_length[c]; k++)
        flop_reset[c][k] = -1;
    end
    while ($fscanf(file, "%d %d %s %d %s\n", chain, position, port, cleared, name) == 5) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= chain_length[chain])
        $fatal(1, "flop table row %0d: chain %0d position %0d lies outside the chains", rows + 1, chain, position);
      flop_reset[chain][position] = reset_code(port);
      flop_cleared[chain][position] = cleared[0];
      flop_name[chain][position] = name;
      domain_size[flop_reset[chain][position]]++;
      rows++;
    end
    if (!$feof(file))
      $fatal(1, "flop table %s: row %0d cannot be read", path, rows + 1);
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < chain_length[c]; k++)
        if (flop_reset[c][k] < 0)
          $fatal(1, "flop table %s has no row for chain %0d position %0d", path, c, k);
  endtask

  // CHAIN MODEL
  // Each chain is a ring of the bits that scan_out will show, 'x where unknown. Flop k sits at
  // (origin + k) % length, so a shift moves the origin back by one and puts the new bit there.
  // The tag says what a wrong bit means: 0 shifted data, 1 a missed clear, 2 a clear that should
  // not have happened. The source is the flop that held the bit at the reset.
  logic held [CHAINS][];
  byte  tag [CHAINS][];
  int   source [CHAINS][];
  int   origin [CHAINS];
  logic [15:0] sequence_state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [15:0] state = sequence_state[chain];
    sequence_state[chain] = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    return sequence_state[chain][0];
  endfunction

  // MACRO ENABLES
  // Sampled a quarter period before each rising edge, where the macros take them. Anything but 0
  // counts, since an unknown enable can start an access as well.
  int cycle = 0;
  int enable_count [ENABLE_PINS];
  int enables_in_shift = 0;
  int enables_in_capture = 0;
  int shift_cycles = 0;
  int capture_cycles = 0;

  task automatic count_enables();
    if (scan_en === 1'b1)
      shift_cycles++;
    else
      capture_cycles++;
    for (int pin = 0; pin < ENABLE_PINS; pin++)
      if (enable_level[pin] !== 1'b0) begin
        if (enables_in_shift + enables_in_capture < SHOWN)
          $error("%s cycle %0d: %s is %b", scan_en === 1'b1 ? "shift" : "capture", cycle,
                 enable_name[pin], enable_level[pin]);
        enable_count[pin]++;
        if (scan_en === 1'b1)
          enables_in_shift++;
        else
          enables_in_capture++;
      end
  endtask

  // Inputs change at the falling edge, and the task returns at the next one.
  task automatic clock_cycle();
    #(period_ns / 4.0);
    count_enables();
    #(period_ns / 4.0);
    clk_core = 1'b1;
    #(period_ns / 2.0);
    clk_core = 1'b0;
    cycle++;
  endtask

  // SHIFT
  int checked [CHAINS];
  int shifted_wrong [CHAINS];
  int missed_clears [3];
  int false_clears [3];
  int cleared_seen [3];
  int kept_seen [3];
  int reset_port = 0;

  function automatic string port_name(int code);
    case (code)
      1:       return "rst_core_n";
      2:       return "rst_cfg_n";
      default: return "no reset";
    endcase
  endfunction

  // Each cycle compares every scan_out with the last flop of its model. The next bit is the
  // complement of the flop's cleared bit where fill_uncleared is set, so that every clear shows,
  // and the chain's own sequence otherwise.
  task automatic shift(int cycles, bit fill_uncleared);
    scan_en = 1'b1;
    for (int step = 0; step < cycles; step++) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic int length = chain_length[c];
        automatic int last = (origin[c] + length - 1) % length;
        automatic int target = cycles - 1 - step;
        automatic bit bit_in;

        if (held[c][last] !== 1'bx) begin
          checked[c]++;
          if (scan_out[c] !== held[c][last]) begin
            automatic string flop = flop_name[c][source[c][last]];
            case (tag[c][last])
              1: begin
                if (missed_clears[reset_port] < SHOWN)
                  $error("%s: %s kept its bit (chain %0d)", port_name(reset_port), flop, c);
                missed_clears[reset_port]++;
              end
              2: begin
                if (false_clears[reset_port] < SHOWN)
                  $error("%s: %s changed (chain %0d)", port_name(reset_port), flop, c);
                false_clears[reset_port]++;
              end
              default: begin
                if (shifted_wrong[c] < SHOWN)
                  $error("chain %0d, cycle %0d: scan_out is %b, expected %b", c, cycle, scan_out[c],
                         held[c][last]);
                shifted_wrong[c]++;
              end
            endcase
          end
          else if (tag[c][last] == 1)
            cleared_seen[reset_port]++;
          else if (tag[c][last] == 2)
            kept_seen[reset_port]++;
        end

        if (fill_uncleared && target < length)
          bit_in = ~flop_cleared[c][target] ^ chain_inverted[c];
        else
          bit_in = next_bit(c);
        scan_in[c] = bit_in;
        origin[c] = last;
        held[c][last] = bit_in ^ chain_inverted[c];
        tag[c][last] = 0;
      end
      clock_cycle();
    end
  endtask

  // RESET TEST
  // The clock stays low, so the clear is the only event. In test mode clk_cfg follows clk_core,
  // and a capture edge would load the other domain as well.
  task automatic reset_test(int port);
    reset_port = port;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < chain_length[c]; k++) begin
        automatic int slot = (origin[c] + k) % chain_length[c];
        if (held[c][slot] === 1'bx)
          $fatal(1, "chain %0d position %0d holds no known bit before the reset test", c, k);
        source[c][slot] = k;
        if (flop_reset[c][k] == port) begin
          held[c][slot] = flop_cleared[c][k];
          tag[c][slot] = 1;
        end
        else
          tag[c][slot] = 2;
      end
    #(period_ns / 2.0);
    if (port == 1)
      rst_core_n = 1'b0;
    else
      rst_cfg_n = 1'b0;
    #(period_ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    #(period_ns / 2.0);
  endtask

  // CAPTURE
  // scan_en is low for a few clocks, and every flop then holds functional data.
  task automatic capture(int cycles);
    scan_en = 1'b0;
    repeat (cycles)
      clock_cycle();
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < chain_length[c]; k++) begin
        held[c][k] = 1'bx;
        tag[c][k] = 0;
      end
  endtask

  // SEQUENCE
  // Load with the chain check beyond each length, a reset test for each pin with the unload of
  // one loading the next, a load of the sequence and a capture, and a last unload.
  initial begin
    int failures;
    string flops_path;

    failures = 0;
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
    if (!$value$plusargs("flops=%s", flops_path))
      $fatal(1, "plusarg flops is missing");
    read_flops(flops_path);
    if (domain_size[1] == 0 || domain_size[2] == 0)
      $fatal(1, "the flop table has %0d flops on rst_core_n and %0d on rst_cfg_n", domain_size[1], domain_size[2]);
    if (MACROS < 1 || ENABLE_PINS < MACROS)
      $fatal(1, "%0d enable pins found on %0d macros", ENABLE_PINS, MACROS);

    for (int c = 0; c < CHAINS; c++) begin
      held[c] = new[chain_length[c]];
      tag[c] = new[chain_length[c]];
      source[c] = new[chain_length[c]];
      origin[c] = 0;
      sequence_state[c] = 16'hACE1 ^ (16'(c) * 16'h1F35);
    end

    shift(longest + EXTRA_BITS, 1'b1);
    reset_test(1);
    shift(longest, 1'b1);
    reset_test(2);
    shift(longest, 1'b0);
    reset_port = 0;
    capture(CAPTURE_CYCLES);
    shift(longest + EXTRA_BITS, 1'b0);

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d bits checked, %0d shifted wrong", chain, chain_length[chain],
               checked[chain], shifted_wrong[chain]);
      if (shifted_wrong[chain] > 0 || checked[chain] < 2 * EXTRA_BITS)
        failures++;
    end
    if (failures > 0)
      $error("%0d of %0d chains failed the shift", failures, CHAINS);

    for (int port = 1; port <= 2; port++) begin
      automatic int others = domain_size[0] + domain_size[1] + domain_size[2] - domain_size[port];
      $display("%s: %0d of %0d flops cleared, %0d of %0d others kept their bits", port_name(port),
               cleared_seen[port], domain_size[port], kept_seen[port], others);
      if (missed_clears[port] > 0 || false_clears[port] > 0) begin
        $error("%s: %0d flops of its domain missed the clear, %0d others changed", port_name(port),
               missed_clears[port], false_clears[port]);
        failures++;
      end
      else if (cleared_seen[port] != domain_size[port] || kept_seen[port] != others) begin
        $error("%s: the unload saw %0d cleared and %0d kept flops", port_name(port), cleared_seen[port],
               kept_seen[port]);
        failures++;
      end
    end

    for (int pin = 0; pin < ENABLE_PINS; pin++)
      if (enable_count[pin] > 0)
        $display("%s: on in %0d cycles", enable_name[pin], enable_count[pin]);
    $display("macro enables: %0d in %0d shift cycles, %0d in %0d capture cycles, over %0d pins of %0d macros",
             enables_in_shift, shift_cycles, enables_in_capture, capture_cycles, ENABLE_PINS, MACROS);
    if (enables_in_shift + enables_in_capture > 0) begin
      $error("macro enables reached the macros in test mode");
      failures++;
    end
    if (capture_cycles != CAPTURE_CYCLES)
      $error("%0d capture cycles run of %0d", capture_cycles, CAPTURE_CYCLES);

    if (failures == 0 && capture_cycles == CAPTURE_CYCLES)
      $display("SCAN PASS %0d chains over %0d cycles at %0.1f ns: shift, capture and both reset tests, no macro enable",
               CHAINS, cycle, period_ns);
    $finish;
  end

endmodule
