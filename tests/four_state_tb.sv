// Four-state reset testbench
`timescale 1ns / 1ps
module four_state_tb;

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
  wire prof_valid;
  wire [63:0] prof_data;
  wire [7:0] prof_row;
  wire prof_last;
  wire stat_busy;
  wire stat_done;
  wire [3:0] stat_error;
  wire [19:0] scan_out;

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

  // Functional clock, 135 MHz
  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  int edges;
  int low_edges;
  bit checking;
  int unknowns;
  int beats;
  int frames;
  int done_pulses;
  bit busy_seen;

  // Control outputs, the partitions' row valids among them
  function automatic logic [10:0] controls();
    return {prof_valid, prof_last, stat_busy, stat_done, stat_error,
            dut.u_strip0.vsum_valid, dut.u_strip1.vsum_valid, dut.u_strip2.vsum_valid, dut.u_strip3.vsum_valid};
  endfunction

  // Count reset edges
  // Every flop has been reset by the fifth low edge, and the outputs show it at the sixth.
  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0) begin
      low_edges++;
      if (low_edges >= 6) begin
        checking = 1;
      end
    end
  end

  // Check between edges, once the reset has acted
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(controls())) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("[%0d] unknown control output: prof_valid %b prof_last %b stat_busy %b stat_done %b stat_error %b vsum_valid %b%b%b%b",
                   edges, prof_valid, prof_last, stat_busy, stat_done, stat_error, dut.u_strip3.vsum_valid,
                   dut.u_strip2.vsum_valid, dut.u_strip1.vsum_valid, dut.u_strip0.vsum_valid);
        end
      end
      if (prof_valid === 1'b1 && $isunknown({prof_row, prof_data})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("[%0d] unknown data on an offered beat: row %h data %h", edges, prof_row, prof_data);
        end
      end
      if (prof_valid === 1'b1 && prof_ready === 1'b1) begin
        beats++;
        if (prof_last === 1'b1) begin
          frames++;
        end
      end
      if (stat_done === 1'b1) begin
        done_pulses++;
      end
      if (stat_busy === 1'b1) begin
        busy_seen = 1;
      end
    end
  end

  // Drive one stream cycle, with unknown data whenever no beat is present
  task automatic drive(bit valid, bit cfg, bit sof, bit eol, logic [47:0] data);
    @(negedge clk);
    disp_valid = valid;
    disp_cfg = cfg;
    disp_sof = sof;
    disp_eol = eol;
    disp_data = valid ? data : 'x;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      drive(0, 0, 0, 0, 'x);
    end
  endtask

  initial begin
    int reset_cycles;
    logic [47:0] pixel;
    edges = 0;
    low_edges = 0;
    checking = 0;
    unknowns = 0;
    beats = 0;
    frames = 0;
    done_pulses = 0;
    busy_seen = 0;
    reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Start from unknown inputs as well, except the clock
    rst_n = 1'bx;
    disp_valid = 1'bx;
    disp_data = 'x;
    disp_sof = 1'bx;
    disp_eol = 1'bx;
    disp_cfg = 1'bx;
    prof_ready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    repeat (3) @(negedge clk);

    // Apply the minimum reset
    // The scan inputs stay unknown, because functional mode never reads them.
    $display("four-state: reset for %0d edges", reset_cycles);
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    prof_ready = 1'b1;
    idle(reset_cycles);
    rst_n = 1'b1;
    idle(100);

    // Configuration packet, then one frame of 4-beat rows
    $display("four-state: configuration packet at edge %0d", edges);
    drive(1, 1, 0, 0, {1'b1, 3'b000, 4'd0, 40'h00_3008_2004});
    idle(64);
    $display("four-state: frame at edge %0d", edges);
    for (int row = 0; row < 256; row++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int strip = 0; strip < 4; strip++) begin
          pixel[12 * strip +: 12] = 12'(16 * (56 + row / 16 + strip) + 4 * beat);
        end
        drive(1, 0, row == 0 && beat == 0, beat == 3, pixel);
      end
    end

    // Wait for the solved frame
    $display("four-state: frame sent at edge %0d, waiting for the output", edges);
    for (int wait_cycles = 0; wait_cycles < 3000 && frames == 0; wait_cycles++) begin
      idle(1);
    end
    idle(20);

    $display("four-state: %0d edges, %0d beats out, %0d frames out, %0d stat_done pulses, %0d unknown samples",
             edges, beats, frames, done_pulses, unknowns);
    if (unknowns == 0 && beats == 256 && frames == 1 && done_pulses == 1 && busy_seen) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $error("unknown control outputs after the minimum reset, or the frame did not come out whole");
    end
    $finish;
  end

endmodule
