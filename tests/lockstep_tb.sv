// Lockstep bench against release 1.1
`timescale 1ns / 1ps
`include "rpo_window.vh"

`define LOCKSTEP_CHECK(LEVEL, NAME, CURRENT, RELEASE) \
  begin \
    comparisons++; \
    if ((CURRENT) !== (RELEASE)) begin \
      mismatch(LEVEL, NAME, $sformatf("%h", CURRENT), $sformatf("%h", RELEASE)); \
    end \
  end

module lockstep_tb;

  localparam int WINDOW = `RPO_WINDOW;
  localparam int COST_BITS = 11 * WINDOW;

  // Top-level inputs, shared by both tops
  logic clk;
  logic rst_n;
  logic disp_valid;
  logic [47:0] disp_data;
  logic disp_sof;
  logic disp_eol;
  logic disp_cfg;
  logic prof_ready;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [3:0] strip_scan_in;

  // Outputs of the current top and of the release top
  wire cur_prof_valid, rel_prof_valid;
  wire [63:0] cur_prof_data, rel_prof_data;
  wire [7:0] cur_prof_row, rel_prof_row;
  wire cur_prof_last, rel_prof_last;
  wire cur_stat_busy, rel_stat_busy;
  wire cur_stat_done, rel_stat_done;
  wire [3:0] cur_stat_error, rel_stat_error;
  wire [19:0] cur_scan_out, rel_scan_out;

  rpo_top u_current (
    .clk(clk), .rst_n(rst_n),
    .disp_valid(disp_valid), .disp_data(disp_data), .disp_sof(disp_sof), .disp_eol(disp_eol), .disp_cfg(disp_cfg),
    .prof_valid(cur_prof_valid), .prof_ready(prof_ready), .prof_data(cur_prof_data), .prof_row(cur_prof_row),
    .prof_last(cur_prof_last), .stat_busy(cur_stat_busy), .stat_done(cur_stat_done), .stat_error(cur_stat_error),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(cur_scan_out)
  );

  rpo11_top u_release (
    .clk(clk), .rst_n(rst_n),
    .disp_valid(disp_valid), .disp_data(disp_data), .disp_sof(disp_sof), .disp_eol(disp_eol), .disp_cfg(disp_cfg),
    .prof_valid(rel_prof_valid), .prof_ready(prof_ready), .prof_data(rel_prof_data), .prof_row(rel_prof_row),
    .prof_last(rel_prof_last), .stat_busy(rel_stat_busy), .stat_done(rel_stat_done), .stat_error(rel_stat_error),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(rel_scan_out)
  );

  // Partition inputs
  // Take them from a partition of the release top, whose nets keep their names whatever the current RTL becomes.
  int lane;
  logic strip_rst_n;
  logic strip_scan_en;
  logic strip_test_mode;
  logic pix_valid;
  logic pix_keep;
  logic [11:0] pix_data;
  logic pix_sof;
  logic pix_eol;
  logic [11:0] pix_prior;
  logic pix_abort;
  logic cfg_valid;
  logic cfg_last;
  logic [3:0] cfg_addr;
  logic [39:0] cfg_data;
  logic upr_valid;
  logic [11:0] upr_prior;

  always_comb begin
    strip_rst_n = u_release.u_strip0.rst_n;
    strip_scan_en = u_release.u_strip0.scan_en;
    strip_test_mode = u_release.u_strip0.test_mode;
    pix_valid = u_release.u_strip0.pix_valid;
    pix_sof = u_release.u_strip0.pix_sof;
    pix_eol = u_release.u_strip0.pix_eol;
    pix_abort = u_release.u_strip0.pix_abort;
    cfg_valid = u_release.u_strip0.cfg_valid;
    cfg_last = u_release.u_strip0.cfg_last;
    cfg_addr = u_release.u_strip0.cfg_addr;
    cfg_data = u_release.u_strip0.cfg_data;
    upr_valid = u_release.u_strip0.upr_valid;
    case (lane)
      1: begin
        pix_keep = u_release.u_strip1.pix_keep;
        pix_data = u_release.u_strip1.pix_data;
        pix_prior = u_release.u_strip1.pix_prior;
        upr_prior = u_release.u_strip1.upr_prior;
      end
      2: begin
        pix_keep = u_release.u_strip2.pix_keep;
        pix_data = u_release.u_strip2.pix_data;
        pix_prior = u_release.u_strip2.pix_prior;
        upr_prior = u_release.u_strip2.upr_prior;
      end
      3: begin
        pix_keep = u_release.u_strip3.pix_keep;
        pix_data = u_release.u_strip3.pix_data;
        pix_prior = u_release.u_strip3.pix_prior;
        upr_prior = u_release.u_strip3.upr_prior;
      end
      default: begin
        pix_keep = u_release.u_strip0.pix_keep;
        pix_data = u_release.u_strip0.pix_data;
        pix_prior = u_release.u_strip0.pix_prior;
        upr_prior = u_release.u_strip0.upr_prior;
      end
    endcase
  end

  // Outputs of the current partition and of the release partition
  wire cur_vsum_valid, rel_vsum_valid;
  wire [7:0] cur_vsum_row, rel_vsum_row;
  wire [7:0] cur_vsum_base, rel_vsum_base;
  wire cur_vsum_novote, rel_vsum_novote;
  wire [COST_BITS-1:0] cur_vsum_cost, rel_vsum_cost;
  wire [3:0] cur_strip_scan_out, rel_strip_scan_out;

  rpo_strip u_current_strip (
    .clk(clk), .rst_n(strip_rst_n), .scan_en(strip_scan_en), .test_mode(strip_test_mode),
    .scan_in(strip_scan_in), .scan_out(cur_strip_scan_out),
    .pix_valid(pix_valid), .pix_keep(pix_keep), .pix_data(pix_data), .pix_sof(pix_sof), .pix_eol(pix_eol),
    .pix_prior(pix_prior), .pix_abort(pix_abort),
    .cfg_valid(cfg_valid), .cfg_last(cfg_last), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .upr_valid(upr_valid), .upr_prior(upr_prior),
    .vsum_valid(cur_vsum_valid), .vsum_row(cur_vsum_row), .vsum_base(cur_vsum_base),
    .vsum_novote(cur_vsum_novote), .vsum_cost(cur_vsum_cost)
  );

  rpo11_strip u_release_strip (
    .clk(clk), .rst_n(strip_rst_n), .scan_en(strip_scan_en), .test_mode(strip_test_mode),
    .scan_in(strip_scan_in), .scan_out(rel_strip_scan_out),
    .pix_valid(pix_valid), .pix_keep(pix_keep), .pix_data(pix_data), .pix_sof(pix_sof), .pix_eol(pix_eol),
    .pix_prior(pix_prior), .pix_abort(pix_abort),
    .cfg_valid(cfg_valid), .cfg_last(cfg_last), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .upr_valid(upr_valid), .upr_prior(upr_prior),
    .vsum_valid(rel_vsum_valid), .vsum_row(rel_vsum_row), .vsum_base(rel_vsum_base),
    .vsum_novote(rel_vsum_novote), .vsum_cost(rel_vsum_cost)
  );

  // Functional clock, 135 MHz
  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  // Run settings
  int seed;
  int random_frames;
  int cycle_limit;
  int progress_every;
  bit idle_unknown;
  bit random_only;

  // Comparison state
  longint cycle;
  longint comparisons;
  longint top_comparisons;
  longint strip_comparisons;
  bit failed;
  string first_mismatch;

  function automatic void mismatch(string level, string name, string current, string release_value);
    if (!failed) begin
      failed = 1;
      first_mismatch = $sformatf("%s %s at cycle %0d: current %s, release 1.1 %s", level, name, cycle, current,
                                 release_value);
    end
  endfunction

  // Compare every output of both levels mid-cycle
  always @(negedge clk) begin
    longint counted;
    counted = comparisons;
    `LOCKSTEP_CHECK("rpo_top", "prof_valid", cur_prof_valid, rel_prof_valid)
    `LOCKSTEP_CHECK("rpo_top", "prof_data", cur_prof_data, rel_prof_data)
    `LOCKSTEP_CHECK("rpo_top", "prof_row", cur_prof_row, rel_prof_row)
    `LOCKSTEP_CHECK("rpo_top", "prof_last", cur_prof_last, rel_prof_last)
    `LOCKSTEP_CHECK("rpo_top", "stat_busy", cur_stat_busy, rel_stat_busy)
    `LOCKSTEP_CHECK("rpo_top", "stat_done", cur_stat_done, rel_stat_done)
    `LOCKSTEP_CHECK("rpo_top", "stat_error", cur_stat_error, rel_stat_error)
    `LOCKSTEP_CHECK("rpo_top", "scan_out", cur_scan_out, rel_scan_out)
    top_comparisons += comparisons - counted;
    counted = comparisons;
    `LOCKSTEP_CHECK("rpo_strip", "vsum_valid", cur_vsum_valid, rel_vsum_valid)
    `LOCKSTEP_CHECK("rpo_strip", "vsum_row", cur_vsum_row, rel_vsum_row)
    `LOCKSTEP_CHECK("rpo_strip", "vsum_base", cur_vsum_base, rel_vsum_base)
    `LOCKSTEP_CHECK("rpo_strip", "vsum_novote", cur_vsum_novote, rel_vsum_novote)
    `LOCKSTEP_CHECK("rpo_strip", "vsum_cost", cur_vsum_cost, rel_vsum_cost)
    `LOCKSTEP_CHECK("rpo_strip", "scan_out", cur_strip_scan_out, rel_strip_scan_out)
    strip_comparisons += comparisons - counted;
    if (failed) begin
      $display("lockstep: FAIL seed %0d, window %0d, first mismatch %s (%0d comparisons)", seed, WINDOW, first_mismatch,
               comparisons);
      $finish;
    end
  end

  // Partition tracker state
  bit strip_intake;
  int strip_rows;
  bit up_pass;
  bit strip_packet_open;
  bit strip_packet_cut;
  bit commit_before;
  int vsum_beats;
  int vsum_voted;
  int vsum_low_edge;
  int vsum_high_edge;
  int strip_frames_out;
  int overlap_beats;
  int aborts;
  int aborts_up_pass;
  int strip_commits_at_start;
  int strip_packets_cut;

  // Stream tracker state
  int quiet;
  bit intake;
  int row_count;
  int column_count;
  longint frame_start_cycle;
  longint frame_end_cycle;
  longint release_cycle;
  longint last_commit_cycle;
  bit packet_open;
  bit packet_cut;
  int frames_in;
  int frames_short_interval;
  int starts_by_phase[4];
  int drops;
  int drops_solving;
  int strays;
  int commits_at_start;
  int packets_cut;
  int pending_solve;
  longint drop_check_until;
  longint stray_check_until;
  bit drop_flag_seen;
  bit stray_flag_seen;
  int drops_unflagged;
  int strays_unflagged;
  int drops_flagged;
  int drops_solving_flagged;
  bit drop_check_solving;

  task automatic note_drop();
    drops++;
    if (pending_solve > 0) begin
      drops_solving++;
    end
    intake = 0;
    if (drop_check_until == 0) begin
      drop_check_until = cycle + 8;
      drop_flag_seen = 0;
      drop_check_solving = pending_solve > 0;
    end
  endtask

  task automatic note_stray();
    strays++;
    if (stray_check_until == 0) begin
      stray_check_until = cycle + 8;
      stray_flag_seen = 0;
    end
  endtask

  task automatic track_stream();
    bit pixel;
    if (rst_n !== 1'b1) begin
      quiet = 64;
      intake = 0;
      packet_open = 0;
      packet_cut = 0;
      pending_solve = 0;
      drop_check_until = 0;
      stray_check_until = 0;
      release_cycle = cycle + 1;
    end else begin
      pixel = disp_valid && !disp_cfg;

      // Follow configuration packets
      if (disp_valid && disp_cfg) begin
        if (disp_data[47]) begin
          if (packet_cut) begin
            packets_cut++;
          end
          packet_open = 0;
          packet_cut = 0;
          last_commit_cycle = cycle;
        end else begin
          packet_open = 1;
        end
      end

      // Classify pixel beats
      if (pixel) begin
        if (disp_sof && intake) begin
          note_drop();
        end else if (disp_sof && quiet >= 64) begin
          intake = 1;
          row_count = 0;
          column_count = 0;
          starts_by_phase[(cycle - release_cycle) % 4]++;
          if (last_commit_cycle == cycle - 1) begin
            commits_at_start++;
          end
          if (packet_open) begin
            packet_cut = 1;
          end
          if (frames_in > 0 && frame_end_cycle == cycle - 65) begin
            frame_start_cycle = cycle;
          end else begin
            frame_start_cycle = -1;
          end
        end else if (!intake) begin
          note_stray();
        end
        if (intake) begin
          column_count++;
          if (disp_eol) begin
            if (column_count < 4) begin
              note_drop();
            end else begin
              row_count++;
              column_count = 0;
              if (row_count == 256) begin
                intake = 0;
                frames_in++;
                pending_solve++;
                if (frame_start_cycle >= 0 && cycle - frame_start_cycle == 1023) begin
                  frames_short_interval++;
                end
                frame_end_cycle = cycle;
              end
            end
          end
        end
        quiet = 0;
      end else if (quiet < 64) begin
        quiet++;
      end
    end
  endtask

  // Count output events of the current top
  int beats_out;
  int beats_confident;
  int unknown_samples;
  int frames_out;
  int frames_cut;
  int done_pulses;
  int done_during_intake;
  int stall_cycles;
  int error_rises[4];
  int resets;
  int resets_minimum;
  int resets_busy;
  int resets_up_pass;
  int resets_cleared;
  int low_edges;
  bit busy_at_reset;
  bit up_at_reset;
  logic [3:0] error_before;

  always @(negedge clk) begin
    if (resets > 0 && $isunknown({rel_prof_valid, rel_prof_data, rel_prof_row, rel_prof_last, rel_stat_busy,
                                  rel_stat_done, rel_stat_error, rel_scan_out, rel_vsum_valid, rel_vsum_row,
                                  rel_vsum_base, rel_vsum_novote, rel_vsum_cost, rel_strip_scan_out})) begin
      unknown_samples++;
    end
    if (rst_n === 1'b1) begin
      if (cur_prof_valid === 1'b1 && prof_ready === 1'b1) begin
        beats_out++;
        if (cur_prof_data[15:12] != 0 || cur_prof_data[31:28] != 0 || cur_prof_data[47:44] != 0 ||
            cur_prof_data[63:60] != 0) begin
          beats_confident++;
        end
        if (cur_prof_last === 1'b1) begin
          if (cur_prof_row === 8'd0) begin
            frames_out++;
          end else begin
            frames_cut++;
          end
        end
      end
      if (cur_prof_valid === 1'b1 && prof_ready === 1'b0) begin
        stall_cycles++;
      end
      if (cur_stat_done === 1'b1) begin
        done_pulses++;
        if (pending_solve > 0) begin
          pending_solve--;
        end
        if (intake) begin
          done_during_intake++;
        end
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (error_before[bit_index] === 1'b0 && cur_stat_error[bit_index] === 1'b1) begin
          error_rises[bit_index]++;
        end
      end
    end
    error_before = cur_stat_error;

    // Confirm drops and stray beats in stat_error
    if (drop_check_until != 0) begin
      drop_flag_seen |= (cur_stat_error[0] === 1'b1);
      if (cycle >= drop_check_until) begin
        if (drop_flag_seen) begin
          drops_flagged++;
          if (drop_check_solving) begin
            drops_solving_flagged++;
          end
        end else begin
          drops_unflagged++;
        end
        drop_check_until = 0;
      end
    end
    if (stray_check_until != 0) begin
      stray_flag_seen |= (cur_stat_error[1] === 1'b1);
      if (cycle >= stray_check_until) begin
        if (!stray_flag_seen) begin
          strays_unflagged++;
        end
        stray_check_until = 0;
      end
    end
  end

  // Count resets
  task automatic track_resets();
    if (rst_n === 1'b0) begin
      if (low_edges == 0) begin
        busy_at_reset = (cur_stat_busy === 1'b1) || (cur_prof_valid === 1'b1) || intake;
        up_at_reset = up_pass;
      end
      low_edges++;
      if (low_edges == 8 && cur_stat_busy === 1'b0 && cur_prof_valid === 1'b0 && cur_stat_done === 1'b0 &&
          cur_stat_error === 4'd0 && rel_vsum_valid === 1'b0) begin
        resets_cleared++;
      end
    end else if (low_edges > 0) begin
      resets++;
      if (low_edges == 8) begin
        resets_minimum++;
      end
      if (busy_at_reset && cycle > 100) begin
        resets_busy++;
      end
      if (up_at_reset) begin
        resets_up_pass++;
      end
      low_edges = 0;
    end
  endtask

  // Follow the partition ports
  task automatic track_strip();
    if (strip_rst_n !== 1'b1) begin
      strip_intake = 0;
      up_pass = 0;
      strip_packet_open = 0;
      strip_packet_cut = 0;
      commit_before = 0;
    end else begin
      if (pix_valid === 1'b1 && pix_sof === 1'b1) begin
        strip_intake = 1;
        strip_rows = 0;
        if (commit_before) begin
          strip_commits_at_start++;
        end
        if (strip_packet_open) begin
          strip_packet_cut = 1;
        end
      end
      if (pix_valid === 1'b1 && pix_eol === 1'b1 && strip_intake) begin
        strip_rows++;
        if (strip_rows == 256) begin
          strip_intake = 0;
        end
      end
      if (pix_abort === 1'b1) begin
        aborts++;
        if (up_pass) begin
          aborts_up_pass++;
        end
        strip_intake = 0;
      end
      commit_before = 0;
      if (cfg_valid === 1'b1) begin
        if (cfg_last === 1'b1) begin
          if (strip_packet_cut) begin
            strip_packets_cut++;
          end
          strip_packet_open = 0;
          strip_packet_cut = 0;
          commit_before = 1;
        end else begin
          strip_packet_open = 1;
        end
      end
      if (rel_vsum_valid === 1'b1) begin
        vsum_beats++;
        if (rel_vsum_novote === 1'b0) begin
          vsum_voted++;
        end
        if (rel_vsum_base === 8'd0) begin
          vsum_low_edge++;
        end
        if (rel_vsum_base === 8'(256 - WINDOW)) begin
          vsum_high_edge++;
        end
        if (strip_intake && strip_rows > 0) begin
          overlap_beats++;
        end
        if (rel_vsum_row === 8'd255) begin
          up_pass = 1;
        end
        if (rel_vsum_row === 8'd0) begin
          up_pass = 0;
          strip_frames_out++;
        end
      end
    end
  endtask

  // Track each edge in a fixed order
  // The trackers read the values from before the edge, as the flops take them.
  always @(posedge clk) begin
    cycle++;
    track_stream();
    track_resets();
    track_strip();
  end

  // Drive the planner back-pressure
  typedef enum int {READY_ALWAYS, READY_MOSTLY, READY_SLOW, READY_STALL} ready_mode_t;
  ready_mode_t ready_mode;

  initial begin
    prof_ready = 1'b1;
    ready_mode = READY_ALWAYS;
    wait (seed != 0);
    void'($urandom(seed * 31 + 7));
    forever begin
      @(posedge clk);
      #1;
      case (ready_mode)
        READY_ALWAYS: prof_ready = 1'b1;
        READY_MOSTLY: prof_ready = ($urandom_range(99) < 80);
        READY_SLOW: prof_ready = ($urandom_range(99) < 30);
        READY_STALL: prof_ready = 1'b0;
      endcase
    end
  end

  // Stimulus helpers
  typedef struct {
    int offset[4];
    int slope[4];
    int noise;
    int near_percent;
  } scene_t;

  logic [47:0] config_queue[$];
  scene_t scene;
  string scenario;

  task automatic next_cycle();
    @(posedge clk);
    #1;
    if (cycle > cycle_limit) begin
      $display("lockstep: FAIL seed %0d timed out at cycle %0d in %s, %0d comparisons", seed, cycle, scenario,
               comparisons);
      $finish;
    end
    if (cycle % progress_every == 0) begin
      report_progress();
    end
  endtask

  function automatic void report_progress();
    $display("lockstep: seed %0d cycle %0d, %s, frames in %0d, frames out %0d, stat_done %0d, comparisons %0d",
             seed, cycle, scenario, frames_in, frames_out, done_pulses, comparisons);
  endfunction

  function automatic void begin_scenario(string name);
    scenario = name;
    $display("lockstep: seed %0d cycle %0d: %s", seed, cycle, name);
  endfunction

  // Drive one stream cycle
  task automatic drive(bit valid, bit cfg, bit sof, bit eol, logic [47:0] data);
    disp_valid = valid;
    disp_cfg = cfg;
    disp_sof = sof;
    disp_eol = eol;
    disp_data = data;
    scan_in = idle_unknown ? 'x : 20'($urandom);
    strip_scan_in = idle_unknown ? 'x : 4'($urandom);
    next_cycle();
  endtask

  // Drive idle cycles with unknown or random fields
  task automatic idle(int cycles);
    repeat (cycles) begin
      if (idle_unknown) begin
        drive(0, 1'bx, 1'bx, 1'bx, 'x);
      end else begin
        drive(0, 1'($urandom), 1'($urandom), 1'($urandom), {$urandom, $urandom});
      end
    end
  endtask

  // Send one queued configuration word; its sof and eol are ignored
  task automatic send_config();
    logic [47:0] word;
    word = config_queue.pop_front();
    drive(1, 1, 1'($urandom), 1'($urandom), word);
  endtask

  task automatic send_configs();
    while (config_queue.size() > 0) begin
      send_config();
    end
  endtask

  // Send a blanking that ends with the queued words
  // The last word then lands in the cycle before the next start, which config beats don't delay.
  task automatic blanking(int cycles);
    int words;
    words = config_queue.size();
    if (words > cycles) begin
      words = cycles;
    end
    idle(cycles - words);
    repeat (words) begin
      send_config();
    end
  endtask

  // Build configuration words
  function automatic logic [47:0] config_word(bit last, int address, logic [39:0] data);
    return {last, 3'b000, 4'(address), data};
  endfunction

  function automatic logic [7:0] random_penalty();
    case ($urandom_range(9))
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'($urandom_range(1, 3));
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] random_prior();
    case ($urandom_range(9))
      0: return 12'd0;
      1: return 12'hfff;
      2: return 12'($urandom_range(120));
      3: return 12'($urandom_range(3975, 4095));
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic [39:0] random_register(int address);
    logic [39:0] data;
    int first;
    int last;
    data = {8'($urandom), $urandom};
    case (address)
      0: begin
        data[7:0] = random_penalty();
        data[15:8] = random_penalty();
        data[23:16] = random_penalty();
        data[31:24] = random_penalty();
      end
      4, 5, 6, 7: begin
        case ($urandom_range(5))
          0, 1: begin
            first = 0;
            last = 1023;
          end
          2: begin
            first = $urandom_range(8);
            last = $urandom_range(first);
          end
          3: begin
            first = $urandom_range(1023);
            last = $urandom_range(1023);
          end
          default: begin
            first = $urandom_range(6);
            last = first + $urandom_range(12);
          end
        endcase
        data[9:0] = 10'(first);
        data[25:16] = 10'(last);
      end
      8, 9: begin
        data[11:0] = random_prior();
        data[27:16] = random_prior();
      end
      10: data[0] = ($urandom_range(3) == 0);
      default: ;
    endcase
    return data;
  endfunction

  // Queue a packet of random words; an open packet has no LAST
  task automatic queue_packet(int words, bit close);
    for (int index = 0; index < words; index++) begin
      int address;
      address = $urandom_range(15);
      config_queue.push_back(config_word(close && index == words - 1, address, random_register(address)));
    end
  endtask

  // Queue a packet of every register in random order
  task automatic queue_full_set();
    int order[$];
    for (int address = 0; address < 10; address++) begin
      order.push_back(address);
    end
    order.shuffle();
    foreach (order[index]) begin
      config_queue.push_back(config_word(index == order.size() - 1, order[index], random_register(order[index])));
    end
  endtask

  task automatic queue_clear();
    config_queue.push_back(config_word(1, 10, 40'd1));
  endtask

  // Pick a scene for a frame
  task automatic new_scene();
    for (int strip = 0; strip < 4; strip++) begin
      scene.offset[strip] = $urandom_range(0, 160) - 80;
      scene.slope[strip] = $urandom_range(0, 8) - 4;
    end
    scene.noise = $urandom_range(0, 40);
    scene.near_percent = $urandom_range(9) == 0 ? 0 : $urandom_range(50, 100);
  endtask

  // Place most pixels near the row prior that the release top holds, so that they vote.
  function automatic int row_prior(int strip);
    case (strip)
      0: return int'(u_release.u_strip0.pix_prior);
      1: return int'(u_release.u_strip1.pix_prior);
      2: return int'(u_release.u_strip2.pix_prior);
      default: return int'(u_release.u_strip3.pix_prior);
    endcase
  endfunction

  function automatic logic [47:0] pixel(int row);
    logic [47:0] data;
    for (int strip = 0; strip < 4; strip++) begin
      int value;
      value = row_prior(strip) + scene.offset[strip] + (scene.slope[strip] * (row % 64)) / 4 +
              $urandom_range(2 * scene.noise) - scene.noise;
      if ($urandom_range(99) >= scene.near_percent) begin
        value = $urandom_range(4095);
      end
      if (value < 0) begin
        value = 0;
      end
      if (value > 4095) begin
        value = 4095;
      end
      data[12 * strip +: 12] = 12'(value);
    end
    return data;
  endfunction

  // Send one row; a queued configuration word may go between its beats
  task automatic send_row(int row, int beats, bit sof, int gap_percent, int config_percent);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0 && gap_percent > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          idle($urandom_range(1, 3));
        end
      end
      if (beat > 0 && config_queue.size() > 0 && $urandom_range(99) < config_percent) begin
        send_config();
      end
      drive(1, 0, sof && beat == 0, beat == beats - 1, pixel(row));
    end
  endtask

  // Send a frame of 4-beat rows without gaps, dropped at row drop_row if drop_kind is not 0
  // Kind 1 ends that row after fewer than 4 beats; kind 2 starts a frame inside it.
  task automatic sustained_frame(int drop_row, int drop_kind);
    new_scene();
    for (int row = 0; row < 256; row++) begin
      if (drop_kind != 0 && row == drop_row) begin
        if (drop_kind == 1) begin
          send_row(row, $urandom_range(1, 3), row == 0, 0, 0);
        end else begin
          drive(1, 0, 0, 0, pixel(row));
          drive(1, 0, 1, 0, pixel(row));
        end
        return;
      end
      send_row(row, 4, row == 0, 0, 0);
    end
  endtask

  // Send a frame with random row lengths, gaps and configuration words
  task automatic random_frame();
    int gap_percent;
    int config_percent;
    int drop_row;
    int drop_kind;
    int long_row;
    new_scene();
    long_row = $urandom_range(2) == 0 ? $urandom_range(255) : -1;
    gap_percent = $urandom_range(2) == 0 ? 0 : $urandom_range(30);
    config_percent = $urandom_range(30);
    drop_row = $urandom_range(255);
    drop_kind = $urandom_range(9) == 0 ? $urandom_range(1, 2) : 0;
    if ($urandom_range(3) == 0) begin
      queue_packet($urandom_range(1, 4), $urandom_range(2) != 0);
    end
    for (int row = 0; row < 256; row++) begin
      int beats;
      if (drop_kind != 0 && row == drop_row) begin
        if (drop_kind == 1) begin
          send_row(row, $urandom_range(1, 3), row == 0, gap_percent, config_percent);
        end else begin
          send_row(row, $urandom_range(1, 5), row == 0, gap_percent, config_percent);
          drive(1, 0, 1, $urandom_range(1), pixel(row));
        end
        return;
      end
      case ($urandom_range(19))
        0, 1: beats = $urandom_range(9, 24);
        default: beats = $urandom_range(4, 8);
      endcase
      if (row == long_row) begin
        beats = $urandom_range(1020, 1040);
      end
      send_row(row, beats, row == 0, gap_percent, config_percent);
      if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        idle($urandom_range(1, 6));
      end
    end
  endtask

  // Pulse the reset for a number of edges while the stream goes on
  task automatic reset_later(int delay, int edges);
    fork
      begin
        repeat (delay) begin
          @(posedge clk);
        end
        #1;
        rst_n = 1'b0;
        repeat (edges) begin
          @(posedge clk);
        end
        #1;
        rst_n = 1'b1;
      end
    join_none
  endtask

  // Hold the reset for a number of edges with the stream idle
  task automatic reset_now(int edges);
    rst_n = 1'b0;
    idle(edges);
    rst_n = 1'b1;
  endtask

  // Run the directed scenarios
  task automatic directed();
    begin_scenario("configuration packet ending just before the first start");
    queue_full_set();
    blanking(80);
    sustained_frame(0, 0);

    begin_scenario("frames at the shortest interval, a packet cut by a start");
    ready_mode = READY_MOSTLY;
    queue_packet(3, 0);
    blanking(64);
    sustained_frame(0, 0);
    queue_packet(2, 1);
    blanking(64);
    sustained_frame(0, 0);

    begin_scenario("packets ending just before starts at the shortest interval");
    queue_full_set();
    blanking(64);
    sustained_frame(0, 0);
    queue_clear();
    queue_packet(2, 1);
    blanking(64);
    sustained_frame(0, 0);

    begin_scenario("frame dropped by a short row during the up pass");
    queue_clear();
    blanking(64);
    sustained_frame($urandom_range(4, 200), 1);
    blanking(64);
    sustained_frame(0, 0);

    begin_scenario("frame dropped by a start during the up pass");
    queue_clear();
    blanking(64);
    sustained_frame($urandom_range(4, 200), 2);
    idle($urandom_range(0, 30));
    drive(1, 0, 0, 1, pixel(0));
    drive(1, 0, 1, 0, pixel(0));

    begin_scenario("overrun under a long planner stall, starts at each slot phase");
    for (int frame = 0; frame < 4; frame++) begin
      blanking(frame == 0 ? 64 : 65);
      if (frame == 0) begin
        ready_mode = READY_STALL;
      end
      sustained_frame(0, 0);
    end
    ready_mode = READY_SLOW;

    begin_scenario("minimum reset in intake while the last frame is solved");
    queue_clear();
    blanking(64);
    reset_later($urandom_range(100, 900), 8);
    sustained_frame(0, 0);
    ready_mode = READY_MOSTLY;

    begin_scenario("start in the first cycle after a reset, then the shortest interval");
    idle($urandom_range(0, 3));
    reset_now(8);
    sustained_frame(0, 0);
    queue_full_set();
    blanking(64);
    sustained_frame(0, 0);

    begin_scenario("minimum reset during an up pass and a configuration packet");
    queue_packet(4, 1);
    idle($urandom_range(100, 400));
    reset_later(2, 8);
    send_configs();
    blanking(64 + $urandom_range(3));
    sustained_frame(0, 0);
  endtask

  // Run random frames, blankings, packets, stalls and resets
  task automatic random_run();
    int stalled;
    begin_scenario($sformatf("%0d random frames", random_frames));
    stalled = 0;
    for (int frame = 0; frame < random_frames; frame++) begin
      int kind;
      scenario = $sformatf("random frame %0d of %0d", frame + 1, random_frames);
      if (stalled > 0) begin
        stalled--;
      end else begin
        case ($urandom_range(11))
          0, 1, 2: ready_mode = READY_ALWAYS;
          3: begin
            ready_mode = READY_STALL;
            stalled = $urandom_range(3);
          end
          4, 5: ready_mode = READY_SLOW;
          default: ready_mode = READY_MOSTLY;
        endcase
      end
      kind = $urandom_range(19);
      if (kind < 2) begin
        queue_packet($urandom_range(1, 6), 1);
      end else if (kind < 4) begin
        queue_full_set();
      end
      if ($urandom_range(9) == 0) begin
        repeat ($urandom_range(1, 6)) begin
          drive(1, 0, $urandom_range(1), $urandom_range(1), pixel(0));
          idle($urandom_range(3));
        end
      end
      case ($urandom_range(9))
        0: blanking($urandom_range(1, 63));
        1, 2, 3: blanking(64);
        default: blanking($urandom_range(65, 400));
      endcase
      if ($urandom_range(14) == 0) begin
        reset_later($urandom_range(1, 3000), $urandom_range(3) == 0 ? $urandom_range(9, 40) : 8);
      end
      random_frame();
    end
  endtask

  // Wait for the last frames to leave, with the planner ready
  task automatic drain();
    int quiet_cycles;
    begin_scenario("drain");
    ready_mode = READY_ALWAYS;
    quiet_cycles = 0;
    for (int wait_cycles = 0; wait_cycles < 6000 && quiet_cycles < 64; wait_cycles++) begin
      idle(1);
      if (cur_stat_busy === 1'b0 && cur_prof_valid === 1'b0) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
  endtask

  // Report counts and give the verdict
  task automatic finish_run();
    string missing;
    missing = "";
    $display("lockstep: seed %0d top counts: frames in %0d (%0d at the shortest interval), frames out %0d, cut %0d, beats out %0d (%0d with a confidence), stat_done %0d, stat_done during intake %0d",
             seed, frames_in, frames_short_interval, frames_out, frames_cut, beats_out, beats_confident, done_pulses,
             done_during_intake);
    $display("lockstep: seed %0d top counts: drops %0d (%0d while solving, %0d flagged, %0d of them while solving, %0d unflagged), stray beats %0d (%0d unflagged), stat_error rises %0d %0d %0d %0d",
             seed, drops, drops_solving, drops_flagged, drops_solving_flagged, drops_unflagged, strays, strays_unflagged, error_rises[0],
             error_rises[1], error_rises[2], error_rises[3]);
    $display("lockstep: seed %0d top counts: commits just before a start %0d, packets cut by a start %0d, stall cycles %0d, starts by slot phase %0d %0d %0d %0d",
             seed, commits_at_start, packets_cut, stall_cycles, starts_by_phase[0], starts_by_phase[1],
             starts_by_phase[2], starts_by_phase[3]);
    $display("lockstep: seed %0d reset counts: %0d resets, %0d of minimum length, %0d in traffic, %0d in an up pass, %0d with idle outputs by the eighth edge; %0d cycles with an unknown output of release 1.1 after the first reset",
             seed, resets, resets_minimum, resets_busy, resets_up_pass, resets_cleared, unknown_samples);
    $display("lockstep: seed %0d partition counts (lane %0d): vsum beats %0d (%0d with votes, %0d and %0d at the lowest and highest window base), up passes %0d, vsum beats during intake %0d, aborts %0d (%0d in an up pass), commits just before a start %0d, packets cut by a start %0d",
             seed, lane, vsum_beats, vsum_voted, vsum_low_edge, vsum_high_edge, strip_frames_out, overlap_beats, aborts, aborts_up_pass, strip_commits_at_start,
             strip_packets_cut);

    // Fail on a scenario that did not happen
    if (comparisons == 0 || top_comparisons == 0 || strip_comparisons == 0) missing = {missing, ", comparisons"};
    if (frames_in == 0) missing = {missing, ", completed frames"};
    if (frames_out == 0) missing = {missing, ", frames out"};
    if (done_pulses == 0) missing = {missing, ", stat_done"};
    if (beats_confident == 0 || vsum_voted == 0) missing = {missing, ", rows with votes"};
    if (frames_short_interval < 2) missing = {missing, ", frames at the shortest interval"};
    if (done_during_intake == 0) missing = {missing, ", stat_done during intake"};
    if (overlap_beats == 0) missing = {missing, ", partition up pass during intake"};
    if (drops_solving_flagged == 0) missing = {missing, ", drop while solving, in stat_error"};
    if (aborts_up_pass == 0) missing = {missing, ", partition abort in an up pass"};
    if (error_rises[0] == 0 || drops_flagged == 0) missing = {missing, ", drop in stat_error"};
    if (drops_unflagged != 0) missing = {missing, ", a drop missing from stat_error"};
    if (strays_unflagged != 0) missing = {missing, ", a stray beat missing from stat_error"};
    if (error_rises[1] == 0) missing = {missing, ", stray beat in stat_error"};
    if (error_rises[2] == 0 || frames_cut == 0) missing = {missing, ", overrun"};
    if (commits_at_start == 0 || strip_commits_at_start == 0) missing = {missing, ", commit just before a start"};
    if (packets_cut == 0 || strip_packets_cut == 0) missing = {missing, ", packet cut by a start"};
    if (resets_minimum < 3 || resets_busy == 0) missing = {missing, ", minimum reset in traffic"};
    if (resets_up_pass == 0) missing = {missing, ", reset in a partition up pass"};
    if (resets_cleared != resets) missing = {missing, ", a reset that did not clear the outputs"};
    if (stall_cycles == 0) missing = {missing, ", back-pressure"};
    if (starts_by_phase[0] == 0 || starts_by_phase[1] == 0 || starts_by_phase[2] == 0 || starts_by_phase[3] == 0)
      missing = {missing, ", a start at every slot phase"};

    if (missing != "") begin
      $display("lockstep: FAIL seed %0d, window %0d, %0d cycles, %0d comparisons, no mismatch, but not seen: %s", seed,
               WINDOW, cycle, comparisons, missing.substr(2, missing.len() - 1));
    end else begin
      $display("lockstep: PASS seed %0d, window %0d, %0d cycles, %0d comparisons (%0d rpo_top, %0d rpo_strip lane %0d), frames in %0d, frames out %0d, stat_done %0d",
               seed, WINDOW, cycle, comparisons, top_comparisons, strip_comparisons, lane, frames_in, frames_out,
               done_pulses);
    end
    $finish;
  endtask

  initial begin
    seed = 1;
    random_frames = 10;
    cycle_limit = 400000;
    progress_every = 20000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", random_frames));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("progress=%d", progress_every));
    lane = seed % 4;
    void'($value$plusargs("lane=%d", lane));
    idle_unknown = $test$plusargs("idle_unknown");
    random_only = $test$plusargs("random_only");
    void'($urandom(seed));
    scenario = "reset";
    $display("lockstep: seed %0d, window %0d, partition lane %0d, %0d random frames%s, idle fields %s", seed,
             WINDOW, lane, random_frames, random_only ? " only" : "", idle_unknown ? "unknown" : "random");

    // Hold the test inputs low and apply the minimum reset from time 0
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    disp_valid = 1'b0;
    disp_cfg = 1'b0;
    disp_sof = 1'b0;
    disp_eol = 1'b0;
    disp_data = '0;
    scan_in = '0;
    strip_scan_in = '0;
    idle(8);
    rst_n = 1'b1;

    if (!random_only) begin
      directed();
    end
    random_run();
    drain();
    finish_run();
  end

endmodule
