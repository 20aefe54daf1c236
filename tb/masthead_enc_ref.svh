`ifndef MASTHEAD_ENC_REF_SVH
`define MASTHEAD_ENC_REF_SVH

// MQ STATE TABLE
// ITU-T T.800, Annex C, Table C.2, packed as {Qe, NMPS, NLPS, SWITCH}
function automatic bit [28:0] mq_table_row(input int index);
  case (index)
    0:  return {16'h5601, 6'd1,  6'd1,  1'b1};
    1:  return {16'h3401, 6'd2,  6'd6,  1'b0};
    2:  return {16'h1801, 6'd3,  6'd9,  1'b0};
    3:  return {16'h0AC1, 6'd4,  6'd12, 1'b0};
    4:  return {16'h0521, 6'd5,  6'd29, 1'b0};
    5:  return {16'h0221, 6'd38, 6'd33, 1'b0};
    6:  return {16'h5601, 6'd7,  6'd6,  1'b1};
    7:  return {16'h5401, 6'd8,  6'd14, 1'b0};
    8:  return {16'h4801, 6'd9,  6'd14, 1'b0};
    9:  return {16'h3801, 6'd10, 6'd14, 1'b0};
    10: return {16'h3001, 6'd11, 6'd17, 1'b0};
    11: return {16'h2401, 6'd12, 6'd18, 1'b0};
    12: return {16'h1C01, 6'd13, 6'd20, 1'b0};
    13: return {16'h1601, 6'd29, 6'd21, 1'b0};
    14: return {16'h5601, 6'd15, 6'd14, 1'b1};
    15: return {16'h5401, 6'd16, 6'd14, 1'b0};
    16: return {16'h5101, 6'd17, 6'd15, 1'b0};
    17: return {16'h4801, 6'd18, 6'd16, 1'b0};
    18: return {16'h3801, 6'd19, 6'd17, 1'b0};
    19: return {16'h3401, 6'd20, 6'd18, 1'b0};
    20: return {16'h3001, 6'd21, 6'd19, 1'b0};
    21: return {16'h2801, 6'd22, 6'd19, 1'b0};
    22: return {16'h2401, 6'd23, 6'd20, 1'b0};
    23: return {16'h2201, 6'd24, 6'd21, 1'b0};
    24: return {16'h1C01, 6'd25, 6'd22, 1'b0};
    25: return {16'h1801, 6'd26, 6'd23, 1'b0};
    26: return {16'h1601, 6'd27, 6'd24, 1'b0};
    27: return {16'h1401, 6'd28, 6'd25, 1'b0};
    28: return {16'h1201, 6'd29, 6'd26, 1'b0};
    29: return {16'h1101, 6'd30, 6'd27, 1'b0};
    30: return {16'h0AC1, 6'd31, 6'd28, 1'b0};
    31: return {16'h09C1, 6'd32, 6'd29, 1'b0};
    32: return {16'h08A1, 6'd33, 6'd30, 1'b0};
    33: return {16'h0521, 6'd34, 6'd31, 1'b0};
    34: return {16'h0441, 6'd35, 6'd32, 1'b0};
    35: return {16'h02A1, 6'd36, 6'd33, 1'b0};
    36: return {16'h0221, 6'd37, 6'd34, 1'b0};
    37: return {16'h0141, 6'd38, 6'd35, 1'b0};
    38: return {16'h0111, 6'd39, 6'd36, 1'b0};
    39: return {16'h0085, 6'd40, 6'd37, 1'b0};
    40: return {16'h0049, 6'd41, 6'd38, 1'b0};
    41: return {16'h0025, 6'd42, 6'd39, 1'b0};
    42: return {16'h0015, 6'd43, 6'd40, 1'b0};
    43: return {16'h0009, 6'd44, 6'd41, 1'b0};
    44: return {16'h0005, 6'd45, 6'd42, 1'b0};
    45: return {16'h0001, 6'd45, 6'd43, 1'b0};
    46: return {16'h5601, 6'd46, 6'd46, 1'b0};
    default: return '0;
  endcase
endfunction

// STRIP REFERENCE
// One strip's tile coder with its 32 saved positions and restart mask
class strip_reference;
  bit [5:0]  saved_index [32][32];  // [position][context]
  bit        saved_mps   [32][32];
  bit [31:0] mask;

  bit [3:0]  tile [1024];            // counts in scan order
  bit [32:0] words [$];              // {end of tile, data}
  int        decisions;
  bit        count_only;
  string     model_error;

  bit [15:0] a;
  bit [31:0] c;
  int        ct;
  bit [7:0]  b;
  bit        hold_first;
  bit [7:0]  kept [$];
  bit [5:0]  index [32];
  bit        mps [32];

  function new();
    mask = '1;
    count_only = 0;
    model_error = "";
    for (int p = 0; p < 32; p++)
      for (int x = 0; x < 32; x++) begin
        saved_index[p][x] = 0;
        saved_mps[p][x] = 0;
      end
    for (int i = 0; i < 1024; i++)
      tile[i] = 0;
  endfunction

  function void core_reset();
    mask = '1;
  endfunction

  // BYTE OUTPUT
  function void emit(bit [7:0] value);
    if (hold_first)
      hold_first = 0;
    else
      kept.push_back(value);
  endfunction

  function void byte_out();
    bit [31:0] upper;
    if (b == 8'hFF) begin
      emit(b);
      upper = c >> 20;
      b = upper[7:0];
      c = c & 32'h000F_FFFF;
      ct = 7;
    end else if (c < 32'h0800_0000) begin
      emit(b);
      upper = c >> 19;
      b = upper[7:0];
      c = c & 32'h0007_FFFF;
      ct = 8;
    end else begin
      b = b + 8'd1;
      if (b == 8'hFF) begin
        c = c & 32'h07FF_FFFF;
        emit(b);
        upper = c >> 20;
        b = upper[7:0];
        c = c & 32'h000F_FFFF;
        ct = 7;
      end else begin
        emit(b);
        upper = (c & 32'h07FF_FFFF) >> 19;
        b = upper[7:0];
        c = c & 32'h0007_FFFF;
        ct = 8;
      end
    end
    if (upper > 255 && model_error == "")
      model_error = $sformatf("byte out of range %h", upper);
  endfunction

  function void renormalize();
    do begin
      a = a << 1;
      c = c << 1;
      ct = ct - 1;
      if (ct == 0)
        byte_out();
    end while (a[15] == 1'b0);
  endfunction

  // CODEMPS AND CODELPS
  function void code(int context_number, bit decision);
    bit [28:0] row;
    bit [15:0] qe;
    row = mq_table_row(index[context_number]);
    qe = row[28:13];
    a = a - qe;
    if (decision == mps[context_number]) begin
      if (a[15] == 1'b0) begin
        if (a < qe)
          a = qe;
        else
          c = c + {16'h0, qe};
        index[context_number] = row[12:7];
        renormalize();
      end else begin
        c = c + {16'h0, qe};
      end
    end else begin
      if (a < qe)
        c = c + {16'h0, qe};
      else
        a = qe;
      if (row[0])
        mps[context_number] = ~mps[context_number];
      index[context_number] = row[6:1];
      renormalize();
    end
  endfunction

  function void decide(int context_number, bit decision);
    decisions++;
    if (!count_only)
      code(context_number, decision);
  endfunction

  // BINARIZATION
  function void binarize();
    int last_nonzero;
    int run;
    int node;
    int size;
    int amplitude;
    int value;
    bit first;
    bit after_zrl;
    bit bit_value;
    bit more;

    last_nonzero = -1;
    for (int i = 0; i < 1024; i++)
      if (tile[i] != 0)
        last_nonzero = i;

    run = 0;
    first = 1;
    after_zrl = 0;
    for (int i = 0; i <= last_nonzero; i++) begin
      value = tile[i];
      if (value == 0) begin
        run++;
      end else begin
        while (run >= 16) begin
          decide(first ? 0 : 1, 0);
          decide(first ? 2 : (after_zrl ? 3 : 4), 1);
          first = 0;
          after_zrl = 1;
          run -= 16;
        end

        decide(first ? 0 : 1, 0);
        decide(first ? 2 : (after_zrl ? 3 : 4), 0);

        node = 1;
        for (int position = 3; position >= 0; position--) begin
          bit_value = (run >> position) & 1;
          decide(4 + node, bit_value);
          node = 2 * node + bit_value;
        end

        size = value >= 8 ? 4 : value >= 4 ? 3 : value >= 2 ? 2 : 1;
        for (int j = 1; j <= 3; j++) begin
          more = size > j;
          decide((run == 0 ? 19 : run < 4 ? 22 : 25) + j, more);
          if (!more)
            break;
        end

        amplitude = value - (1 << (size - 1));
        for (int i_bit = 0; i_bit < size - 1; i_bit++) begin
          bit_value = (amplitude >> (size - 2 - i_bit)) & 1;
          decide(size == 2 ? 29 : size == 3 ? 30 : 31, bit_value);
        end

        first = 0;
        after_zrl = 0;
        run = 0;
      end
    end

    decide(first ? 0 : 1, 1);
  endfunction

  function int count_decisions();
    count_only = 1;
    decisions = 0;
    binarize();
    count_only = 0;
    return decisions;
  endfunction

  // FLUSH
  function void flush();
    bit [31:0] temp;
    temp = c + {16'h0, a};
    c = c | 32'h0000_FFFF;
    if (c >= temp)
      c = c - 32'h0000_8000;
    c = c << ct;
    byte_out();
    c = c << ct;
    byte_out();
    if (b != 8'hFF)
      emit(b);
  endfunction

  // TILE
  // Codes tile[] at one position and leaves its words in words[]
  function void code_tile(int position, bit clear);
    bit [31:0] word;
    int count;

    if (clear)
      mask = '1;
    for (int x = 0; x < 32; x++) begin
      index[x] = mask[position] ? 6'd0 : saved_index[position][x];
      mps[x] = mask[position] ? 1'b0 : saved_mps[position][x];
    end
    mask[position] = 1'b0;

    a = 16'h8000;
    c = 0;
    ct = 12;
    b = 0;
    hold_first = 1;
    kept.delete();
    words.delete();
    decisions = 0;
    count_only = 0;

    binarize();
    flush();

    for (int x = 0; x < 32; x++) begin
      saved_index[position][x] = index[x];
      saved_mps[position][x] = mps[x];
    end

    count = kept.size();
    if (count == 0 && model_error == "")
      model_error = "tile coded to no byte";
    for (int i = 0; i < count; i += 4) begin
      word = 32'hFFFF_FFFF;
      for (int j = 0; j < 4; j++)
        if (i + j < count)
          word[31 - 8 * j -: 8] = kept[i + j];
      words.push_back({i + 4 >= count, word});
    end
  endfunction
endclass

// FRAME MODEL
// The distributor's frame rules on accepted beats, eight strips and their expected words
class frame_model;
  strip_reference strip [8];
  bit [32:0] expected [8][$];
  bit [3:0]  band [8][1024];

  bit frame_open;
  bit dropping;
  bit long_counted;
  bit outside_run;
  int line;
  int beat;

  bit clear_pending;
  bit frame_clear;
  int frame_count;
  int clear_frame;
  int short_lines;
  int long_lines;
  int cut_frames;
  int outside_runs;
  int tiles [8];
  longint decisions_coded [8];

  function new();
    for (int s = 0; s < 8; s++)
      strip[s] = new();
    core_reset();
  endfunction

  function void core_reset();
    for (int s = 0; s < 8; s++) begin
      strip[s].core_reset();
      expected[s].delete();
      tiles[s] = 0;
      decisions_coded[s] = 0;
      for (int i = 0; i < 1024; i++)
        band[s][i] = 0;
    end
    frame_open = 0;
    dropping = 0;
    long_counted = 0;
    outside_run = 0;
    line = 0;
    beat = 0;
    clear_pending = 0;
    frame_clear = 0;
    frame_count = 0;
    clear_frame = 0;
    clear_errors();
  endfunction

  function void clear_errors();
    short_lines = 0;
    long_lines = 0;
    cut_frames = 0;
    outside_runs = 0;
  endfunction

  function void request_clear();
    clear_pending = 1;
  endfunction

  // ERROR_COUNT as the register shows it
  function bit [31:0] error_register();
    return {saturate(outside_runs), saturate(cut_frames), saturate(long_lines), saturate(short_lines)};
  endfunction

  static function bit [7:0] saturate(int value);
    return value > 255 ? 8'd255 : value[7:0];
  endfunction

  function string model_error();
    for (int s = 0; s < 8; s++)
      if (strip[s].model_error != "")
        return strip[s].model_error;
    return "";
  endfunction

  function void commit(int position);
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 1024; i++) begin
        strip[s].tile[i] = band[s][i];
        band[s][i] = 0;
      end
      strip[s].code_tile(position, position == 0 && frame_clear);
      decisions_coded[s] += strip[s].decisions;
      foreach (strip[s].words[i])
        expected[s].push_back(strip[s].words[i]);
      tiles[s]++;
    end
  endfunction

  function void end_line();
    beat = 0;
    line++;
    if (line % 16 == 0)
      commit(line / 16 - 1);
    if (line == 512 && !dropping)
      frame_open = 0;
  endfunction

  function void write_beat(bit last, bit [31:0] data);
    int s;
    int base;
    s = beat / 8;
    base = (line % 16) * 64 + (beat % 8) * 8;
    for (int k = 0; k < 8; k++)
      band[s][base + k] = data[4 * k +: 4];
    if (last) begin
      if (beat < 63)
        short_lines++;
      end_line();
    end else if (beat == 63) begin
      dropping = 1;
      long_counted = 0;
      end_line();
    end else begin
      beat++;
    end
  endfunction

  // A long line 511 keeps the frame open until its tlast, with every band committed
  function void cut_frame();
    cut_frames++;
    for (int p = line / 16; p < 32; p++)
      commit(p);
    frame_open = 0;
  endfunction

  function void start_frame();
    if (frame_open)
      cut_frame();
    frame_open = 1;
    dropping = 0;
    outside_run = 0;
    line = 0;
    beat = 0;
    frame_clear = clear_pending;
    clear_pending = 0;
    if (frame_clear)
      clear_frame = frame_count;
    frame_count++;
  endfunction

  // One beat accepted on s_axis
  function void accept(bit user, bit last, bit [31:0] data);
    if (user) begin
      start_frame();
      write_beat(last, data);
    end else if (dropping) begin
      if (!long_counted)
        long_lines++;
      long_counted = 1;
      if (last) begin
        dropping = 0;
        if (line == 512)
          frame_open = 0;
      end
    end else if (!frame_open) begin
      if (!outside_run)
        outside_runs++;
      outside_run = 1;
    end else begin
      write_beat(last, data);
    end
  endfunction

  function int pending_words();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      total += expected[s].size();
    return total;
  endfunction
endclass

`endif
