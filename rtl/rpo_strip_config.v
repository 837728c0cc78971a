// Partition configuration registers

module rpo_strip_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        word_valid,
    input  wire        word_last,
    input  wire [3:0]  word_address,
    input  wire [35:0] word_data,
    input  wire        frame_start,
    output wire [7:0]  small_penalty,
    output wire [7:0]  large_penalty,
    output wire [2:0]  vote_shift,
    output wire [95:0] cost_map
);

    // Reset values: p1_vert 4, p2_vert 32, vote_shift 0, cost map entry i 63 - 4i
    localparam [18:0] PENALTY_RESET = {3'd0, 8'd32, 8'd4};
    localparam [35:0] MAP_LOW_RESET = {6'd43, 6'd47, 6'd51, 6'd55, 6'd59, 6'd63};
    localparam [35:0] MAP_MID_RESET = {6'd19, 6'd23, 6'd27, 6'd31, 6'd35, 6'd39};
    localparam [23:0] MAP_TOP_RESET = {6'd3, 6'd7, 6'd11, 6'd15};
    localparam [114:0] SET_RESET    = {MAP_TOP_RESET, MAP_MID_RESET, MAP_LOW_RESET, PENALTY_RESET};

    reg  [18:0]  staged_penalty;
    reg  [35:0]  staged_map_low;
    reg  [35:0]  staged_map_mid;
    reg  [23:0]  staged_map_top;
    reg  [114:0] committed;
    reg  [114:0] active;

    wire         penalty_clk;
    wire         map_low_clk;
    wire         map_mid_clk;
    wire         map_top_clk;
    wire         committed_clk;
    wire         active_clk;

    // Decode the word
    wire         write_penalty = word_valid & (word_address == 4'd0);
    wire         write_map_low = word_valid & (word_address == 4'd1);
    wire         write_map_mid = word_valid & (word_address == 4'd2);
    wire         write_map_top = word_valid & (word_address == 4'd3);
    wire         commit        = word_valid & word_last;
    wire [18:0]  penalty_word  = {word_data[34:32], word_data[15:0]};

    // Stage each register.
    // Every gated clock also runs while the reset is asserted, so that a simulator that only
    // reacts to edges resets these flops from any start state.
    rpo_clock_gate u_penalty_gate (
        .clk         (clk),
        .enable      (write_penalty | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (penalty_clk)
    );

    always @(posedge penalty_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_penalty <= PENALTY_RESET;
        end else begin
            staged_penalty <= penalty_word;
        end
    end

    rpo_clock_gate u_map_low_gate (
        .clk         (clk),
        .enable      (write_map_low | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (map_low_clk)
    );

    always @(posedge map_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_map_low <= MAP_LOW_RESET;
        end else begin
            staged_map_low <= word_data;
        end
    end

    rpo_clock_gate u_map_mid_gate (
        .clk         (clk),
        .enable      (write_map_mid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (map_mid_clk)
    );

    always @(posedge map_mid_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_map_mid <= MAP_MID_RESET;
        end else begin
            staged_map_mid <= word_data;
        end
    end

    rpo_clock_gate u_map_top_gate (
        .clk         (clk),
        .enable      (write_map_top | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (map_top_clk)
    );

    always @(posedge map_top_clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_map_top <= MAP_TOP_RESET;
        end else begin
            staged_map_top <= word_data[23:0];
        end
    end

    // Commit the packet, its last word included
    wire [114:0] staged_next = {
        write_map_top ? word_data[23:0] : staged_map_top,
        write_map_mid ? word_data       : staged_map_mid,
        write_map_low ? word_data       : staged_map_low,
        write_penalty ? penalty_word    : staged_penalty
    };

    rpo_clock_gate u_committed_gate (
        .clk         (clk),
        .enable      (commit | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (committed_clk)
    );

    always @(posedge committed_clk or negedge rst_n) begin
        if (!rst_n) begin
            committed <= SET_RESET;
        end else begin
            committed <= staged_next;
        end
    end

    // Take the committed set at the start of a frame
    rpo_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (frame_start | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= SET_RESET;
        end else begin
            active <= committed;
        end
    end

    assign small_penalty = active[7:0];
    assign large_penalty = active[15:8];
    assign vote_shift    = active[18:16];
    assign cost_map      = active[114:19];

endmodule
