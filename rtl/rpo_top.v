// Serandite-RPO top level

`include "rpo_window.vh"

module rpo_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        disp_valid,
    input  wire [47:0] disp_data,
    input  wire        disp_sof,
    input  wire        disp_eol,
    input  wire        disp_cfg,
    output wire        prof_valid,
    input  wire        prof_ready,
    output wire [63:0] prof_data,
    output wire [7:0]  prof_row,
    output wire        prof_last,
    output reg         stat_busy,
    output wire        stat_done,
    output reg  [3:0]  stat_error,
    input  wire        scan_en,
    input  wire        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [19:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [19:0] scan_out
);

    localparam WINDOW     = `RPO_WINDOW;
    localparam COST_WIDTH = WINDOW * 11;

    // Scan chains are stitched by the flow
    assign scan_out = 20'd0;

    // Reset
    wire reset_n;
    wire strip_rst_n;

    rpo_reset_pipe u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .reset_n     (reset_n),
        .strip_rst_n (strip_rst_n)
    );

    // Configuration
    wire        config_valid;
    wire [47:0] config_word;
    wire        frame_start;
    wire        frame_complete;
    wire        frame_bank;
    wire        clear;
    wire [39:0] shadow_first;
    wire [39:0] shadow_last;
    wire [47:0] shadow_prior;
    wire [39:0] active_first;
    wire [39:0] active_last;
    wire [47:0] active_prior;
    wire [7:0]  small_penalty;
    wire [7:0]  large_penalty;
    wire [2:0]  conf_shift;
    wire [47:0] solve_prior;

    rpo_config u_config (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .word_valid          (config_valid),
        .word                (config_word),
        .frame_start         (frame_start),
        .frame_complete      (frame_complete),
        .clear               (clear),
        .shadow_first        (shadow_first),
        .shadow_last         (shadow_last),
        .shadow_prior        (shadow_prior),
        .active_first        (active_first),
        .active_last         (active_last),
        .active_prior        (active_prior),
        .solve_small_penalty (small_penalty),
        .solve_large_penalty (large_penalty),
        .solve_conf_shift    (conf_shift),
        .solve_prior         (solve_prior)
    );

    // Front end
    wire        intake;
    wire        prior_bank;
    wire        prior_request;
    wire [7:0]  prior_row;
    wire        prior_arrival;
    wire [63:0] prior_data;
    wire [1:0]  bank_valid;
    wire        drop_error;
    wire        stray_error;
    wire        pix_valid;
    wire [3:0]  pix_keep;
    wire [47:0] pix_data;
    wire        pix_sof;
    wire        pix_eol;
    wire [47:0] pix_prior;
    wire        pix_abort;
    wire        cfg_valid;
    wire        cfg_last;
    wire [3:0]  cfg_addr;
    wire [39:0] cfg_data;

    rpo_front_end u_front_end (
        .clk            (clk),
        .reset_n        (reset_n),
        .disp_valid     (disp_valid),
        .disp_data      (disp_data),
        .disp_sof       (disp_sof),
        .disp_eol       (disp_eol),
        .disp_cfg       (disp_cfg),
        .shadow_first   (shadow_first),
        .shadow_last    (shadow_last),
        .shadow_prior   (shadow_prior),
        .active_first   (active_first),
        .active_last    (active_last),
        .active_prior   (active_prior),
        .bank_valid     (bank_valid),
        .prior_arrival  (prior_arrival),
        .prior_data     (prior_data),
        .config_valid   (config_valid),
        .config_word    (config_word),
        .frame_start    (frame_start),
        .frame_complete (frame_complete),
        .frame_bank     (frame_bank),
        .intake         (intake),
        .prior_bank     (prior_bank),
        .prior_request  (prior_request),
        .prior_row      (prior_row),
        .drop_error     (drop_error),
        .stray_error    (stray_error),
        .pix_valid      (pix_valid),
        .pix_keep       (pix_keep),
        .pix_data       (pix_data),
        .pix_sof        (pix_sof),
        .pix_eol        (pix_eol),
        .pix_prior      (pix_prior),
        .pix_abort      (pix_abort),
        .cfg_valid      (cfg_valid),
        .cfg_last       (cfg_last),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data)
    );

    // Partitions
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] strip_scan_out;
    // verilator lint_on UNUSEDSIGNAL

    wire        upr_valid;
    wire [47:0] upr_prior;
    wire [3:0]  vsum_valid;
    wire [31:0] vsum_row;
    wire [31:0] vsum_base;
    wire [3:0]  vsum_novote;
    wire [4*COST_WIDTH-1:0] vsum_cost;

    rpo_strip u_strip0 (
        .clk         (clk),
        .rst_n       (strip_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (4'd0),
        .scan_out    (strip_scan_out[3:0]),
        .pix_valid   (pix_valid),
        .pix_keep    (pix_keep[0]),
        .pix_data    (pix_data[11:0]),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_prior   (pix_prior[11:0]),
        .pix_abort   (pix_abort),
        .cfg_valid   (cfg_valid),
        .cfg_last    (cfg_last),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .upr_valid   (upr_valid),
        .upr_prior   (upr_prior[11:0]),
        .vsum_valid  (vsum_valid[0]),
        .vsum_row    (vsum_row[7:0]),
        .vsum_base   (vsum_base[7:0]),
        .vsum_novote (vsum_novote[0]),
        .vsum_cost   (vsum_cost[1*COST_WIDTH-1:0*COST_WIDTH])
    );

    rpo_strip u_strip1 (
        .clk         (clk),
        .rst_n       (strip_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (4'd0),
        .scan_out    (strip_scan_out[7:4]),
        .pix_valid   (pix_valid),
        .pix_keep    (pix_keep[1]),
        .pix_data    (pix_data[23:12]),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_prior   (pix_prior[23:12]),
        .pix_abort   (pix_abort),
        .cfg_valid   (cfg_valid),
        .cfg_last    (cfg_last),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .upr_valid   (upr_valid),
        .upr_prior   (upr_prior[23:12]),
        .vsum_valid  (vsum_valid[1]),
        .vsum_row    (vsum_row[15:8]),
        .vsum_base   (vsum_base[15:8]),
        .vsum_novote (vsum_novote[1]),
        .vsum_cost   (vsum_cost[2*COST_WIDTH-1:1*COST_WIDTH])
    );

    rpo_strip u_strip2 (
        .clk         (clk),
        .rst_n       (strip_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (4'd0),
        .scan_out    (strip_scan_out[11:8]),
        .pix_valid   (pix_valid),
        .pix_keep    (pix_keep[2]),
        .pix_data    (pix_data[35:24]),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_prior   (pix_prior[35:24]),
        .pix_abort   (pix_abort),
        .cfg_valid   (cfg_valid),
        .cfg_last    (cfg_last),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .upr_valid   (upr_valid),
        .upr_prior   (upr_prior[35:24]),
        .vsum_valid  (vsum_valid[2]),
        .vsum_row    (vsum_row[23:16]),
        .vsum_base   (vsum_base[23:16]),
        .vsum_novote (vsum_novote[2]),
        .vsum_cost   (vsum_cost[3*COST_WIDTH-1:2*COST_WIDTH])
    );

    rpo_strip u_strip3 (
        .clk         (clk),
        .rst_n       (strip_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (4'd0),
        .scan_out    (strip_scan_out[15:12]),
        .pix_valid   (pix_valid),
        .pix_keep    (pix_keep[3]),
        .pix_data    (pix_data[47:36]),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_prior   (pix_prior[47:36]),
        .pix_abort   (pix_abort),
        .cfg_valid   (cfg_valid),
        .cfg_last    (cfg_last),
        .cfg_addr    (cfg_addr),
        .cfg_data    (cfg_data),
        .upr_valid   (upr_valid),
        .upr_prior   (upr_prior[47:36]),
        .vsum_valid  (vsum_valid[3]),
        .vsum_row    (vsum_row[31:24]),
        .vsum_base   (vsum_base[31:24]),
        .vsum_novote (vsum_novote[3]),
        .vsum_cost   (vsum_cost[4*COST_WIDTH-1:3*COST_WIDTH])
    );

    // Lateral stage
    wire        mismatch;
    wire        solved_valid;
    wire [7:0]  solved_row;
    wire [63:0] solved_word;

    rpo_lateral u_lateral (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .vsum_valid    (vsum_valid),
        .vsum_row      (vsum_row),
        .vsum_base     (vsum_base),
        .vsum_novote   (vsum_novote),
        .vsum_cost     (vsum_cost),
        .small_penalty (small_penalty),
        .large_penalty (large_penalty),
        .conf_shift    (conf_shift),
        .mismatch      (mismatch),
        .solved_valid  (solved_valid),
        .solved_row    (solved_row),
        .solved_word   (solved_word)
    );

    // Profile store
    wire        output_slot;
    wire        output_read;
    wire        output_bank;
    wire [7:0]  output_row;
    wire [63:0] output_data;
    wire        write_next;
    wire [7:0]  write_row;
    wire        solving;

    rpo_store u_store (
        .clk            (clk),
        .scan_en        (scan_en),
        .reset_n        (reset_n),
        .prior_request  (prior_request),
        .prior_row      (prior_row),
        .prior_bank     (prior_bank),
        .prior_idle     (~intake),
        .prior_arrival  (prior_arrival),
        .prior_data     (prior_data),
        .frame_complete (frame_complete),
        .frame_bank     (frame_bank),
        .solve_prior    (solve_prior),
        .upr_valid      (upr_valid),
        .upr_prior      (upr_prior),
        .solved_valid   (solved_valid),
        .solved_row     (solved_row),
        .solved_word    (solved_word),
        .output_slot    (output_slot),
        .output_read    (output_read),
        .output_bank    (output_bank),
        .output_row     (output_row),
        .output_data    (output_data),
        .write_next     (write_next),
        .write_row      (write_row),
        .bank_valid     (bank_valid),
        .frame_done     (stat_done),
        .solving        (solving)
    );

    // Output
    wire overrun;

    rpo_output u_output (
        .clk         (clk),
        .scan_en     (scan_en),
        .reset_n     (reset_n),
        .prof_ready  (prof_ready),
        .prof_valid  (prof_valid),
        .prof_data   (prof_data),
        .prof_row    (prof_row),
        .prof_last   (prof_last),
        .output_slot (output_slot),
        .output_read (output_read),
        .output_bank (output_bank),
        .output_row  (output_row),
        .output_data (output_data),
        .write_next  (write_next),
        .write_row   (write_row),
        .overrun     (overrun)
    );

    // Status
    // The framing flags take one register more than the clear does, so the clear is delayed for
    // them as well. It then takes the flags of every beat before its packet's last word.
    reg framing_clear;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stat_busy     <= 1'b0;
            stat_error    <= 4'd0;
            framing_clear <= 1'b0;
        end else begin
            stat_busy       <= intake | frame_complete | solving;
            stat_error[3:2] <= (clear ? 2'd0 : stat_error[3:2]) | {mismatch, overrun};
            stat_error[1:0] <= (framing_clear ? 2'd0 : stat_error[1:0]) | {stray_error, drop_error};
            framing_clear   <= clear;
        end
    end

endmodule
