--- a/tb/pdct_tb.sv
+++ b/tb/pdct_tb.sv
@@ -21,6 +21,13 @@
 
   localparam int LATENCY_LIMIT = 11;
   localparam int LATENCY_NOMINAL = 7;
+  localparam int HOLD_CYCLES = 13;
+  localparam int FORCED_ISSUE = 20;
+  localparam int LINK_CREDITS = 16;
+  localparam int FORCE_PERIOD = 16;
+  localparam int TAG_WRITE_WINDOW = 64;
+  localparam int LINK_STEP_SLOW = 3;
+  localparam int LINK_ENTRY = 6;
   localparam real LINE_RATE_MPS = 676.0;
 
   // ---------------------------------------------------------------------------------------
@@ -234,8 +241,9 @@
   endfunction
 
   function automatic void finish_run();
-    $display("latency: %0d events checked, longest %0d cycles, %0d events exempt", latency_checked,
-             latency_longest, latency_exempt);
+    $display("latency: %0d events checked, longest %0d, %0.1f%% with a bound of exactly %0d", latency_checked,
+             latency_longest, (latency_checked == 0) ? 0.0 : 100.0 * real'(latency_at_limit) / real'(latency_checked),
+             LATENCY_LIMIT);
     $display("FIGURE stimulus_digest %0d", stimulus_digest());
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
@@ -351,7 +359,8 @@
     longint accept_cycle;
     logic [15:0] now_accept;
     longint first_cycle;
-    bit near_check;
+    bit held;
+    bit behind;
   } accepted_t;
 
   typedef struct {
@@ -362,7 +371,8 @@
     longint arrive_cycle;
     logic [15:0] now_low;
     logic [15:0] now_high;
-    bit near_check;
+    bit held;
+    bit behind;
   } result_t;
 
   typedef struct {
@@ -371,18 +381,10 @@
     logic [15:0] check_now;
   } expiry_t;
 
-  typedef struct {
-    logic [59:0] key;
-    logic [8:0] bucket;
-    longint accept_cycle;
-    int status;
-  } history_t;
-
   stimulus_t stimulus[$];
   accepted_t accepted[$];
   result_t results[$];
   expiry_t expiries[$];
-  history_t history[$];
 
   int stimulus_wait = '0;
   longint accepted_total = '0;
@@ -414,7 +416,7 @@
 
   // latency figures
   longint latency_checked = '0;
-  longint latency_exempt = '0;
+  longint latency_at_limit = '0;
   int latency_longest = '0;
 
   // previous output words, for the stability check
@@ -422,6 +424,7 @@
   logic [95:0] res_waiting_word = '0;
   logic exp_waiting = '0;
   logic [63:0] exp_waiting_word = '0;
+  longint exp_valid_since = '0;
 
   bit tick_force = '0;
   int bucket_busy[512] = '{default: 0};
@@ -433,10 +436,9 @@
   // latency of chosen keys, event by event
   typedef struct {
     int results;
-    int checked;
-    int exempt;
     int longest;
     int latency;
+    int bound;
     longint accept_cycle;
   } probe_t;
 
@@ -449,11 +451,69 @@
   int match_wait = '0;
   int settle_wait = '0;
 
-  // last cycle in which a timer check of each bucket may still issue
-  longint check_until[512] = '{default: 0};
   longint bucket_expiry_cycle[512] = '{default: 0};
-  bit previous_held = '0;
-  longint previous_first_cycle = '0;
+
+  // issue edges of the events judged so far
+  typedef struct {
+    logic [59:0] key;
+    logic [8:0] bucket;
+    bit writes_back;
+    longint leave_edge;
+    longint issue;
+  } bounded_t;
+
+  typedef struct {
+    longint issue;
+    bit links;
+    int cost;
+  } link_holder_t;
+
+  typedef longint link_edges_t[$];
+
+  // tag write, seen at the create's accept edge or at the teardown's expiry
+  typedef struct {
+    longint issue;
+    longint seen;
+  } tag_write_t;
+
+  bounded_t bounded[$];
+  longint bound_index = '0;
+  longint forced_index = '0;
+  longint key_issue[logic [59:0]];
+  longint send_issue[512] = '{default: 0};
+  logic [59:0] send_key[512] = '{default: 0};
+  bit send_valid[512] = '{default: 0};
+  longint create_issue[512] = '{default: 0};
+  longint create_accept[512] = '{default: 0};
+  bit create_valid[512] = '{default: 0};
+  tag_write_t group_tag_writes[2][$];
+  longint tag_writes[2][$];
+  link_holder_t link_holders[$];
+  logic [15:0] link_slot[2] = '{default: 0};
+  longint step_count = '0;
+  longint link_step_count = '0;
+
+  // timer checks that may be under way
+  typedef struct {
+    int ctx;
+    int wheel;
+    logic [15:0] low;
+    logic [15:0] high;
+    int serial;
+  } visit_t;
+
+  typedef struct {
+    int ctx;
+    int wheel;
+    longint ends;
+  } awaited_t;
+
+  visit_t visits[$];
+  awaited_t awaited[$];
+  int arm_serial[4096] = '{default: 0};
+  int bucket_open[512] = '{default: 0};
+  longint hold_until[512] = '{default: 0};
+  longint behind_until = '0;
 
   // ---------------------------------------------------------------------------------------
   // checker: pairs results and expiries with the model
@@ -675,84 +735,407 @@
   endfunction
 
   // ---------------------------------------------------------------------------------------
-  // latency of one result
+  // latency bound of each event
   //
-  // The bound holds when the event did not wait at issue. The bench sees no issue stage, so
-  // it leaves out events that may have waited: a result port stall, an earlier event of the
-  // same key within 7 cycles or a create in the bucket within 20 cycles (also for events up
-  // to 20 cycles ahead, which hold this one in order), a reaper at work, an expiry of the
-  // same bucket nearby, and events of a bucket whose timer nodes may be checked in the
-  // current slot, from a few cycles before the slot starts until 8 cycles after its walk may
-  // end. An event still in the pipeline behind an exempt one that came later than the
-  // nominal 7 cycles, and whose result came right after that one, is exempt as well.
+  // Every event is held to its own bound, found in acceptance order from the latest issue edge
+  // of the events before it. Timer checks cannot be seen at issue, so they are placed from the
+  // arms: an arm or CLOSE adds a visit at its deadline's slot, and the slot step that reaches it
+  // opens a check of that bucket until its expiry arrives, or for a relink or drop until the walk
+  // may have ended (pop_window). While any check is open a wheel may be behind.
 
-  function automatic bit latency_exempt_for(input result_t item);
-    logic [8:0] bucket = '0;
-    longint window_start = '0;
-    bucket = key_bucket(item.ev.key);
-    window_start = item.accept_cycle - 20;
-    if (last_res_stall >= item.accept_cycle - 24)
-      return 1'b1;
-    if (last_reaper_on >= item.accept_cycle - 64)
+  function automatic bit writes_back(input event_t ev, input int status);
+    if (status == STATUS_CREATED)
       return 1'b1;
-    if (item.near_check)
-      return 1'b1;
-    if (bucket_expiry_cycle[bucket] >= item.accept_cycle - 64)
-      return 1'b1;
-    if (previous_held && item.accept_cycle < previous_first_cycle &&
-        item.first_cycle <= previous_first_cycle + 2)
-      return 1'b1;
-    foreach (history[y]) begin
-      if (history[y].accept_cycle < window_start)
-        continue;
-      foreach (history[x]) begin
-        if (x >= y)
-          break;
-        if (history[x].key == history[y].key && history[y].accept_cycle - history[x].accept_cycle <= 7)
-          return 1'b1;
-        if (history[x].bucket == history[y].bucket && history[x].status == STATUS_CREATED &&
-            history[y].accept_cycle - history[x].accept_cycle <= 20)
-          return 1'b1;
-      end
+    if (status != STATUS_HIT && status != STATUS_DUPLICATE && status != STATUS_OUT_OF_WINDOW)
+      return 1'b0;
+    return ev.opcode == OP_SEND || ev.opcode == OP_ACK || ev.opcode == OP_CLOSE;
+  endfunction
+
+  function automatic bit may_be_held(input logic [8:0] bucket, input longint at);
+    return bucket_open[bucket] > 0 || at <= hold_until[bucket] + HOLD_CYCLES;
+  endfunction
+
+  function automatic bit may_be_behind(input longint at);
+    return awaited.size() > 0 || at <= behind_until + HOLD_CYCLES;
+  endfunction
+
+  function automatic void at_least(inout longint issue, inout string binding, input longint source, input int gap,
+                                   input string name);
+    if (source + gap > issue) begin
+      issue = source + gap;
+      binding = name;
     end
-    return 1'b0;
   endfunction
 
   function automatic void judge_latency(input result_t item);
+    bounded_t entry;
+    longint issue = '0;
+    longint arrival = '0;
+    longint index = '0;
+    longint releases[$];
+    longint start = '0;
+    tag_write_t fifth;
+    string binding;
+    string terms;
+    logic [8:0] bucket = '0;
+    int status = '0;
     int latency = '0;
-    bit exempt = '0;
-    history.push_back('{key: item.ev.key, bucket: key_bucket(item.ev.key), accept_cycle: item.accept_cycle,
-                        status: int'(item.word[3:0])});
-    while (history.size() > 48)
-      history.pop_front();
-    latency = int'(item.first_cycle - item.accept_cycle);
+    int bound = '0;
+    int count = '0;
+    int writes = '0;
+    int group = '0;
+    bit send = '0;
+    bit create = '0;
+
+    arrival = item.accept_cycle;
+    bucket = key_bucket(item.ev.key);
+    group = int'(bucket[8]);
+    status = int'(item.word[3:0]);
+    send = item.ev.opcode == OP_SEND;
+    create = status == STATUS_CREATED;
+    index = bound_index++;
+    latency = int'(item.first_cycle - arrival);
     if (item.ev.key == watch_key && latency > watch_latency)
       watch_latency = latency;
-    exempt = latency_exempt_for(item);
-    previous_held = exempt && latency > LATENCY_NOMINAL;
-    previous_first_cycle = item.first_cycle;
+
+    // start
+    issue = arrival + 1;
+    binding = "accepted";
+    if (bounded.size() > 0)
+      at_least(issue, binding, bounded[$].issue, 1, "event before");
+    if (bounded.size() >= 8)
+      at_least(issue, binding, bounded[bounded.size() - 8].leave_edge, 2, "result credit");
+    start = issue;
+
+    // same context and same bucket
+    if (key_issue.exists(item.ev.key))
+      at_least(issue, binding, key_issue[item.ev.key], 5, "same key");
+    if (send_valid[bucket] && send_key[bucket] != item.ev.key)
+      at_least(issue, binding, send_issue[bucket], 2, "SEND of its bucket");
+    if (create_valid[bucket]) begin
+      at_least(issue, binding, create_issue[bucket], 12, "create in its bucket");
+      // Its tag write counts as waiting for TAG_WRITE_WINDOW cycles from the create's accept
+      // edge, the same window the forced turn and the tag credits use.
+      if (create_accept[bucket] >= arrival - TAG_WRITE_WINDOW)
+        at_least(issue, binding, start, 11, "tag write of a create in its bucket");
+    end
+
+    // tag and link credits
+    if (send && group_tag_writes[group].size() >= 5) begin
+      fifth = group_tag_writes[group][group_tag_writes[group].size() - 5];
+      at_least(issue, binding, fifth.issue, 13, "fifth tag write of its group");
+      if (fifth.seen >= arrival - TAG_WRITE_WINDOW)
+        at_least(issue, binding, start, 6, "fifth tag write of its group in the buffer");
+    end
+    if (may_link(item.ev) && link_holders.size() >= LINK_CREDITS) begin
+      releases = link_releases();
+      releases.rsort();
+      at_least(issue, binding, releases[LINK_CREDITS - 1], 0, "link credit");
+    end
+    terms = binding;
+
+    // bank
+    count = 0;
+    for (int i = 1; i <= 4 && i <= bounded.size(); i++)
+      if (bounded[bounded.size() - i].bucket[2:0] == bucket[2:0] && bounded[bounded.size() - i].writes_back)
+        count++;
+    if (count > 0) begin
+      issue += count;
+      terms = {terms, $sformatf(", bank +%0d", count)};
+    end
+
+    // internal operations
+    if (item.behind && index - forced_index >= FORCE_PERIOD - 1) begin
+      while (tag_writes[group].size() > 0 && tag_writes[group][0] < arrival - TAG_WRITE_WINDOW)
+        void'(tag_writes[group].pop_front());
+      writes = (tag_writes[group].size() > 5) ? 5 : tag_writes[group].size();
+      issue += 2 + writes;
+      forced_index = index;
+      terms = {terms, $sformatf(", forced turn +2, tag writes +%0d", writes)};
+    end
+    if (item.behind || item.held) begin
+      issue += 1;
+      terms = {terms, ", bank of a check +1"};
+    end
+    if (item.held && item.behind) begin
+      issue += FORCED_ISSUE + HOLD_CYCLES;
+      terms = {terms, $sformatf(", forced check of its bucket +%0d", FORCED_ISSUE + HOLD_CYCLES)};
+    end else if (item.held) begin
+      issue += HOLD_CYCLES;
+      terms = {terms, $sformatf(", check of its bucket +%0d", HOLD_CYCLES)};
+    end
+
+    bound = int'(issue - arrival) + 10;
+    if (bounded.size() > 0 && bounded[$].leave_edge + 1 - arrival > bound) begin
+      bound = int'(bounded[$].leave_edge + 1 - arrival);
+      terms = "result before it";
+    end
+
+    // figures and the check
     if (probes.exists(item.ev.key)) begin
       probes[item.ev.key].results++;
       probes[item.ev.key].latency = latency;
+      probes[item.ev.key].bound = bound;
       probes[item.ev.key].accept_cycle = item.accept_cycle;
-      if (exempt) begin
-        probes[item.ev.key].exempt++;
-      end else begin
-        probes[item.ev.key].checked++;
-        if (latency > probes[item.ev.key].longest)
-          probes[item.ev.key].longest = latency;
-      end
-    end
-    if (exempt) begin
-      latency_exempt++;
-      return;
+      if (latency > probes[item.ev.key].longest)
+        probes[item.ev.key].longest = latency;
     end
     latency_checked++;
+    if (bound == LATENCY_LIMIT)
+      latency_at_limit++;
     if (latency > latency_longest)
       latency_longest = latency;
-    if (latency > LATENCY_LIMIT)
-      fail($sformatf("latency %0d cycles for the event of key %0h accepted at cycle %0d (limit %0d)",
-                     latency, item.ev.key, item.accept_cycle, LATENCY_LIMIT));
+    if (latency > bound)
+      fail($sformatf("latency %0d cycles for op %0d of key %0h (bucket %0d, %s) accepted at cycle %0d, bound %0d: %s",
+                     latency, item.ev.opcode, item.ev.key, bucket, status_name(status), arrival, bound, terms));
+
+    // Later events take this one's issue edge, which was at least six edges before its result.
+    if (issue > item.first_cycle - 6)
+      issue = item.first_cycle - 6;
+    entry.key = item.ev.key;
+    entry.bucket = bucket;
+    entry.writes_back = writes_back(item.ev, status);
+    entry.leave_edge = item.arrive_cycle;
+    entry.issue = issue;
+    bounded.push_back(entry);
+    if (bounded.size() > 16)
+      void'(bounded.pop_front());
+    key_issue[item.ev.key] = issue;
+    if (send && create) begin
+      create_issue[bucket] = issue;
+      create_accept[bucket] = arrival;
+      create_valid[bucket] = 1'b1;
+      add_tag_write(group, issue, arrival);
+      tag_writes[group].push_back(arrival);
+    end else if (send) begin
+      send_issue[bucket] = issue;
+      send_key[bucket] = item.ev.key;
+      send_valid[bucket] = 1'b1;
+    end
+    if (may_link(item.ev))
+      queue_link(item, issue);
+    arm_visits(item);
+  endfunction
+
+  // Links leave the queue in order, each at most one link step after the one before it, and
+  // a credit is back one edge after its link left. An event that may link but does not gives
+  // its credit back at WB. A link with 15 later links queued behind it has left by the time
+  // any later event that may link issued, which keeps the estimate close to what was seen.
+  function automatic void queue_link(input result_t item, input longint issue_edge);
+    int ctx = '0;
+    int wheel = '0;
+    int cost = '0;
+    logic [15:0] low = '0;
+    logic [15:0] high = '0;
+    bit links = '0;
+    ctx = int'(item.word[14:4]);
+    wheel = (item.ev.opcode == OP_CLOSE) ? 1 : 0;
+    links = (wheel == 1) ? item.word[3:0] == 4'(STATUS_HIT) : arm_taken(item);
+    cost = 0;
+    if (links) begin
+      low = item.now_low + ((wheel == 1) ? model.cw_period : model.rto_period);
+      high = item.now_high + ((wheel == 1) ? model.cw_period : model.rto_period);
+      cost = (low != high || link_slot[wheel] != low || other_wheel_linked(ctx, wheel)) ? LINK_STEP_SLOW : 1;
+      if (item.behind)
+        cost++;
+      cost += LINK_ENTRY * int'(step_count - link_step_count);
+      link_slot[wheel] = high;
+      link_step_count = step_count;
+    end
+    link_holders.push_back('{issue: issue_edge, links: links, cost: cost});
+    while (link_holders.size() > 3 * LINK_CREDITS)
+      void'(link_holders.pop_front());
+  endfunction
+
+  function automatic link_edges_t link_releases();
+    longint leave = '0;
+    longint release_edges[$];
+    int later = '0;
+    leave = -1000;
+    foreach (link_holders[i]) begin
+      if (!link_holders[i].links) begin
+        release_edges.push_back(link_holders[i].issue + 8);
+        continue;
+      end
+      leave = (link_holders[i].issue + 7 > leave + link_holders[i].cost) ? link_holders[i].issue + 7
+                                                                        : leave + link_holders[i].cost;
+      later = 0;
+      for (int m = i + 1; m < link_holders.size(); m++) begin
+        if (later >= LINK_CREDITS - 1 && leave > link_holders[m].issue - 1)
+          leave = link_holders[m].issue - 1;
+        if (link_holders[m].links)
+          later++;
+      end
+      release_edges.push_back(leave + 1);
+    end
+    return release_edges;
+  endfunction
+
+  function automatic bit other_wheel_linked(input int ctx, input int wheel);
+    if (wheel == 0 ? model.record[ctx].cw_linked : model.record[ctx].rto_linked)
+      return 1'b1;
+    foreach (visits[i])
+      if (visits[i].ctx == ctx && visits[i].wheel != wheel)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // the arm of the event took effect (an arm at MAX_RETRY is ignored)
+  function automatic bit arm_taken(input result_t item);
+    int status = '0;
+    status = int'(item.word[3:0]);
+    if (!item.ev.arm || (item.ev.opcode != OP_SEND && item.ev.opcode != OP_ACK))
+      return 1'b0;
+    if (status != STATUS_HIT && status != STATUS_DUPLICATE && status != STATUS_OUT_OF_WINDOW &&
+        status != STATUS_CREATED)
+      return 1'b0;
+    return item.word[30] && !(item.word[29:26] != 0 && item.word[29:26] >= model.max_retry);
+  endfunction
+
+  // timer visits of one event: an arm or CLOSE adds one, a cancel or CLOSE ends the arm
+  function automatic void arm_visits(input result_t item);
+    int ctx = '0;
+    int status = '0;
+    logic [15:0] period = '0;
+    status = int'(item.word[3:0]);
+    if (status == STATUS_MISS || status == STATUS_NO_SPACE)
+      return;
+    ctx = int'(item.word[14:4]);
+    if (item.ev.cancel && !item.word[30])
+      arm_serial[2 * ctx]++;
+    if (item.ev.opcode == OP_CLOSE && status == STATUS_HIT) begin
+      arm_serial[2 * ctx]++;
+      add_visit(ctx, 1, item.now_low + model.cw_period, item.now_high + model.cw_period, model.cw_period == 0);
+    end
+    if (arm_taken(item))
+      add_visit(ctx, 0, item.now_low + model.rto_period, item.now_high + model.rto_period, model.rto_period == 0);
+  endfunction
+
+  function automatic void add_visit(input int ctx, input int wheel, input logic [15:0] low, input logic [15:0] high,
+                                    input bit late);
+    arm_serial[2 * ctx + wheel]++;
+    visits.push_back('{ctx: ctx, wheel: wheel, low: low, high: late ? high + 16'd1 : high,
+                       serial: arm_serial[2 * ctx + wheel]});
+  endfunction
+
+  // the walker of a wheel reaches the visit at this slot
+  function automatic bit visit_reached(input visit_t visit, input logic [15:0] slot);
+    if (slot_distance(slot, visit.low) >= 0)
+      return 1'b1;
+    for (logic [15:0] deadline = visit.low; deadline != visit.high + 16'd1; deadline++)
+      if (deadline[7:0] == slot[7:0])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void open_hold(input logic [8:0] bucket, input longint ends);
+    if (hold_until[bucket] < ends)
+      hold_until[bucket] = ends;
+    if (behind_until < ends)
+      behind_until = ends;
+  endfunction
+
+  // At a slot step every visit of the new slot may start a check. An arm still in force when
+  // its deadline's slot is reached ends in an expiry, which closes the check. Any other visit
+  // is a relink or a drop that the ports never show, so its check stays open until the walk may
+  // have ended: the run's own window, and one forced turn for each node left to check.
+  function automatic void visit_slot();
+    logic [8:0] bucket = '0;
+    bit opened[512] = '{default: 0};
+    longint walk_end = '0;
+    int nodes = '0;
+    step_count++;
+    nodes = awaited.size();
+    foreach (visits[i])
+      if (visit_reached(visits[i], bench_now))
+        nodes++;
+    walk_end = cycle + pop_window + FORCE_PERIOD * nodes;
+    for (int i = awaited.size() - 1; i >= 0; i--)
+      if (awaited[i].ends < cycle) begin
+        open_hold(9'(awaited[i].ctx / 4), awaited[i].ends);
+        bucket_open[awaited[i].ctx / 4]--;
+        awaited.delete(i);
+      end
+    for (int i = visits.size() - 1; i >= 0; i--) begin
+      if (!visit_reached(visits[i], bench_now))
+        continue;
+      bucket = 9'(visits[i].ctx / 4);
+      opened[bucket] = 1'b1;
+      if (slot_distance(bench_now, visits[i].high) >= 0) begin
+        if (visits[i].serial == arm_serial[2 * visits[i].ctx + visits[i].wheel]) begin
+          awaited.push_back('{ctx: visits[i].ctx, wheel: visits[i].wheel, ends: walk_end});
+          bucket_open[bucket]++;
+        end else begin
+          open_hold(bucket, walk_end);
+        end
+        visits.delete(i);
+      end else begin
+        open_hold(bucket, walk_end);
+      end
+    end
+    foreach (accepted[i]) begin
+      if (opened[key_bucket(accepted[i].ev.key)])
+        accepted[i].held = 1'b1;
+      if (awaited.size() > 0 || cycle <= behind_until)
+        accepted[i].behind = 1'b1;
+    end
+  endfunction
+
+  // the last five tag writes of a group by issue edge, creates and teardowns alike
+  function automatic void add_tag_write(input int group, input longint issue, input longint seen);
+    group_tag_writes[group].push_back('{issue: issue, seen: seen});
+    group_tag_writes[group].sort with (item.issue);
+    if (group_tag_writes[group].size() > 5)
+      void'(group_tag_writes[group].pop_front());
+  endfunction
+
+  // An expiry closes the check of its node, and a teardown ends both arms. A teardown also held
+  // a tag credit of its group, from an issue at least seven edges before its word was valid.
+  function automatic void expiry_seen(input logic [63:0] word);
+    int ctx = '0;
+    int wheel = '0;
+    ctx = int'(word[16:6]);
+    if (word[1:0] == 2'd1 || word[1:0] == 2'd2) begin
+      arm_serial[2 * ctx]++;
+      arm_serial[2 * ctx + 1]++;
+      tag_writes[ctx / 1024].push_back(cycle);
+      add_tag_write(ctx / 1024, exp_valid_since - 7, cycle);
+    end
+    if (word[1:0] == 2'd0)
+      arm_serial[2 * ctx]++;
+    if (word[1:0] > 2'd1)
+      return;
+    wheel = int'(word[1:0]);
+    foreach (awaited[i])
+      if (awaited[i].ctx == ctx && awaited[i].wheel == wheel) begin
+        open_hold(9'(ctx / 4), cycle);
+        bucket_open[ctx / 4]--;
+        awaited.delete(i);
+        break;
+      end
+  endfunction
+
+  // every event in flight is lost with the core
+  function automatic void forget_bounds();
+    bounded.delete();
+    key_issue.delete();
+    foreach (send_valid[b]) begin
+      send_valid[b] = 1'b0;
+      create_valid[b] = 1'b0;
+      bucket_open[b] = 0;
+      hold_until[b] = -1000;
+    end
+    for (int g = 0; g < 2; g++) begin
+      group_tag_writes[g].delete();
+      tag_writes[g].delete();
+    end
+    link_holders.delete();
+    forced_index = -1000;
+    visits.delete();
+    awaited.delete();
+    behind_until = -1000;
+    foreach (arm_serial[i])
+      arm_serial[i] = 0;
   endfunction
 
   // ---------------------------------------------------------------------------------------
@@ -787,7 +1170,7 @@
         accepted.delete();
         results.delete();
         expiries.delete();
-        history.delete();
+        forget_bounds();
         foreach (bucket_busy[i])
           bucket_busy[i] = 0;
         res_waiting = 1'b0;
@@ -847,7 +1230,7 @@
             tick_divide = 0;
             bench_now = bench_now + 16'd1;
             last_step_cycle = cycle;
-            mark_checked_buckets();
+            visit_slot();
           end
         end
       end
@@ -866,7 +1249,8 @@
         taken.accept_cycle = cycle + 1;
         taken.now_accept = bench_now;
         taken.first_cycle = 0;
-        taken.near_check = cycle + 1 <= check_until[key_bucket(taken.ev.key)] + 8;
+        taken.held = may_be_held(key_bucket(taken.ev.key), cycle + 1) || cycle + 1 - last_reaper_on <= 64;
+        taken.behind = may_be_behind(cycle + 1);
         accepted.push_back(taken);
         bucket_busy[key_bucket(taken.ev.key)]++;
         accepted_total++;
@@ -910,7 +1294,8 @@
           item.arrive_cycle = cycle + 1;
           item.now_low = accepted[0].now_accept - 16'(now_slack);
           item.now_high = bench_now + 16'(now_slack);
-          item.near_check = accepted[0].near_check;
+          item.held = accepted[0].held;
+          item.behind = accepted[0].behind;
           void'(accepted.pop_front());
           judge_latency(item);
           results.push_back(item);
@@ -929,6 +1314,8 @@
       if (exp_waiting && (exp_valid !== 1'b1 || exp_data !== exp_waiting_word))
         fail("expiry word changed or withdrawn before it was taken");
       exp_ready = !exp_hold && (stream_range(STREAM_EXPIRY_READY, 99) >= exp_stall_percent);
+      if (exp_valid === 1'b1 && !exp_waiting)
+        exp_valid_since = cycle;
       if (exp_valid === 1'b1 && !exp_ready)
         last_exp_stall = cycle;
       exp_waiting = (exp_valid === 1'b1) && !exp_ready;
@@ -953,6 +1340,7 @@
           expiry_kind_total[exp_data[1:0]]++;
         last_expiry_word = exp_data;
         bucket_expiry_cycle[expiry_bucket(exp_data)] = cycle;
+        expiry_seen(exp_data);
       end else if (exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
         fail("exp_valid unknown");
       end
@@ -1364,32 +1752,6 @@
     return ev.opcode == OP_CLOSE || ev.arm && (ev.opcode == OP_SEND || ev.opcode == OP_ACK);
   endfunction
 
-  // At a slot step, every bucket that may have a node on a wheel may see timer checks until
-  // the walk ends. The model learns of links late, so events in flight that may link and
-  // expiries not yet matched count as links too.
-  function automatic void mark_checked_buckets();
-    bit linked[512] = '{default: 0};
-    foreach (linked[b])
-      linked[b] = 1'b0;
-    foreach (accepted[i])
-      if (may_link(accepted[i].ev))
-        linked[key_bucket(accepted[i].ev.key)] = 1'b1;
-    foreach (results[i])
-      if (may_link(results[i].ev))
-        linked[key_bucket(results[i].ev.key)] = 1'b1;
-    for (int ctx = 0; ctx < 2048; ctx++)
-      if (model.record[ctx].rto_linked || model.record[ctx].cw_linked)
-        linked[ctx / 4] = 1'b1;
-    foreach (expiries[i])
-      linked[expiry_bucket(expiries[i].word)] = 1'b1;
-    foreach (linked[b])
-      if (linked[b])
-        check_until[b] = cycle + pop_window;
-    foreach (accepted[i])
-      if (linked[key_bucket(accepted[i].ev.key)] && accepted[i].accept_cycle >= cycle - 4)
-        accepted[i].near_check = 1'b1;
-  endfunction
-
   // counters over AHB-Lite against the model; expect_stale < 0 bounds the stale drops only
   task automatic check_counters(input int expect_stale);
     logic [31:0] value = '0;
@@ -1752,6 +2114,8 @@
     quiesce();
     lone_forced_check();
     quiesce();
+    link_loss_check();
+    quiesce();
     check_counters(0);
   endtask
 
@@ -1762,12 +2126,14 @@
     return 1'b0;
   endfunction
 
-  // A bucket without a node on either wheel sees no timer check, so the marks that earlier slot
+  // A bucket without a node on either wheel sees no timer check, so the holds that earlier slot
   // steps left on it are dropped. Only with the traffic drained.
   function automatic void forget_checks();
     for (int b = 0; b < 512; b++)
-      if (!bucket_linked(9'(b)))
-        check_until[b] = -1000;
+      if (!bucket_linked(9'(b)) && bucket_open[b] == 0)
+        hold_until[b] = -1000;
+    if (awaited.size() == 0)
+      behind_until = -1000;
   endfunction
 
   // While the wheel is behind with many checks due and every 16th choice forced, each pair is a
@@ -1796,7 +2162,6 @@
     int filler = '0;
     int waited = '0;
     int checked = '0;
-    int exempt = '0;
     int longest = '0;
 
     note("expiry burst: forced turns against SENDs of quiet buckets");
@@ -1930,21 +2295,19 @@
       fail($sformatf("expiry burst: %0d timers left after the forced turns", model.armed_timers()));
 
     checked = 0;
-    exempt = 0;
     longest = 0;
     foreach (quiet_keys[i]) begin
-      checked += probes[quiet_keys[i]].checked;
-      exempt += probes[quiet_keys[i]].exempt;
+      checked += probes[quiet_keys[i]].results;
       if (probes[quiet_keys[i]].longest > longest)
         longest = probes[quiet_keys[i]].longest;
     end
-    note($sformatf("forced turn chase: %0d pairs, %0d SENDs checked (longest %0d cycles) and %0d exempt; context 296: %0d checked, longest %0d cycles",
-                   pairs, checked, longest, exempt, probes[quiet_keys[0]].checked, probes[quiet_keys[0]].longest));
+    note($sformatf("forced turn chase: %0d pairs, %0d SENDs checked (longest %0d cycles); context 296: %0d checked, longest %0d cycles",
+                   pairs, checked, longest, probes[quiet_keys[0]].results, probes[quiet_keys[0]].longest));
     $display("FIGURE chase_checked_sends %0d", checked);
     $display("FIGURE chase_longest_cycles %0d", longest);
-    if (probes[quiet_keys[0]].checked == 0)
+    if (probes[quiet_keys[0]].results == 0)
       fail("expiry burst: no SEND to context 296 had its latency checked");
-    if (checked < PAIRS / 2)
+    if (checked < PAIRS)
       fail($sformatf("expiry burst: only %0d of %0d SENDs had their latency checked", checked, PAIRS));
     foreach (quiet_keys[i])
       probes.delete(quiet_keys[i]);
@@ -2179,6 +2542,178 @@
       $display("FIGURE lone_check_cycles %0d", expiry_cycle - step_cycle);
   endtask
 
+  // With the link queue full, a forced check that waits on the window for a LOOKUP of its bucket
+  // must keep the link credit that comes back first. Each SEND with arm_rto below links into a
+  // context whose close-wait node is linked, so every link is a read-modify-write of three
+  // cycles and the queue fills. The SENDs are of the other tag group and of other banks, and a
+  // LOOKUP of the check's bucket follows each one, so a SEND that took the check's credit would
+  // let a LOOKUP put the check back behind the window, again and again.
+  task automatic link_loss_check();
+    localparam int CLOSED = 120;
+    localparam int LEAD = 64;
+    localparam int STREAM = 240;
+    localparam int LINK_WAIT = LINK_STEP_SLOW + 1;
+    logic [8:0] buckets[$];
+    logic [8:0] home = '0;
+    logic [8:0] bucket = '0;
+    logic [59:0] timer_key = '0;
+    logic [59:0] key = '0;
+    logic [59:0] closed_keys[8][$];
+    logic [59:0] arm_keys[$];
+    logic [59:0] lookup_keys[$];
+    logic [59:0] filler_keys[$];
+    bit digests[logic [10:0]];
+    int timer_ctx = '0;
+    int next = '0;
+    int filler = '0;
+    int left = '0;
+    int bound = '0;
+    int saved_age = '0;
+    logic [15:0] armed_slot = '0;
+    longint step_cycle = '0;
+    longint expiry_cycle = '0;
+    longint count_cycle = '0;
+    longint accepted_before = '0;
+    longint arms_after = '0;
+    longint seen = '0;
+
+    note("expiry burst: a forced check with a full link queue");
+    stop_ticks();
+    set_config(ADDR_CW_PERIOD, 200);
+    set_config(ADDR_RTO_PERIOD, 1);
+    tick_enable = 1'b1;
+
+    // the check's context, LOOKUP keys of its bucket and fillers of its tag group
+    for (int b = 0; b < 512; b++)
+      buckets.push_back(9'(b));
+    shuffle_buckets(buckets);
+    timer_ctx = -1;
+    foreach (buckets[i])
+      if (timer_ctx < 0 && !bucket_linked(buckets[i]) && model.free_ways(buckets[i]) < 4) begin
+        home = buckets[i];
+        for (int way = 3; way >= 0; way--)
+          if (model.tag[{home, 2'(way)}].valid)
+            timer_ctx = int'({home, 2'(way)});
+      end
+    if (timer_ctx < 0) begin
+      fail("expiry burst: no context for the check with a full link queue");
+      return;
+    end
+    timer_key = model.tag[timer_ctx].key;
+    digests[key_digest(timer_key)] = 1'b1;
+    while (lookup_keys.size() < 16) begin
+      key = key_for_bucket(home);
+      if (context_of(key) < 0 && !digests.exists(key_digest(key))) begin
+        digests[key_digest(key)] = 1'b1;
+        lookup_keys.push_back(key);
+      end
+    end
+    for (int ctx = 0; ctx < 2048; ctx++) begin
+      bucket = 9'(ctx / 4);
+      if (!model.tag[ctx].valid || bucket[2:0] == home[2:0] || bucket == home)
+        continue;
+      if (bucket[8] == home[8] && filler_keys.size() < 64)
+        filler_keys.push_back(model.tag[ctx].key);
+      else if (bucket[8] != home[8] && !model.record[ctx].rto_linked && !model.record[ctx].cw_linked &&
+               !model.record[ctx].rto_armed && !model.record[ctx].cw_armed)
+        closed_keys[bucket[2:0]].push_back(model.tag[ctx].key);
+    end
+
+    // SENDs in turn over the seven other banks, so that no two meet in a bank
+    next = 0;
+    while (arm_keys.size() < CLOSED && next < 64 * CLOSED) begin
+      if (closed_keys[next % 8].size() > 0 && next % 8 != int'(home[2:0]))
+        arm_keys.push_back(closed_keys[next % 8].pop_front());
+      next++;
+    end
+    if (arm_keys.size() < CLOSED || filler_keys.size() < 64) begin
+      fail($sformatf("expiry burst: %0d contexts to close and %0d LOOKUP keys for the full link queue",
+                     arm_keys.size(), filler_keys.size()));
+      return;
+    end
+    foreach (arm_keys[i])
+      send(make_event(arm_keys[i], OP_CLOSE));
+    drain();
+
+    // arm in one slot for the next, and keep every cycle taken while that slot runs
+    forget_checks();
+    saved_age = max_expiry_age;
+    max_expiry_age = 8;
+    wait_slots(1);
+    armed_slot = bench_now;
+    seen = expiries_total;
+    send(make_event(timer_key, OP_SEND, stim_word(), 1'b1));
+    filler = 0;
+    next = 0;
+    forever begin
+      left = (int'(core_tick_div) - tick_divide - 1) * tick_gap + tick_gap - tick_wait;
+      if (bench_now == armed_slot + 16'd1 && left <= LEAD || traffic_stuck())
+        break;
+      if (stimulus.size() < 2) begin
+        send(make_event(filler_keys[filler % filler_keys.size()], OP_LOOKUP));
+        filler++;
+      end
+      @(negedge clk);
+    end
+
+    // SEND and LOOKUP in turn through the step that leaves the check's slot, and on
+    expiry_cycle = 0;
+    count_cycle = 0;
+    step_cycle = 0;
+    accepted_before = 0;
+    arms_after = 0;
+    while (next < arm_keys.size() && (step_cycle == 0 || cycle - step_cycle < STREAM) && !traffic_stuck()) begin
+      if (step_cycle == 0 && bench_now == armed_slot + 16'd2) begin
+        step_cycle = last_step_cycle;
+        accepted_before = accepted_total;
+        arms_after = next;
+        if (expiries_total != seen)
+          fail("expiry burst: the check with a full link queue issued before its slot was left");
+      end
+      if (step_cycle != 0 && count_cycle == 0 && accepted_total - accepted_before >= 18)
+        count_cycle = cycle;
+      if (expiry_cycle == 0 && bucket_expiry_cycle[home] > step_cycle && step_cycle != 0 &&
+          last_expiry_word[16:6] == 11'(timer_ctx))
+        expiry_cycle = bucket_expiry_cycle[home];
+      if (stimulus.size() < 2) begin
+        send(make_event(arm_keys[next], OP_SEND, stim_word(), 1'b1));
+        send(make_event(lookup_keys[next % lookup_keys.size()], OP_LOOKUP));
+        next++;
+      end
+      @(negedge clk);
+    end
+    arms_after = next - arms_after;
+    drain();
+    while (expiry_cycle == 0 && model.record[timer_ctx].rto_armed && cycle - step_cycle < 20000) begin
+      @(negedge clk);
+      drain();
+    end
+    if (expiry_cycle == 0 && !model.record[timer_ctx].rto_armed)
+      expiry_cycle = bucket_expiry_cycle[home];
+
+    // The slot count steps two cycles after the pulse, and the turn comes after 15 issued events
+    // while the wheel is behind. At most three accepted events wait ahead of issue, so 15 have
+    // issued by the 18th acceptance after the pulse. The turn is then due once the check holds a
+    // link credit, which comes back within one link step. A due check issues within 20 cycles,
+    // and its expiry word is valid on the seventh edge after issue.
+    bound = int'(count_cycle - step_cycle) + LINK_WAIT + 20 + 7;
+    note($sformatf("full link queue: check of context %0d, %0d SENDs with arm_rto in %0d cycles after the step, expiry %0d cycles after the step that left its slot (bound %0d)",
+                   timer_ctx, arms_after, STREAM, (expiry_cycle == 0) ? -1 : expiry_cycle - step_cycle, bound));
+    if (step_cycle == 0 || count_cycle == 0)
+      fail("expiry burst: the stream for the full link queue ended before the check's slot was left");
+    else if (real'(arms_after) > 0.5 * real'(STREAM))
+      fail($sformatf("expiry burst: %0d SENDs with arm_rto went in over %0d cycles, so the link queue was not full",
+                     arms_after, STREAM));
+    if (expiry_cycle == 0)
+      fail($sformatf("expiry burst: no expiry of context %0d after its slot was left with the link queue full", timer_ctx));
+    else if (expiry_cycle - step_cycle > bound)
+      fail($sformatf("expiry burst: the check of context %0d with the link queue full came %0d cycles after the step that left its slot, at cycle %0d, bound %0d",
+                     timer_ctx, expiry_cycle - step_cycle, expiry_cycle, bound));
+    if (expiry_cycle != 0)
+      $display("FIGURE link_loss_check_cycles %0d", expiry_cycle - step_cycle);
+    max_expiry_age = saved_age;
+  endtask
+
   // ---------------------------------------------------------------------------------------
   // timers: cancel and re-arm, reuse with a linked node, long periods, both wheels, lateness
 
@@ -3721,12 +4256,9 @@
     last_res_stall = -1000;
     last_exp_stall = -1000;
     last_reaper_on = -1000;
-    foreach (check_until[b]) begin
-      check_until[b] = -1000;
+    foreach (bucket_expiry_cycle[b])
       bucket_expiry_cycle[b] = -1000;
-    end
-    previous_held = 1'b0;
-    previous_first_cycle = 0;
+    forget_bounds();
     last_step_cycle = -1000;
     worst_rate = 1.0e9;
 
