// Shared path cost recursion step

module rpo_path_step #(
    parameter COUNT         = 16,
    parameter COST_WIDTH    = 6,
    parameter PATH_WIDTH    = 9,
    parameter PENALTY_WIDTH = 8,
    parameter SHIFT_WIDTH   = 6,
    parameter OTHER_WIDTH   = 9
) (
    input  wire                                 clk,
    input  wire                                 rst_n,
    input  wire                                 test_enable,
    input  wire                                 down_start,
    input  wire                                 down_first,
    input  wire [SHIFT_WIDTH-1:0]               down_shift,
    input  wire [PENALTY_WIDTH-1:0]             down_small_penalty,
    input  wire [PENALTY_WIDTH-1:0]             down_large_penalty,
    input  wire [COUNT*COST_WIDTH-1:0]          down_cost,
    input  wire                                 down_aligned_valid,
    input  wire                                 down_sum_valid,
    input  wire                                 down_tail_valid,
    input  wire                                 down_minimum_valid,
    input  wire [COUNT*PATH_WIDTH-1:0]          down_path,
    input  wire [(COUNT+2)*(PATH_WIDTH+1)-1:0]  down_side,
    input  wire [PATH_WIDTH-1:0]                down_minimum,
    input  wire [4*(PATH_WIDTH+1)-1:0]          down_group_ceiling,
    input  wire [3:0]                           down_group_least,
    input  wire                                 up_start,
    input  wire                                 up_first,
    input  wire [SHIFT_WIDTH-1:0]               up_shift,
    input  wire [PENALTY_WIDTH-1:0]             up_small_penalty,
    input  wire [PENALTY_WIDTH-1:0]             up_large_penalty,
    input  wire [COUNT*COST_WIDTH-1:0]          up_cost,
    input  wire [COUNT*OTHER_WIDTH-1:0]         up_other,
    input  wire                                 up_aligned_valid,
    input  wire                                 up_sum_valid,
    input  wire                                 up_tail_valid,
    input  wire                                 up_minimum_valid,
    input  wire [COUNT*PATH_WIDTH-1:0]          up_path,
    input  wire [(COUNT+2)*(PATH_WIDTH+1)-1:0]  up_side,
    input  wire [PATH_WIDTH-1:0]                up_minimum,
    input  wire [4*(PATH_WIDTH+1)-1:0]          up_group_ceiling,
    input  wire [3:0]                           up_group_least,
    output wire [COUNT*PATH_WIDTH-1:0]          path_sum,
    output wire [COUNT*(OTHER_WIDTH+1)-1:0]     combined,
    output wire [(COUNT+2)*(PATH_WIDTH+1)-1:0]  side_next,
    output wire [PATH_WIDTH-1:0]                minimum_next,
    output wire [4*(PATH_WIDTH+1)-1:0]          group_ceiling_next,
    output wire [3:0]                           group_least_next
);

    // Terms carry one more bit than the path cost, so that the cap m' + P2 and the fill fit.
    localparam AW       = PATH_WIDTH + 1;
    localparam CW       = OTHER_WIDTH + 1;
    localparam SPAN     = COUNT + 2;
    localparam EXTENDED = 3 * COUNT + 2;
    localparam GROUPS   = (COUNT + 3) / 4;
    localparam PADDING  = 4 * GROUPS - COUNT;

    reg [COUNT*AW-1:0]          aligned;
    reg                         aligned_first;
    reg [COUNT*AW-1:0]          capped;
    reg                         capped_first;
    reg [GROUPS*PATH_WIDTH-1:0] group_minimum;

    wire                        step_clk;
    wire [SPAN*AW-1:0]          term;
    wire [EXTENDED*AW-1:0]      spread [0:SHIFT_WIDTH];
    wire [AW-1:0]               ceiling;
    wire [COUNT*AW-1:0]         capped_next;
    wire [GROUPS*PATH_WIDTH-1:0] group_next;

    genvar index;
    genvar level;

    // Run the clock for a row of either pass and while in reset.
    // The reset term lets a simulator that only reacts to edges reset these flops from any start state.
    wire down_busy = down_start | down_aligned_valid | down_sum_valid | down_tail_valid | down_minimum_valid;
    wire up_busy   = up_start | up_aligned_valid | up_sum_valid | up_tail_valid | up_minimum_valid;

    rpo_clock_gate u_gate (
        .clk         (clk),
        .enable      (down_busy | up_busy | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (step_clk)
    );

    // Select each stage's inputs, from the down pass while its row holds the stage.
    // The passes start their rows on different slot phases, so their rows never meet in a stage.
    wire [COUNT*PATH_WIDTH-1:0] align_path      = down_start ? down_path : up_path;
    wire [SPAN*AW-1:0]          align_side      = down_start ? down_side : up_side;
    wire [SHIFT_WIDTH-1:0]      align_shift     = down_start ? down_shift : up_shift;
    wire                        align_first     = down_start ? down_first : up_first;
    wire [4*AW-1:0]             cap_ceiling     = down_aligned_valid ? down_group_ceiling : up_group_ceiling;
    wire [3:0]                  cap_least       = down_aligned_valid ? down_group_least : up_group_least;
    wire [COUNT*COST_WIDTH-1:0] sum_cost        = down_sum_valid ? down_cost : up_cost;
    wire [PATH_WIDTH-1:0]       sum_minimum     = down_sum_valid ? down_minimum : up_minimum;
    wire [COUNT*PATH_WIDTH-1:0] tail_path       = down_tail_valid ? down_path : up_path;
    wire [PENALTY_WIDTH-1:0]    side_penalty    = down_tail_valid ? down_small_penalty : up_small_penalty;
    wire [PENALTY_WIDTH-1:0]    ceiling_penalty = down_minimum_valid ? down_large_penalty : up_large_penalty;

    // Take the least of L'(j) and its neighbour term, for j = -1 .. COUNT (stage 1)
    generate
        for (index = 0; index < SPAN; index = index + 1) begin : g_term
            wire [AW-1:0] near = align_side[index*AW +: AW];

            if (index >= 1 && index <= COUNT) begin : g_centre
                wire [AW-1:0] centre = {1'b0, align_path[(index-1)*PATH_WIDTH +: PATH_WIDTH]};
                assign term[index*AW +: AW] = (centre <= near) ? centre : near;
            end else begin : g_edge
                assign term[index*AW +: AW] = near;
            end
        end
    endgenerate

    // Align to this row's base, filling past either end with all ones, which the cap replaces
    assign spread[0] = {{(COUNT*AW){1'b1}}, term, {(COUNT*AW){1'b1}}};

    generate
        for (level = 0; level < SHIFT_WIDTH; level = level + 1) begin : g_shift
            localparam STEP = 1 << level;
            if (STEP < EXTENDED) begin : g_part
                wire [EXTENDED*AW-1:0] moved = {{(STEP*AW){1'b1}}, spread[level][EXTENDED*AW-1:STEP*AW]};
                assign spread[level+1] = align_shift[level] ? moved : spread[level];
            end else begin : g_full
                assign spread[level+1] = align_shift[level] ? {(EXTENDED*AW){1'b1}} : spread[level];
            end
        end
    endgenerate

    // Cap at m' + P2, the sum of the least group (stage 2)
    assign ceiling = ({AW{cap_least[0]}} & cap_ceiling[0 +: AW])
                   | ({AW{cap_least[1]}} & cap_ceiling[AW +: AW])
                   | ({AW{cap_least[2]}} & cap_ceiling[2*AW +: AW])
                   | ({AW{cap_least[3]}} & cap_ceiling[3*AW +: AW]);

    generate
        for (index = 0; index < COUNT; index = index + 1) begin : g_cap
            wire [AW-1:0] value = aligned[index*AW +: AW];
            assign capped_next[index*AW +: AW] = (value <= ceiling) ? value : ceiling;
        end
    endgenerate

    // Form L = C + S - m' from the capped term S (stage 3).
    // The other input gets the same term, which gives Ldown + Lup - C in the up pass.
    // Every result fits its field, so the sums are taken modulo the field.
    generate
        for (index = 0; index < COUNT; index = index + 1) begin : g_sum
            wire [AW-1:0]         smooth        = capped[index*AW +: AW];
            wire [PATH_WIDTH-1:0] cost_wide     = {{(PATH_WIDTH-COST_WIDTH){1'b0}}, sum_cost[index*COST_WIDTH +: COST_WIDTH]};
            wire [PATH_WIDTH-1:0] path_open     = cost_wide + smooth[PATH_WIDTH-1:0] - sum_minimum;
            wire [CW-1:0]         other_wide    = {1'b0, up_other[index*OTHER_WIDTH +: OTHER_WIDTH]};
            wire [CW-1:0]         minimum_other = {{(CW-PATH_WIDTH){1'b0}}, sum_minimum};
            wire [CW-1:0]         other_open    = other_wide + smooth[CW-1:0] - minimum_other;
            assign path_sum[index*PATH_WIDTH +: PATH_WIDTH] = capped_first ? cost_wide : path_open;
            assign combined[index*CW +: CW]                 = capped_first ? other_wide : other_open;
        end
    endgenerate

    // Prepare the neighbour term min(L(j - 1), L(j + 1)) + P1 for the next row (stage 4)
    generate
        for (index = 0; index < SPAN; index = index + 1) begin : g_side
            wire [AW-1:0] near;

            if (index >= 2 && index < COUNT) begin : g_both
                wire [AW-1:0] low  = {1'b0, tail_path[(index-2)*PATH_WIDTH +: PATH_WIDTH]};
                wire [AW-1:0] high = {1'b0, tail_path[index*PATH_WIDTH +: PATH_WIDTH]};
                assign near = (low <= high) ? low : high;
            end else if (index >= 2) begin : g_low
                assign near = {1'b0, tail_path[(index-2)*PATH_WIDTH +: PATH_WIDTH]};
            end else begin : g_high
                assign near = {1'b0, tail_path[index*PATH_WIDTH +: PATH_WIDTH]};
            end

            assign side_next[index*AW +: AW] = near + {{(AW-PENALTY_WIDTH){1'b0}}, side_penalty};
        end
    endgenerate

    // Take the least of each group of four (stage 4)
    wire [4*GROUPS*PATH_WIDTH-1:0] padded;

    generate
        if (PADDING > 0) begin : g_pad
            assign padded = {{(PADDING*PATH_WIDTH){1'b1}}, tail_path};
        end else begin : g_whole
            assign padded = tail_path;
        end

        for (index = 0; index < GROUPS; index = index + 1) begin : g_group
            assign group_next[index*PATH_WIDTH +: PATH_WIDTH] = least_of_four(padded[4*index*PATH_WIDTH +: 4*PATH_WIDTH]);
        end
    endgenerate

    // Take the least of the groups (stage 5)
    wire [4*PATH_WIDTH-1:0] groups_padded;

    generate
        if (GROUPS < 4) begin : g_groups_pad
            assign groups_padded = {{((4-GROUPS)*PATH_WIDTH){1'b1}}, group_minimum};
        end else begin : g_groups_whole
            assign groups_padded = group_minimum;
        end
    endgenerate

    assign minimum_next = least_of_four(groups_padded);

    // Add P2 to every group now and select after the register, which keeps the add out of stage 2
    generate
        for (index = 0; index < 4; index = index + 1) begin : g_ceiling
            assign group_ceiling_next[index*AW +: AW] = {1'b0, groups_padded[index*PATH_WIDTH +: PATH_WIDTH]}
                                                      + {{(AW-PENALTY_WIDTH){1'b0}}, ceiling_penalty};
        end
    endgenerate

    assign group_least_next = which_of_four(groups_padded);

    // Compare all pairs at once, then select, to keep the tree shallow
    function [PATH_WIDTH-1:0] least_of_four;
        input [4*PATH_WIDTH-1:0] values;
        reg   [3:0]              mark;
        begin
            mark = which_of_four(values);
            least_of_four = ({PATH_WIDTH{mark[0]}} & values[0 +: PATH_WIDTH])
                          | ({PATH_WIDTH{mark[1]}} & values[PATH_WIDTH +: PATH_WIDTH])
                          | ({PATH_WIDTH{mark[2]}} & values[2*PATH_WIDTH +: PATH_WIDTH])
                          | ({PATH_WIDTH{mark[3]}} & values[3*PATH_WIDTH +: PATH_WIDTH]);
        end
    endfunction

    // Mark the least of four, the lowest index on a tie
    function [3:0] which_of_four;
        input [4*PATH_WIDTH-1:0] values;
        reg   [PATH_WIDTH-1:0]   a;
        reg   [PATH_WIDTH-1:0]   b;
        reg   [PATH_WIDTH-1:0]   c;
        reg   [PATH_WIDTH-1:0]   d;
        reg                      a_least;
        reg                      b_least;
        reg                      c_least;
        begin
            a = values[0 +: PATH_WIDTH];
            b = values[PATH_WIDTH +: PATH_WIDTH];
            c = values[2*PATH_WIDTH +: PATH_WIDTH];
            d = values[3*PATH_WIDTH +: PATH_WIDTH];
            a_least = (a <= b) && (a <= c) && (a <= d);
            b_least = (b < a) && (b <= c) && (b <= d);
            c_least = (c < a) && (c < b) && (c <= d);
            which_of_four = {~a_least & ~b_least & ~c_least, c_least, b_least, a_least};
        end
    endfunction

    // Share the registers that only the next stage reads, in the next cycle
    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned       <= {(COUNT*AW){1'b0}};
            aligned_first <= 1'b0;
        end else if (down_start | up_start) begin
            aligned       <= spread[SHIFT_WIDTH][COUNT*AW-1:0];
            aligned_first <= align_first;
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            capped       <= {(COUNT*AW){1'b0}};
            capped_first <= 1'b0;
        end else if (down_aligned_valid | up_aligned_valid) begin
            capped       <= capped_next;
            capped_first <= aligned_first;
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_minimum <= {(GROUPS*PATH_WIDTH){1'b0}};
        end else if (down_tail_valid | up_tail_valid) begin
            group_minimum <= group_next;
        end
    end

`ifndef SYNTHESIS
    // Arm the checks once the reset has been seen, because the state is unknown before.
    // Scan shift fills the flops with test data, so it disarms them until the next reset.
    reg       reset_seen = 1'b0;
    reg       up_ready = 1'b0;
    reg [3:0] up_before;

    always @(posedge clk) begin
        if (test_enable) begin
            reset_seen <= 1'b0;
        end else if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check that the passes never hold one stage together and that an abort leaves the up pass alone.
    // The check samples mid-cycle, because the up pass's valids change on its own gated clock. The
    // valids are compared with the cycle before only when that cycle was out of reset too, since
    // a reset that comes from unknown registers may end after a single cycle.
    always @(negedge clk) begin
        if (reset_seen && rst_n === 1'b1) begin
            assert (!(down_start && up_start));
            assert (!(down_aligned_valid && up_aligned_valid));
            assert (!(down_sum_valid && up_sum_valid));
            assert (!(down_tail_valid && up_tail_valid));
            assert (!(down_minimum_valid && up_minimum_valid));
            if (up_ready) begin
                assert ({up_aligned_valid, up_sum_valid, up_tail_valid, up_minimum_valid} == up_before);
            end
        end
        up_before <= {up_start, up_aligned_valid, up_sum_valid, up_tail_valid};
        up_ready  <= reset_seen && rst_n === 1'b1 && !test_enable;
    end
`endif

endmodule
