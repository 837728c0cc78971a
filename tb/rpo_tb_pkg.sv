// Road profile testbench classes
package rpo_tb_pkg;

  import rpo_model_pkg::*;

  // Repeatable random numbers, independent of the simulator's seed
  class rpo_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Row content of a frame
  typedef enum int {
    ROW_ROAD,
    ROW_FLAT,
    ROW_NOVOTE,
    ROW_EDGES,
    ROW_SPREAD,
    ROW_CENTRE
  } row_kind_t;

  // How one frame is sent
  class frame_style;
    int beats_min = 4;
    int beats_max = 4;
    int gap_percent = 0;
    int blanking = 64;
    int road_top = 52 * 16;
    int road_bottom = 76 * 16;
    int lateral = 24;
    int noise = 12;
    int outlier_percent = 4;
    int flat_percent = 0;
    int novote_percent = 0;
    int edges_percent = 0;
    int spread_percent = 0;
    int config_percent = 0;
    int short_row = -1;
    int short_beats = 3;
    int restart_row = -1;
    int long_row = -1;
    int long_beats = 1300;
    row_kind_t long_kind = ROW_CENTRE;
    int last_row = 255;

    function frame_style copy();
      frame_style other;
      other = new();
      other.beats_min = beats_min;
      other.beats_max = beats_max;
      other.gap_percent = gap_percent;
      other.blanking = blanking;
      other.road_top = road_top;
      other.road_bottom = road_bottom;
      other.lateral = lateral;
      other.noise = noise;
      other.outlier_percent = outlier_percent;
      other.flat_percent = flat_percent;
      other.novote_percent = novote_percent;
      other.edges_percent = edges_percent;
      other.spread_percent = spread_percent;
      other.config_percent = config_percent;
      other.short_row = short_row;
      other.short_beats = short_beats;
      other.restart_row = restart_row;
      other.long_row = long_row;
      other.long_beats = long_beats;
      other.long_kind = long_kind;
      other.last_row = last_row;
      return other;
    endfunction
  endclass

  // Output scoreboard
  // Frames are matched in order. After an overrun a frame may be skipped, so every waiting frame
  // whose rows match so far stays a candidate.
  class rpo_scoreboard;
    rpo_frame expected[$];
    int candidates[$];
    bit allow_overrun;
    bit in_frame;
    int last_row;
    logic [63:0] last_data;
    int rows_in_frame;
    int rows_checked;
    int frames_out;
    int frames_cut;
    int frames_skipped;
    longint last_end_cycle;
    int worst_latency;
    int worst_interval;
    int intervals;
    int last_number;
    int last_latency;
    int last_skipped;
    bit last_after_cut;
    bit after_cut;
    longint first_cycle;
    longint last_first_cycle;
    string failure;

    function new();
      flush();
      rows_checked = 0;
      frames_out = 0;
      frames_cut = 0;
      frames_skipped = 0;
      worst_latency = 0;
      worst_interval = 0;
      intervals = 0;
      last_end_cycle = -1;
      last_number = -1;
      last_latency = 0;
      failure = "";
    endfunction

    function void flush();
      expected.delete();
      candidates.delete();
      after_cut = 0;
      in_frame = 0;
      rows_in_frame = 0;
      last_end_cycle = -1;
    endfunction

    function void add(rpo_frame frame);
      expected.push_back(frame);
    endfunction

    function int overruns();
      return frames_cut + frames_skipped;
    endfunction

    function string describe(logic [63:0] data);
      string text;
      text = "";
      for (int strip = 3; strip >= 0; strip--) begin
        text = {text, $sformatf(" %0d:%03h", data[16 * strip + 12 +: 4], data[16 * strip +: 12])};
      end
      return text;
    endfunction

    // Close the frame that the output chose, and count what it skipped
    function void retire(bit cut, longint cycle);
      int chosen;
      rpo_frame frame;
      chosen = candidates[0];
      frame = expected[chosen];
      frames_skipped += chosen;
      last_number = frame.number;
      last_latency = int'(cycle - frame.end_cycle);
      last_skipped = chosen;
      last_after_cut = after_cut;
      last_first_cycle = first_cycle;
      after_cut = cut;
      if (cut) begin
        frames_cut++;
      end else begin
        frames_out++;
        if (cycle - frame.end_cycle > worst_latency) begin
          worst_latency = int'(cycle - frame.end_cycle);
        end
      end
      if (last_end_cycle >= 0) begin
        intervals++;
        if (cycle - last_end_cycle > worst_interval) begin
          worst_interval = int'(cycle - last_end_cycle);
        end
      end
      last_end_cycle = cycle;
      for (int index = 0; index <= chosen; index++) begin
        void'(expected.pop_front());
      end
      candidates.delete();
      in_frame = 0;
      rows_in_frame = 0;
    endfunction

    // One output beat; returns 0 and sets failure on a mismatch
    function bit beat(logic [63:0] data, int row, bit last, longint cycle);
      int kept[$];
      if (!in_frame) begin
        if (row != 255 || last) begin
          failure = $sformatf("frame starts with row %0d, prof_last %0d", row, last);
          return 0;
        end
        if (expected.size() == 0) begin
          failure = $sformatf("row 255 sent with no complete frame waiting:%s", describe(data));
          return 0;
        end
        for (int index = 0; index < expected.size(); index++) begin
          if ((allow_overrun || index == 0) && expected[index].solution[255] === data) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() == 0) begin
          failure = $sformatf("frame %0d row 255: got%s, expected%s", expected[0].number,
                              describe(data), describe(expected[0].solution[255]));
          return 0;
        end
        in_frame = 1;
        first_cycle = cycle;
        last_row = 255;
        last_data = data;
        rows_in_frame = 1;
        rows_checked++;
        return 1;
      end

      // Closing beat of a frame cut by an overrun
      if (last && row == last_row && row != 0) begin
        if (data !== last_data) begin
          failure = $sformatf("closing beat of row %0d changes its data", row);
          return 0;
        end
        if (!allow_overrun) begin
          failure = $sformatf("frame %0d cut at row %0d without a stall", expected[candidates[0]].number, row);
          return 0;
        end
        retire(1, cycle);
        return 1;
      end

      if (row != last_row - 1) begin
        failure = $sformatf("row %0d follows row %0d", row, last_row);
        return 0;
      end
      if (last != (row == 0)) begin
        failure = $sformatf("row %0d has prof_last %0d", row, last);
        return 0;
      end
      foreach (candidates[index]) begin
        if (expected[candidates[index]].solution[row] === data) begin
          kept.push_back(candidates[index]);
        end
      end
      if (kept.size() == 0) begin
        failure = $sformatf("frame %0d row %0d: got%s, expected%s", expected[candidates[0]].number, row,
                            describe(data), describe(expected[candidates[0]].solution[row]));
        return 0;
      end
      candidates = kept;
      last_row = row;
      last_data = data;
      rows_in_frame++;
      rows_checked++;
      if (row == 0) begin
        if (candidates[0] > 0 && !allow_overrun) begin
          failure = "a frame was skipped without a stall";
          return 0;
        end
        retire(0, cycle);
      end
      return 1;
    endfunction
  endclass

endpackage
