// ----------------------------------------------------------------------------
// bta_reset_sync.v    Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    // Both edges of the port reset pass through the two stages, so the
    // internal reset asserts and releases only on this clock.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
