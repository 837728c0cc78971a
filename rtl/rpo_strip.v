// Strip partition

`include "rpo_window.vh"

module rpo_strip (
    input  wire                        clk,
    input  wire                        rst_n,
    input  wire                        scan_en,
    input  wire                        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]                  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]                  scan_out,
    input  wire                        pix_valid,
    input  wire                        pix_keep,
    input  wire [11:0]                 pix_data,
    input  wire                        pix_sof,
    input  wire                        pix_eol,
    input  wire [11:0]                 pix_prior,
    input  wire                        pix_abort,
    input  wire                        cfg_valid,
    input  wire                        cfg_last,
    input  wire [3:0]                  cfg_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [39:0]                 cfg_data,
    // verilator lint_on UNUSEDSIGNAL
    input  wire                        upr_valid,
    input  wire [11:0]                 upr_prior,
    output wire                        vsum_valid,
    output wire [7:0]                  vsum_row,
    output wire [7:0]                  vsum_base,
    output wire                        vsum_novote,
    output wire [11*`RPO_WINDOW-1:0]   vsum_cost
);

    localparam WINDOW    = `RPO_WINDOW;
    localparam BANK_BITS = (WINDOW == 12) ? 48 : 64;
    localparam BEAT      = BANK_BITS / 4;

    wire                     reset_n;
    wire [1:0]               phase;
    wire [7:0]               small_penalty;
    wire [7:0]               large_penalty;
    wire [2:0]               vote_shift;
    wire [95:0]              cost_map;
    wire                     take;
    wire                     row_valid;
    wire [7:0]               row_number;
    wire [5:0]               row_shift;
    wire                     row_novote;
    wire [WINDOW*6-1:0]      cost;
    wire [4*BEAT-1:0]        write_beat;
    wire                     write_request;
    wire [7:0]               write_address;
    wire                     frame_done;
    wire                     order;
    wire [4*BEAT-1:0]        read_beat;
    wire                     read_request;
    wire [7:0]               read_address;
    wire                     down_first;
    wire                     down_aligned_valid;
    wire                     down_sum_valid;
    wire                     down_tail_valid;
    wire                     down_minimum_valid;
    wire [WINDOW*9-1:0]      down_path;
    wire [(WINDOW+2)*10-1:0] down_side;
    wire [8:0]               down_minimum;
    wire [39:0]              down_group_ceiling;
    wire [3:0]               down_group_least;
    wire                     up_start;
    wire                     up_first;
    wire [5:0]               up_shift;
    wire [7:0]               up_small_penalty;
    wire [7:0]               up_large_penalty;
    wire [WINDOW*6-1:0]      up_cost;
    wire [WINDOW*9-1:0]      up_other;
    wire                     up_aligned_valid;
    wire                     up_sum_valid;
    wire                     up_tail_valid;
    wire                     up_minimum_valid;
    wire [WINDOW*9-1:0]      up_path;
    wire [(WINDOW+2)*10-1:0] up_side;
    wire [8:0]               up_minimum;
    wire [39:0]              up_group_ceiling;
    wire [3:0]               up_group_least;
    wire [WINDOW*9-1:0]      path_sum;
    wire [WINDOW*10-1:0]     combined;
    wire [(WINDOW+2)*10-1:0] side_next;
    wire [8:0]               minimum_next;
    wire [39:0]              group_ceiling_next;
    wire [3:0]               group_least_next;

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Register the reset once
    rpo_reset_sync u_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset_n   (reset_n)
    );

    // Register every input once, without reset, so that the first beat after reset is taken
    reg        pixel_valid;
    reg        pixel_keep;
    reg [11:0] pixel_data;
    reg        pixel_sof;
    reg        pixel_eol;
    reg [11:0] pixel_prior;
    reg        pixel_abort;
    reg        config_valid;
    reg        config_last;
    reg [3:0]  config_address;
    reg [35:0] config_data;
    reg        prior_valid;
    reg [11:0] prior_value;

    always @(posedge clk) begin
        pixel_valid    <= pix_valid;
        pixel_keep     <= pix_keep;
        pixel_data     <= pix_data;
        pixel_sof      <= pix_sof;
        pixel_eol      <= pix_eol;
        pixel_prior    <= pix_prior;
        pixel_abort    <= pix_abort;
        config_valid   <= cfg_valid;
        config_last    <= cfg_last;
        config_address <= cfg_addr;
        config_data    <= cfg_data[35:0];
        prior_valid    <= upr_valid;
        prior_value    <= upr_prior;
    end

    // Slot counter
    rpo_slot_counter u_slot (
        .clk   (clk),
        .rst_n (reset_n),
        .phase (phase)
    );

    // Configuration
    rpo_strip_config u_config (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_enable   (scan_en),
        .word_valid    (config_valid),
        .word_last     (config_last),
        .word_address  (config_address),
        .word_data     (config_data),
        .frame_start   (pixel_valid & pixel_sof),
        .small_penalty (small_penalty),
        .large_penalty (large_penalty),
        .vote_shift    (vote_shift),
        .cost_map      (cost_map)
    );

    // Vote and cost
    rpo_vote u_vote (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (scan_en),
        .abort       (pixel_abort),
        .pixel_valid (pixel_valid),
        .pixel_keep  (pixel_keep),
        .pixel_eol   (pixel_eol),
        .pixel_data  (pixel_data),
        .pixel_prior (pixel_prior),
        .vote_shift  (vote_shift),
        .cost_map    (cost_map),
        .take        (take),
        .row_valid   (row_valid),
        .row_number  (row_number),
        .row_shift   (row_shift),
        .row_novote  (row_novote),
        .cost        (cost)
    );

    // Down pass
    rpo_down_pass u_down (
        .clk                (clk),
        .rst_n              (reset_n),
        .abort              (pixel_abort),
        .phase              (phase),
        .row_valid          (row_valid),
        .row_number         (row_number),
        .row_novote         (row_novote),
        .cost               (cost),
        .path_sum           (path_sum),
        .side_next          (side_next),
        .minimum_next       (minimum_next),
        .group_ceiling_next (group_ceiling_next),
        .group_least_next   (group_least_next),
        .take               (take),
        .write_beat         (write_beat),
        .write_request      (write_request),
        .write_address      (write_address),
        .frame_done         (frame_done),
        .order              (order),
        .first              (down_first),
        .aligned_valid      (down_aligned_valid),
        .sum_valid          (down_sum_valid),
        .tail_valid         (down_tail_valid),
        .minimum_valid      (down_minimum_valid),
        .path               (down_path),
        .side               (down_side),
        .minimum            (down_minimum),
        .group_ceiling      (down_group_ceiling),
        .group_least        (down_group_least)
    );

    // Up pass
    rpo_up_pass u_up (
        .clk                (clk),
        .rst_n              (reset_n),
        .test_enable        (scan_en),
        .phase              (phase),
        .start              (frame_done),
        .order              (order),
        .small_penalty      (small_penalty),
        .large_penalty      (large_penalty),
        .prior_valid        (prior_valid),
        .prior              (prior_value),
        .read_beat          (read_beat),
        .path_sum           (path_sum),
        .combined           (combined),
        .side_next          (side_next),
        .minimum_next       (minimum_next),
        .group_ceiling_next (group_ceiling_next),
        .group_least_next   (group_least_next),
        .read_request       (read_request),
        .read_address       (read_address),
        .vsum_valid         (vsum_valid),
        .vsum_row           (vsum_row),
        .vsum_base          (vsum_base),
        .vsum_novote        (vsum_novote),
        .vsum_cost          (vsum_cost),
        .row_start          (up_start),
        .first_pending      (up_first),
        .shift_current      (up_shift),
        .pass_small         (up_small_penalty),
        .pass_large         (up_large_penalty),
        .cost               (up_cost),
        .down_path          (up_other),
        .aligned_valid      (up_aligned_valid),
        .sum_valid          (up_sum_valid),
        .tail_valid         (up_tail_valid),
        .minimum_valid      (up_minimum_valid),
        .path               (up_path),
        .side               (up_side),
        .minimum            (up_minimum),
        .group_ceiling      (up_group_ceiling),
        .group_least        (up_group_least)
    );

    // Recursion step, shared by both passes
    rpo_path_step #(
        .COUNT         (WINDOW),
        .COST_WIDTH    (6),
        .PATH_WIDTH    (9),
        .PENALTY_WIDTH (8),
        .SHIFT_WIDTH   (6),
        .OTHER_WIDTH   (9)
    ) u_step (
        .clk                (clk),
        .rst_n              (reset_n),
        .test_enable        (scan_en),
        .down_start         (take),
        .down_first         (down_first),
        .down_shift         (row_shift),
        .down_small_penalty (small_penalty),
        .down_large_penalty (large_penalty),
        .down_cost          (cost),
        .down_aligned_valid (down_aligned_valid),
        .down_sum_valid     (down_sum_valid),
        .down_tail_valid    (down_tail_valid),
        .down_minimum_valid (down_minimum_valid),
        .down_path          (down_path),
        .down_side          (down_side),
        .down_minimum       (down_minimum),
        .down_group_ceiling (down_group_ceiling),
        .down_group_least   (down_group_least),
        .up_start           (up_start),
        .up_first           (up_first),
        .up_shift           (up_shift),
        .up_small_penalty   (up_small_penalty),
        .up_large_penalty   (up_large_penalty),
        .up_cost            (up_cost),
        .up_other           (up_other),
        .up_aligned_valid   (up_aligned_valid),
        .up_sum_valid       (up_sum_valid),
        .up_tail_valid      (up_tail_valid),
        .up_minimum_valid   (up_minimum_valid),
        .up_path            (up_path),
        .up_side            (up_side),
        .up_minimum         (up_minimum),
        .up_group_ceiling   (up_group_ceiling),
        .up_group_least     (up_group_least),
        .path_sum           (path_sum),
        .combined           (combined),
        .side_next          (side_next),
        .minimum_next       (minimum_next),
        .group_ceiling_next (group_ceiling_next),
        .group_least_next   (group_least_next)
    );

    // Bank commands, shared by the four banks
    reg       command_read;
    reg       command_write;
    reg [7:0] command_address;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            command_read    <= 1'b0;
            command_write   <= 1'b0;
            command_address <= 8'd0;
        end else begin
            command_read    <= read_request;
            command_write   <= write_request;
            command_address <= write_request ? write_address : read_address;
        end
    end

    // Banks and their interface registers
    wire [3:0]             sram_enable;
    wire [3:0]             sram_read;
    wire [3:0]             sram_write;
    wire [31:0]            sram_address;
    wire [4*BANK_BITS-1:0] sram_write_data;
    wire [4*BANK_BITS-1:0] sram_read_data;

    rpo_bank_port #(
        .BITS (BANK_BITS),
        .BEAT (BEAT)
    ) u_port0 (
        .clk             (clk),
        .rst_n           (reset_n),
        .command_read    (command_read),
        .command_write   (command_write),
        .command_address (command_address),
        .write_beat      (write_beat[0*BEAT +: BEAT]),
        .read_beat       (read_beat[0*BEAT +: BEAT]),
        .sram_enable     (sram_enable[0]),
        .sram_read       (sram_read[0]),
        .sram_write      (sram_write[0]),
        .sram_address    (sram_address[0*8 +: 8]),
        .sram_write_data (sram_write_data[0*BANK_BITS +: BANK_BITS]),
        .sram_read_data  (sram_read_data[0*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_sram u_bank0 (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .enable     (sram_enable[0]),
        .read       (sram_read[0]),
        .write      (sram_write[0]),
        .address    (sram_address[0*8 +: 8]),
        .write_data (sram_write_data[0*BANK_BITS +: BANK_BITS]),
        .read_data  (sram_read_data[0*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_port #(
        .BITS (BANK_BITS),
        .BEAT (BEAT)
    ) u_port1 (
        .clk             (clk),
        .rst_n           (reset_n),
        .command_read    (command_read),
        .command_write   (command_write),
        .command_address (command_address),
        .write_beat      (write_beat[1*BEAT +: BEAT]),
        .read_beat       (read_beat[1*BEAT +: BEAT]),
        .sram_enable     (sram_enable[1]),
        .sram_read       (sram_read[1]),
        .sram_write      (sram_write[1]),
        .sram_address    (sram_address[1*8 +: 8]),
        .sram_write_data (sram_write_data[1*BANK_BITS +: BANK_BITS]),
        .sram_read_data  (sram_read_data[1*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_sram u_bank1 (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .enable     (sram_enable[1]),
        .read       (sram_read[1]),
        .write      (sram_write[1]),
        .address    (sram_address[1*8 +: 8]),
        .write_data (sram_write_data[1*BANK_BITS +: BANK_BITS]),
        .read_data  (sram_read_data[1*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_port #(
        .BITS (BANK_BITS),
        .BEAT (BEAT)
    ) u_port2 (
        .clk             (clk),
        .rst_n           (reset_n),
        .command_read    (command_read),
        .command_write   (command_write),
        .command_address (command_address),
        .write_beat      (write_beat[2*BEAT +: BEAT]),
        .read_beat       (read_beat[2*BEAT +: BEAT]),
        .sram_enable     (sram_enable[2]),
        .sram_read       (sram_read[2]),
        .sram_write      (sram_write[2]),
        .sram_address    (sram_address[2*8 +: 8]),
        .sram_write_data (sram_write_data[2*BANK_BITS +: BANK_BITS]),
        .sram_read_data  (sram_read_data[2*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_sram u_bank2 (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .enable     (sram_enable[2]),
        .read       (sram_read[2]),
        .write      (sram_write[2]),
        .address    (sram_address[2*8 +: 8]),
        .write_data (sram_write_data[2*BANK_BITS +: BANK_BITS]),
        .read_data  (sram_read_data[2*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_port #(
        .BITS (BANK_BITS),
        .BEAT (BEAT)
    ) u_port3 (
        .clk             (clk),
        .rst_n           (reset_n),
        .command_read    (command_read),
        .command_write   (command_write),
        .command_address (command_address),
        .write_beat      (write_beat[3*BEAT +: BEAT]),
        .read_beat       (read_beat[3*BEAT +: BEAT]),
        .sram_enable     (sram_enable[3]),
        .sram_read       (sram_read[3]),
        .sram_write      (sram_write[3]),
        .sram_address    (sram_address[3*8 +: 8]),
        .sram_write_data (sram_write_data[3*BANK_BITS +: BANK_BITS]),
        .sram_read_data  (sram_read_data[3*BANK_BITS +: BANK_BITS])
    );

    rpo_bank_sram u_bank3 (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .enable     (sram_enable[3]),
        .read       (sram_read[3]),
        .write      (sram_write[3]),
        .address    (sram_address[3*8 +: 8]),
        .write_data (sram_write_data[3*BANK_BITS +: BANK_BITS]),
        .read_data  (sram_read_data[3*BANK_BITS +: BANK_BITS])
    );

endmodule
