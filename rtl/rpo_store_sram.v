// Profile store bank

module rpo_store_sram (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable | write_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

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

    // Check the slot plan once out of reset
    always @(posedge clk) begin
        if (reset_seen && reset_n && read_enable && write_enable) begin
            $error("%m: a read and a write in one cycle");
        end
    end
`endif

endmodule
