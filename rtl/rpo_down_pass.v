// Down pass

`include "rpo_window.vh"

module rpo_down_pass #(
    parameter WINDOW    = `RPO_WINDOW,
    parameter BANK_BITS = (WINDOW == 12) ? 48 : 64,
    parameter BEAT      = BANK_BITS / 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     abort,
    input  wire [1:0]               phase,
    input  wire                     row_valid,
    input  wire [7:0]               row_number,
    input  wire                     row_novote,
    input  wire [WINDOW*6-1:0]      cost,
    input  wire [WINDOW*9-1:0]      path_sum,
    input  wire [(WINDOW+2)*10-1:0] side_next,
    input  wire [8:0]               minimum_next,
    input  wire [39:0]              group_ceiling_next,
    input  wire [3:0]               group_least_next,
    output wire                     take,
    output wire [4*BEAT-1:0]        write_beat,
    output wire                     write_request,
    output reg  [7:0]               write_address,
    output reg                      frame_done,
    output reg                      order,
    output wire                     first,
    output reg                      aligned_valid,
    output reg                      sum_valid,
    output reg                      tail_valid,
    output reg                      minimum_valid,
    output reg  [WINDOW*9-1:0]      path,
    output reg  [(WINDOW+2)*10-1:0] side,
    output reg  [8:0]               minimum,
    output reg  [39:0]              group_ceiling,
    output reg  [3:0]               group_least
);

    localparam WORD_BITS = 4 * BANK_BITS;

    reg                  pending;
    reg  [7:0]           issued_row;
    reg                  issued_novote;
    reg  [WORD_BITS-1:0] sending;
    reg                  sending_full;
    reg                  sending_last;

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

    // Run the recursion down the frame on the shared step
    assign first = row_number == 8'd0;

    // Track the stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            sum_valid     <= 1'b0;
            tail_valid    <= 1'b0;
            minimum_valid <= 1'b0;
        end else begin
            aligned_valid <= issue;
            sum_valid     <= aligned_valid & ~abort;
            tail_valid    <= sum_valid & ~abort;
            minimum_valid <= tail_valid & ~abort;
        end
    end

    // Keep the row state for the next row
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            path <= {(WINDOW*9){1'b0}};
        end else if (sum_valid) begin
            path <= path_sum;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side <= {((WINDOW+2)*10){1'b0}};
        end else if (tail_valid) begin
            side <= side_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            minimum       <= 9'd0;
            group_ceiling <= 40'd0;
            group_least   <= 4'd1;
        end else if (minimum_valid) begin
            minimum       <= minimum_next;
            group_ceiling <= group_ceiling_next;
            group_least   <= group_least_next;
        end
    end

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
