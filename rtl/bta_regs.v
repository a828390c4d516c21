// ----------------------------------------------------------------------------
// bta_regs.v    Register port crossing and register file
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_regs (
    input          clk_reg,
    input          rst_reg_n,
    input          clk,
    input          rst_n,
    input          scan_en,

    input          reg_req,
    output         reg_ack,
    input          reg_write,
    input  [3:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output [31:0]  reg_rdata,

    output         ctrl_enable,
    output         ctrl_count_enable,
    output         counter_clear,
    input  [6:0]   status_occupancy,
    input          status_idle,
    input          writes_waiting,
    input  [127:0] conflict_count
);

    localparam [3:0] ADDR_CTRL      = 4'd0;
    localparam [3:0] ADDR_STATUS    = 4'd1;
    localparam [3:0] ADDR_CONFLICTS = 4'd2;

    // ------------------------------------------------------------------------
    // Register-port side (clk_reg)
    // ------------------------------------------------------------------------

    reg         request_q;
    reg         acked_q;
    reg         bundle_write_q;
    reg [3:0]   bundle_addr_q;
    reg [31:0]  bundle_wdata_q;
    reg [31:0]  rdata_q;

    wire        ack_synced;
    wire [31:0] hold_data;

    // The bundle is taken on the first edge that sees the request and stays
    // put until the acknowledge has come back, so the core can read it
    // directly once its synchronized request is high.
    wire capture   = reg_req & ~request_q & ~acked_q;
    wire ack_rise  = ack_synced & request_q & ~acked_q;
    wire bundle_clk;
    wire rdata_clk;

    bta_clock_gate u_bundle_gate (
        .clk         (clk_reg),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (bundle_clk)
    );

    always @(posedge bundle_clk) begin
        bundle_write_q <= reg_write;
        bundle_addr_q  <= reg_addr;
        bundle_wdata_q <= reg_wdata;
    end

    // Read data is copied from the core's hold register on the edge where
    // the acknowledge rises, so reg_rdata is launched on clk_reg.
    bta_clock_gate u_rdata_gate (
        .clk         (clk_reg),
        .enable      (ack_rise | ~rst_reg_n),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (!rst_reg_n)
            rdata_q <= 32'd0;
        else
            rdata_q <= hold_data;
    end

    always @(posedge clk_reg) begin
        if (!rst_reg_n) begin
            request_q <= 1'b0;
            acked_q   <= 1'b0;
        end else begin
            if (capture)
                request_q <= 1'b1;
            else if (acked_q & ~reg_req)
                request_q <= 1'b0;

            if (ack_rise)
                acked_q <= 1'b1;
            else if (acked_q & ~request_q & ~ack_synced)
                acked_q <= 1'b0;
        end
    end

    assign reg_ack   = acked_q;
    assign reg_rdata = rdata_q;

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    wire request_synced;
    reg  core_ack_q;

    bta_sync u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_synced)
    );

    bta_sync u_ack_sync (
        .clk (clk_reg),
        .d   (core_ack_q),
        .q   (ack_synced)
    );

    // ------------------------------------------------------------------------
    // Core side (clk)
    // ------------------------------------------------------------------------

    reg        enable_q;
    reg        count_enable_q;
    reg        clear_q;
    reg [31:0] hold_q;
    reg [31:0] read_value;

    // The core reset clears the acknowledge while the request may still be
    // up, so the reset term keeps the access, and the hold register with it,
    // off until the reset ends.
    wire access = rst_n & request_synced & ~core_ack_q;
    wire write  = access & bundle_write_q;

    // Writes on their way to the ray-state macros hold idle low. The gate
    // stays on the STATUS arm, because bit 7 also carries the counters.
    always @(*) begin
        read_value = 32'd0;
        case (bundle_addr_q)
            ADDR_CTRL:          read_value = {30'd0, count_enable_q, enable_q};
            ADDR_STATUS:        read_value = {24'd0, status_idle & ~writes_waiting, status_occupancy};
            ADDR_CONFLICTS:     read_value = conflict_count[31:0];
            ADDR_CONFLICTS + 1: read_value = conflict_count[63:32];
            ADDR_CONFLICTS + 2: read_value = conflict_count[95:64];
            ADDR_CONFLICTS + 3: read_value = conflict_count[127:96];
            default:            read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_ack_q     <= 1'b0;
            enable_q       <= 1'b1;
            count_enable_q <= 1'b1;
            clear_q        <= 1'b0;
        end else begin
            if (access)
                core_ack_q <= 1'b1;
            else if (~request_synced)
                core_ack_q <= 1'b0;

            if (write && bundle_addr_q == ADDR_CTRL) begin
                enable_q       <= bundle_wdata_q[0];
                count_enable_q <= bundle_wdata_q[1];
            end
            clear_q <= write & (bundle_addr_q == ADDR_CTRL) & bundle_wdata_q[2];
        end
    end

    // The hold register has no reset and loads only on an access, so a read
    // that completes across a core reset returns the word read before it.
    wire hold_clk;

    bta_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk)
        hold_q <= bundle_write_q ? 32'd0 : read_value;

    assign hold_data         = hold_q;
    assign ctrl_enable       = enable_q;
    assign ctrl_count_enable = count_enable_q;
    assign counter_clear     = clear_q;

endmodule
