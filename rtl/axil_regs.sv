// AXI4-Lite register slave on clk_cfg with the command handshakes to the core.
module axil_regs (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        clear_req,
  input  logic        clear_ack,
  output logic        bist_req,
  input  logic        bist_ack,
  output logic        error_clear_req,
  input  logic        error_clear_ack,

  input  logic        core_in_reset,
  input  logic        busy,
  input  logic        clear_pending,
  input  logic        bist_pending,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [15:0] bist_result,
  input  logic [16:0] bist_previous,
  input  logic        frame_open,
  input  logic [31:0] frame_count,
  input  logic [31:0] clear_frame,
  input  logic [31:0] error_count,
  input  logic [31:0] stall_count
);

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_BIST_RESULT = 10'h003;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h004;
  localparam logic [9:0] WORD_CLEAR_FRAME = 10'h005;
  localparam logic [9:0] WORD_ERROR_COUNT = 10'h006;
  localparam logic [9:0] WORD_STALL_COUNT = 10'h007;
  localparam logic [9:0] WORD_BIST_PREVIOUS = 10'h008;

  localparam logic [31:0] BLOCK_ID = 32'h4D45_4E43;

  // command bits: 0 STATS_CLEAR, 1 BIST_START, 2 ERROR_CLEAR
  localparam int COMMANDS = 3;

  logic                write_ready;
  logic                write_accept;
  logic [COMMANDS-1:0] write_command;   // CONTROL byte 0 of the write being offered
  logic                read_ready;
  logic                read_accept;
  logic [9:0]          read_word;
  logic [31:0]         read_value;

  logic [COMMANDS-1:0] command_pending;
  logic [COMMANDS-1:0] command_req;
  logic [COMMANDS-1:0] command_ack;
  logic [COMMANDS-1:0] command_new;
  logic [COMMANDS-1:0] command_taken;
  logic                core_reset_seen;
  logic                core_reset_rise;
  logic                core_running;

  logic [7:0]          status;

  // WRITE CHANNEL
  // Ready is raised for one cycle once both valids are seen, so the address
  // and data are taken from flops loaded in the cycle before the accept.
  assign write_accept = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_command <= '0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && (!s_axil_bvalid || s_axil_bready);

      if (s_axil_awvalid && s_axil_wvalid && !write_ready) begin
        if (s_axil_awaddr[11:2] == WORD_CONTROL && s_axil_wstrb[0])
          write_command <= s_axil_wdata[COMMANDS-1:0];
        else
          write_command <= '0;
      end

      if (write_accept)
        s_axil_bvalid <= 1'b1;
      else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  // READ CHANNEL
  assign read_accept = read_ready && s_axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_word <= '0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && (!s_axil_rvalid || s_axil_rready);

      if (s_axil_arvalid && !read_ready)
        read_word <= s_axil_araddr[11:2];

      if (read_accept) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;

  // COMMAND HANDSHAKES
  // A request rises only while its acknowledge is low, so a command written
  // during the return phase of the previous one is held in command_pending
  // and never merged with a command that the core has already taken.
  assign command_ack = {error_clear_ack, bist_ack, clear_ack};
  assign command_new = write_accept ? write_command : '0;
  assign command_taken = command_req & command_ack;
  assign core_reset_rise = core_in_reset && !core_reset_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
      command_pending <= '0;
      command_req <= '0;
    end else begin
      core_reset_seen <= core_in_reset;

      if (core_reset_rise) begin
        command_pending <= command_new;
        command_req <= '0;
      end else begin
        command_pending <= command_new | (command_pending & ~command_taken);
        command_req <= ~command_ack & (command_req | command_pending | command_new);
      end
    end
  end

  assign clear_req = command_req[0];
  assign bist_req = command_req[1];
  assign error_clear_req = command_req[2];

  // STATUS
  // A command still held here counts as pending and busy, except while the
  // core is in reset, when every core bit reads as its reset value.
  assign core_running = !core_in_reset;

  assign status[0] = busy || (command_pending[1] && core_running);
  assign status[1] = clear_pending || (command_pending[0] && core_running);
  assign status[2] = bist_pending || (command_pending[1] && core_running);
  assign status[3] = bist_busy;
  assign status[4] = bist_done;
  assign status[5] = |bist_result;
  assign status[6] = core_in_reset;
  assign status[7] = frame_open;

  // READ MUX
  always_comb begin
    case (read_word)
      WORD_ID:          read_value = BLOCK_ID;
      WORD_CONTROL:     read_value = {{(32 - COMMANDS){1'b0}}, command_pending};
      WORD_STATUS:      read_value = {24'h0, status};
      WORD_BIST_RESULT: read_value = {16'h0, bist_result};
      WORD_FRAME_COUNT: read_value = frame_count;
      WORD_CLEAR_FRAME: read_value = clear_frame;
      WORD_ERROR_COUNT: read_value = error_count;
      WORD_STALL_COUNT: read_value = stall_count;
      WORD_BIST_PREVIOUS: read_value = {15'h0, bist_previous};
      default:          read_value = '0;
    endcase
  end

  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_ready && s_axil_bvalid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_ready && s_axil_rvalid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (command_req & ~command_pending) == '0);

endmodule
