// Down pass

`include "rpo_window.vh"

module rpo_down_pass #(
    parameter WINDOW    = `RPO_WINDOW,
    parameter BANK_BITS = (WINDOW == 12) ? 48 : 64,
    parameter BEAT      = BANK_BITS / 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  abort,
    input  wire [1:0]            phase,
    input  wire                  row_valid,
    input  wire [7:0]            row_number,
    input  wire [5:0]            row_shift,
    input  wire                  row_novote,
    input  wire [WINDOW*6-1:0]   cost,
    input  wire [7:0]            small_penalty,
    input  wire [7:0]            large_penalty,
    output wire                  take,
    output wire [4*BEAT-1:0]     write_beat,
    output wire                  write_request,
    output reg  [7:0]            write_address,
    output reg                   frame_done,
    output reg                   order
);

    localparam WORD_BITS = 4 * BANK_BITS;

    reg                  pending;
    reg  [7:0]           issued_row;
    reg                  issued_novote;
    reg  [WORD_BITS-1:0] sending;
    reg                  sending_full;
    reg                  sending_last;

    wire [WINDOW*9-1:0]  path_sum;
    wire                 sum_valid;
    wire [WORD_BITS-1:0] word;

    genvar index;

    // Start a row on phase 3, so that its word is ready for the beats of phases 2, 3, 0 and 1
    wire issue = (pending | row_valid) & (phase == 2'd3) & ~abort;

    assign take = issue;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= (pending | row_valid) & ~issue & ~abort;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_row    <= 8'd0;
            issued_novote <= 1'b0;
        end else if (issue) begin
            issued_row    <= row_number;
            issued_novote <= row_novote;
        end
    end

    // Run the recursion down the frame
    // verilator lint_off PINCONNECTEMPTY
    rpo_path_step #(
        .COUNT         (WINDOW),
        .COST_WIDTH    (6),
        .PATH_WIDTH    (9),
        .PENALTY_WIDTH (8),
        .SHIFT_WIDTH   (6),
        .OTHER_WIDTH   (9)
    ) u_step (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (abort),
        .start         (issue),
        .first         (row_number == 8'd0),
        .shift         (row_shift),
        .small_penalty (small_penalty),
        .large_penalty (large_penalty),
        .cost          (cost),
        .other         ({(WINDOW*9){1'b0}}),
        .path_sum      (path_sum),
        .combined      (),
        .sum_valid     (sum_valid),
        .path          (),
        .busy          ()
    );
    // verilator lint_on PINCONNECTEMPTY

    // Pack cost and path cost of each candidate, with the no-vote mark in bit 15
    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_word
            wire mark = (index == 0) ? issued_novote : 1'b0;
            assign word[index*16 +: 16] = {mark, path_sum[index*9 +: 9], cost[index*6 +: 6]};
        end

        if (WORD_BITS > WINDOW * 16) begin : g_spare
            assign word[WORD_BITS-1:WINDOW*16] = {(WORD_BITS-WINDOW*16){1'b0}};
        end
    endgenerate

    // Send the word in four beats to each bank
    wire [WORD_BITS-1:0] sending_next = next_beats(sending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending <= {WORD_BITS{1'b0}};
        end else if (sum_valid) begin
            sending <= word;
        end else begin
            sending <= sending_next;
        end
    end

    function [WORD_BITS-1:0] next_beats;
        input [WORD_BITS-1:0] current;
        integer bank;
        begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                next_beats[bank*BANK_BITS +: BANK_BITS] = {{BEAT{1'b0}}, current[bank*BANK_BITS+BEAT +: BANK_BITS-BEAT]};
            end
        end
    endfunction

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_beat
            assign write_beat[index*BEAT +: BEAT] = sending[index*BANK_BITS +: BEAT];
        end
    endgenerate

    // Ask for the write slot on phase 0, two cycles ahead of the bank write on phase 2
    assign write_request = sending_full & (phase == 2'd0) & ~abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending_full  <= 1'b0;
            sending_last  <= 1'b0;
            write_address <= 8'd0;
        end else if (abort) begin
            sending_full  <= 1'b0;
        end else if (sum_valid) begin
            sending_full  <= 1'b1;
            sending_last  <= issued_row == 8'd255;
            write_address <= order ? ~issued_row : issued_row;
        end else if (write_request) begin
            sending_full  <= 1'b0;
        end
    end

    // Complete the frame, then reverse the address order once the up pass has taken it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done <= 1'b0;
            order      <= 1'b0;
        end else begin
            frame_done <= write_request & sending_last;
            if (frame_done) begin
                order <= ~order;
            end
        end
    end

endmodule
