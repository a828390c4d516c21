// ----------------------------------------------------------------------------
// bta_row_interval.v    Entry and exit of one child
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_row_interval (
    input             clk_bound,
    input      [65:0] near,
    input      [65:0] far,
    input      [2:0]  pass,
    input             valid,
    input      [21:0] t_low,
    input      [21:0] t_high,
    output reg [21:0] entry,
    output reg [21:0] exit,
    output reg        live
);

    // ========================================================================
    // Entry, the largest lower bound
    // ========================================================================

    wire signed [21:0] low_t = t_low;
    wire signed [21:0] low_x = near[21:0];
    wire signed [21:0] low_y = near[43:22];
    wire signed [21:0] low_z = near[65:44];
    wire signed [21:0] low_a = (low_t >= low_x) ? low_t : low_x;
    wire signed [21:0] low_b = (low_y >= low_z) ? low_y : low_z;

    // ========================================================================
    // Exit, the smallest upper bound
    // ========================================================================

    wire signed [21:0] high_t = t_high;
    wire signed [21:0] high_x = far[21:0];
    wire signed [21:0] high_y = far[43:22];
    wire signed [21:0] high_z = far[65:44];
    wire signed [21:0] high_a = (high_t <= high_x) ? high_t : high_x;
    wire signed [21:0] high_b = (high_y <= high_z) ? high_y : high_z;

    always @(posedge clk_bound) begin
        entry <= (low_a >= low_b) ? low_a : low_b;
        exit  <= (high_a <= high_b) ? high_a : high_b;
        live  <= valid & (&pass);
    end

endmodule
