// Top level of the sparse-frame entropy encoder.
module masthead_enc #(
  parameter int MERGE_DEPTH = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,

  output logic        cfg_clk,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int STRIPS = 8;

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic core_rst_n;
  logic cfg_rst_n;
  logic core_in_reset;

  // distributor to strips
  logic [STRIPS-1:0]       strip_wr_en;
  logic [STRIPS-1:0][7:0]  strip_wr_addr;
  logic [STRIPS-1:0][31:0] strip_wr_data;
  logic [STRIPS-1:0]       strip_commit;
  logic [STRIPS-1:0]       strip_commit_half;
  logic [STRIPS-1:0][4:0]  strip_commit_pos;
  logic [STRIPS-1:0]       strip_commit_clear;
  logic [STRIPS-1:0]       strip_commit_empty;
  logic [STRIPS-1:0][9:0]  strip_commit_last;
  logic [STRIPS-1:0]       strip_release_valid;
  logic [STRIPS-1:0]       strip_release_half;
  logic [STRIPS-1:0]       strip_idle;

  // strips to merger
  logic [STRIPS-1:0]       strip_out_valid;
  logic [STRIPS-1:0]       strip_out_ready;
  logic [STRIPS-1:0][31:0] strip_out_data;
  logic [STRIPS-1:0]       strip_out_last;

  // BIST
  logic                    bist_hold;
  logic                    input_stopped;
  logic                    input_drained;
  logic [STRIPS/2-1:0]     group_start;      // BIST start of strips g and 7 - g
  logic                    bist_restart;
  logic [STRIPS-1:0]       strip_bist_done;
  logic [STRIPS-1:0][1:0]  strip_bist_fail;
  logic                    bist_pending;
  logic                    bist_busy;
  logic                    bist_done;
  logic [15:0]             bist_result;
  logic [16:0]             bist_previous;

  // commands and status
  logic                    clear_req;
  logic                    clear_ack;
  logic                    bist_req;
  logic                    bist_ack;
  logic                    error_clear_req;
  logic                    error_clear_ack;
  logic                    busy;
  logic                    frame_open;
  logic                    clear_pending;
  logic [31:0]             frame_count;
  logic [31:0]             clear_frame;
  logic [31:0]             error_count;
  logic [31:0]             stall_count;

  clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (test_mode),
    .clk_cfg       (clk_cfg),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .core_in_reset (core_in_reset)
  );

  // INPUT STREAM
  distributor u_distributor (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .strip_wr_en         (strip_wr_en),
    .strip_wr_addr       (strip_wr_addr),
    .strip_wr_data       (strip_wr_data),
    .strip_commit        (strip_commit),
    .strip_commit_half   (strip_commit_half),
    .strip_commit_pos    (strip_commit_pos),
    .strip_commit_clear  (strip_commit_clear),
    .strip_commit_empty  (strip_commit_empty),
    .strip_commit_last   (strip_commit_last),
    .strip_release_valid (strip_release_valid),
    .strip_release_half  (strip_release_half),
    .strip_idle          (strip_idle),
    .clear_req           (clear_req),
    .clear_ack           (clear_ack),
    .error_clear_req     (error_clear_req),
    .error_clear_ack     (error_clear_ack),
    .bist_hold           (bist_hold),
    .input_stopped       (input_stopped),
    .input_drained       (input_drained),
    .bist_restart        (bist_restart),
    .frame_open          (frame_open),
    .clear_pending       (clear_pending),
    .frame_count         (frame_count),
    .clear_frame         (clear_frame),
    .error_count         (error_count),
    .stall_count         (stall_count)
  );

  // STRIPS
  for (genvar s = 0; s < STRIPS; s++) begin : g_strip
    strip #(
      .MERGE_DEPTH (MERGE_DEPTH)
    ) u_strip (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .wr_en         (strip_wr_en[s]),
      .wr_addr       (strip_wr_addr[s]),
      .wr_data       (strip_wr_data[s]),
      .commit        (strip_commit[s]),
      .commit_half   (strip_commit_half[s]),
      .commit_pos    (strip_commit_pos[s]),
      .commit_clear  (strip_commit_clear[s]),
      .commit_empty  (strip_commit_empty[s]),
      .commit_last   (strip_commit_last[s]),
      .release_valid (strip_release_valid[s]),
      .release_half  (strip_release_half[s]),
      .strip_idle    (strip_idle[s]),
      .out_valid     (strip_out_valid[s]),
      .out_ready     (strip_out_ready[s]),
      .out_data      (strip_out_data[s]),
      .out_last      (strip_out_last[s]),
      .bist_start    (group_start[s < STRIPS / 2 ? s : STRIPS - 1 - s]),
      .bist_done     (strip_bist_done[s]),
      .bist_fail     (strip_bist_fail[s])
    );
  end

  // OUTPUT STREAM
  merger u_merger (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (strip_out_valid),
    .in_ready      (strip_out_ready),
    .in_data       (strip_out_data),
    .in_last       (strip_out_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // MEMORY BIST
  mbist_control u_mbist_control (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .bist_hold       (bist_hold),
    .input_drained   (input_drained),
    .frame_open      (frame_open),
    .strip_idle      (strip_idle),
    .group_start     (group_start),
    .strip_bist_done (strip_bist_done),
    .strip_bist_fail (strip_bist_fail),
    .bist_restart    (bist_restart),
    .bist_pending    (bist_pending),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_previous   (bist_previous),
    .busy            (busy)
  );

  // REGISTERS
  axil_regs u_axil_regs (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .bist_req        (bist_req),
    .bist_ack        (bist_ack),
    .error_clear_req (error_clear_req),
    .error_clear_ack (error_clear_ack),
    .core_in_reset   (core_in_reset),
    .busy            (busy),
    .clear_pending   (clear_pending),
    .bist_pending    (bist_pending),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_previous   (bist_previous),
    .frame_open      (frame_open),
    .frame_count     (frame_count),
    .clear_frame     (clear_frame),
    .error_count     (error_count),
    .stall_count     (stall_count)
  );

  // The chains are stitched after placement.
  assign scan_out = '0;

endmodule
