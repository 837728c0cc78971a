// Bank interface registers

module rpo_bank_port #(
    parameter BITS = 64,
    parameter BEAT = BITS / 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            command_read,
    input  wire            command_write,
    input  wire [7:0]      command_address,
    input  wire [BEAT-1:0] write_beat,
    output wire [BEAT-1:0] read_beat,
    output reg             sram_enable,
    output reg             sram_read,
    output reg             sram_write,
    output reg  [7:0]      sram_address,
    output reg  [BITS-1:0] sram_write_data,
    input  wire [BITS-1:0] sram_read_data
);

    reg            read_pending;
    reg [BITS-1:0] read_word;

    // Register the access for the SRAM pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable  <= 1'b0;
            sram_read    <= 1'b0;
            sram_write   <= 1'b0;
            sram_address <= 8'd0;
            read_pending <= 1'b0;
        end else begin
            sram_enable  <= command_read | command_write;
            sram_read    <= command_read;
            sram_write   <= command_write;
            sram_address <= command_address;
            read_pending <= sram_read;
        end
    end

    // Collect the write word, first beat in the low bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_data <= {BITS{1'b0}};
        end else begin
            sram_write_data <= {write_beat, sram_write_data[BITS-1:BEAT]};
        end
    end

    // Capture the read word from the SRAM, then send it low beat first
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= {BITS{1'b0}};
        end else if (read_pending) begin
            read_word <= sram_read_data;
        end else begin
            read_word <= {{BEAT{1'b0}}, read_word[BITS-1:BEAT]};
        end
    end

    assign read_beat = read_word[BEAT-1:0];

endmodule
