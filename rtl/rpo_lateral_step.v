// Lateral path step pipeline

`include "rpo_window.vh"

module rpo_lateral_step #(
    parameter WINDOW = `RPO_WINDOW
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 active,
    input  wire                 seed,
    input  wire [WINDOW*10-1:0] cost,
    input  wire [7:0]           previous_base,
    input  wire [7:0]           base,
    input  wire [7:0]           small_penalty,
    input  wire [7:0]           large_penalty,
    output reg  [WINDOW*8-1:0]  smooth,
    output reg  [WINDOW*10-1:0] path
);

    // One step of a row takes three cycles: align (smooth), add the strip's cost (path),
    // then the row minimum and the neighbour terms for the next step. The three steps of
    // a row, three cycles apart, and the seed of the next row fall on different cycles,
    // so one pipeline serves a whole direction.

    localparam SPREAD = WINDOW + 2;
    localparam REACH  = 3 * WINDOW + 1;

    genvar index;
    genvar level;

    wire gated_clk;

    rpo_clock_gate u_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    function [9:0] least;
        input [9:0] left;
        input [9:0] right;
        begin
            least = (right < left) ? right : left;
        end
    endfunction

    // Stage 3 results: for every candidate j of the previous strip, j = -1 to WINDOW,
    // spread(j) = min(L(j), min(L(j - 1), L(j + 1)) + P1), and the row minimum
    reg [SPREAD*11-1:0] spread;
    reg [9:0]           floor_value;

    // Normalise and cap at the large penalty; a capped term can't change the result,
    // because the large penalty is always a candidate
    wire [SPREAD*8-1:0] capped;

    generate
        for (index = 0; index < SPREAD; index = index + 1) begin : g_cap
            wire [10:0] excess = spread[index*11 +: 11] - {1'b0, floor_value};
            wire        over   = (excess[10:8] != 3'd0) || (excess[7:0] > large_penalty);
            assign capped[index*8 +: 8] = over ? large_penalty : excess[7:0];
        end
    endgenerate

    // Align by the base change: candidate k meets j = k + base - previous_base.
    // The shift is that change plus WINDOW, and nothing meets outside 0 to 2 * WINDOW + 1.
    wire [9:0] offset = {2'b00, base} + WINDOW - {2'b00, previous_base};
    wire       apart  = offset[9] || (offset[8:0] > 2 * WINDOW + 1);

    // Each entry carries a presence bit above its eight data bits
    wire [REACH*9-1:0] moved [0:6];

    generate
        for (index = 0; index < REACH; index = index + 1) begin : g_place
            if ((index >= WINDOW - 1) && (index < WINDOW - 1 + SPREAD)) begin : g_real
                assign moved[0][index*9 +: 9] = {1'b1, capped[(index-WINDOW+1)*8 +: 8]};
            end else begin : g_empty
                assign moved[0][index*9 +: 9] = 9'd0;
            end
        end

        for (level = 0; level < 6; level = level + 1) begin : g_shift
            localparam STEP = 1 << level;
            if (STEP < REACH) begin : g_part
                wire [REACH*9-1:0] shifted = {{(STEP*9){1'b0}}, moved[level][REACH*9-1:STEP*9]};
                assign moved[level+1] = offset[level] ? shifted : moved[level];
            end else begin : g_full
                assign moved[level+1] = offset[level] ? {(REACH*9){1'b0}} : moved[level];
            end
        end
    endgenerate

    wire [WINDOW*8-1:0] smooth_next;

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_smooth
            wire [8:0] entry = moved[6][index*9 +: 9];
            assign smooth_next[index*8 +: 8] = (entry[8] && !apart) ? entry[7:0] : large_penalty;
        end
    endgenerate

    // Stage 1: smoothing term
    always @(posedge gated_clk) begin
        smooth <= smooth_next;
    end

    // Add the strip's own cost; a seed adds nothing
    wire [WINDOW*10-1:0] path_next;

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_sum
            wire [7:0] term = smooth[index*8 +: 8] & {8{~seed}};
            assign path_next[index*10 +: 10] = cost[index*10 +: 10] + {2'b00, term};
        end
    endgenerate

    // Least of each pair
    localparam PAIRS = (WINDOW + 1) / 2;

    wire [2*PAIRS*10-1:0] padded;
    wire [PAIRS*10-1:0]   pair_next;

    generate
        if (2 * PAIRS > WINDOW) begin : g_pad
            assign padded = {10'h3ff, path_next};
        end else begin : g_whole
            assign padded = path_next;
        end

        for (index = 0; index < PAIRS; index = index + 1) begin : g_pair
            assign pair_next[index*10 +: 10] = least(padded[(2*index)*10 +: 10], padded[(2*index+1)*10 +: 10]);
        end
    endgenerate

    // Stage 2: path costs and pair minima
    reg [PAIRS*10-1:0] pair_minimum;

    always @(posedge gated_clk) begin
        path         <= path_next;
        pair_minimum <= pair_next;
    end

    // Row minimum over up to eight pairs
    wire [8*10-1:0] pairs_padded;

    generate
        if (PAIRS < 8) begin : g_pairs_pad
            assign pairs_padded = {{(8-PAIRS){10'h3ff}}, pair_minimum};
        end else begin : g_pairs_whole
            assign pairs_padded = pair_minimum;
        end
    endgenerate

    wire [9:0] first_quarter  = least(pairs_padded[0 +: 10], pairs_padded[10 +: 10]);
    wire [9:0] second_quarter = least(pairs_padded[20 +: 10], pairs_padded[30 +: 10]);
    wire [9:0] third_quarter  = least(pairs_padded[40 +: 10], pairs_padded[50 +: 10]);
    wire [9:0] fourth_quarter = least(pairs_padded[60 +: 10], pairs_padded[70 +: 10]);
    wire [9:0] minimum_next   = least(least(first_quarter, second_quarter), least(third_quarter, fourth_quarter));

    // Neighbour terms, with the missing ones beyond the ends left out.
    // No sum can pass 1,083, so none needs saturating.
    wire [SPREAD*11-1:0] spread_next;

    generate
        for (index = 0; index < SPREAD; index = index + 1) begin : g_spread
            if (index == 0) begin : g_west_edge
                assign spread_next[index*11 +: 11] = {1'b0, path[0 +: 10]} + {3'd0, small_penalty};
            end else if (index == SPREAD - 1) begin : g_east_edge
                assign spread_next[index*11 +: 11] = {1'b0, path[(WINDOW-1)*10 +: 10]} + {3'd0, small_penalty};
            end else begin : g_inner
                wire [10:0] own = {1'b0, path[(index-1)*10 +: 10]};
                wire [10:0] neighbour;
                if (index == 1) begin : g_upper_only
                    assign neighbour = {1'b0, path[index*10 +: 10]} + {3'd0, small_penalty};
                end else if (index == WINDOW) begin : g_lower_only
                    assign neighbour = {1'b0, path[(index-2)*10 +: 10]} + {3'd0, small_penalty};
                end else begin : g_both
                    wire [10:0] lower = {1'b0, path[(index-2)*10 +: 10]} + {3'd0, small_penalty};
                    wire [10:0] upper = {1'b0, path[index*10 +: 10]} + {3'd0, small_penalty};
                    assign neighbour = (upper < lower) ? upper : lower;
                end
                assign spread_next[index*11 +: 11] = (neighbour < own) ? neighbour : own;
            end
        end
    endgenerate

    // Stage 3: next step's input
    always @(posedge gated_clk) begin
        spread      <= spread_next;
        floor_value <= minimum_next;
    end

endmodule
