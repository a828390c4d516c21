// ----------------------------------------------------------------------------
// bta_row_pack.v    Result order and nearest distance
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_row_pack (
    input             clk_pack,
    input      [23:0] rank,
    input      [7:0]  hit,
    input      [20:0] lead_mag,
    input             lead_sign,
    input      [4:0]  lead_zeros,
    input             any_hit,
    input      [7:0]  dist_base,
    output reg [7:0]  res_hit,
    output reg [23:0] res_order,
    output reg [15:0] res_dist
);

    localparam [15:0] DIST_NONE      = 16'h7F80;
    localparam [15:0] DIST_MINUS_INF = 16'hFF80;

    // ========================================================================
    // Order, child index per rank
    // ========================================================================

    wire [23:0] order;

    genvar p;
    genvar c;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_slot
            wire [7:0] here;

            for (c = 0; c < 8; c = c + 1) begin : g_child
                assign here[c] = (rank[3*c +: 3] == p);
            end

            assign order[3*p]     = here[1] | here[3] | here[5] | here[7];
            assign order[3*p + 1] = here[2] | here[3] | here[6] | here[7];
            assign order[3*p + 2] = here[4] | here[5] | here[6] | here[7];
        end
    endgenerate

    // ========================================================================
    // Distance, upper half of FP32 toward minus infinity
    // ========================================================================

    wire [20:0] normalized = lead_mag << lead_zeros;
    wire [20:0] lost_mask;

    genvar b;
    generate
        for (b = 0; b < 21; b = b + 1) begin : g_lost
            assign lost_mask[b] = ((b + lead_zeros) < 13);
        end
    endgenerate

    // A negative distance rounds its magnitude up
    wire       inexact  = |(lead_mag & lost_mask);
    wire [8:0] mantissa = {1'b0, normalized[20:13]} + {8'd0, lead_sign & inexact};
    wire [7:0] exponent = dist_base - {3'd0, lead_zeros} + {7'd0, mantissa[8]};
    wire [6:0] fraction = mantissa[8] ? 7'd0 : mantissa[6:0];
    wire       is_zero  = (lead_zeros == 5'd21);

    // An entry saturated at -MAXW stands for minus infinity
    wire       is_floor = lead_sign & (&lead_mag);

    always @(posedge clk_pack) begin
        res_hit   <= hit;
        res_order <= order;
        res_dist  <= ~any_hit ? DIST_NONE :
                     is_floor ? DIST_MINUS_INF :
                     is_zero  ? 16'h0000 :
                                {lead_sign, exponent, fraction};
    end

endmodule
