// Shared step assertions

`timescale 1ns/1ps

module step_assertions_tb;

  localparam int COUNT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] phase = 2'd0;
  logic down_start = 1'b0;
  logic up_start = 1'b0;
  logic [3:0] down_valid = 4'd0;
  logic [3:0] up_valid = 4'd0;
  int rows_down = 0;
  int rows_up = 0;
  string mode = "legal";

  always #3.7 clk = ~clk;

  rpo_path_step #(
    .COUNT         (COUNT),
    .COST_WIDTH    (6),
    .PATH_WIDTH    (9),
    .PENALTY_WIDTH (8),
    .SHIFT_WIDTH   (6),
    .OTHER_WIDTH   (9)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .down_start         (down_start),
    .down_first         (1'b0),
    .down_shift         (6'd1),
    .down_small_penalty (8'd4),
    .down_large_penalty (8'd20),
    .down_cost          ('0),
    .down_aligned_valid (down_valid[0]),
    .down_sum_valid     (down_valid[1]),
    .down_tail_valid    (down_valid[2]),
    .down_minimum_valid (down_valid[3]),
    .down_path          ('0),
    .down_side          ('0),
    .down_minimum       ('0),
    .down_group_ceiling ('0),
    .down_group_least   (4'd1),
    .up_start           (up_start),
    .up_first           (1'b0),
    .up_shift           (6'd2),
    .up_small_penalty   (8'd4),
    .up_large_penalty   (8'd20),
    .up_cost            ('0),
    .up_other           ('0),
    .up_aligned_valid   (up_valid[0]),
    .up_sum_valid       (up_valid[1]),
    .up_tail_valid      (up_valid[2]),
    .up_minimum_valid   (up_valid[3]),
    .up_path            ('0),
    .up_side            ('0),
    .up_minimum         ('0),
    .up_group_ceiling   ('0),
    .up_group_least     (4'd1),
    .path_sum           (),
    .combined           (),
    .side_next          (),
    .minimum_next       (),
    .group_ceiling_next (),
    .group_least_next   ()
  );

  // Start rows as the passes do: down on phase 3 when a row is there, up on phase 0 every row
  // The collide case starts the down pass on phase 0; the skip case drops an up-pass stage.
  always @(posedge clk) begin
    logic down_phase;
    down_phase = (mode == "collide") ? (phase == 2'd3) : (phase == 2'd2);
    phase <= phase + 2'd1;
    down_start <= rst_n && down_phase && ($urandom_range(2) != 0);
    up_start <= rst_n && (phase == 2'd3);
    down_valid <= {down_valid[2:0], down_start};
    up_valid <= {up_valid[2:0], up_start};
    if (mode == "skip" && rows_up == 20 && up_valid[0]) begin
      up_valid[1] <= 1'b0;
    end
    rows_down += down_start;
    rows_up += up_start;
  end

  // Run rows of both passes for a while after a reset
  initial begin
    void'($value$plusargs("case=%s", mode));
    $display("step assertions: case %s", mode);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (rows_down < 50 || rows_up < 50) begin
      $display("step assertions: FAIL only %0d down rows and %0d up rows ran", rows_down, rows_up);
      $finish;
    end
    $display("step assertions: %0d down rows and %0d up rows through the step", rows_down, rows_up);
    $display("step assertions: PASS case %s", mode);
    $finish;
  end

endmodule
