// Gated configuration register

module rpo_config_group #(
    parameter             WIDTH       = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,
    input  wire             load,
    input  wire [WIDTH-1:0] next,
    output reg  [WIDTH-1:0] value
);

    wire gated_clk;

    // Run the gated clock while the reset is asserted too, so that a simulator that only
    // reacts to edges resets the group from any start state.
    rpo_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk or negedge reset_n) begin
        if (!reset_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= next;
        end
    end

endmodule
