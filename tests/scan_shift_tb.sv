// Scan shift testbench
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs held low, as shift mode selects none of them
`ifdef SCAN_TOP_LEVEL
  wire [63:0] prof_data;
  wire [7:0] prof_row;
  wire prof_valid;
  wire prof_last;
  wire stat_busy;
  wire stat_done;
  wire [3:0] stat_error;

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(1'b0),
    .disp_data(48'd0),
    .disp_sof(1'b0),
    .disp_eol(1'b0),
    .disp_cfg(1'b0),
    .prof_valid(prof_valid),
    .prof_ready(1'b0),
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
`else
  wire vsum_valid;
  wire [7:0] vsum_row;
  wire [7:0] vsum_base;
  wire vsum_novote;
  wire [131:0] vsum_cost;

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_keep(1'b0),
    .pix_data(12'd0),
    .pix_sof(1'b0),
    .pix_eol(1'b0),
    .pix_prior(12'd0),
    .pix_abort(1'b0),
    .cfg_valid(1'b0),
    .cfg_last(1'b0),
    .cfg_addr(4'd0),
    .cfg_data(40'd0),
    .upr_valid(1'b0),
    .upr_prior(12'd0),
    .vsum_valid(vsum_valid),
    .vsum_row(vsum_row),
    .vsum_base(vsum_base),
    .vsum_novote(vsum_novote),
    .vsum_cost(vsum_cost)
  );
`endif

  // Shift clock, 25 MHz
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  int length[CHAINS];
  bit invert[CHAINS];
  // Bits in and out, chain c at index c * cycles + cycle
  bit sent[];
  logic seen[];
  int checked[CHAINS];
  int wrong[CHAINS];
  int first_wrong[CHAINS];
  logic [31:0] state[CHAINS];
  int cycles;
  bit failed;

  // Pattern bit of a chain, runs of zeros and ones and then pseudo-random bits
  function automatic bit next_bit(int chain, int cycle);
    if (cycle < 48) begin
      return cycle[3] ^ chain[0];
    end
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  task automatic report_fit(int chain);
    int best_length;
    int best_wrong;
    int unknown;
    best_length = -1;
    best_wrong = cycles;
    unknown = 0;
    for (int index = 0; index < cycles - 1; index++) begin
      if ($isunknown(seen[chain * cycles + index])) begin
        unknown++;
      end
    end
    for (int trial = 1; trial < cycles - 64; trial++) begin
      int misses;
      misses = 0;
      for (int cycle = cycles - 64; cycle < cycles; cycle++) begin
        if (seen[chain * cycles + cycle - 1] !== (sent[chain * cycles + cycle - trial] ^ invert[chain])) begin
          misses++;
        end
      end
      if (misses < best_wrong) begin
        best_wrong = misses;
        best_length = trial;
      end
    end
    $display("shift chain %0d: best fit length %0d with %0d of the last 64 bits wrong; %0d unknown output bits",
             chain, best_length, best_wrong, unknown);
    for (int cycle = cycles - 64; cycle < cycles; cycle += 16) begin
      string text;
      text = "";
      for (int index = cycle; index < cycle + 16; index++) begin
        text = {text, $sformatf("%b", seen[chain * cycles + index - 1])};
      end
      $display("shift chain %0d: out at cycle %0d: %s", chain, cycle, text);
    end
  endtask

  initial begin
    failed = 0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL no +cycles given");
      $finish;
    end
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $display("SHIFT FAIL no length or polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = flag[0];
      if (length[chain] < 1 || length[chain] >= cycles) begin
        $display("SHIFT FAIL chain %0d length %0d outside 1 to %0d", chain, length[chain], cycles - 1);
        $finish;
      end
      state[chain] = 32'h1234_5677 + 32'(chain) * 32'h9e37_79b9;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Enter shift mode
    // rst_n stays low throughout, which shows that test mode keeps every flop out of reset.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    scan_in = '0;
    $display("shift: %0d chains, %0d cycles", CHAINS, cycles);

    // Drive each bit before its rising edge, compare after the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[chain * cycles + cycle - 1] = scan_out[chain];
          if (cycle >= length[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== (sent[chain * cycles + cycle - length[chain]] ^ invert[chain])) begin
              wrong[chain]++;
              if (first_wrong[chain] < 0) begin
                first_wrong[chain] = cycle;
              end
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain, cycle);
        sent[chain * cycles + cycle] = value;
        scan_in[chain] = value;
      end
      if (cycle % 500 == 0) begin
        $display("shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report every chain, and for a failing one the shift that fits its output best
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < 64 || wrong[chain] != 0) begin
        failed = 1;
      end
      $display("shift chain %0d: length %0d, %0d bits compared, %0d wrong%s", chain, length[chain], checked[chain],
               wrong[chain], wrong[chain] != 0 ? $sformatf(" (first at cycle %0d)", first_wrong[chain]) : "");
      if (wrong[chain] != 0) begin
        report_fit(chain);
      end
    end
    if (failed) begin
      $display("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
