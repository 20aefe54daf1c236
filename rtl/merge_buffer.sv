// Word queue between a tile coder and the merger, held in clock-gated flops.
module merge_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic                    empty;

  logic                    push;
  logic                    pop;
  logic [COUNT_BITS-1:0]   count_next;

  logic [DEPTH-1:0]        word_write;
  logic [DEPTH-1:0]        word_clk;
  logic [32:0]             words [DEPTH];    // last flag and data

  assign push = in_valid & ~full;
  assign pop = out_ready & ~empty;

  // STORAGE
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    assign word_write[index] = push & (write_pointer == POINTER_BITS'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[index])
    );

    logic [32:0] word;

    always_ff @(posedge word_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= {in_last, in_data};
      end
    end

    assign words[index] = word;
  end

  // POINTERS AND FLAGS
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      full <= (count_next == COUNT_BITS'(DEPTH));
      empty <= (count_next == '0);
    end
  end

  // OUTPUT
  assign in_ready = ~full;
  assign out_valid = ~empty;
  assign out_data = words[read_pointer][31:0];
  assign out_last = words[read_pointer][32];

endmodule
