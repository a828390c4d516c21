// ----------------------------------------------------------------------------
// bta.v    Ray box-test array top level
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta #(
    parameter ROWS           = 1,
    parameter RESULT_CREDITS = 16
) (
    input          node_valid,
    output         node_ready,
    input  [4:0]   node_group,
    input  [15:0]  node_tag,
    input  [511:0] node_data,
    input          ray_valid,
    output         ray_ready,
    input  [9:0]   ray_slot,
    input  [255:0] ray_data,
    input          tmax_valid,
    output         tmax_ready,
    input  [9:0]   tmax_slot,
    input  [63:0]  tmax_data,
    output         res_valid,
    input          res_credit,
    output [9:0]   res_slot,
    output [15:0]  res_tag,
    output [7:0]   res_hit,
    output [23:0]  res_order,
    output [15:0]  res_dist,

    input          clk,
    input          rst_n,
    input          clk_reg,
    input          rst_reg_n,
    input          reg_req,
    output         reg_ack,
    input          reg_write,
    input  [3:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output [31:0]  reg_rdata,
    input          test_mode,
    input          scan_en,
    input  [32:0]  scan_in,
    output [32:0]  scan_out
);

    // A ray holds its result space for 21 cycles from issue to release, so a
    // row fed every other cycle needs 11 entries. A read displaced by a write
    // also holds the row's next issue back, so it does not raise the count.
    // The twelfth entry is used only when results wait for credits: the row
    // then stops issuing with 12 entries reserved.
    localparam RESULT_DEPTH = 12;

    // ------------------------------------------------------------------------
    // Parameter checks
    // ------------------------------------------------------------------------

    generate
        if (ROWS < 1 || ROWS > 3) begin : g_rows_check
            bta_rows_parameter_must_be_1_to_3 u_rows_out_of_range ();
        end
        if (RESULT_CREDITS < 1 || RESULT_CREDITS > 63) begin : g_credits_check
            bta_result_credits_parameter_must_be_1_to_63 u_credits_out_of_range ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire reg_rst_n;

    bta_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    bta_reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire         ctrl_enable;
    wire         ctrl_count_enable;
    wire         counter_clear;
    wire [6:0]   status_occupancy;
    wire         status_idle;
    wire         writes_waiting;
    wire [127:0] conflict_count;

    bta_regs u_regs (
        .clk_reg           (clk_reg),
        .rst_reg_n         (reg_rst_n),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_ack           (reg_ack),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .ctrl_enable       (ctrl_enable),
        .ctrl_count_enable (ctrl_count_enable),
        .counter_clear     (counter_clear),
        .status_occupancy  (status_occupancy),
        .status_idle       (status_idle),
        .writes_waiting    (writes_waiting),
        .conflict_count    (conflict_count)
    );

    // ------------------------------------------------------------------------
    // Ray state
    // ------------------------------------------------------------------------

    wire          read_valid;
    wire [1:0]    read_bank;
    wire [7:0]    read_addr;
    wire [3:0]    read_displaced;
    wire [1023:0] bank_data;
    wire [19:0]   accepted_count;
    wire [19:0]   accepted_count_next;
    wire [19:0]   applied_count;

    bta_ray_store u_ray_store (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .ray_valid           (ray_valid),
        .ray_ready           (ray_ready),
        .ray_slot            (ray_slot),
        .ray_data            (ray_data),
        .tmax_valid          (tmax_valid),
        .tmax_ready          (tmax_ready),
        .tmax_slot           (tmax_slot),
        .tmax_data           (tmax_data),
        .read_valid          (read_valid),
        .read_bank           (read_bank),
        .read_addr           (read_addr),
        .read_displaced      (read_displaced),
        .bank_data           (bank_data),
        .accepted_count      (accepted_count),
        .accepted_count_next (accepted_count_next),
        .applied_count       (applied_count),
        .writes_waiting      (writes_waiting),
        .count_enable        (ctrl_count_enable),
        .counter_clear       (counter_clear),
        .conflict_count      (conflict_count)
    );

    // ------------------------------------------------------------------------
    // Node queue
    // ------------------------------------------------------------------------

    wire [1:0]          buffer_free;
    wire                node_entered;
    wire                load_valid;
    wire                load_buf;
    wire [15:0]         load_tag;
    wire [4:0]          load_group;
    wire [19:0]         load_snapshot;
    wire [ROWS-1:0]     node_wr;
    wire [ROWS-1:0]     node_wr_buf;
    wire [512*ROWS-1:0] node_wr_data;

    bta_node_queue #(
        .ROWS (ROWS)
    ) u_node_queue (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .node_valid     (node_valid),
        .node_ready     (node_ready),
        .node_group     (node_group),
        .node_tag       (node_tag),
        .node_data      (node_data),
        .write_snapshot (accepted_count_next),
        .buffer_free    (buffer_free),
        .node_entered   (node_entered),
        .load_valid     (load_valid),
        .load_buf       (load_buf),
        .load_tag       (load_tag),
        .load_group     (load_group),
        .load_snapshot  (load_snapshot),
        .node_wr        (node_wr),
        .node_wr_buf    (node_wr_buf),
        .node_wr_data   (node_wr_data)
    );

    // ------------------------------------------------------------------------
    // Read sequencer and crossbar
    // ------------------------------------------------------------------------

    wire [ROWS-1:0]     row_valid;
    wire [10*ROWS-1:0]  row_slot;
    wire [16*ROWS-1:0]  row_tag;
    wire [ROWS-1:0]     row_buf;
    wire [ROWS-1:0]     result_release;
    wire [2*ROWS-1:0]   row_bank;
    wire [256*ROWS-1:0] row_data;

    bta_read_seq #(
        .ROWS         (ROWS),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_read_seq (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .ctrl_enable      (ctrl_enable),
        .load_valid       (load_valid),
        .load_buf         (load_buf),
        .load_tag         (load_tag),
        .load_group       (load_group),
        .load_snapshot    (load_snapshot),
        .buffer_free      (buffer_free),
        .node_entered     (node_entered),
        .accepted_count   (accepted_count),
        .applied_count    (applied_count),
        .read_valid       (read_valid),
        .read_bank        (read_bank),
        .read_addr        (read_addr),
        .read_displaced   (read_displaced),
        .row_valid        (row_valid),
        .row_slot         (row_slot),
        .row_tag          (row_tag),
        .row_buf          (row_buf),
        .result_release   (result_release),
        .status_occupancy (status_occupancy),
        .status_idle      (status_idle)
    );

    bta_xbar #(
        .ROWS (ROWS)
    ) u_xbar (
        .bank_data (bank_data),
        .row_bank  (row_bank),
        .row_data  (row_data)
    );

    // ------------------------------------------------------------------------
    // Ray rows
    // ------------------------------------------------------------------------

    wire [ROWS-1:0]    row_res_valid;
    wire [10*ROWS-1:0] row_res_slot;
    wire [16*ROWS-1:0] row_res_tag;
    wire [8*ROWS-1:0]  row_res_hit;
    wire [24*ROWS-1:0] row_res_order;
    wire [16*ROWS-1:0] row_res_dist;

    genvar row;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            assign row_bank[2 * row +: 2] = row_slot[10 * row +: 2];

            bta_ray_row u_row (
                .clk          (clk),
                .rst_n        (core_rst_n),
                .scan_en      (scan_en),
                .node_wr      (node_wr[row]),
                .node_wr_buf  (node_wr_buf[row]),
                .node_wr_data (node_wr_data[512 * row +: 512]),
                .ray_valid    (row_valid[row]),
                .ray_data     (row_data[256 * row +: 256]),
                .ray_slot     (row_slot[10 * row +: 10]),
                .ray_tag      (row_tag[16 * row +: 16]),
                .ray_buf      (row_buf[row]),
                .res_valid    (row_res_valid[row]),
                .res_slot     (row_res_slot[10 * row +: 10]),
                .res_tag      (row_res_tag[16 * row +: 16]),
                .res_hit      (row_res_hit[8 * row +: 8]),
                .res_order    (row_res_order[24 * row +: 24]),
                .res_dist     (row_res_dist[16 * row +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    bta_result_out #(
        .ROWS           (ROWS),
        .RESULT_CREDITS (RESULT_CREDITS),
        .DEPTH          (RESULT_DEPTH)
    ) u_result_out (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .row_res_valid  (row_res_valid),
        .row_res_slot   (row_res_slot),
        .row_res_tag    (row_res_tag),
        .row_res_hit    (row_res_hit),
        .row_res_order  (row_res_order),
        .row_res_dist   (row_res_dist),
        .res_credit     (res_credit),
        .res_valid      (res_valid),
        .res_slot       (res_slot),
        .res_tag        (res_tag),
        .res_hit        (res_hit),
        .res_order      (res_order),
        .res_dist       (res_dist),
        .result_release (result_release)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // Chains are stitched after synthesis, so the RTL ties the outputs low.
    assign scan_out = 33'd0;

endmodule
