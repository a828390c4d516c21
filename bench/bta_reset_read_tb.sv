// ----------------------------------------------------------------------------
// bta_reset_read_tb.sv    Register reads across a core reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_reset_read_tb;

`ifdef BTA_ROWS
  localparam int ROWS = `BTA_ROWS;
`else
  localparam int ROWS = 1;
`endif
  localparam real RESET_NS      = 25.0;
  localparam real REG_HALF_NS   = 2.5;
  localparam real REG_START_NS  = 1.233;
  localparam real REQUEST_NS    = 0.05;
  localparam real EXACT_FALL_NS = 14.95;
  localparam real SWEEP_FROM_NS = -2.05;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam int  SWEEP_POINTS  = 113;
  localparam int  ACK_TIMEOUT   = 40;
  localparam int  EARLY_CLOCKS  = 3;
  localparam int  SHOWN         = 10;

  localparam logic [3:0]  ADDR_CTRL      = 4'd0;
  localparam logic [3:0]  ADDR_STATUS    = 4'd1;
  localparam logic [3:0]  ADDR_CONFLICTS = 4'd2;
  localparam logic [31:0] CTRL_WRITTEN   = 32'h1;
  localparam logic [31:0] CTRL_RESET     = 32'h3;
  localparam logic [31:0] STATUS_IDLE    = 32'h80;
  localparam logic [31:0] CTRL_STOPPED   = 32'h2;
  localparam int          NODES_HELD     = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  logic          clk_reg    = 1'b0;
  logic          rst_reg_n  = 1'b0;
  logic          node_valid = 1'b0;
  wire           node_ready;
  logic [4:0]    node_group = '0;
  logic [15:0]   node_tag   = '0;
  logic [511:0]  node_data  = '0;
  logic          ray_valid  = 1'b0;
  wire           ray_ready;
  logic [9:0]    ray_slot   = '0;
  logic [255:0]  ray_data   = '0;
  logic          tmax_valid = 1'b0;
  wire           tmax_ready;
  logic [9:0]    tmax_slot  = '0;
  logic [63:0]   tmax_data  = '0;
  wire           res_valid;
  logic          res_credit = 1'b0;
  wire  [9:0]    res_slot;
  wire  [15:0]   res_tag;
  wire  [7:0]    res_hit;
  wire  [23:0]   res_order;
  wire  [15:0]   res_dist;
  logic          reg_req    = 1'b0;
  wire           reg_ack;
  logic          reg_write  = 1'b0;
  logic [3:0]    reg_addr   = '0;
  logic [31:0]   reg_wdata  = '0;
  wire  [31:0]   reg_rdata;
  logic          test_mode  = 1'b0;
  logic          scan_en    = 1'b0;
  logic [32:0]   scan_in    = '0;
  wire  [32:0]   scan_out;

`ifdef BTA_ROWS
  bta #(.ROWS(`BTA_ROWS)) dut (
`else
  bta dut (
`endif
    .clk        (clk),
    .rst_n      (rst_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .node_valid (node_valid),
    .node_ready (node_ready),
    .node_group (node_group),
    .node_tag   (node_tag),
    .node_data  (node_data),
    .ray_valid  (ray_valid),
    .ray_ready  (ray_ready),
    .ray_slot   (ray_slot),
    .ray_data   (ray_data),
    .tmax_valid (tmax_valid),
    .tmax_ready (tmax_ready),
    .tmax_slot  (tmax_slot),
    .tmax_data  (tmax_data),
    .res_valid  (res_valid),
    .res_credit (res_credit),
    .res_slot   (res_slot),
    .res_tag    (res_tag),
    .res_hit    (res_hit),
    .res_order  (res_order),
    .res_dist   (res_dist),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_reg runs at exactly 5 ns from an offset that keeps its edges and the
  // reset pin changes off the clk edges, so its phase to clk walks through
  // the whole clk period over the sweep.
  real period_ns;
  real clk_half_ns;
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    clk_half_ns   = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_period_ns = 2.0 * clk_half_ns;
    fork
      forever #(clk_half_ns) clk = ~clk;
      begin
        #(REG_START_NS);
        forever #(REG_HALF_NS) clk_reg = ~clk_reg;
      end
    join_none
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $error("reset-read: %s", message);
  endtask

  // ==========================================================================
  // Read-data watch
  // ==========================================================================
  // reg_rdata must hold from the edge that raises reg_ack until reg_ack
  // falls, also while rst_n is low. A change between clk_reg edges is caught
  // as well, since a reset of the hold register need not wait for an edge.
  real         reg_edge_ns   = -1.0;
  logic        ack_held      = 1'b0;
  logic [31:0] rdata_held    = '0;
  int          rdata_changes = 0;

  always @(posedge clk_reg) begin
    reg_edge_ns = $realtime;
    if (ack_held && reg_ack === 1'b1 && reg_rdata !== rdata_held) begin
      rdata_changes++;
      fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high, at %0.3f ns",
                     rdata_held, reg_rdata, $realtime));
    end
    ack_held   = (reg_ack === 1'b1);
    rdata_held = reg_rdata;
  end

  always @(reg_rdata)
    if (reg_ack === 1'b1 && $realtime != reg_edge_ns) begin
      rdata_changes++;
      fail($sformatf("reg_rdata changed from %08h to %08h off a clk_reg edge while reg_ack was high, at %0.3f ns",
                     rdata_held, reg_rdata, $realtime));
    end

  // ==========================================================================
  // Register master
  // ==========================================================================
  // The request rises REQUEST_NS after a clk_reg edge, so the next edge
  // captures it, and falls the same time after the edge that shows reg_ack.
  real req_ns;
  real capture_ns;
  real ack_ns;

  task automatic raise_request(bit write, logic [3:0] addr, logic [31:0] wdata);
    reg_write  = write;
    reg_addr   = addr;
    reg_wdata  = wdata;
    reg_req    = 1'b1;
    req_ns     = $realtime;
    capture_ns = -1.0;
    ack_ns     = -1.0;
  endtask

  task automatic finish_access(output logic [31:0] rdata, output bit done);
    int waited;
    done   = 1'b0;
    rdata  = 'x;
    waited = 0;
    while (waited <= ACK_TIMEOUT) begin
      @(posedge clk_reg);
      if (capture_ns < 0.0)
        capture_ns = $realtime;
      #(REQUEST_NS);
      if (reg_ack === 1'b1) begin
        ack_ns = $realtime - REQUEST_NS;
        rdata  = reg_rdata;
        done   = 1'b1;
        break;
      end
      waited++;
    end
    reg_req = 1'b0;
    if (!done)
      return;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= ACK_TIMEOUT) begin
      @(posedge clk_reg);
      #(REQUEST_NS);
      waited++;
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack held high after the request fell");
  endtask

  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit done;
    @(posedge clk_reg);
    #(REQUEST_NS);
    raise_request(write, addr, wdata);
    finish_access(rdata, done);
    if (!done)
      fail($sformatf("no acknowledge for the %s of address %0d", write ? "write" : "read", addr));
  endtask

  // ==========================================================================
  // Nodes held in the queue
  // ==========================================================================
  // With enable clear no node starts, so the nodes need no ray state and the
  // core reset drops them.
  task automatic send_nodes(int count);
    int sent;
    sent = 0;
    @(posedge clk);
    node_valid <= 1'b1;
    node_tag   <= 16'(sent);
    while (sent < count) begin
      @(posedge clk);
      if (node_ready === 1'b1) begin
        sent++;
        node_tag <= 16'(sent);
      end
      if (sent == count)
        node_valid <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Reads across a core reset
  // ==========================================================================
  function automatic string word_name(logic [3:0] addr);
    case (addr)
      ADDR_CTRL:      return "CTRL";
      ADDR_STATUS:    return "STATUS";
      ADDR_CONFLICTS: return "CONFLICTS0";
      default:        return "?";
    endcase
  endfunction

  // The core has taken a read 5 clk cycles after the capture edge at the
  // latest (its 3-cycle synchronizer, the read and the phase), so the next
  // clk_reg edge holds the acknowledge on the register side. A reset pin
  // falling from that edge on acts 2 clk cycles later, after the
  // acknowledge has left the core, and the read must return the pre-reset
  // word. A reset that acts before the capture edge meets the request in
  // reset, and the read must return the post-reset word. Between the two
  // either word is allowed.
  typedef enum int {BAND_POST, BAND_EITHER, BAND_PRE} band_t;

  function automatic band_t band_of(real fall_ns, real capture_at);
    if (fall_ns <= capture_at - EARLY_CLOCKS * clk_period_ns)
      return BAND_POST;
    if (fall_ns >= capture_at + 2.0 * REG_HALF_NS)
      return BAND_PRE;
    return BAND_EITHER;
  endfunction

  // Keeps the pin change 50 ps or more from a rising edge of clk
  function automatic real clear_of_clk(real t);
    real phase;
    phase = t - clk_half_ns - clk_period_ns * $floor((t - clk_half_ns) / clk_period_ns);
    if (phase < 0.05)
      return t + 0.05 - phase;
    if (phase > clk_period_ns - 0.05)
      return t + clk_period_ns - phase + 0.05;
    return t;
  endfunction

  bit    hold_nodes     = 0;
  int    verbose        = 0;
  int    shown_failures = 0;
  string first_failure  = "";

  task automatic read_point(input string what, input logic [3:0] addr, input logic [31:0] pre_word,
                            input logic [31:0] post_word, input real offset_ns,
                            output logic [31:0] value, output band_t band);
    real         edge_ns;
    real         fall_at;
    real         fall_rel;
    bit          done;
    string       timing;
    string       problem;

    if (addr == ADDR_CTRL)
      reg_access(1'b1, ADDR_CTRL, CTRL_WRITTEN, value);
    if (hold_nodes) begin
      reg_access(1'b1, ADDR_CTRL, CTRL_STOPPED, value);
      send_nodes(NODES_HELD);
    end

    @(posedge clk_reg);
    edge_ns = $realtime;
    fall_at = clear_of_clk(edge_ns + 2.0 * REG_HALF_NS + REQUEST_NS + offset_ns);
    done    = 1'b0;
    fork
      begin
        @(posedge clk_reg);
        #(REQUEST_NS);
        raise_request(1'b0, addr, 32'd0);
        finish_access(value, done);
      end
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join

    // The core must see the request level again: 4 clk_reg cycles and its
    // own synchronizer
    repeat (8) @(posedge clk_reg);

    fall_rel = fall_at - req_ns;
    band     = band_of(fall_at, capture_ns);
    timing   = $sformatf("request at %0.3f ns, capture edge %0.3f ns, rst_n fell at %0.3f ns (request + %0.3f ns, capture + %0.3f ns), reg_ack at %0.3f ns",
                         req_ns, capture_ns, fall_at, fall_rel, fall_at - capture_ns, ack_ns);
    if (verbose > 0)
      $display("reset-read: %s %s, rst_n at request + %7.3f ns, band %s, reg_ack at request + %0.3f ns, reg_rdata %08h",
               what, word_name(addr), fall_rel, band.name(), ack_ns - req_ns, value);
    problem = "";
    if (!done)
      problem = "no acknowledge";
    else if (value !== pre_word && value !== post_word)
      problem = $sformatf("reg_rdata %08h is neither the pre-reset word %08h nor the post-reset word %08h",
                          value, pre_word, post_word);
    else if (band == BAND_PRE && value !== pre_word)
      problem = $sformatf("reg_rdata %08h where the pre-reset word %08h is required", value, pre_word);
    else if (band == BAND_POST && value !== post_word)
      problem = $sformatf("reg_rdata %08h where the post-reset word %08h is required", value, post_word);

    if (problem != "") begin
      if (first_failure == "")
        first_failure = $sformatf("%s %s read, %s: %s", what, word_name(addr), timing, problem);
      if (shown_failures < SHOWN)
        fail($sformatf("%s %s read, rst_n fell at request + %0.3f ns (capture + %0.3f ns): %s",
                       what, word_name(addr), fall_rel, fall_at - capture_ns, problem));
      else
        error_count++;
      shown_failures++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic exact_case();
    logic [31:0] value;
    band_t       band;
    read_point("exact", ADDR_CTRL, CTRL_WRITTEN, CTRL_RESET, EXACT_FALL_NS, value, band);
    $display("reset-read: exact case, CTRL read with rst_n falling %0.3f ns after the request: reg_ack at request + %0.3f ns, reg_rdata %08h, expected %08h",
             EXACT_FALL_NS, ack_ns - req_ns, value, CTRL_WRITTEN);
  endtask

  task automatic sweep(string what, logic [3:0] addr, logic [31:0] pre_word, logic [31:0] post_word);
    logic [31:0] value;
    band_t       band;
    int          pre_count;
    int          post_count;
    int          required;
    real         ack_from;
    real         ack_to;

    pre_count  = 0;
    post_count = 0;
    required   = 0;
    ack_from   = 1.0e9;
    ack_to     = -1.0e9;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      read_point(what, addr, pre_word, post_word, SWEEP_FROM_NS + point * SWEEP_STEP_NS, value, band);
      if (value === pre_word)
        pre_count++;
      if (value === post_word)
        post_count++;
      if (band == BAND_PRE)
        required++;
      if (ack_ns >= 0.0) begin
        ack_from = (ack_ns - req_ns < ack_from) ? ack_ns - req_ns : ack_from;
        ack_to   = (ack_ns - req_ns > ack_to) ? ack_ns - req_ns : ack_to;
      end
    end
    $display("reset-read: %s %s %0d points, %0d with the pre-reset word %08h, %0d with the post-reset word %08h, %0d in the band that requires the pre-reset word, reg_ack at request + %0.2f to %0.2f ns",
             what, word_name(addr), SWEEP_POINTS, pre_count, pre_word, post_count, post_word, required,
             ack_from, ack_to);
  endtask

  initial begin : main
    string which;
    if (!$value$plusargs("case=%s", which))
      which = "all";
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    #0.01;
    $display("reset-read: clk %0.3f ns, clk_reg %0.3f ns, ROWS %0d, case %s",
             clk_period_ns, 2.0 * REG_HALF_NS, ROWS, which);

    // Both resets together, then 8 clk and 2 clk_reg cycles
    #(RESET_NS + 5.0);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (2) @(posedge clk_reg);

    case (which)
      "exact":  exact_case();
      "ctrl":   sweep("sweep", ADDR_CTRL, CTRL_WRITTEN, CTRL_RESET);
      "status": begin
        sweep("sweep", ADDR_STATUS, STATUS_IDLE, STATUS_IDLE);
        sweep("sweep", ADDR_CONFLICTS, 32'd0, 32'd0);
      end
      "held": begin
        hold_nodes = 1;
        sweep("held", ADDR_STATUS, NODES_HELD, STATUS_IDLE);
        hold_nodes = 0;
      end
      "all": begin
        exact_case();
        sweep("sweep", ADDR_CTRL, CTRL_WRITTEN, CTRL_RESET);
        sweep("sweep", ADDR_STATUS, STATUS_IDLE, STATUS_IDLE);
        sweep("sweep", ADDR_CONFLICTS, 32'd0, 32'd0);

        // Three nodes waiting and not idle before the reset, none after it
        hold_nodes = 1;
        sweep("held", ADDR_STATUS, NODES_HELD, STATUS_IDLE);
        hold_nodes = 0;
      end
      default: fail($sformatf("unknown case %s", which));
    endcase

    $display("reset-read: %0d failing points, %0d changes of reg_rdata under reg_ack", shown_failures,
             rdata_changes);
    if (first_failure != "")
      $display("reset-read: first failure: %s", first_failure);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $fatal(1, "reset-read: BENCH FAIL (%0d errors)", error_count);
  end

  initial begin : watchdog
    #(2_000_000.0);
    $fatal(1, "reset-read: watchdog, run did not finish");
  end

endmodule
