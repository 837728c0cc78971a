// Vote and cost

`include "rpo_window.vh"

module rpo_vote #(
    parameter WINDOW = `RPO_WINDOW
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,
    input  wire                  abort,
    input  wire                  pixel_valid,
    input  wire                  pixel_keep,
    input  wire                  pixel_eol,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0]           pixel_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [11:0]           pixel_prior,
    input  wire [2:0]            vote_shift,
    input  wire [95:0]           cost_map,
    input  wire                  take,
    output reg                   row_valid,
    output reg  [7:0]            row_number,
    output reg  [5:0]            row_shift,
    output reg                   row_novote,
    output reg  [WINDOW*6-1:0]   cost
);

    localparam [9:0] LAST = WINDOW;

    reg                   beat_valid;
    reg                   beat_keep;
    reg                   beat_eol;
    reg  [8:0]            beat_rounded;
    reg  [7:0]            beat_base;
    reg                   vote_valid;
    reg                   vote_eol;
    reg  [WINDOW-1:0]     vote_select;
    reg  [7:0]            vote_base;
    reg  [7:0]            row_count;
    reg  [WINDOW*10-1:0]  count;
    reg                   voted;
    reg  [WINDOW*4-1:0]   closed_entry;
    reg  [7:0]            closed_base;

    wire [7:0]            prior_base;
    wire [5:0]            shift_next;
    wire [WINDOW-1:0]     select_next;
    wire [WINDOW*10-1:0]  final_count;
    wire [WINDOW*4-1:0]   entry_next;
    wire [WINDOW*6-1:0]   cost_next;
    wire                  bins_clk;
    wire                  closed_clk;

    genvar index;

    // Compute the row's base and round the pixel
    rpo_window_base u_base (
        .prior (pixel_prior),
        .base  (prior_base)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid   <= 1'b0;
            beat_keep    <= 1'b0;
            beat_eol     <= 1'b0;
            beat_rounded <= 9'd0;
            beat_base    <= 8'd0;
        end else begin
            beat_valid   <= pixel_valid & ~abort;
            beat_keep    <= pixel_keep;
            beat_eol     <= pixel_valid & pixel_eol & ~abort;
            beat_rounded <= {1'b0, pixel_data[11:4]} + {8'd0, pixel_data[3]};
            beat_base    <= prior_base;
        end
    end

    // Find the candidate that the pixel votes for
    wire [9:0] position = {1'b0, beat_rounded} - {2'b00, beat_base};
    wire       hit      = beat_valid & beat_keep & (position < LAST);

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_select
            localparam [4:0] SLOT = index;
            assign select_next[index] = hit & (position[4:0] == SLOT);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vote_valid  <= 1'b0;
            vote_eol    <= 1'b0;
            vote_select <= {WINDOW{1'b0}};
            vote_base   <= 8'd0;
        end else begin
            vote_valid  <= beat_valid & ~abort;
            vote_eol    <= beat_eol & ~abort;
            vote_select <= select_next;
            vote_base   <= beat_base;
        end
    end

    // Count votes while beats arrive; a count holds at 1023
    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_bin
            wire [9:0] bin_count = count[index*10 +: 10];
            wire [9:0] raised    = (&bin_count) ? bin_count : bin_count + 10'd1;
            wire [9:0] total     = vote_select[index] ? raised : bin_count;
            wire [9:0] scaled    = total >> vote_shift;
            assign final_count[index*10 +: 10] = total;
            assign entry_next[index*4 +: 4]    = (|scaled[9:4]) ? 4'd15 : scaled[3:0];
        end
    endgenerate

    // Every gated clock also runs while the reset is asserted, so that a simulator that only
    // reacts to edges resets these flops from any start state.
    rpo_clock_gate u_bins_gate (
        .clk         (clk),
        .enable      (vote_valid | abort | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (bins_clk)
    );

    always @(posedge bins_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= {(WINDOW*10){1'b0}};
            voted <= 1'b0;
        end else if (abort | vote_eol) begin
            count <= {(WINDOW*10){1'b0}};
            voted <= 1'b0;
        end else begin
            count <= final_count;
            voted <= voted | (|vote_select);
        end
    end

    // Close the row into the second buffer as cost map entries
    rpo_window_shift u_shift (
        .base          (vote_base),
        .previous_base (closed_base),
        .shift         (shift_next)
    );

    rpo_clock_gate u_closed_gate (
        .clk         (clk),
        .enable      (vote_eol | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (closed_clk)
    );

    always @(posedge closed_clk or negedge rst_n) begin
        if (!rst_n) begin
            closed_entry <= {(WINDOW*4){1'b0}};
            closed_base  <= 8'd0;
            row_number   <= 8'd0;
            row_novote   <= 1'b0;
        end else begin
            closed_entry <= entry_next;
            closed_base  <= vote_base;
            row_number   <= row_count;
            row_novote   <= ~(voted | (|vote_select));
        end
    end

    // Keep the shift on the free clock, so that synthesis can copy it for the aligner's fan-out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_shift <= 6'd0;
        end else if (vote_eol) begin
            row_shift <= shift_next;
        end
    end

    // Count rows of the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_count <= 8'd0;
        end else begin
            row_valid <= vote_eol & ~abort;
            if (abort) begin
                row_count <= 8'd0;
            end else if (vote_eol) begin
                row_count <= row_count + 8'd1;
            end
        end
    end

    // Look up the costs
    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_cost
            wire [3:0] entry = closed_entry[index*4 +: 4];
            assign cost_next[index*6 +: 6] = cost_map[entry*6 +: 6];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost <= {(WINDOW*6){1'b0}};
        end else if (take) begin
            cost <= cost_next;
        end
    end

endmodule
