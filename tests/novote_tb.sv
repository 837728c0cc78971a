// Bench of a frame whose strip-rows have no votes, or too few to change a cost
`timescale 1ns / 1ps

module novote_tb;

  import rpo_model_pkg::*;
  import rpo_tb_pkg::*;

  localparam int FRAMES = 12;
  localparam int NOVOTE_FRAME = 4;
  localparam int FIRST_ROAD = 6;
  localparam int ROW_BEATS = 6;
  localparam int QUIET_CYCLES = 64;
  localparam int RESET_EDGES = 8;
  localparam logic [11:0] ROAD = 12'h400;
  localparam logic [15:0] PRIOR = {4'd0, ROAD};
  localparam int NOISE = 3;
  localparam int SHOWN = 4;
  localparam int ENTRIES = FRAMES * ROWS * STRIPS;
  localparam int ROAD_ENTRIES = (FRAMES - FIRST_ROAD) * ROWS * STRIPS;
  localparam int PRIOR_ENTRIES = ROWS * STRIPS;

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
    .clk(clk), .rst_n(rst_n),
    .disp_valid(disp_valid), .disp_data(disp_data), .disp_sof(disp_sof), .disp_eol(disp_eol), .disp_cfg(disp_cfg),
    .prof_valid(prof_valid), .prof_ready(prof_ready), .prof_data(prof_data), .prof_row(prof_row),
    .prof_last(prof_last), .stat_busy(stat_busy), .stat_done(stat_done), .stat_error(stat_error),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Functional clock
  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  // Run state
  rpo_stream model;
  rpo_frame solved[int];
  rpo_random noise;
  string variant;
  logic [11:0] novote_pixel;
  int road_beats;
  logic [47:0] config_word;
  bit configured;
  int seed;
  longint cycle_limit;
  longint cycle;
  bit released;

  // Output state
  int frames_out;
  int next_row;
  int frame_low;
  int frame_high;
  int frame_off_road;
  int frame_off_model;
  int frame_mismatches;
  int checked;
  int road_checked;
  int off_road;
  int off_model;
  int model_off_road;
  int prior_checked;
  int off_prior;
  int model_off_prior;
  int mismatches;
  string first_mismatch;
  int problems;
  string first_problem;
  logic [3:0] errors_seen;

  function automatic string show(logic [15:0] entry);
    return $sformatf("0x%04h (%0.2f px, confidence %0d)", entry, real'(entry[11:0]) / 16.0, entry[15:12]);
  endfunction

  function automatic string pixels(int frame);
    if (frame == NOVOTE_FRAME && road_beats > 0) begin
      return $sformatf("beats 0 to %0d of each row 0x%03h to 0x%03h, the others 0x%03h (%s)", road_beats - 1,
                       ROAD - NOISE, ROAD + NOISE, novote_pixel, variant);
    end
    if (frame == NOVOTE_FRAME) begin
      return $sformatf("every lane 0x%03h (%s)", novote_pixel, variant);
    end
    return $sformatf("every lane 0x%03h to 0x%03h", ROAD - NOISE, ROAD + NOISE);
  endfunction

  // Note a fault of the run other than an entry's value
  function automatic void problem(string text);
    problems++;
    if (problems == 1) begin
      first_problem = text;
    end
    if (problems <= 2 * SHOWN) begin
      $display("novote: cycle %0d: %s", cycle, text);
    end
  endfunction

  // Compare one entry with the model, frame 4 with the prior it must keep, and from frame 6 on
  // with the road at a confidence above 0
  // Every frame is held to the model, because at an odd window frame 6 still has the road inside
  // its window and recovers, so only frame 4 shows a wrong tie.
  function automatic bit off_target(logic [15:0] entry, bit road, bit prior);
    if (prior) begin
      return entry !== PRIOR;
    end
    return road && (entry[11:0] !== ROAD || entry[15:12] === 4'd0);
  endfunction

  function automatic void check_entry(int frame, int strip, int row, logic [15:0] entry);
    logic [15:0] expected;
    bit road;
    bit prior;
    bit off;
    string text;
    expected = solved[frame].solution[row][16 * strip +: 16];
    road = frame >= FIRST_ROAD;
    prior = frame == NOVOTE_FRAME;
    checked++;
    if (road) begin
      road_checked++;
    end
    if (prior) begin
      prior_checked++;
    end
    if (off_target(expected, road, prior)) begin
      if (road) begin
        model_off_road++;
      end else begin
        model_off_prior++;
      end
      if (model_off_road + model_off_prior == 1) begin
        problem($sformatf("the model gives frame %0d strip %0d row %0d %s, not %s", frame, strip, row,
                          show(expected), prior ? show(PRIOR) : $sformatf("0x%03h at a confidence above 0", ROAD)));
      end
    end
    off = off_target(entry, road, prior);
    if (off && road) begin
      off_road++;
      frame_off_road++;
    end
    if (off && prior) begin
      off_prior++;
    end
    if (entry !== expected) begin
      off_model++;
      frame_off_model++;
    end
    if (entry !== expected || off) begin
      mismatches++;
      frame_mismatches++;
      text = $sformatf("frame %0d strip %0d row %0d: got %s, expected %s", frame, strip, row, show(entry), show(expected));
      if (mismatches == 1) begin
        first_mismatch = text;
      end
      if (frame_mismatches <= SHOWN) begin
        $display("novote: mismatch %s", text);
      end
    end
  endfunction

  // Take one output beat
  function automatic void take_beat();
    logic [11:0] disparity;
    if ($isunknown({prof_data, prof_row, prof_last})) begin
      problem("unknown value on an offered beat");
      return;
    end
    if (frames_out >= FRAMES) begin
      problem($sformatf("beat of row %0d after the last frame", prof_row));
      return;
    end
    if (int'(prof_row) != next_row) begin
      problem($sformatf("frame %0d sent row %0d where row %0d was due", frames_out, prof_row, next_row));
    end
    for (int strip = 0; strip < STRIPS; strip++) begin
      disparity = prof_data[16 * strip +: 12];
      frame_low = (int'(disparity) < frame_low) ? int'(disparity) : frame_low;
      frame_high = (int'(disparity) > frame_high) ? int'(disparity) : frame_high;
      if (!solved.exists(frames_out)) begin
        problem($sformatf("frame %0d is out before the model solved it", frames_out));
        return;
      end
      check_entry(frames_out, strip, int'(prof_row), prof_data[16 * strip +: 16]);
    end
    next_row--;
    if (prof_last) begin
      if (prof_row != 0) begin
        problem($sformatf("frame %0d closed at row %0d", frames_out, prof_row));
      end
      $display("novote: cycle %0d: frame %0d out, disparity %0.2f to %0.2f px, %0d entries off the model%s", cycle,
               frames_out, frame_low / 16.0, frame_high / 16.0, frame_off_model,
               (frames_out >= FIRST_ROAD) ? $sformatf(", %0d off 0x%03h or at confidence 0", frame_off_road, ROAD) : "");
      frames_out++;
      next_row = ROWS - 1;
      frame_low = 4096;
      frame_high = -1;
      frame_off_road = 0;
      frame_off_model = 0;
      frame_mismatches = 0;
    end
  endfunction

  // Follow the model and the outputs at every edge
  rpo_frame frame_done;

  always @(posedge clk) begin
    model.edge_sample(rst_n, disp_valid, disp_cfg, disp_sof, disp_eol, disp_data);
    cycle = model.cycle;
    while (model.solved.size() > 0) begin
      frame_done = model.solved.pop_front();
      solved[frame_done.number] = frame_done;
    end
    if (released) begin
      if ($isunknown({prof_valid, stat_error})) begin
        problem("unknown value on prof_valid or stat_error");
      end else begin
        if (stat_error != 4'b0000 && errors_seen == 4'b0000) begin
          problem($sformatf("stat_error is %04b", stat_error));
        end
        errors_seen |= stat_error;
        if (prof_valid && prof_ready) begin
          take_beat();
        end
      end
    end
  end

  // Drive one stream cycle
  task automatic drive(bit valid, bit sof, bit eol, logic [47:0] data);
    @(negedge clk);
    disp_valid = valid;
    disp_cfg = 1'b0;
    disp_sof = sof;
    disp_eol = eol;
    disp_data = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) drive(0, 0, 0, '0);
  endtask

  // Send one frame of 256 rows without gaps
  task automatic send_frame(int frame);
    logic [47:0] data;
    idle(QUIET_CYCLES);
    for (int row = 0; row < ROWS; row++) begin
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        for (int strip = 0; strip < STRIPS; strip++) begin
          data[12 * strip +: 12] = (frame == NOVOTE_FRAME && beat >= road_beats) ? novote_pixel
                                   : 12'(int'(ROAD) + noise.range(-NOISE, NOISE));
        end
        drive(1, row == 0 && beat == 0, beat == ROW_BEATS - 1, data);
      end
    end
    $display("novote: cycle %0d: frame %0d sent, %s", cycle, frame, pixels(frame));
  endtask

  // Give the verdict
  function automatic void verdict();
    string head;
    string faults;
    head = $sformatf("window %0d, variant %s, seed %0d, %0d cycles", W, variant, seed, cycle);
    faults = "";
    if (mismatches > 0) begin
      faults = {faults, $sformatf(", %0d of %0d entries mismatch (first: %s)", mismatches, checked, first_mismatch)};
    end
    if (frames_out != FRAMES) begin
      faults = {faults, $sformatf(", %0d of %0d frames out", frames_out, FRAMES)};
    end
    if (checked != ENTRIES || road_checked != ROAD_ENTRIES || prior_checked != PRIOR_ENTRIES) begin
      faults = {faults, $sformatf(", %0d of %0d entries checked, %0d of %0d on the road, %0d of %0d of frame %0d",
                                  checked, ENTRIES, road_checked, ROAD_ENTRIES, prior_checked, PRIOR_ENTRIES,
                                  NOVOTE_FRAME)};
    end
    if (problems > 0) begin
      faults = {faults, $sformatf(", %0d other faults (first: %s)", problems, first_problem)};
    end
    $display("novote: %0d entries checked, %0d off the model; of frame %0d %0d checked, %0d off %s, %0d of the model's; of frames %0d to %0d %0d checked, %0d off 0x%03h or at confidence 0, %0d of the model's",
             checked, off_model, NOVOTE_FRAME, prior_checked, off_prior, show(PRIOR), model_off_prior, FIRST_ROAD,
             FRAMES - 1, road_checked, off_road, ROAD, model_off_road);
    if (faults == "") begin
      $display("novote: PASS %s, every entry equal to the model, frame %0d at 0x%04h and frames %0d to %0d at 0x%03h with confidence",
               head, NOVOTE_FRAME, PRIOR, FIRST_ROAD, FRAMES - 1, ROAD);
    end else begin
      $display("novote: FAIL %s%s", head, faults);
    end
  endfunction

  initial begin
    variant = "blind";
    seed = 1;
    cycle_limit = 30000;
    void'($value$plusargs("variant=%s", variant));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    model = new();
    noise = new(seed);
    next_row = ROWS - 1;
    frame_low = 4096;
    frame_high = -1;
    errors_seen = 4'b0000;

    // Hold the stream and the planner quiet from time zero
    rst_n = 1'b0;
    prof_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    disp_valid = 1'b0;
    disp_cfg = 1'b0;
    disp_sof = 1'b0;
    disp_eol = 1'b0;
    disp_data = '0;

    // blind and step: no pixel of frame 4 inside any window, so no strip-row has a vote.
    // level: vote_shift 2, and three road beats per row give 3 >> 2 = 0, so every cost is entry 0.
    // map: a cost map that needs two votes to lower a cost, and one road beat per row.
    // In the last two every strip-row has votes and level totals.
    novote_pixel = 12'h000;
    road_beats = 0;
    config_word = '0;
    case (variant)
      "blind": ;
      "step": novote_pixel = 12'h490;
      "level": {road_beats, config_word} = {32'd3, 48'h8022_3008_2004};
      "map": {road_beats, config_word} = {32'd1, 48'h810a_efcf_7fff};
      default: begin
        $display("novote: FAIL unknown variant %s, give +variant=blind, step, level or map", variant);
        $finish;
      end
    endcase
    configured = config_word != '0;
    $display("novote: window %0d, variant %s, seed %0d, %0d frames of %0d-beat rows, frame %0d: %s", W, variant,
             seed, FRAMES, ROW_BEATS, NOVOTE_FRAME, pixels(NOVOTE_FRAME));

    // Reset for the minimum length
    // The first edge at time zero already samples rst_n low, so seven more follow.
    idle(RESET_EDGES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1;
    $display("novote: cycle %0d: reset released after %0d edges", cycle, RESET_EDGES);

    // One configuration packet of one word
    if (configured) begin
      @(negedge clk);
      disp_valid = 1'b1;
      disp_cfg = 1'b1;
      disp_data = config_word;
      $display("novote: cycle %0d: configuration word 0x%012h", cycle, config_word);
    end

    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame(frame);
    end

    // Wait for the last frame, then for stray beats
    while (frames_out < FRAMES && cycle < cycle_limit) begin
      idle(1);
    end
    if (frames_out < FRAMES) begin
      problem($sformatf("timed out at cycle %0d with %0d frames out", cycle, frames_out));
    end
    idle(64);
    verdict();
    $finish;
  end

endmodule
