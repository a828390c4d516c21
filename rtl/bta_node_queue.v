// ----------------------------------------------------------------------------
// bta_node_queue.v    Node input register, queue and node-buffer loader
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_node_queue #(
    parameter ROWS = 2
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,

    input                 node_valid,
    output                node_ready,
    input  [4:0]          node_group,
    input  [15:0]         node_tag,
    input  [511:0]        node_data,

    input  [19:0]         write_snapshot,
    input  [1:0]          buffer_free,
    output                node_entered,

    output                load_valid,
    output                load_buf,
    output [15:0]         load_tag,
    output [4:0]          load_group,
    output [19:0]         load_snapshot,

    output [ROWS-1:0]     node_wr,
    output [ROWS-1:0]     node_wr_buf,
    output [512*ROWS-1:0] node_wr_data
);

    localparam ENTRIES    = 64;
    localparam META_WIDTH = 41;

    // Nodes that wait for the memory port while a queued node is read. A
    // stream of arrivals writes the port in every cycle, and it can last no
    // longer than the queue takes to fill, which is one node read at one row
    // and two at two or three rows, within the slack of a node buffer.
    localparam BUFFER_ENTRIES = (ROWS == 1) ? 1 : 2;

    // ------------------------------------------------------------------------
    // Pin register
    // ------------------------------------------------------------------------

    reg         ready_q;
    reg         port_ready_q;
    reg         pin_valid_q;
    reg [4:0]   pin_group_q;
    reg [15:0]  pin_tag_q;
    reg [511:0] pin_data_q;

    wire accept = node_valid & ready_q;
    wire pin_clk;

    // The pin register loads in every cycle with ready high, whether or not
    // a node comes. Its gate sits high in the clock tree, so node_valid
    // would reach the enable too late. A word loaded without its valid is
    // never used.
    bta_clock_gate u_pin_gate (
        .clk         (clk),
        .enable      (ready_q),
        .test_enable (scan_en),
        .gated_clk   (pin_clk)
    );

    always @(posedge pin_clk) begin
        pin_group_q <= node_group;
        pin_tag_q   <= node_tag;
        pin_data_q  <= node_data;
    end

    assign node_ready   = port_ready_q;
    assign node_entered = pin_valid_q;

    // ------------------------------------------------------------------------
    // Queue state and load decisions
    // ------------------------------------------------------------------------

    reg [6:0] memory_count_q;
    reg [5:0] write_ptr_q;
    reg [5:0] fill_ptr_q;
    reg [5:0] read_ptr_q;
    reg       load_ptr_q;
    reg [1:0] loading_q;
    reg       pop_q;
    reg [1:0] buffered_q;

    // A node passes the memory when nothing older is queued and a node
    // buffer is free. A pop reads the oldest entry once its write has been
    // issued, and the node in the pin register then waits in the write
    // buffer. The buffer's writes take every cycle without a pop.
    wire buffer_any  = buffered_q != 2'd0;
    wire buffer_full = buffered_q == BUFFER_ENTRIES;
    wire readable    = memory_count_q != {5'd0, buffered_q};

    wire can_load = buffer_free[load_ptr_q] & ~loading_q[load_ptr_q];
    wire bypass   = pin_valid_q & (memory_count_q == 7'd0) & can_load & ~pop_q;
    wire pop      = readable & can_load & ~(pin_valid_q & buffer_full);
    wire store    = pin_valid_q & ~bypass;
    wire write    = ~pop & (buffer_any | store);
    wire drain    = write & buffer_any;
    wire push     = store & (pop | buffer_any);
    wire leave    = bypass | pop;

    // Nodes accepted and not yet sent to a node buffer, after this cycle
    wire [6:0] base = memory_count_q + {6'd0, pin_valid_q} - {6'd0, leave};

    // Ready is set one cycle ahead. node_valid picks one of two outcomes
    // made from the queue state, so the queue takes its 64th node. The port
    // is driven by a copy of the ready register that has no other load.
    wire ready_taken = ready_q ? (base < 7'd63) : (base < 7'd64);
    wire ready_empty = base < 7'd64;
    wire ready_next  = node_valid ? ready_taken : ready_empty;

    reg bus_valid_q;
    reg bus_buf_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q        <= 1'b0;
            port_ready_q   <= 1'b0;
            pin_valid_q    <= 1'b0;
            memory_count_q <= 7'd0;
            write_ptr_q    <= 6'd0;
            fill_ptr_q     <= 6'd0;
            read_ptr_q     <= 6'd0;
            load_ptr_q     <= 1'b0;
            loading_q      <= 2'b00;
            pop_q          <= 1'b0;
            buffered_q     <= 2'd0;
        end else begin
            ready_q        <= ready_next;
            port_ready_q   <= ready_next;
            pin_valid_q    <= accept;
            memory_count_q <= memory_count_q + {6'd0, store} - {6'd0, pop};
            write_ptr_q    <= write_ptr_q + {5'd0, store};
            fill_ptr_q     <= fill_ptr_q + {5'd0, write};
            read_ptr_q     <= read_ptr_q + {5'd0, pop};
            load_ptr_q     <= load_ptr_q ^ leave;
            pop_q          <= pop;
            buffered_q     <= buffered_q + {1'b0, push} - {1'b0, drain};
            if (leave)
                loading_q[load_ptr_q] <= 1'b1;
            if (bus_valid_q)
                loading_q[bus_buf_q] <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Tag, group and write snapshot per entry
    // ------------------------------------------------------------------------

    // The entry at the write pointer takes every node in the pin register,
    // a bypassed one too, so that the gate enables need no load decision. A
    // bypass finds the queue empty and no read pending, so that entry is
    // free.
    wire [META_WIDTH-1:0]         pin_meta = {write_snapshot, pin_group_q, pin_tag_q};
    wire [META_WIDTH*ENTRIES-1:0] meta_flat;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_meta
            reg  [META_WIDTH-1:0] meta_q;
            wire                  meta_clk;

            bta_clock_gate u_gate (
                .clk         (clk),
                .enable      (pin_valid_q & (write_ptr_q == entry)),
                .test_enable (scan_en),
                .gated_clk   (meta_clk)
            );

            always @(posedge meta_clk)
                meta_q <= pin_meta;

            assign meta_flat[META_WIDTH * entry +: META_WIDTH] = meta_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // The entry at the buffer's input takes every node in the pin register,
    // as the metadata entries do. When the buffer is full that entry is the
    // one written to the memory in the same cycle.
    wire [511:0] buffer_head;

    generate
        if (BUFFER_ENTRIES == 1) begin : g_buffer
            reg  [511:0] data_q;
            wire         data_clk;

            bta_clock_gate u_gate (
                .clk         (clk),
                .enable      (pin_valid_q),
                .test_enable (scan_en),
                .gated_clk   (data_clk)
            );

            always @(posedge data_clk)
                data_q <= pin_data_q;

            assign buffer_head = data_q;
        end else begin : g_buffer
            reg           in_q;
            reg           out_q;
            wire [1023:0] entries;

            always @(posedge clk) begin
                if (!rst_n) begin
                    in_q  <= 1'b0;
                    out_q <= 1'b0;
                end else begin
                    in_q  <= in_q ^ push;
                    out_q <= out_q ^ drain;
                end
            end

            for (entry = 0; entry < 2; entry = entry + 1) begin : g_entry
                reg  [511:0] data_q;
                wire         data_clk;

                bta_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (pin_valid_q & (in_q == entry)),
                    .test_enable (scan_en),
                    .gated_clk   (data_clk)
                );

                always @(posedge data_clk)
                    data_q <= pin_data_q;

                assign entries[512 * entry +: 512] = data_q;
            end

            assign buffer_head = out_q ? entries[1023:512] : entries[511:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------

    reg                  mem_ce_q;
    reg                  mem_we_q;
    reg [5:0]            mem_addr_q;
    reg [511:0]          mem_data_q;
    reg                  mem_bypass_q;
    reg                  mem_buf_q;
    reg [META_WIDTH-1:0] mem_meta_q;

    wire mem_clk;

    bta_clock_gate u_mem_gate (
        .clk         (clk),
        .enable      (pin_valid_q | buffer_any),
        .test_enable (scan_en),
        .gated_clk   (mem_clk)
    );

    always @(posedge mem_clk) begin
        mem_data_q <= buffer_any ? buffer_head : pin_data_q;
        mem_meta_q <= pin_meta;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_ce_q     <= 1'b0;
            mem_we_q     <= 1'b0;
            mem_bypass_q <= 1'b0;
        end else begin
            mem_ce_q     <= write | pop;
            mem_we_q     <= write;
            mem_bypass_q <= bypass;
        end
    end

    always @(posedge clk) begin
        mem_addr_q <= write ? fill_ptr_q : read_ptr_q;
        mem_buf_q  <= load_ptr_q;
    end

    wire [511:0] mem_rdata;
    wire         ram_clk;

    // Macro clock, gated by the chip enable that both macros sample on the
    // same edge
    bta_clock_gate u_ram_gate (
        .clk         (clk),
        .enable      (mem_ce_q),
        .test_enable (scan_en),
        .gated_clk   (ram_clk)
    );

    bta_sram_node u_ram_low (
        .clk   (ram_clk),
        .ce    (mem_ce_q),
        .we    (mem_we_q),
        .addr  (mem_addr_q),
        .wdata (mem_data_q[255:0]),
        .rdata (mem_rdata[255:0])
    );

    bta_sram_node u_ram_high (
        .clk   (ram_clk),
        .ce    (mem_ce_q),
        .we    (mem_we_q),
        .addr  (mem_addr_q),
        .wdata (mem_data_q[511:256]),
        .rdata (mem_rdata[511:256])
    );

    // ------------------------------------------------------------------------
    // Read-out and head register
    // ------------------------------------------------------------------------

    reg                  read_valid_q;
    reg                  read_buf_q;
    reg [META_WIDTH-1:0] read_meta_q;

    always @(posedge clk) begin
        if (!rst_n)
            read_valid_q <= 1'b0;
        else
            read_valid_q <= pop_q;
    end

    always @(posedge clk) begin
        read_buf_q  <= mem_buf_q;
        read_meta_q <= meta_flat[META_WIDTH * mem_addr_q +: META_WIDTH];
    end

    reg                  head_valid_q;
    reg                  head_buf_q;
    reg [META_WIDTH-1:0] head_meta_q;
    reg [511:0]          head_data_q;

    wire head_load = mem_bypass_q | read_valid_q;
    wire head_clk;

    bta_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_data_q <= mem_bypass_q ? mem_data_q : mem_rdata;
        head_meta_q <= mem_bypass_q ? mem_meta_q : read_meta_q;
        head_buf_q  <= mem_bypass_q ? mem_buf_q : read_buf_q;
    end

    always @(posedge clk) begin
        if (!rst_n)
            head_valid_q <= 1'b0;
        else
            head_valid_q <= head_load;
    end

    // ------------------------------------------------------------------------
    // Node bus to the rows
    // ------------------------------------------------------------------------

    // One register stage per row next to its node buffers, which the row
    // writes at the end of the cycle in which node_wr is high.
    reg [META_WIDTH-1:0] bus_meta_q;

    always @(posedge clk) begin
        if (!rst_n)
            bus_valid_q <= 1'b0;
        else
            bus_valid_q <= head_valid_q;
    end

    always @(posedge clk) begin
        bus_buf_q  <= head_buf_q;
        bus_meta_q <= head_meta_q;
    end

    genvar row;

    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            reg  [511:0] bus_data_q;
            wire         bus_clk;

            bta_clock_gate u_gate (
                .clk         (clk),
                .enable      (head_valid_q),
                .test_enable (scan_en),
                .gated_clk   (bus_clk)
            );

            always @(posedge bus_clk)
                bus_data_q <= head_data_q;

            assign node_wr[row]                   = bus_valid_q;
            assign node_wr_buf[row]               = bus_buf_q;
            assign node_wr_data[512 * row +: 512] = bus_data_q;
        end
    endgenerate

    assign load_valid    = bus_valid_q;
    assign load_buf      = bus_buf_q;
    assign load_tag      = bus_meta_q[15:0];
    assign load_group    = bus_meta_q[20:16];
    assign load_snapshot = bus_meta_q[40:21];

endmodule
