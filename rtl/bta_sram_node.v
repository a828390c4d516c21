// ----------------------------------------------------------------------------
// bta_sram_node.v    Node queue memory wrapper, 64 x 256
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_sram_node (
    input          clk,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_64x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
