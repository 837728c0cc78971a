// Partition bench of the vertical passes
`timescale 1ns / 1ps
`include "rpo_window.vh"

`define RESET_VALUE(NAME, VALUE) \
  if ((dut.NAME) !== (VALUE)) begin \
    fail($sformatf("%s is %h while the reset is asserted, reset value %0h", `"NAME`", dut.NAME, VALUE)); \
  end

module strip_passes_tb;

  localparam int W = `RPO_WINDOW;
  localparam int BANK_BITS = (W == 12) ? 48 : 64;
  localparam int WORD_BITS = 4 * BANK_BITS;
  localparam int LAST_BASE = 256 - W;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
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
  wire vsum_valid;
  wire [7:0] vsum_row;
  wire [7:0] vsum_base;
  wire vsum_novote;
  wire [11*W-1:0] vsum_cost;

  rpo_strip dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .pix_valid(pix_valid), .pix_keep(pix_keep), .pix_data(pix_data), .pix_sof(pix_sof), .pix_eol(pix_eol),
    .pix_prior(pix_prior), .pix_abort(pix_abort),
    .cfg_valid(cfg_valid), .cfg_last(cfg_last), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .upr_valid(upr_valid), .upr_prior(upr_prior),
    .vsum_valid(vsum_valid), .vsum_row(vsum_row), .vsum_base(vsum_base), .vsum_novote(vsum_novote),
    .vsum_cost(vsum_cost)
  );

  // Functional clock
  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  // Run state
  int seed;
  int cycle_limit;
  longint cycle;
  bit failed;
  int resets;
  bit dropped;
  longint abort_cycle;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("strip passes: FAIL %s (cycle %0d)", reason, cycle);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("timed out after %0d cycles", cycle_limit));
    end
  end

  // Configuration model
  typedef struct {
    int small_penalty;
    int large_penalty;
    int vote_shift;
    int cost_map[16];
  } config_set_t;

  config_set_t staged;
  config_set_t committed;

  function automatic config_set_t reset_set();
    config_set_t set;
    set.small_penalty = 4;
    set.large_penalty = 32;
    set.vote_shift = 0;
    for (int entry = 0; entry < 16; entry++) begin
      set.cost_map[entry] = 63 - 4 * entry;
    end
    return set;
  endfunction

  // Recursion reference
  function automatic int window_base(int prior);
    int base;
    base = ((prior + 8) >> 4) - W / 2;
    return base < 0 ? 0 : (base > LAST_BASE ? LAST_BASE : base);
  endfunction

  typedef int costs_t[W];

  function automatic costs_t recursion_step(costs_t previous, int previous_base, int base, costs_t cost,
                                            int small_penalty, int large_penalty);
    costs_t result;
    int least;
    least = previous[0];
    for (int k = 1; k < W; k++) begin
      if (previous[k] < least) least = previous[k];
    end
    for (int k = 0; k < W; k++) begin
      int j;
      int smooth;
      j = k + base - previous_base;
      smooth = least + large_penalty;
      if (j >= 0 && j < W && previous[j] < smooth) smooth = previous[j];
      if (j - 1 >= 0 && j - 1 < W && previous[j - 1] + small_penalty < smooth) smooth = previous[j - 1] + small_penalty;
      if (j + 1 >= 0 && j + 1 < W && previous[j + 1] + small_penalty < smooth) smooth = previous[j + 1] + small_penalty;
      result[k] = cost[k] + smooth - least;
    end
    return result;
  endfunction

  // Frame in intake
  int frame_prior[256];
  int frame_base[256];
  costs_t frame_cost[256];
  costs_t frame_down[256];
  bit frame_novote[256];
  config_set_t frame_set;
  int frames_sent;
  int frames_complete;
  bit order;

  // Expected bank words and beats
  typedef struct {
    int frame;
    int row;
    int address;
    logic [WORD_BITS-1:0] word;
  } bank_write_t;

  typedef struct {
    int frame;
    int row;
    int base;
    bit novote;
    costs_t vertical;
  } vsum_beat_t;

  bank_write_t writes_due[$];
  vsum_beat_t beats_due[$];

  // Coverage counts
  int rows_closed;
  int bank_words;
  int vsum_beats;
  int novote_rows;
  int low_edge_rows;
  int high_edge_rows;
  int far_shifts;
  int aborts;
  int aborts_in_stage[5];
  int aborts_in_up_pass;
  int bank_words_flushed;
  int vsum_beats_flushed;
  int reset_samples;
  int reset_samples_unknown_start;
  int reset_samples_in_up_pass;
  bit up_pass_at_reset;

  // Drive the inputs
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    pix_valid = 1'b0;
    pix_keep = 1'($urandom);
    pix_data = 12'($urandom);
    pix_sof = 1'($urandom);
    pix_eol = 1'($urandom);
    pix_abort = 1'b0;
    cfg_valid = 1'b0;
    cfg_last = 1'($urandom);
    cfg_addr = 4'($urandom);
    cfg_data = {8'($urandom), $urandom};
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      idle_inputs();
      next_cycle();
    end
  endtask

  // Send a configuration word
  task automatic send_config(int address, logic [39:0] data, bit last);
    idle_inputs();
    cfg_valid = 1'b1;
    cfg_last = last;
    cfg_addr = 4'(address);
    cfg_data = data;
    case (address)
      0: begin
        staged.small_penalty = data[7:0];
        staged.large_penalty = data[15:8];
        staged.vote_shift = data[34:32];
      end
      1, 2, 3: begin
        for (int slot = 0; slot < 6; slot++) begin
          if (6 * (address - 1) + slot < 16) begin
            staged.cost_map[6 * (address - 1) + slot] = data[6 * slot +: 6];
          end
        end
      end
      default: ;
    endcase
    if (last) begin
      committed = staged;
    end
    next_cycle();
  endtask

  // Send registers 0 to 3 and a top register
  task automatic send_random_config();
    int addresses[$];
    logic [39:0] data;
    addresses = '{0, 1, 2, 3, 4 + $urandom_range(11)};
    addresses.shuffle();
    foreach (addresses[index]) begin
      data = {8'($urandom), $urandom};
      if (addresses[index] == 0) begin
        case ($urandom_range(5))
          0: data[7:0] = 8'd0;
          1: data[7:0] = 8'd255;
          default: data[7:0] = 8'($urandom_range(1, 40));
        endcase
        case ($urandom_range(5))
          0: data[15:8] = 8'd255;
          1: data[15:8] = 8'($urandom_range(0, 8));
          default: data[15:8] = 8'($urandom_range(20, 120));
        endcase
        data[34:32] = 3'($urandom_range(0, 2));
      end
      send_config(addresses[index], data, index == addresses.size() - 1);
    end
  endtask

  // Send a pixel beat and count its vote
  int votes[W];
  int row_hits;

  task automatic send_beat(int base, bit sof, bit eol, int prior, int value, bit keep);
    int candidate;
    idle_inputs();
    pix_valid = 1'b1;
    pix_keep = keep;
    pix_data = 12'(value);
    pix_sof = sof;
    pix_eol = eol;
    pix_prior = 12'(prior);
    candidate = ((value + 8) >> 4) - base;
    if (keep && candidate >= 0 && candidate < W) begin
      row_hits++;
      if (votes[candidate] < 1023) votes[candidate]++;
    end
    next_cycle();
  endtask

  // Close a row in the reference
  task automatic close_row(int row);
    bank_write_t write;
    frame_novote[row] = row_hits == 0;
    for (int k = 0; k < W; k++) begin
      int scaled;
      scaled = votes[k] >> frame_set.vote_shift;
      frame_cost[row][k] = frame_set.cost_map[scaled > 15 ? 15 : scaled];
    end
    if (row == 0) begin
      frame_down[row] = frame_cost[row];
    end else begin
      frame_down[row] = recursion_step(frame_down[row - 1], frame_base[row - 1], frame_base[row], frame_cost[row],
                                       frame_set.small_penalty, frame_set.large_penalty);
      if (frame_base[row] - frame_base[row - 1] > W || frame_base[row - 1] - frame_base[row] > W) begin
        far_shifts++;
      end
    end
    rows_closed++;
    novote_rows += frame_novote[row];
    low_edge_rows += frame_base[row] == 0;
    high_edge_rows += frame_base[row] == LAST_BASE;
    write.frame = frames_sent;
    write.row = row;
    write.address = order ? 255 - row : row;
    write.word = '0;
    for (int k = 0; k < W; k++) begin
      write.word[16 * k +: 6] = 6'(frame_cost[row][k]);
      write.word[16 * k + 6 +: 9] = 9'(frame_down[row][k]);
    end
    write.word[15] = frame_novote[row];
    writes_due.push_back(write);
  endtask

  // Run the reference up pass
  task automatic close_frame();
    costs_t up;
    vsum_beat_t beat;
    for (int row = 255; row >= 0; row--) begin
      if (row == 255) begin
        up = frame_cost[row];
      end else begin
        up = recursion_step(up, frame_base[row + 1], frame_base[row], frame_cost[row], frame_set.small_penalty,
                            frame_set.large_penalty);
      end
      beat.frame = frames_sent;
      beat.row = row;
      beat.base = frame_base[row];
      beat.novote = frame_novote[row];
      for (int k = 0; k < W; k++) begin
        beat.vertical[k] = frame_down[row][k] + up[k] - frame_cost[row][k];
      end
      beats_due.push_back(beat);
    end
  endtask

  // Count vsum beats
  int up_rows_out;

  always @(posedge clk) begin
    if (vsum_valid === 1'b1) begin
      up_rows_out++;
    end
  end

  // Send the first seven re-read priors at once and each later one after the vsum beat seven rows
  // before it, so that the partition's queue of eight bases never overflows.
  task automatic send_up_priors(int priors[256], int generation);
    int first_row_out;
    longint last_sent;
    first_row_out = up_rows_out;
    last_sent = 0;
    for (int index = 0; index < 256; index++) begin
      if (index >= 7) begin
        while (up_rows_out - first_row_out < index - 6 && generation == resets) begin
          @(negedge clk);
        end
      end
      while (cycle - last_sent < 4 && generation == resets) begin
        @(negedge clk);
      end
      if (generation != resets) begin
        return;
      end
      upr_valid = 1'b1;
      upr_prior = 12'(priors[255 - index]);
      last_sent = cycle;
      @(negedge clk);
      upr_valid = 1'b0;
      upr_prior = 12'($urandom);
    end
  endtask

  // Pick a frame's priors
  task automatic pick_priors(int style);
    int prior;
    case (style)
      1: prior = $urandom_range(0, 200);
      2: prior = $urandom_range(3900, 4095);
      default: prior = $urandom_range(600, 3400);
    endcase
    for (int row = 0; row < 256; row++) begin
      if ($urandom_range(99) < 4) begin
        prior += $urandom_range(0, 800) - 400;
      end else begin
        prior += $urandom_range(0, 48) - 24;
      end
      if (style == 1 && prior > 300) prior = 300 - $urandom_range(0, 60);
      if (style == 2 && prior < 3800) prior = 3800 + $urandom_range(0, 60);
      prior = prior < 0 ? 0 : (prior > 4095 ? 4095 : prior);
      frame_prior[row] = prior;
      frame_base[row] = window_base(prior);
    end
  endtask

  // Pick a beat's disparity
  function automatic int pixel_value(int base, int centre, int kind);
    int value;
    case (kind)
      1: value = (base >= W) ? $urandom_range(0, 16 * base - 9) : $urandom_range(16 * (base + W) + 8, 4095);
      2: value = $urandom_range(0, 4095);
      3: value = 16 * (base + centre) + $urandom_range(0, 15) - 8;
      default: begin
        value = 16 * (base + centre + $urandom_range(0, 4) - 2) + $urandom_range(0, 15) - 8;
        if ($urandom_range(99) < 10) value = $urandom_range(0, 4095);
      end
    endcase
    return value < 0 ? 0 : (value > 4095 ? 4095 : value);
  endfunction

  // Send a frame's rows
  task automatic send_rows(int first, int last, bit sustained, int long_row);
    int centre;
    centre = $urandom_range(0, W - 1);
    for (int row = first; row <= last; row++) begin
      int beats;
      int kind;
      case ($urandom_range(19))
        0, 1: kind = 1;
        2: kind = 2;
        default: kind = 0;
      endcase
      beats = sustained ? 4 : ($urandom_range(9) == 0 ? $urandom_range(9, 30) : $urandom_range(4, 8));
      if (row == long_row) begin
        beats = 1030;
        kind = 3;
      end
      if ($urandom_range(3) == 0) begin
        centre += $urandom_range(0, 2) - 1;
        centre = centre < 0 ? 0 : (centre > W - 1 ? W - 1 : centre);
      end
      for (int k = 0; k < W; k++) begin
        votes[k] = 0;
      end
      row_hits = 0;
      for (int beat = 0; beat < beats; beat++) begin
        if (!sustained && beat > 0 && $urandom_range(9) == 0) begin
          idle($urandom_range(1, 3));
        end
        send_beat(frame_base[row], row == 0 && beat == 0, beat == beats - 1, frame_prior[row],
                  pixel_value(frame_base[row], centre, kind), (row == long_row) || ($urandom_range(9) != 0));
      end
      close_row(row);
    end
  endtask

  // Start a frame.
  // Forget the rows of a dropped frame that are still due, because the abort cancelled their writes.
  task automatic start_frame(int style);
    if (dropped) begin
      bank_words_flushed += writes_due.size();
      writes_due.delete();
    end else if (writes_due.size() > 0) begin
      fail($sformatf("%0d bank words of frame %0d missing at the next start", writes_due.size(), frames_sent));
    end
    dropped = 0;
    frames_sent++;
    frame_set = committed;
    pick_priors(style);
  endtask

  // Send a whole frame
  task automatic send_frame(string label, int style, bit sustained, int long_row);
    int priors[256];
    int generation;
    start_frame(style);
    $display("strip passes: cycle %0d: frame %0d, %s, address order %0d, P1 %0d, P2 %0d, vote shift %0d", cycle,
             frames_sent, label, order, frame_set.small_penalty, frame_set.large_penalty, frame_set.vote_shift);
    send_rows(0, 255, sustained, long_row);
    close_frame();
    frames_complete++;
    order = !order;
    priors = frame_prior;
    generation = resets;
    fork
      send_up_priors(priors, generation);
    join_none
  endtask

  // Drop a frame after some rows
  task automatic drop_frame(int rows, int delay);
    start_frame(0);
    send_rows(0, rows - 1, 1, -1);
    idle(delay);
    idle_inputs();
    pix_abort = 1'b1;
    next_cycle();
  endtask

  // Reset the partition and the model
  task automatic reset_partition(int cycles);
    up_pass_at_reset = beats_due.size() > 0;
    rst_n = 1'b0;
    resets++;
    idle(cycles);
    rst_n = 1'b1;
    staged = reset_set();
    committed = staged;
    order = 0;
  endtask

  // Check the bank writes
  always @(negedge clk) begin
    check_bank_write();
  end

  task automatic check_bank_write();
    logic [WORD_BITS-1:0] word;
    bank_write_t due;
    if (dut.reset_n === 1'b0) begin
      bank_words_flushed += writes_due.size();
      writes_due.delete();
    end else if (dut.u_bank0.write === 1'b1) begin
      word = {dut.u_bank3.write_data, dut.u_bank2.write_data, dut.u_bank1.write_data, dut.u_bank0.write_data};
      if ({dut.u_bank1.write, dut.u_bank2.write, dut.u_bank3.write} !== 3'b111 ||
          dut.u_bank1.address !== dut.u_bank0.address || dut.u_bank2.address !== dut.u_bank0.address ||
          dut.u_bank3.address !== dut.u_bank0.address) begin
        fail("the four banks do not write together at one address");
      end
      if (dropped && cycle > abort_cycle + 1) begin
        fail($sformatf("bank write at address %0d after the abort of cycle %0d", dut.u_bank0.address, abort_cycle));
      end
      if (writes_due.size() == 0) begin
        fail($sformatf("bank write at address %0d, none expected", dut.u_bank0.address));
        return;
      end
      due = writes_due.pop_front();
      if (dut.u_bank0.address !== 8'(due.address)) begin
        fail($sformatf("bank write of frame %0d row %0d at address %0d, expected %0d", due.frame, due.row,
                       dut.u_bank0.address, due.address));
      end
      for (int k = 0; k < W; k++) begin
        if (word[16 * k +: 16] !== due.word[16 * k +: 16]) begin
          fail($sformatf("bank word of frame %0d row %0d candidate %0d: C %0d, Ldown %0d, mark %b, expected C %0d, Ldown %0d, mark %b",
                         due.frame, due.row, k, word[16 * k +: 6], word[16 * k + 6 +: 9], word[16 * k + 15],
                         due.word[16 * k +: 6], due.word[16 * k + 6 +: 9], due.word[16 * k + 15]));
        end
      end
      if (word !== due.word) begin
        fail($sformatf("bank word of frame %0d row %0d: spare bits %h", due.frame, due.row, word));
      end
      bank_words++;
    end
  endtask

  // Check the vsum beats
  always @(negedge clk) begin
    check_vsum_beat();
  end

  task automatic check_vsum_beat();
    vsum_beat_t due;
    if (dut.reset_n === 1'b0) begin
      vsum_beats_flushed += beats_due.size();
      beats_due.delete();
    end else if (vsum_valid === 1'b1) begin
      if (beats_due.size() == 0) begin
        fail($sformatf("vsum beat of row %0d, none expected", vsum_row));
        return;
      end
      due = beats_due.pop_front();
      if (vsum_row !== 8'(due.row) || vsum_base !== 8'(due.base) || vsum_novote !== due.novote) begin
        fail($sformatf("vsum beat of frame %0d: row %0d, base %0d, no-vote %b, expected row %0d, base %0d, no-vote %b",
                       due.frame, vsum_row, vsum_base, vsum_novote, due.row, due.base, due.novote));
      end
      for (int k = 0; k < W; k++) begin
        if (vsum_cost[11 * k +: 11] !== 11'(due.vertical[k])) begin
          fail($sformatf("vsum of frame %0d row %0d candidate %0d: V %0d, expected %0d", due.frame, due.row, k,
                         vsum_cost[11 * k +: 11], due.vertical[k]));
        end
      end
      vsum_beats++;
    end
  endtask

  // Check the down pass after an abort
  bit abort_before;

  always @(negedge clk) begin
    if (abort_before && {dut.u_down.aligned_valid, dut.u_down.sum_valid, dut.u_down.tail_valid,
                         dut.u_down.minimum_valid} !== 4'b0000) begin
      fail($sformatf("down pass valids %b%b%b%b (aligned, sum, tail, minimum) in the cycle after an abort",
                     dut.u_down.aligned_valid, dut.u_down.sum_valid, dut.u_down.tail_valid,
                     dut.u_down.minimum_valid));
    end
    abort_before = dut.reset_n === 1'b1 && dut.u_down.abort === 1'b1;
    if (abort_before) begin
      aborts++;
      dropped = 1;
      abort_cycle = cycle;
      aborts_in_stage[0] += dut.u_down.pending === 1'b1 || dut.u_down.row_valid === 1'b1;
      aborts_in_stage[1] += dut.u_down.aligned_valid === 1'b1;
      aborts_in_stage[2] += dut.u_down.sum_valid === 1'b1;
      aborts_in_stage[3] += dut.u_down.tail_valid === 1'b1;
      aborts_in_stage[4] += dut.u_down.minimum_valid === 1'b1;
      aborts_in_up_pass += dut.u_up.reading === 1'b1;
    end
  end

  // Check reset values in reset
  always @(negedge clk) begin
    if (dut.reset_n === 1'b0) begin
      reset_samples++;
      reset_samples_unknown_start += resets == 1;
      reset_samples_in_up_pass += resets > 1 && up_pass_at_reset;
      check_reset_values();
    end
  end

  task automatic check_reset_values();
    `RESET_VALUE(u_vote.beat_valid, 0)
    `RESET_VALUE(u_vote.beat_keep, 0)
    `RESET_VALUE(u_vote.beat_eol, 0)
    `RESET_VALUE(u_vote.beat_rounded, 0)
    `RESET_VALUE(u_vote.beat_base, 0)
    `RESET_VALUE(u_vote.vote_valid, 0)
    `RESET_VALUE(u_vote.vote_eol, 0)
    `RESET_VALUE(u_vote.vote_select, 0)
    `RESET_VALUE(u_vote.vote_base, 0)
    `RESET_VALUE(u_vote.row_count, 0)
    `RESET_VALUE(u_vote.count, 0)
    `RESET_VALUE(u_vote.voted, 0)
    `RESET_VALUE(u_vote.closed_entry, 0)
    `RESET_VALUE(u_vote.closed_base, 0)
    `RESET_VALUE(u_vote.row_valid, 0)
    `RESET_VALUE(u_vote.row_number, 0)
    `RESET_VALUE(u_vote.row_shift, 0)
    `RESET_VALUE(u_vote.row_novote, 0)
    `RESET_VALUE(u_vote.cost, 0)
    `RESET_VALUE(u_down.pending, 0)
    `RESET_VALUE(u_down.issued_row, 0)
    `RESET_VALUE(u_down.issued_novote, 0)
    `RESET_VALUE(u_down.aligned_valid, 0)
    `RESET_VALUE(u_down.sum_valid, 0)
    `RESET_VALUE(u_down.tail_valid, 0)
    `RESET_VALUE(u_down.minimum_valid, 0)
    `RESET_VALUE(u_down.path, 0)
    `RESET_VALUE(u_down.side, 0)
    `RESET_VALUE(u_down.minimum, 0)
    `RESET_VALUE(u_down.group_ceiling, 0)
    `RESET_VALUE(u_down.group_least, 1)
    `RESET_VALUE(u_down.sending, 0)
    `RESET_VALUE(u_down.sending_full, 0)
    `RESET_VALUE(u_down.sending_last, 0)
    `RESET_VALUE(u_down.write_address, 0)
    `RESET_VALUE(u_down.frame_done, 0)
    `RESET_VALUE(u_down.order, 0)
    `RESET_VALUE(u_up.pass_order, 0)
    `RESET_VALUE(u_up.pass_small, 0)
    `RESET_VALUE(u_up.pass_large, 0)
    `RESET_VALUE(u_up.reading, 0)
    `RESET_VALUE(u_up.read_row, 255)
    `RESET_VALUE(u_up.request_delay, 0)
    `RESET_VALUE(u_up.fifo[0], 0)
    `RESET_VALUE(u_up.fifo[1], 0)
    `RESET_VALUE(u_up.fifo[2], 0)
    `RESET_VALUE(u_up.fifo[3], 0)
    `RESET_VALUE(u_up.fifo[4], 0)
    `RESET_VALUE(u_up.fifo[5], 0)
    `RESET_VALUE(u_up.fifo[6], 0)
    `RESET_VALUE(u_up.fifo[7], 0)
    `RESET_VALUE(u_up.write_pointer, 0)
    `RESET_VALUE(u_up.read_pointer, 0)
    `RESET_VALUE(u_up.base_current, 0)
    `RESET_VALUE(u_up.shift_current, 0)
    `RESET_VALUE(u_up.word, 0)
    `RESET_VALUE(u_up.first_pending, 0)
    `RESET_VALUE(u_up.aligned_valid, 0)
    `RESET_VALUE(u_up.sum_valid, 0)
    `RESET_VALUE(u_up.tail_valid, 0)
    `RESET_VALUE(u_up.minimum_valid, 0)
    `RESET_VALUE(u_up.path, 0)
    `RESET_VALUE(u_up.side, 0)
    `RESET_VALUE(u_up.minimum, 0)
    `RESET_VALUE(u_up.group_ceiling, 0)
    `RESET_VALUE(u_up.group_least, 1)
    `RESET_VALUE(u_up.vsum_valid, 0)
    `RESET_VALUE(u_up.vsum_row, 0)
    `RESET_VALUE(u_up.vsum_base, 0)
    `RESET_VALUE(u_up.vsum_novote, 0)
    `RESET_VALUE(u_up.vsum_cost, 0)
    `RESET_VALUE(u_step.aligned, 0)
    `RESET_VALUE(u_step.aligned_first, 0)
    `RESET_VALUE(u_step.capped, 0)
    `RESET_VALUE(u_step.capped_first, 0)
    `RESET_VALUE(u_step.group_minimum, 0)
  endtask

  // Wait for every due word and beat
  task automatic drain();
    int waited;
    waited = 0;
    while (writes_due.size() > 0 || beats_due.size() > 0) begin
      idle(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%0d bank words and %0d vsum beats still due after %0d cycles", writes_due.size(),
                       beats_due.size(), waited));
      end
    end
  endtask

  // Give the verdict
  task automatic finish_run();
    string missing;
    missing = "";
    $display("strip passes: %0d frames sent, %0d complete, %0d bank words, %0d vsum beats, %0d no-vote rows, %0d and %0d rows at the lowest and highest base, %0d shifts past the window",
             frames_sent, frames_complete, bank_words, vsum_beats, novote_rows, low_edge_rows, high_edge_rows,
             far_shifts);
    $display("strip passes: %0d aborts (%0d in an up pass), meeting a waiting row %0d, aligned %0d, sum %0d, tail %0d, minimum %0d times; %0d reset samples (%0d from the unknown start, %0d in an up pass)",
             aborts, aborts_in_up_pass, aborts_in_stage[0], aborts_in_stage[1], aborts_in_stage[2],
             aborts_in_stage[3], aborts_in_stage[4], reset_samples, reset_samples_unknown_start,
             reset_samples_in_up_pass);
    if (bank_words == 0 || vsum_beats == 0) missing = {missing, ", bank words or vsum beats"};
    if (bank_words + bank_words_flushed != rows_closed) missing = {missing, ", a bank word for every row"};
    if (vsum_beats + vsum_beats_flushed != 256 * frames_complete) missing = {missing, ", a vsum beat for every row"};
    if (novote_rows == 0) missing = {missing, ", no-vote rows"};
    if (low_edge_rows == 0 || high_edge_rows == 0) missing = {missing, ", rows at either base limit"};
    if (far_shifts == 0) missing = {missing, ", shifts past the window"};
    for (int stage = 0; stage < 5; stage++) begin
      if (aborts_in_stage[stage] == 0) missing = {missing, $sformatf(", an abort at down pass stage %0d", stage + 1)};
    end
    if (aborts_in_up_pass == 0) missing = {missing, ", an abort in an up pass"};
    if (reset_samples_unknown_start == 0 || reset_samples_in_up_pass == 0) missing = {missing, ", reset checks"};
    if (missing != "") begin
      fail($sformatf("no mismatch, but not seen: %s", missing.substr(2, missing.len() - 1)));
    end
    $display("strip passes: PASS seed %0d, window %0d, %0d cycles, %0d bank words, %0d vsum beats, %0d aborts, %0d reset samples",
             seed, W, cycle, bank_words, vsum_beats, aborts, reset_samples);
    $finish;
  endtask

  initial begin
    seed = 1;
    cycle_limit = 40000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($urandom(seed));
    $display("strip passes: seed %0d, window %0d", seed, W);

    // Reset from unknown flops
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'd0;
    upr_valid = 1'b0;
    upr_prior = 12'd0;
    idle_inputs();
    reset_partition(8);
    $display("strip passes: cycle %0d: reset from unknown flops released", cycle);
    idle(64);

    // Send two frames at the shortest interval
    send_frame("reset configuration, sustained rows", 0, 1, -1);
    send_random_config();
    idle(60);
    send_frame("sustained rows", 0, 1, -1);

    // Drop frames at every down pass stage and slot phase
    for (int round = 0; round < 4; round++) begin
      for (int delay = 0; delay < 12; delay++) begin
        idle(64 + round);
        drop_frame(3, delay);
      end
    end
    $display("strip passes: cycle %0d: %0d frames dropped", cycle, 4 * 12);

    // Send uneven frames at either base limit
    send_random_config();
    idle(64);
    send_frame("uneven rows, low priors, a row of 1,030 beats", 1, 0, 100);
    send_random_config();
    idle(64);
    send_frame("uneven rows, high priors", 2, 0, -1);

    // Reset during an up pass and recover
    idle(300);
    $display("strip passes: cycle %0d: reset during an up pass", cycle);
    reset_partition(8);
    idle(64);
    send_random_config();
    idle(64);
    send_frame("first frame after the reset", 0, 1, -1);
    idle(64);
    drop_frame(5, $urandom_range(0, 11));
    send_random_config();
    idle(64);
    send_frame("frame after a drop", 0, 0, -1);
    drain();
    finish_run();
  end

endmodule
