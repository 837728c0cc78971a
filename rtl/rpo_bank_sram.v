// Partition bank SRAM

`include "rpo_window.vh"

module rpo_bank_sram #(
    parameter WINDOW = `RPO_WINDOW,
    parameter BITS   = (WINDOW == 12) ? 48 : 64
) (
    input  wire            clk,
    input  wire            reset_n,
    input  wire            scan_en,
    input  wire            enable,
    input  wire            read,
    input  wire            write,
    input  wire [7:0]      address,
    input  wire [BITS-1:0] write_data,
    output wire [BITS-1:0] read_data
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

    // Check that the up pass's reads and the down pass's writes stay in their slots.
    // The check samples mid-cycle, once the partition is out of reset, because the bank
    // pins hold their power-up state until the reset reaches the partition.
    always @(negedge clk) begin
        assert (!(reset_seen && reset_n === 1'b1 && read === 1'b1 && write === 1'b1));
    end
`endif

    generate
        if (BITS == 48) begin : memory
            RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end else begin : memory
            RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
                .A_CLK       (clk),
                .A_MEN       (enable),
                .A_WEN       (write),
                .A_REN       (read),
                .A_ADDR      (address),
                .A_DIN       (write_data),
                .A_DLY       (1'b1),
                .A_DOUT      (read_data),
                .A_BM        ({BITS{1'b1}}),
                .A_BIST_CLK  (1'b0),
                .A_BIST_EN   (1'b0),
                .A_BIST_MEN  (1'b0),
                .A_BIST_WEN  (1'b0),
                .A_BIST_REN  (1'b0),
                .A_BIST_ADDR (8'd0),
                .A_BIST_DIN  ({BITS{1'b0}}),
                .A_BIST_BM   ({BITS{1'b0}})
            );
        end
    endgenerate

endmodule
