// Partition reset stage

module rpo_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_n
);

    // Hold the reset active high, so that a register that powers up at zero
    // still gives the reset pins a falling edge on the first clock.
    reg held_reset;

    always @(posedge clk) begin
        held_reset <= ~rst_n;
    end

    // Hold every reset pin inactive in test mode, so that scan shift can't reset flops
    assign reset_n = ~held_reset | test_mode;

endmodule
