// Output cut checks
`timescale 1ns / 1ps
module rpo_output_checks (
  input logic clk,
  input logic reset_n,
  input logic scan_en,
  input logic [2:0] flight_killed,
  input logic [2:0] flight_live
);

  // Arm after a reset, disarm during scan shift as the RTL checks do
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (scan_en) begin
      armed <= 1'b0;
    end else if (!reset_n) begin
      armed <= 1'b1;
    end
  end

  // Check that no cut meets a live read of the cut frame in flight
  // A kill term alone is true at every cut whose frame index is still in an empty stage, which the
  // stall and planner runs show, so only a term that meets a live stage is an error.
  always @(posedge clk) begin
    if (armed && reset_n) begin
      assert ((flight_killed & flight_live) === 3'b000)
        else $error("%m: a cut killed a read in flight (flight_killed %b, flight_live %b)",
                    flight_killed, flight_live);
    end
  end

endmodule

bind rpo_output rpo_output_checks u_cut_checks (
  .clk(clk),
  .reset_n(reset_n),
  .scan_en(scan_en),
  .flight_killed(flight_killed),
  .flight_live(flight_live)
);
