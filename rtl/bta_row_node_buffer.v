// ----------------------------------------------------------------------------
// bta_row_node_buffer.v    Double-buffered node word of a row
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_row_node_buffer (
    input          clk_fill0,
    input          clk_fill1,
    input  [511:0] fill_data,
    input          frame_select,
    input          plane_select,
    input          plane_half,
    input          mask_select,
    input          mask_half,
    output [95:0]  position,
    output [23:0]  scale,
    output [191:0] planes,
    output [3:0]   plane_valid,
    output [3:0]   valid
);

    reg [511:0] node0;
    reg [511:0] node1;

    always @(posedge clk_fill0) begin
        node0 <= fill_data;
    end

    always @(posedge clk_fill1) begin
        node1 <= fill_data;
    end

    // ========================================================================
    // Reads
    // ========================================================================

    wire [119:0] frame      = frame_select ? node1[119:0] : node0[119:0];
    wire [383:0] plane_node = plane_select ? node1[511:128] : node0[511:128];
    wire [7:0]   mask_node  = mask_select ? node1[127:120] : node0[127:120];
    wire [7:0]   plane_mask = plane_select ? node1[127:120] : node0[127:120];

    assign position = frame[95:0];
    assign scale    = frame[119:96];
    assign planes      = plane_half ? plane_node[383:192] : plane_node[191:0];
    assign plane_valid = plane_half ? plane_mask[7:4] : plane_mask[3:0];
    assign valid       = mask_half ? mask_node[7:4] : mask_node[3:0];

endmodule
