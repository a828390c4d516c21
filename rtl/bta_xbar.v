// ----------------------------------------------------------------------------
// bta_xbar.v    Bank-to-row read crossbar
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_xbar #(
    parameter ROWS = 2
) (
    input  [1023:0]       bank_data,
    input  [2*ROWS-1:0]   row_bank,
    output [256*ROWS-1:0] row_data
);

    genvar row;

    generate
        if (ROWS == 2) begin : g_pair
            // Ray k reads bank k mod 4 into row k mod 2, so row r only ever
            // reads banks r and r + 2, and the select is the bank's upper bit.
            for (row = 0; row < 2; row = row + 1) begin : g_row
                assign row_data[256 * row +: 256] = row_bank[2 * row + 1] ? bank_data[256 * (row + 2) +: 256]
                                                                          : bank_data[256 * row +: 256];
            end
        end else begin : g_full
            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                assign row_data[256 * row +: 256] = bank_data[256 * row_bank[2 * row +: 2] +: 256];
            end
        end
    endgenerate

endmodule
