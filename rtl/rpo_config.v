// Configuration sets

module rpo_config (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        word_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [47:0] word,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        frame_start,
    input  wire        frame_complete,
    output wire        clear,
    output wire [39:0] shadow_first,
    output wire [39:0] shadow_last,
    output wire [47:0] shadow_prior,
    output wire [39:0] active_first,
    output wire [39:0] active_last,
    output wire [47:0] active_prior,
    output wire [7:0]  solve_small_penalty,
    output wire [7:0]  solve_large_penalty,
    output wire [2:0]  solve_conf_shift,
    output wire [47:0] solve_prior
);

    // Word fields
    wire        last    = word[47];
    wire [3:0]  address = word[43:40];
    // verilator lint_off UNUSEDSIGNAL
    wire [39:0] data    = word[39:0];
    // verilator lint_on UNUSEDSIGNAL

    wire commit = word_valid & last;

    // Fields kept at the top, in one flat layout:
    //   146:128 lateral penalties and confidence shift (register 0)
    //   127:48  column ranges, 20 bits a strip (registers 4 to 7)
    //   47:0    default priors, 12 bits a strip (registers 8 and 9)
    localparam WIDTH = 147;

    localparam [WIDTH-1:0] RESET_SET = {
        3'd2, 8'd48, 8'd8,
        10'd1023, 10'd0, 10'd1023, 10'd0, 10'd1023, 10'd0, 10'd1023, 10'd0,
        12'h400, 12'h400, 12'h400, 12'h400
    };

    // Staging copy, merged with the word in flight; registers 1 to 3 are the partitions' own
    wire [WIDTH-1:0] staging;
    wire [WIDTH-1:0] merged;
    // verilator lint_off UNUSEDSIGNAL
    wire [10:0]      hit;
    // verilator lint_on UNUSEDSIGNAL

    genvar group;

    generate
        for (group = 0; group < 11; group = group + 1) begin : g_hit
            assign hit[group] = word_valid && (address == group);
        end
    endgenerate

    assign merged[146:128] = hit[0] ? {data[38:36], data[31:24], data[23:16]} : staging[146:128];
    assign merged[127:108] = hit[7] ? {data[25:16], data[9:0]} : staging[127:108];
    assign merged[107:88]  = hit[6] ? {data[25:16], data[9:0]} : staging[107:88];
    assign merged[87:68]   = hit[5] ? {data[25:16], data[9:0]} : staging[87:68];
    assign merged[67:48]   = hit[4] ? {data[25:16], data[9:0]} : staging[67:48];
    assign merged[47:24]   = hit[9] ? {data[27:16], data[11:0]} : staging[47:24];
    assign merged[23:0]    = hit[8] ? {data[27:16], data[11:0]} : staging[23:0];

    rpo_config_group #(.WIDTH(19), .RESET_VALUE(RESET_SET[146:128])) u_stage_penalty (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(hit[0]),
        .next(merged[146:128]), .value(staging[146:128])
    );

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_stage_range
            rpo_config_group #(.WIDTH(20), .RESET_VALUE(RESET_SET[48+20*group +: 20])) u_group (
                .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(hit[4+group]),
                .next(merged[48+20*group +: 20]), .value(staging[48+20*group +: 20])
            );
        end

        for (group = 0; group < 2; group = group + 1) begin : g_stage_prior
            rpo_config_group #(.WIDTH(24), .RESET_VALUE(RESET_SET[24*group +: 24])) u_group (
                .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(hit[8+group]),
                .next(merged[24*group +: 24]), .value(staging[24*group +: 24])
            );
        end
    endgenerate

    // Clear command, acting once at its commit
    reg staging_clear;

    assign clear = commit & (hit[10] ? data[0] : staging_clear);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            staging_clear <= 1'b0;
        end else if (commit) begin
            staging_clear <= 1'b0;
        end else if (hit[10]) begin
            staging_clear <= data[0];
        end
    end

    // Shadow set
    wire [WIDTH-1:0] shadow;

    rpo_config_group #(.WIDTH(WIDTH), .RESET_VALUE(RESET_SET)) u_shadow (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(commit),
        .next(merged), .value(shadow)
    );

    // Active set, taken at an accepted start of frame
    wire [WIDTH-1:0] active;

    rpo_config_group #(.WIDTH(WIDTH), .RESET_VALUE(RESET_SET)) u_active (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(frame_start),
        .next(shadow), .value(active)
    );

    // Solve set, kept from frame completion through the up pass and lateral stage
    wire [66:0] solve_set;

    rpo_config_group #(.WIDTH(67), .RESET_VALUE({RESET_SET[146:128], RESET_SET[47:0]})) u_solve (
        .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .load(frame_complete),
        .next({active[146:128], active[47:0]}), .value(solve_set)
    );

    // Outputs
    assign shadow_prior = shadow[47:0];
    assign active_prior = active[47:0];

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_range
            assign shadow_first[10*group +: 10] = shadow[48+20*group +: 10];
            assign shadow_last[10*group +: 10]  = shadow[58+20*group +: 10];
            assign active_first[10*group +: 10] = active[48+20*group +: 10];
            assign active_last[10*group +: 10]  = active[58+20*group +: 10];
        end
    endgenerate

    assign solve_small_penalty = solve_set[55:48];
    assign solve_large_penalty = solve_set[63:56];
    assign solve_conf_shift    = solve_set[66:64];
    assign solve_prior         = solve_set[47:0];

endmodule
