// ----------------------------------------------------------------------------
// bta_node_queue_tb.sv    Node queue order, data and ready checks
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bta_node_queue_tb;

`ifdef BTA_ROWS
  localparam int ROWS = `BTA_ROWS;
`else
  localparam int ROWS = 1;
`endif
  localparam int QUEUE_NODES = 64;
  localparam int RING        = 16;
  localparam int SHOWN       = 40;

  // Fastest node-buffer turn of the read sequencer. A node starts at the
  // earliest 3 cycles after its load, its last ray issues ISSUE_SPAN cycles
  // after its first, the buffer is free again DRAIN_CYCLES after that, and
  // the next node starts NEXT_START after the last issue.
  localparam int ISSUE_SPAN   = (ROWS == 1) ? 62 : 31;
  localparam int NEXT_START   = (ROWS == 1) ? 2 : 1;
  localparam int DRAIN_CYCLES = 14;
  localparam int NODE_CYCLES  = ISSUE_SPAN + NEXT_START;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                 clk            = 1'b0;
  logic                 rst_n          = 1'b0;
  logic                 node_valid     = 1'b0;
  wire                  node_ready;
  logic [4:0]           node_group     = '0;
  logic [15:0]          node_tag       = '0;
  logic [511:0]         node_data      = '0;
  logic [19:0]          write_snapshot = '0;
  logic [1:0]           buffer_free    = 2'b11;
  wire                  node_entered;
  wire                  load_valid;
  wire                  load_buf;
  wire  [15:0]          load_tag;
  wire  [4:0]           load_group;
  wire  [19:0]          load_snapshot;
  wire  [ROWS-1:0]      node_wr;
  wire  [ROWS-1:0]      node_wr_buf;
  wire  [512*ROWS-1:0]  node_wr_data;

  bta_node_queue #(.ROWS(ROWS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .node_valid     (node_valid),
    .node_ready     (node_ready),
    .node_group     (node_group),
    .node_tag       (node_tag),
    .node_data      (node_data),
    .write_snapshot (write_snapshot),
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

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns;
  real clk_half_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68965;
    clk_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================
  int error_count = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= SHOWN)
      $error("node-queue: %s", message);
  endtask

  // ==========================================================================
  // Random draws
  // ==========================================================================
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

  function automatic logic [511:0] draw_word();
    logic [511:0] word;
    for (int i = 0; i < 16; i++)
      word[32 * i +: 32] = draw();
    return word;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  typedef struct {
    longint       number;
    longint       accepted_at;
    logic [511:0] data;
    logic [15:0]  tag;
    logic [4:0]   group;
    logic [19:0]  snapshot;
  } node_record_t;

  node_record_t held[$];
  longint       cycle         = 0;
  longint       accepted      = 0;
  longint       loads         = 0;
  longint       straight      = 0;
  longint       stream_loads  = 0;
  longint       stream_reads  = 0;
  longint       waited_reads  = 0;
  longint       longest_wait  = 0;
  longint       last_decided  = -1;
  longint       dropped       = 0;
  longint       ready_low     = 0;
  longint       most_held     = 0;
  longint       fills         = 0;
  longint       empties       = 0;
  bit           snapshot_due  = 1'b0;
  bit           next_buf      = 1'b0;
  int           reset_run     = 0;
  bit           started       = 1'b0;
  bit           was_full      = 1'b0;

  // Last events, for the directed cases
  longint       first_accept_at    = -1;
  longint       last_accept_at     = -1;
  longint       ready_fell_at      = -1;
  bit           ready_was          = 1'b0;
  longint       last_load_at       = -1;
  longint       last_load_accepted = -1;
  logic [19:0]  last_load_snapshot = '0;

  // ==========================================================================
  // Held count and node_ready
  // ==========================================================================
  // A node is held from its acceptance until the queue decides to load it.
  // The decision is 3 cycles before load_valid for a node that passes
  // straight through (load_valid 4 cycles after acceptance, the idle path)
  // and 4 cycles before it for a node read back from the macros, which
  // costs a read cycle. held(c) counts the nodes accepted in or before
  // cycle c less those decided in or before c, and node_ready in cycle
  // c + 1 must be high exactly when held(c) < 64. The directed capacity
  // case confirms this convention. Cycle c is checked 5 cycles late, when
  // every decision in it is known from its load.
  bit           accept_ring [RING];
  int           decide_ring [RING];
  logic         ready_ring  [RING];
  longint       check_next  = 0;
  longint       held_count  = 0;

  function automatic int ring(longint at);
    return int'(at % RING);
  endfunction

  task automatic check_ready(longint at);
    held_count += accept_ring[ring(at)] - decide_ring[ring(at)];
    if (held_count < 0 || held_count > QUEUE_NODES)
      fail($sformatf("%0d nodes held after cycle %0d", held_count, at));
    if (ready_ring[ring(at + 1)] !== (held_count < QUEUE_NODES))
      fail($sformatf("node_ready %b in cycle %0d with %0d nodes held after cycle %0d", ready_ring[ring(at + 1)],
                     at + 1, held_count, at));
    if (held_count > most_held)
      most_held = held_count;
    if (held_count == QUEUE_NODES && !was_full) begin
      was_full = 1'b1;
      fills++;
    end
    if (held_count == 0 && was_full) begin
      was_full = 1'b0;
      empties++;
    end
  endtask

  // ==========================================================================
  // Core resets
  // ==========================================================================
  // An armed reset waits for a load to be due: alternately the cycle in
  // which the next buffer to be loaded is freed while nodes wait, and the
  // acceptance of a node into an empty queue while that buffer is free. It
  // starts 0 to 3 cycles after the free or 1 to 4 after the acceptance, and
  // lasts 1, 2 or 4 cycles. Successive resets take the 24 cases in turn.
  localparam int RESET_LENGTH [3] = '{1, 2, 4};

  bit     reset_armed    = 1'b0;
  longint reset_armed_at = 0;
  longint reset_from     = 1;
  longint reset_until    = 5;
  int     resets         = 0;
  int     resets_due     = 0;

  function automatic bit reset_on_entry();
    return resets % 2 == 1;
  endfunction

  function automatic int reset_offset();
    return (resets / 6) % 4;
  endfunction

  task automatic start_reset(longint from, bit due);
    reset_from  = from;
    reset_until = from + RESET_LENGTH[(resets / 2) % 3] - 1;
    reset_armed = 1'b0;
    resets++;
    if (due)
      resets_due++;
  endtask

  // ==========================================================================
  // Node buffers
  // ==========================================================================
  // The model loads a buffer on load_valid and frees it as the read
  // sequencer would, at the earliest after the fastest turn above and one
  // node at a time in load order, plus random waits. Runs of 2 to 8 nodes
  // go at the fastest turn. At that rate a read seldom has to wait for the
  // write buffer, so free mode "fast" frees the buffers, still in load
  // order, after a random 2 to 400 cycles, quicker than the sequencer can.
  // A freed buffer stays free until it is loaded.
  typedef struct {
    int     buffer;
    longint loaded_at;
  } loaded_t;

  string   free_mode    = "sequencer";
  bit      busy       [2];
  longint  free_since [2];
  longint  release_at [2];
  loaded_t waiting[$];
  bit      seq_active   = 1'b0;
  int      seq_buffer   = 0;
  longint  seq_end      = 0;
  longint  seq_next     = 0;
  longint  seq_start_at = -1;
  bit      seq_hold     = 1'b0;
  bit      seq_quick    = 1'b0;
  int      quick_left   = 0;
  int      force_free   = -1;
  longint  freed_at     = -1;

  function automatic int start_wait();
    case (draw_range(0, 19))
      0, 1, 2, 3:  return draw_range(1, 16);
      4:           return draw_range(17, 300);
      default:     return 0;
    endcase
  endfunction

  function automatic int issue_stall();
    case (draw_range(0, 9))
      0, 1, 2:     return draw_range(1, 32);
      3:           return draw_range(33, 600);
      default:     return 0;
    endcase
  endfunction

  function automatic int fast_hold();
    return (draw_range(0, 6) == 0) ? draw_range(81, 400) : draw_range(2, 80);
  endfunction

  task automatic clear_buffers();
    for (int b = 0; b < 2; b++) begin
      busy[b]       = 1'b0;
      free_since[b] = cycle + 1;
      release_at[b] = -1;
    end
    waiting.delete();
    seq_active   = 1'b0;
    seq_next     = 0;
    seq_start_at = -1;
  endtask

  task automatic buffer_loaded(int b);
    loaded_t item;
    busy[b]       = 1'b1;
    release_at[b] = -1;
    if (free_mode == "fast") begin
      release_at[b] = cycle + fast_hold();
      if (busy[1 - b] && (release_at[1 - b] >= release_at[b] || draw_range(0, 3) == 0))
        release_at[b] = release_at[1 - b] + 1;
    end else begin
      item.buffer    = b;
      item.loaded_at = cycle;
      waiting.push_back(item);
    end
  endtask

  // Sequencer step and releases, for the next cycle
  task automatic buffer_step();
    longint earliest;

    if (seq_active && cycle >= seq_end) begin
      release_at[seq_buffer] = seq_end + DRAIN_CYCLES;
      seq_active = 1'b0;
      seq_next   = seq_end + NEXT_START;
    end
    if (!seq_active && !seq_hold && waiting.size() > 0) begin
      if (seq_start_at < 0) begin
        if (quick_left == 0 && draw_range(0, 9) < 3)
          quick_left = draw_range(2, 8);
        seq_quick = quick_left > 0;
        if (quick_left > 0)
          quick_left--;
        earliest = waiting[0].loaded_at + 3;
        if (seq_next > earliest)
          earliest = seq_next;
        if (cycle + 1 > earliest)
          earliest = cycle + 1;
        seq_start_at = earliest + (seq_quick ? 0 : start_wait());
      end
      if (cycle >= seq_start_at) begin
        seq_buffer   = waiting[0].buffer;
        void'(waiting.pop_front());
        seq_active   = 1'b1;
        seq_end      = cycle + ISSUE_SPAN + (seq_quick ? 0 : issue_stall());
        seq_start_at = -1;
      end
    end

    // Directed release of a held buffer, at no more than the sequencer rate
    if (force_free >= 0) begin
      if (busy[force_free]) begin
        foreach (waiting[i])
          if (waiting[i].buffer == force_free) begin
            waiting.delete(i);
            break;
          end
        if (seq_active && seq_buffer == force_free)
          seq_active = 1'b0;
        busy[force_free]       = 1'b0;
        free_since[force_free] = cycle + 1;
        release_at[force_free] = -1;
        freed_at               = cycle + 1;
        seq_next               = cycle + NODE_CYCLES;
      end
      force_free = -1;
    end

    for (int b = 0; b < 2; b++)
      if (busy[b] && release_at[b] >= 0 && release_at[b] <= cycle + 1
          && !(seq_hold && free_mode == "fast")) begin
        busy[b]       = 1'b0;
        free_since[b] = cycle + 1;
        release_at[b] = -1;
        freed_at      = cycle + 1;
        if (reset_armed && !reset_on_entry() && b == next_buf && held.size() > 0)
          start_reset(cycle + 1 + reset_offset(), 1);
      end
  endtask

  // ==========================================================================
  // Node traffic
  // ==========================================================================
  // Phases of valid high in every cycle (streams of 60 to 200 cycles and
  // bursts), sparse valid, and pauses of every length. Some pauses last
  // until the queue and both buffers are empty, some until the queue is down
  // to a random level, and some until it is down to a level and the next
  // buffer in turn is a few cycles from being freed. A stream follows the
  // last two, so that buffers are freed while nodes arrive. Data, tag, group and snapshot are
  // new in every cycle, whether or not a node is offered.
  typedef enum {TRAFFIC_OFF, TRAFFIC_ON, TRAFFIC_ONE, TRAFFIC_RANDOM} traffic_t;
  typedef enum {PHASE_STREAM, PHASE_BURST, PHASE_SPARSE, PHASE_PAUSE, PHASE_DRAIN, PHASE_REFILL,
                PHASE_ALIGN} phase_t;

  traffic_t traffic       = TRAFFIC_OFF;
  phase_t   phase         = PHASE_PAUSE;
  int       phase_left    = 0;
  int       refill_level  = 0;
  int       align_lead    = 0;
  bit       snapshot_walk = 1'b0;

  function automatic logic [19:0] walk_snapshot(longint at);
    return 20'hA0000 | 20'(at & 16'hFFFF);
  endfunction

  function automatic void start_stream();
    phase      = PHASE_STREAM;
    phase_left = draw_range(60, 200);
  endfunction

  function automatic void next_phase();
    int choice;
    choice = draw_range(0, 99);
    if (reset_armed && reset_on_entry())
      choice = (held.size() == 0 && !busy[0] && !busy[1]) ? 0 : 99;
    if (choice < 15) begin
      start_stream();
    end else if (choice < 25) begin
      phase        = PHASE_REFILL;
      refill_level = draw_range(0, 62);
      phase_left   = 20000;
    end else if (choice < 55) begin
      phase        = PHASE_ALIGN;
      refill_level = (draw_range(0, 1) == 0) ? draw_range(1, 4) : draw_range(5, 60);
      align_lead   = draw_range(0, 12);
      phase_left   = 20000;
    end else if (choice < 67) begin
      phase      = PHASE_PAUSE;
      phase_left = draw_range(1, 8);
    end else if (choice < 75) begin
      phase      = PHASE_BURST;
      phase_left = draw_range(1, 20);
    end else if (choice < 83) begin
      phase      = PHASE_SPARSE;
      phase_left = draw_range(20, 300);
    end else if (choice < 92) begin
      phase      = PHASE_PAUSE;
      phase_left = draw_range(9, 400);
    end else begin
      phase      = PHASE_DRAIN;
      phase_left = 200000;
    end
  endfunction

  function automatic bit random_valid();
    case (phase)
      PHASE_DRAIN:
        if (held.size() == 0 && !busy[0] && !busy[1]) begin
          phase      = PHASE_PAUSE;
          phase_left = draw_range(1, 50);
        end
      PHASE_REFILL:
        if (held.size() <= refill_level)
          start_stream();
      PHASE_ALIGN:
        if (held.size() <= refill_level && (!busy[next_buf]
            || (release_at[next_buf] >= 0 && release_at[next_buf] <= cycle + 1 + align_lead)))
          start_stream();
      default: ;
    endcase
    if (phase_left <= 0)
      next_phase();
    phase_left--;
    case (phase)
      PHASE_STREAM, PHASE_BURST: return 1'b1;
      PHASE_SPARSE:              return draw_range(0, 3) == 0;
      default:                   return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Cycle monitor
  // ==========================================================================
  always @(posedge clk) begin : monitor
    node_record_t record;
    longint       decided;
    longint       latency;
    longint       available;
    bit           valid_next;
    bit           first_after;
    bit           active;
    int           b;

    cycle++;
    accept_ring[ring(cycle)] = 1'b0;
    decide_ring[ring(cycle)] = 0;
    ready_ring[ring(cycle)]  = node_ready;

    // Reset cycles. Loads and acceptances count in the first cycle of a
    // core reset and are dropped with the held nodes at its edge. From the
    // second, node_ready and load_valid must be low. node_ready is
    // registered, so it comes out of a reset low for one cycle with the
    // queue empty, and that cycle is not checked.
    first_after = (rst_n === 1'b1) && (reset_run > 0) && started;
    reset_run   = (rst_n === 1'b1) ? 0 : reset_run + 1;
    active      = started && reset_run <= 1;
    if (reset_run >= 2) begin
      if (node_ready !== 1'b0)
        fail($sformatf("node_ready %b in cycle %0d during a core reset", node_ready, cycle));
      if (load_valid !== 1'b0)
        fail($sformatf("load_valid %b in cycle %0d during a core reset", load_valid, cycle));
    end else if (active) begin
      if ($isunknown({node_ready, load_valid, node_wr}))
        fail($sformatf("unknown node_ready %b, load_valid %b or node_wr %b in cycle %0d", node_ready, load_valid,
                       node_wr, cycle));
      if (reset_run == 0 && !first_after && node_ready === 1'b0)
        ready_low++;
      if (ready_was && node_ready === 1'b0)
        ready_fell_at = cycle;
      ready_was = (node_ready === 1'b1);
    end

    // Snapshot of the node accepted last cycle, now in the pin register
    if (snapshot_due && held.size() > 0)
      held[$].snapshot = write_snapshot;
    snapshot_due = 1'b0;

    // Loads
    if (active && load_valid === 1'b1) begin
      b = int'(load_buf);
      loads++;
      if (node_wr !== {ROWS{1'b1}} || node_wr_buf !== {ROWS{load_buf}})
        fail($sformatf("cycle %0d: load to buffer %b with node_wr %b and node_wr_buf %b", cycle, load_buf, node_wr,
                       node_wr_buf));
      if (load_buf !== next_buf)
        fail($sformatf("cycle %0d: load to buffer %b, buffer %0d is next in turn", cycle, load_buf, next_buf));
      if (busy[b])
        fail($sformatf("cycle %0d: load to buffer %0d, which is held since cycle %0d", cycle, b, free_since[b]));
      if (held.size() == 0) begin
        fail($sformatf("cycle %0d: load to buffer %0d (tag %h) with no node held", cycle, b, load_tag));
      end else begin
        record  = held.pop_front();
        latency = cycle - record.accepted_at;
        decided = (latency == 4) ? cycle - 3 : cycle - 4;
        if (latency < 4)
          fail($sformatf("cycle %0d: node %0d loaded %0d cycles after its acceptance", cycle, record.number,
                         latency));
        else if (decided < check_next)
          fail($sformatf("cycle %0d: node %0d decided in cycle %0d, already counted", cycle, record.number,
                         decided));
        else
          decide_ring[ring(decided)]++;
        if (free_since[b] > decided)
          fail($sformatf("cycle %0d: node %0d to buffer %0d decided in cycle %0d, buffer free only from cycle %0d",
                         cycle, record.number, b, decided, free_since[b]));
        // Stream loads follow acceptances in both cycles before. Stream
        // reads are macro reads decided with a node in the pin register and
        // the next one arriving. A read waited when its buffer, its turn and
        // its node were all ready before its decision.
        if (latency == 4)
          straight++;
        if (accept_ring[ring(cycle - 1)] && accept_ring[ring(cycle - 2)])
          stream_loads++;
        if (latency > 4 && accept_ring[ring(decided - 1)] && accept_ring[ring(decided)])
          stream_reads++;
        available = free_since[b];
        if (last_decided + 1 > available)
          available = last_decided + 1;
        if (record.accepted_at + 2 > available)
          available = record.accepted_at + 2;
        if (latency > 4 && decided > available) begin
          waited_reads++;
          if (decided - available > longest_wait)
            longest_wait = decided - available;
        end
        last_decided = decided;
        if (load_tag !== record.tag || load_group !== record.group || load_snapshot !== record.snapshot)
          fail($sformatf("cycle %0d: node %0d (accepted in cycle %0d) loaded with tag %h group %h snapshot %h, expected %h %h %h",
                         cycle, record.number, record.accepted_at, load_tag, load_group, load_snapshot, record.tag,
                         record.group, record.snapshot));
        for (int row = 0; row < ROWS; row++)
          if (node_wr_data[512 * row +: 512] !== record.data)
            for (int word = 0; word < 16; word++)
              if (node_wr_data[512 * row + 32 * word +: 32] !== record.data[32 * word +: 32]) begin
                fail($sformatf("cycle %0d: data mismatch on row %0d for node %0d (tag %h, accepted in cycle %0d), word %0d is %h, expected %h",
                               cycle, row, record.number, record.tag, record.accepted_at, word,
                               node_wr_data[512 * row + 32 * word +: 32], record.data[32 * word +: 32]));
                break;
              end
        last_load_at       = cycle;
        last_load_accepted = record.accepted_at;
        last_load_snapshot = load_snapshot;
      end
      if (b == 0 || b == 1)
        buffer_loaded(b);
      next_buf = ~next_buf;
    end else if (active && node_wr !== '0) begin
      fail($sformatf("cycle %0d: node_wr %b without load_valid", cycle, node_wr));
    end

    // Acceptance
    if (active && node_valid === 1'b1 && node_ready === 1'b1) begin
      record.number      = accepted;
      record.accepted_at = cycle;
      record.data        = node_data;
      record.tag         = node_tag;
      record.group       = node_group;
      record.snapshot    = 'x;
      held.push_back(record);
      accepted++;
      accept_ring[ring(cycle)] = 1'b1;
      snapshot_due = 1'b1;
      if (held.size() == 1 && loads == accepted - dropped - 1)
        first_accept_at = cycle;
      last_accept_at = cycle;
      if (reset_armed && reset_on_entry() && held.size() == 1 && !busy[next_buf])
        start_reset(cycle + 1 + reset_offset(), 1);
      if (traffic == TRAFFIC_ONE)
        traffic = TRAFFIC_OFF;
    end

    // Held count, once every decision of the cycle is known
    while (reset_run == 0 && started && check_next <= cycle - 5) begin
      check_ready(check_next);
      check_next++;
    end

    // A core reset drops every node, and nothing held may come out after it
    if (reset_run > 0) begin
      dropped += held.size();
      held.delete();
      snapshot_due = 1'b0;
      next_buf     = 1'b0;
      last_decided = -1;
      check_next   = cycle + 1;
      held_count   = 0;
      was_full     = 1'b0;
      for (int i = 0; i < RING; i++) begin
        accept_ring[i] = 1'b0;
        decide_ring[i] = 0;
      end
      clear_buffers();
      started = 1'b1;
    end

    // Next cycle
    buffer_step();
    buffer_free <= {~busy[1], ~busy[0]};
    rst_n       <= !(cycle + 1 >= reset_from && cycle + 1 <= reset_until);

    case (traffic)
      TRAFFIC_ON, TRAFFIC_ONE: valid_next = 1'b1;
      TRAFFIC_RANDOM:          valid_next = random_valid();
      default:                 valid_next = 1'b0;
    endcase
    node_valid     <= valid_next;
    node_data      <= draw_word();
    node_tag       <= 16'(draw());
    node_group     <= 5'(draw());
    write_snapshot <= snapshot_walk ? walk_snapshot(cycle + 1) : 20'(draw());
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  task automatic wait_idle(longint timeout, string what);
    longint waited;
    waited = 0;
    while (held.size() > 0 || busy[0] || busy[1] || traffic == TRAFFIC_ONE) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        $fatal(1, "node-queue: %s: not idle after %0d cycles, %0d nodes held, buffers busy %b%b", what, timeout,
               held.size(), busy[1], busy[0]);
      end
    end
    repeat (20) @(posedge clk);
  endtask

  // A node accepted in cycle n must carry the snapshot of cycle n + 1, the
  // cycle in which it sits in the pin register. The snapshot walks so that
  // every cycle has its own value.
  task automatic directed_snapshot();
    longint first_load;
    snapshot_walk = 1'b1;
    first_load    = last_load_at;
    repeat (3) @(posedge clk);
    traffic = TRAFFIC_ONE;
    wait_idle(2000, "snapshot case");
    snapshot_walk = 1'b0;
    if (last_load_at == first_load)
      fail("snapshot case: no load");
    else if (last_load_snapshot !== walk_snapshot(last_load_accepted + 1))
      fail($sformatf("snapshot case: node accepted in cycle %0d carries snapshot %h, cycles n to n + 2 drove %h %h %h",
                     last_load_accepted, last_load_snapshot, walk_snapshot(last_load_accepted),
                     walk_snapshot(last_load_accepted + 1), walk_snapshot(last_load_accepted + 2)));
    else
      $display("node-queue: snapshot case: node accepted in cycle n = %0d carries %h, the snapshot of n + 1",
               last_load_accepted, last_load_snapshot);
  endtask

  // With both buffers held, a stream must stop after 66 nodes, two loaded
  // and 64 held, with node_ready low from n + 66. Freeing the buffer next in
  // turn in cycle f must let exactly one more node in, in cycle f + 1.
  task automatic directed_capacity();
    longint base_accepted;
    longint base_loads;
    longint first_accept;
    longint low_from;
    longint free_cycle;
    int     freed_buffer;

    base_accepted = accepted;
    base_loads    = loads;
    seq_hold      = 1'b1;
    traffic       = TRAFFIC_ON;
    while (accepted == base_accepted)
      @(posedge clk);
    first_accept = first_accept_at;
    repeat (120) @(posedge clk);
    low_from = ready_fell_at;
    if (accepted - base_accepted != QUEUE_NODES + 2 || loads - base_loads != 2 || low_from != first_accept + 66)
      fail($sformatf("capacity case: %0d nodes taken, %0d loaded, node_ready low from n + %0d, expected 66, 2 and n + 66",
                     accepted - base_accepted, loads - base_loads, low_from - first_accept));

    freed_buffer = int'(next_buf);
    force_free   = freed_buffer;
    while (freed_at < first_accept)
      @(posedge clk);
    free_cycle = freed_at;
    repeat (12) @(posedge clk);
    if (accepted - base_accepted != QUEUE_NODES + 3 || last_accept_at != free_cycle + 1)
      fail($sformatf("capacity case: after buffer %0d was freed in cycle f = %0d, %0d nodes taken, last in f + %0d, expected 67 and f + 1",
                     freed_buffer, free_cycle, accepted - base_accepted, last_accept_at - free_cycle));
    else
      $display("node-queue: capacity case: 66 nodes taken with both buffers held, node_ready low from n + %0d, one more node in f + 1 after buffer %0d was freed in cycle f, its load in f + %0d",
               low_from - first_accept, freed_buffer, last_load_at - free_cycle);
    traffic  = TRAFFIC_OFF;
    seq_hold = 1'b0;
    wait_idle(400000, "capacity case");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    int     seed;
    int     reset_count;
    longint traffic_cycles;
    longint start;
    string  missing;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", traffic_cycles))
      traffic_cycles = (ROWS == 1) ? 400000 : 300000;
    if (!$value$plusargs("resets=%d", reset_count))
      reset_count = 24;
    if (!$value$plusargs("free=%s", free_mode))
      free_mode = "sequencer";
    rng = rng ^ {32'(seed), 32'(seed * 7919)};
    $display("node-queue: ROWS %0d, seed %0d, buffers freed by %s, %0d cycles of traffic, %0d resets", ROWS, seed,
             free_mode, traffic_cycles, reset_count);
    if (free_mode != "sequencer" && free_mode != "fast")
      $fatal(1, "node-queue: unknown free mode %s", free_mode);

    while (reset_run > 0 || cycle < 10)
      @(posedge clk);

    // Directed cases
    directed_snapshot();
    directed_capacity();

    // Random traffic with core resets spread over it
    start   = cycle;
    traffic = TRAFFIC_RANDOM;
    for (int k = 1; k <= reset_count; k++) begin
      while (cycle < start + k * traffic_cycles / (reset_count + 1))
        @(posedge clk);
      reset_armed    = 1'b1;
      reset_armed_at = cycle;
      while (reset_armed && cycle < reset_armed_at + 20000)
        @(posedge clk);
      if (reset_armed)
        start_reset(cycle + 2, 0);
    end
    while (cycle < start + traffic_cycles)
      @(posedge clk);

    // Drain with every buffer freed
    traffic = TRAFFIC_OFF;
    wait_idle(400000, "drain");
    repeat (40) @(posedge clk);

    // Totals and coverage
    if (accepted - dropped != loads)
      fail($sformatf("%0d nodes accepted, %0d dropped by resets, %0d loads", accepted, dropped, loads));
    missing = "";
    if (stream_loads == 0)
      missing = {missing, " stream loads"};
    if (stream_reads == 0)
      missing = {missing, " stream reads"};
    if (waited_reads == 0 && free_mode == "fast")
      missing = {missing, " reads that waited"};
    if (most_held != QUEUE_NODES)
      missing = {missing, " full queue"};
    if (empties == 0)
      missing = {missing, " full queue emptied"};
    if (ready_low == 0)
      missing = {missing, " node_ready low"};
    if (resets_due < 24 && resets_due < reset_count)
      missing = {missing, " resets with a load due"};
    if (missing != "")
      fail($sformatf("run did not reach:%s", missing));

    $display("node-queue: ROWS %0d seed %0d %s: %0d accepted, %0d loads (%0d straight through), %0d stream loads, %0d stream reads, %0d reads waited (longest %0d cycles), most held %0d, %0d fills and %0d empties, node_ready low in %0d cycles, %0d resets (%0d with a load due) dropped %0d nodes, %0d cycles",
             ROWS, seed, free_mode, accepted, loads, straight, stream_loads, stream_reads, waited_reads, longest_wait,
             most_held, fills, empties, ready_low, resets, resets_due, dropped, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $fatal(1, "node-queue: BENCH FAIL (%0d errors)", error_count);
  end

  initial begin : watchdog
    #(2_000_000.0);
    $fatal(1, "node-queue: watchdog, run did not finish");
  end

endmodule
