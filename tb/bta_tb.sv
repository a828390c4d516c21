// ----------------------------------------------------------------------------
// bta_tb.sv    Self-checking top-level testbench of bta
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_tb;

  import bta_tb_model::*;
  import bta_tb_stim::*;

  // ==========================================================================
  // Build options and fixed figures
  // ==========================================================================
`ifdef BTA_ROWS
  localparam int ROWS = `BTA_ROWS;
`else
  localparam int ROWS = 1;
`endif
  localparam int     CREDITS       = 16;
  localparam int     NODES_HELD    = 66;
  localparam int     LATENCY       = 28;
  localparam int     READ_SPACING  = (ROWS == 1) ? 2 : 1;
  localparam int     READ_TO_RESULT = 18;
  localparam real    RESET_MIN_NS  = 25.0;
  localparam int     REG_TIMEOUT   = 48;
  localparam real    REG_DRIVE_NS  = 0.5;
  localparam int     MAX_VECTORS   = 8192;
  localparam longint NEVER         = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam string  VECTOR_FILE   = "tests/cases/box_vectors.hex";

  localparam logic [3:0] ADDR_CTRL      = 4'd0;
  localparam logic [3:0] ADDR_STATUS    = 4'd1;
  localparam logic [3:0] ADDR_CONFLICTS = 4'd2;

  typedef enum int {CREDIT_NOW, CREDIT_HOLD, CREDIT_RANDOM, CREDIT_SLOW} credit_mode_t;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic          clk       = 1'b0;
  logic          rst_n     = 1'b0;
  logic          clk_reg   = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          node_valid;
  wire           node_ready;
  logic [4:0]    node_group;
  logic [15:0]   node_tag;
  logic [511:0]  node_data;
  logic          ray_valid;
  wire           ray_ready;
  logic [9:0]    ray_slot;
  logic [255:0]  ray_data;
  logic          tmax_valid;
  wire           tmax_ready;
  logic [9:0]    tmax_slot;
  logic [63:0]   tmax_data;
  wire           res_valid;
  logic          res_credit;
  wire  [9:0]    res_slot;
  wire  [15:0]   res_tag;
  wire  [7:0]    res_hit;
  wire  [23:0]   res_order;
  wire  [15:0]   res_dist;
  logic          reg_req;
  wire           reg_ack;
  logic          reg_write;
  logic [3:0]    reg_addr;
  logic [31:0]   reg_wdata;
  wire  [31:0]   reg_rdata;
  logic          test_mode;
  logic          scan_en;
  logic [32:0]   scan_in;
  wire  [32:0]   scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================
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
  // Run options
  // ==========================================================================
  string  test_name;
  string  sweep;
  int     seed;
  int     node_count;
  int     verbose;
  real    period_ns;
  real    clk_half_ns;
  real    clk_period_ns;
  real    reg_half_ns;
  real    reg_period_ns;
  real    reg_start_ns;
  logic [63:0] rng_stim;
  logic [63:0] rng_node;
  logic [63:0] rng_ray;
  logic [63:0] rng_tmax;
  logic [63:0] rng_credit;
  logic [63:0] rng_reg;

  function automatic int name_hash(string text);
    int value;
    value = 17;
    for (int i = 0; i < text.len(); i++)
      value = (value * 31 + int'(text[i])) & 32'h7FFF_FFFF;
    return value;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The register clock runs a few picoseconds off 5.0 ns and starts at a
  // seed-dependent offset, so its phase to clk differs between runs and
  // drifts within each run.
  task automatic read_options();
    int hash;
    int drift_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    if (!$value$plusargs("nodes=%d", node_count))
      node_count = 0;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "";

    hash          = name_hash({test_name, sweep}) ^ (seed * 7919);
    drift_ps      = 2 * (1 + (hash % 11));
    if ((hash / 11) % 2 == 1)
      drift_ps = -drift_ps;
    clk_half_ns   = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_period_ns = 2.0 * clk_half_ns;
    reg_half_ns   = 2.5 + real'(drift_ps) / 2000.0;
    reg_period_ns = 2.0 * reg_half_ns;
    reg_start_ns  = real'((hash / 23) % 5000) / 1000.0;
    rng_stim      = 64'h1234_5678_0000_0000 ^ {32'(seed), 32'(hash)};
    rng_node      = 64'h0BAD_F00D_0000_0001 ^ {32'(hash), 32'(seed)};
    rng_ray       = 64'h0BAD_F00D_0000_0002 ^ {32'(hash), 32'(seed)};
    rng_tmax      = 64'h0BAD_F00D_0000_0004 ^ {32'(hash), 32'(seed)};
    rng_credit    = 64'h5EED_0000_CAFE_0003 ^ {32'(seed), 32'(hash)};
    rng_reg       = 64'h7777_0000_1111_0005 ^ {32'(hash), 32'(seed)};
  endtask

  task automatic start_clocks();
    fork
      forever #(clk_half_ns) clk = ~clk;
      begin
        #(reg_start_ns);
        forever #(reg_half_ns) clk_reg = ~clk_reg;
      end
    join_none
  endtask

  // Cycle number of the coming rising edge of clk
  longint cycle = 0;
  always @(negedge clk)
    cycle <= cycle + 1;

  longint reg_cycle = 0;
  always @(negedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 40)
      $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic note(string message);
    if (verbose > 0)
      $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  typedef struct {
    int            group;
    logic [511:0]  data;
    longint        accepted;
    longint        serial;
    logic [8191:0] rays;
    logic [31:0]   seen;
    longint        first_result;
  } node_rec_t;

  typedef struct {
    longint        cycle;
    logic [255:0]  state;
  } write_event_t;

  typedef struct {
    longint        serial;
    longint        accepted;
    longint        first_result;
    longint        last_result;
  } done_rec_t;

  node_rec_t     nodes[int];
  done_rec_t     done_log[$];
  logic [255:0]  ray_state[1024];
  bit            ray_known[1024];
  longint        last_write[1024];
  longint        ray_taken_at[1024];
  longint        tmax_taken_at[1024];
  write_event_t  write_log[1024][$];
  result_t       hand_expect[int];
  bit            hand_checked[int];

  longint  accepted_nodes   = 0;
  longint  completed_nodes  = 0;
  longint  result_count     = 0;
  longint  late_seen        = 0;
  longint  flushed_nodes    = 0;
  longint  writes_accepted  = 0;
  longint  bank_writes[4]   = '{0, 0, 0, 0};
  longint  exact_checked    = 0;
  longint  exact_hits       = 0;
  longint  last_result_at   = 0;
  longint  last_node_at     = 0;
  int      latency_tag      = -1;
  int      latency_delay[32];
  bit      exact_checks     = 0;
  bit      exact_directed   = 0;

  // Writes surely waiting before the macros
  longint  earliest_grant[4] = '{0, 0, 0, 0};
  longint  credit_free[4][4];
  longint  waiting_from      = NEVER;
  longint  waiting_to        = -1;
  longint  last_taken_at     = NEVER;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // A pin change between edges c and c+1 reaches the flops at edge c+3, so a
  // registered output follows from edge c+4 on.
  bit      core_pin_low     = 0;
  bit      core_live        = 0;
  longint  core_quiet_from  = NEVER;
  longint  core_quiet_to    = NEVER;
  longint  core_fall_cycle  = NEVER;
  longint  core_rise_cycle  = NEVER;
  int      core_resets      = 0;
  bit      reg_pin_low      = 0;
  bit      reg_live         = 0;
  longint  reg_quiet_from   = NEVER;
  longint  reg_quiet_to     = NEVER;
  longint  reg_rise_cycle   = NEVER;
  int      reg_resets       = 0;

  function automatic bit core_in_quiet();
    return (cycle >= core_quiet_from) && (cycle <= core_quiet_to);
  endfunction

  // ==========================================================================
  // Result receiver
  // ==========================================================================
  credit_mode_t credit_mode     = CREDIT_NOW;
  int           credit_pct      = 50;
  int           credit_interval = 7;
  bit           r3_pulses       = 0;
  int           r3_left         = 0;
  longint       taken           = 0;
  longint       presented       = 0;
  longint       owed            = 0;

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================
  typedef struct {
    int            tag;
    int            group;
    logic [511:0]  data;
    longint        not_before;
  } node_item_t;

  typedef struct {
    int            slot;
    logic [255:0]  data;
    longint        not_before;
  } write_item_t;

  node_item_t    node_queue[$];
  write_item_t   ray_queue[$];
  write_item_t   tmax_queue[$];
  int            node_gap_pct   = 0;
  int            write_gap_pct  = 0;
  bit            junk_when_idle = 0;
  int            next_tag       = 0;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  function automatic void record_write(int slot, logic [255:0] state, bit update);
    write_event_t event_entry;
    ray_state[slot]  = state;
    if (!update)
      ray_known[slot] = 1;
    last_write[slot] = cycle;
    event_entry.cycle = cycle;
    event_entry.state = state;
    write_log[slot].push_back(event_entry);
    if (write_log[slot].size() > 8)
      prune_log(slot);
    writes_accepted++;
    bank_writes[slot % 4]++;
  endfunction

  // Earliest cycles of the ordering rules. A pair taken in cycle a moves on
  // from the pins in a + 1 at the earliest, and only once every bank it
  // names has a free credit for each of its writes there. A write is granted
  // the bank two cycles after its move at the earliest, in order, one write
  // a cycle in each bank, and its credit is free again three cycles after
  // the grant. Each write surely waits from a + 1 until the cycle before its
  // grant, and the spans of all writes are merged while they touch. An
  // update and a load to one slot in one cycle count as one write, as the
  // block may merge them.
  function automatic void track_waiting(bit update, int update_slot, bit load, int load_slot);
    int     bank_of[2];
    int     credit_of[2];
    int     writes;
    longint move;
    longint grant;

    writes = 0;
    if (update) begin
      bank_of[writes] = update_slot % 4;
      writes++;
    end
    if (load && !(update && load_slot == update_slot)) begin
      bank_of[writes] = load_slot % 4;
      writes++;
    end
    if (writes == 0)
      return;

    // Credits that come back first
    move = cycle + 1;
    for (int i = 0; i < writes; i++) begin
      credit_of[i] = -1;
      for (int k = 0; k < 4; k++)
        if ((i == 0 || bank_of[0] != bank_of[i] || credit_of[0] != k) &&
            (credit_of[i] < 0 ||
             credit_free[bank_of[i]][k] < credit_free[bank_of[i]][credit_of[i]]))
          credit_of[i] = k;
      if (credit_free[bank_of[i]][credit_of[i]] > move)
        move = credit_free[bank_of[i]][credit_of[i]];
    end

    for (int i = 0; i < writes; i++) begin
      grant = move + 2;
      if (grant <= earliest_grant[bank_of[i]])
        grant = earliest_grant[bank_of[i]] + 1;
      earliest_grant[bank_of[i]]            = grant;
      credit_free[bank_of[i]][credit_of[i]] = grant + 3;
      if (cycle + 1 > waiting_to + 1)
        waiting_from = cycle + 1;
      if (grant - 1 > waiting_to)
        waiting_to = grant - 1;
    end
    last_taken_at = cycle;
  endfunction

  function automatic void clear_waiting();
    earliest_grant = '{0, 0, 0, 0};
    for (int bank = 0; bank < 4; bank++)
      credit_free[bank] = '{0, 0, 0, 0};
    waiting_from = NEVER;
    waiting_to   = -1;
  endfunction

  function automatic void prune_log(int slot);
    longint oldest;
    oldest = NEVER;
    foreach (nodes[tag])
      if (nodes[tag].accepted < oldest)
        oldest = nodes[tag].accepted;
    while (write_log[slot].size() > 0 && write_log[slot][0].cycle <= oldest)
      void'(write_log[slot].pop_front());
    if (nodes.size() == 0)
      write_log[slot].delete();
  endfunction

  task automatic accept_node();
    node_rec_t rec;
    int        group;
    group = int'(node_group);
    for (int lane = 0; lane < 32; lane++)
      if (!ray_known[group * 32 + lane])
        fail($sformatf("testbench sent a node on group %0d with lane %0d unknown", group, lane));
    if (nodes.exists(int'(node_tag)))
      fail($sformatf("testbench reused tag %0d while outstanding", node_tag));
    rec.group        = group;
    rec.data         = node_data;
    rec.accepted     = cycle;
    rec.serial       = accepted_nodes;
    rec.seen         = 32'd0;
    rec.first_result = NEVER;
    for (int lane = 0; lane < 32; lane++)
      rec.rays[256*lane +: 256] = ray_state[group * 32 + lane];
    nodes[int'(node_tag)] = rec;
    accepted_nodes++;
    last_node_at = cycle;
  endtask

  function automatic string result_text(result_t r);
    return $sformatf("hit %02h order %06h dist %04h", r.hit, r.order, r.distance);
  endfunction

  task automatic exact_check(logic [511:0] node, logic [255:0] ray, result_t got,
                             int first_entry, int tag, int slot);
    logic [7:0]       exact_hit;
    logic [7:0]       entry_finite;
    logic [8*640-1:0] entry_all;
    int               first;
    if (!exact_test(node, ray, exact_hit, entry_finite, entry_all))
      return;
    exact_checked++;
    if (exact_hit != 0)
      exact_hits++;
    if ((exact_hit & ~got.hit) != 8'd0)
      fail($sformatf("tag %0d slot %0d: exact hit %02h reported as a miss (%s)",
                     tag, slot, exact_hit, result_text(got)));
    if (got.hit != 8'd0 && first_entry > -MAXW) begin
      first = int'(got.order[2:0]);
      if (entry_finite[first] && dist_exact(got.distance) > exact_t'(entry_all[640*first +: 640]))
        fail($sformatf("tag %0d slot %0d: res_dist %04h above the exact entry of child %0d",
                       tag, slot, got.distance, first));
    end
  endtask

  task automatic check_result();
    int           tag;
    int           slot;
    int           lane;
    node_rec_t    rec;
    result_t      got;
    result_t      expected;
    result_t      candidate;
    logic [255:0] matched;
    int           first_entry;
    int           candidate_entry;
    bit           match;

    tag  = int'(res_tag);
    slot = int'(res_slot);
    lane = slot % 32;
    got.hit      = res_hit;
    got.order    = res_order;
    got.distance = res_dist;
    result_count++;
    last_result_at = cycle;

    if (!nodes.exists(tag)) begin
      fail($sformatf("result for tag %0d slot %0d with no outstanding node", tag, slot));
      return;
    end
    rec = nodes[tag];
    if (slot / 32 != rec.group) begin
      fail($sformatf("tag %0d: result slot %0d outside group %0d", tag, slot, rec.group));
      return;
    end
    if (rec.seen[lane]) begin
      fail($sformatf("tag %0d: second result for slot %0d", tag, slot));
      return;
    end

    // Case 2 of the ordering table allows any write accepted after the node
    // and before the slot's read, which is at least 18 cycles before its
    // result.
    matched  = rec.rays[256*lane +: 256];
    expected = box_test_entry(rec.data, matched, first_entry);
    match    = (got == expected);
    if (!match)
      for (int i = 0; i < write_log[slot].size(); i++) begin
        if (write_log[slot][i].cycle > rec.accepted &&
            write_log[slot][i].cycle <= cycle - READ_TO_RESULT) begin
          candidate = box_test_entry(rec.data, write_log[slot][i].state, candidate_entry);
          if (got == candidate) begin
            match       = 1;
            matched     = write_log[slot][i].state;
            first_entry = candidate_entry;
            late_seen++;
            break;
          end
        end
      end
    if (!match)
      fail($sformatf("tag %0d slot %0d: got %s, expected %s", tag, slot,
                     result_text(got), result_text(expected)));

    if (hand_expect.exists(tag * 32 + lane)) begin
      hand_checked[tag * 32 + lane] = 1;
      if (got != hand_expect[tag * 32 + lane])
        fail($sformatf("tag %0d slot %0d: got %s, directed case expects %s", tag, slot,
                       result_text(got), result_text(hand_expect[tag * 32 + lane])));
    end
    if (exact_checks && (!exact_directed || hand_expect.exists(tag * 32 + lane)))
      exact_check(rec.data, matched, got, first_entry, tag, slot);
    if (tag == latency_tag)
      latency_delay[lane] = int'(cycle - rec.accepted);

    rec.seen[lane] = 1'b1;
    if (rec.first_result == NEVER)
      rec.first_result = cycle;
    if (rec.seen == 32'hFFFF_FFFF) begin
      done_rec_t done;
      done.serial       = rec.serial;
      done.accepted     = rec.accepted;
      done.first_result = rec.first_result;
      done.last_result  = cycle;
      done_log.push_back(done);
      nodes.delete(tag);
      completed_nodes++;
    end else begin
      nodes[tag] = rec;
    end
  endtask

  // A core reset drops every node in the block. Writes near the reset may or
  // may not be applied, so their slots are unknown until loaded again.
  function automatic void flush_core();
    flushed_nodes += nodes.size();
    nodes.delete();
    clear_waiting();
    for (int slot = 0; slot < 1024; slot++) begin
      write_log[slot].delete();
      if (last_write[slot] >= core_fall_cycle - 64)
        ray_known[slot] = 0;
    end
  endfunction

  // ==========================================================================
  // Core-domain monitor and result receiver
  // ==========================================================================
  always @(posedge clk) begin : core_monitor
    bit quiet;
    bit active;
    bit give;

    if (rst_n !== 1'b1 && !core_pin_low) begin
      core_pin_low    = 1;
      core_fall_cycle = cycle - 1;
      core_quiet_from = cycle + 3;
      core_quiet_to   = NEVER;
    end else if (rst_n === 1'b1 && core_pin_low) begin
      core_pin_low    = 0;
      core_rise_cycle = cycle - 1;
      core_quiet_to   = cycle + 2;
      r3_left         = r3_pulses ? 2 : 0;
    end
    if (cycle == core_quiet_from) begin
      core_live = 1;
      core_resets++;
      flush_core();
    end
    quiet  = core_in_quiet();
    active = (rst_n === 1'b1);

    if (!active) begin
      taken     = 0;
      presented = 0;
      owed      = 0;
    end

    if (quiet) begin
      if (node_ready !== 1'b0 || ray_ready !== 1'b0 || tmax_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset: ready %b%b%b res_valid %b while in reset",
                       node_ready, ray_ready, tmax_ready, res_valid));
    end else if (core_live) begin
      if ($isunknown({node_ready, ray_ready, tmax_ready, res_valid}))
        fail($sformatf("unknown control output: ready %b%b%b res_valid %b",
                       node_ready, ray_ready, tmax_ready, res_valid));

      // Update is the older of two writes accepted in one cycle
      if (tmax_valid === 1'b1 && tmax_ready === 1'b1) begin
        record_write(int'(tmax_slot), {tmax_data, ray_state[tmax_slot][191:0]}, 1);
        tmax_taken_at[tmax_slot] = cycle;
      end
      if (ray_valid === 1'b1 && ray_ready === 1'b1) begin
        record_write(int'(ray_slot), ray_data, 0);
        ray_taken_at[ray_slot] = cycle;
      end
      track_waiting(tmax_valid === 1'b1 && tmax_ready === 1'b1, int'(tmax_slot),
                    ray_valid === 1'b1 && ray_ready === 1'b1, int'(ray_slot));
      if (node_valid === 1'b1 && node_ready === 1'b1)
        accept_node();

      if (res_valid === 1'b1) begin
        if ($isunknown({res_slot, res_tag, res_hit, res_order, res_dist}))
          fail("unknown result fields with res_valid");
        if (active) begin
          if (taken - presented >= CREDITS)
            fail($sformatf("result with every receiver slot full (taken %0d, returned %0d)",
                           taken, presented));
          taken++;
          owed++;
        end
        check_result();
      end
    end

    // Credit pulses in the two cycles after release fall in the core's reset
    if (active && res_credit === 1'b1) begin
      if (r3_left > 0)
        r3_left--;
      else
        presented++;
    end else if (active && r3_left > 0) begin
      r3_left--;
    end
    if (presented > taken)
      fail("testbench returned more credits than it took");

    give = 0;
    if (!active) begin
      give = r3_pulses;
    end else if (r3_left > 0) begin
      give = 1;
    end else if (owed > 0) begin
      case (credit_mode)
        CREDIT_NOW:    give = 1;
        CREDIT_HOLD:   give = 0;
        CREDIT_RANDOM: give = (rng_step(rng_credit) % 100) < credit_pct;
        CREDIT_SLOW:   give = (cycle % credit_interval) == 0;
        default:       give = 0;
      endcase
      if (give)
        owed--;
    end
    res_credit <= give;
  end

  // ==========================================================================
  // Core-domain drivers
  // ==========================================================================
  always @(posedge clk) begin : node_driver
    if (node_valid === 1'b1 && node_ready === 1'b1 && node_queue.size() > 0)
      void'(node_queue.pop_front());
    if (node_queue.size() > 0 && node_queue[0].not_before <= cycle + 1 &&
        (rng_step(rng_node) % 100) >= node_gap_pct) begin
      node_valid <= 1'b1;
      node_group <= 5'(node_queue[0].group);
      node_tag   <= 16'(node_queue[0].tag);
      node_data  <= node_queue[0].data;
    end else begin
      node_valid <= 1'b0;
      if (junk_when_idle) begin
        node_group <= 5'(rng_step(rng_node));
        node_tag   <= 16'(rng_step(rng_node));
        node_data  <= {16{rng_step(rng_node)}};
      end
    end
  end

  always @(posedge clk) begin : ray_driver
    if (ray_valid === 1'b1 && ray_ready === 1'b1 && ray_queue.size() > 0)
      void'(ray_queue.pop_front());
    if (ray_queue.size() > 0 && ray_queue[0].not_before <= cycle + 1 &&
        (rng_step(rng_ray) % 100) >= write_gap_pct) begin
      ray_valid <= 1'b1;
      ray_slot  <= 10'(ray_queue[0].slot);
      ray_data  <= ray_queue[0].data;
    end else begin
      ray_valid <= 1'b0;
      if (junk_when_idle) begin
        ray_slot <= 10'(rng_step(rng_ray));
        ray_data <= {8{rng_step(rng_ray)}};
      end
    end
  end

  always @(posedge clk) begin : tmax_driver
    if (tmax_valid === 1'b1 && tmax_ready === 1'b1 && tmax_queue.size() > 0)
      void'(tmax_queue.pop_front());
    if (tmax_queue.size() > 0 && tmax_queue[0].not_before <= cycle + 1 &&
        (rng_step(rng_tmax) % 100) >= write_gap_pct) begin
      tmax_valid <= 1'b1;
      tmax_slot  <= 10'(tmax_queue[0].slot);
      tmax_data  <= tmax_queue[0].data[63:0];
    end else begin
      tmax_valid <= 1'b0;
      if (junk_when_idle) begin
        tmax_slot <= 10'(rng_step(rng_tmax));
        tmax_data <= {2{rng_step(rng_tmax)}};
      end
    end
  end

`ifdef BTA_FLOOD_NO_CREDITS
  `define BTA_QUEUE_WATCH
`endif

`ifdef BTA_QUEUE_WATCH
  // ==========================================================================
  // Ray-store write queues
  // ==========================================================================
  // Built only on request, because the sign-off bench may not reach inside
  // the design and the netlists have no such names. Two pushes in one cycle
  // need two free entries.
  localparam int QUEUE_DEPTH = 4;

  int queue_peak = 0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_queue_watch
    always @(posedge clk) begin
      logic [2:0] waiting;
      logic [1:0] pushed;
      waiting = dut.u_ray_store.g_bank[bank].count_q;
      pushed  = {1'b0, dut.u_ray_store.g_bank[bank].push_update}
              + {1'b0, dut.u_ray_store.g_bank[bank].push_load};
      if (core_live && !$isunknown({waiting, pushed})) begin
        assert (int'(waiting) + int'(pushed) <= QUEUE_DEPTH)
          else fail($sformatf("bank %0d write queue written when full: %0d waiting, %0d pushed",
                              bank, waiting, pushed));
        if (int'(waiting) > queue_peak)
          queue_peak = int'(waiting);
      end
    end
  end
`endif

  // ==========================================================================
  // Register port: monitor and master
  // ==========================================================================
  bit           reg_busy       = 0;
  bit           reg_prev_ack   = 0;
  bit           reg_prev_req   = 0;
  logic [31:0]  reg_prev_rdata = 32'd0;
  real          reg_edge_time  = -1.0;
  real          reg_req_time   = 0.0;
  real          reg_ack_time   = 0.0;
  real          reg_done_time  = 0.0;
  longint       reg_req_cycle  = 0;
  longint       reg_ack_cycle  = 0;
  longint       reg_accesses   = 0;

  always @(posedge clk_reg) begin : reg_monitor
    bit quiet;
    reg_edge_time = $realtime;
    if (rst_reg_n !== 1'b1 && !reg_pin_low) begin
      reg_pin_low    = 1;
      reg_quiet_from = reg_cycle + 3;
      reg_quiet_to   = NEVER;
    end else if (rst_reg_n === 1'b1 && reg_pin_low) begin
      reg_pin_low    = 0;
      reg_rise_cycle = reg_cycle - 1;
      reg_quiet_to   = reg_cycle + 2;
    end
    if (reg_cycle == reg_quiet_from) begin
      reg_live = 1;
      reg_resets++;
    end
    quiet = (reg_cycle >= reg_quiet_from) && (reg_cycle <= reg_quiet_to);

    if (quiet) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("register reset: reg_ack %b while in reset", reg_ack));
    end else if (reg_live && !reg_pin_low) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_prev_ack && !reg_prev_req)
        fail($sformatf("reg_ack rose with no request (register reset released at edge %0d)",
                       reg_rise_cycle));
      if (reg_ack === 1'b0 && reg_prev_ack && reg_prev_req)
        fail("reg_ack fell while the request was held");
      if (reg_ack === 1'b1 && reg_prev_ack && reg_rdata !== reg_prev_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                       reg_prev_rdata, reg_rdata));
      if (reg_ack === 1'b1 && reg_write === 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h during a write acknowledge", reg_rdata));
    end
    reg_prev_ack   = (reg_ack === 1'b1) && !quiet;
    reg_prev_req   = (reg_req === 1'b1);
    reg_prev_rdata = reg_rdata;
  end

  // Every register-port output is launched from a clk_reg register, so in a
  // zero-delay simulation it changes only at a rising edge of clk_reg.
  always @(reg_ack or reg_rdata) begin : reg_launch_check
    if (reg_live && $realtime != reg_edge_time)
      fail($sformatf("register port output changed at %0t, off the clk_reg edge", $realtime));
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  // One process runs every access, and the tests queue requests to it. A
  // request is raised half a nanosecond after the next clk_reg edge.
  typedef struct {
    bit           write;
    logic [3:0]   addr;
    logic [31:0]  wdata;
    int           id;
  } reg_request_t;

  reg_request_t reg_requests[$];
  logic [31:0]  reg_results[int];
  bit           reg_completed[int];
  int           reg_next_id = 0;

  // The master acts a fixed time after each clk_reg edge: it reads the
  // outputs that edge launched and drives inputs for the next one.
  task automatic reg_step();
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
  endtask

  initial begin : reg_master
    reg_request_t request;
    int           waited;
    bit           done;
    logic [31:0]  rdata;
    forever begin
      reg_step();
      if (reg_requests.size() == 0)
        continue;
      request  = reg_requests.pop_front();
      reg_busy = 1;
      done     = 0;
      rdata    = 32'd0;
      if (rst_reg_n === 1'b1) begin
        reg_write     = request.write;
        reg_addr      = request.addr;
        reg_wdata     = request.wdata;
        reg_req       = 1'b1;
        reg_req_time  = $realtime;
        reg_req_cycle = cycle;
        waited        = 0;
        forever begin
          reg_step();
          if (rst_reg_n !== 1'b1 || reg_ack === 1'b1)
            break;
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("register %0s of address %0d: no acknowledge",
                           request.write ? "write" : "read", request.addr));
            break;
          end
        end
        if (rst_reg_n === 1'b1 && reg_ack === 1'b1) begin
          reg_ack_time  = $realtime;
          reg_ack_cycle = cycle;
          rdata         = reg_rdata;
          done          = 1;
        end
        reg_req = 1'b0;
        waited  = 0;
        while (done && rst_reg_n === 1'b1 && reg_ack !== 1'b0) begin
          reg_step();
          waited++;
          if (waited > REG_TIMEOUT) begin
            fail("reg_ack held high after the request fell");
            break;
          end
        end
        if (done) begin
          reg_accesses++;
          reg_done_time = $realtime;
        end
      end
      reg_results[request.id]   = rdata;
      reg_completed[request.id] = done;
      reg_busy = 0;
    end
  end

  // done is 0 when a register-port reset dropped the access
  task automatic reg_access(input bit write, input logic [3:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    reg_request_t request;
    request.write = write;
    request.addr  = addr;
    request.wdata = wdata;
    request.id    = reg_next_id;
    reg_next_id++;
    reg_requests.push_back(request);
    while (!reg_completed.exists(request.id))
      @(posedge clk_reg);
    rdata = reg_results[request.id];
    done  = reg_completed[request.id];
    reg_results.delete(request.id);
    reg_completed.delete(request.id);
  endtask

  // Raises the request so that the first clk_reg edge after the register
  // reset ends takes it
  task automatic reg_access_after_reset(input bit write, input logic [3:0] addr,
                                        input logic [31:0] wdata, output logic [31:0] rdata,
                                        output bit done);
    wait (rst_reg_n === 1'b1);
    @(posedge clk_reg);
    #0.01;
    reg_access(write, addr, wdata, rdata, done);
  endtask

  task automatic reg_write_word(logic [3:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit          done;
    reg_access(1, addr, value, rdata, done);
    if (!done)
      fail($sformatf("register write of address %0d dropped", addr));
  endtask

  task automatic reg_read_word(input logic [3:0] addr, output logic [31:0] value);
    bit done;
    reg_access(0, addr, 32'd0, value, done);
    if (!done)
      fail($sformatf("register read of address %0d dropped", addr));
  endtask

  task automatic reg_expect(logic [3:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================
  function automatic logic [31:0] rand32();
    return rng_step(rng_stim);
  endfunction

  function automatic int rand_range(int low, int high);
    return stim_range(rng_stim, low, high);
  endfunction

  function automatic bit chance(int percent);
    return stim_chance(rng_stim, percent);
  endfunction

  function automatic real rand_real(real low, real high);
    return stim_real(rng_stim, low, high);
  endfunction

  function automatic logic [511:0] new_node(node_style_t style);
    return gen_node(rng_stim, style);
  endfunction

  function automatic logic [255:0] new_ray(ray_style_t style);
    return gen_ray(rng_stim, style);
  endfunction

  function automatic logic [63:0] new_interval();
    return gen_interval(rng_stim);
  endfunction

  function automatic ray_style_t new_style();
    return mixed_style(rng_stim);
  endfunction

  function automatic logic [511:0] new_ladder_node();
    return gen_ladder_node(rng_stim);
  endfunction

  function automatic logic [255:0] new_ladder_ray();
    return gen_ladder_ray(rng_stim);
  endfunction

  function automatic logic [63:0] new_ladder_interval();
    return gen_ladder_interval(rng_stim);
  endfunction

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic push_node(int group, logic [511:0] data, output int tag,
                           input longint not_before = 0);
    node_item_t item;
    next_tag        = (next_tag + 1) % 65536;
    item.tag        = next_tag;
    item.group      = group;
    item.data       = data;
    item.not_before = not_before;
    node_queue.push_back(item);
    tag = item.tag;
  endtask

  task automatic push_random_node(int group, node_style_t style);
    int tag;
    push_node(group, new_node(style), tag);
  endtask

  task automatic push_ray(int slot, logic [255:0] data, input longint not_before = 0);
    write_item_t item;
    item.slot       = slot;
    item.data       = data;
    item.not_before = not_before;
    ray_queue.push_back(item);
  endtask

  task automatic push_tmax(int slot, logic [63:0] data, input longint not_before = 0);
    write_item_t item;
    item.slot       = slot;
    item.data       = {192'd0, data};
    item.not_before = not_before;
    tmax_queue.push_back(item);
  endtask

  task automatic load_group(int group, ray_style_t style);
    for (int lane = 0; lane < 32; lane++)
      push_ray(group * 32 + lane, new_ray(style));
  endtask

  task automatic wait_writes_done(int timeout);
    int waited;
    waited = 0;
    while (ray_queue.size() > 0 || tmax_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("writes not accepted after %0d cycles (%0d loads, %0d updates left)",
                       timeout, ray_queue.size(), tmax_queue.size()));
        ray_queue.delete();
        tmax_queue.delete();
        return;
      end
    end
  endtask

  // Waits until every queued node is accepted and has given all its results
  task automatic wait_drain(int timeout);
    int waited;
    waited = 0;
    while (node_queue.size() > 0 || ray_queue.size() > 0 || tmax_queue.size() > 0 ||
           nodes.size() > 0 || owed > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("no drain after %0d cycles: %0d nodes queued, %0d outstanding, %0d owed",
                       timeout, node_queue.size(), nodes.size(), owed));
        node_queue.delete();
        return;
      end
    end
  endtask

  // Idle block: queue empty, no node in progress, no write pending, all credits held
  task automatic wait_idle();
    credit_mode = CREDIT_NOW;
    wait_drain(20000);
    wait_cycles(48);
  endtask

  task automatic reload_unknown(ray_style_t style);
    for (int slot = 0; slot < 1024; slot++)
      if (!ray_known[slot] && last_write[slot] != NEVER)
        push_ray(slot, new_ray(style));
    wait_writes_done(4000);
  endtask

  function automatic real edge_distance(real t, real first_edge, real period);
    real offset;
    offset = t - first_edge;
    offset = offset - period * $floor(offset / period);
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  function automatic bit clear_of_edges(real t, bit core, bit regs);
    if (core && edge_distance(t, clk_half_ns, clk_period_ns) < 0.05)
      return 0;
    if (regs && edge_distance(t, reg_start_ns + reg_half_ns, reg_period_ns) < 0.2)
      return 0;
    return 1;
  endfunction

  // Reset pulse of the given length, with both pin changes clear of the
  // clock edges of the domains they reset
  task automatic reset_pulse(bit core, bit regs, real length_ns);
    real delay;
    real length;
    length = length_ns;
    for (int attempt = 0; attempt < 400; attempt++) begin
      delay = rand_real(0.05, 5.0);
      if (clear_of_edges($realtime + delay, core, regs) &&
          clear_of_edges($realtime + delay + length, core, regs))
        break;
      if (attempt % 50 == 49)
        length = length + 0.013;
    end
    // The register master shares rst_reg_n, so its request falls with it
    #(delay);
    if (core)
      rst_n = 1'b0;
    if (regs) begin
      rst_reg_n = 1'b0;
      reg_req   = 1'b0;
    end
    #(length);
    if (core)
      rst_n = 1'b1;
    if (regs)
      rst_reg_n = 1'b1;
  endtask

  // The core reset falls 0.3 of a period into the current clk cycle, the
  // register reset clear of the clk_reg edges, and both rise clear of them
  task automatic sweep_reset(bit core, real length_ns);
    real length;
    length = length_ns;
    while (!clear_of_edges($realtime + (core ? 0.3 * clk_period_ns : 0.0) + length, core, !core))
      length = length + 0.011;
    if (!core)
      while (!clear_of_edges($realtime + length, 0, 1))
        length = length + 0.011;
    if (core) begin
      #(0.3 * clk_period_ns);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    end else begin
      while (!clear_of_edges($realtime, 0, 1))
        #(0.05);
      rst_reg_n = 1'b0;
      reg_req   = 1'b0;
      #(length);
      rst_reg_n = 1'b1;
    end
  endtask

  task automatic initial_reset();
    rst_n     = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_MIN_NS + 5.0);
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    wait_cycles(8);
    @(posedge clk_reg);
    @(posedge clk_reg);
  endtask

  // ==========================================================================
  // Directed cases from the design review and the arithmetic
  // ==========================================================================
  function automatic logic [511:0] review_r1_node();
    logic [511:0] node;
    node = '0;
    node[103:96]  = 8'd127;
    node[111:104] = 8'd127;
    node[119:112] = 8'd127;
    node[127:120] = 8'h01;
    for (int a = 0; a < 3; a++) begin
      node[128 + 8*a +: 8]      = 8'd2;
      node[128 + 24 + 8*a +: 8] = 8'd6;
    end
    return node;
  endfunction

  function automatic logic [255:0] review_r1_ray();
    logic [255:0] ray;
    ray          = '0;
    ray[63:32]   = 32'h4080_0000;
    ray[95:64]   = 32'h4080_0000;
    ray[127:96]  = 32'h3F80_0000;
    ray[159:128] = 32'h7F80_0000;
    ray[191:160] = 32'h7F80_0000;
    ray[255:224] = 32'h42C8_0000;
    return ray;
  endfunction

  function automatic logic [511:0] near_parallel_node();
    logic [511:0] node;
    node = '0;
    node[63:32]   = 32'hBF80_0000;
    node[103:96]  = 8'd120;
    node[111:104] = 8'd120;
    node[119:112] = 8'd120;
    node[127:120] = 8'h01;
    node[128 +: 8] = 8'd0;
    node[136 +: 8] = 8'd128;
    node[144 +: 8] = 8'd0;
    node[152 +: 8] = 8'd255;
    node[160 +: 8] = 8'd255;
    node[168 +: 8] = 8'd255;
    return node;
  endfunction

  function automatic logic [255:0] near_parallel_ray();
    logic [255:0] ray;
    ray          = '0;
    ray[63:32]   = 32'hB880_0000;
    ray[95:64]   = 32'h3F00_0000;
    ray[127:96]  = 32'h3F80_0000;
    ray[159:128] = 32'h4680_0000;
    ray[191:160] = 32'h7F80_0000;
    ray[255:224] = 32'h4000_0000;
    return ray;
  endfunction

  // Child 0 spans x 10 to 14 and y, z -4 to 4; the ray enters it at t = 10
  function automatic logic [511:0] order_node();
    logic [511:0] node;
    node = '0;
    node[31:0]    = 32'h4100_0000;
    node[63:32]   = 32'hC080_0000;
    node[95:64]   = 32'hC080_0000;
    node[103:96]  = 8'd127;
    node[111:104] = 8'd127;
    node[119:112] = 8'd127;
    node[127:120] = 8'h01;
    node[128 +: 8] = 8'd2;
    node[136 +: 8] = 8'd0;
    node[144 +: 8] = 8'd0;
    node[152 +: 8] = 8'd6;
    node[160 +: 8] = 8'd8;
    node[168 +: 8] = 8'd8;
    return node;
  endfunction

  function automatic logic [255:0] order_ray(logic [31:0] tmax);
    logic [255:0] ray;
    ray          = '0;
    ray[127:96]  = 32'h3F80_0000;
    ray[159:128] = 32'h42C8_0000;
    ray[191:160] = 32'h42C8_0000;
    ray[255:224] = tmax;
    return ray;
  endfunction

  // The x product is an exact tie of round to nearest even but for its lowest
  // bit. Rounded correctly, it puts child 0's near plane exactly on tmax, so a
  // product rounded to even turns the hit into a miss.
  function automatic logic [511:0] product_tie_node();
    logic [511:0] node;
    node = '0;
    node[31:0]     = 32'hBF9B_3BB9;
    node[63:32]    = 32'hC080_0000;
    node[95:64]    = 32'hC080_0000;
    node[103:96]   = 8'd120;
    node[111:104]  = 8'd127;
    node[119:112]  = 8'd127;
    node[127:120]  = 8'h01;
    node[128 +: 8] = 8'd200;
    node[152 +: 8] = 8'd240;
    node[160 +: 8] = 8'd8;
    node[168 +: 8] = 8'd8;
    return node;
  endfunction

  function automatic logic [255:0] product_tie_ray();
    logic [255:0] ray;
    ray          = '0;
    ray[127:96]  = 32'h3FDE_5A89;
    ray[159:128] = 32'h7F80_0000;
    ray[191:160] = 32'h7F80_0000;
    ray[255:224] = 32'h3F1B_8790;
    return ray;
  endfunction

  // Child 0 spans -4 to 4 on every axis around the origin, so the entry is
  // Tmin, here one or two window LSBs below zero
  function automatic logic [511:0] inside_node();
    logic [511:0] node;
    node = '0;
    for (int a = 0; a < 3; a++) begin
      node[32*a +: 32]          = 32'hC080_0000;
      node[96 + 8*a +: 8]       = 8'd127;
      node[128 + 24 + 8*a +: 8] = 8'd8;
    end
    node[127:120] = 8'h01;
    return node;
  endfunction

  function automatic logic [255:0] inside_ray(logic [31:0] tmin);
    logic [255:0] ray;
    ray          = '0;
    ray[127:96]  = 32'h3F80_0000;
    ray[159:128] = 32'h3F80_0000;
    ray[191:160] = 32'h3F80_0000;
    ray[223:192] = tmin;
    ray[255:224] = 32'h3F80_0000;
    return ray;
  endfunction

  // The hand-derived results of the directed cases guard the model
  task automatic model_self_test();
    result_t got;
    got = box_test(review_r1_node(), review_r1_ray());
    if (got.hit !== 8'h01 || got.distance !== 16'h3FFF)
      fail($sformatf("model: axis-parallel case gives %s, expected hit 01 dist 3fff",
                     result_text(got)));
    got = box_test(near_parallel_node(), near_parallel_ray());
    if (got.hit !== 8'h01 || got.distance !== 16'h3F70)
      fail($sformatf("model: nearly parallel case gives %s, expected hit 01 dist 3f70",
                     result_text(got)));
    got = box_test(product_tie_node(), product_tie_ray());
    if (got.hit !== 8'h01 || got.distance !== 16'h3F1B)
      fail($sformatf("model: product tie case gives %s, expected hit 01 dist 3f1b",
                     result_text(got)));
    got = box_test(inside_node(), inside_ray(32'hB600_0000));
    if (got.hit !== 8'h01 || got.distance !== 16'hB600)
      fail($sformatf("model: tmin of -1 LSB gives %s, expected hit 01 dist b600",
                     result_text(got)));
    got = box_test(inside_node(), inside_ray(32'hB680_0000));
    if (got.hit !== 8'h01 || got.distance !== 16'hB680)
      fail($sformatf("model: tmin of -2 LSB gives %s, expected hit 01 dist b680",
                     result_text(got)));
    got = box_test(order_node(), order_ray(32'h42C8_0000));
    if (got.hit !== 8'h01)
      fail($sformatf("model: order case with tmax 100 gives %s", result_text(got)));
    got = box_test(order_node(), order_ray(32'h4040_0000));
    if (got.hit !== 8'h00)
      fail($sformatf("model: order case with tmax 3 gives %s", result_text(got)));
  endtask

  // ==========================================================================
  // Vector file
  // ==========================================================================
  logic [815:0] vectors[MAX_VECTORS];
  int           vector_count = 0;

  task automatic load_vectors();
    int fd;
    vector_count = 0;
    fd = $fopen(VECTOR_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("%s is missing, so the model cannot be checked against it", VECTOR_FILE));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(VECTOR_FILE, vectors);
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1)
      vector_count++;
    if (vector_count == 0)
      fail($sformatf("%s holds no vector", VECTOR_FILE));
    if (vector_count == MAX_VECTORS)
      fail($sformatf("%s may hold more than the %0d vectors read", VECTOR_FILE, MAX_VECTORS));
    $display("vectors: %0d read from %s", vector_count, VECTOR_FILE);
  endtask

  task automatic check_model_vectors();
    result_t got;
    result_t expected;
    int      mismatches;
    mismatches = 0;
    for (int i = 0; i < vector_count; i++) begin
      expected.hit      = vectors[i][47:40];
      expected.order    = vectors[i][39:16];
      expected.distance = vectors[i][15:0];
      got = box_test(vectors[i][815:304], vectors[i][303:48]);
      if (got != expected) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("model against vector %0d: %s, file has %s", i,
                         result_text(got), result_text(expected)));
      end
    end
    $display("vectors: model checked on %0d, %0d mismatches", vector_count, mismatches);
  endtask

  // Each vector's ray sits in one lane of a group and its node is tested
  // on that group, so every vector gives one directed result
  task automatic vectors_through_dut(int group, int limit);
    int count;
    int tag;
    count          = (vector_count < limit) ? vector_count : limit;
    exact_directed = 1;
    for (int base = 0; base < count; base += 32) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (base + lane < count)
          push_ray(group * 32 + lane, vectors[base + lane][303:48]);
        else
          push_ray(group * 32 + lane, new_ray(RAY_NORMAL));
      end
      wait_writes_done(2000);
      for (int lane = 0; lane < 32 && base + lane < count; lane++) begin
        result_t expected;
        push_node(group, vectors[base + lane][815:304], tag);
        expected.hit      = vectors[base + lane][47:40];
        expected.order    = vectors[base + lane][39:16];
        expected.distance = vectors[base + lane][15:0];
        hand_expect[tag * 32 + lane] = expected;
      end
      wait_drain(40000);
    end
    exact_directed = 0;
    $display("vectors: %0d driven through the block", count);
  endtask

  // ==========================================================================
  // Idle-block latency
  // ==========================================================================
  task automatic latency_check(int group);
    int tag;
    wait_idle();
    for (int lane = 0; lane < 32; lane++)
      latency_delay[lane] = -1;
    push_node(group, new_node(NODE_NORMAL), tag);
    latency_tag = tag;
    wait_drain(2000);
    latency_tag = -1;

    // One row reads a ray every other cycle, two or three rows every cycle
    for (int lane = 0; lane < 32; lane++)
      if (latency_delay[lane] != LATENCY + READ_SPACING * lane)
        fail($sformatf("idle latency of lane %0d is %0d cycles with %0d rows, expected %0d",
                       lane, latency_delay[lane], ROWS, LATENCY + READ_SPACING * lane));
    $display("latency: %0d rows, lane 0 at n+%0d, lane 31 at n+%0d", ROWS,
             latency_delay[0], latency_delay[31]);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_arith();
    int tag;

    model_self_test();
    load_vectors();
    check_model_vectors();
    initial_reset();

    for (int group = 0; group < 4; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(2000);

    // Axis-parallel ray of the review, the nearly parallel finite axis, a
    // product tie and a negative tmin of one and two window LSBs
    push_ray(4 * 32 + 0, review_r1_ray());
    push_ray(4 * 32 + 1, near_parallel_ray());
    push_ray(4 * 32 + 2, product_tie_ray());
    push_ray(4 * 32 + 3, inside_ray(32'hB600_0000));
    push_ray(4 * 32 + 4, inside_ray(32'hB680_0000));
    for (int lane = 5; lane < 32; lane++)
      push_ray(4 * 32 + lane, new_ray(RAY_AXIS));
    wait_writes_done(2000);
    for (int i = 0; i < 4; i++)
      push_random_node(4, NODE_GRID);
    push_node(4, review_r1_node(), tag);
    hand_expect[tag * 32 + 0] = '{8'h01, identity_order(), 16'h3FFF};
    push_node(4, near_parallel_node(), tag);
    hand_expect[tag * 32 + 1] = '{8'h01, identity_order(), 16'h3F70};
    push_node(4, product_tie_node(), tag);
    hand_expect[tag * 32 + 2] = '{8'h01, identity_order(), 16'h3F1B};
    push_node(4, inside_node(), tag);
    hand_expect[tag * 32 + 3] = '{8'h01, identity_order(), 16'hB600};
    hand_expect[tag * 32 + 4] = '{8'h01, identity_order(), 16'hB680};
    wait_drain(4000);

    if (vector_count > 0)
      vectors_through_dut(8, (node_count > 0) ? node_count : MAX_VECTORS);
  endtask

  task automatic test_workload();
    int     nodes_sent;
    int     first_window;
    int     last_window;
    longint first_at;
    longint last_at;
    real    cycles_per_node;
    real    limit;

    nodes_sent   = (node_count > 0) ? node_count : 96;
    initial_reset();
    for (int group = 0; group < 8; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    latency_check(0);
    latency_check(5);

    wait_idle();
    first_window = int'(accepted_nodes) + nodes_sent / 6;
    last_window  = int'(accepted_nodes) + nodes_sent - nodes_sent / 6;
    for (int i = 0; i < nodes_sent; i++)
      push_random_node(i % 8, NODE_NORMAL);
    wait_drain(nodes_sent * 80 + 2000);

    first_at     = NEVER;
    last_at      = NEVER;
    foreach (done_log[i]) begin
      if (done_log[i].serial == first_window)
        first_at = done_log[i].first_result;
      if (done_log[i].serial == last_window)
        last_at = done_log[i].first_result;
    end
    if (first_at == NEVER || last_at == NEVER) begin
      fail("workload: measurement window not complete");
      return;
    end
    cycles_per_node = real'(last_at - first_at) / real'(last_window - first_window);
    $display("workload: nodes %0d to %0d of the stream measured", first_window, last_window);
    $display("FIGURE cycles_per_node %0.3f", cycles_per_node);
    limit = (ROWS == 1) ? 64.0 : 32.0;
    if (cycles_per_node > limit)
      fail($sformatf("workload: %0.3f cycles per node, limit %0.1f", cycles_per_node, limit));
  endtask

  // Background register reads during traffic
  bit reg_background = 0;

  task automatic background_reads();
    logic [31:0] value;
    logic [31:0] last_conflicts[4];
    bit          done;
    for (int bank = 0; bank < 4; bank++)
      last_conflicts[bank] = 32'd0;
    while (reg_background) begin
      int addr;
      addr = int'(rng_step(rng_reg) % 6);
      reg_access(0, 4'(addr), 32'd0, value, done);
      if (!done)
        continue;
      if (addr == 1 && (value[31:8] != 0 || value[6:0] > NODES_HELD))
        fail($sformatf("STATUS reads %08h during traffic", value));
      if (addr >= 2 && addr <= 5) begin
        if (value < last_conflicts[addr - 2] && core_resets == 1)
          fail($sformatf("CONFLICTS%0d fell from %0d to %0d", addr - 2,
                         last_conflicts[addr - 2], value));
        last_conflicts[addr - 2] = value;
      end
      repeat (int'(rng_step(rng_reg) % 4)) @(posedge clk_reg);
    end
  endtask

  task automatic test_random();
    int total;
    int groups;
    total  = (node_count > 0) ? node_count : 200;
    groups = 6;
    initial_reset();
    for (int group = 0; group < groups; group++)
      load_group(group, new_style());
    wait_writes_done(4000);

    reg_background = 1;
    fork
      background_reads();
    join_none
    node_gap_pct   = 30;
    write_gap_pct  = 40;
    junk_when_idle = 1;
    credit_mode    = CREDIT_RANDOM;
    credit_pct     = 60;
    for (int i = 0; i < total; i++) begin
      push_random_node(rand_range(0, groups - 1),
                       chance(15) ? NODE_WILD : (chance(30) ? NODE_GRID : NODE_NORMAL));
      repeat (rand_range(0, 3)) begin
        if (chance(70))
          push_ray(rand_range(0, groups * 32 - 1), new_ray(new_style()));
        else
          push_tmax(rand_range(0, groups * 32 - 1), new_interval());
      end
      if (i % 20 == 10) begin
        credit_mode = CREDIT_HOLD;
        wait_cycles(rand_range(50, 200));
        credit_mode = CREDIT_RANDOM;
        credit_pct  = rand_range(20, 90);
        node_gap_pct = rand_range(0, 70);
      end
      if (node_queue.size() > 8)
        wait_cycles(rand_range(16, 64));
    end
    wait_drain(40000);
    reg_background = 0;
    while (reg_busy || reg_requests.size() > 0)
      @(posedge clk_reg);
  endtask

  // The directed order must have been produced at the ports: +1 for the
  // update a cycle ahead of the load, 0 for one cycle, -1 for the load ahead
  task automatic expect_order(int slot, int order);
    longint gap;
    gap = ray_taken_at[slot] - tmax_taken_at[slot];
    if (gap != longint'(order))
      fail($sformatf("ordering: slot %0d load taken %0d cycles after its update, intended %0d",
                     slot, gap, order));
  endtask

  task automatic test_ordering();
    int          total;
    int          tag;
    int          tag_b;
    logic [63:0] short_tmax;
    result_t     hit_result;

    total      = (node_count > 0) ? node_count : 64;
    hit_result = box_test(order_node(), order_ray(32'h42C8_0000));
    initial_reset();
    for (int group = 0; group < 4; group++)
      load_group(group, new_style());
    wait_writes_done(4000);

    // Update then load of one slot: the loaded ray stands
    short_tmax = {32'h4040_0000, 32'h0000_0000};
    for (int lane = 0; lane < 32; lane++)
      push_ray(5 * 32 + lane, order_ray(32'h42C8_0000));
    wait_writes_done(2000);
    wait_idle();
    for (int round = 0; round < 2; round++)
      push_node(5, order_node(), tag);
    push_tmax(5 * 32 + 5, short_tmax, cycle + 20);
    push_ray(5 * 32 + 5, order_ray(32'h42C8_0000), cycle + 21);
    push_tmax(5 * 32 + 9, short_tmax, cycle + 22);
    push_ray(5 * 32 + 9, order_ray(32'h42C8_0000), cycle + 22);
    wait_writes_done(200);
    expect_order(5 * 32 + 5, 1);
    expect_order(5 * 32 + 9, 0);
    push_node(5, order_node(), tag);
    hand_expect[tag * 32 + 5] = hit_result;
    hand_expect[tag * 32 + 9] = hit_result;
    wait_drain(4000);

    // Load then update: the update's interval stands and the child is missed
    for (int round = 0; round < 2; round++)
      push_node(5, order_node(), tag_b);
    push_ray(5 * 32 + 5, order_ray(32'h42C8_0000), cycle + 20);
    push_tmax(5 * 32 + 5, short_tmax, cycle + 21);
    push_ray(5 * 32 + 13, order_ray(32'h42C8_0000), cycle + 22);
    push_tmax(5 * 32 + 17, short_tmax, cycle + 22);
    wait_writes_done(200);
    expect_order(5 * 32 + 5, -1);
    if (ray_taken_at[5 * 32 + 13] != tmax_taken_at[5 * 32 + 17])
      fail("ordering: load and update to one bank were not taken in one cycle");
    push_node(5, order_node(), tag);
    hand_expect[tag * 32 + 5]  = '{8'h00, identity_order(), 16'h7F80};
    hand_expect[tag * 32 + 17] = '{8'h00, identity_order(), 16'h7F80};
    hand_expect[tag * 32 + 13] = hit_result;
    wait_drain(4000);

    // A stream of loads to one bank must not hold off an older update
    for (int i = 0; i < 80; i++)
      push_ray(6 * 32 + 4 * (i % 8) + 1, new_ray(RAY_NORMAL));
    wait_cycles(6);
    push_tmax(5 * 32 + 21, short_tmax);
    while (tmax_queue.size() > 0)
      @(posedge clk);
    push_node(5, order_node(), tag);
    hand_expect[tag * 32 + 21] = '{8'h00, identity_order(), 16'h7F80};
    wait_writes_done(2000);
    wait_drain(4000);

    // Slots reloaded right after their last update at full port rate
    wait_idle();
    credit_mode = CREDIT_NOW;
    for (int i = 0; i < total; i++)
      push_random_node(i % 4, NODE_NORMAL);
    for (int i = 0; i < total * 5; i++) begin
      int     slot;
      longint when;
      // Sixteen pairs in a row go to one bank, so its write queue fills
      slot = 4 * rand_range(0, 31) + (i / 16) % 4;
      when = cycle + 4 + i / 2;
      case (rand32() % 4)
        0: begin
          push_tmax(slot, new_interval(), when);
          push_ray(slot, new_ray(new_style()), when + 1);
        end
        1: begin
          push_tmax(slot, new_interval(), when);
          push_ray(slot, new_ray(new_style()), when);
        end
        2: begin
          push_ray(slot, new_ray(new_style()), when);
          push_tmax(slot, new_interval(), when + 1);
        end
        default: begin
          push_tmax(slot, new_interval(), when);
          push_tmax(slot, new_interval(), when + 1);
          push_ray(slot ^ 4, new_ray(new_style()), when);
        end
      endcase
    end
    wait_writes_done(total * 80);
    for (int group = 0; group < 4; group++)
      push_random_node(group, NODE_NORMAL);
    wait_drain(total * 80 + 4000);
    $display("ordering: %0d results saw a write accepted after their node", late_seen);
  endtask

  task automatic read_conflicts(output logic [31:0] counts[4]);
    for (int bank = 0; bank < 4; bank++)
      reg_read_word(ADDR_CONFLICTS + 4'(bank), counts[bank]);
  endtask

  // Writes to one bank of group 7 while nodes read group 0
  task automatic hammer(int bank, int nodes_sent, int target_group);
    for (int i = 0; i < nodes_sent; i++)
      push_random_node(0, NODE_NORMAL);
    for (int i = 0; i < nodes_sent * 48; i++) begin
      push_ray(target_group * 32 + 4 * (i % 8) + bank, new_ray(RAY_NORMAL));
      push_tmax(target_group * 32 + 4 * ((i + 3) % 8) + bank, new_interval());
    end
    wait_drain(nodes_sent * 400 + 4000);
  endtask

  // Writes to one bank of groups 8 to 15 while nodes read group 0. Each
  // write is the last to its slot and turns the preloaded hit into a miss,
  // so a write lost or misplaced in the queue shows in the nodes that follow.
  task automatic fill_queue(int bank);
    logic [63:0] short_tmax;
    logic [31:0] prior;
    logic [31:0] later;
    int          tag;
    int          next;
    longint      start;

    short_tmax = {32'h4040_0000, 32'h0000_0000};
    reg_read_word(ADDR_CONFLICTS + 4'(bank), prior);
    for (int i = 0; i < 4; i++)
      push_random_node(0, NODE_NORMAL);
    start = cycle + 12;
    next  = 0;
    for (int step = 0; next < 64; step++) begin
      int kind;
      kind = rand_range(0, 3);
      if (kind != 2 && next < 64) begin
        push_tmax(fill_slot(bank, next), short_tmax, start + step);
        next++;
      end
      if (kind != 1 && next < 64) begin
        push_ray(fill_slot(bank, next), order_ray(32'h4040_0000), start + step);
        next++;
      end
    end
    wait_writes_done(2000);
    for (int group = 8; group < 16; group++)
      push_node(group, order_node(), tag);
    wait_drain(8000);
    reg_read_word(ADDR_CONFLICTS + 4'(bank), later);
    $display("conflicts: bank %0d queue filled with %0d displaced reads", bank, later - prior);
    if (later - prior < 8)
      fail($sformatf("CONFLICTS%0d rose by only %0d while its queue was filled",
                     bank, later - prior));
  endtask

  function automatic int fill_slot(int bank, int index);
    return (8 + index / 8) * 32 + 4 * (index % 8) + bank;
  endfunction

  task automatic test_conflicts();
    logic [31:0] prior[4];
    logic [31:0] later[4];
    logic [31:0] value;
    longint      writes_before;
    int          rounds;

    rounds = 6;
    initial_reset();
    for (int group = 0; group < 8; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    wait_idle();
    reg_write_word(ADDR_CTRL, 32'h7);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL after a clear");
    read_conflicts(prior);
    for (int bank = 0; bank < 4; bank++)
      if (prior[bank] != 0)
        fail($sformatf("CONFLICTS%0d is %0d after a clear", bank, prior[bank]));

    // No writes: no displaced read
    for (int i = 0; i < 4; i++)
      push_random_node(i % 4, NODE_NORMAL);
    wait_drain(4000);
    read_conflicts(later);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] != 0)
        fail($sformatf("CONFLICTS%0d is %0d with no writes", bank, later[bank]));

    // Hammer each bank in turn
    for (int bank = 0; bank < 4; bank++) begin
      read_conflicts(prior);
      writes_before = bank_writes[bank];
      hammer(bank, rounds, 7);
      read_conflicts(later);
      for (int other = 0; other < 4; other++) begin
        longint increase;
        increase = longint'(later[other]) - longint'(prior[other]);
        if (other != bank && increase != 0)
          fail($sformatf("CONFLICTS%0d rose by %0d while only bank %0d was written",
                         other, increase, bank));
        if (other == bank) begin
          $display("conflicts: bank %0d counted %0d displaced reads over %0d nodes, %0d writes",
                   bank, increase, rounds, bank_writes[bank] - writes_before);
          if (increase < 4 * rounds || increase > 8 * rounds)
            fail($sformatf("CONFLICTS%0d rose by %0d over %0d nodes, expected %0d to %0d",
                           bank, increase, rounds, 4 * rounds, 8 * rounds));
          if (increase > bank_writes[bank] - writes_before)
            fail($sformatf("CONFLICTS%0d counts more displaced reads than writes", bank));
        end
      end
    end

    // Writes to the group being read
    read_conflicts(prior);
    for (int i = 0; i < rounds; i++)
      push_random_node(0, NODE_NORMAL);
    for (int i = 0; i < rounds * 40; i++) begin
      push_ray(rand_range(0, 31), new_ray(new_style()));
      push_tmax(rand_range(0, 31), new_interval());
    end
    wait_drain(rounds * 400 + 4000);
    read_conflicts(later);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] < prior[bank])
        fail($sformatf("CONFLICTS%0d fell while counting", bank));

    // Count enable off: counters hold
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL with count enable off");
    read_conflicts(prior);
    hammer(2, 3, 7);
    read_conflicts(later);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] != prior[bank])
        fail($sformatf("CONFLICTS%0d changed from %0d to %0d with count enable off",
                       bank, prior[bank], later[bank]));

    // Clear while counting, and a CTRL write that meets increments
    reg_write_word(ADDR_CTRL, 32'h3);
    fork
      hammer(1, 8, 7);
      begin
        wait_cycles(120);
        read_conflicts(prior);
        reg_write_word(ADDR_CTRL, 32'h7);
        reg_expect(ADDR_CTRL, 32'h3, "CTRL written while counters increment");
        reg_read_word(ADDR_CONFLICTS + 4'd1, value);
        if (prior[1] < 8)
          fail($sformatf("CONFLICTS1 only %0d prior the clear", prior[1]));
        if (value >= prior[1])
          fail($sformatf("CONFLICTS1 %0d after a clear, %0d prior", value, prior[1]));
      end
    join
    reg_write_word(ADDR_CTRL, 32'h7);
    read_conflicts(later);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] != 0)
        fail($sformatf("CONFLICTS%0d is %0d after a clear at rest", bank, later[bank]));

    // Each bank's write queue filled while its reads are displaced
    for (int group = 8; group < 16; group++)
      for (int lane = 0; lane < 32; lane++)
        push_ray(group * 32 + lane, order_ray(32'h42C8_0000));
    wait_writes_done(4000);
    for (int bank = 0; bank < 4; bank++)
      fill_queue(bank);
  endtask

  // ==========================================================================
  // Write-queue flood
  // ==========================================================================
  localparam int FLOOD_PAIRS = 300;

  bit flood_feeding = 0;

  // Keeps four nodes outstanding on the sixteen groups that the flood leaves
  // alone
  task automatic feed_nodes(int first_group);
    int tag;
    while (flood_feeding) begin
      if (node_queue.size() + nodes.size() < 4) begin
        if (chance(25))
          push_node(first_group + rand_range(0, 15), new_node(NODE_NORMAL), tag);
        else
          push_node(first_group + rand_range(0, 15), new_ladder_node(), tag);
      end
      @(posedge clk);
    end
  endtask

  // Loads and updates to one bank of groups first_group to first_group + 15,
  // queued so that both ports hold valid in every cycle until the last is
  // taken. One pair in eight names one slot on both ports.
  task automatic flood_bank(int bank, int first_group, int pairs);
    for (int i = 0; i < pairs; i++) begin
      int load_slot;
      int update_slot;
      load_slot   = (first_group + rand_range(0, 15)) * 32 + 4 * rand_range(0, 7) + bank;
      update_slot = (first_group + rand_range(0, 15)) * 32 + 4 * rand_range(0, 7) + bank;
      if (chance(12))
        update_slot = load_slot;
      push_ray(load_slot, new_ladder_ray());
      push_tmax(update_slot, new_ladder_interval());
    end
    wait_writes_done(pairs * 16);
  endtask

  task automatic test_flood();
    logic [31:0] prior[4];
    logic [31:0] later[4];
    longint      start;
    longint      writes_before;
    longint      nodes_before;
    longint      results_before;
    int          pairs;
    int          tag;

    pairs = (node_count > 0) ? node_count : FLOOD_PAIRS;
    write_gap_pct = 0;
    credit_mode   = CREDIT_NOW;
    for (int slot = 0; slot < 1024; slot++)
      push_ray(slot, new_ladder_ray());
    wait_writes_done(8000);
    wait_idle();

    // Each half of the groups flooded bank by bank while the other half is read
    read_conflicts(prior);
    start         = cycle;
    writes_before = writes_accepted;
    nodes_before  = accepted_nodes;
`ifdef BTA_FLOOD_NO_CREDITS
    // Bad input for the queue watch. Ready alone only overwrites the pin
    // registers, so the room of every bank is held high as well.
    force dut.u_ray_store.ready_q       = 1'b1;
    force dut.u_ray_store.bank_has_room = 4'b1111;
`endif
    for (int half = 0; half < 2; half++) begin
      longint half_start;
      longint half_writes;
      half_start    = cycle;
      half_writes   = writes_accepted;
      flood_feeding = 1;
      fork
        feed_nodes(16 * (1 - half));
      join_none
      for (int bank = 0; bank < 4; bank++)
        flood_bank(bank, 16 * half, pairs);
      flood_feeding = 0;
      $display("flood: groups %0d to %0d took %0d writes in %0d cycles", 16 * half,
               16 * half + 15, writes_accepted - half_writes, cycle - half_start);
      wait_drain(20000);
    end
`ifdef BTA_FLOOD_NO_CREDITS
    release dut.u_ray_store.ready_q;
    release dut.u_ray_store.bank_has_room;
`endif
    read_conflicts(later);
    $display("flood: %0d writes in %0d cycles, %0d nodes on the other groups",
             writes_accepted - writes_before, cycle - start, accepted_nodes - nodes_before);
    $display("flood: displaced reads per bank %0d %0d %0d %0d", later[0] - prior[0],
             later[1] - prior[1], later[2] - prior[2], later[3] - prior[3]);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] == prior[bank])
        fail($sformatf("flood: no read of bank %0d was displaced", bank));

    // Every slot read back after its last write
    results_before = result_count;
    for (int group = 0; group < 32; group++)
      push_node(group, new_ladder_node(), tag);
    wait_drain(8000);
    if (result_count - results_before != 1024)
      fail($sformatf("flood: %0d results in the read-back, expected 1024",
                     result_count - results_before));
    $display("flood: %0d slots read back", result_count - results_before);
`ifdef BTA_QUEUE_WATCH
    $display("flood: most writes waiting in one bank queue %0d", queue_peak);
`else
    $display("flood: bank queues not watched in this build");
`endif
  endtask

  // ==========================================================================
  // Node behind streaming writes
  // ==========================================================================
  // A node's first result may wait for the nodes ahead of it and for the
  // writes accepted up to its own acceptance, never for a later write. Each
  // node ahead reads 32 rays, and each read is displaced at most once. The
  // first read of the oldest node comes by n + 15 (n + 16 above one row), and
  // the node's own first read can be displaced once. The bound adds a margin
  // of one node's reads on top of that worst case.
  localparam int STARVE_CYCLES     = 4000;
  localparam int STARVE_NODE_SPAN  = 32 * READ_SPACING + 32;
  localparam int STARVE_WRITE_WAIT = (ROWS == 1) ? 5 : 6;
  localparam int STARVE_MARGIN     = 64;

  function automatic int starve_bound(int ahead);
    return LATENCY + STARVE_WRITE_WAIT + 1 + STARVE_NODE_SPAN * ahead + STARVE_MARGIN;
  endfunction

  // Groups 8 to 15 take every write, so no node of the case reads a slot
  // that changes under it
  function automatic int starve_slot(int bank);
    return (8 + rand_range(0, 7)) * 32 + 4 * rand_range(0, 7) + bank;
  endfunction

  task automatic starve_case(string name, int burst[4], int queued, int stream, int phase);
    int     tags[$];
    longint accepted[$];
    longint first[$];
    bit     late[$];
    int     tag;
    int     unseen;
    longint nodes_before;
    longint writes_before;
    longint start;
    longint finish;
    longint stalls;

    wait_idle();
    credit_mode   = CREDIT_NOW;
    node_gap_pct  = 0;
    write_gap_pct = 0;

    // A on group 0, B on group 1, the queued nodes on groups 2 and up
    nodes_before = accepted_nodes;
    for (int i = 0; i < queued + 2; i++) begin
      push_node(i, new_node(NODE_NORMAL), tag);
      tags.push_back(tag);
    end
    while (accepted_nodes < nodes_before + queued + 2)
      @(posedge clk);
    for (int i = 0; i < queued + 2; i++) begin
      accepted.push_back(nodes[tags[i]].accepted);
      first.push_back(NEVER);
      late.push_back(0);
    end
    if (accepted[1] != accepted[0] + 1)
      fail($sformatf("starve %s: B taken %0d cycles after A, not back to back", name,
                     accepted[1] - accepted[0]));

    // Loads per bank, then a load and an update every cycle
    writes_before = writes_accepted;
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < burst[bank]; i++)
        push_ray(starve_slot(bank), new_ray(RAY_NORMAL));
    while (ray_queue.size() > 0)
      @(posedge clk);
    for (int c = 0; c < stream; c++) begin
      push_ray(starve_slot((c + phase) % 4), new_ray(RAY_NORMAL));
      push_tmax(starve_slot((c + phase + 2) % 4), new_interval());
    end
    start  = cycle;
    finish = NEVER;
    stalls = 0;
    unseen = queued + 1;

    // First result of B and of every queued node, polled each cycle. A node
    // past its bound is still watched, so the log gives its real delay.
    while (ray_queue.size() > 0 || tmax_queue.size() > 0 || unseen > 0) begin
      @(posedge clk);
      if (ray_valid === 1'b1 && ray_ready !== 1'b1 && ray_queue.size() > 0)
        stalls++;
      if (ray_queue.size() == 0 && tmax_queue.size() == 0 && finish == NEVER)
        finish = cycle;
      for (int i = 1; i < queued + 2; i++) begin
        if (first[i] != NEVER)
          continue;
        if (nodes.exists(tags[i]) && nodes[tags[i]].first_result != NEVER) begin
          first[i] = nodes[tags[i]].first_result;
          unseen--;
          if (!late[i] && first[i] - accepted[i] > starve_bound(i))
            fail($sformatf("starve %s: node %0d of group %0d first result at n + %0d, bound %0d",
                           name, i, i, first[i] - accepted[i], starve_bound(i)));
          if (!late[i] && finish != NEVER)
            fail($sformatf("starve %s: writes stopped before node %0d started", name, i));
        end else if (!nodes.exists(tags[i])) begin
          fail($sformatf("starve %s: node %0d finished unseen", name, i));
          first[i] = accepted[i];
          unseen--;
        end else if (!late[i] && cycle > accepted[i] + starve_bound(i) + 1) begin
          fail($sformatf("starve %s: node %0d of group %0d has no result by n + %0d %s",
                         name, i, i, starve_bound(i), "while writes stream"));
          late[i] = 1;
        end
      end
      if (cycle - start > 4 * stream + 2000) begin
        fail($sformatf("starve %s: %0d loads, %0d updates, %0d first results left after %0d cycles",
                       name, ray_queue.size(), tmax_queue.size(), unseen, cycle - start));
        ray_queue.delete();
        tmax_queue.delete();
        break;
      end
    end

    wait_drain(4000);
    for (int i = 1; i < queued + 2; i++)
      if (first[i] == NEVER)
        $display("starve %s: node %0d of group %0d gave no result", name, i, i);
      else if (late[i] && finish != NEVER)
        $display("starve %s: node %0d of group %0d first result at n + %0d, bound %0d, %0d %s",
                 name, i, i, first[i] - accepted[i], starve_bound(i), first[i] - finish,
                 "cycles after the last write");
      else
        $display("starve %s: node %0d of group %0d first result at n + %0d, bound %0d", name,
                 i, i, first[i] - accepted[i], starve_bound(i));
    $display("starve %s: %0d writes, %0d in the stream over %0d cycles, ready low in %0d",
             name, writes_accepted - writes_before, 2 * stream, finish - start, stalls);

    // Every written group read back after its last write
    for (int group = 8; group < 16; group++)
      push_node(group, new_node(NODE_NORMAL), tag);
    wait_drain(4000);
  endtask

  task automatic test_starve();
    starve_case("review",  '{0, 21, 10, 0}, 0, STARVE_CYCLES, 0);
    starve_case("near",    '{0, 22, 9, 0}, 0, STARVE_CYCLES, 0);
    starve_case("offsets", '{6, 0, 27, 13}, 0, STARVE_CYCLES + 400, 1);
    starve_case("queued",  '{0, 21, 10, 0}, 3, STARVE_CYCLES, 0);
  endtask

  // ==========================================================================
  // Idle while writes wait
  // ==========================================================================
  // A read is judged only when every cycle from two before its request to
  // its acknowledge lies in one span of sure waiting, so a flag that lags the
  // ports by up to two cycles still passes. Every write is in its bank by
  // WRITE_APPLIED cycles after it is taken, and the drained read comes two
  // cycles later.
  localparam longint IDLE_SLACK      = 2;
  localparam longint WRITE_APPLIED   = (ROWS == 1) ? 10 : 11;
  localparam int     IDLE_WRITES     = 600;
  localparam int     IDLE_BURST      = 8;
  localparam int     IDLE_JUDGED_MIN = 3;
  localparam int     COUNTER_BANK    = 3;
  localparam int     COUNTER_NODES   = 8;
  localparam int     COUNTER_TARGET  = 128;
  localparam int     COUNTER_ROUNDS  = 12;

  typedef enum int {STREAM_LOADS, STREAM_UPDATES, STREAM_PAIRS} stream_kind_t;

  // Slots of groups 8 to 15 in one bank, or in every bank when bank is -1.
  // Consecutive writes of a stream never name one slot.
  function automatic int stream_slot(int bank, int index);
    if (bank < 0)
      return (8 + (index / 32) % 8) * 32 + index % 32;
    return (8 + (index / 8) % 8) * 32 + 4 * (index % 8) + bank;
  endfunction

  // Loads go to load_bank and updates to update_bank. A pair to one bank
  // takes two slots of it.
  task automatic push_stream(stream_kind_t kind, int load_bank, int update_bank, int count,
                             longint not_before);
    int step;
    step = (load_bank == update_bank) ? 2 : 1;
    for (int i = 0; i < count; i++) begin
      if (kind != STREAM_UPDATES)
        push_ray(stream_slot(load_bank, step * i), new_ray(RAY_NORMAL), not_before);
      if (kind != STREAM_LOADS)
        push_tmax(stream_slot(update_bank, step * i + step - 1), new_interval(), not_before);
    end
  endtask

  task automatic read_during_writes(input logic [3:0] addr, output logic [31:0] value,
                                    output bit waiting);
    reg_read_word(addr, value);
    waiting = waiting_from != NEVER && waiting_from <= reg_req_cycle - IDLE_SLACK &&
              reg_ack_cycle - 1 <= waiting_to;
  endtask

  // No node is in the block, so STATUS reads 0x80 or, while writes wait, 0
  task automatic status_during_writes(string name, inout int judged, inout int busy);
    logic [31:0] value;
    bit          waiting;
    read_during_writes(ADDR_STATUS, value, waiting);
    if (value !== 32'h00 && value !== 32'h80)
      fail($sformatf("%s: STATUS reads %08h with no node in the block", name, value));
    else if (waiting && value[7])
      fail($sformatf("%s: STATUS reads idle over cycles %0d to %0d, %s %0d to %0d", name,
                     reg_req_cycle, reg_ack_cycle, "while accepted writes surely wait from",
                     waiting_from, waiting_to));
    if (waiting)
      judged++;
    if (value === 32'h00)
      busy++;
  endtask

  task automatic wait_writes_applied();
    while (cycle < last_taken_at + WRITE_APPLIED + IDLE_SLACK + 2)
      @(posedge clk);
  endtask

  // A stream keeps its ports valid until its last write is taken, and at
  // least IDLE_JUDGED_MIN of its reads must be judged. A burst is timed so
  // that its first writes are taken a few cycles before the request rises,
  // and only with a slow clk does a read fit inside its wait.
  task automatic idle_case(string name, stream_kind_t kind, int load_bank, int update_bank,
                           int count, bit burst);
    int          judged;
    int          busy;
    int          reads;
    int          tag;
    longint      start;
    longint      writes_before;
    logic [31:0] value;

    wait_idle();
    reg_expect(ADDR_STATUS, 32'h80, {name, ": STATUS before the writes"});
    judged        = 0;
    busy          = 0;
    reads         = 0;
    write_gap_pct = 0;
    writes_before = writes_accepted;
    if (burst) begin
      @(posedge clk_reg);
      push_stream(kind, load_bank, update_bank, count, 0);
      wait_cycles(int'(IDLE_SLACK) + 3);
      @(posedge clk_reg);
    end else begin
      push_stream(kind, load_bank, update_bank, count, cycle + 4);
    end
    start = cycle;

    do begin
      status_during_writes(name, judged, busy);
      reads++;
      if (cycle - start > 8 * count + 400) begin
        fail($sformatf("%s: %0d loads and %0d updates not taken after %0d cycles", name,
                       ray_queue.size(), tmax_queue.size(), cycle - start));
        ray_queue.delete();
        tmax_queue.delete();
      end
    end while (ray_queue.size() > 0 || tmax_queue.size() > 0);

    // Reads while the last writes may still wait, judged by the same rule
    while (cycle < last_taken_at + WRITE_APPLIED) begin
      status_during_writes(name, judged, busy);
      reads++;
    end

    wait_writes_applied();
    reg_read_word(ADDR_STATUS, value);
    if (value !== 32'h80)
      fail($sformatf("%s: STATUS %08h at cycle %0d, every write applied since %0d", name,
                     value, reg_req_cycle, last_taken_at + WRITE_APPLIED));
    $display("%s: %0d writes in %0d cycles, %0d STATUS reads, %0d inside the wait, %0d read busy",
             name, writes_accepted - writes_before, last_taken_at - start, reads, judged, busy);
    if (!burst && judged < IDLE_JUDGED_MIN)
      fail($sformatf("%s: only %0d STATUS reads fell inside the wait of the writes", name,
                     judged));

    // Written slots read back
    for (int group = 8; group < 16; group++)
      push_node(group, new_node(NODE_NORMAL), tag);
    wait_drain(4000);
  endtask

  task automatic test_idle();
    initial_reset();
    for (int group = 0; group < 16; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    idle_case("idle loads", STREAM_LOADS, -1, 0, IDLE_WRITES, 0);
    idle_case("idle updates", STREAM_UPDATES, 0, 1, IDLE_WRITES, 0);
    idle_case("idle pairs", STREAM_PAIRS, 2, 0, IDLE_WRITES, 0);
    idle_case("idle one bank", STREAM_PAIRS, 3, 3, IDLE_WRITES, 0);
    idle_case("idle burst", STREAM_PAIRS, 3, 3, IDLE_BURST, 1);
  endtask

  // Rounds of displaced reads in one bank until its counter passes 127, then
  // every counter and STATUS read while writes wait. No node runs then, so
  // no read is displaced and each counter must read its value at rest.
  task automatic test_counters();
    logic [31:0] prior[4];
    logic [31:0] later[4];
    logic [31:0] rest[4];
    logic [31:0] value;
    logic [31:0] last;
    longint      writes_before;
    longint      start;
    longint      increase;
    bit          waiting;
    bit          hammering;
    int          rounds;
    int          watched;
    int          judged;
    int          busy;
    int          counted;
    int          reads;
    int          tag;

    initial_reset();
    for (int group = 0; group < 16; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    wait_idle();
    reg_write_word(ADDR_CTRL, 32'h7);
    reg_expect(ADDR_CTRL, 32'h3, "counters: CTRL after a clear");
    read_conflicts(later);

    // Each node reads eight rays of the bank, and a read is displaced at most once
    rounds = 0;
    while (later[COUNTER_BANK] < COUNTER_TARGET && rounds < COUNTER_ROUNDS) begin
      prior         = later;
      writes_before = bank_writes[COUNTER_BANK];
      hammer(COUNTER_BANK, COUNTER_NODES, 7);
      read_conflicts(later);
      rounds++;
      increase = longint'(later[COUNTER_BANK]) - longint'(prior[COUNTER_BANK]);
      if (increase < 0 || increase > 8 * COUNTER_NODES ||
          increase > bank_writes[COUNTER_BANK] - writes_before)
        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d over %0d nodes, %0d writes",
                       COUNTER_BANK, prior[COUNTER_BANK], later[COUNTER_BANK], COUNTER_NODES,
                       bank_writes[COUNTER_BANK] - writes_before));
      for (int bank = 0; bank < 4; bank++)
        if (bank != COUNTER_BANK && later[bank] != 0)
          fail($sformatf("counters: CONFLICTS%0d is %0d with only bank %0d written", bank,
                         later[bank], COUNTER_BANK));
    end
    $display("counters: CONFLICTS%0d at %0d after %0d rounds of %0d nodes", COUNTER_BANK,
             later[COUNTER_BANK], rounds, COUNTER_NODES);
    if (later[COUNTER_BANK] < COUNTER_TARGET) begin
      fail($sformatf("counters: CONFLICTS%0d only %0d after %0d rounds, target %0d",
                     COUNTER_BANK, later[COUNTER_BANK], rounds, COUNTER_TARGET));
      return;
    end

    // Counter read while it counts and writes wait. The count starts at 128
    // to 191 and the round adds at most 64, so bit 7 stays set.
    prior         = later;
    last          = later[COUNTER_BANK];
    watched       = 0;
    hammering     = 1;
    writes_before = bank_writes[COUNTER_BANK];
    fork
      begin
        hammer(COUNTER_BANK, COUNTER_NODES, 7);
        hammering = 0;
      end
      while (hammering) begin
        reg_read_word(ADDR_CONFLICTS + 4'(COUNTER_BANK), value);
        if (value < last || value > prior[COUNTER_BANK] + 8 * COUNTER_NODES ||
            value[7] !== 1'b1)
          fail($sformatf("counters: CONFLICTS%0d reads %08h while it counts, %08h before",
                         COUNTER_BANK, value, last));
        last = value;
        watched++;
      end
    join
    read_conflicts(later);
    increase = longint'(later[COUNTER_BANK]) - longint'(prior[COUNTER_BANK]);
    if (last > later[COUNTER_BANK] || increase > 8 * COUNTER_NODES ||
        increase > bank_writes[COUNTER_BANK] - writes_before)
      fail($sformatf("counters: CONFLICTS%0d read %0d while counting, went from %0d to %0d",
                     COUNTER_BANK, last, prior[COUNTER_BANK], later[COUNTER_BANK]));
    $display("counters: CONFLICTS%0d read %0d times while counting, %0d at the end",
             COUNTER_BANK, watched, later[COUNTER_BANK]);

    // Every counter and STATUS while writes wait and no node runs
    wait_idle();
    read_conflicts(rest);
    for (int bank = 0; bank < 4; bank++)
      if (rest[bank] != later[bank])
        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d with no node in the block",
                       bank, later[bank], rest[bank]));
    judged        = 0;
    busy          = 0;
    counted       = 0;
    reads         = 0;
    write_gap_pct = 0;
    writes_before = writes_accepted;
    push_stream(STREAM_PAIRS, COUNTER_BANK, (COUNTER_BANK + 2) % 4, 3 * IDLE_WRITES, cycle + 4);
    start = cycle;
    // The counter of the bank, STATUS, another counter, STATUS
    do begin
      int bank;
      bank = (reads % 4 == 2) ? (COUNTER_BANK + 1 + (reads / 4) % 3) % 4 : COUNTER_BANK;
      if (reads % 2 == 1) begin
        status_during_writes("counters", judged, busy);
      end else begin
        read_during_writes(ADDR_CONFLICTS + 4'(bank), value, waiting);
        if (value !== rest[bank])
          fail($sformatf("counters: CONFLICTS%0d reads %08h at rest, %08h while writes %0s",
                         bank, rest[bank], value, waiting ? "wait" : "may wait"));
        if (waiting && bank == COUNTER_BANK)
          counted++;
      end
      reads++;
      if (cycle - start > 24 * IDLE_WRITES + 400) begin
        fail("counters: stream of writes not taken");
        ray_queue.delete();
        tmax_queue.delete();
      end
    end while (ray_queue.size() > 0 || tmax_queue.size() > 0);
    $display("counters: %0d writes in %0d cycles, %0d reads, %0d of CONFLICTS%0d and %0d of %s",
             writes_accepted - writes_before, last_taken_at - start, reads, counted, COUNTER_BANK,
             judged, $sformatf("STATUS inside the wait, %0d read busy", busy));
    if (counted < IDLE_JUDGED_MIN || judged < IDLE_JUDGED_MIN)
      fail($sformatf("counters: only %0d counter and %0d STATUS reads fell inside the wait",
                     counted, judged));

    wait_writes_applied();
    reg_expect(ADDR_STATUS, 32'h80, "counters: STATUS once every write was applied");
    for (int group = 8; group < 16; group++)
      push_node(group, new_node(NODE_NORMAL), tag);
    wait_drain(4000);
    read_conflicts(later);
    for (int bank = 0; bank < 4; bank++)
      if (later[bank] != rest[bank])
        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d over the writes and %s",
                       bank, rest[bank], later[bank], "the read-back"));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int          completed;
    int          accepted_before;

    initial_reset();

    // Reset values and the unused addresses
    reg_expect(ADDR_CTRL, 32'h3, "CTRL reset value");
    reg_expect(ADDR_STATUS, 32'h80, "STATUS reset value");
    for (int bank = 0; bank < 4; bank++)
      reg_expect(ADDR_CONFLICTS + 4'(bank), 32'h0, "CONFLICTS reset value");
    for (int addr = 6; addr < 16; addr++)
      reg_expect(4'(addr), 32'h0, "unused address");

    // Read-only words and unused addresses ignore writes
    for (int addr = 1; addr < 16; addr++)
      reg_write_word(4'(addr), 32'hFFFF_FFFF ^ (32'(addr) << 8));
    reg_expect(ADDR_STATUS, 32'h80, "STATUS after a write");
    for (int bank = 0; bank < 4; bank++)
      reg_expect(ADDR_CONFLICTS + 4'(bank), 32'h0, "CONFLICTS after a write");
    for (int addr = 6; addr < 16; addr++)
      reg_expect(4'(addr), 32'h0, "unused address after a write");

    // CTRL fields, clear reads zero
    for (int field = 0; field < 8; field++) begin
      reg_write_word(ADDR_CTRL, 32'hFFFF_FFF8 | 32'(field));
      reg_expect(ADDR_CTRL, 32'(field & 3), "CTRL readback");
    end

    // Reads while the clock phases drift
    for (int i = 0; i < 160; i++) begin
      logic [31:0] written;
      written = 32'(rng_step(rng_reg)) & 32'h3;
      reg_write_word(ADDR_CTRL, written | 32'h1);
      reg_expect(ADDR_CTRL, written | 32'h1, "CTRL while the clocks drift");
      reg_expect(4'(rand_range(2, 15)), 32'h0, "idle counter or unused word");
    end
    reg_write_word(ADDR_CTRL, 32'h3);

    // Enable cleared with a node in progress and a backlog waiting
    for (int group = 0; group < 4; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    for (int i = 0; i < 40; i++)
      push_random_node(i % 4, NODE_NORMAL);
    wait (completed_nodes >= 10);
    reg_write_word(ADDR_CTRL, 32'h2);
    completed = int'(completed_nodes);
    wait_cycles(400);
    if (nodes.size() != 0 && last_result_at > cycle - 300)
      fail("results still arriving long after enable was cleared");
    foreach (nodes[t])
      if (nodes[t].seen != 32'd0)
        fail($sformatf("node of tag %0d stopped part way with enable cleared", t));
    if (completed_nodes > completed + 2)
      fail($sformatf("%0d nodes finished after enable was cleared, at most 2 were in progress",
                     completed_nodes - completed));
    reg_read_word(ADDR_STATUS, value);
    if (value !== 32'(accepted_nodes - completed_nodes))
      fail($sformatf("STATUS %08h with enable cleared, %0d nodes waiting", value,
                     accepted_nodes - completed_nodes));
    reg_write_word(ADDR_CTRL, 32'h3);
    wait_drain(20000);
    reg_expect(ADDR_STATUS, 32'h80, "STATUS when drained");

    // Idle stays clear while results wait for credits
    credit_mode = CREDIT_HOLD;
    push_random_node(1, NODE_NORMAL);
    wait_cycles(300);
    reg_expect(ADDR_STATUS, 32'h00, "STATUS with results waiting for credits");
    credit_mode = CREDIT_NOW;
    wait_drain(4000);
    reg_expect(ADDR_STATUS, 32'h80, "STATUS after the credits returned");

    // Full node queue and row buffers with enable cleared
    reg_write_word(ADDR_CTRL, 32'h2);
    accepted_before = int'(accepted_nodes);
    completed       = int'(completed_nodes);
    for (int i = 0; i < NODES_HELD + 6; i++)
      push_random_node(i % 4, NODE_NORMAL);
    wait_cycles(NODES_HELD * 2 + 200);
    if (accepted_nodes - accepted_before != NODES_HELD)
      fail($sformatf("block took %0d nodes with enable cleared, expected %0d",
                     accepted_nodes - accepted_before, NODES_HELD));
    if (node_ready !== 1'b0)
      fail("node_ready high with every node place taken");
    if (completed_nodes != completed || nodes.size() != accepted_nodes - accepted_before)
      fail("results with enable cleared");
    reg_expect(ADDR_STATUS, 32'(NODES_HELD), "STATUS with a full queue");
    reg_write_word(ADDR_CTRL, 32'h3);
    wait_drain(20000);
  endtask

  task automatic test_credits();
    logic [31:0] value;

    // Receiver pulses during reset and the two cycles after release
    r3_pulses   = 1;
    credit_mode = CREDIT_HOLD;
    initial_reset();
    r3_pulses = 0;
    for (int group = 0; group < 4; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    push_random_node(0, NODE_NORMAL);
    push_random_node(1, NODE_NORMAL);
    wait_cycles(500);
    if (taken - presented != CREDITS)
      fail($sformatf("%0d results with credits withheld from reset, expected %0d",
                     taken - presented, CREDITS));
    reg_read_word(ADDR_STATUS, value);
    if (value[7] !== 1'b0)
      fail($sformatf("STATUS %08h shows idle with results waiting for credits", value));
    credit_mode     = CREDIT_SLOW;
    credit_interval = 5;
    wait_drain(4000);

    // Zero credits for a while, then all at once
    credit_mode = CREDIT_HOLD;
    for (int i = 0; i < 3; i++)
      push_random_node(i, NODE_NORMAL);
    wait_cycles(400);
    if (taken - presented != CREDITS)
      fail($sformatf("%0d results held, expected %0d", taken - presented, CREDITS));
    credit_mode = CREDIT_NOW;
    wait_drain(4000);

    // Core reset while the block holds every credit
    wait_idle();
    r3_pulses = 1;
    reset_pulse(1, 0, RESET_MIN_NS);
    wait_cycles(4);
    r3_pulses   = 0;
    credit_mode = CREDIT_HOLD;
    push_random_node(2, NODE_NORMAL);
    push_random_node(3, NODE_NORMAL);
    wait_cycles(500);
    if (taken - presented != CREDITS)
      fail($sformatf("%0d results after a reset with every credit held, expected %0d",
                     taken - presented, CREDITS));
    credit_mode = CREDIT_NOW;
    wait_drain(4000);

    // Core reset while the receiver holds every credit
    credit_mode = CREDIT_HOLD;
    push_random_node(0, NODE_NORMAL);
    push_random_node(1, NODE_NORMAL);
    wait_cycles(300);
    reset_pulse(1, 0, RESET_MIN_NS);
    wait_cycles(4);
    credit_mode = CREDIT_NOW;
    for (int i = 0; i < 4; i++)
      push_random_node(i, NODE_NORMAL);
    wait_drain(4000);
    credit_mode = CREDIT_HOLD;
    push_random_node(2, NODE_NORMAL);
    wait_cycles(300);
    if (taken - presented != CREDITS)
      fail($sformatf("%0d results after a reset with the receiver full, expected %0d",
                     taken - presented, CREDITS));
    credit_mode = CREDIT_NOW;
    wait_drain(4000);

    // Random credit return with back-pressure on the node port
    credit_mode  = CREDIT_RANDOM;
    credit_pct   = 25;
    node_gap_pct = 40;
    for (int i = 0; i < 16; i++)
      push_random_node(i % 4, NODE_NORMAL);
    wait_drain(20000);
    node_gap_pct = 0;
  endtask

  // Valids held high through a core reset: each transfer must be taken in
  // the first cycle its ready is high afterwards
  // Group 0 carries no other writes in this run, so its ray state is known
  localparam int FIRST_LOAD_SLOT   = 3;
  localparam int FIRST_UPDATE_SLOT = 7;

  task automatic first_cycle_transfers(output int tag);
    node_queue.delete();
    ray_queue.delete();
    tmax_queue.delete();
    push_node(0, new_node(NODE_NORMAL), tag);
    push_ray(FIRST_LOAD_SLOT, new_ray(RAY_NORMAL));
    push_tmax(FIRST_UPDATE_SLOT, new_interval());
  endtask

  task automatic check_ready_after_reset(string what);
    longint deadline;
    wait (rst_n === 1'b1);
    wait_cycles(2);
    deadline = core_rise_cycle + 40;
    while (cycle < deadline && (node_queue.size() > 0 || ray_queue.size() > 0 ||
                                tmax_queue.size() > 0))
      @(posedge clk);
    if (node_queue.size() > 0 || ray_queue.size() > 0 || tmax_queue.size() > 0)
      fail($sformatf("%s: transfers held through reset not taken within 40 cycles", what));
  endtask

  task automatic resume_traffic(int groups);
    for (int i = 0; i < 6; i++)
      push_random_node(rand_range(1, groups - 1), NODE_NORMAL);
    for (int i = 0; i < 12; i++)
      push_ray(rand_range(32, groups * 32 - 1), new_ray(new_style()));
    for (int i = 0; i < 6; i++)
      push_tmax(rand_range(32, groups * 32 - 1), new_interval());
  endtask

  // The first-cycle writes both go to bank 3. Taken with or before the node
  // they are applied ahead of its reads, so no read may be displaced.
  task automatic after_core_reset(string what, int groups);
    logic [31:0] value;
    bit          early;
    check_ready_after_reset(what);
    reg_expect(ADDR_CTRL, 32'h3, {what, ": CTRL after a core reset"});
    wait_drain(4000);
    early = ray_taken_at[FIRST_LOAD_SLOT] <= last_node_at &&
            tmax_taken_at[FIRST_UPDATE_SLOT] <= last_node_at;
    for (int bank = 0; bank < 4; bank++) begin
      reg_read_word(ADDR_CONFLICTS + 4'(bank), value);
      if (value != 0 && (early || bank != 3 || value > 2))
        fail($sformatf("%s: CONFLICTS%0d is %0d after a core reset", what, bank, value));
    end
    reg_expect(ADDR_STATUS, 32'h80, {what, ": STATUS after a core reset"});
    reload_unknown(RAY_NORMAL);
  endtask

  task automatic test_resets();
    int          groups;
    int          tag;
    logic [31:0] value;
    bit          done;

    groups = 4;

    // Power-up: both resets high, then both at the minimum length
    rst_n     = 1'b1;
    rst_reg_n = 1'b1;
    wait_cycles(12);
    fork
      reset_pulse(1, 1, RESET_MIN_NS);
      begin
        wait (core_live);
        push_ray(0 * 32 + 0, new_ray(RAY_NORMAL));
        push_tmax(0 * 32 + 0, new_interval());
        push_tmax(0 * 32 + 4, new_interval());
      end
    join
    reg_access_after_reset(0, ADDR_CTRL, 32'd0, value, done);
    if (!done || value !== 32'h3)
      fail($sformatf("CTRL read in the first cycle after power-up reset: %08h", value));
    check_ready_after_reset("power-up reset");
    for (int group = 0; group < groups; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    for (int group = 0; group < groups; group++)
      push_random_node(group, NODE_NORMAL);
    wait_drain(4000);

    for (int round = 0; round < 10; round++) begin
      int kind;
      kind = (round + seed) % 5;

      // Traffic on the groups above 0; group 0 stays stable
      credit_mode   = CREDIT_RANDOM;
      credit_pct    = 70;
      write_gap_pct = 20;
      resume_traffic(groups);
      wait_cycles(rand_range(20, 120));

      case (kind)
        0: begin
          note("core reset alone, mid-traffic");
          fork
            reset_pulse(1, 0, RESET_MIN_NS);
            begin
              while (!core_in_quiet())
                @(posedge clk);
              first_cycle_transfers(tag);
            end
            reg_access(0, ADDR_STATUS, 32'd0, value, done);
          join
          if (!done)
            fail("register read across a core reset did not complete");
          after_core_reset("core reset alone", groups);
        end
        1: begin
          note("register reset alone, mid-traffic");
          fork
            begin
              wait_cycles(rand_range(0, 20));
              reset_pulse(0, 1, RESET_MIN_NS);
            end
            reg_access(1, ADDR_CTRL, 32'h3, value, done);
          join
          reg_access_after_reset(0, ADDR_CTRL, 32'd0, value, done);
          if (!done || value !== 32'h3)
            fail($sformatf("CTRL read in the first cycle after a register reset: %08h", value));
          wait_drain(6000);
        end
        2: begin
          note("both resets together");
          fork
            reset_pulse(1, 1, RESET_MIN_NS);
            begin
              while (!core_in_quiet())
                @(posedge clk);
              first_cycle_transfers(tag);
            end
            begin
              wait (rst_reg_n === 1'b0);
              reg_access_after_reset(0, ADDR_STATUS, 32'd0, value, done);
            end
          join
          if (!done)
            fail("register read in the first cycle after both resets did not complete");
          after_core_reset("both resets", groups);
        end
        3: begin
          note("overlapping resets, request held through the register reset");
          fork
            reset_pulse(1, 0, RESET_MIN_NS + 10.0);
            begin
              #(7.0);
              reset_pulse(0, 1, RESET_MIN_NS);
            end
            begin
              while (!core_in_quiet())
                @(posedge clk);
              first_cycle_transfers(tag);
              wait (rst_reg_n === 1'b0);
              reg_step();
              reg_write = 1'b0;
              reg_addr  = ADDR_CTRL;
              reg_req   = 1'b1;
            end
          join
          // The held request is taken once the register side leaves reset
          begin
            int waited;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
              reg_step();
              waited++;
            end
            if (reg_ack !== 1'b1)
              fail("request held through a register reset was never acknowledged");
            else if (reg_rdata !== 32'h3)
              fail($sformatf("request held through reset read CTRL as %08h", reg_rdata));
            reg_req = 1'b0;
            waited  = 0;
            while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
              reg_step();
              waited++;
            end
          end
          after_core_reset("overlapping resets", groups);
        end
        default: begin
          note("long core reset with results waiting for credits");
          credit_mode = CREDIT_HOLD;
          wait_cycles(200);
          fork
            reset_pulse(1, 0, 3.0 * RESET_MIN_NS);
            begin
              while (!core_in_quiet())
                @(posedge clk);
              first_cycle_transfers(tag);
            end
          join
          credit_mode = CREDIT_NOW;
          after_core_reset("long core reset", groups);
        end
      endcase
    end
    credit_mode = CREDIT_NOW;
    for (int group = 0; group < groups; group++)
      push_random_node(group, NODE_NORMAL);
    wait_drain(6000);
  endtask

  // ==========================================================================
  // Reset swept over a register access
  // ==========================================================================
  // Outcomes: a reset that starts two or more clk cycles prior the request
  // rises must find the access done after it; one that starts after the
  // acknowledge was seen must leave its effect undone (core reset) or kept
  // (register reset). In between either outcome is allowed.
  task automatic sweep_point(bit core, bit write, int offset, output int outcome);
    logic [31:0] prior;
    logic [31:0] value;
    logic [31:0] final_ctrl;
    bit          done;
    real         fall_time;
    real         req_time;
    real         ack_time;
    bit          early;
    bit          late;

    prior = write ? 32'h3 : 32'h1;
    if (!write)
      reg_write_word(ADDR_CTRL, 32'h1);
    reg_ack_time = 0.0;
    fall_time    = 0.0;
    @(posedge clk_reg);
    fork
      begin
        @(posedge clk_reg);
        #0.01;
        reg_access(write, ADDR_CTRL, 32'h1, value, done);
      end
      begin
        if (core) begin
          repeat (offset) @(posedge clk);
        end else begin
          repeat (offset) @(posedge clk);
          #(0.3 * clk_period_ns);
        end
        fall_time = $realtime + (core ? 0.3 * clk_period_ns : 0.0);
        sweep_reset(core, RESET_MIN_NS);
      end
    join
    req_time = reg_req_time;
    ack_time = reg_ack_time;
    wait_cycles(60);
    @(posedge clk_reg);
    reg_read_word(ADDR_CTRL, final_ctrl);

    early = (fall_time <= req_time - 2.0 * clk_period_ns);
    late  = done && (fall_time > ack_time) && (ack_time > req_time);
    if (core) begin
      if (!done)
        fail($sformatf("core reset at %0d: register access did not complete", offset));
      if (write) begin
        outcome = (final_ctrl == 32'h1) ? 1 : 0;
        if (final_ctrl != 32'h1 && final_ctrl != 32'h3)
          fail($sformatf("core reset at %0d: CTRL %08h after a write", offset, final_ctrl));
        if (early && final_ctrl != 32'h1)
          fail($sformatf("core reset at %0d prior the request: CTRL %08h, write lost",
                         offset, final_ctrl));
        if (late && final_ctrl != 32'h3)
          fail($sformatf("core reset at %0d after the acknowledge: CTRL %08h, not undone",
                         offset, final_ctrl));
      end else begin
        outcome = (value == 32'h1) ? 1 : 0;
        if (value != 32'h1 && value != 32'h3)
          fail($sformatf("core reset at %0d: read returned %08h", offset, value));
        if (early && value != 32'h3)
          fail($sformatf("core reset at %0d prior the request: read returned %08h",
                         offset, value));
        if (final_ctrl != 32'h3)
          fail($sformatf("core reset at %0d: CTRL %08h after the reset", offset, final_ctrl));
      end
    end else begin
      late = done;
      if (write) begin
        outcome = (final_ctrl == 32'h1) ? 1 : 0;
        if (final_ctrl != 32'h1 && final_ctrl != 32'h3)
          fail($sformatf("register reset at %0d: CTRL %08h after a write", offset, final_ctrl));
        if (late && final_ctrl != 32'h1)
          fail($sformatf("register reset at %0d after the acknowledge: CTRL %08h",
                         offset, final_ctrl));
        if (!done && req_time == 0.0 && final_ctrl != 32'h3)
          fail($sformatf("register reset at %0d: write applied with no request", offset));
      end else begin
        outcome = done ? 1 : 0;
        if (done && value != 32'h1)
          fail($sformatf("register reset at %0d: read returned %08h", offset, value));
        if (final_ctrl != 32'h1)
          fail($sformatf("register reset at %0d: CTRL %08h, core state lost", offset, final_ctrl));
      end
    end
    reg_write_word(ADDR_CTRL, 32'h3);
  endtask

  task automatic test_sweep(bit core);
    int outcome;
    int outcomes[2][2];
    int points;

    initial_reset();
    outcomes = '{'{0, 0}, '{0, 0}};
    for (int group = 0; group < 4; group++)
      load_group(group, RAY_NORMAL);
    wait_writes_done(4000);
    // Sweep from before the request rises to after the acknowledge falls
    begin
      logic [31:0] value;
      bit          done;
      real         start;
      @(posedge clk_reg);
      start = $realtime;
      @(posedge clk_reg);
      #0.01;
      reg_access(0, ADDR_CTRL, 32'd0, value, done);
      points = $rtoi((reg_done_time - start) / clk_period_ns) + 6;
    end
    if (node_count > 0)
      points = node_count;
    $display("sweep: %0d reset positions over an access of %0.1f ns", points,
             reg_done_time - reg_req_time);
    for (int is_write = 1; is_write >= 0; is_write--)
      for (int offset = 0; offset < points; offset++) begin
        if (!core && offset % 4 == 0)
          for (int i = 0; i < 2; i++)
            push_random_node(rand_range(0, 3), NODE_NORMAL);
        reg_req_time = 0.0;
        sweep_point(core, is_write[0], offset, outcome);
        outcomes[is_write][outcome]++;
      end
    $display("sweep: write gave %0d old and %0d new, read gave %0d and %0d",
             outcomes[1][0], outcomes[1][1], outcomes[0][0], outcomes[0][1]);
    reload_unknown(RAY_NORMAL);
    for (int group = 0; group < 4; group++)
      push_random_node(group, NODE_NORMAL);
    wait_drain(6000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic finish_run();
    logic [31:0] value;
    credit_mode = CREDIT_NOW;
    wait_drain(20000);
    if (rst_reg_n === 1'b1 && rst_n === 1'b1) begin
      reg_read_word(ADDR_STATUS, value);
      if (value !== 32'h80)
        fail($sformatf("STATUS %08h at the end of the run, expected idle", value));
    end
    foreach (hand_expect[key])
      if (!hand_checked.exists(key))
        fail($sformatf("directed result of tag %0d lane %0d never arrived", key / 32, key % 32));
    $display("summary: %0d nodes accepted, %0d completed, %0d flushed by reset, %0d results",
             accepted_nodes, completed_nodes, flushed_nodes, result_count);
    $display("summary: %0d writes, %0d results checked exactly (%0d with exact hits)",
             writes_accepted, exact_checked, exact_hits);
    $display("summary: %0d core and %0d register resets", core_resets, reg_resets);
    if (result_count == 0)
      fail("run produced no result");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns))
      limit_ns = 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run of test %s did not finish in %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  initial begin : main
    read_options();
    rst_n       = (test_name == "resets");
    rst_reg_n   = (test_name == "resets");
    node_valid <= 1'b0;
    node_group <= 5'd0;
    node_tag   <= 16'd0;
    node_data  <= '0;
    ray_valid  <= 1'b0;
    ray_slot   <= 10'd0;
    ray_data   <= '0;
    tmax_valid <= 1'b0;
    tmax_slot  <= 10'd0;
    tmax_data  <= 64'd0;
    res_credit <= 1'b0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = 4'd0;
    reg_wdata  = 32'd0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 33'd0;
    clear_waiting();
    for (int slot = 0; slot < 1024; slot++) begin
      ray_state[slot]  = '0;
      ray_known[slot]  = 0;
      last_write[slot]    = NEVER;
      ray_taken_at[slot]  = NEVER;
      tmax_taken_at[slot] = NEVER;
    end
    start_clocks();
    $display("bench: test %s seed %0d, clk %0.3f ns, clk_reg %0.3f ns from %0.3f ns, ROWS %0d",
             test_name, seed, clk_period_ns, reg_period_ns, reg_start_ns, ROWS);

    exact_checks = (test_name == "arith") || (test_name == "random") || (test_name == "ordering");
    case (test_name)
      "arith":      test_arith();
      "workload":   test_workload();
      "random":     test_random();
      "ordering":   test_ordering();
      "conflicts": begin
        test_conflicts();
        test_starve();
        test_flood();
      end
      "starve": begin
        initial_reset();
        for (int group = 0; group < 16; group++)
          load_group(group, RAY_NORMAL);
        wait_writes_done(4000);
        test_starve();
      end
      "flood": begin
        initial_reset();
        test_flood();
      end
      "idle":       test_idle();
      "counters":   test_counters();
      "registers":  test_registers();
      "credits":    test_credits();
      "resets": begin
        if (sweep == "core")
          test_sweep(1);
        else if (sweep == "reg")
          test_sweep(0);
        else if (sweep == "")
          test_resets();
        else
          fail($sformatf("unknown sweep %s", sweep));
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        initial_reset();
      end
    endcase
    finish_run();
  end

endmodule
