// Road profile reference model
`ifndef RPO_WINDOW
`include "rpo_window.vh"
`endif

package rpo_model_pkg;

  localparam int W = `RPO_WINDOW;
  localparam int ROWS = 256;
  localparam int STRIPS = 4;
  localparam int REGISTERS = 11;
  localparam int QUIET_FULL = 64;
  localparam int MIN_ROW_BEATS = 4;
  localparam int MAX_COLUMN = 1023;
  localparam int MAX_COUNT = 1023;

  typedef logic [39:0] register_file_t [REGISTERS];
  typedef int cost_row_t [W];

  // Register fields
  function automatic int bits_of(logic [39:0] value, int lsb, int width);
    logic [39:0] shifted;
    shifted = value >> lsb;
    return int'(shifted & ((40'd1 << width) - 40'd1));
  endfunction

  function automatic int p1_vert(register_file_t regs);
    return bits_of(regs[0], 0, 8);
  endfunction

  function automatic int p2_vert(register_file_t regs);
    return bits_of(regs[0], 8, 8);
  endfunction

  function automatic int p1_lat(register_file_t regs);
    return bits_of(regs[0], 16, 8);
  endfunction

  function automatic int p2_lat(register_file_t regs);
    return bits_of(regs[0], 24, 8);
  endfunction

  function automatic int vote_shift(register_file_t regs);
    return bits_of(regs[0], 32, 3);
  endfunction

  function automatic int conf_shift(register_file_t regs);
    return bits_of(regs[0], 36, 3);
  endfunction

  function automatic int cost_entry(register_file_t regs, int index);
    return bits_of(regs[1 + index / 6], 6 * (index % 6), 6);
  endfunction

  function automatic int first_column(register_file_t regs, int strip);
    return bits_of(regs[4 + strip], 0, 10);
  endfunction

  function automatic int last_column(register_file_t regs, int strip);
    return bits_of(regs[4 + strip], 16, 10);
  endfunction

  function automatic int default_prior(register_file_t regs, int strip);
    return bits_of(regs[8 + strip / 2], 16 * (strip % 2), 12);
  endfunction

  // Register values after reset
  function automatic register_file_t reset_registers();
    register_file_t regs;
    regs[0] = {1'b0, 3'd2, 1'b0, 3'd0, 8'd48, 8'd8, 8'd32, 8'd4};
    for (int index = 1; index <= 3; index++) begin
      regs[index] = '0;
    end
    for (int entry = 0; entry < 16; entry++) begin
      regs[1 + entry / 6] |= 40'(63 - 4 * entry) << (6 * (entry % 6));
    end
    for (int strip = 0; strip < STRIPS; strip++) begin
      regs[4 + strip] = 40'(MAX_COLUMN) << 16;
    end
    regs[8] = 40'h0400_0400;
    regs[9] = 40'h0400_0400;
    regs[10] = '0;
    return regs;
  endfunction

  // Configuration word fields
  function automatic logic [47:0] config_word(int address, logic [39:0] data, bit last);
    return {last, 3'b000, 4'(address), data};
  endfunction

  function automatic int window_base(int prior);
    int base;
    base = ((prior + 8) >> 4) - W / 2;
    if (base < 0) begin
      base = 0;
    end
    if (base > 256 - W) begin
      base = 256 - W;
    end
    return base;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // One step of the path-cost recursion, aligned by the change of base
  function automatic void recursion_step(input cost_row_t previous, input int previous_base,
                                         input cost_row_t cost, input int base,
                                         input int p1, input int p2,
                                         output cost_row_t result);
    int previous_min;
    int best;
    int j;
    previous_min = previous[0];
    for (int k = 1; k < W; k++) begin
      previous_min = min2(previous_min, previous[k]);
    end
    for (int k = 0; k < W; k++) begin
      j = k + base - previous_base;
      best = previous_min + p2;
      if (j >= 0 && j < W) begin
        best = min2(best, previous[j]);
      end
      if (j - 1 >= 0 && j - 1 < W) begin
        best = min2(best, previous[j - 1] + p1);
      end
      if (j + 1 >= 0 && j + 1 < W) begin
        best = min2(best, previous[j + 1] + p1);
      end
      result[k] = cost[k] + best - previous_min;
    end
  endfunction

  // Disparity and confidence of one strip-row
  function automatic logic [15:0] solve_entry(cost_row_t total, int base, bit novote, int shift);
    int best_k;
    int low;
    int high;
    int centre;
    int numerator;
    int denominator;
    int offset;
    int second;
    int disparity;
    int confidence;
    // A tie goes to the candidate nearest W / 2, the lower of two equally near, so that a row
    // whose totals are level, with votes or without, does not move its prior down the window.
    best_k = W / 2;
    for (int distance = 1; distance < W; distance++) begin
      if (W / 2 - distance >= 0 && total[W / 2 - distance] < total[best_k]) begin
        best_k = W / 2 - distance;
      end
      if (W / 2 + distance < W && total[W / 2 + distance] < total[best_k]) begin
        best_k = W / 2 + distance;
      end
    end
    centre = total[best_k];
    offset = 0;
    if (best_k > 0 && best_k < W - 1 && !(total[best_k - 1] == centre && total[best_k + 1] == centre)) begin
      low = total[best_k - 1];
      high = total[best_k + 1];
      numerator = low - high;
      denominator = 2 * (low + high - 2 * centre);
      if (numerator >= 0) begin
        offset = (16 * numerator) / denominator;
      end else begin
        offset = -((16 * -numerator) / denominator);
      end
    end
    disparity = 16 * (base + best_k) + offset;
    second = -1;
    for (int k = 0; k < W; k++) begin
      if (k <= best_k - 2 || k >= best_k + 2) begin
        if (second < 0 || total[k] < second) begin
          second = total[k];
        end
      end
    end
    confidence = min2(15, (second - centre) >> shift);
    if (novote) begin
      confidence = 0;
    end
    return {4'(confidence), 12'(disparity)};
  endfunction

  // Pixels, configuration, priors and solution of one frame
  class rpo_frame;
    int number;
    longint start_cycle;
    longint end_cycle;
    register_file_t registers;
    logic [47:0] beats[$];
    int row_first[ROWS + 1];
    int prior[ROWS][STRIPS];
    logic [63:0] solution[ROWS];

    int base[ROWS][STRIPS];
    int cost[ROWS][STRIPS][W];
    int down[ROWS][STRIPS][W];
    int up[ROWS][STRIPS][W];
    int vertical[ROWS][STRIPS][W];
    bit novote[ROWS][STRIPS];

    function new(register_file_t registers);
      this.registers = registers;
    endfunction

    // Vote one strip-row and map its counts to costs
    function void vote_row(int row, int strip);
      int count[W];
      int column;
      int candidate;
      int first;
      int last;
      int pixel;
      int index;
      first = first_column(registers, strip);
      last = last_column(registers, strip);
      for (int k = 0; k < W; k++) begin
        count[k] = 0;
      end
      novote[row][strip] = 1;
      for (int beat = row_first[row]; beat < row_first[row + 1]; beat++) begin
        column = min2(beat - row_first[row], MAX_COLUMN);
        pixel = int'(beats[beat][12 * strip +: 12]);
        candidate = ((pixel + 8) >> 4) - base[row][strip];
        if (column >= first && column <= last && candidate >= 0 && candidate < W) begin
          novote[row][strip] = 0;
          if (count[candidate] < MAX_COUNT) begin
            count[candidate]++;
          end
        end
      end
      for (int k = 0; k < W; k++) begin
        index = min2(count[k] >> vote_shift(registers), 15);
        cost[row][strip][k] = cost_entry(registers, index);
      end
    endfunction

    function void compute();
      cost_row_t previous;
      cost_row_t current;
      cost_row_t result;
      cost_row_t left[STRIPS];
      cost_row_t right[STRIPS];
      cost_row_t total;
      logic [63:0] word;

      // Bases and costs
      for (int row = 0; row < ROWS; row++) begin
        for (int strip = 0; strip < STRIPS; strip++) begin
          base[row][strip] = window_base(prior[row][strip]);
          vote_row(row, strip);
        end
      end

      // Down and up passes
      for (int strip = 0; strip < STRIPS; strip++) begin
        for (int k = 0; k < W; k++) begin
          down[0][strip][k] = cost[0][strip][k];
          up[ROWS - 1][strip][k] = cost[ROWS - 1][strip][k];
        end
        for (int row = 1; row < ROWS; row++) begin
          for (int k = 0; k < W; k++) begin
            previous[k] = down[row - 1][strip][k];
            current[k] = cost[row][strip][k];
          end
          recursion_step(previous, base[row - 1][strip], current, base[row][strip],
                         p1_vert(registers), p2_vert(registers), result);
          for (int k = 0; k < W; k++) begin
            down[row][strip][k] = result[k];
          end
        end
        for (int row = ROWS - 2; row >= 0; row--) begin
          for (int k = 0; k < W; k++) begin
            previous[k] = up[row + 1][strip][k];
            current[k] = cost[row][strip][k];
          end
          recursion_step(previous, base[row + 1][strip], current, base[row][strip],
                         p1_vert(registers), p2_vert(registers), result);
          for (int k = 0; k < W; k++) begin
            up[row][strip][k] = result[k];
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          for (int k = 0; k < W; k++) begin
            vertical[row][strip][k] = down[row][strip][k] + up[row][strip][k] - cost[row][strip][k];
          end
        end
      end

      // Lateral passes and the row's entries
      for (int row = 0; row < ROWS; row++) begin
        for (int k = 0; k < W; k++) begin
          left[0][k] = vertical[row][0][k];
          right[STRIPS - 1][k] = vertical[row][STRIPS - 1][k];
        end
        for (int strip = 1; strip < STRIPS; strip++) begin
          for (int k = 0; k < W; k++) begin
            current[k] = vertical[row][strip][k];
          end
          recursion_step(left[strip - 1], base[row][strip - 1], current, base[row][strip],
                         p1_lat(registers), p2_lat(registers), left[strip]);
        end
        for (int strip = STRIPS - 2; strip >= 0; strip--) begin
          for (int k = 0; k < W; k++) begin
            current[k] = vertical[row][strip][k];
          end
          recursion_step(right[strip + 1], base[row][strip + 1], current, base[row][strip],
                         p1_lat(registers), p2_lat(registers), right[strip]);
        end
        word = '0;
        for (int strip = 0; strip < STRIPS; strip++) begin
          for (int k = 0; k < W; k++) begin
            total[k] = left[strip][k] + right[strip][k] - vertical[row][strip][k];
          end
          word[16 * strip +: 16] = solve_entry(total, base[row][strip], novote[row][strip],
                                               conf_shift(registers));
        end
        solution[row] = word;
      end
    endfunction
  endclass

  // Front end, configuration and profile store, one call per clock edge
  class rpo_stream;
    register_file_t staging;
    register_file_t shadow;
    bit clear_staged;
    int quiet;
    bit in_intake;
    int row;
    int row_beats;
    rpo_frame intake;
    int frames_complete;
    bit bank_valid[2];
    int bank_prior[2][ROWS][STRIPS];
    logic [1:0] errors;
    logic [1:0] fresh_errors;
    logic [1:0] late_errors;
    bit clear_now;
    bit late_clear;

    // Events of the last edges, read by the testbench
    rpo_frame solved[$];
    longint cycle;
    longint last_accept_cycle;
    longint last_end_cycle;
    longint last_clear_cycle;
    longint last_error_cycle;
    int frames_accepted;
    int frames_dropped;
    int clears;

    function new();
      reset();
      last_clear_cycle = -1000;
      last_error_cycle = -1000;
      last_accept_cycle = -1000;
      last_end_cycle = -1000;
    endfunction

    function void reset();
      staging = reset_registers();
      shadow = reset_registers();
      clear_staged = 0;
      quiet = QUIET_FULL;
      in_intake = 0;
      row = 0;
      row_beats = 0;
      intake = null;
      frames_complete = 0;
      bank_valid[0] = 0;
      bank_valid[1] = 0;
      errors = '0;
      fresh_errors = '0;
      late_errors = '0;
      clear_now = 0;
      late_clear = 0;
      solved.delete();
    endfunction

    function void flag(int bit_index);
      fresh_errors[bit_index] = 1'b1;
      last_error_cycle = cycle;
    endfunction

    function void drop();
      in_intake = 0;
      intake = null;
      frames_dropped++;
      last_end_cycle = cycle;
      flag(0);
    endfunction

    function void configure(logic [47:0] word);
      int address;
      address = int'(word[43:40]);
      if (address < REGISTERS) begin
        staging[address] = word[39:0];
        if (address == 10) begin
          clear_staged = word[0];
        end
      end
      if (word[47]) begin
        for (int index = 0; index < 10; index++) begin
          shadow[index] = staging[index];
        end
        if (clear_staged) begin
          clear_now = 1;
          last_clear_cycle = cycle;
          clears++;
        end
        clear_staged = 0;
      end
    endfunction

    // Take the priors, solve, and store the solution
    function void complete();
      int bank;
      bank = frames_complete % 2;
      intake.row_first[ROWS] = intake.beats.size();
      intake.number = frames_complete;
      intake.end_cycle = cycle;
      for (int r = 0; r < ROWS; r++) begin
        for (int strip = 0; strip < STRIPS; strip++) begin
          if (bank_valid[bank]) begin
            intake.prior[r][strip] = bank_prior[bank][r][strip];
          end else begin
            intake.prior[r][strip] = default_prior(intake.registers, strip);
          end
        end
      end
      intake.compute();
      for (int r = 0; r < ROWS; r++) begin
        for (int strip = 0; strip < STRIPS; strip++) begin
          bank_prior[bank][r][strip] = int'(intake.solution[r][16 * strip +: 12]);
        end
      end
      bank_valid[bank] = 1;
      frames_complete++;
      solved.push_back(intake);
      intake = null;
      in_intake = 0;
      last_end_cycle = cycle;
    endfunction

    function void pixel(logic [47:0] data, bit sof, bit eol);
      if (sof && in_intake) begin
        drop();
        return;
      end
      if (sof && quiet == QUIET_FULL) begin
        in_intake = 1;
        intake = new(shadow);
        intake.start_cycle = cycle;
        row = 0;
        row_beats = 0;
        intake.row_first[0] = 0;
        frames_accepted++;
        last_accept_cycle = cycle;
      end else if (!in_intake) begin
        flag(1);
        return;
      end
      intake.beats.push_back(data);
      row_beats++;
      if (eol) begin
        if (row_beats < MIN_ROW_BEATS) begin
          drop();
          return;
        end
        row++;
        row_beats = 0;
        intake.row_first[row] = intake.beats.size();
        if (row == ROWS) begin
          complete();
        end
      end
    endfunction

    // Prior that a row of the frame in intake, or of the next one, reads
    function int prior_for(int row, int strip);
      int bank;
      bank = frames_complete % 2;
      if (bank_valid[bank]) begin
        return bank_prior[bank][row][strip];
      end
      // Pick the register set with an if, because the simulator evaluates both arms of a
      // conditional on unpacked arrays and would read through the empty intake handle.
      if (in_intake) begin
        return default_prior(intake.registers, strip);
      end
      return default_prior(shadow, strip);
    endfunction

    // Sampled inputs of one rising edge
    // Framing errors and clears reach the flags one edge after their beats, in stream order.
    function void edge_sample(bit rst_n, bit valid, bit cfg, bit sof, bit eol, logic [47:0] data);
      cycle++;
      if (!rst_n) begin
        reset();
        return;
      end
      late_errors = fresh_errors;
      fresh_errors = '0;
      late_clear = clear_now;
      clear_now = 0;
      if (valid && !cfg) begin
        pixel(data, sof, eol);
        quiet = 0;
      end else begin
        if (quiet < QUIET_FULL) begin
          quiet++;
        end
        if (valid) begin
          configure(data);
        end
      end
      errors = (late_clear ? 2'b00 : errors) | late_errors;
    endfunction
  endclass

endpackage
