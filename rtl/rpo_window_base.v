// Window base of a row

`include "rpo_window.vh"

module rpo_window_base #(
    parameter WINDOW = `RPO_WINDOW
) (
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] prior,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  base
);

    localparam [9:0] HALF      = WINDOW / 2;
    localparam [8:0] LAST_BASE = 256 - WINDOW;

    // Round the prior to whole pixels
    wire [8:0] rounded = {1'b0, prior[11:4]} + {8'd0, prior[3]};

    // Centre the window and clamp it
    wire [9:0] lowered = {1'b0, rounded} - HALF;
    wire       below   = lowered[9];
    wire       above   = lowered[8:0] > LAST_BASE;

    assign base = below ? 8'd0 : (above ? LAST_BASE[7:0] : lowered[7:0]);

endmodule
