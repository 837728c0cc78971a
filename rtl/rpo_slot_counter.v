// Four-phase slot counter

module rpo_slot_counter (
    input  wire       clk,
    input  wire       rst_n,
    output reg  [1:0] phase
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

endmodule
