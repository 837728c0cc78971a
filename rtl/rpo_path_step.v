// Path cost recursion step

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
    input  wire                                 clear,
    input  wire                                 start,
    input  wire                                 first,
    input  wire [SHIFT_WIDTH-1:0]               shift,
    input  wire [PENALTY_WIDTH-1:0]             small_penalty,
    input  wire [PENALTY_WIDTH-1:0]             large_penalty,
    input  wire [COUNT*COST_WIDTH-1:0]          cost,
    input  wire [COUNT*OTHER_WIDTH-1:0]         other,
    output wire [COUNT*PATH_WIDTH-1:0]          path_sum,
    output wire [COUNT*(OTHER_WIDTH+1)-1:0]     combined,
    output reg                                  sum_valid,
    output reg  [COUNT*PATH_WIDTH-1:0]          path,
    output wire                                 busy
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
    reg                         aligned_valid;
    reg [COUNT*AW-1:0]          capped;
    reg                         capped_first;
    reg [SPAN*AW-1:0]           side;
    reg [GROUPS*PATH_WIDTH-1:0] group_minimum;
    reg                         tail_valid;
    reg                         minimum_valid;
    reg [PATH_WIDTH-1:0]        minimum;
    reg [4*AW-1:0]              group_ceiling;
    reg [3:0]                   group_least;

    wire [SPAN*AW-1:0]          term;
    wire [EXTENDED*AW-1:0]      spread [0:SHIFT_WIDTH];
    wire [AW-1:0]               ceiling;
    wire [COUNT*AW-1:0]         capped_next;
    wire [SPAN*AW-1:0]          side_next;
    wire [GROUPS*PATH_WIDTH-1:0] group_next;
    wire [PATH_WIDTH-1:0]       minimum_next;

    genvar index;
    genvar level;

    // Take the least of L'(j) and its neighbour term, for j = -1 .. COUNT (stage 1)
    generate
        for (index = 0; index < SPAN; index = index + 1) begin : g_term
            wire [AW-1:0] near = side[index*AW +: AW];

            if (index >= 1 && index <= COUNT) begin : g_centre
                wire [AW-1:0] centre = {1'b0, path[(index-1)*PATH_WIDTH +: PATH_WIDTH]};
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
                assign spread[level+1] = shift[level] ? moved : spread[level];
            end else begin : g_full
                assign spread[level+1] = shift[level] ? {(EXTENDED*AW){1'b1}} : spread[level];
            end
        end
    endgenerate

    // Cap at m' + P2, the sum of the least group (stage 2)
    assign ceiling = ({AW{group_least[0]}} & group_ceiling[0 +: AW])
                   | ({AW{group_least[1]}} & group_ceiling[AW +: AW])
                   | ({AW{group_least[2]}} & group_ceiling[2*AW +: AW])
                   | ({AW{group_least[3]}} & group_ceiling[3*AW +: AW]);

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
            wire [PATH_WIDTH-1:0] cost_wide     = {{(PATH_WIDTH-COST_WIDTH){1'b0}}, cost[index*COST_WIDTH +: COST_WIDTH]};
            wire [PATH_WIDTH-1:0] path_open     = cost_wide + smooth[PATH_WIDTH-1:0] - minimum;
            wire [CW-1:0]         other_wide    = {1'b0, other[index*OTHER_WIDTH +: OTHER_WIDTH]};
            wire [CW-1:0]         minimum_other = {{(CW-PATH_WIDTH){1'b0}}, minimum};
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
                wire [AW-1:0] low  = {1'b0, path[(index-2)*PATH_WIDTH +: PATH_WIDTH]};
                wire [AW-1:0] high = {1'b0, path[index*PATH_WIDTH +: PATH_WIDTH]};
                assign near = (low <= high) ? low : high;
            end else if (index >= 2) begin : g_low
                assign near = {1'b0, path[(index-2)*PATH_WIDTH +: PATH_WIDTH]};
            end else begin : g_high
                assign near = {1'b0, path[index*PATH_WIDTH +: PATH_WIDTH]};
            end

            assign side_next[index*AW +: AW] = near + {{(AW-PENALTY_WIDTH){1'b0}}, small_penalty};
        end
    endgenerate

    // Take the least of each group of four (stage 4)
    wire [4*GROUPS*PATH_WIDTH-1:0] padded;

    generate
        if (PADDING > 0) begin : g_pad
            assign padded = {{(PADDING*PATH_WIDTH){1'b1}}, path};
        end else begin : g_whole
            assign padded = path;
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
    wire [4*AW-1:0] ceiling_next;
    wire [3:0]      least_next;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_ceiling
            assign ceiling_next[index*AW +: AW] = {1'b0, groups_padded[index*PATH_WIDTH +: PATH_WIDTH]}
                                                + {{(AW-PENALTY_WIDTH){1'b0}}, large_penalty};
        end
    endgenerate

    assign least_next = which_of_four(groups_padded);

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

    // Track the stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            sum_valid     <= 1'b0;
            tail_valid    <= 1'b0;
            minimum_valid <= 1'b0;
        end else begin
            aligned_valid <= start & ~clear;
            sum_valid     <= aligned_valid & ~clear;
            tail_valid    <= sum_valid & ~clear;
            minimum_valid <= tail_valid & ~clear;
        end
    end

    assign busy = aligned_valid | sum_valid | tail_valid | minimum_valid;

    // Stage registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned       <= {(COUNT*AW){1'b0}};
            aligned_first <= 1'b0;
        end else if (start) begin
            aligned       <= spread[SHIFT_WIDTH][COUNT*AW-1:0];
            aligned_first <= first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capped       <= {(COUNT*AW){1'b0}};
            capped_first <= 1'b0;
        end else if (aligned_valid) begin
            capped       <= capped_next;
            capped_first <= aligned_first;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path <= {(COUNT*PATH_WIDTH){1'b0}};
        end else if (sum_valid) begin
            path <= path_sum;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side          <= {(SPAN*AW){1'b0}};
            group_minimum <= {(GROUPS*PATH_WIDTH){1'b0}};
        end else if (tail_valid) begin
            side          <= side_next;
            group_minimum <= group_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minimum <= {PATH_WIDTH{1'b0}};
        end else if (minimum_valid) begin
            minimum <= minimum_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_ceiling <= {(4*AW){1'b0}};
            group_least   <= 4'd1;
        end else if (minimum_valid) begin
            group_ceiling <= ceiling_next;
            group_least   <= least_next;
        end
    end

endmodule
