diff --git a/model/README.rst b/model/README.rst
index 72367e8..f1635e7 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -45,6 +45,10 @@ Function                                                                      Re
 ``round_away``, ``sat16``, ``signed16``, ``pack_drive``                       rounding, saturation, register word to
                                                                               signed value, codes to a 20-bit
                                                                               ``drive_data`` word
+``first_tile_write_edge(idle_edge)``                                          the first ``ring_clk`` edge after a ring reset
+                                                                              at which the head takes a tile write
+``head_walk(idle_edge, edges, busy_reset="root")``                            for each ``ring_clk`` edge after a ring reset,
+                                                                              whether the head takes a tile write there
 ============================================================================  =============================================
 
 The arguments follow these rules:
@@ -59,6 +63,10 @@ The arguments follow these rules:
 * ``state`` of the modulator is ``[d[n-4], d[n-3], d[n-2], d[n-1]]`` and is updated in place, so you
   can feed a stream in pieces.
 
+* ``idle_edge`` is the first ``ring_clk`` edge after the ``clk`` edge at which the core returned to idle,
+  counted from the rise of ``ring_rst_n`` as edge 1, or 0 for a core that was idle before the rise.
+  ``doc/interface.rst`` (Resets) names the core event for each way that a commit ends.
+
 Samples and weights must lie in -32768 to 32767, or a ``ValueError`` is raised. Convert register words
 with ``signed16``. Channels with the same weights are computed once.
 
@@ -77,14 +85,27 @@ It also measures the noise shaping with one channel at weight ``0x7FFF``, a comp
 ====================================================  ==================================================
 Result of the last run                                Value
 ====================================================  ==================================================
-Checks                                                100 passed, 0 failed
+Checks                                                115 passed, 0 failed
 Largest line                                          bin 4187 of 16384, which is fs/4 plus the tone
 Tone level against 7/8 of the input                   +0.000 dB
 Minimum of the smoothed noise                         0.2505 fs
 Noise 80 MHz either side of fs/4 against near DC      39.7 dB lower, 39.5 dB by the NTF
-16 channels x 3000 groups                             0.65 s
+16 channels x 3000 groups                             0.80 s
 ====================================================  ==================================================
 
+Tile writes after a ring reset
+------------------------------
+
+The head drops a tile write while the core holds a commit that a ring reset left in it, and for two
+``ring_clk`` edges after the core returns to idle, because the idle level passes a two-flop
+synchronizer. ``first_tile_write_edge`` gives the rule in closed form, and ``head_walk`` steps the ring
+reset synchronizer, the four stages of the ring reset tree and the busy synchronizer edge by edge, so
+the checks can compare the two. ``busy_reset="nodes"`` gives the busy synchronizer of release 1.1,
+whose reset follows the ring nodes, and opens the head at edge 9 at the earliest. The constants beside
+them (``RING_ACCEPT_EDGE``, ``HEAD_LAG``, ``IDLE_AFTER_COMMIT``, ``IDLE_AFTER_CORE_RESET``,
+``ARM_DROP_EDGE``, ``IDLE_AFTER_ARM_DROP``) are the edges of the interface specification.
+``tb/gen_cases.py`` writes the rule to ``tests/cases/head.hex`` for the testbench.
+
 Coefficient design
 ------------------
 
diff --git a/model/check_model.py b/model/check_model.py
index 633ca6c..5893714 100755
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -357,6 +357,29 @@ def main():
     check("commit sample may be the arming frame start", model.commit_sample(starts, 5) == 5)
     check("no frame start left gives None", model.commit_sample(starts, 11) is None)
 
+    # check the head's rule against a walk of its synchronizers
+    section("ring head after a ring reset")
+    edges = 80
+    differ = []
+    for idle_edge in range(-2, 60):
+        walk = model.head_walk(idle_edge, edges)
+        first = model.first_tile_write_edge(idle_edge)
+        if walk != [edge >= first for edge in range(1, edges + 1)]:
+            differ.append(idle_edge)
+    check("the rule equals the walk for core idle edges -2 to 59", not differ, f"{len(differ)} differ")
+    early = [i for i in range(0, 60) if any(model.head_walk(i, model.RING_ACCEPT_EDGE - 1))]
+    check(f"no tile write is taken before edge {model.RING_ACCEPT_EDGE}", not early, f"{len(early)} idle edges take one")
+    check(f"a core idle by the rise opens the head at edge {model.RING_ACCEPT_EDGE}",
+          model.first_tile_write_edge(0) == model.RING_ACCEPT_EDGE == model.head_walk(0, edges).index(True) + 1)
+    open_early = [i for i in range(1, 60)
+                  if any(taken and edge < i + model.HEAD_LAG - 1 for edge, taken in enumerate(model.head_walk(i, edges), 1))]
+    check("the head never takes a write before the core's idle level has passed both flops", not open_early,
+          f"{len(open_early)} idle edges open early")
+    lag = all(model.head_walk(i, edges)[i:i + 2] == [False, True] for i in range(model.RING_ACCEPT_EDGE, 60))
+    check(f"past edge {model.RING_ACCEPT_EDGE}, the write at idle edge + 1 is dropped and at + 2 taken", lag)
+    old = model.head_walk(0, edges, busy_reset="nodes").index(True) + 1
+    check("release 1.1's busy reset opens the head at edge 9 with the core idle", old == 9, f"edge {old}")
+
     # check noise shaping with a complex tone at one channel
     section("noise shaping")
     groups = 4096
diff --git a/model/dsm_model.py b/model/dsm_model.py
index a225f1a..53e89f5 100644
--- a/model/dsm_model.py
+++ b/model/dsm_model.py
@@ -338,3 +338,54 @@ def commit_sample(frame_starts, armed_before):
         if s >= armed_before:
             return s
     return None
+
+
+# Ring head after a ring reset. Edges are rising edges of ring_clk counted from
+# the rise of ring_rst_n as 1, 2 and so on, and clk edges are counted from the
+# named core event in the same way.
+RING_ACCEPT_EDGE = 7
+HEAD_LAG = 3
+IDLE_AFTER_COMMIT = 2
+IDLE_AFTER_CORE_RESET = 5
+ARM_DROP_EDGE = 5
+IDLE_AFTER_ARM_DROP = 4
+RING_RESET_STAGES = 4
+
+
+def first_tile_write_edge(idle_edge):
+    """Return the first ring_clk edge after a ring reset at which the head takes a tile write.
+
+    idle_edge is the first ring_clk edge after the clk edge at which the core
+    returned to idle, counted from the rise of ring_rst_n, or 0 or less for a
+    core that was idle before the rise. No arm may have passed the head since
+    the reset. Every earlier tile write comes back DROPPED, and words before
+    RING_ACCEPT_EDGE are discarded."""
+    return max(RING_ACCEPT_EDGE, idle_edge + HEAD_LAG - 1)
+
+
+def head_walk(idle_edge, edges, busy_reset="root"):
+    """Step the ring's reset and busy synchronizers edge by edge after a ring reset.
+
+    Returns, for ring_clk edges 1 .. edges, whether the head takes a tile write
+    offered there. busy_reset "root" resets the busy synchronizer from the ring
+    reset synchronizer's output, "nodes" from the ring nodes' reset as release
+    1.1 does."""
+    if busy_reset not in ("root", "nodes"):
+        raise ValueError("busy_reset is root or nodes")
+
+    # every register holds its reset value before edge 1
+    sync_meta = sync_out = 1
+    tree = [1] * RING_RESET_STAGES
+    busy_meta = busy_seen = 1
+    taken = []
+    for edge in range(1, edges + 1):
+        busy = 0 if edge >= idle_edge else 1
+        nodes_reset = tree[-1]
+        taken.append(not nodes_reset and not busy_seen)
+
+        # update every register from the values before the edge
+        held = sync_out if busy_reset == "root" else nodes_reset
+        busy_meta, busy_seen = (1, 1) if held else (busy, busy_meta)
+        tree = [sync_out] + tree[:-1]
+        sync_meta, sync_out = 0, sync_meta
+    return taken
diff --git a/rtl/dsm_ring_tail.sv b/rtl/dsm_ring_tail.sv
index d357802..2b12413 100644
--- a/rtl/dsm_ring_tail.sv
+++ b/rtl/dsm_ring_tail.sv
@@ -5,6 +5,7 @@ module dsm_ring_tail #(
 ) (
   input  logic                ring_clk,
   input  logic                reset,
+  input  logic                busy_reset,
   input  logic                in_valid,
   input  logic [15:0]         in_data,
   output logic                out_valid,
@@ -133,12 +134,15 @@ module dsm_ring_tail #(
 
   // Bring in the core's levels
   // Busy starts high, so the head stays closed after a ring reset until the
-  // core is seen idle.
+  // core is seen idle. Its reset is the ring reset synchronizer's output,
+  // which leaves reset ahead of the ring nodes by the depth of the ring
+  // reset tree, so the head sees the core's own busy level by the first edge
+  // that accepts a word, and never idle while the core holds a commit.
   dsm_sync #(
     .RESET_VALUE (1'b1)
   ) u_busy_sync (
     .clk (ring_clk),
-    .rst (reset),
+    .rst (busy_reset),
     .d   (core_busy),
     .q   (core_busy_seen)
   );
diff --git a/rtl/dsm_top.sv b/rtl/dsm_top.sv
index cf71059..873b77c 100644
--- a/rtl/dsm_top.sv
+++ b/rtl/dsm_top.sv
@@ -238,6 +238,7 @@ module dsm_top #(
   ) u_ring_tail (
     .ring_clk             (ring_clk),
     .reset                (ring_reset),
+    .busy_reset           (ring_reset_root),
     .in_valid             (link_valid[CHANNELS]),
     .in_data              (link_data[CHANNELS]),
     .out_valid            (ring_out_valid),
diff --git a/tb/dsm_tb.sv b/tb/dsm_tb.sv
index bd2a8ab..d7fcf24 100644
--- a/tb/dsm_tb.sv
+++ b/tb/dsm_tb.sv
@@ -203,6 +203,17 @@ module dsm_tb;
   int next_segment = 0;
   int supply_after_reset = 0;
 
+  // The head's rule after a ring reset, from the model: the first edge that
+  // takes a tile write, by the ring_clk edge at which the core is seen idle
+  localparam int HEAD_WORDS = 1024;
+  localparam int HEAD_TABLE = 7;
+  logic [31:0] head_rule [0:HEAD_WORDS-1];
+  int head_idle_after_commit = 0;
+  int head_idle_after_core_reset = 0;
+  int head_arm_drop_edge = 0;
+  int head_idle_after_arm_drop = 0;
+  int head_edges = 0;
+
   function automatic int word_at(int index);
     return int'(vectors[index]);
   endfunction
@@ -413,6 +424,20 @@ module dsm_tb;
   logic [15:0] driven_word = '0;
   longint last_out_ring = -1;
 
+  // tile writes after a ring reset
+  bit head_exact = 1'b0;
+  bit core_holding = 1'b0;
+  longint core_idle_ring = -1;
+  longint rise_ring = -1;
+  real ring_edge_ns = 0.0;
+  longint slot_offer_ring [0:RING_SLOTS-1];
+  bit slot_exact [0:RING_SLOTS-1];
+  int train_last_edge = -1;
+  bit head_edge_seen [0:63];
+  bit head_before_seen = 1'b0;
+  bit head_first_seen = 1'b0;
+  int head_first_latest = 0;
+
   // a weight write cut by a ring reset
   bit cut_active = 1'b0;
   int cut_first = -1;
@@ -430,6 +455,7 @@ module dsm_tb;
   bit packet_dropped [0:PACKETS-1];
   bit packet_payload_sent [0:PACKETS-1];
   bit packet_tracked [0:PACKETS-1];
+  bit packet_train [0:PACKETS-1];
   int packet_state [0:PACKETS-1];
   int packet_epoch [0:PACKETS-1];
   longint packet_tail_ring [0:PACKETS-1];
@@ -497,13 +523,18 @@ module dsm_tb;
       slot_header[k] = 1'b0;
       idle_due[k] = 1'b0;
       idle_word[k] = '0;
+      slot_offer_ring[k] = -1;
+      slot_exact[k] = 1'b0;
     end
+    for (int k = 0; k < 64; k++)
+      head_edge_seen[k] = 1'b0;
     for (int k = 0; k < PACKETS; k++) begin
       packet_returned[k] = 1'b0;
       packet_lost[k] = 1'b0;
       packet_dropped[k] = 1'b0;
       packet_payload_sent[k] = 1'b0;
       packet_tracked[k] = 1'b0;
+      packet_train[k] = 1'b0;
     end
     for (int node = 0; node <= TAIL; node++)
       for (int k = 0; k < 3; k++) begin
@@ -556,6 +587,40 @@ module dsm_tb;
       end
   endtask
 
+  // The core's return to idle, seen from the ring
+
+  // Number of the first ring edge after a time. An edge at the same time
+  // still samples the old level.
+  function automatic longint ring_index_after(real at_ns);
+    return ring_cycle + longint'($floor((at_ns - ring_edge_ns) / RING_PERIOD_NS + 0.0001)) + 1;
+  endfunction
+
+  function automatic real ring_time_after(real at_ns);
+    return ring_edge_ns + ($floor((at_ns - ring_edge_ns) / RING_PERIOD_NS + 0.0001) + 1.0) * RING_PERIOD_NS;
+  endfunction
+
+  task automatic core_idle_at(real at_ns, string cause);
+    if (core_holding && ring_rst_n !== 1'b1)
+      note($sformatf("core idle at %0.3f ns after %s, inside the ring reset", at_ns, cause));
+    else if (core_holding)
+      note($sformatf("core idle at %0.3f ns after %s, seen from ring edge %0d after the ring reset",
+                     at_ns, cause, ring_index_after(at_ns) - rise_ring));
+    core_holding = 1'b0;
+    core_idle_ring = ring_index_after(at_ns);
+  endtask
+
+  // First edge after the ring reset that takes a tile write, by the model's table
+  task automatic head_first_edge(output int first);
+    longint idle_edge = core_idle_ring - rise_ring;
+    first = -1;
+    if (idle_edge < 0)
+      idle_edge = 0;
+    if (idle_edge >= head_edges)
+      fail($sformatf("bench: core idle at ring edge %0d after the ring reset, past the head's table", idle_edge));
+    else
+      first = int'(head_rule[HEAD_TABLE + int'(idle_edge)]);
+  endtask
+
   // Commit state changes
 
   task automatic enter_commit_state(int state);
@@ -636,6 +701,8 @@ module dsm_tb;
       fail($sformatf("status_commit late: %0d samples consumed after commit sample %0d", consumed, tag_sample));
     commits_seen++;
     pulse_cycle = core_cycle;
+    if (core_holding)
+      core_idle_at(core_edge_ns + (head_idle_after_commit - 1) * period_ns, "status_commit");
     note($sformatf("status_commit for commit sample %0d, %0d cycles after it", tag_sample, core_cycle - tag_cycle));
     if (tagged_across_ring_reset)
       note("the commit tagged before the ring reset completes, and counts as the first since it");
@@ -668,16 +735,26 @@ module dsm_tb;
     length_idle = 1'b0;
     length_start_ring = -1;
     add_core_clear(ring_cycle);
+    if (core_holding)
+      core_idle_at(clk_edge_after($realtime) + (head_idle_after_core_reset - 1) * period_ns, "a core reset");
     case (commit_state)
       ARMED: begin
         enter_commit_state(ENDING);
         expected_result = OUTCOME_CANCELLED;
         ending_commit = 1'b0;
       end
+
+      // A commit held across a ring reset has no arm at the tail, so its
+      // cancel is not recorded.
       TAGGED: begin
         enter_commit_state(ENDING);
-        expected_result = OUTCOME_COMMITTED | OUTCOME_CANCELLED;
-        expected_count = -1;
+        if (tagged_across_ring_reset) begin
+          expected_result = OUTCOME_NONE;
+          expected_count = 0;
+        end else begin
+          expected_result = OUTCOME_COMMITTED | OUTCOME_CANCELLED;
+          expected_count = -1;
+        end
         ending_commit = 1'b1;
       end
       default: ;
@@ -709,6 +786,16 @@ module dsm_tb;
     length_refused_expected = 0;
     cancel_late_expected = 0;
     arm_refused_expected = 0;
+
+    // Judge tile writes exactly until the next arm passes the head. A tagged
+    // commit stays in the core until its sample reaches the tiles. Any other
+    // arm ends once the tail's reset has dropped it.
+    head_exact = 1'b1;
+    core_holding = (commit_state == TAGGED);
+    if (!core_holding)
+      core_idle_at(clk_edge_after(ring_time_after($realtime) + (head_arm_drop_edge - 1) * RING_PERIOD_NS)
+                   + (head_idle_after_arm_drop - 1) * period_ns, "the ring reset");
+
     // The core still ends an arm that it holds. An untagged arm is cancelled,
     // a tagged one commits later and counts as the first commit since the
     // reset. An outcome still crossing to the ring may be recorded on either
@@ -1197,9 +1284,10 @@ module dsm_tb;
         length_writes++;
       end
       REG_COMMIT: begin
-        if (value == COMMIT_ARM)
+        if (value == COMMIT_ARM) begin
+          head_exact = 1'b0;
           arm_accepted(tail_ns, (driven_packet >= 0) ? packet_plan[driven_packet] : -1);
-        else if (value == COMMIT_CANCEL)
+        end else if (value == COMMIT_CANCEL)
           cancel_accepted(tail_ns);
       end
       REG_STATUS_CLEAR: begin
@@ -1241,6 +1329,10 @@ module dsm_tb;
           if (opcode == OP_WRITE && hop >= 1 && hop <= CHANNELS && address <= REG_MUTE) begin
             slot_kind[index] = WORD_WEIGHT_HEADER;
             slot_allowed[index] = head_expectation();
+            slot_offer_ring[index] = ring_cycle;
+            slot_exact[index] = head_exact;
+            if (driven_packet >= 0 && packet_train[driven_packet])
+              train_last_edge = ring_high;
           end
         end else begin
           slot_word[index] = {opcode, 5'(hop - RING_DELAY), driven_word[7:0]};
@@ -1428,13 +1520,44 @@ module dsm_tb;
     end
   endtask
 
+  // Apply the model's rule to a write offered after a ring reset, once the
+  // core's return to idle is known
+  task automatic judge_exact(int index, int packet);
+    longint offer_edge = slot_offer_ring[index] - rise_ring;
+    int first;
+    bit train = (packet >= 0) && packet_train[packet];
+    if (train && offer_edge < 64)
+      head_edge_seen[int'(offer_edge)] = 1'b1;
+    if (core_holding) begin
+      slot_allowed[index] = ALLOW_DROPPED;
+      return;
+    end
+    head_first_edge(first);
+    if (first < 0)
+      return;
+    slot_allowed[index] = (offer_edge >= first) ? ALLOW_DONE : ALLOW_DROPPED;
+    if (train) begin
+      if (offer_edge == first - 1)
+        head_before_seen = 1'b1;
+      if (offer_edge == first)
+        head_first_seen = 1'b1;
+      if (first > head_first_latest)
+        head_first_latest = first;
+    end
+  endtask
+
   task automatic check_weight_header(int index, int packet, logic [15:0] got);
     logic [15:0] sent = packet_header[packet];
     logic [2:0] opcode = got[15:13];
     bit done = (got === {OP_WRITE_DONE, 5'd0, sent[7:0]});
     bit dropped = (got === {OP_DROPPED, sent[12:0]});
     string allowed;
+    string offered = "";
 
+    if (slot_exact[index]) begin
+      judge_exact(index, packet);
+      offered = $sformatf(" at ring edge %0d after the ring reset", slot_offer_ring[index] - rise_ring);
+    end
     if (done && (slot_allowed[index] & ALLOW_DONE) != 0) begin
       packet_dropped[packet] = 1'b0;
     end else if (dropped && (slot_allowed[index] & ALLOW_DROPPED) != 0) begin
@@ -1446,7 +1569,8 @@ module dsm_tb;
         allowed = "DROPPED";
       else
         allowed = "WRITE_DONE or DROPPED";
-      fail($sformatf("weight write %04h (packet %0d) came back as %04h, expected %s", sent, packet, got, allowed));
+      fail($sformatf("weight write %04h (packet %0d) offered%s came back as %04h, expected %s",
+                     sent, packet, offered, got, allowed));
       packet_dropped[packet] = dropped;
     end
   endtask
@@ -1552,6 +1676,7 @@ module dsm_tb;
 
   task automatic ring_edge();
     ring_cycle++;
+    ring_edge_ns = $realtime;
     record_ring_history();
     if (ring_out_valid === 1'b1)
       last_out_ring = ring_cycle;
@@ -1564,6 +1689,8 @@ module dsm_tb;
       return;
     end
     ring_high++;
+    if (ring_high == 1)
+      rise_ring = ring_cycle - 1;
 
     // Judge ring_out once every node has left reset, R_RING_ACCEPT cycles
     // after the rise at the latest.
@@ -1608,6 +1735,7 @@ module dsm_tb;
     packet_dropped[id] = 1'b0;
     packet_payload_sent[id] = 1'b0;
     packet_tracked[id] = 1'b0;
+    packet_train[id] = 1'b0;
     packet_plan[id] = -1;
     entry.id = id;
     entry.payload = 1'b0;
@@ -1745,6 +1873,58 @@ module dsm_tb;
 
   // Main
 
+  // A run carries out the tests named in +test, separated by commas, each
+  // from its own power-up.
+  string tests [$];
+
+  task automatic split_tests();
+    int start = 0;
+    for (int k = 0; k <= test.len(); k++)
+      if (k == test.len() || test.getc(k) == ",") begin
+        if (k > start)
+          tests.push_back(test.substr(start, k - 1));
+        start = k + 1;
+      end
+    if (tests.size() == 0)
+      fail("no test named");
+  endtask
+
+  task automatic load_head_rule();
+    for (int k = 0; k < HEAD_WORDS; k++)
+      head_rule[k] = '0;
+    $readmemh({`CASES_DIR, "head.hex"}, head_rule);
+    if (head_rule[0] !== 32'h44534D48 || head_rule[6] > HEAD_WORDS - HEAD_TABLE) begin
+      fail($sformatf("%shead.hex is not the head's rule", `CASES_DIR));
+      return;
+    end
+    if (head_rule[1] != E_RING_ACCEPT || head_rule[HEAD_TABLE] != E_RING_ACCEPT)
+      fail($sformatf("the model opens the ring at edge %0d and its table at %0d, the bench at %0d",
+                     head_rule[1], head_rule[HEAD_TABLE], E_RING_ACCEPT));
+    head_idle_after_commit = int'(head_rule[2]);
+    head_idle_after_core_reset = int'(head_rule[3]);
+    head_arm_drop_edge = int'(head_rule[4]);
+    head_idle_after_arm_drop = int'(head_rule[5]);
+    head_edges = int'(head_rule[6]);
+  endtask
+
+  // Stop judging the core until the next power-up, because the new vectors
+  // do not describe the segment that is running.
+  task automatic next_test(string name);
+    core_judged = 1'b0;
+    next_segment = 0;
+    supply_after_reset = 0;
+    stream_mode = STREAM_FULL;
+    step_code.delete();
+    step_first.delete();
+    step_second.delete();
+    step_third.delete();
+    step_fourth.delete();
+    step_fifth.delete();
+    step_sixth.delete();
+    phase_names.delete();
+    load_case(name);
+  endtask
+
   initial begin
     real limit_ns;
     void'($value$plusargs("test=%s", test));
@@ -1752,15 +1932,17 @@ module dsm_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
     ring_phase_ns = 1.0 + 0.0371 * (seed % 211);
+    ring_edge_ns = ring_phase_ns - RING_PERIOD_NS;
     core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     ring_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
     plan_random = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
     clear_state();
-    load_case();
+    split_tests();
+    load_head_rule();
     $display("%s test %s, seed %0d, clk %0.3f ns, ring_clk phase %0.3f ns", stamp(), test, seed, period_ns, ring_phase_ns);
 
-    // Start the watchdog
-    limit_ns = 100000.0;
+    // Start the watchdog, 100 us a test
+    limit_ns = 100000.0 * ((tests.size() > 0) ? tests.size() : 1);
     fork
       begin
         #(limit_ns);
@@ -1769,9 +1951,16 @@ module dsm_tb;
       end
     join_none
 
-    build_test();
     run_clocks();
-    execute();
+    foreach (tests[k]) begin
+      if (finished)
+        break;
+      next_test(tests[k]);
+      note($sformatf("start of test %s", tests[k]));
+      build_test(tests[k]);
+      execute();
+      note($sformatf("end of test %s, %0d errors so far", tests[k], errors));
+    end
     finish_bench();
   end
 
diff --git a/tb/dsm_tb_tests.svh b/tb/dsm_tb_tests.svh
index 9428b8e..168da63 100644
--- a/tb/dsm_tb_tests.svh
+++ b/tb/dsm_tb_tests.svh
@@ -44,6 +44,9 @@
   localparam int DO_FLIP_MUTE = 38;
   localparam int DO_MUTE_FREEZE = 39;
   localparam int DO_MUTE_COVERAGE = 40;
+  localparam int DO_HEAD_TRAIN = 41;
+  localparam int DO_HEAD_COVERAGE = 42;
+  localparam int DO_NESTED_RESET = 43;
 
   localparam int WHOLE = -1;
 
@@ -68,12 +71,13 @@
       "reset_both": return "reset_both";
       "reset_arm", "reset_length": return "reset_transfer";
       "mute": return "mute";
+      "reset_held": return "reset_held";
       default: return "";
     endcase
   endfunction
 
-  task automatic load_case();
-    string name = case_of(test);
+  task automatic load_case(string test_name);
+    string name = case_of(test_name);
     for (int k = 0; k < VECTOR_WORDS; k++)
       vectors[k] = '0;
     if (name == "")
@@ -834,10 +838,96 @@
     read_back(CHANNELS, 0);
   endfunction
 
-  task automatic build_test();
+  // Ring resets on commits that the core holds, and core resets inside ring
+  // resets. Tile writes start at the first edge that the ring takes, and the
+  // model's rule judges each one.
+  function automatic void plan_reset_held();
+    // hold points of the cancelled arms, between frame starts 256 and 288 of the vectors
+    int cancelled_at [2] = '{270, 275};
+    int next_hold;
+    step(DO_STREAM, STREAM_FULL);
+    phase("program");
+    initial_commit(0, 1'b1, commit_of(0, 1, 1));
+    step(DO_CALIBRATE);
+    step(DO_POLL_COMMIT);
+
+    // The lead puts CONTROL at different edges of the train, and leads 0 and 1
+    // offer the writes around the opening on opposite edges.
+    for (int commit = 1; commit <= 4; commit++) begin
+      next_hold = (commit < 4) ? commit_of(0, commit + 1, 1) : cancelled_at[0];
+      phase($sformatf("ring reset on tagged commit %0d, writes from edge %0d, lead %0d",
+                      commit, E_RING_ACCEPT, commit - 1));
+      hold_at(commit_of(0, commit, 1));
+      step(DO_WEIGHTS, 0, commit, 0);
+      step(DO_ARM, commit_of(0, commit, 0));
+      step(DO_WAIT_ARMED);
+      step(DO_WAIT_BATCH);
+      step(DO_TAG_FREEZE);
+      step(DO_SUPPLY, next_hold);
+      step(DO_RING_RESET, R_RING);
+      step(DO_HEAD_TRAIN, commit - 1);
+      step(DO_WAIT_RETURNED);
+      settle_commit(0, commit);
+      step(DO_CHECK_TAG_HELD);
+      step(DO_EXPECT_COMMIT, OUTCOME_COMMITTED, 1);
+    end
+    step(DO_HEAD_COVERAGE);
+
+    // The pending weights are those of the last commit, which neither
+    // cancelled arm may take.
+    step(DO_WEIGHTS, 0, 5, 0);
+    step(DO_WAIT_BATCH);
+    for (int offset = 0; offset < 2; offset++) begin
+      phase($sformatf("ring reset on an arm before its tag, tile write at edge %0d", E_RING_ACCEPT + offset));
+      hold_at(cancelled_at[offset]);
+      step(DO_ARM, -1);
+      step(DO_WAIT_ARMED);
+      step(DO_RING_RESET, R_RING);
+      step(DO_FLIP_MUTE, node_of_channel(3 + offset), offset);
+      step(DO_WAIT_RETURNED);
+      step(DO_POLL_COMMIT);
+      step(DO_EXPECT_COMMIT, OUTCOME_CANCELLED, 0);
+      write(TAIL, REG_CONTROL, 1);
+    end
+
+    phase("commit after the cancelled arms");
+    arm_frozen(0, 5);
+    settle_commit(0, 5);
+    drain(0);
+    step(DO_POLL_COMMIT);
+    quiet_reads();
+
+    phase($sformatf("core reset inside a ring reset, tile write at edge %0d", E_RING_ACCEPT));
+    step(DO_NESTED_RESET, 1, 0, 5);
+    step(DO_FLIP_MUTE, node_of_channel(6), 0);
+    step(DO_WAIT_RETURNED);
+    read_back(node_of_channel(6), REG_MUTE);
+    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
+    initial_commit(1, 1'b1, commit_of(1, 1, 1));
+    step(DO_POLL_COMMIT);
+
+    phase($sformatf("core reset inside a ring reset on a tagged commit, tile write at edge %0d", E_RING_ACCEPT));
+    hold_at(commit_of(1, 1, 1));
+    step(DO_WEIGHTS, 1, 1, 0);
+    step(DO_ARM, commit_of(1, 1, 0));
+    step(DO_WAIT_ARMED);
+    step(DO_WAIT_BATCH);
+    step(DO_TAG_FREEZE);
+    step(DO_NESTED_RESET, 2, 0, 5);
+    step(DO_FLIP_MUTE, node_of_channel(9), 0);
+    step(DO_WAIT_RETURNED);
+    step(DO_POLL_COMMIT);
+    step(DO_EXPECT_COMMIT, OUTCOME_NONE, 0);
+    initial_commit(2, 1'b1);
+    drain(2);
+    step(DO_POLL_COMMIT);
+    quiet_reads();
+  endfunction
+
+  task automatic build_test(string name);
     step(DO_POWER_UP);
     read_back(0, 0);
-    case (test)
+    case (name)
       "workload": plan_workload();
       "accept": plan_accept();
       "commit": plan_commit();
@@ -850,7 +940,8 @@
       "reset_length": plan_reset_length();
       "mute": plan_mute();
       "reset_accept": plan_reset_accept();
-      default: fail($sformatf("unknown test %s", test));
+      "reset_held": plan_reset_held();
+      default: fail($sformatf("unknown test %s", name));
     endcase
     step(DO_WAIT_RETURNED);
     step(DO_WAIT_CYCLES, D_DRIVE + D_OVERLOAD + 8);
@@ -1187,11 +1278,11 @@
       fail($sformatf("COMMIT_STATUS %04h, expected busy 0, %s and count %0d", value, outcome_names(outcome), count));
   endtask
 
-  // Write the opposite of a tile's pending mute, for a write that the head must drop
-  task automatic flip_mute(int node);
+  // Write the opposite of a tile's pending mute
+  task automatic flip_mute(int node, int gap = 0);
     int id;
     bit mute = weight_sent[node][REG_MUTE][0];
-    send_packet(OP_WRITE, node, REG_MUTE, {15'(ring_below(32768)), !mute}, 0, 0, id);
+    send_packet(OP_WRITE, node, REG_MUTE, {15'(ring_below(32768)), !mute}, gap, 0, id);
     note($sformatf("MUTE %0d to node %0d queued as packet %0d, pending mute %0d", !mute, node, id, mute));
   endtask
 
@@ -1222,6 +1313,88 @@
     send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 0, 0, id);
   endtask
 
+  // One tile write of a train: a weight part or the opposite of the pending
+  // mute, so that a write taken under the held commit would change it
+  task automatic train_write(int count, int gap);
+    int id;
+    int node = 1 + (5 * count) % CHANNELS;
+    int part = count % 3;
+    logic [15:0] value = 16'(ring_below(65536));
+    if (part == REG_MUTE)
+      value[0] = !weight_sent[node][REG_MUTE][0];
+    else if (weight_sent_known[node][part] && value == weight_sent[node][part])
+      value = ~value;
+    send_packet(OP_WRITE, node, part, value, gap, 0, id);
+    packet_train[id] = 1'b1;
+  endtask
+
+  // Offer tile writes back to back from the first edge that the ring takes
+  // after a ring reset on a held commit, with the CONTROL write that lets the
+  // commit end. Lead 0 writes CONTROL first, lead 1 leaves an edge behind it,
+  // and leads 2 and 3 put a tile write at the first and second edge ahead of
+  // it. The train stops two edges past the first edge that the rule opens.
+  task automatic head_train(int lead);
+    int guard = 0;
+    int count = 0;
+    int gap = 0;
+    int first = -1;
+    int id;
+    if (!core_holding || send_queue.size() > 0) begin
+      fail("bench: no held commit or a busy ring for the train");
+      return;
+    end
+    train_last_edge = -1;
+    if (lead >= 2) begin
+      train_write(count, lead - 2);
+      count++;
+    end
+    send_packet(OP_WRITE, TAIL, REG_CONTROL, 16'h0001, 0, 0, id);
+    gap = (lead == 1) ? 1 : 0;
+    while (!finished) begin
+      if (!core_holding && first < 0)
+        head_first_edge(first);
+      if (first >= 0 && train_last_edge >= first + 2)
+        break;
+      if (send_queue.size() < 2) begin
+        train_write(count, gap);
+        count++;
+        gap = 0;
+      end
+      @(ring_tick);
+      guard_tick(guard, "the held commit to end");
+    end
+    note($sformatf("train of %0d tile writes, first edge that takes one %0d, last offered at %0d",
+                   count, first, train_last_edge));
+  endtask
+
+  task automatic check_head_coverage();
+    string seen = "";
+    for (int edge_number = E_RING_ACCEPT; edge_number <= head_first_latest && edge_number < 64; edge_number++) begin
+      seen = {seen, head_edge_seen[edge_number] ? "1" : "0"};
+      if (!head_edge_seen[edge_number])
+        fail($sformatf("coverage: no tile write at ring edge %0d after a ring reset on a held commit", edge_number));
+    end
+    note($sformatf("tile writes at ring edges %0d to %0d after the ring resets: %s", E_RING_ACCEPT, head_first_latest, seen));
+    if (head_first_latest == 0)
+      fail("coverage: no held commit ended in a train");
+    if (!head_before_seen || !head_first_seen)
+      fail($sformatf("coverage: writes at the last dropping edge %0d, at the first taking edge %0d",
+                     head_before_seen, head_first_seen));
+  endtask
+
+  // Reset the core inside a ring reset, both at their minimum length. The core
+  // reset falls a given number of ring edges after the ring reset.
+  task automatic nested_reset(int delay);
+    fork
+      ring_reset(R_RING);
+      begin
+        @(posedge ring_clk);
+        repeat (delay) @(posedge ring_clk);
+        core_reset(R_CORE);
+      end
+    join
+  endtask
+
   task automatic check_mute_coverage();
     string seen = "";
     for (int k = 0; k < MUTE_WINDOW; k++) begin
@@ -1429,9 +1602,16 @@
             write_weight(node, 1, 16'(ring_below(65536)));
             write_weight(node, REG_MUTE, 16'(ring_below(65536)));
           end
-        DO_FLIP_MUTE: flip_mute(first);
+        DO_FLIP_MUTE: flip_mute(first, second);
         DO_MUTE_FREEZE: mute_freeze(first);
         DO_MUTE_COVERAGE: check_mute_coverage();
+        DO_HEAD_TRAIN: head_train(first);
+        DO_HEAD_COVERAGE: check_head_coverage();
+        DO_NESTED_RESET: begin
+          next_segment = first;
+          supply_after_reset = limit_of(second);
+          nested_reset(third);
+        end
         default: fail($sformatf("bench: unknown step %0d", step_code[k]));
       endcase
     end
diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index ee673ed..d48b63d 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -507,6 +507,58 @@ def case_mute():
     write_case("mute", [segment])
 
 
+# Ring resets on held commits
+
+# Hold points of the runs: four tagged commits, each held across a ring reset,
+# then two arms that a ring reset cancels, then an ordinary commit.
+HELD_TAGGED = (64, 128, 192, 256)
+HELD_CANCELLED = (270, 275)
+HELD_LAST = (352, 330)
+
+
+def case_reset_held():
+    rng = random.Random(909)
+    streams = 4
+    channel_map = spread_map(streams)
+    weights = random_weights(rng, streams)
+    first = Segment(tones(rng, 400, 16000), 31, streams, channel_map)
+    first.commit(0, 0, "frozen", weights, mutes=(0, 9))
+    for index, s0 in enumerate(HELD_TAGGED):
+        weights = changed(weights, (index % streams, (index + 1) % streams), rng)
+        first.commit(s0, s0, "frozen", weights, mutes=(index, 8 + index, 15 - index))
+
+    # the cancelled arms leave frame start 288 without a commit
+    weights = changed(weights, (0, 3), rng)
+    first.commit(HELD_LAST[0], HELD_LAST[1], "frozen", weights, mutes=(2, 13))
+
+    # after a core reset inside a ring reset, then one that ends a held commit
+    second = Segment(tones(rng, 48, 16000), 31, streams, channel_map)
+    second.commit(0, 0, "frozen", weights, mutes=(1, 14))
+    weights = changed(weights, (1, 2), rng)
+    second.commit(32, 32, "frozen", weights, mutes=(4, 11))
+    third = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
+    third.commit(0, 0, "frozen", weights, mutes=(5, 10))
+    write_case("reset_held", [first, second, third])
+
+
+# The head's rule after a ring reset, as a table by the ring_clk edge at which
+# the core is seen idle
+HEAD_FORMAT = 0x44534D48
+HEAD_EDGES = 512
+
+
+def write_head_rule():
+    words = [HEAD_FORMAT, model.RING_ACCEPT_EDGE, model.IDLE_AFTER_COMMIT, model.IDLE_AFTER_CORE_RESET,
+             model.ARM_DROP_EDGE, model.IDLE_AFTER_ARM_DROP, HEAD_EDGES]
+    words += [model.first_tile_write_edge(edge) for edge in range(HEAD_EDGES)]
+    path = os.path.join(CASES, "head.hex")
+    with open(path, "w") as handle:
+        handle.write("// Generated by tb/gen_cases.py from model/dsm_model.py, do not edit\n")
+        for word in words:
+            handle.write(f"{word:x}\n")
+    print(f"head: first tile write edge for core idle edges 0 to {HEAD_EDGES - 1}, {len(words)} words", flush=True)
+
+
 def main():
     os.makedirs(CASES, exist_ok=True)
     case_traffic()
@@ -517,6 +569,8 @@ def main():
     case_reset_both()
     case_reset_transfer()
     case_mute()
+    case_reset_held()
+    write_head_rule()
 
 
 if __name__ == "__main__":
