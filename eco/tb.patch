--- a/tb/README.rst
+++ b/tb/README.rst
@@ -201,11 +201,87 @@
   cycle 14766: starve review: node 1 of group 1 has no result by n + 194 while writes stream
   starve review: node 1 of group 1 first result at n + 4066, bound 194, 25 cycles after the last write
 
+2.5 Idle while writes wait
+--------------------------
+
+From release 1.2, idle in STATUS is clear while an accepted ray load or tmax
+update waits for its bank in the pin registers, the channel registers or a
+write queue (*Seiana-BTA ray box-test array: interface*, section 6.2). The
+bench cannot see those registers. It derives from the ordering rules the
+earliest cycle in which each write can be granted its bank, and counts the
+write as surely waiting from the cycle after it was taken until the cycle
+before that grant. The rules are listed below for a pair taken in cycle a.
+
+=================== ==========================================================
+Step                Earliest cycle
+=================== ==========================================================
+move from the pins  a + 1, and not before every bank that the pair names has
+                    a free credit for each of its writes there
+grant of the bank   two cycles after the move, and one cycle after the grant
+                    of the write ahead of it in the same bank
+credit free again   three cycles after the grant
+=================== ==========================================================
+
+They follow from section 5 of the interface specification and from the path
+of a write in *Seiana-BTA ray box-test array: design plan*, section 5. A real
+grant can only come later, so a span is never too long. The spans of all
+writes are merged while they touch. An update and a load to one slot in one
+cycle count as one write, because the block may merge them.
+
+A STATUS read is judged when every cycle from two before its request rises
+to the one in which the bench sees its acknowledge lies in one merged span.
+The block takes the read in one of those cycles, so a judged read must
+return idle clear. The two cycles before the request let a flag that
+follows the ports a little late pass. Other reads during the writes may
+return idle set or clear. Every write is in its bank ten cycles after it was
+taken at one row and eleven at two or three rows, so a read raised two
+cycles after that bound for the last write must return 0x80 on an empty
+block.
+
+Run 13 loads groups 0 to 15 and then, with no node in the block, writes to
+groups 8 to 15 in the five cases below while it reads STATUS back to back.
+After each case one node on each of groups 8 to 15 reads the written slots
+back. A case of the streams fails when fewer than three of its reads are
+judged.
+
+========= ==================================== ===============================
+Case      Writes                               Timing
+========= ==================================== ===============================
+loads     600 loads over the four banks        ports valid until the last
+                                               write is taken
+updates   600 updates to bank 1                the same
+pairs     600 pairs, loads to bank 2 and       the same
+          updates to bank 0
+one bank  600 pairs to bank 3                  the same
+burst     8 pairs to bank 3                    first writes taken a few cycles
+                                               before the request rises
+========= ==================================== ===============================
+
+At the nominal clock the register handshake outlasts the wait of the burst,
+so none of its reads is judged. With ``+period_ns`` of 1.5 to 10.0 one or two
+are, with each of seeds 1 to 3, and at 1.0 with two of them.
+
+Run 14 clears the counters and hammers bank 3 of group 7 from both write
+ports while rounds of eight nodes read group 0, until CONFLICTS3 reaches 128.
+A round may add at most 8 per node, since each node reads eight rays of the
+bank and a read is displaced at most once, and no more than the writes to the
+bank. The other counters must stay at zero. During one more round CONFLICTS3
+is read while it counts; it must never fall, never rise by more than 64 and
+always read bit 7 set, since it starts at 128 to 191. Then, with no node in
+the block, 1,800 pairs of loads to bank 3 and updates to bank 1 stream while
+CONFLICTS3, STATUS, another counter and STATUS are read in turn. No read of
+the ray state runs, so every counter must return its value at rest exactly,
+and each judged STATUS read must return 0. At least three reads each of
+CONFLICTS3 and of STATUS must be judged. A gate that clears bit 7 of the
+whole read word while writes wait would show a count of 252 as 124.
+
 3 Runs
 ======
 
-The runs are the ``bench.plusargs`` of ``design.json``. The table
-gives what each run covers. Run times are given in section 4.
+Runs 1 to 12 are the ``bench.plusargs`` of ``design.json``. The sign-off
+command takes at most twelve, so runs 13 and 14, which check STATUS while
+writes wait (section 2.5), are run by the bench targets of release 1.2. The
+table gives what each run covers. Run times are given in section 4.
 
 ==== ============================== ==========================================
 No.  Plusargs                       Covers
@@ -270,6 +346,18 @@
                                     (R5).
 12   ``+test=resets +sweep=reg``    The register-port reset swept likewise,
                                     with node traffic running.
+13   ``+test=idle``                 STATUS read back to back while loads,
+                                    updates and pairs stream with no node in
+                                    the block, and after a burst of pairs to
+                                    one bank. Idle must be clear in every
+                                    read inside the wait of the writes and
+                                    set again once they are applied.
+14   ``+test=counters``             CONFLICTS3 driven above 127 by displaced
+                                    reads and read while it counts. Then
+                                    every counter and STATUS read while
+                                    writes wait with no node in the block:
+                                    each counter at its value at rest, and
+                                    idle clear.
 ==== ============================== ==========================================
 
 The cases of section 2.4 and the flood are the last parts of run 6, because
@@ -344,6 +432,30 @@
 writes waiting in one bank queue, at one, two and three rows and with seeds
 1 to 5 at one row.
 
+Runs 13 and 14 were measured on release 1.1 and on a copy with the RTL patch
+of release 1.2, at one row. In Verilator 5.046 on that copy they took
+0.17 s and 0.21 s without the build and passed, as did the workload and
+ordering runs. In the four-state simulator they pass on the copy with
+``+period_ns`` of 0.68965 to 10.0 and seeds 1 to 3, and with
+``BTA_ROWS`` = 2 and 3, and the twelve sign-off runs pass with this bench on
+both releases. At the nominal clock run 13 judged 8, 11, 11 and 27 reads in
+its four streams, and run 14 judged 8 reads of CONFLICTS3 and 17 of STATUS,
+with CONFLICTS3 at 189 before its last round and 252 after it.
+
+On release 1.1 both runs fail. Run 13 fails on each of its 57 judged reads,
+and run 14 on its 17 judged STATUS reads only, its counters reading their
+values at rest. The first failures were:
+
+::
+
+  cycle 820: idle loads: STATUS reads idle over cycles 755 to 784, while accepted writes surely wait from 694 to 821
+  cycle 7112: counters: STATUS reads idle over cycles 7047 to 7076, while accepted writes surely wait from 6986 to 7113
+
+Run 14 was also seen to fail on a copy of release 1.1 changed to clear idle
+and bit 7 of every counter while writes wait, on which run 13 passed.
+CONFLICTS3 then read below its earlier value while it counted, and read 0x7C
+against 0xFC at rest while the writes streamed.
+
 5 Not covered
 =============
 
@@ -380,3 +492,13 @@
 wraps such a select back into the bus, so the row still reads the right bank
 and no run of the sign-off bench can see the change. A four-state simulation
 reads unknown bits there instead.
+
+The burst of run 13 is judged only with a clk period of about 1.5 ns or
+more, which the sign-off runs do not use, so at the nominal clock only the
+streams check idle. A flag that lags the ports by up to two cycles passes
+run 13. The read that must find idle set again is taken some 20 cycles after
+the bound of the last write, so a flag that stays clear for a while after
+the writes have left passes as well: a copy that held idle clear for 30
+cycles after the last write left its queue passed, and one that held it for
+40 failed. Run 14 takes CONFLICTS3 to at most 252, so it does not reach the
+saturation of the counters either.
--- a/tb/bta_tb.sv
+++ b/tb/bta_tb.sv
@@ -271,6 +271,13 @@
   bit      exact_checks     = 0;
   bit      exact_directed   = 0;
 
+  // Writes surely waiting before the macros
+  longint  earliest_grant[4] = '{0, 0, 0, 0};
+  longint  credit_free[4][4];
+  longint  waiting_from      = NEVER;
+  longint  waiting_to        = -1;
+  longint  last_taken_at     = NEVER;
+
   // ==========================================================================
   // Reset tracking
   // ==========================================================================
@@ -348,6 +355,69 @@
     bank_writes[slot % 4]++;
   endfunction
 
+  // Earliest cycles of the ordering rules. A pair taken in cycle a moves on
+  // from the pins in a + 1 at the earliest, and only once every bank it
+  // names has a free credit for each of its writes there. A write is granted
+  // the bank two cycles after its move at the earliest, in order, one write
+  // a cycle in each bank, and its credit is free again three cycles after
+  // the grant. Each write surely waits from a + 1 until the cycle before its
+  // grant, and the spans of all writes are merged while they touch. An
+  // update and a load to one slot in one cycle count as one write, as the
+  // block may merge them.
+  function automatic void track_waiting(bit update, int update_slot, bit load, int load_slot);
+    int     bank_of[2];
+    int     credit_of[2];
+    int     writes;
+    longint move;
+    longint grant;
+
+    writes = 0;
+    if (update) begin
+      bank_of[writes] = update_slot % 4;
+      writes++;
+    end
+    if (load && !(update && load_slot == update_slot)) begin
+      bank_of[writes] = load_slot % 4;
+      writes++;
+    end
+    if (writes == 0)
+      return;
+
+    // Credits that come back first
+    move = cycle + 1;
+    for (int i = 0; i < writes; i++) begin
+      credit_of[i] = -1;
+      for (int k = 0; k < 4; k++)
+        if ((i == 0 || bank_of[0] != bank_of[i] || credit_of[0] != k) &&
+            (credit_of[i] < 0 ||
+             credit_free[bank_of[i]][k] < credit_free[bank_of[i]][credit_of[i]]))
+          credit_of[i] = k;
+      if (credit_free[bank_of[i]][credit_of[i]] > move)
+        move = credit_free[bank_of[i]][credit_of[i]];
+    end
+
+    for (int i = 0; i < writes; i++) begin
+      grant = move + 2;
+      if (grant <= earliest_grant[bank_of[i]])
+        grant = earliest_grant[bank_of[i]] + 1;
+      earliest_grant[bank_of[i]]            = grant;
+      credit_free[bank_of[i]][credit_of[i]] = grant + 3;
+      if (cycle + 1 > waiting_to + 1)
+        waiting_from = cycle + 1;
+      if (grant - 1 > waiting_to)
+        waiting_to = grant - 1;
+    end
+    last_taken_at = cycle;
+  endfunction
+
+  function automatic void clear_waiting();
+    earliest_grant = '{0, 0, 0, 0};
+    for (int bank = 0; bank < 4; bank++)
+      credit_free[bank] = '{0, 0, 0, 0};
+    waiting_from = NEVER;
+    waiting_to   = -1;
+  endfunction
+
   function automatic void prune_log(int slot);
     longint oldest;
     oldest = NEVER;
@@ -501,6 +571,7 @@
   function automatic void flush_core();
     flushed_nodes += nodes.size();
     nodes.delete();
+    clear_waiting();
     for (int slot = 0; slot < 1024; slot++) begin
       write_log[slot].delete();
       if (last_write[slot] >= core_fall_cycle - 64)
@@ -559,6 +630,8 @@
         record_write(int'(ray_slot), ray_data, 0);
         ray_taken_at[ray_slot] = cycle;
       end
+      track_waiting(tmax_valid === 1'b1 && tmax_ready === 1'b1, int'(tmax_slot),
+                    ray_valid === 1'b1 && ray_ready === 1'b1, int'(ray_slot));
       if (node_valid === 1'b1 && node_ready === 1'b1)
         accept_node();
 
@@ -707,6 +780,8 @@
   real          reg_req_time   = 0.0;
   real          reg_ack_time   = 0.0;
   real          reg_done_time  = 0.0;
+  longint       reg_req_cycle  = 0;
+  longint       reg_ack_cycle  = 0;
   longint       reg_accesses   = 0;
 
   always @(posedge clk_reg) begin : reg_monitor
@@ -794,12 +869,13 @@
       done     = 0;
       rdata    = 32'd0;
       if (rst_reg_n === 1'b1) begin
-        reg_write    = request.write;
-        reg_addr     = request.addr;
-        reg_wdata    = request.wdata;
-        reg_req      = 1'b1;
-        reg_req_time = $realtime;
-        waited       = 0;
+        reg_write     = request.write;
+        reg_addr      = request.addr;
+        reg_wdata     = request.wdata;
+        reg_req       = 1'b1;
+        reg_req_time  = $realtime;
+        reg_req_cycle = cycle;
+        waited        = 0;
         forever begin
           reg_step();
           if (rst_reg_n !== 1'b1 || reg_ack === 1'b1)
@@ -812,9 +888,10 @@
           end
         end
         if (rst_reg_n === 1'b1 && reg_ack === 1'b1) begin
-          reg_ack_time = $realtime;
-          rdata        = reg_rdata;
-          done         = 1;
+          reg_ack_time  = $realtime;
+          reg_ack_cycle = cycle;
+          rdata         = reg_rdata;
+          done          = 1;
         end
         reg_req = 1'b0;
         waited  = 0;
@@ -2069,6 +2146,298 @@
     starve_case("queued",  '{0, 21, 10, 0}, 3, STARVE_CYCLES, 0);
   endtask
 
+  // ==========================================================================
+  // Idle while writes wait
+  // ==========================================================================
+  // A read is judged only when every cycle from two before its request to
+  // its acknowledge lies in one span of sure waiting, so a flag that lags the
+  // ports by up to two cycles still passes. Every write is in its bank by
+  // WRITE_APPLIED cycles after it is taken, and the drained read comes two
+  // cycles later.
+  localparam longint IDLE_SLACK      = 2;
+  localparam longint WRITE_APPLIED   = (ROWS == 1) ? 10 : 11;
+  localparam int     IDLE_WRITES     = 600;
+  localparam int     IDLE_BURST      = 8;
+  localparam int     IDLE_JUDGED_MIN = 3;
+  localparam int     COUNTER_BANK    = 3;
+  localparam int     COUNTER_NODES   = 8;
+  localparam int     COUNTER_TARGET  = 128;
+  localparam int     COUNTER_ROUNDS  = 12;
+
+  typedef enum int {STREAM_LOADS, STREAM_UPDATES, STREAM_PAIRS} stream_kind_t;
+
+  // Slots of groups 8 to 15 in one bank, or in every bank when bank is -1.
+  // Consecutive writes of a stream never name one slot.
+  function automatic int stream_slot(int bank, int index);
+    if (bank < 0)
+      return (8 + (index / 32) % 8) * 32 + index % 32;
+    return (8 + (index / 8) % 8) * 32 + 4 * (index % 8) + bank;
+  endfunction
+
+  // Loads go to load_bank and updates to update_bank. A pair to one bank
+  // takes two slots of it.
+  task automatic push_stream(stream_kind_t kind, int load_bank, int update_bank, int count,
+                             longint not_before);
+    int step;
+    step = (load_bank == update_bank) ? 2 : 1;
+    for (int i = 0; i < count; i++) begin
+      if (kind != STREAM_UPDATES)
+        push_ray(stream_slot(load_bank, step * i), new_ray(RAY_NORMAL), not_before);
+      if (kind != STREAM_LOADS)
+        push_tmax(stream_slot(update_bank, step * i + step - 1), new_interval(), not_before);
+    end
+  endtask
+
+  task automatic read_during_writes(input logic [3:0] addr, output logic [31:0] value,
+                                    output bit waiting);
+    reg_read_word(addr, value);
+    waiting = waiting_from != NEVER && waiting_from <= reg_req_cycle - IDLE_SLACK &&
+              reg_ack_cycle - 1 <= waiting_to;
+  endtask
+
+  // No node is in the block, so STATUS reads 0x80 or, while writes wait, 0
+  task automatic status_during_writes(string name, inout int judged, inout int busy);
+    logic [31:0] value;
+    bit          waiting;
+    read_during_writes(ADDR_STATUS, value, waiting);
+    if (value !== 32'h00 && value !== 32'h80)
+      fail($sformatf("%s: STATUS reads %08h with no node in the block", name, value));
+    else if (waiting && value[7])
+      fail($sformatf("%s: STATUS reads idle over cycles %0d to %0d, %s %0d to %0d", name,
+                     reg_req_cycle, reg_ack_cycle, "while accepted writes surely wait from",
+                     waiting_from, waiting_to));
+    if (waiting)
+      judged++;
+    if (value === 32'h00)
+      busy++;
+  endtask
+
+  task automatic wait_writes_applied();
+    while (cycle < last_taken_at + WRITE_APPLIED + IDLE_SLACK + 2)
+      @(posedge clk);
+  endtask
+
+  // A stream keeps its ports valid until its last write is taken, and at
+  // least IDLE_JUDGED_MIN of its reads must be judged. A burst is timed so
+  // that its first writes are taken a few cycles before the request rises,
+  // and only with a slow clk does a read fit inside its wait.
+  task automatic idle_case(string name, stream_kind_t kind, int load_bank, int update_bank,
+                           int count, bit burst);
+    int          judged;
+    int          busy;
+    int          reads;
+    int          tag;
+    longint      start;
+    longint      writes_before;
+    logic [31:0] value;
+
+    wait_idle();
+    reg_expect(ADDR_STATUS, 32'h80, {name, ": STATUS before the writes"});
+    judged        = 0;
+    busy          = 0;
+    reads         = 0;
+    write_gap_pct = 0;
+    writes_before = writes_accepted;
+    if (burst) begin
+      @(posedge clk_reg);
+      push_stream(kind, load_bank, update_bank, count, 0);
+      wait_cycles(int'(IDLE_SLACK) + 3);
+      @(posedge clk_reg);
+    end else begin
+      push_stream(kind, load_bank, update_bank, count, cycle + 4);
+    end
+    start = cycle;
+
+    do begin
+      status_during_writes(name, judged, busy);
+      reads++;
+      if (cycle - start > 8 * count + 400) begin
+        fail($sformatf("%s: %0d loads and %0d updates not taken after %0d cycles", name,
+                       ray_queue.size(), tmax_queue.size(), cycle - start));
+        ray_queue.delete();
+        tmax_queue.delete();
+      end
+    end while (ray_queue.size() > 0 || tmax_queue.size() > 0);
+
+    // Reads while the last writes may still wait, judged by the same rule
+    while (cycle < last_taken_at + WRITE_APPLIED) begin
+      status_during_writes(name, judged, busy);
+      reads++;
+    end
+
+    wait_writes_applied();
+    reg_read_word(ADDR_STATUS, value);
+    if (value !== 32'h80)
+      fail($sformatf("%s: STATUS %08h at cycle %0d, every write applied since %0d", name,
+                     value, reg_req_cycle, last_taken_at + WRITE_APPLIED));
+    $display("%s: %0d writes in %0d cycles, %0d STATUS reads, %0d inside the wait, %0d read busy",
+             name, writes_accepted - writes_before, last_taken_at - start, reads, judged, busy);
+    if (!burst && judged < IDLE_JUDGED_MIN)
+      fail($sformatf("%s: only %0d STATUS reads fell inside the wait of the writes", name,
+                     judged));
+
+    // Written slots read back
+    for (int group = 8; group < 16; group++)
+      push_node(group, new_node(NODE_NORMAL), tag);
+    wait_drain(4000);
+  endtask
+
+  task automatic test_idle();
+    initial_reset();
+    for (int group = 0; group < 16; group++)
+      load_group(group, RAY_NORMAL);
+    wait_writes_done(4000);
+    idle_case("idle loads", STREAM_LOADS, -1, 0, IDLE_WRITES, 0);
+    idle_case("idle updates", STREAM_UPDATES, 0, 1, IDLE_WRITES, 0);
+    idle_case("idle pairs", STREAM_PAIRS, 2, 0, IDLE_WRITES, 0);
+    idle_case("idle one bank", STREAM_PAIRS, 3, 3, IDLE_WRITES, 0);
+    idle_case("idle burst", STREAM_PAIRS, 3, 3, IDLE_BURST, 1);
+  endtask
+
+  // Rounds of displaced reads in one bank until its counter passes 127, then
+  // every counter and STATUS read while writes wait. No node runs then, so
+  // no read is displaced and each counter must read its value at rest.
+  task automatic test_counters();
+    logic [31:0] prior[4];
+    logic [31:0] later[4];
+    logic [31:0] rest[4];
+    logic [31:0] value;
+    logic [31:0] last;
+    longint      writes_before;
+    longint      start;
+    longint      increase;
+    bit          waiting;
+    bit          hammering;
+    int          rounds;
+    int          watched;
+    int          judged;
+    int          busy;
+    int          counted;
+    int          reads;
+    int          tag;
+
+    initial_reset();
+    for (int group = 0; group < 16; group++)
+      load_group(group, RAY_NORMAL);
+    wait_writes_done(4000);
+    wait_idle();
+    reg_write_word(ADDR_CTRL, 32'h7);
+    reg_expect(ADDR_CTRL, 32'h3, "counters: CTRL after a clear");
+    read_conflicts(later);
+
+    // Each node reads eight rays of the bank, and a read is displaced at most once
+    rounds = 0;
+    while (later[COUNTER_BANK] < COUNTER_TARGET && rounds < COUNTER_ROUNDS) begin
+      prior         = later;
+      writes_before = bank_writes[COUNTER_BANK];
+      hammer(COUNTER_BANK, COUNTER_NODES, 7);
+      read_conflicts(later);
+      rounds++;
+      increase = longint'(later[COUNTER_BANK]) - longint'(prior[COUNTER_BANK]);
+      if (increase < 0 || increase > 8 * COUNTER_NODES ||
+          increase > bank_writes[COUNTER_BANK] - writes_before)
+        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d over %0d nodes, %0d writes",
+                       COUNTER_BANK, prior[COUNTER_BANK], later[COUNTER_BANK], COUNTER_NODES,
+                       bank_writes[COUNTER_BANK] - writes_before));
+      for (int bank = 0; bank < 4; bank++)
+        if (bank != COUNTER_BANK && later[bank] != 0)
+          fail($sformatf("counters: CONFLICTS%0d is %0d with only bank %0d written", bank,
+                         later[bank], COUNTER_BANK));
+    end
+    $display("counters: CONFLICTS%0d at %0d after %0d rounds of %0d nodes", COUNTER_BANK,
+             later[COUNTER_BANK], rounds, COUNTER_NODES);
+    if (later[COUNTER_BANK] < COUNTER_TARGET) begin
+      fail($sformatf("counters: CONFLICTS%0d only %0d after %0d rounds, target %0d",
+                     COUNTER_BANK, later[COUNTER_BANK], rounds, COUNTER_TARGET));
+      return;
+    end
+
+    // Counter read while it counts and writes wait. The count starts at 128
+    // to 191 and the round adds at most 64, so bit 7 stays set.
+    prior         = later;
+    last          = later[COUNTER_BANK];
+    watched       = 0;
+    hammering     = 1;
+    writes_before = bank_writes[COUNTER_BANK];
+    fork
+      begin
+        hammer(COUNTER_BANK, COUNTER_NODES, 7);
+        hammering = 0;
+      end
+      while (hammering) begin
+        reg_read_word(ADDR_CONFLICTS + 4'(COUNTER_BANK), value);
+        if (value < last || value > prior[COUNTER_BANK] + 8 * COUNTER_NODES ||
+            value[7] !== 1'b1)
+          fail($sformatf("counters: CONFLICTS%0d reads %08h while it counts, %08h before",
+                         COUNTER_BANK, value, last));
+        last = value;
+        watched++;
+      end
+    join
+    read_conflicts(later);
+    increase = longint'(later[COUNTER_BANK]) - longint'(prior[COUNTER_BANK]);
+    if (last > later[COUNTER_BANK] || increase > 8 * COUNTER_NODES ||
+        increase > bank_writes[COUNTER_BANK] - writes_before)
+      fail($sformatf("counters: CONFLICTS%0d read %0d while counting, went from %0d to %0d",
+                     COUNTER_BANK, last, prior[COUNTER_BANK], later[COUNTER_BANK]));
+    $display("counters: CONFLICTS%0d read %0d times while counting, %0d at the end",
+             COUNTER_BANK, watched, later[COUNTER_BANK]);
+
+    // Every counter and STATUS while writes wait and no node runs
+    wait_idle();
+    read_conflicts(rest);
+    for (int bank = 0; bank < 4; bank++)
+      if (rest[bank] != later[bank])
+        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d with no node in the block",
+                       bank, later[bank], rest[bank]));
+    judged        = 0;
+    busy          = 0;
+    counted       = 0;
+    reads         = 0;
+    write_gap_pct = 0;
+    writes_before = writes_accepted;
+    push_stream(STREAM_PAIRS, COUNTER_BANK, (COUNTER_BANK + 2) % 4, 3 * IDLE_WRITES, cycle + 4);
+    start = cycle;
+    // The counter of the bank, STATUS, another counter, STATUS
+    do begin
+      int bank;
+      bank = (reads % 4 == 2) ? (COUNTER_BANK + 1 + (reads / 4) % 3) % 4 : COUNTER_BANK;
+      if (reads % 2 == 1) begin
+        status_during_writes("counters", judged, busy);
+      end else begin
+        read_during_writes(ADDR_CONFLICTS + 4'(bank), value, waiting);
+        if (value !== rest[bank])
+          fail($sformatf("counters: CONFLICTS%0d reads %08h at rest, %08h while writes %0s",
+                         bank, rest[bank], value, waiting ? "wait" : "may wait"));
+        if (waiting && bank == COUNTER_BANK)
+          counted++;
+      end
+      reads++;
+      if (cycle - start > 24 * IDLE_WRITES + 400) begin
+        fail("counters: stream of writes not taken");
+        ray_queue.delete();
+        tmax_queue.delete();
+      end
+    end while (ray_queue.size() > 0 || tmax_queue.size() > 0);
+    $display("counters: %0d writes in %0d cycles, %0d reads, %0d of CONFLICTS%0d and %0d of %s",
+             writes_accepted - writes_before, last_taken_at - start, reads, counted, COUNTER_BANK,
+             judged, $sformatf("STATUS inside the wait, %0d read busy", busy));
+    if (counted < IDLE_JUDGED_MIN || judged < IDLE_JUDGED_MIN)
+      fail($sformatf("counters: only %0d counter and %0d STATUS reads fell inside the wait",
+                     counted, judged));
+
+    wait_writes_applied();
+    reg_expect(ADDR_STATUS, 32'h80, "counters: STATUS once every write was applied");
+    for (int group = 8; group < 16; group++)
+      push_node(group, new_node(NODE_NORMAL), tag);
+    wait_drain(4000);
+    read_conflicts(later);
+    for (int bank = 0; bank < 4; bank++)
+      if (later[bank] != rest[bank])
+        fail($sformatf("counters: CONFLICTS%0d went from %0d to %0d over the writes and %s",
+                       bank, rest[bank], later[bank], "the read-back"));
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     int          completed;
@@ -2650,6 +3019,7 @@
     test_mode   = 1'b0;
     scan_en     = 1'b0;
     scan_in     = 33'd0;
+    clear_waiting();
     for (int slot = 0; slot < 1024; slot++) begin
       ray_state[slot]  = '0;
       ray_known[slot]  = 0;
@@ -2683,6 +3053,8 @@
         initial_reset();
         test_flood();
       end
+      "idle":       test_idle();
+      "counters":   test_counters();
       "registers":  test_registers();
       "credits":    test_credits();
       "resets": begin
