// Checks the BIST operations at a macro's pins against March C- and the idle cycles around each
// change of the BIST enable, and gives the macro model the armed fault of its read data.
module macro_probe #(
  parameter bit TILE_BUFFER = 1'b0
) (
  input  logic        clk,
  input  logic        bist_enable,
  input  logic        access,           // any memory enable, functional or BIST
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  write_address,
  input  logic [7:0]  read_address,
  input  logic [31:0] write_data,
  output logic [31:0] fault_mask,
  output logic        fault_value
);
  string path;
  int    number = -1;

  // IDENTITY
  // The strip comes from the instance path, which has the same parts in the RTL and in the
  // flattened netlists.
  function automatic int strip_of(input string text);
    for (int i = 0; i + 9 < text.len(); i++)
      if (text.substr(i, i + 7) == "g_strip[" && text.getc(i + 9) == "]"
          && text.getc(i + 8) >= "0" && text.getc(i + 8) <= "7")
        return text.getc(i + 8) - "0";
    return -1;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL macro %0d (%s): %s (%0.3f ns)", number, path, message, $realtime);
    $fatal(1, "%s", message);
  endtask

  initial begin
    path = $sformatf("%m");
    if (strip_of(path) < 0 || !contains(path, TILE_BUFFER ? "u_tile_buffer" : "u_state_memory"))
      fail("no strip or memory in the instance path");
    number = 2 * strip_of(path) + (TILE_BUFFER ? 0 : 1);
    if (macro_faults::present[number])
      fail("two probes for one macro");
    macro_faults::present[number] = 1'b1;
  end

  // PIN HISTORY
  // Samples of the current and the two previous edges, newest in bit 0
  logic [2:0] enable_seen = '0;
  logic [2:0] access_seen = '0;
  logic [2:0] reset_seen = '0;
  int         edges_seen = 0;
  bit         check_next = 1'b0;
  bit         tracking = 1'b0;
  int         operations = 0;
  int         reads = 0;
  bit         read_edge = 1'b0;

  always @(posedge clk) begin
    bit        enable_change;
    bit        expected_write;
    bit [7:0]  expected_address;
    bit [31:0] expected_data;
    read_edge = 1'b0;
    if (!macro_faults::watching) begin
      edges_seen = 0;
      check_next = 1'b0;
      tracking = 1'b0;
    end else begin
      if (!macro_faults::reset_near && $isunknown({bist_enable, access, bist_write, bist_read}))
        fail("unknown enable at the macro pins");
      enable_seen = {enable_seen[1:0], bist_enable};
      access_seen = {access_seen[1:0], access};
      reset_seen = {reset_seen[1:0], macro_faults::reset_near};
      edges_seen++;
      enable_change = edges_seen >= 3 && enable_seen[1] != enable_seen[0];

      // IDLE AROUND THE ENABLE
      if (reset_seen != '0) begin
        check_next = 1'b0;
        tracking = 1'b0;
      end else begin
        if (check_next && access)
          fail("access in the second cycle after the BIST enable changed");
        check_next = 1'b0;
        if (enable_change) begin
          if (access_seen[2] || access_seen[1])
            fail($sformatf("access in the two cycles before the BIST enable went to %b", bist_enable));
          if (access)
            fail($sformatf("access in the first cycle after the BIST enable went to %b", bist_enable));
          check_next = 1'b1;
        end
      end

      // MARCH SEQUENCE
      if (reset_seen == '0 && enable_change && bist_enable) begin
        tracking = 1'b1;
        operations = 0;
        reads = 0;
        macro_faults::forced_reads[number] = 0;
      end
      if (tracking && bist_enable && (bist_write || bist_read)) begin
        if (bist_write && bist_read)
          fail("BIST read and write in one cycle");
        if (operations >= macro_faults::BIST_OPERATIONS)
          fail($sformatf("BIST operation %0d, beyond the %0d of March C-", operations + 1,
                         macro_faults::BIST_OPERATIONS));
        macro_faults::march_operation(operations, expected_write, expected_address, expected_data);
        if (bist_write != expected_write)
          fail($sformatf("BIST operation %0d is a %0s, March C- has a %0s", operations,
                         bist_write ? "write" : "read", expected_write ? "write" : "read"));
        if ((bist_write ? write_address : read_address) != expected_address)
          fail($sformatf("BIST operation %0d at address %h, expected %h", operations,
                         bist_write ? write_address : read_address, expected_address));
        if (bist_write && write_data != expected_data)
          fail($sformatf("BIST operation %0d writes %h, expected %h", operations, write_data, expected_data));
        operations++;
        if (bist_read) begin
          reads++;
          read_edge = 1'b1;
        end
      end
      if (tracking && enable_change && !bist_enable) begin
        if (operations != macro_faults::BIST_OPERATIONS)
          fail($sformatf("BIST enable fell after %0d operations, March C- has %0d", operations,
                         macro_faults::BIST_OPERATIONS));
        macro_faults::reads[number] = reads;
        tracking = 1'b0;
      end
    end
  end

  // FAULT
  // Set at the falling edge, so the word of a read in the window is forced for the edge at
  // which the memory wrapper registers it, and no earlier word.
  initial begin
    fault_mask = '0;
    fault_value = 1'b0;
  end

  always @(negedge clk) begin
    logic [31:0] mask;
    logic        value;
    mask = '0;
    value = 1'b0;
    if (number >= 0 && macro_faults::armed[number] && tracking && bist_enable
        && reads >= macro_faults::first_read[number] && reads <= macro_faults::last_read[number]) begin
      mask = 32'(1) << macro_faults::stuck_bit[number];
      value = macro_faults::stuck_value[number];
      if (read_edge)
        macro_faults::forced_reads[number]++;
    end
    fault_mask = mask;
    fault_value = value;
  end

endmodule
