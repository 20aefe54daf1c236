`timescale 1ns/1ps

// Release RTL run beside masthead_enc from the same inputs, stopped at the first difference.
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

  // READ MUX INPUTS OF THE DESIGN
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

  // MACRO FAULTS
  // The bench arms its read faults in the design's macro models only. Each macro of the copy
  // takes the mask and value of its twin, so a BIST run with faults reads the same words on
  // both sides.
  for (genvar s = 0; s < STRIPS; s++) begin : g_fault
    always @(masthead_enc.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_mask
             or masthead_enc.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_value) begin
      u_reference.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_mask =
        masthead_enc.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_mask;
      u_reference.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_value =
        masthead_enc.g_strip[s].u_strip.u_tile_buffer.u_macro.fault_value;
    end

    always @(masthead_enc.g_strip[s].u_strip.u_state_memory.u_macro.fault_mask
             or masthead_enc.g_strip[s].u_strip.u_state_memory.u_macro.fault_value) begin
      u_reference.g_strip[s].u_strip.u_state_memory.u_macro.fault_mask =
        masthead_enc.g_strip[s].u_strip.u_state_memory.u_macro.fault_mask;
      u_reference.g_strip[s].u_strip.u_state_memory.u_macro.fault_value =
        masthead_enc.g_strip[s].u_strip.u_state_memory.u_macro.fault_value;
    end
  end

  // REGISTER WORDS
  // The words that the read mux of each copy would return, for every readable address
  logic [31:0] words [8];
  logic [31:0] reference_words [8];
  string       word_names [8] = '{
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

  // COMPARISON
  real    period_ns = 6.25;
  longint cycle = 0;
  longint samples = 0;
  int     differences = 0;
  bit     failed = 1'b0;
  string  sample_phase;
  longint unknown_samples [string];

  initial void'($value$plusargs("period_ns=%f", period_ns));

  function automatic string hex(input logic [31:0] value, input int bits);
    string text = $sformatf("%h", value);
    return $sformatf("%0d'h%s", bits, text.substr(8 - (bits + 3) / 4, 7));
  endfunction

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

  task automatic compare_all(input string phase);
    sample_phase = phase;
    samples++;

    compare("s_axis_tready", s_axis_tready, reference_s_axis_tready, 1);
    compare("m_axis_tvalid", m_axis_tvalid, reference_m_axis_tvalid, 1);
    compare("m_axis_tdata", m_axis_tdata, reference_m_axis_tdata, 32);
    compare("m_axis_tuser", m_axis_tuser, reference_m_axis_tuser, 3);
    compare("m_axis_tlast", m_axis_tlast, reference_m_axis_tlast, 1);
    compare("cfg_clk", cfg_clk, reference_cfg_clk, 1);
    compare("s_axil_awready", s_axil_awready, reference_s_axil_awready, 1);
    compare("s_axil_wready", s_axil_wready, reference_s_axil_wready, 1);
    compare("s_axil_bvalid", s_axil_bvalid, reference_s_axil_bvalid, 1);
    compare("s_axil_bresp", s_axil_bresp, reference_s_axil_bresp, 2);
    compare("s_axil_arready", s_axil_arready, reference_s_axil_arready, 1);
    compare("s_axil_rvalid", s_axil_rvalid, reference_s_axil_rvalid, 1);
    compare("s_axil_rdata", s_axil_rdata, reference_s_axil_rdata, 32);
    compare("s_axil_rresp", s_axil_rresp, reference_s_axil_rresp, 2);
    compare("scan_out", scan_out, reference_scan_out, 16);
    for (int word = 0; word < 8; word++)
      compare({"register ", word_names[word]}, words[word], reference_words[word], 32);

    if (differences > 0 && !failed) begin
      failed = 1'b1;
      $fatal(1, "LOCKSTEP FAIL first difference in cycle %0d, %0d of 23 signals", cycle, differences);
    end
  endtask

  // Both copies are sampled a quarter period after each edge of clk_core. The bench drives its
  // inputs at the falling edge and its resets at 0.2 to 0.6 of a period after the rising edge, so
  // no sample races an input. The high-phase sample sees cfg_clk high.
  always @(posedge clk_core) begin
    cycle++;
    #(period_ns / 4.0) compare_all("high");
  end

  always @(negedge clk_core)
    #(period_ns / 4.0) compare_all("low");

  // RESULT
  final begin
    if (!failed && cycle > 0) begin
      foreach (unknown_samples[name])
        $display("LOCKSTEP INFO %s carried X on both sides in %0d samples", name, unknown_samples[name]);
      $display("LOCKSTEP PASS %0d cycles of clk_core compared, %0d samples of 23 signals", cycle, samples);
    end
  end

endmodule

bind masthead_enc lockstep_check #(
  .MERGE_DEPTH (MERGE_DEPTH)
) u_lockstep (
  .*,
  .id_value        (u_axil_regs.BLOCK_ID),
  .command_pending (u_axil_regs.command_pending),
  .status          (u_axil_regs.status),
  .bist_result     (u_axil_regs.bist_result),
  .frame_count     (u_axil_regs.frame_count),
  .clear_frame     (u_axil_regs.clear_frame),
  .error_count     (u_axil_regs.error_count),
  .stall_count     (u_axil_regs.stall_count)
);
