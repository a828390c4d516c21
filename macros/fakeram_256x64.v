// ----------------------------------------------------------------------------
// fakeram_256x64.v    Behavioural model of the 256 x 64 macro
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    localparam BITS       = 64;
    localparam WORD_DEPTH = 256;
    localparam ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer word;

    // A write replaces the word, and the read port returns the old content.
    // Read data is unknown after a cycle without ce_in, and an unknown
    // control or address corrupts the whole array.
    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in && ((^we_in) === 1'bx || (^addr_in) === 1'bx))) begin
            for (word = 0; word < WORD_DEPTH; word = word + 1)
                mem[word] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
        end else if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
