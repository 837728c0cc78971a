// Alignment shift between two rows

`include "rpo_window.vh"

module rpo_window_shift #(
    parameter WINDOW = `RPO_WINDOW
) (
    input  wire [7:0] base,
    input  wire [7:0] previous_base,
    output wire [5:0] shift
);

    // The shift is the base change plus WINDOW + 1, clamped to 0 .. 2 * WINDOW + 2.
    // Beyond that range no candidate of the two rows meets another.
    localparam [9:0] OFFSET = WINDOW + 1;
    localparam [9:0] LIMIT  = 2 * WINDOW + 2;

    wire [9:0] difference = {2'b00, base} + OFFSET - {2'b00, previous_base};
    wire       below      = difference[9];
    wire       above      = difference > LIMIT;

    assign shift = below ? 6'd0 : (above ? LIMIT[5:0] : difference[5:0]);

endmodule
