// ----------------------------------------------------------------------------
// bta_result_out.v    Result buffers, credit counter and output register
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_result_out #(
    parameter ROWS           = 2,
    parameter RESULT_CREDITS = 16,
    parameter DEPTH          = 12
) (
    input                clk,
    input                rst_n,
    input                scan_en,

    input  [ROWS-1:0]    row_res_valid,
    input  [10*ROWS-1:0] row_res_slot,
    input  [16*ROWS-1:0] row_res_tag,
    input  [8*ROWS-1:0]  row_res_hit,
    input  [24*ROWS-1:0] row_res_order,
    input  [16*ROWS-1:0] row_res_dist,

    input                res_credit,
    output               res_valid,
    output [9:0]         res_slot,
    output [15:0]        res_tag,
    output [7:0]         res_hit,
    output [23:0]        res_order,
    output [15:0]        res_dist,

    output [ROWS-1:0]    result_release
);

    localparam WIDTH    = 74;
    localparam ROW_BITS = 2;
    localparam SLOTS    = 1 << ROW_BITS;

    // ------------------------------------------------------------------------
    // Result buffer per row
    // ------------------------------------------------------------------------

    wire [ROWS-1:0]       not_empty;
    wire [WIDTH*ROWS-1:0] head;
    reg  [ROWS-1:0]       take;

    genvar row;
    genvar entry;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            wire [WIDTH-1:0] result = {row_res_dist[16 * row +: 16],
                                       row_res_order[24 * row +: 24],
                                       row_res_hit[8 * row +: 8],
                                       row_res_tag[16 * row +: 16],
                                       row_res_slot[10 * row +: 10]};
            wire             write  = row_res_valid[row];

            reg [3:0] write_ptr_q;
            reg [3:0] read_ptr_q;
            reg [3:0] count_q;

            // Entries past DEPTH read zero, so every pointer value selects a word.
            wire [WIDTH*16-1:0] entries;

            if (DEPTH < 16) begin : g_unused
                assign entries[WIDTH*16-1:WIDTH*DEPTH] = {(WIDTH * (16 - DEPTH)){1'b0}};
            end

            for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
                reg  [WIDTH-1:0] data_q;
                wire             entry_clk;

                bta_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write & (write_ptr_q == entry)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk)
                    data_q <= result;

                assign entries[WIDTH * entry +: WIDTH] = data_q;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_ptr_q <= 4'd0;
                    read_ptr_q  <= 4'd0;
                    count_q     <= 4'd0;
                end else begin
                    if (write)
                        write_ptr_q <= (write_ptr_q == DEPTH - 1) ? 4'd0 : write_ptr_q + 4'd1;
                    if (take[row])
                        read_ptr_q <= (read_ptr_q == DEPTH - 1) ? 4'd0 : read_ptr_q + 4'd1;
                    count_q <= count_q + {3'd0, write} - {3'd0, take[row]};
                end
            end

            assign not_empty[row]             = count_q != 4'd0;
            assign head[WIDTH * row +: WIDTH] = entries[WIDTH * read_ptr_q +: WIDTH];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Credits and arbitration
    // ------------------------------------------------------------------------

    // The counter starts full because the receiver shares the core reset,
    // and the credit register is held clear in reset, so pulses during the
    // reset are dropped.
    reg                credit_in_q;
    reg [5:0]          credits_q;
    reg [ROW_BITS-1:0] last_q;
    reg [ROW_BITS-1:0] select;
    reg                found;

    wire pop = (credits_q != 6'd0) & (|not_empty);

    // The select is ROW_BITS wide, so both vectors that it reads are padded
    // with empty rows to 2^ROW_BITS, and every value of the select or of the
    // candidate's low bits reads a defined row.
    wire [SLOTS-1:0]       not_empty_all = {{(SLOTS - ROWS){1'b0}}, not_empty};
    wire [WIDTH*SLOTS-1:0] head_all      = {{(WIDTH * (SLOTS - ROWS)){1'b0}}, head};

    // Round robin, starting after the row served last
    always @(*) begin : round_robin
        integer index;
        integer candidate;
        select = {ROW_BITS{1'b0}};
        found  = 1'b0;
        for (index = 1; index <= ROWS; index = index + 1) begin
            candidate = ({30'd0, last_q} + index) % ROWS;
            if (!found && not_empty_all[candidate[ROW_BITS-1:0]]) begin
                select = candidate[ROW_BITS-1:0];
                found  = 1'b1;
            end
        end
        for (index = 0; index < ROWS; index = index + 1)
            take[index] = pop & (select == index[ROW_BITS-1:0]);
    end

    reg [ROWS-1:0] release_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_in_q <= 1'b0;
            credits_q   <= RESULT_CREDITS;
            last_q      <= {ROW_BITS{1'b0}};
            release_q   <= {ROWS{1'b0}};
        end else begin
            credit_in_q <= res_credit;
            credits_q   <= credits_q - {5'd0, pop} + {5'd0, credit_in_q};
            release_q   <= take;
            if (pop)
                last_q <= select;
        end
    end

    assign result_release = release_q;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg             out_valid_q;
    reg [WIDTH-1:0] out_data_q;
    wire            out_clk;

    bta_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk)
        out_data_q <= head_all[WIDTH * select +: WIDTH];

    always @(posedge clk) begin
        if (!rst_n)
            out_valid_q <= 1'b0;
        else
            out_valid_q <= pop;
    end

    assign res_valid = out_valid_q;
    assign res_slot  = out_data_q[9:0];
    assign res_tag   = out_data_q[25:10];
    assign res_hit   = out_data_q[33:26];
    assign res_order = out_data_q[57:34];
    assign res_dist  = out_data_q[73:58];

endmodule
