// Strip-row minimum, subbin offset and confidence

`include "rpo_window.vh"

module rpo_subbin #(
    parameter WINDOW = `RPO_WINDOW
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,
    input  wire                 valid_in,
    input  wire [1:0]           strip_in,
    input  wire [7:0]           row_in,
    input  wire [7:0]           base_in,
    input  wire                 novote_in,
    input  wire [WINDOW*11-1:0] total_in,
    input  wire [2:0]           conf_shift,
    output reg                  valid_out,
    output reg  [1:0]           strip_out,
    output reg  [7:0]           row_out,
    output reg  [15:0]          entry_out
);

    // One strip-row enters per cycle. The trees work on 16 candidates, the unused ones
    // at the largest value, so that they never win.
    localparam [10:0] LARGEST = 11'h7ff;
    localparam [4:0]  SIZE    = WINDOW;
    localparam [4:0]  LAST    = SIZE - 5'd1;

    genvar index;

    // Stage valids
    reg [5:0] valid;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid     <= 6'd0;
            valid_out <= 1'b0;
        end else begin
            valid     <= {valid[4:0], valid_in};
            valid_out <= valid[5];
        end
    end

    // Gate the data stages while no strip-row is in flight
    wire stage_clk;

    rpo_clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_in | (|valid)),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    function [10:0] least;
        input [10:0] left;
        input [10:0] right;
        begin
            least = (right < left) ? right : left;
        end
    endfunction

    // Pad the totals to 16 candidates
    wire [16*11-1:0] total_padded;

    generate
        if (WINDOW < 16) begin : g_pad
            assign total_padded = {{(16-WINDOW){LARGEST}}, total_in};
        end else begin : g_whole
            assign total_padded = total_in;
        end
    endgenerate

    // Candidate at each place of the trees' order: floor(W / 2), one below, one above, two
    // below and so on. The trees keep the lowest place on a tie, so a row whose totals are
    // level, with votes or without, takes the least total nearest the middle and keeps its prior.
    localparam [4:0] CENTRE = WINDOW / 2;

    function [3:0] centre_candidate;
        input [4:0] place;
        reg   [4:0] distance;
        begin
            distance = (place + 5'd1) >> 1;
            if (place[0]) begin
                centre_candidate = CENTRE - distance;
            end else begin
                centre_candidate = CENTRE + distance;
            end
        end
    endfunction

    wire [16*11-1:0] total_tree;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_centred
            if (index < WINDOW) begin : g_candidate
                assign total_tree[index*11 +: 11] = total_padded[centre_candidate(index)*11 +: 11];
            end else begin : g_unused
                assign total_tree[index*11 +: 11] = LARGEST;
            end
        end
    endgenerate

    // Least of each group of four, lowest place on a tie
    wire [4*11-1:0] group_value_next;
    wire [4*2-1:0]  group_index_next;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_group
            wire [10:0] value_0    = total_tree[(4*index)*11 +: 11];
            wire [10:0] value_1    = total_tree[(4*index+1)*11 +: 11];
            wire [10:0] value_2    = total_tree[(4*index+2)*11 +: 11];
            wire [10:0] value_3    = total_tree[(4*index+3)*11 +: 11];
            wire        pick_1     = value_1 < value_0;
            wire        pick_3     = value_3 < value_2;
            wire [10:0] lower      = pick_1 ? value_1 : value_0;
            wire [10:0] upper      = pick_3 ? value_3 : value_2;
            wire        pick_upper = upper < lower;
            assign group_value_next[index*11 +: 11] = pick_upper ? upper : lower;
            assign group_index_next[index*2 +: 2]   = pick_upper ? {1'b1, pick_3} : {1'b0, pick_1};
        end
    endgenerate

    // Stage 1: group minima
    reg [16*11-1:0] total_1;
    reg [4*11-1:0]  group_value_1;
    reg [4*2-1:0]   group_index_1;
    reg [7:0]       base_1;
    reg             novote_1;
    reg [7:0]       row_1;
    reg [1:0]       strip_1;

    always @(posedge stage_clk) begin
        total_1       <= total_padded;
        group_value_1 <= group_value_next;
        group_index_1 <= group_index_next;
        base_1        <= base_in;
        novote_1      <= novote_in;
        row_1         <= row_in;
        strip_1       <= strip_in;
    end

    // Best candidate k* and its total m
    wire [10:0] value_a    = group_value_1[0 +: 11];
    wire [10:0] value_b    = group_value_1[11 +: 11];
    wire [10:0] value_c    = group_value_1[22 +: 11];
    wire [10:0] value_d    = group_value_1[33 +: 11];
    wire        pick_b     = value_b < value_a;
    wire        pick_d     = value_d < value_c;
    wire [10:0] lower_half = pick_b ? value_b : value_a;
    wire [10:0] upper_half = pick_d ? value_d : value_c;
    wire        pick_upper = upper_half < lower_half;
    wire [1:0]  group_best = pick_upper ? {1'b1, pick_d} : {1'b0, pick_b};
    wire [3:0]  best_place = {group_best, group_index_1[group_best*2 +: 2]};
    wire [3:0]  best_next  = centre_candidate({1'b0, best_place});

    // Stage 2: best candidate
    reg [16*11-1:0] total_2;
    reg [10:0]      least_2;
    reg [3:0]       best_2;
    reg [7:0]       base_2;
    reg             novote_2;
    reg [7:0]       row_2;
    reg [1:0]       strip_2;

    always @(posedge stage_clk) begin
        total_2  <= total_1;
        least_2  <= pick_upper ? upper_half : lower_half;
        best_2   <= best_next;
        base_2   <= base_1;
        novote_2 <= novote_1;
        row_2    <= row_1;
        strip_2  <= strip_1;
    end

    // Neighbours a and c of k*, and the rest with k* and its neighbours masked
    wire [4:0]  best_wide   = {1'b0, best_2};
    wire [3:0]  below_index = best_2 - 4'd1;
    wire [3:0]  above_index = best_2 + 4'd1;
    wire        inner_next  = (best_2 != 4'd0) && (best_wide != LAST);

    wire [16*11-1:0] masked;
    wire [8*11-1:0]  masked_pair_next;

    generate
        for (index = 0; index < 16; index = index + 1) begin : g_mask
            wire near = (best_wide == index) || (best_wide == index + 1) || (best_wide + 5'd1 == index);
            assign masked[index*11 +: 11] = near ? LARGEST : total_2[index*11 +: 11];
        end

        for (index = 0; index < 8; index = index + 1) begin : g_masked_pair
            assign masked_pair_next[index*11 +: 11] = least(masked[(2*index)*11 +: 11], masked[(2*index+1)*11 +: 11]);
        end
    endgenerate

    // Stage 3: a, c and the masked pair minima
    reg [10:0]     least_3;
    reg [10:0]     below_3;
    reg [10:0]     above_3;
    reg            inner_3;
    reg [8*11-1:0] masked_pair_3;
    reg [7:0]      whole_3;
    reg            novote_3;
    reg [7:0]      row_3;
    reg [1:0]      strip_3;

    always @(posedge stage_clk) begin
        least_3       <= least_2;
        below_3       <= total_2[below_index*11 +: 11];
        above_3       <= total_2[above_index*11 +: 11];
        inner_3       <= inner_next;
        masked_pair_3 <= masked_pair_next;
        whole_3       <= base_2 + {4'd0, best_2};
        novote_3      <= novote_2;
        row_3         <= row_2;
        strip_3       <= strip_2;
    end

    // Offset numerator |a - c| and half denominator a + c - 2m. The numerator never
    // exceeds the denominator, so the quotient floor(8 * |a - c| / (a + c - 2m)) is 0 to 8,
    // and it is 8 exactly when a = m or c = m but not both. Outside the inner candidates and
    // where a = m = c the offset is zero.
    wire        rising      = below_3 > above_3;
    wire [10:0] spread_next = rising ? (below_3 - above_3) : (above_3 - below_3);
    wire [11:0] span_next   = {1'b0, below_3} + {1'b0, above_3} - {least_3, 1'b0};
    wire        level_next  = (below_3 == least_3) && (above_3 == least_3);
    wire        offset_next = inner_3 && !level_next;
    wire [10:0] masked_low  = least(least(masked_pair_3[0 +: 11], masked_pair_3[11 +: 11]),
                                    least(masked_pair_3[22 +: 11], masked_pair_3[33 +: 11]));
    wire [10:0] masked_high = least(least(masked_pair_3[44 +: 11], masked_pair_3[55 +: 11]),
                                    least(masked_pair_3[66 +: 11], masked_pair_3[77 +: 11]));

    // Stage 4: division operands and the two halves of m2
    reg [11:0] remainder_4;
    reg [11:0] denominator_4;
    reg        full_4;
    reg [10:0] least_4;
    reg [10:0] second_low_4;
    reg [10:0] second_high_4;
    reg        rising_4;
    reg [7:0]  whole_4;
    reg        novote_4;
    reg [7:0]  row_4;
    reg [1:0]  strip_4;

    always @(posedge stage_clk) begin
        remainder_4   <= offset_next ? {1'b0, spread_next} : 12'd0;
        denominator_4 <= offset_next ? span_next : 12'd1;
        full_4        <= offset_next && ((above_3 == least_3) || (below_3 == least_3));
        least_4       <= least_3;
        second_low_4  <= masked_low;
        second_high_4 <= masked_high;
        rising_4      <= rising;
        whole_4       <= whole_3;
        novote_4      <= novote_3;
        row_4         <= row_3;
        strip_4       <= strip_3;
    end

    // Restoring division, one quotient bit a stage
    function [12:0] divide_step;
        input [11:0] remainder;
        input [11:0] divisor;
        reg   [12:0] doubled;
        reg   [11:0] trial;
        begin
            doubled = {remainder, 1'b0};
            trial   = doubled[11:0] - divisor;
            if (doubled < {1'b0, divisor}) begin
                divide_step = {1'b0, doubled[11:0]};
            end else begin
                divide_step = {1'b1, trial};
            end
        end
    endfunction

    wire [12:0] step_2 = divide_step(remainder_4, denominator_4);

    // Confidence from the distance to the best non-neighbour
    wire [10:0] second    = least(second_low_4, second_high_4);
    wire [10:0] margin    = second - least_4;
    wire [10:0] shifted   = margin >> conf_shift;
    wire [3:0]  conf_next = novote_4 ? 4'd0 : ((shifted > 11'd15) ? 4'd15 : shifted[3:0]);

    // Stage 5: quotient bit 2 and confidence
    reg [11:0] remainder_5;
    reg [11:0] denominator_5;
    reg        full_5;
    reg        quotient_5;
    reg [3:0]  conf_5;
    reg        rising_5;
    reg [7:0]  whole_5;
    reg [7:0]  row_5;
    reg [1:0]  strip_5;

    always @(posedge stage_clk) begin
        remainder_5   <= step_2[11:0];
        denominator_5 <= denominator_4;
        full_5        <= full_4;
        quotient_5    <= step_2[12];
        conf_5        <= conf_next;
        rising_5      <= rising_4;
        whole_5       <= whole_4;
        row_5         <= row_4;
        strip_5       <= strip_4;
    end

    wire [12:0] step_1 = divide_step(remainder_5, denominator_5);

    // Stage 6: quotient bit 1
    reg [11:0] remainder_6;
    reg [11:0] denominator_6;
    reg        full_6;
    reg [1:0]  quotient_6;
    reg [3:0]  conf_6;
    reg        rising_6;
    reg [7:0]  whole_6;
    reg [7:0]  whole_below_6;
    reg [7:0]  row_6;
    reg [1:0]  strip_6;

    always @(posedge stage_clk) begin
        remainder_6   <= step_1[11:0];
        denominator_6 <= denominator_5;
        full_6        <= full_5;
        quotient_6    <= {quotient_5, step_1[12]};
        conf_6        <= conf_5;
        rising_6      <= rising_5;
        whole_6       <= whole_5;
        whole_below_6 <= whole_5 - 8'd1;
        row_6         <= row_5;
        strip_6       <= strip_5;
    end

    wire        step_0 = {remainder_6, 1'b0} >= {1'b0, denominator_6};

    // Disparity in 8.4, 16 (b + k*) plus the signed offset; the offset's magnitude is
    // under 16, so the sum is a choice of fields rather than an addition
    wire [3:0] quotient  = full_6 ? 4'd8 : {1'b0, quotient_6, step_0};
    wire [3:0] remainder = 4'd0 - quotient;
    reg [11:0] disparity;

    always @(*) begin
        if (quotient == 4'd0) begin
            disparity = {whole_6, 4'd0};
        end else if (rising_6) begin
            disparity = {whole_6, quotient};
        end else begin
            disparity = {whole_below_6, remainder};
        end
    end

    // Stage 7: profile entry
    always @(posedge stage_clk) begin
        entry_out <= {conf_6, disparity};
        row_out   <= row_6;
        strip_out <= strip_6;
    end

endmodule
