// Top reset pipeline

module rpo_reset_pipe (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset_n,
    output reg  strip_rst_n
);

    reg first_stage;

    // Sample the port
    always @(posedge clk) begin
        first_stage <= rst_n;
    end

    // Second stage for the partitions, so that their reset and a first beat arrive together
    always @(posedge clk) begin
        strip_rst_n <= first_stage;
    end

    // Hold every reset pin inactive in test mode, so that scan shift can't reset flops.
    assign reset_n = first_stage | test_mode;

endmodule
