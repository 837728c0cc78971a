// Up pass

`include "rpo_window.vh"

module rpo_up_pass #(
    parameter WINDOW    = `RPO_WINDOW,
    parameter BANK_BITS = (WINDOW == 12) ? 48 : 64,
    parameter BEAT      = BANK_BITS / 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,
    input  wire [1:0]               phase,
    input  wire                     start,
    input  wire                     order,
    input  wire [7:0]               small_penalty,
    input  wire [7:0]               large_penalty,
    input  wire                     prior_valid,
    input  wire [11:0]              prior,
    input  wire [4*BEAT-1:0]        read_beat,
    input  wire [WINDOW*9-1:0]      path_sum,
    input  wire [WINDOW*10-1:0]     combined,
    input  wire [(WINDOW+2)*10-1:0] side_next,
    input  wire [8:0]               minimum_next,
    input  wire [39:0]              group_ceiling_next,
    input  wire [3:0]               group_least_next,
    output wire                     read_request,
    output wire [7:0]               read_address,
    output reg                      vsum_valid,
    output reg  [7:0]               vsum_row,
    output reg  [7:0]               vsum_base,
    output reg                      vsum_novote,
    output reg  [WINDOW*11-1:0]     vsum_cost,
    output wire                     row_start,
    output reg                      first_pending,
    output reg  [5:0]               shift_current,
    output reg  [7:0]               pass_small,
    output reg  [7:0]               pass_large,
    output wire [WINDOW*6-1:0]      cost,
    output wire [WINDOW*9-1:0]      down_path,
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

    reg                  pass_order;
    reg                  reading;
    reg  [7:0]           read_row;
    reg  [5:0]           request_delay;
    reg  [7:0]           fifo [0:7];
    reg  [2:0]           write_pointer;
    reg  [2:0]           read_pointer;
    reg  [7:0]           base_current;
    reg  [WORD_BITS-1:0] word;

    wire                 pass_clk;
    wire [7:0]           prior_base;
    wire [7:0]           head;
    wire [5:0]           shift_next;

    genvar index;
    integer entry;

    // Run the clock only for the pass, for arriving priors and while in reset.
    // The reset term lets a simulator that only reacts to edges reset these flops from any start state.
    wire step_busy = aligned_valid | sum_valid | tail_valid | minimum_valid;
    wire busy      = reading | (|request_delay) | step_busy | vsum_valid;

    rpo_clock_gate u_gate (
        .clk         (clk),
        .enable      (start | prior_valid | busy | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (pass_clk)
    );

    // Take the frame's penalties and address order
    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_order <= 1'b0;
            pass_small <= 8'd0;
            pass_large <= 8'd0;
        end else if (start) begin
            pass_order <= order;
            pass_small <= small_penalty;
            pass_large <= large_penalty;
        end
    end

    // Read rows 255 to 0 on phase 0, requested two cycles ahead on phase 2
    assign read_request = reading & (phase == 2'd2);
    assign read_address = pass_order ? ~read_row : read_row;

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            reading  <= 1'b0;
            read_row <= 8'd255;
        end else if (start) begin
            reading  <= 1'b1;
        end else if (read_request) begin
            reading  <= read_row != 8'd0;
            read_row <= read_row - 8'd1;
        end
    end

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_delay <= 6'd0;
        end else begin
            request_delay <= {request_delay[4:0], read_request};
        end
    end

    // Queue the bases of the re-read priors
    rpo_window_base u_base (
        .prior (prior),
        .base  (prior_base)
    );

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                fifo[entry] <= 8'd0;
            end
            write_pointer <= 3'd0;
        end else if (prior_valid) begin
            fifo[write_pointer] <= prior_base;
            write_pointer <= write_pointer + 3'd1;
        end
    end

    // Take the next base one cycle before its row starts; the row's word arrives two cycles after that.
    // The top sends each prior early enough, so the queue is never empty here.
    wire base_due = request_delay[4];

    assign row_start = request_delay[5];

    assign head = fifo[read_pointer];

    rpo_window_shift u_shift (
        .base          (head),
        .previous_base (base_current),
        .shift         (shift_next)
    );

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 3'd0;
            base_current  <= 8'd0;
            shift_current <= 6'd0;
        end else if (base_due) begin
            read_pointer  <= read_pointer + 3'd1;
            base_current  <= head;
            shift_current <= shift_next;
        end
    end

    // Collect the four beats of each bank
    wire [WORD_BITS-1:0] word_next = collected(word, read_beat);

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= {WORD_BITS{1'b0}};
        end else begin
            word <= word_next;
        end
    end

    function [WORD_BITS-1:0] collected;
        input [WORD_BITS-1:0] current;
        input [4*BEAT-1:0]    beats;
        integer bank;
        begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                collected[bank*BANK_BITS +: BANK_BITS] = {beats[bank*BEAT +: BEAT], current[bank*BANK_BITS+BEAT +: BANK_BITS-BEAT]};
            end
        end
    endfunction

    // Run the recursion up the frame on the shared step
    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_pending <= 1'b0;
        end else if (start) begin
            first_pending <= 1'b1;
        end else if (row_start) begin
            first_pending <= 1'b0;
        end
    end

    generate
        for (index = 0; index < WINDOW; index = index + 1) begin : g_fields
            assign cost[index*6 +: 6] = word[index*16 +: 6];
            assign down_path[index*9 +: 9] = word[index*16+6 +: 9];
        end
    endgenerate

    // Track the stages
    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            sum_valid     <= 1'b0;
            tail_valid    <= 1'b0;
            minimum_valid <= 1'b0;
        end else begin
            aligned_valid <= row_start;
            sum_valid     <= aligned_valid;
            tail_valid    <= sum_valid;
            minimum_valid <= tail_valid;
        end
    end

    // Keep the row state for the next row
    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            path <= {(WINDOW*9){1'b0}};
        end else if (sum_valid) begin
            path <= path_sum;
        end
    end

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            side <= {((WINDOW+2)*10){1'b0}};
        end else if (tail_valid) begin
            side <= side_next;
        end
    end

    always @(posedge pass_clk or negedge rst_n) begin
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

    // Combine both passes: V = Ldown + Lup - C, at most 573, sent in 11 bits
    function [WINDOW*11-1:0] widened;
        input [WINDOW*10-1:0] narrow;
        integer candidate;
        begin
            for (candidate = 0; candidate < WINDOW; candidate = candidate + 1) begin
                widened[candidate*11 +: 11] = {1'b0, narrow[candidate*10 +: 10]};
            end
        end
    endfunction

    wire [WINDOW*11-1:0] vertical_wide = widened(combined);

    // Register the row for the top
    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            vsum_valid  <= 1'b0;
            vsum_row    <= 8'd0;
            vsum_base   <= 8'd0;
            vsum_novote <= 1'b0;
            vsum_cost   <= {(WINDOW*11){1'b0}};
        end else begin
            vsum_valid <= sum_valid;
            if (sum_valid) begin
                vsum_row    <= vsum_row - 8'd1;
                vsum_base   <= base_current;
                vsum_novote <= word[15];
                vsum_cost   <= vertical_wide;
            end
        end
    end

endmodule
