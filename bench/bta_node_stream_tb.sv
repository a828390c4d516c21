// ----------------------------------------------------------------------------
// bta_node_stream_tb.sv    Node spacing of streams, bursts and pauses
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_node_stream_tb;

`ifdef BTA_ROWS
  localparam int ROWS = `BTA_ROWS;
`else
  localparam int ROWS = 1;
`endif
  localparam int  NODE_CYCLES    = (ROWS == 1) ? 64 : 32;
  localparam int  LANE_CYCLES    = (ROWS == 1) ? 2 : 1;
  localparam int  LATENCY        = 28;
  localparam int  READ_TO_RESULT = 18;
  localparam int  LANES          = 32;
  localparam int  GROUPS         = 4;
  localparam int  QUEUE_NODES    = 64;
  localparam int  MAX_NODES      = 16384;
  localparam int  SHOWN          = 12;
  localparam real RESET_NS       = 25.0;
  localparam real REG_HALF_NS    = 2.5;
  localparam real REG_START_NS   = 1.233;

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
  wire           res_credit;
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

  // Every result is answered with a credit in its own cycle
  assign res_credit = (res_valid === 1'b1);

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
  real period_ns;
  real clk_half_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    clk_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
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
  int gap_errors  = 0;
  int verbose     = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $error("node-stream: %s", message);
  endtask

  // ==========================================================================
  // Stimulus words
  // ==========================================================================
  // The results are not checked here, so any finite rays and boxes do.
  logic [63:0] rng = 64'h5EED_0000_0000_0001;

  function automatic logic [31:0] draw();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0];
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic logic [255:0] ray_word(int slot);
    logic [255:0] word;
    word[31:0]    = 32'h3F80_0000 + 32'(slot % 16) * 32'h0008_0000;
    word[63:32]   = 32'h3F40_0000;
    word[95:64]   = 32'h3F00_0000;
    word[127:96]  = 32'h3F80_0000;
    word[159:128] = 32'hBF80_0000;
    word[191:160] = 32'h4000_0000;
    word[223:192] = 32'h0000_0000;
    word[255:224] = 32'h447A_0000;
    return word;
  endfunction

  function automatic logic [511:0] node_word();
    logic [511:0] word;
    logic [7:0]   low;
    logic [7:0]   high;
    word[95:0]    = '0;
    word[103:96]  = 8'd123;
    word[111:104] = 8'd123;
    word[119:112] = 8'd123;
    word[127:120] = 8'hFF;
    for (int child = 0; child < 8; child++)
      for (int axis = 0; axis < 3; axis++) begin
        low  = 8'(draw_range(0, 200));
        high = low + 8'(draw_range(1, 55));
        word[128 + 48 * child + 8 * axis +: 8]      = low;
        word[128 + 48 * child + 24 + 8 * axis +: 8] = high;
      end
    return word;
  endfunction

  // ==========================================================================
  // Node records
  // ==========================================================================
  // Nodes are numbered in the order they are accepted and tagged with that
  // number plus one. A node is presented pause cycles after the acceptance
  // of the node before it.
  typedef struct {
    int           group;
    int           pause;
    logic [511:0] data;
  } node_item_t;

  node_item_t  pending[$];
  int          queued_total  = 0;
  int          accepted      = 0;
  longint      accepted_at [MAX_NODES];
  longint      lane0_at    [MAX_NODES];
  longint      expected_at [MAX_NODES];
  int          result_count[MAX_NODES];
  logic [31:0] lanes_seen  [MAX_NODES];
  int          group_of    [MAX_NODES];
  longint      results       = 0;
  longint      cycle         = 0;
  longint      last_accept   = 0;
  bit          running       = 0;
  bit          ready_seen    = 0;
  longint      ready_low[$];
  longint      largest_gap   = 0;
  string       largest_gap_at = "";
  int          followed      = 0;
  int          busy_starts   = 0;
  int          idle_starts   = 0;
  longint      scenario_gap  = 0;
  int          scenario_gap_node = -1;

  // Scenario origin for messages: n is the acceptance of its first node
  int          scenario_first = 0;
  string       scenario_name  = "";

  function automatic string at_text(longint at);
    longint origin;
    if (scenario_first >= accepted)
      return $sformatf("cycle %0d", at);
    origin = accepted_at[scenario_first];
    return (at >= origin) ? $sformatf("n+%0d", at - origin) : $sformatf("n-%0d", origin - at);
  endfunction

  task automatic queue_node(int pause);
    node_item_t item;
    if (queued_total >= MAX_NODES)
      $fatal(1, "node-stream: more than %0d nodes in one run", MAX_NODES);
    item.group = queued_total % GROUPS;
    item.pause = pause;
    item.data  = node_word();
    pending.push_back(item);
    queued_total++;
  endtask

  // ==========================================================================
  // Lane-0 rule
  // ==========================================================================
  // With credits returned at once and no writes, a node's lane 0 leaves
  // NODE_CYCLES after the lane 0 of the node before it, or LATENCY after its
  // own acceptance when that is later.
  task automatic check_lane0(int node);
    longint expected;
    longint from_previous;
    string  reason;

    from_previous = -1;
    if (node > 0) begin
      if (lane0_at[node - 1] < 0) begin
        fail($sformatf("%s: N%0d lane 0 at %s before the lane 0 of N%0d",
                       scenario_name, node - scenario_first, at_text(cycle), node - 1 - scenario_first));
        return;
      end
      from_previous = lane0_at[node - 1] + NODE_CYCLES;
    end
    expected = accepted_at[node] + LATENCY;
    reason   = $sformatf("accepted at %s", at_text(accepted_at[node]));
    if (from_previous > expected) begin
      expected = from_previous;
      reason   = $sformatf("%0d after N%0d lane 0 at %s", NODE_CYCLES, node - 1 - scenario_first,
                           at_text(lane0_at[node - 1]));
      followed++;
    end else if (node > 0 && lane0_at[node - 1] + LANE_CYCLES * (LANES - 1) >= accepted_at[node]) begin
      busy_starts++;
    end else begin
      idle_starts++;
    end
    expected_at[node] = expected;
    if (verbose > 0)
      $display("node-stream: %s: N%0d accepted at %s, lane 0 at %s, expected %s", scenario_name,
               node - scenario_first,
               at_text(accepted_at[node]), at_text(cycle), at_text(expected));

    if (cycle - expected > scenario_gap) begin
      scenario_gap      = cycle - expected;
      scenario_gap_node = node - scenario_first;
    end
    if (cycle - expected > largest_gap) begin
      largest_gap    = cycle - expected;
      largest_gap_at = $sformatf("%s, N%0d", scenario_name, node - scenario_first);
    end
    if (cycle > expected) begin
      gap_errors++;
      if (gap_errors <= SHOWN)
        fail($sformatf("%s: N%0d (tag %0d) lane 0 at %s, expected %s (%s), a gap of %0d cycles",
                       scenario_name, node - scenario_first, node + 1, at_text(cycle), at_text(expected),
                       reason, cycle - expected));
      else
        error_count++;
    end else if (cycle < expected) begin
      fail($sformatf("%s: N%0d (tag %0d) lane 0 at %s, expected %s (%s), %0d cycles early",
                     scenario_name, node - scenario_first, node + 1, at_text(cycle), at_text(expected),
                     reason, expected - cycle));
    end
  endtask

  // ==========================================================================
  // Monitor and node driver
  // ==========================================================================
  always @(posedge clk) begin : monitor
    int tag;
    int node;
    int lane;

    cycle++;
    if (running) begin
      if ($isunknown({node_ready, res_valid}))
        fail($sformatf("unknown node_ready %b or res_valid %b at cycle %0d", node_ready, res_valid, cycle));
      if (node_ready === 1'b1)
        ready_seen = 1;
      if (ready_seen && node_ready !== 1'b1)
        ready_low.push_back(cycle);

      // Acceptance
      if (node_valid === 1'b1 && node_ready === 1'b1) begin
        node                = accepted;
        accepted_at[node]   = cycle;
        lane0_at[node]      = -1;
        expected_at[node]   = -1;
        result_count[node]  = 0;
        lanes_seen[node]    = '0;
        group_of[node]      = int'(node_group);
        accepted++;
        last_accept = cycle;
        void'(pending.pop_front());
      end

      // Results
      if (res_valid === 1'b1) begin
        results++;
        tag  = int'(res_tag);
        node = tag - 1;
        lane = int'(res_slot) % LANES;
        if ($isunknown({res_tag, res_slot}))
          fail($sformatf("unknown res_tag %h or res_slot %h at cycle %0d", res_tag, res_slot, cycle));
        else if (node < 0 || node >= accepted)
          fail($sformatf("result with tag %0d, no such node accepted, at cycle %0d", tag, cycle));
        else if (int'(res_slot) / LANES != group_of[node])
          fail($sformatf("node %0d: result slot %0d outside group %0d", node, res_slot, group_of[node]));
        else if (lanes_seen[node][lane])
          fail($sformatf("node %0d: second result for lane %0d at cycle %0d", node, lane, cycle));
        else begin
          lanes_seen[node][lane] = 1'b1;
          result_count[node]++;
          if (lane == 0) begin
            check_lane0(node);
            lane0_at[node] = cycle;
          end
        end
      end
    end

    // Next cycle
    if (pending.size() > 0 && cycle + 1 >= last_accept + 1 + pending[0].pause) begin
      node_valid <= 1'b1;
      node_group <= 5'(pending[0].group);
      node_tag   <= 16'(accepted + 1);
      node_data  <= pending[0].data;
    end else begin
      node_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic load_rays();
    for (int slot = 0; slot < GROUPS * LANES; slot++) begin
      @(posedge clk);
      ray_valid <= 1'b1;
      ray_slot  <= 10'(slot);
      ray_data  <= ray_word(slot);
      do
        @(posedge clk);
      while (ray_ready !== 1'b1);
      ray_valid <= 1'b0;
    end
    // Every write is in its bank well within this
    repeat (200) @(posedge clk);
  endtask

  // Waits until every node has given its results and the block is idle again
  task automatic drain(int timeout);
    int waited;
    waited = 0;
    while (pending.size() > 0 || results < longint'(accepted) * LANES) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: no drain after %0d cycles, %0d nodes not accepted, %0d of %0d results",
                       scenario_name, timeout, pending.size(), results, accepted * LANES));
        pending.delete();
        return;
      end
    end
    repeat (60) @(posedge clk);
  endtask

  task automatic start_scenario(string name);
    @(posedge clk);
    scenario_name     = name;
    scenario_first    = accepted;
    scenario_gap      = 0;
    scenario_gap_node = -1;
    last_accept       = cycle;
  endtask

  // The nodes of a burst scenario must be taken in the cycles it names
  task automatic expect_taken(int first, int count, int offset);
    for (int i = 0; i < count; i++)
      if (first + i >= accepted)
        fail($sformatf("%s: N%0d never accepted", scenario_name, first + i - scenario_first));
      else if (accepted_at[first + i] != accepted_at[scenario_first] + offset + i)
        fail($sformatf("%s: N%0d accepted at %s, expected n+%0d (node_ready low)", scenario_name,
                       first + i - scenario_first, at_text(accepted_at[first + i]), offset + i));
  endtask

  // Three nodes back to back, valid low until n + pause, then a burst
  task automatic burst_scenario(string name, int pause, int burst);
    int first;
    start_scenario(name);
    first = accepted;
    queue_node(1);
    queue_node(0);
    queue_node(0);
    queue_node(pause - 3);
    for (int i = 1; i < burst; i++)
      queue_node(0);
    drain((burst + 8) * NODE_CYCLES * 2 + 2000);
    expect_taken(first, 3, 0);
    expect_taken(first + 3, burst, pause);
    if (first + 2 < accepted)
      $display("node-stream: %s: N2 lane 0 at %s, expected %s, largest gap %0d cycles%s", name,
               at_text(lane0_at[first + 2]), at_text(expected_at[first + 2]), scenario_gap,
               (scenario_gap_node >= 0) ? $sformatf(" at N%0d", scenario_gap_node) : "");
  endtask

  task automatic stream_scenario(string name, int count);
    int first;
    start_scenario(name);
    first = accepted;
    queue_node(1);
    for (int i = 1; i < count; i++)
      queue_node(0);
    drain((count + 8) * NODE_CYCLES * 2 + 2000);
    expect_taken(first, (count < QUEUE_NODES) ? count : QUEUE_NODES, 0);
  endtask

  // Bursts of 1 to 90 nodes, presented in every cycle, between pauses of 1
  // to 200 cycles or one long enough to idle the block. Runs of single
  // nodes about a node's length apart bring nodes to a block that is still
  // busy with the node before, and a long burst after a short lull refills
  // the queue while nodes of the lull still wait.
  task automatic random_scenario(string name, int count);
    int burst;
    int pause;
    int idle;
    int first;
    start_scenario(name);
    idle  = (QUEUE_NODES + 2) * NODE_CYCLES + 200;
    first = queued_total;
    while (queued_total - first < count) begin
      case (draw_range(0, 5))
        0: begin
          queue_node(idle);
          for (int i = draw_range(5, 20); i > 0; i--)
            queue_node(draw_range(NODE_CYCLES - 8, NODE_CYCLES + 40));
        end
        1: begin
          queue_node(idle);
          for (int i = draw_range(1, 3); i > 1; i--)
            queue_node(0);
          queue_node(draw_range(NODE_CYCLES - 16, NODE_CYCLES + 30));
          for (int i = draw_range(30, 90); i > 1; i--)
            queue_node(0);
        end
        default: begin
          case (draw_range(0, 9))
            0, 1, 2, 3, 4: burst = draw_range(1, 3);
            5, 6, 7:       burst = draw_range(4, 20);
            default:       burst = draw_range(21, 90);
          endcase
          case (draw_range(0, 19))
            0, 1, 2, 3, 4:             pause = draw_range(1, 8);
            5, 6, 7, 8, 9, 10, 11, 12: pause = draw_range(9, NODE_CYCLES + 40);
            13, 14, 15, 16, 17:        pause = draw_range(NODE_CYCLES + 41, 200);
            default:                   pause = idle;
          endcase
          queue_node(pause);
          for (int i = 1; i < burst; i++)
            queue_node(0);
        end
      endcase
    end
    drain(count * NODE_CYCLES * 4 + 20000);
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================
  // A node has surely started by its lane 0 read, READ_TO_RESULT before its
  // lane 0 result. The queue holds at most the nodes accepted and not yet
  // started, so with 63 or fewer of those it has room and node_ready must
  // be high.
  int most_held     = 0;
  int least_held_low = -1;

  task automatic check_counts();
    int  held;
    int  next_accept;
    int  next_start;
    int  low_cycles;
    int  missing;
    longint start_at [$];

    missing = 0;
    for (int node = 0; node < accepted; node++)
      if (result_count[node] != LANES) begin
        missing++;
        if (missing <= SHOWN)
          fail($sformatf("node %0d accepted at cycle %0d: %0d of %0d results", node, accepted_at[node],
                         result_count[node], LANES));
      end
    if (results != longint'(accepted) * LANES)
      fail($sformatf("%0d results for %0d nodes", results, accepted));

    for (int node = 0; node < accepted; node++)
      start_at.push_back((lane0_at[node] < 0) ? 64'sh3FFF_FFFF_FFFF_FFFF : lane0_at[node] - READ_TO_RESULT);
    start_at.sort();

    // Nodes held in each cycle, from the acceptances and starts before it
    next_accept = 0;
    next_start  = 0;
    low_cycles  = 0;
    for (longint c = accepted_at[0]; c <= cycle; c++) begin
      while (next_accept < accepted && accepted_at[next_accept] < c)
        next_accept++;
      while (next_start < accepted && start_at[next_start] < c)
        next_start++;
      held = next_accept - next_start;
      if (held > most_held)
        most_held = held;
    end
    next_accept = 0;
    next_start  = 0;
    foreach (ready_low[i]) begin
      while (next_accept < accepted && accepted_at[next_accept] < ready_low[i])
        next_accept++;
      while (next_start < accepted && start_at[next_start] < ready_low[i])
        next_start++;
      held = next_accept - next_start;
      if (least_held_low < 0 || held < least_held_low)
        least_held_low = held;
      if (held < QUEUE_NODES) begin
        low_cycles++;
        if (low_cycles <= SHOWN)
          fail($sformatf("node_ready low at cycle %0d with at most %0d nodes accepted and not started",
                         ready_low[i], held));
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    string run;
    int    seed;
    int    burst;
    int    from;
    int    to;
    int    count;

    if (!$value$plusargs("run=%s", run))
      run = "exact";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    if (!$value$plusargs("burst=%d", burst))
      burst = 60;
    rng = rng ^ {32'(seed), 32'(seed * 7919)};
    #0.01;
    $display("node-stream: ROWS %0d, run %s, seed %0d, %0d cycles per node", ROWS, run, seed, NODE_CYCLES);
    if (dut.ROWS != ROWS)
      fail($sformatf("the design was built with ROWS %0d", dut.ROWS));

    // Both resets together
    #(RESET_NS + 5.0);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk);
    running = 1;
    load_rays();

    case (run)
      "exact":
        burst_scenario("pause 80", 80, burst);
      "pause_sweep": begin
        if (!$value$plusargs("from=%d", from))
          from = (ROWS == 1) ? 50 : 3;
        if (!$value$plusargs("to=%d", to))
          to = (ROWS == 1) ? 95 : 120;
        for (int pause = from; pause <= to; pause++)
          burst_scenario($sformatf("pause %0d", pause), pause, burst);
      end
      "stream": begin
        if (!$value$plusargs("nodes=%d", count))
          count = 100;
        stream_scenario($sformatf("stream of %0d", count), count);
      end
      "random": begin
        if (!$value$plusargs("nodes=%d", count))
          count = (ROWS == 1) ? 400 : 600;
        random_scenario($sformatf("random seed %0d", seed), count);
      end
      default:
        fail($sformatf("unknown run %s", run));
    endcase

    running = 0;
    if (accepted > 0)
      check_counts();
    $display("node-stream: ROWS %0d %s: %0d nodes, %0d results, %0d lane-0 results late, largest gap %0d cycles%s, lane 0 timed from the node before %0d times, from acceptance %0d times on a busy block and %0d on an idle one, most nodes held %0d, node_ready low in %0d cycles%s",
             ROWS, run, accepted, results, gap_errors, largest_gap,
             (largest_gap_at != "") ? $sformatf(" (%s)", largest_gap_at) : "", followed, busy_starts,
             idle_starts, most_held, ready_low.size(),
             (least_held_low >= 0) ? $sformatf(" with %0d or more held", least_held_low) : "");
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $fatal(1, "node-stream: BENCH FAIL (%0d errors)", error_count);
  end

  initial begin : watchdog
    #(20_000_000.0);
    $fatal(1, "node-stream: watchdog, run did not finish");
  end

endmodule
