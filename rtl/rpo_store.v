// Profile store

module rpo_store (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        prior_request,
    input  wire [7:0]  prior_row,
    input  wire        prior_bank,
    input  wire        prior_idle,
    output wire        prior_arrival,
    output wire [63:0] prior_data,
    input  wire        frame_complete,
    input  wire        frame_bank,
    input  wire [47:0] solve_prior,
    output reg         upr_valid,
    output reg  [47:0] upr_prior,
    input  wire        solved_valid,
    input  wire [7:0]  solved_row,
    input  wire [63:0] solved_word,
    output wire        output_slot,
    input  wire        output_read,
    input  wire        output_bank,
    input  wire [7:0]  output_row,
    output wire [63:0] output_data,
    output wire        write_next,
    output wire [7:0]  write_row,
    output reg  [1:0]  bank_valid,
    output reg         frame_done,
    output wire        solving
);

    genvar bank;

    // Slot counter; decisions are made a cycle ahead for the registered SRAM inputs
    wire [1:0] phase;

    rpo_slot_counter u_slot (
        .clk   (clk),
        .rst_n (reset_n),
        .phase (phase)
    );

    wire [1:0] next_phase = phase + 2'd1;
    wire       even_slot  = ~next_phase[0];

    assign output_slot = next_phase[0];

    // Up-pass prior re-reads, rows 255 to 0, on phase 0 of the bank being solved into
    reg       upr_active;
    reg [7:0] upr_row;
    reg       solve_bank;

    // Solution write on phase 2; the solved row holds for four cycles, long enough to wait
    reg  write_pending;
    wire write_wanted = write_pending | solved_valid;

    assign write_next = write_wanted & (next_phase == 2'd2);
    assign write_row  = solved_row;

    // Prior reads: a requested row, or row 0 while no frame is in intake
    reg       prior_pending;
    reg [7:0] pending_prior_row;

    wire       prior_wanted = prior_request | prior_pending | prior_idle;
    wire       prior_needed = prior_request | prior_pending;
    wire [7:0] prior_address = prior_request ? prior_row : (prior_pending ? pending_prior_row : 8'd0);

    // Per-bank choice for the next cycle
    wire [1:0] take_upr;
    wire [1:0] take_write;
    wire [1:0] take_prior;
    wire [1:0] take_output;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_choice
            assign take_upr[bank]    = (next_phase == 2'd0) & upr_active & (solve_bank == bank);
            assign take_write[bank]  = write_next & (solve_bank == bank);
            assign take_prior[bank]  = even_slot & prior_wanted & (prior_bank == bank) &
                                       ~take_upr[bank] & ~take_write[bank];
            assign take_output[bank] = output_slot & output_read & (output_bank == bank);
        end
    endgenerate

    wire prior_served = |take_prior;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prior_pending     <= 1'b0;
            pending_prior_row <= 8'd0;
        end else begin
            prior_pending <= prior_needed & ~prior_served;
            if (prior_request) begin
                pending_prior_row <= prior_row;
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            upr_active <= 1'b0;
            upr_row    <= 8'd0;
            solve_bank <= 1'b0;
        end else if (frame_complete) begin
            upr_active <= 1'b1;
            upr_row    <= 8'd255;
            solve_bank <= frame_bank;
        end else if (|take_upr) begin
            upr_active <= (upr_row != 8'd0);
            upr_row    <= upr_row - 8'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= write_wanted & ~write_next;
        end
    end

    // Frames awaiting their last row
    reg [1:0] unsolved;

    wire last_write = write_next & (solved_row == 8'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            unsolved   <= 2'd0;
            bank_valid <= 2'b00;
            frame_done <= 1'b0;
        end else begin
            unsolved   <= unsolved + {1'b0, frame_complete} - {1'b0, last_write};
            frame_done <= last_write;
            if (last_write) begin
                bank_valid[solve_bank] <= 1'b1;
            end
        end
    end

    assign solving = (unsolved != 2'd0);

    // Registered SRAM inputs
    reg [1:0]  read_enable;
    reg [1:0]  write_enable;
    reg [15:0] address;
    reg [63:0] write_data;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_port
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    read_enable[bank]  <= 1'b0;
                    write_enable[bank] <= 1'b0;
                    address[8*bank +: 8] <= 8'd0;
                end else begin
                    read_enable[bank]  <= take_upr[bank] | take_prior[bank] | take_output[bank];
                    write_enable[bank] <= take_write[bank];
                    if (take_upr[bank]) begin
                        address[8*bank +: 8] <= upr_row;
                    end else if (take_write[bank]) begin
                        address[8*bank +: 8] <= solved_row;
                    end else if (take_prior[bank]) begin
                        address[8*bank +: 8] <= prior_address;
                    end else if (take_output[bank]) begin
                        address[8*bank +: 8] <= output_row;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (write_next) begin
            write_data <= solved_word;
        end
    end

    // Banks, read data registered straight from the macro
    wire [63:0] macro_data_0;
    wire [63:0] macro_data_1;
    reg  [63:0] read_data_0;
    reg  [63:0] read_data_1;

    rpo_store_sram u_store0 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read_enable  (read_enable[0]),
        .write_enable (write_enable[0]),
        .address      (address[7:0]),
        .write_data   (write_data),
        .read_data    (macro_data_0)
    );

    rpo_store_sram u_store1 (
        .clk          (clk),
        .reset_n      (reset_n),
        .scan_en      (scan_en),
        .read_enable  (read_enable[1]),
        .write_enable (write_enable[1]),
        .address      (address[15:8]),
        .write_data   (write_data),
        .read_data    (macro_data_1)
    );

    always @(posedge clk) begin
        read_data_0 <= macro_data_0;
        read_data_1 <= macro_data_1;
    end

    // Read owners, following each access to its registered data: 1 prior, 2 up pass, 3 output
    reg [3:0] owner_access;
    reg [3:0] owner_macro;
    reg [3:0] owner_data;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_owner
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    owner_access[2*bank +: 2] <= 2'd0;
                    owner_macro[2*bank +: 2]  <= 2'd0;
                    owner_data[2*bank +: 2]   <= 2'd0;
                end else begin
                    owner_access[2*bank +: 2] <= take_prior[bank]  ? 2'd1 :
                                                 take_upr[bank]    ? 2'd2 :
                                                 take_output[bank] ? 2'd3 : 2'd0;
                    owner_macro[2*bank +: 2]  <= owner_access[2*bank +: 2];
                    owner_data[2*bank +: 2]   <= owner_macro[2*bank +: 2];
                end
            end
        end
    endgenerate

    // Prior reads to the front end
    assign prior_arrival = (owner_data[1:0] == 2'd1) | (owner_data[3:2] == 2'd1);
    assign prior_data    = (owner_data[3:2] == 2'd1) ? read_data_1 : read_data_0;

    // Output reads; the output keeps its own count of reads in flight
    assign output_data = (owner_data[3:2] == 2'd3) ? read_data_1 : read_data_0;

    // Re-read priors to the partitions, or the solved frame's defaults if its bank was empty
    wire        upr_arrival = (owner_data[1:0] == 2'd2) | (owner_data[3:2] == 2'd2);
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] upr_data    = (owner_data[3:2] == 2'd2) ? read_data_1 : read_data_0;
    // verilator lint_on UNUSEDSIGNAL
    wire        upr_stored  = bank_valid[solve_bank];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            upr_valid <= 1'b0;
        end else begin
            upr_valid <= upr_arrival;
        end
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_upr
            always @(posedge clk) begin
                if (upr_arrival) begin
                    upr_prior[12*bank +: 12] <= upr_stored ? upr_data[16*bank +: 12] : solve_prior[12*bank +: 12];
                end
            end
        end
    endgenerate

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
        if (reset_seen && reset_n && even_slot && prior_needed && !prior_served && prior_pending) begin
            $error("%m: a prior read waited a second slot");
        end
        if (reset_seen && reset_n && solved_valid && write_pending) begin
            $error("%m: a solved row arrived before the last one was written");
        end
        if (reset_seen && reset_n && frame_complete && (upr_active || solving)) begin
            $error("%m: a frame completed before the last one was solved");
        end
    end
`endif

endmodule
