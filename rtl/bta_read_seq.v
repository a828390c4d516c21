// ----------------------------------------------------------------------------
// bta_read_seq.v    Ray read sequencer and node-buffer tracking
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_read_seq #(
    parameter ROWS         = 2,
    parameter RESULT_DEPTH = 12
) (
    input                 clk,
    input                 rst_n,

    input                 ctrl_enable,

    input                 load_valid,
    input                 load_buf,
    input  [15:0]         load_tag,
    input  [4:0]          load_group,
    input  [19:0]         load_snapshot,
    output [1:0]          buffer_free,
    input                 node_entered,

    input  [19:0]         accepted_count,
    input  [19:0]         applied_count,

    output                read_valid,
    output [1:0]          read_bank,
    output [7:0]          read_addr,
    input  [3:0]          read_displaced,

    output [ROWS-1:0]     row_valid,
    output [10*ROWS-1:0]  row_slot,
    output [16*ROWS-1:0]  row_tag,
    output [ROWS-1:0]     row_buf,
    input  [ROWS-1:0]     result_release,

    output [6:0]          status_occupancy,
    output                status_idle
);

    localparam                ROW_BITS = 2;
    localparam [ROW_BITS-1:0] LAST_ROW = ROWS - 1;

    // A node buffer may be reloaded 14 cycles after the last issue from it.
    // The last read can be displaced once (read cycle at issue + 4), the row
    // holds the buffer for 13 cycles from the read, and the quickest load
    // writes the buffer 3 cycles after its decision.
    localparam [3:0] DRAIN_CYCLES = 4'd13;

    // ------------------------------------------------------------------------
    // Node buffers
    // ------------------------------------------------------------------------

    reg [1:0]          loaded_q;
    reg [1:0]          in_use_q;
    reg [3:0]          drain_q     [0:1];
    reg [15:0]         buf_tag_q   [0:1];
    reg [4:0]          buf_group_q [0:1];
    reg [19:0]         buf_snap_q  [0:1];

    reg                start_ptr_q;
    reg                next_ok_q;

    reg                cur_valid_q;
    reg                cur_buf_q;
    reg [15:0]         cur_tag_q;
    reg [4:0]          cur_group_q;
    reg [4:0]          cur_lane_q;
    reg [ROW_BITS-1:0] cur_row_q;

    assign buffer_free[0] = ~loaded_q[0] & ~in_use_q[0] & (drain_q[0] == 4'd0);
    assign buffer_free[1] = ~loaded_q[1] & ~in_use_q[1] & (drain_q[1] == 4'd0);

    // ------------------------------------------------------------------------
    // Write check of the next node
    // ------------------------------------------------------------------------

    // The node starts once every write accepted before it has been applied,
    // that is, while its snapshot lies in the window of writes accepted and
    // not yet applied. A bank holds at most six such writes, so a snapshot
    // that the 5-bit counters have wrapped past can fall in the window only
    // for a short time, and never holds the node back for good.
    wire [3:0]  bank_waits;
    wire        writes_pending = |bank_waits;
    wire [19:0] next_snapshot  = buf_snap_q[start_ptr_q];

    genvar bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_check
            wire [4:0] accepted = accepted_count[5 * bank +: 5];
            wire [4:0] applied  = applied_count[5 * bank +: 5];
            wire [4:0] distance    = next_snapshot[5 * bank +: 5] - applied;
            wire [4:0] outstanding = accepted - applied;

            assign bank_waits[bank] = (distance != 5'd0) & (distance <= outstanding);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------

    reg                issue_1_valid_q;
    reg [ROW_BITS-1:0] issue_1_row_q;
    reg [9:0]          issue_1_slot_q;
    reg [15:0]         issue_1_tag_q;
    reg                issue_1_buf_q;
    reg                issue_2_valid_q;
    reg [ROW_BITS-1:0] issue_2_row_q;
    reg [9:0]          issue_2_slot_q;
    reg [15:0]         issue_2_tag_q;
    reg                issue_2_buf_q;
    reg                retry_valid_q;
    reg [ROW_BITS-1:0] retry_row_q;
    reg [9:0]          retry_slot_q;
    reg [15:0]         retry_tag_q;
    reg                retry_buf_q;

    wire [4*ROWS-1:0]  reserved;
    wire [15:0]        reserved_any_row = {{(16 - 4 * ROWS){1'b0}}, reserved};

    wire issue_2_displaced = issue_2_valid_q & read_displaced[issue_2_slot_q[1:0]];

    // A row takes a ray every other read cycle. The ray issued two cycles ago
    // reads one cycle late when it was displaced, which the bank reports
    // just in time for this decision.
    wire row_busy = (issue_1_valid_q & (issue_1_row_q == cur_row_q))
                  | (issue_2_displaced & (issue_2_row_q == cur_row_q));
    wire row_room = reserved_any_row[4 * cur_row_q +: 4] < RESULT_DEPTH;

    wire issue      = cur_valid_q & ~row_busy & row_room;
    wire last_issue = issue & (cur_lane_q == 5'd31);
    wire promote    = (~cur_valid_q | last_issue) & loaded_q[start_ptr_q] & next_ok_q & ctrl_enable;

    wire [ROW_BITS-1:0] row_after = (cur_row_q == LAST_ROW) ? {ROW_BITS{1'b0}} : cur_row_q + 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded_q    <= 2'b00;
            in_use_q    <= 2'b00;
            drain_q[0]  <= 4'd0;
            drain_q[1]  <= 4'd0;
            start_ptr_q <= 1'b0;
            next_ok_q   <= 1'b0;
            cur_valid_q <= 1'b0;
            cur_lane_q  <= 5'd0;
            cur_row_q   <= {ROW_BITS{1'b0}};
        end else begin
            next_ok_q <= ~promote & loaded_q[start_ptr_q] & ~writes_pending;

            if (drain_q[0] != 4'd0)
                drain_q[0] <= drain_q[0] - 4'd1;
            if (drain_q[1] != 4'd0)
                drain_q[1] <= drain_q[1] - 4'd1;

            if (load_valid)
                loaded_q[load_buf] <= 1'b1;

            if (issue) begin
                cur_lane_q <= cur_lane_q + 5'd1;
                cur_row_q  <= row_after;
            end

            if (last_issue) begin
                cur_valid_q         <= 1'b0;
                in_use_q[cur_buf_q] <= 1'b0;
                drain_q[cur_buf_q]  <= DRAIN_CYCLES;
            end

            if (promote) begin
                cur_valid_q           <= 1'b1;
                cur_lane_q            <= 5'd0;
                cur_row_q             <= {ROW_BITS{1'b0}};
                start_ptr_q           <= ~start_ptr_q;
                loaded_q[start_ptr_q] <= 1'b0;
                in_use_q[start_ptr_q] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            buf_tag_q[load_buf]   <= load_tag;
            buf_group_q[load_buf] <= load_group;
            buf_snap_q[load_buf]  <= load_snapshot;
        end
        if (promote) begin
            cur_buf_q   <= start_ptr_q;
            cur_tag_q   <= buf_tag_q[start_ptr_q];
            cur_group_q <= buf_group_q[start_ptr_q];
        end
    end

    // ------------------------------------------------------------------------
    // Read request and row pipeline
    // ------------------------------------------------------------------------

    reg       read_valid_q;
    reg [1:0] read_bank_q;
    reg [7:0] read_addr_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q    <= 1'b0;
            issue_1_valid_q <= 1'b0;
            issue_2_valid_q <= 1'b0;
            retry_valid_q   <= 1'b0;
        end else begin
            read_valid_q    <= issue;
            issue_1_valid_q <= issue;
            issue_2_valid_q <= issue_1_valid_q;
            retry_valid_q   <= issue_2_displaced;
        end
    end

    always @(posedge clk) begin
        read_bank_q    <= cur_lane_q[1:0];
        read_addr_q    <= {cur_group_q, cur_lane_q[4:2]};
        issue_1_row_q  <= cur_row_q;
        issue_1_slot_q <= {cur_group_q, cur_lane_q};
        issue_1_tag_q  <= cur_tag_q;
        issue_1_buf_q  <= cur_buf_q;
        issue_2_row_q  <= issue_1_row_q;
        issue_2_slot_q <= issue_1_slot_q;
        issue_2_tag_q  <= issue_1_tag_q;
        issue_2_buf_q  <= issue_1_buf_q;
        retry_row_q    <= issue_2_row_q;
        retry_slot_q   <= issue_2_slot_q;
        retry_tag_q    <= issue_2_tag_q;
        retry_buf_q    <= issue_2_buf_q;
    end

    assign read_valid = read_valid_q;
    assign read_bank  = read_bank_q;
    assign read_addr  = read_addr_q;

    genvar row;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            // A retried ray and an on-time ray never meet on one row, because
            // the row was held busy for the retry.
            wire from_retry = retry_valid_q & (retry_row_q == row);
            wire on_time    = issue_2_valid_q & ~issue_2_displaced & (issue_2_row_q == row);

            reg        valid_q;
            reg [9:0]  slot_q;
            reg [15:0] tag_q;
            reg        buf_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid_q <= 1'b0;
                else
                    valid_q <= from_retry | on_time;
            end

            always @(posedge clk) begin
                slot_q <= from_retry ? retry_slot_q : issue_2_slot_q;
                tag_q  <= from_retry ? retry_tag_q : issue_2_tag_q;
                buf_q  <= from_retry ? retry_buf_q : issue_2_buf_q;
            end

            // Result space, held from issue until the result leaves its
            // buffer for the output register
            wire       take = issue & (cur_row_q == row);
            reg  [3:0] reserved_q;

            always @(posedge clk) begin
                if (!rst_n)
                    reserved_q <= 4'd0;
                else
                    reserved_q <= reserved_q + {3'd0, take} - {3'd0, result_release[row]};
            end

            assign reserved[4 * row +: 4]   = reserved_q;
            assign row_valid[row]           = valid_q;
            assign row_slot[10 * row +: 10] = slot_q;
            assign row_tag[16 * row +: 16]  = tag_q;
            assign row_buf[row]             = buf_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    reg [6:0] occupancy_q;

    always @(posedge clk) begin
        if (!rst_n)
            occupancy_q <= 7'd0;
        else
            occupancy_q <= occupancy_q + {6'd0, node_entered} - {6'd0, promote};
    end

    assign status_occupancy = occupancy_q;
    assign status_idle      = (occupancy_q == 7'd0) & ~cur_valid_q & ~|reserved;

endmodule
