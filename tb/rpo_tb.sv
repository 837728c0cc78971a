// Road profile top-level testbench
`timescale 1ns / 1ps
module rpo_tb;

  import rpo_model_pkg::*;
  import rpo_tb_pkg::*;

  logic clk;
  logic rst_n;
  logic disp_valid;
  logic [47:0] disp_data;
  logic disp_sof;
  logic disp_eol;
  logic disp_cfg;
  logic prof_valid;
  logic prof_ready;
  logic [63:0] prof_data;
  logic [7:0] prof_row;
  logic prof_last;
  logic stat_busy;
  logic stat_done;
  logic [3:0] stat_error;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  rpo_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .disp_sof(disp_sof),
    .disp_eol(disp_eol),
    .disp_cfg(disp_cfg),
    .prof_valid(prof_valid),
    .prof_ready(prof_ready),
    .prof_data(prof_data),
    .prof_row(prof_row),
    .prof_last(prof_last),
    .stat_busy(stat_busy),
    .stat_done(stat_done),
    .stat_error(stat_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    period_ns = 7.407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench state
  rpo_stream model;
  rpo_scoreboard board;
  rpo_random junk;
  rpo_random ready_random;
  string test_name;
  int seed;
  longint max_cycles;
  bit hold_reset;
  bit idle_junk;
  int ready_mode;
  int ready_percent;
  bit failed;

  // Monitor state
  bit checks_on;
  int low_count;
  bit prev_valid;
  bit prev_ready;
  logic [63:0] prev_data;
  logic [7:0] prev_row;
  bit prev_last;
  bit prev_done;
  logic [3:0] prev_error;
  longint done_due[$];
  longint end_cycle_of[int];
  longint done_cycle_of[int];
  int done_count;
  longint last_done_cycle;
  int frames_solved;
  int resets_seen;
  bit overrun_since_clear;
  longint release_cycle;
  logic [1:0] error_history[$];
  bit intake_history[$];

  // Frames that the output left unfinished, each to be matched with the frame that overwrote it
  typedef struct {
    int frame;
    int row;
    longint cycle;
  } leave_t;

  leave_t leaves[$];

  // Fixed timing of the RTL, as every run measured it
  // stat_done comes 1,063 cycles after a frame's last beat, plus a wait of 0 to 3 cycles for the
  // partitions' write slot, whose phase counts from the reset release.
  localparam int DONE_LATENCY = 1063;
  // Solved rows are written four cycles apart, row 0 last. The margin covers the cycles from the
  // last write to stat_done and from a cut to the beat that shows it.
  localparam int ROW_CYCLES = 4;
  localparam int OVERWRITE_MARGIN = 8;

  // Config words placed inside the next frame
  typedef struct {
    int row;
    int beat;
    logic [47:0] word;
  } injection_t;

  injection_t injections[$];
  logic [47:0] inline_words[$];

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (cycle %0d)", reason, model.cycle);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Output and handshake
  function automatic void check_output(longint cycle);
    int overruns_before;
    int retired_before;
    int cut_before;
    if ($isunknown({prof_valid, stat_busy, stat_done, stat_error})) begin
      fail("unknown value on prof_valid or stat_*");
    end
    if (prof_valid && $isunknown({prof_data, prof_row, prof_last})) begin
      fail("unknown value on an offered beat");
    end
    if (prev_valid && !prev_ready) begin
      if (!prof_valid || prof_data !== prev_data || prof_row !== prev_row || prof_last !== prev_last) begin
        fail("offered beat changed or withdrawn before prof_ready");
      end
    end
    if (prof_valid && prof_ready) begin
      overruns_before = board.overruns();
      retired_before = board.frames_out + board.frames_cut;
      cut_before = board.frames_cut;
      if (!board.beat(prof_data, int'(prof_row), prof_last, cycle)) begin
        fail(board.failure);
      end
      if (board.frames_out + board.frames_cut > retired_before) begin
        note_leaves(board.frames_cut > cut_before, cycle);
      end
      if (board.overruns() > overruns_before) begin
        overrun_since_clear = 1;
        $display("[%0d] overrun seen: %0d frames cut, %0d skipped", cycle, board.frames_cut, board.frames_skipped);
        if (!stat_error[2]) begin
          fail("overrun without stat_error bit 2");
        end
      end
      if (prof_last && prof_row == 0) begin
        if (done_count < board.last_number + 1) begin
          fail($sformatf("frame %0d sent before its stat_done", board.last_number));
        end
        $display("[%0d] frame %0d out: %0d rows checked, latency %0d cycles", cycle, board.last_number,
                 board.rows_checked, board.last_latency);
      end
    end
  endfunction

  // Resume after an overrun
  // A frame cut at a closing beat, and every frame skipped before the next one sent, must
  // already be under overwrite by the second complete frame after it, at a row that was not sent.
  // That frame's stat_done tells when each of its rows was written, so the check waits for it.
  function automatic void note_leaves(bit cut, longint cycle);
    leave_t leave;
    if (cut) begin
      leave.frame = board.last_number;
      leave.row = int'(prof_row);
      leave.cycle = cycle;
      leaves.push_back(leave);
    end
    for (int skipped = 1; skipped <= board.last_skipped; skipped++) begin
      leave.frame = board.last_number - skipped;
      leave.row = 256;
      leave.cycle = board.last_first_cycle;
      leaves.push_back(leave);
    end
    foreach (done_cycle_of[frame]) begin
      check_leaves(frame, done_cycle_of[frame]);
    end
    if (board.last_skipped > 0 || board.last_after_cut) begin
      if (!done_cycle_of.exists(board.last_number) || done_cycle_of[board.last_number] > board.last_first_cycle) begin
        fail($sformatf("frame %0d sent after an overrun before it was solved", board.last_number));
      end
    end
  endfunction

  function automatic void check_leaves(int frame, longint cycle);
    leave_t kept[$];
    longint written;
    foreach (leaves[index]) begin
      written = cycle - ROW_CYCLES * (leaves[index].row - 1) - OVERWRITE_MARGIN;
      if (leaves[index].frame + 2 != frame) begin
        kept.push_back(leaves[index]);
      end else if (written > leaves[index].cycle) begin
        fail($sformatf("frame %0d left before row %0d at cycle %0d, but frame %0d wrote no row below it before cycle %0d",
                       leaves[index].frame, leaves[index].row, leaves[index].cycle, frame, written));
      end
    end
    leaves = kept;
  endfunction

  // Cycle of a frame's stat_done
  function automatic longint done_cycle(longint end_cycle);
    longint wait_slots;
    wait_slots = ((release_cycle - end_cycle) % 4 + 4) % 4;
    return end_cycle + DONE_LATENCY + wait_slots;
  endfunction

  function automatic void check_done(longint cycle);
    if (stat_done) begin
      if (prev_done) begin
        fail("stat_done high for more than one cycle");
      end
      if (done_due.size() == 0) begin
        fail("stat_done without a complete frame");
      end else if (cycle != done_cycle(done_due[0])) begin
        fail($sformatf("stat_done of frame %0d at cycle %0d, expected %0d", done_count, cycle, done_cycle(done_due[0])));
      end else begin
        void'(done_due.pop_front());
      end
      done_cycle_of[done_count] = cycle;
      check_leaves(done_count, cycle);
      done_count++;
      last_done_cycle = cycle;
    end else if (done_due.size() > 0 && cycle >= done_cycle(done_due[0])) begin
      fail($sformatf("no stat_done for frame %0d at cycle %0d", done_count, done_cycle(done_due[0])));
    end
  endfunction

  // Framing flags follow the model two edges behind it, the overrun flag the scoreboard
  function automatic void check_error(longint cycle);
    bit recent_clear;
    if (stat_error[3]) begin
      fail("stat_error bit 3: partition row numbers disagreed");
    end
    if (stat_error[2] && !board.allow_overrun) begin
      fail("stat_error bit 2 without a planner stall");
    end
    if (stat_error[1:0] !== error_history[0]) begin
      fail($sformatf("stat_error bits 1:0 are %02b, expected %02b", stat_error[1:0], error_history[0]));
    end
    recent_clear = cycle - model.last_clear_cycle <= 16;
    if (stat_error[2] && !prev_error[2]) begin
      $display("[%0d] stat_error bit 2 set", cycle);
    end
    if (!stat_error[2] && prev_error[2] && !recent_clear) begin
      fail("stat_error bit 2 cleared without a clear command");
    end
  endfunction

  // stat_busy follows the model's intake three edges behind it, and stays high until the
  // stat_done of every complete frame
  function automatic void check_busy(longint cycle);
    bit expected;
    expected = intake_history[0] || done_due.size() > 0;
    if (stat_busy !== expected) begin
      fail($sformatf("stat_busy is %0d, expected %0d", stat_busy, expected));
    end
  endfunction

  function automatic void monitor_edge();
    rpo_frame frame;
    longint cycle;

    // Test mode leaves every flop in an unknown state
    if (test_mode) begin
      model.reset();
      board.flush();
      done_due.delete();
      end_cycle_of.delete();
      done_cycle_of.delete();
      done_count = 0;
      leaves.delete();
      checks_on = 0;
      low_count = 0;
      return;
    end

    // Advance the model and collect solved frames
    model.edge_sample(rst_n, disp_valid, disp_cfg, disp_sof, disp_eol, disp_data);
    cycle = model.cycle;
    error_history.push_back(model.errors);
    intake_history.push_back(model.in_intake);
    while (error_history.size() > 3) begin
      void'(error_history.pop_front());
    end
    while (intake_history.size() > 4) begin
      void'(intake_history.pop_front());
    end
    while (model.solved.size() > 0) begin
      frame = model.solved.pop_front();
      board.add(frame);
      done_due.push_back(frame.end_cycle);
      end_cycle_of[frame.number] = frame.end_cycle;
      frames_solved++;
    end

    // Check quiet outputs in reset
    // The deepest reset pipeline has four stages, so every flop has been reset by the fifth low edge
    // and its output is seen at the sixth.
    if (!rst_n) begin
      if (low_count == 0) begin
        resets_seen++;
      end
      low_count++;
      board.flush();
      done_due.delete();
      end_cycle_of.delete();
      done_cycle_of.delete();
      done_count = 0;
      overrun_since_clear = 0;
      leaves.delete();
      if (low_count >= 6) begin
        checks_on = 1;
        if (prof_valid || stat_busy || stat_done || stat_error != 4'b0000) begin
          fail("prof_valid or stat_* not zero in reset");
        end
      end
      prev_valid = 0;
      prev_done = 0;
      prev_error = '0;
      return;
    end
    if (low_count > 0) begin
      release_cycle = cycle;
    end
    low_count = 0;
    if (!checks_on) begin
      return;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
    end

    check_output(cycle);
    check_busy(cycle);
    check_done(cycle);
    check_error(cycle);

    prev_valid = prof_valid;
    prev_ready = prof_ready;
    prev_data = prof_data;
    prev_row = prof_row;
    prev_last = prof_last;
    prev_done = stat_done;
    prev_error = stat_error;
  endfunction

  always @(posedge clk) begin
    monitor_edge();
  end

  // Planner ready
  always @(negedge clk) begin
    case (ready_mode)
      0: prof_ready = 1'b1;
      1: prof_ready = ready_random.chance(ready_percent);
      default: prof_ready = 1'b0;
    endcase
  end

  // Drive one stream cycle
  task automatic drive(bit valid, bit cfg, bit sof, bit eol, logic [47:0] data);
    @(negedge clk);
    rst_n = !hold_reset;
    disp_valid = valid;
    disp_cfg = cfg;
    disp_sof = sof;
    disp_eol = eol;
    disp_data = data;
  endtask

  task automatic idle(int cycles);
    for (int index = 0; index < cycles; index++) begin
      if (idle_junk) begin
        drive(0, junk.chance(50), junk.chance(50), junk.chance(50), {junk.next(), junk.next()});
      end else begin
        drive(0, 0, 0, 0, '0);
      end
    end
  endtask

  task automatic reset_for(int cycles);
    hold_reset = 1;
    idle(cycles);
    hold_reset = 0;
  endtask

  // Send configuration words with random sof and eol, which the block must ignore
  task automatic send_word(logic [47:0] word);
    drive(1, 1, junk.chance(30), junk.chance(30), word);
  endtask

  task automatic send_packet(logic [47:0] words[$]);
    foreach (words[index]) begin
      send_word(words[index]);
    end
  endtask

  // Register data fields
  function automatic logic [39:0] penalties(int p1_v, int p2_v, int p1_l, int p2_l, int vote, int conf);
    return {1'b0, 3'(conf), 1'b0, 3'(vote), 8'(p2_l), 8'(p1_l), 8'(p2_v), 8'(p1_v)};
  endfunction

  // Cost map entries start + step * i, held to 0 to 63
  function automatic logic [39:0] cost_word(int register, int start, int step);
    logic [39:0] data;
    int entry;
    int value;
    data = '0;
    for (int slot = 0; slot < 6; slot++) begin
      entry = 6 * (register - 1) + slot;
      value = start + step * entry;
      value = value < 0 ? 0 : (value > 63 ? 63 : value);
      if (entry < 16) begin
        data |= 40'(value) << (6 * slot);
      end
    end
    return data;
  endfunction

  function automatic logic [39:0] columns(int first, int last);
    return (40'(last) << 16) | 40'(first);
  endfunction

  function automatic logic [39:0] priors(int low_strip, int high_strip);
    return (40'(high_strip) << 16) | 40'(low_strip);
  endfunction

  function automatic void add_cost_map(ref logic [47:0] words[$], input int start, input int step);
    for (int register = 1; register <= 3; register++) begin
      words.push_back(config_word(register, cost_word(register, start, step), 0));
    end
  endfunction

  function automatic void end_packet(ref logic [47:0] words[$]);
    words[words.size() - 1][47] = 1'b1;
  endfunction

  // Pixel of one strip
  function automatic logic [11:0] pixel_value(frame_style style, rpo_random rng, row_kind_t kind,
                                              int row, int beat, int strip);
    int base;
    int value;
    base = window_base(model.prior_for(row, strip));
    case (kind)
      ROW_FLAT: value = 16 * (base + beat % W) + rng.range(-8, 7);
      ROW_NOVOTE: value = (base == 0) ? rng.range(16 * W - 8, 4095) : rng.range(0, 16 * base - 9);
      ROW_EDGES: value = 16 * (base + ((row % 2 == 0) ? 0 : W - 1)) + rng.range(-4, 4);
      ROW_SPREAD: value = rng.range(0, 4095);
      ROW_CENTRE: value = 16 * (base + W / 2) + rng.range(-8, 7);
      default: begin
        value = style.road_top + (style.road_bottom - style.road_top) * row / 255 + style.lateral * strip
                + rng.range(-style.noise, style.noise);
        if (rng.chance(style.outlier_percent)) begin
          value = rng.range(0, 4095);
        end
      end
    endcase
    value = value < 0 ? 0 : (value > 4095 ? 4095 : value);
    return 12'(value);
  endfunction

  function automatic row_kind_t pick_kind(frame_style style, rpo_random rng);
    int roll;
    roll = rng.range(0, 99);
    if (roll < style.flat_percent) begin
      return ROW_FLAT;
    end
    roll -= style.flat_percent;
    if (roll < style.novote_percent) begin
      return ROW_NOVOTE;
    end
    roll -= style.novote_percent;
    if (roll < style.edges_percent) begin
      return ROW_EDGES;
    end
    roll -= style.edges_percent;
    if (roll < style.spread_percent) begin
      return ROW_SPREAD;
    end
    return ROW_ROAD;
  endfunction

  // One frame of pixel beats, with its errors and inline configuration words
  task automatic send_frame(frame_style style, int frame_seed);
    rpo_random rng;
    row_kind_t kind;
    logic [47:0] data;
    injection_t injection;
    int beats;
    bit sof;
    rng = new(frame_seed);
    for (int row = 0; row <= style.last_row; row++) begin
      beats = rng.range(style.beats_min, style.beats_max);
      if (row == style.long_row) begin
        beats = style.long_beats;
      end
      if (row == style.short_row) begin
        beats = style.short_beats;
      end
      kind = pick_kind(style, rng);
      if (row == style.long_row) begin
        kind = style.long_kind;
      end
      for (int beat = 0; beat < beats; beat++) begin
        while (rng.chance(style.gap_percent)) begin
          idle(1);
        end
        while (injections.size() > 0 && injections[0].row == row && injections[0].beat == beat) begin
          injection = injections.pop_front();
          send_word(injection.word);
        end
        if (inline_words.size() > 0 && rng.chance(style.config_percent)) begin
          send_word(inline_words.pop_front());
        end
        for (int strip = 0; strip < STRIPS; strip++) begin
          data[12 * strip +: 12] = pixel_value(style, rng, kind, row, beat, strip);
        end
        sof = beat == 0 && (row == 0 || row == style.restart_row);
        drive(1, 0, sof, beat == beats - 1, data);
      end
    end
    if (injections.size() > 0) begin
      fail("testbench: injection left unsent");
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Compare stat_error with what the case must leave
  task automatic expect_errors(string label, logic [3:0] expected);
    idle(20);
    $display("[%0d] %s: stat_error %04b", model.cycle, label, stat_error);
    if ({2'b00, model.errors} != (expected & 4'b0011)) begin
      fail($sformatf("%s: model flags %02b, expected %04b", label, model.errors, expected));
    end
    if (stat_error !== expected) begin
      fail($sformatf("%s: stat_error %04b, expected %04b", label, stat_error, expected));
    end
  endtask

  task automatic clear_errors();
    logic [47:0] words[$];
    words.push_back(config_word(10, 40'd1, 1));
    send_packet(words);
    idle(20);
    overrun_since_clear = 0;
  endtask

  // Wait until every frame is solved and sent
  task automatic drain();
    int waited;
    waited = 0;
    while (model.in_intake || board.expected.size() > 0 || board.in_frame || done_due.size() > 0) begin
      idle(1);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("output did not drain: %0d frames waiting", board.expected.size()));
      end
    end
  endtask

  // Drain the output and close the run
  task automatic finish_run(int min_frames);
    ready_mode = 0;
    drain();
    idle(20);
    if (stat_busy) begin
      fail("stat_busy high after the last frame");
    end
    if (stat_error[1:0] !== model.errors || stat_error[2] !== overrun_since_clear || stat_error[3]) begin
      fail($sformatf("final stat_error %04b, expected %01b%02b", stat_error, overrun_since_clear, model.errors));
    end
    if (leaves.size() > 0) begin
      fail($sformatf("frame %0d was left unfinished, but no frame overwrote it", leaves[0].frame));
    end
    if (board.frames_out < min_frames) begin
      fail($sformatf("%0d frames out, expected at least %0d", board.frames_out, min_frames));
    end
    $display("[%0d] %s done: %0d frames solved, %0d out whole, %0d cut, %0d skipped, %0d rows checked, %0d resets",
             model.cycle, test_name, frames_solved, board.frames_out, board.frames_cut, board.frames_skipped,
             board.rows_checked, resets_seen);
    if (test_name == "workload") begin
      $display("FIGURE solve_latency_cycles %0d", board.worst_latency);
      $display("FIGURE frame_cycles %0d", board.worst_interval);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Reset at the start of every run
  task automatic start_run(longint cycles);
    max_cycles = cycles;
    hold_reset = 1;
    rst_n = 1'b0;
    disp_valid = 1'b0;
    disp_cfg = 1'b0;
    disp_sof = 1'b0;
    disp_eol = 1'b0;
    disp_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    reset_for(8);
    $display("[%0d] %s: reset released", model.cycle, test_name);
  endtask

  function automatic frame_style road(int frame);
    frame_style style;
    style = new();
    style.road_top = 52 * 16 + 20 * (frame % 5);
    style.road_bottom = 76 * 16 - 16 * (frame % 3);
    style.lateral = 16 + 8 * (frame % 4);
    return style;
  endfunction

  task automatic good_frames(int count, int first_seed);
    for (int index = 0; index < count; index++) begin
      send_frame(road(first_seed + index), first_seed + index);
      idle(64);
    end
  endtask

  // Sustained load at the shortest rows and blanking
  task automatic test_workload();
    start_run(14000);
    for (int frame = 0; frame < 8; frame++) begin
      $display("[%0d] workload: sending frame %0d", model.cycle, frame);
      send_frame(road(frame), seed * 1000 + frame);
      idle(64);
    end
    finish_run(8);
  endtask

  // Bank slots at 4- and 5-beat rows with 64 and 65 idle cycles
  task automatic test_slots();
    int beats[8] = '{4, 4, 4, 5, 5, 5, 5, 4};
    int blanking[8] = '{65, 65, 65, 64, 64, 65, 65, 64};
    frame_style style;
    start_run(16000);
    ready_mode = 1;
    ready_percent = 90;
    for (int frame = 0; frame < 8; frame++) begin
      style = road(frame);
      style.beats_min = beats[frame];
      style.beats_max = beats[frame];
      $display("[%0d] slots: frame %0d, %0d-beat rows, %0d idle cycles", model.cycle, frame, beats[frame],
               blanking[frame]);
      send_frame(style, seed * 1000 + frame);
      idle(blanking[frame]);
    end
    finish_run(8);
  endtask

  // Framing errors, each followed by two good frames
  task automatic test_framing();
    frame_style style;
    start_run(26000);
    good_frames(2, 10);
    expect_errors("two good frames", 4'b0000);

    $display("[%0d] framing: short last row", model.cycle);
    style = road(3);
    style.short_row = 255;
    style.short_beats = 3;
    send_frame(style, 3);
    idle(64);
    good_frames(2, 20);
    expect_errors("short row 255", 4'b0001);
    clear_errors();
    expect_errors("clear", 4'b0000);

    $display("[%0d] framing: one-beat row 0, rest of the frame sent", model.cycle);
    style = road(4);
    style.short_row = 0;
    style.short_beats = 1;
    style.last_row = 30;
    send_frame(style, 4);
    idle(64);
    good_frames(2, 30);
    expect_errors("one-beat row 0", 4'b0011);
    clear_errors();

    $display("[%0d] framing: start of frame during intake", model.cycle);
    style = road(5);
    style.restart_row = 37;
    style.last_row = 60;
    send_frame(style, 5);
    idle(64);
    good_frames(2, 40);
    expect_errors("start during intake", 4'b0011);
    clear_errors();

    $display("[%0d] framing: starts 3 and 63 quiet cycles after a frame", model.cycle);
    send_frame(road(6), 6);
    idle(3);
    style = road(7);
    style.last_row = 20;
    send_frame(style, 7);
    idle(64);
    send_frame(road(8), 8);
    idle(63);
    style = road(9);
    style.last_row = 20;
    send_frame(style, 9);
    idle(64);
    good_frames(2, 50);
    expect_errors("starts inside the blanking", 4'b0010);
    clear_errors();

    $display("[%0d] framing: stray pixel beat", model.cycle);
    idle(20);
    drive(1, 0, 0, 1, 48'h123_456_789_abc);
    idle(64);
    good_frames(2, 60);
    expect_errors("stray pixel beat", 4'b0010);
    clear_errors();
    expect_errors("clear", 4'b0000);

    // A clear takes the flags of every beat before its packet's last word
    $display("[%0d] framing: stray beats next to a clear", model.cycle);
    drive(1, 0, 0, 0, 48'h0);
    send_word(config_word(10, 40'd1, 1));
    expect_errors("stray beat just before the clear", 4'b0000);
    drive(1, 0, 0, 0, 48'h0);
    idle(1);
    send_word(config_word(10, 40'd1, 1));
    expect_errors("stray beat a cycle before the clear", 4'b0000);
    send_word(config_word(10, 40'd1, 1));
    drive(1, 0, 0, 0, 48'h0);
    expect_errors("stray beat right after the clear", 4'b0010);
    clear_errors();

    $display("[%0d] framing: short row just before a clear", model.cycle);
    idle(64);
    style = road(10);
    style.short_row = 0;
    style.short_beats = 2;
    style.last_row = 0;
    send_frame(style, 10);
    send_word(config_word(10, 40'd1, 1));
    expect_errors("short row just before the clear", 4'b0000);
    clear_errors();
    idle(64);
    good_frames(2, 70);
    expect_errors("clear", 4'b0000);
    finish_run(14);
  endtask

  // Planner stalls of one frame, 2,000 cycles, two frames and 10,000 cycles
  task automatic test_stall();
    bit stalls_over;
    start_run(40000);
    stalls_over = 0;
    fork
      begin
        int frame;
        frame = 0;
        while (!stalls_over) begin
          send_frame(road(frame), seed * 1000 + frame);
          idle(64);
          frame++;
        end
        good_frames(2, seed * 1000 + frame);
      end
      begin
        wait_frames(2, 100);
        $display("[%0d] stall: prof_ready low for 1,088 cycles", model.cycle);
        ready_mode = 2;
        wait_cycles(1088);
        ready_mode = 0;
        wait_frames(5, 100);
        $display("[%0d] stall: prof_ready low for 2,000 cycles", model.cycle);
        ready_mode = 2;
        wait_cycles(2000);
        ready_mode = 0;
        wait_frames(board.frames_out + 3, 100);
        board.allow_overrun = 1;
        $display("[%0d] stall: prof_ready low for 2,176 cycles", model.cycle);
        ready_mode = 2;
        wait_cycles(2176);
        ready_mode = 0;
        wait_frames(board.frames_out + 2, 100);
        $display("[%0d] stall: prof_ready low for 10,000 cycles", model.cycle);
        ready_mode = 2;
        wait_cycles(10000);
        ready_mode = 0;
        stalls_over = 1;
      end
    join
    idle(1);
    while (model.in_intake || board.expected.size() > 0 || board.in_frame) begin
      idle(1);
    end
    if (board.overruns() == 0) begin
      fail("no overrun after a 10,000-cycle stall");
    end
    expect_errors("after the stalls", 4'b0100);
    clear_errors();
    expect_errors("clear", 4'b0000);
    finish_run(12);
  endtask

  // Slow planner
  // Frames are cut while read rows wait in the skid buffer, and the output resumes at the oldest
  // complete frame.
  task automatic test_planner();
    int percent[8] = '{12, 4, 25, 3, 15, 6, 2, 12};
    start_run(24000);
    board.allow_overrun = 1;
    ready_mode = 1;
    for (int frame = 0; frame < 8; frame++) begin
      ready_percent = percent[frame];
      $display("[%0d] planner: frame %0d, prof_ready %0d%%", model.cycle, frame, ready_percent);
      send_frame(road(frame), seed * 1000 + frame);
      idle(64);
    end
    ready_percent = 20;
    wait_cycles(2000);
    if (board.frames_cut < 3) begin
      fail($sformatf("%0d frames cut by a slow planner, expected at least 3", board.frames_cut));
    end
    finish_run(2);
  endtask

  task automatic wait_frames(int frames, int rows);
    while (board.frames_out + board.frames_cut < frames || board.rows_in_frame < rows) begin
      @(negedge clk);
    end
  endtask

  // Configuration packets against frame starts
  task automatic test_config();
    logic [47:0] words[$];
    injection_t injection;
    start_run(14000);

    $display("[%0d] config: frame 0 with the reset values", model.cycle);
    good_frames(1, 100);

    $display("[%0d] config: cost map split by a start of frame", model.cycle);
    words.delete();
    add_cost_map(words, 0, 4);
    send_word(words[0]);
    idle(64);
    injection.row = 0;
    injection.beat = 2;
    injection.word = words[1];
    injections.push_back(injection);
    injection.row = 1;
    injection.beat = 1;
    injection.word = words[2] | 48'h8000_0000_0000;
    injections.push_back(injection);
    send_frame(road(101), 101);

    $display("[%0d] config: packet ending just before a start of frame", model.cycle);
    idle(63);
    words.delete();
    words.push_back(config_word(0, penalties(10, 60, 2, 20, 1, 0), 1));
    send_packet(words);
    injection.row = 0;
    injection.beat = 1;
    injection.word = config_word(5, columns(1, 2), 1);
    injections.push_back(injection);
    send_frame(road(102), 102);
    idle(64);

    $display("[%0d] config: unfinished packet, two words to one register, reserved addresses", model.cycle);
    words.delete();
    words.push_back(config_word(4, columns(2, 3), 0));
    words.push_back(config_word(12, 40'hff_ffff_ffff, 0));
    send_packet(words);
    send_frame(road(103), 103);
    idle(64);
    words.delete();
    words.push_back(config_word(0, penalties(255, 255, 255, 255, 7, 7), 0));
    words.push_back(config_word(11, 40'h12_3456_789a, 0));
    words.push_back(config_word(15, 40'h00_0000_0000, 0));
    words.push_back(config_word(0, penalties(3, 40, 255, 255, 0, 1), 1));
    send_packet(words);
    idle(64);
    send_frame(road(104), 104);
    idle(64);

    $display("[%0d] config: clear command", model.cycle);
    drive(1, 0, 0, 0, 48'h0);
    idle(64);
    expect_errors("stray beat", 4'b0010);
    words.delete();
    words.push_back(config_word(10, 40'd1, 0));
    words.push_back(config_word(10, 40'd0, 1));
    send_packet(words);
    expect_errors("clear overwritten in its packet", 4'b0010);
    clear_errors();
    expect_errors("clear", 4'b0000);
    drive(1, 0, 0, 0, 48'h0);
    idle(64);
    words.delete();
    words.push_back(config_word(6, columns(0, 1023), 1));
    send_packet(words);
    expect_errors("packet after a clear", 4'b0010);
    words.delete();
    words.push_back(config_word(10, 40'd1, 0));
    send_packet(words);
    expect_errors("unfinished clear", 4'b0010);
    send_frame(road(105), 105);
    idle(64);
    words.delete();
    words.push_back(config_word(8, priors(0, 4095), 1));
    send_packet(words);
    expect_errors("clear committed by the next packet", 4'b0000);
    idle(64);
    send_frame(road(106), 106);
    idle(64);

    $display("[%0d] config: reserved addresses whose LAST ends the packet", model.cycle);
    words.delete();
    words.push_back(config_word(0, penalties(12, 70, 3, 25, 1, 1), 0));
    words.push_back(config_word(2, cost_word(2, 50, -3), 0));
    words.push_back(config_word(13, 40'h55_5555_5555, 1));
    send_packet(words);
    idle(64);
    send_frame(road(107), 107);
    idle(64);
    drive(1, 0, 0, 0, 48'h0);
    idle(20);
    words.delete();
    words.push_back(config_word(10, 40'd1, 0));
    words.push_back(config_word(15, 40'hff_ffff_ffff, 1));
    send_packet(words);
    expect_errors("clear ended by a reserved address", 4'b0000);
    finish_run(7);
  endtask

  task automatic test_random();
    frame_style style;
    rpo_random rng;
    logic [47:0] words[$];
    int registers;
    int address;
    start_run(20000);
    rng = new(seed);
    idle_junk = 1;
    ready_mode = 1;
    for (int frame = 0; frame < 7; frame++) begin
      words.delete();
      registers = rng.range(1, 5);
      for (int index = 0; index < registers; index++) begin
        address = rng.range(0, 15);
        words.push_back(config_word(address, random_register(rng, address), 0));
      end
      if (rng.chance(80)) begin
        end_packet(words);
      end
      foreach (words[index]) begin
        inline_words.push_back(words[index]);
      end
      style = road(frame);
      style.beats_min = 4;
      style.beats_max = rng.range(4, 8);
      style.gap_percent = rng.range(0, 15);
      style.flat_percent = rng.range(0, 5);
      style.novote_percent = rng.range(0, 10);
      style.edges_percent = rng.range(0, 20);
      style.spread_percent = rng.range(0, 5);
      style.outlier_percent = rng.range(0, 10);
      style.config_percent = 2;
      ready_percent = rng.range(40, 100);
      $display("[%0d] random: frame %0d, prof_ready %0d%%", model.cycle, frame, ready_percent);
      send_frame(style, seed * 1000 + frame);
      idle(rng.range(64, 90));
      while (inline_words.size() > 0) begin
        send_word(inline_words.pop_front());
      end
      idle(rng.range(0, 4));
    end
    finish_run(5);
  endtask

  function automatic logic [39:0] random_register(rpo_random rng, int address);
    logic [31:0] low;
    logic [31:0] high;
    int first;
    int last;
    low = rng.next();
    high = rng.next();
    case (address)
      0: return penalties(rng.chance(20) ? 255 : rng.range(0, 40), rng.chance(20) ? 255 : rng.range(0, 120),
                          rng.chance(20) ? 255 : rng.range(0, 40), rng.chance(20) ? 255 : rng.range(0, 120),
                          rng.chance(50) ? 0 : rng.range(0, 7), rng.range(0, 7));
      4, 5, 6, 7: begin
        first = rng.chance(60) ? 0 : rng.range(0, 6);
        last = rng.chance(60) ? 1023 : rng.range(0, 6);
        return columns(first, last);
      end
      8, 9: return priors(rng.chance(30) ? (rng.chance(50) ? 0 : 4095) : rng.range(800, 1400),
                          rng.chance(30) ? (rng.chance(50) ? 0 : 4095) : rng.range(800, 1400));
      10: return 40'(rng.range(0, 1));
      default: return {high[7:0], low};
    endcase
  endfunction

  // Penalties at 255, windows at the range ends, base jumps, flat and no-vote rows
  task automatic test_corners();
    frame_style style;
    logic [47:0] words[$];
    start_run(24000);
    words.push_back(config_word(8, priors(3000, 4095), 0));
    words.push_back(config_word(9, priors(0, 2048), 0));
    words.push_back(config_word(0, penalties(255, 255, 255, 255, 0, 0), 1));
    send_packet(words);
    idle(64);
    for (int frame = 0; frame < 6; frame++) begin
      if (frame == 2) begin
        words.delete();
        words.push_back(config_word(0, penalties(1, 9, 0, 200, 0, 1), 1));
        send_packet(words);
        idle(64);
      end
      style = road(frame);
      style.edges_percent = 90;
      $display("[%0d] corners: edge frame %0d", model.cycle, frame);
      send_frame(style, 200 + frame);
      idle(64);
    end

    $display("[%0d] corners: flat cost map", model.cycle);
    words.delete();
    add_cost_map(words, 20, 0);
    end_packet(words);
    send_packet(words);
    idle(64);
    style = road(6);
    style.spread_percent = 50;
    send_frame(style, 206);
    idle(64);

    $display("[%0d] corners: no-vote rows, a 1,300-beat row, column ranges", model.cycle);
    words.delete();
    add_cost_map(words, 63, -4);
    words.push_back(config_word(0, penalties(4, 32, 8, 48, 7, 3), 0));
    words.push_back(config_word(5, columns(0, 3), 0));
    words.push_back(config_word(6, columns(1023, 1023), 0));
    words.push_back(config_word(7, columns(500, 10), 1));
    send_packet(words);
    idle(64);
    style = road(7);
    style.novote_percent = 30;
    style.long_row = 100;
    style.long_beats = 1300;
    style.noise = 0;
    style.outlier_percent = 0;
    send_frame(style, 207);
    idle(64);

    // Vote counts past the cost map's last entry
    $display("[%0d] corners: a 300-beat row at vote shift 1", model.cycle);
    words.delete();
    words.push_back(config_word(0, penalties(6, 40, 10, 60, 1, 2), 0));
    words.push_back(config_word(5, columns(0, 1023), 1));
    send_packet(words);
    idle(64);
    style = road(8);
    style.long_row = 40;
    style.long_beats = 300;
    send_frame(style, 208);
    idle(64);
    finish_run(9);
  endtask

  // Resets in traffic, at the minimum length, and after test mode
  task automatic test_reset();
    logic [47:0] words[$];
    start_run(16000);

    $display("[%0d] reset: beat in the last reset cycle, start in the first cycle after it", model.cycle);
    hold_reset = 1;
    drive(1, 0, 1, 0, 48'hfff_fff_fff_fff);
    hold_reset = 0;
    good_frames(1, 300);
    words.push_back(config_word(0, penalties(10, 60, 2, 20, 1, 0), 1));
    send_packet(words);
    drive(1, 0, 0, 0, 48'h0);
    idle(64);
    good_frames(1, 301);

    $display("[%0d] reset: minimum reset in mid-frame with output in flight", model.cycle);
    send_frame(road(302), 302);
    idle(64);
    begin
      frame_style style;
      style = road(303);
      style.last_row = 100;
      send_frame(style, 303);
    end
    hold_reset = 1;
    idle(7);
    words.delete();
    add_cost_map(words, 0, 4);
    send_word(words[0] | 48'h8000_0000_0000);
    hold_reset = 0;
    idle(64);
    good_frames(2, 304);
    drain();

    $display("[%0d] reset: long reset with a beat waiting for prof_ready", model.cycle);
    send_frame(road(306), 306);
    while (!prof_valid) begin
      idle(1);
    end
    ready_mode = 2;
    idle(20);
    reset_for(12);
    ready_mode = 0;
    words.delete();
    words.push_back(config_word(0, penalties(20, 80, 1, 30, 0, 2), 1));
    send_packet(words);
    drive(1, 0, 0, 0, 48'h0);
    idle(64);
    expect_errors("stray beat after the reset", 4'b0010);
    good_frames(1, 307);
    drain();

    $display("[%0d] reset: test mode with scan shift, then the minimum reset", model.cycle);
    test_mode = 1'b1;
    ready_mode = 1;
    ready_percent = 50;
    for (int index = 0; index < 300; index++) begin
      logic [31:0] scan;
      drive(junk.chance(50), junk.chance(20), junk.chance(5), junk.chance(20), {junk.next(), junk.next()});
      scan = junk.next();
      scan_en = junk.chance(70);
      scan_in = scan[19:0];
      rst_n = junk.chance(50);
    end

    // Leave test mode straight into the minimum reset
    hold_reset = 1;
    drive(0, 0, 0, 0, '0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_mode = 0;
    idle(7);
    hold_reset = 0;
    good_frames(2, 308);
    finish_run(7);
  endtask

  initial begin
    model = new();
    board = new();

    failed = 0;
    checks_on = 0;
    low_count = 0;
    prev_valid = 0;
    prev_ready = 0;
    prev_done = 0;
    prev_error = '0;
    done_count = 0;
    last_done_cycle = -1000;
    frames_solved = 0;
    resets_seen = 0;
    overrun_since_clear = 0;
    hold_reset = 1;
    idle_junk = 0;
    ready_mode = 0;
    ready_percent = 100;
    prof_ready = 1'b1;
    rst_n = 1'b0;
    disp_valid = 1'b0;
    disp_cfg = 1'b0;
    disp_sof = 1'b0;
    disp_eol = 1'b0;
    disp_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    junk = new(seed + 7);
    ready_random = new(seed + 11);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("rpo_tb: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "slots": test_slots();
      "framing": test_framing();
      "stall": test_stall();
      "config": test_config();
      "random": test_random();
      "corners": test_corners();
      "reset": test_reset();
      "planner": test_planner();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
