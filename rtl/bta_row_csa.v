// ----------------------------------------------------------------------------
// bta_row_csa.v    Carry-save adder row, three to two
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_row_csa #(
    parameter WIDTH = 48
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    input  [WIDTH-1:0] c,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);
    assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
