// Lateral stage

`include "rpo_window.vh"

module rpo_lateral #(
    parameter WINDOW = `RPO_WINDOW
) (
    input  wire                   clk,
    input  wire                   reset_n,
    input  wire                   scan_en,
    input  wire [3:0]             vsum_valid,
    input  wire [4*8-1:0]         vsum_row,
    input  wire [4*8-1:0]         vsum_base,
    input  wire [3:0]             vsum_novote,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [4*WINDOW*11-1:0] vsum_cost,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [7:0]             small_penalty,
    input  wire [7:0]             large_penalty,
    input  wire [2:0]             conf_shift,
    output reg                    mismatch,
    output reg                    solved_valid,
    output reg  [7:0]             solved_row,
    output reg  [63:0]            solved_word
);

    // A row's data is loaded into registers that hold it for the row's four cycles.
    // Every reader below takes it within those cycles, so rows must be at least four
    // cycles apart, as the partitions send them.

    localparam VW = WINDOW * 10;
    localparam TW = WINDOW * 11;

    genvar strip;
    genvar index;

    // Capture each partition's beat, gated by its own valid
    reg [3:0]      input_valid;
    reg [4*VW-1:0] cost_0;
    reg [4*8-1:0]  base_0;
    reg [3:0]      novote_0;
    reg [4*8-1:0]  row_0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 4'd0;
        end else begin
            input_valid <= vsum_valid;
        end
    end

    generate
        for (strip = 0; strip < 4; strip = strip + 1) begin : g_capture
            wire capture_clk;

            rpo_clock_gate u_gate (
                .clk         (clk),
                .enable      (vsum_valid[strip]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            // Bit 10 of every cost is dropped, because V is at most 573.
            for (index = 0; index < WINDOW; index = index + 1) begin : g_cost
                always @(posedge capture_clk) begin
                    cost_0[strip*VW + index*10 +: 10] <= vsum_cost[strip*TW + index*11 +: 10];
                end
            end

            always @(posedge capture_clk) begin
                base_0[8*strip +: 8] <= vsum_base[8*strip +: 8];
                novote_0[strip]      <= vsum_novote[strip];
                row_0[8*strip +: 8]  <= vsum_row[8*strip +: 8];
            end
        end
    endgenerate

    wire row_present = |input_valid;

    // Check that the four partitions sent one row together
    wire rows_differ = (row_0[8 +: 8] != row_0[0 +: 8]) ||
                       (row_0[16 +: 8] != row_0[0 +: 8]) ||
                       (row_0[24 +: 8] != row_0[0 +: 8]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mismatch <= 1'b0;
        end else begin
            mismatch <= row_present && ((input_valid != 4'hf) || rows_differ);
        end
    end

    // Row timing: timing[n] is high n cycles after the partitions' beat
    reg  [12:2] timing_late;
    wire [12:1] timing = {timing_late, row_present};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            timing_late <= 11'd0;
        end else begin
            timing_late <= timing[11:1];
        end
    end

`ifndef SYNTHESIS
    // Arm the checks once the reset has been seen, because the state is unknown before.
    // Scan shift fills the flops with test data, so it disarms them until the next reset.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (scan_en) begin
            reset_seen <= 1'b0;
        end else if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the row spacing once out of reset
    always @(posedge clk) begin
        if (reset_seen && reset_n && row_present && (timing[2] || timing[3] || timing[4])) begin
            $error("%m: lateral rows closer than four cycles");
        end
    end
`endif

    // Row copies for the later steps
    reg [4*VW-1:0] cost_1;
    reg [4*8-1:0]  base_1;
    reg [3:0]      novote_1;
    reg [7:0]      row_1;
    wire           copy_1_clk;

    rpo_clock_gate u_copy_1_gate (
        .clk         (clk),
        .enable      (timing[4]),
        .test_enable (scan_en),
        .gated_clk   (copy_1_clk)
    );

    always @(posedge copy_1_clk) begin
        cost_1   <= cost_0;
        base_1   <= base_0;
        novote_1 <= novote_0;
        row_1    <= row_0[0 +: 8];
    end

    reg [VW-1:0]  cost_2_west;
    reg [VW-1:0]  cost_2_east;
    reg [4*8-1:0] base_2;
    reg [3:0]     novote_2;
    reg [7:0]     row_2;
    wire          copy_2_clk;

    rpo_clock_gate u_copy_2_gate (
        .clk         (clk),
        .enable      (timing[8]),
        .test_enable (scan_en),
        .gated_clk   (copy_2_clk)
    );

    always @(posedge copy_2_clk) begin
        cost_2_west <= cost_1[0 +: VW];
        cost_2_east <= cost_1[3*VW +: VW];
        base_2      <= base_1;
        novote_2    <= novote_1;
        row_2       <= row_1;
    end

    // Left to right: seed strip 0 at cycle 1, then steps into strips 1, 2 and 3,
    // with their alignment at cycles 3, 6, 9 and their costs at 4, 7, 10.
    // The selects of each group fall on different cycles of a row, so at most one is high.
    wire [WINDOW*8-1:0] east_smooth;
    wire [VW-1:0]       east_path;
    reg  [VW-1:0]       east_cost;
    reg  [7:0]          east_previous_base;
    reg  [7:0]          east_base;

    always @(*) begin
        east_cost          = ({VW{timing[1]}} & cost_0[0 +: VW]) |
                             ({VW{timing[4]}} & cost_0[VW +: VW]) |
                             ({VW{timing[7]}} & cost_1[2*VW +: VW]) |
                             ({VW{timing[10]}} & cost_2_east);
        east_previous_base = ({8{timing[3]}} & base_0[0 +: 8]) |
                             ({8{timing[6]}} & base_1[8 +: 8]) |
                             ({8{timing[9]}} & base_2[16 +: 8]);
        east_base          = ({8{timing[3]}} & base_0[8 +: 8]) |
                             ({8{timing[6]}} & base_1[16 +: 8]) |
                             ({8{timing[9]}} & base_2[24 +: 8]);
    end

    rpo_lateral_step #(.WINDOW(WINDOW)) u_east (
        .clk           (clk),
        .scan_en       (scan_en),
        .active        (|timing[10:1]),
        .seed          (timing[1]),
        .cost          (east_cost),
        .previous_base (east_previous_base),
        .base          (east_base),
        .small_penalty (small_penalty),
        .large_penalty (large_penalty),
        .smooth        (east_smooth),
        .path          (east_path)
    );

    // Right to left, one cycle later: seed strip 3, then steps into strips 2, 1 and 0
    wire [WINDOW*8-1:0] west_smooth;
    wire [VW-1:0]       west_path;
    reg  [VW-1:0]       west_cost;
    reg  [7:0]          west_previous_base;
    reg  [7:0]          west_base;

    always @(*) begin
        west_cost          = ({VW{timing[2]}} & cost_0[3*VW +: VW]) |
                             ({VW{timing[5]}} & cost_1[2*VW +: VW]) |
                             ({VW{timing[8]}} & cost_1[VW +: VW]) |
                             ({VW{timing[11]}} & cost_2_west);
        west_previous_base = ({8{timing[4]}} & base_0[24 +: 8]) |
                             ({8{timing[7]}} & base_1[16 +: 8]) |
                             ({8{timing[10]}} & base_2[8 +: 8]);
        west_base          = ({8{timing[4]}} & base_0[16 +: 8]) |
                             ({8{timing[7]}} & base_1[8 +: 8]) |
                             ({8{timing[10]}} & base_2[0 +: 8]);
    end

    rpo_lateral_step #(.WINDOW(WINDOW)) u_west (
        .clk           (clk),
        .scan_en       (scan_en),
        .active        (|timing[11:2]),
        .seed          (timing[2]),
        .cost          (west_cost),
        .previous_base (west_previous_base),
        .base          (west_base),
        .small_penalty (small_penalty),
        .large_penalty (large_penalty),
        .smooth        (west_smooth),
        .path          (west_path)
    );

    // Keep the first smoothing terms of each direction for the inner strips' totals
    reg  [WINDOW*8-1:0] east_smooth_1;
    reg  [WINDOW*8-1:0] west_smooth_2;
    wire                east_hold_clk;
    wire                west_hold_clk;

    rpo_clock_gate u_east_hold_gate (
        .clk         (clk),
        .enable      (timing[4]),
        .test_enable (scan_en),
        .gated_clk   (east_hold_clk)
    );

    rpo_clock_gate u_west_hold_gate (
        .clk         (clk),
        .enable      (timing[5]),
        .test_enable (scan_en),
        .gated_clk   (west_hold_clk)
    );

    always @(posedge east_hold_clk) begin
        east_smooth_1 <= east_smooth;
    end

    always @(posedge west_hold_clk) begin
        west_smooth_2 <= west_smooth;
    end

    // Inner totals T = V + both smoothing terms, strip 2 at cycle 7 and strip 1 at cycle 8
    reg  [TW-1:0] total_1;
    reg  [TW-1:0] total_2;
    wire          total_1_clk;
    wire          total_2_clk;

    rpo_clock_gate u_total_1_gate (
        .clk         (clk),
        .enable      (timing[8]),
        .test_enable (scan_en),
        .gated_clk   (total_1_clk)
    );

    rpo_clock_gate u_total_2_gate (
        .clk         (clk),
        .enable      (timing[7]),
        .test_enable (scan_en),
        .gated_clk   (total_2_clk)
    );

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_total
            always @(posedge total_1_clk) begin
                total_1[index*11 +: 11] <= {1'b0, cost_1[VW + index*10 +: 10]} +
                                           {3'd0, east_smooth_1[index*8 +: 8]} +
                                           {3'd0, west_smooth[index*8 +: 8]};
            end

            always @(posedge total_2_clk) begin
                total_2[index*11 +: 11] <= {1'b0, cost_1[2*VW + index*10 +: 10]} +
                                           {3'd0, west_smooth_2[index*8 +: 8]} +
                                           {3'd0, east_smooth[index*8 +: 8]};
            end
        end
    endgenerate

    // Feed the subbin unit one strip a cycle: 2, 1, then the end strips, whose totals
    // are the last paths of each direction
    reg [TW-1:0] total_next;
    reg [7:0]    base_next;
    reg          novote_next;
    reg [1:0]    strip_next;

    always @(*) begin
        total_next  = ({TW{timing[9]}} & total_2) |
                      ({TW{timing[10]}} & total_1) |
                      ({TW{timing[11]}} & widen(east_path)) |
                      ({TW{timing[12]}} & widen(west_path));
        base_next   = ({8{timing[9]}} & base_2[16 +: 8]) |
                      ({8{timing[10]}} & base_2[8 +: 8]) |
                      ({8{timing[11]}} & base_2[24 +: 8]) |
                      ({8{timing[12]}} & base_2[0 +: 8]);
        novote_next = (timing[9] & novote_2[2]) |
                      (timing[10] & novote_2[1]) |
                      (timing[11] & novote_2[3]) |
                      (timing[12] & novote_2[0]);
        strip_next  = ({2{timing[9]}} & 2'd2) |
                      ({2{timing[10]}} & 2'd1) |
                      ({2{timing[11]}} & 2'd3);
    end

    function [TW-1:0] widen;
        input [VW-1:0] narrow;
        integer item;
        begin
            for (item = 0; item < WINDOW; item = item + 1) begin
                widen[item*11 +: 11] = {1'b0, narrow[item*10 +: 10]};
            end
        end
    endfunction

    wire        entry_valid;
    wire [1:0]  entry_strip;
    wire [7:0]  entry_row;
    wire [15:0] entry;

    rpo_subbin #(.WINDOW(WINDOW)) u_subbin (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .valid_in   (|timing[12:9]),
        .strip_in   (strip_next),
        .row_in     (row_2),
        .base_in    (base_next),
        .novote_in  (novote_next),
        .total_in   (total_next),
        .conf_shift (conf_shift),
        .valid_out  (entry_valid),
        .strip_out  (entry_strip),
        .row_out    (entry_row),
        .entry_out  (entry)
    );

    // Collect the row's entries; strip 0 comes last
    reg [15:0] entry_1;
    reg [15:0] entry_2;
    reg [15:0] entry_3;

    always @(posedge clk) begin
        if (entry_valid && (entry_strip == 2'd1)) begin
            entry_1 <= entry;
        end
        if (entry_valid && (entry_strip == 2'd2)) begin
            entry_2 <= entry;
        end
        if (entry_valid && (entry_strip == 2'd3)) begin
            entry_3 <= entry;
        end
    end

    wire row_done = entry_valid && (entry_strip == 2'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            solved_valid <= 1'b0;
        end else begin
            solved_valid <= row_done;
        end
    end

    always @(posedge clk) begin
        if (row_done) begin
            solved_row  <= entry_row;
            solved_word <= {entry_3, entry_2, entry_1, entry};
        end
    end

endmodule
