// Profile output

module rpo_output (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        prof_ready,
    output reg         prof_valid,
    output reg  [63:0] prof_data,
    output reg  [7:0]  prof_row,
    output reg         prof_last,
    input  wire        output_slot,
    output wire        output_read,
    output wire        output_bank,
    output wire [7:0]  output_row,
    input  wire [63:0] output_data,
    input  wire        write_next,
    input  wire [7:0]  write_row,
    output reg         overrun
);

    localparam DEPTH = 4;

    genvar slot;

    // Solver progress: frame being written and its last row written (256 for none)
    reg [1:0] solve_index;
    reg [8:0] written_row;

    // Output progress: frame being read and its next row
    reg [1:0] read_index;
    reg [7:0] read_row;

    wire [1:0] lag      = solve_index - read_index;
    wire       readable = (lag != 2'd0) || ({1'b0, read_row} >= written_row);

    // A write into the frame being read, at a row not read yet, cuts that frame
    wire cut = write_next && (lag == 2'd2) && (write_row <= read_row);

    // Reads in flight, one stage for each cycle to the registered data
    reg [2:0] flight_valid;
    reg [2:0] flight_live;
    reg [5:0]  flight_index;
    reg [23:0] flight_row;

    // Skid buffer
    reg [DEPTH-1:0] entry_live;
    reg [DEPTH*2-1:0]  entry_index;
    reg [DEPTH*8-1:0]  entry_row;
    reg [DEPTH*64-1:0] entry_data;
    reg [2:0]       write_pointer;
    reg [2:0]       read_pointer;

    wire [2:0] count    = write_pointer - read_pointer;
    wire       empty    = (count == 3'd0);
    wire [2:0] reserved = count + {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]};

    // Issue a read when the row is written and every read in flight has a place
    wire issue = output_slot && readable && (reserved < DEPTH);

    assign output_read = issue;
    assign output_bank = read_index[0];
    assign output_row  = read_row;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            solve_index <= 2'd0;
            written_row <= 9'd256;
        end else if (write_next) begin
            if (write_row == 8'd0) begin
                solve_index <= solve_index + 2'd1;
                written_row <= 9'd256;
            end else begin
                written_row <= {1'b0, write_row};
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_index <= 2'd0;
            read_row   <= 8'd255;
        end else if (cut || (issue && (read_row == 8'd0))) begin
            read_index <= read_index + 2'd1;
            read_row   <= 8'd255;
        end else if (issue) begin
            read_row <= read_row - 8'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            overrun <= 1'b0;
        end else begin
            overrun <= cut;
        end
    end

    // Track reads in flight; a cut kills those of the cut frame
    wire [2:0] flight_killed;

    assign flight_killed[0] = cut && (flight_index[1:0] == read_index);
    assign flight_killed[1] = cut && (flight_index[3:2] == read_index);
    assign flight_killed[2] = cut && (flight_index[5:4] == read_index);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            flight_valid <= 3'd0;
            flight_live  <= 3'd0;
        end else begin
            flight_valid <= {flight_valid[1:0], issue};
            flight_live  <= {flight_live[1] & ~flight_killed[1], flight_live[0] & ~flight_killed[0], issue};
        end
    end

    always @(posedge clk) begin
        flight_index <= {flight_index[3:0], read_index};
        flight_row   <= {flight_row[15:0], read_row};
    end

    wire arrival = flight_valid[2] && flight_live[2] && !flight_killed[2];

    // Beat sources, in order: the closing beat of a cut frame, then the skid buffer.
    // Every arriving read is written into the skid buffer; while it is empty, the arrival
    // is its head and may leave in the same cycle.
    reg        closing;
    reg        shown;
    reg  [1:0] shown_index;

    wire [1:0]  head       = read_pointer[1:0];
    wire        head_ready = !empty || arrival;
    wire        head_live  = empty ? arrival : (entry_live[head] && !(cut && (entry_index[head*2 +: 2] == read_index)));
    wire [1:0]  head_index = empty ? flight_index[5:4] : entry_index[head*2 +: 2];
    wire [7:0]  head_row   = empty ? flight_row[23:16] : entry_row[head*8 +: 8];
    wire [63:0] head_data  = empty ? output_data : entry_data[head*64 +: 64];
    wire        use_close  = closing;
    wire        use_head   = !closing && head_ready && head_live;
    wire        have_beat  = use_close || use_head;

    // The planner's ready only enables loads
    wire load = !prof_valid || prof_ready;

    wire push = arrival;
    wire pop  = head_ready && (!head_live || (load && use_head));

    // A cut frame whose rows were sent gets a closing beat
    wire close_cut = cut && shown && (shown_index == read_index) && !prof_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prof_valid <= 1'b0;
        end else if (load) begin
            prof_valid <= have_beat;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            closing     <= 1'b0;
            shown       <= 1'b0;
            shown_index <= 2'd0;
            prof_last   <= 1'b0;
            prof_row    <= 8'd0;
            prof_data   <= 64'd0;
        end else begin
            closing <= close_cut || (closing && !load);
            if (load && have_beat) begin
                shown <= 1'b1;
                if (use_close) begin
                    prof_last <= 1'b1;
                end else begin
                    shown_index <= head_index;
                    prof_row    <= head_row;
                    prof_data   <= head_data;
                    prof_last   <= (head_row == 8'd0);
                end
            end
        end
    end

    // Skid buffer pointers and entries
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire fill = push && (write_pointer[1:0] == slot);

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    entry_live[slot] <= 1'b0;
                end else if (fill) begin
                    entry_live[slot] <= 1'b1;
                end else if (cut && (entry_index[slot*2 +: 2] == read_index)) begin
                    entry_live[slot] <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (fill) begin
                    entry_index[slot*2 +: 2]   <= flight_index[5:4];
                    entry_row[slot*8 +: 8]     <= flight_row[23:16];
                    entry_data[slot*64 +: 64]  <= output_data;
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

    // Check the frame bookkeeping once out of reset
    always @(posedge clk) begin
        if (reset_seen && reset_n && (lag == 2'd3)) begin
            $error("%m: the output fell three frames behind");
        end
        if (reset_seen && reset_n && push && (count == DEPTH)) begin
            $error("%m: skid buffer overflow");
        end
    end
`endif

endmodule
