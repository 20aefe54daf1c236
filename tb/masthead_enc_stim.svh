`ifndef MASTHEAD_ENC_STIM_SVH
`define MASTHEAD_ENC_STIM_SVH

// STIMULUS
// Tile contents and the s_axis beats that carry them
class stimulus_source;
  localparam int DECISION_LIMIT = 819;       // 0.8 decisions per count
  localparam int DECISION_HIGH = 768;        // 0.75 decisions per count

  bit [3:0]  band [8][1024];
  bit [33:0] beats [$];                      // {tuser, tlast, tdata}
  strip_reference probe;
  int high_tiles;
  int largest;

  function new();
    probe = new();
    high_tiles = 0;
    largest = 0;
    for (int s = 0; s < 8; s++)
      tile_empty(s);
  endfunction

  // TILE CONTENT
  function int tile_decisions(int strip);
    for (int i = 0; i < 1024; i++)
      probe.tile[i] = band[strip][i];
    return probe.count_decisions();
  endfunction

  function void tile_empty(int strip);
    for (int i = 0; i < 1024; i++)
      band[strip][i] = 0;
  endfunction

  // Isolated electron counts, mostly ones
  function void tile_sparse(int strip, int per_mille, int large_pct);
    for (int i = 0; i < 1024; i++)
      if ($urandom_range(999) < per_mille)
        band[strip][i] = $urandom_range(99) < large_pct ? 4'($urandom_range(15, 2)) : 4'd1;
      else
        band[strip][i] = 0;
  endfunction

  function void tile_dense(int strip, int lines);
    for (int i = 0; i < 1024; i++)
      band[strip][i] = i < 64 * lines ? 4'($urandom_range(15, 1)) : 4'd0;
  endfunction

  // Counts are taken out at random until the tile needs at most the given decisions
  function void tile_trim(int strip, int limit);
    int start;
    while (tile_decisions(strip) > limit) begin
      start = $urandom_range(1023);
      for (int i = 0; i < 1024; i++)
        if (band[strip][(start + i) % 1024] != 0) begin
          band[strip][(start + i) % 1024] = 0;
          break;
        end
    end
  endfunction

  function void fill_band(string kind);
    int decisions;
    for (int s = 0; s < 8; s++) begin
      case (kind)
        "light":
          tile_sparse(s, $urandom_range(30, 2), 10);
        "moderate":
          tile_sparse(s, $urandom_range(90, 10), 15);
        "workload":
          if ($urandom_range(99) < 60)
            tile_sparse(s, 125, 4);
          else
            tile_sparse(s, $urandom_range(90, 5), 8);
        "dense":
          tile_dense(s, 5);
        default:
          tile_empty(s);
      endcase
      if (kind != "dense")
        tile_trim(s, DECISION_LIMIT);
      decisions = tile_decisions(s);
      if (decisions >= DECISION_HIGH)
        high_tiles++;
      if (decisions > largest)
        largest = decisions;
    end
  endfunction

  // BEATS
  function bit [31:0] beat_data(int line, int beat);
    bit [31:0] data;
    for (int k = 0; k < 8; k++)
      data[4 * k +: 4] = band[beat / 8][(line % 16) * 64 + (beat % 8) * 8 + k];
    return data;
  endfunction

  function void push_beat(bit user, bit last, bit [31:0] data);
    beats.push_back({user, last, data});
  endfunction

  // Beats of a generated line; beats past the 64th carry random data
  function void push_span(int line, int first, int count, bit user, bit last);
    for (int b = first; b < first + count; b++)
      push_beat(user && b == first, last && b == first + count - 1, b < 64 ? beat_data(line, b) : $urandom());
  endfunction

  function void push_line(int line, int count, bit first_of_frame);
    push_span(line, 0, count, first_of_frame, 1'b1);
  endfunction

  function void push_band(bit first_of_frame);
    for (int line = 0; line < 16; line++)
      push_line(line, 64, first_of_frame && line == 0);
  endfunction

  // A frame of the given bands; fewer than 32 leave it to be cut by the next tuser
  function void push_frame(string kind, int bands);
    for (int p = 0; p < bands; p++) begin
      fill_band(kind);
      push_band(p == 0);
    end
  endfunction

  function void push_frame_start();
    push_beat(1'b1, 1'b0, 32'h0000_0300);
  endfunction

  function void push_outside(int count);
    for (int b = 0; b < count; b++)
      push_beat(1'b0, b % 7 == 6 || b == count - 1, $urandom());
  endfunction
endclass

`endif
