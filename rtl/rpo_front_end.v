// Stream front end

module rpo_front_end (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        disp_valid,
    input  wire [47:0] disp_data,
    input  wire        disp_sof,
    input  wire        disp_eol,
    input  wire        disp_cfg,
    input  wire [39:0] shadow_first,
    input  wire [39:0] shadow_last,
    input  wire [47:0] shadow_prior,
    input  wire [39:0] active_first,
    input  wire [39:0] active_last,
    input  wire [47:0] active_prior,
    input  wire [1:0]  bank_valid,
    input  wire        prior_arrival,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0] prior_data,
    // verilator lint_on UNUSEDSIGNAL
    output wire        config_valid,
    output wire [47:0] config_word,
    output wire        frame_start,
    output reg         frame_complete,
    output reg         frame_bank,
    output reg         intake,
    output reg         prior_bank,
    output wire        prior_request,
    output wire [7:0]  prior_row,
    output reg         drop_error,
    output reg         stray_error,
    output reg         pix_valid,
    output reg  [3:0]  pix_keep,
    output reg  [47:0] pix_data,
    output reg         pix_sof,
    output reg         pix_eol,
    output reg  [47:0] pix_prior,
    output reg         pix_abort,
    output reg         cfg_valid,
    output reg         cfg_last,
    output reg  [3:0]  cfg_addr,
    output reg  [39:0] cfg_data
);

    genvar strip;

    // Input register; it samples every cycle and needs no reset
    reg        in_valid;
    reg [47:0] in_data;
    reg        in_sof;
    reg        in_eol;
    reg        in_cfg;

    always @(posedge clk) begin
        in_valid <= disp_valid;
        in_data  <= disp_data;
        in_sof   <= disp_sof;
        in_eol   <= disp_eol;
        in_cfg   <= disp_cfg;
    end

    // Framing state
    reg [6:0] quiet;
    reg [9:0] column_count;
    reg [7:0] row_count;

    wire pixel      = in_valid & ~in_cfg;
    wire quiet_full = quiet[6];

    // Classify the beat
    wire start_ok   = pixel & in_sof & ~intake & quiet_full;
    wire restart    = pixel & in_sof & intake;
    wire stray      = pixel & ~intake & ~start_ok;
    wire in_frame   = (pixel & intake & ~in_sof) | start_ok;
    wire [9:0] column = start_ok ? 10'd0 : column_count;
    wire [7:0] row    = start_ok ? 8'd0 : row_count;
    wire short_row  = in_frame & in_eol & (column < 10'd3);
    wire forward    = in_frame & ~short_row;
    wire row_end    = forward & in_eol;
    wire complete   = row_end & (row == 8'd255);
    wire drop       = restart | short_row;

    // First beat of a row; a short row is dropped later, so it needs no check here
    wire column_zero = (column_count == 10'd0);
    wire row_first   = pixel & ((intake & ~in_sof & column_zero) | start_ok);

    assign frame_start = start_ok & ~short_row;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            quiet <= 7'd64;
        end else if (pixel) begin
            quiet <= 7'd0;
        end else if (!quiet_full) begin
            quiet <= quiet + 7'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            intake <= 1'b0;
        end else if (drop || complete) begin
            intake <= 1'b0;
        end else if (start_ok) begin
            intake <= 1'b1;
        end
    end

    // Column held at 1023
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_count <= 10'd0;
            row_count    <= 8'd0;
        end else if (forward) begin
            if (in_eol) begin
                column_count <= 10'd0;
            end else if (column != 10'd1023) begin
                column_count <= column + 10'd1;
            end else begin
                column_count <= column;
            end
            row_count <= row + {7'd0, in_eol};
        end else if (drop) begin
            column_count <= 10'd0;
            row_count    <= 8'd0;
        end
    end

    // Count complete frames; priors come from bank N mod 2
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prior_bank     <= 1'b0;
            frame_complete <= 1'b0;
            frame_bank     <= 1'b0;
        end else begin
            frame_complete <= complete;
            if (complete) begin
                prior_bank <= ~prior_bank;
                frame_bank <= prior_bank;
            end
        end
    end

    // Error events
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            drop_error  <= 1'b0;
            stray_error <= 1'b0;
        end else begin
            drop_error  <= drop;
            stray_error <= stray;
        end
    end

    // Fetch the next row's prior at the first beat of each row
    assign prior_request = row_first & (start_ok | (row_count != 8'd255));
    assign prior_row     = start_ok ? 8'd1 : (row_count + 8'd1);

    reg  [47:0] prior_held;
    wire [47:0] prior_fresh;

    generate
        for (strip = 0; strip < 4; strip = strip + 1) begin : g_lane
            assign prior_fresh[12*strip +: 12] = prior_arrival ? prior_data[16*strip +: 12] : prior_held[12*strip +: 12];
        end
    endgenerate

    always @(posedge clk) begin
        prior_held <= prior_fresh;
    end

    // Row prior: the store's entry if its bank is valid, else the frame's default
    wire        stored_valid    = bank_valid[prior_bank];
    wire [47:0] default_prior   = start_ok ? shadow_prior : active_prior;
    wire [39:0] first_column    = start_ok ? shadow_first : active_first;
    wire [39:0] last_column     = start_ok ? shadow_last : active_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pix_prior <= 48'd0;
        end else if (row_first) begin
            pix_prior <= stored_valid ? prior_fresh : default_prior;
        end
    end

    // Partition pixel bus
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pix_valid <= 1'b0;
            pix_sof   <= 1'b0;
            pix_eol   <= 1'b0;
            pix_abort <= 1'b0;
        end else begin
            pix_valid <= forward;
            pix_sof   <= forward & start_ok;
            pix_eol   <= row_end;
            pix_abort <= drop;
        end
    end

    generate
        for (strip = 0; strip < 4; strip = strip + 1) begin : g_keep
            wire in_range = (column >= first_column[10*strip +: 10]) && (column <= last_column[10*strip +: 10]);
            always @(posedge clk) begin
                pix_keep[strip] <= in_range;
            end
        end
    endgenerate

    always @(posedge clk) begin
        pix_data <= in_data;
    end

    // Configuration words, with the same register count as the pixels
    assign config_valid = in_valid & in_cfg;
    assign config_word  = in_data;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= config_valid;
        end
    end

    always @(posedge clk) begin
        cfg_last <= in_data[47];
        cfg_addr <= in_data[43:40];
        cfg_data <= in_data[39:0];
    end

endmodule
