// MACRO FAULTS
// A macro's number is its bit in BIST_RESULT: 2s for the tile buffer of strip s, 2s + 1 for
// its state memory.
package macro_faults;
  localparam int MACROS = 16;
  localparam int BIST_READS = 2560;
  localparam int BIST_OPERATIONS = 5120;

  // set by the bench
  bit [MACROS-1:0] armed = '0;
  int  stuck_bit [MACROS] = '{default: 0};
  bit  stuck_value [MACROS] = '{default: 0};
  int  first_read [MACROS] = '{default: 0};     // BIST reads count from 1 at each rise of the enable
  int  last_read [MACROS] = '{default: 0};
  bit  watching = 1'b0;
  bit  reset_near = 1'b0;

  // set by the macro models
  bit [MACROS-1:0] present = '0;
  int  reads [MACROS] = '{default: 0};
  int  forced_reads [MACROS] = '{default: 0};

  // March C- over 256 words, background 0x00000000 and then 0x55555555. Each background takes
  // 2,560 operations: 256 writes, four elements of a read and a write per word, 256 reads.
  function automatic void march_operation(input int index, output bit write, output bit [7:0] address,
                                          output bit [31:0] data);
    int background;
    int offset;
    int element;
    int count;
    bit polarity;
    background = index / 2560;
    offset = index % 2560;
    if (offset < 256) begin
      element = 0;
      count = offset;
      write = 1'b1;
    end else if (offset < 2304) begin
      element = 1 + (offset - 256) / 512;
      count = ((offset - 256) % 512) / 2;
      write = offset % 2 == 1;
    end else begin
      element = 5;
      count = offset - 2304;
      write = 1'b0;
    end
    address = element >= 3 ? 8'(255 - count) : 8'(count);
    polarity = write ? element % 2 == 1 : element % 2 == 0;
    data = {16{background == 1 ? {polarity, ~polarity} : {polarity, polarity}}};
  endfunction

  // Expected word of BIST read number 1 to 2,560
  function automatic bit [31:0] march_read_data(input int read);
    int index;
    int offset;
    bit write;
    bit [7:0] address;
    bit [31:0] data;
    offset = (read - 1) % 1280;
    index = (read - 1) / 1280 * 2560 + (offset < 1024 ? 256 + 2 * offset : 2304 + offset - 1024);
    march_operation(index, write, address, data);
    return data;
  endfunction
endpackage
