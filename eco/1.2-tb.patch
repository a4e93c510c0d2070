diff --git a/tb/pdct_tb.sv b/tb/pdct_tb.sv
--- a/tb/pdct_tb.sv
+++ b/tb/pdct_tb.sv
@@ -23,6 +23,9 @@
   localparam int LATENCY_NOMINAL = 7;
   localparam int HOLD_CYCLES = 13;
   localparam int FORCED_ISSUE = 20;
+  localparam int OWED_ISSUE = 28;
+  localparam int EXPIRY_NOMINAL = 7;
+  localparam int ISSUE_LAG = 3;
   localparam int LINK_CREDITS = 16;
   localparam int FORCE_PERIOD = 16;
   localparam int TAG_WRITE_WINDOW = 64;
@@ -131,6 +134,11 @@
     $display("latency: %0d events checked, longest %0d, %0.1f%% with a bound of exactly %0d", latency_checked,
              latency_longest, (latency_checked == 0) ? 0.0 : 100.0 * real'(latency_at_limit) / real'(latency_checked),
              LATENCY_LIMIT);
+    $display("forced turns: %0d held to the owed bound, %0d of them issued after the latest owed point, %0d never owed, %0d not judged (expiry port held or reaper on)",
+             forced_bounded, forced_waited, forced_unowed, forced_skipped);
+    $display("FIGURE forced_turns_bounded %0d", forced_bounded);
+    $display("FIGURE forced_turns_waited %0d", forced_waited);
+    $display("FIGURE forced_turn_longest_cycles %0d", forced_longest);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -388,10 +396,36 @@
     int ctx;
     int wheel;
     longint ends;
+    longint opened;
   } awaited_t;
 
+  // a node checked without an expiry word (a relink or a drop), by the step that reached it
+  typedef struct {
+    int ctx;
+    int wheel;
+    longint step;
+    longint ends;
+  } unseen_t;
+
   visit_t visits[$];
   awaited_t awaited[$];
+  unseen_t unseen_checks[$];
+  longint step_cycles[longint];
+  longint accept_history[$];
+  longint internal_issue_edge;
+
+  // forced turns held to the owed bound
+  int forced_bounded;
+  int forced_waited;
+  int forced_unowed;
+  int forced_skipped;
+  int forced_longest;
+
+  // link steps of the links seen so far
+  longint link_count;
+  longint link_cost_sum;
+  longint link_base_sum;
+  longint link_behind_count;
   int arm_serial[4096];
   int bucket_open[512];
   longint hold_until[512];
@@ -641,6 +675,332 @@
     end
   endfunction
 
+  function automatic int steps_between(input longint first_edge, input longint last_edge);
+    int count;
+    count = 0;
+    for (longint step = step_count; step > 0 && step_cycles.exists(step) && step_cycles[step] >= first_edge; step--)
+      if (step_cycles[step] <= last_edge)
+        count++;
+    return count;
+  endfunction
+
+  // a node of this tag group may wait in a walk
+  function automatic bit group_in_walk(input int group);
+    foreach (awaited[i])
+      if (awaited[i].ctx / 1024 == group)
+        return 1'b1;
+    foreach (unseen_checks[i])
+      if (unseen_checks[i].ctx / 1024 == group)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // edge of the count-th event accepted after edge from, or -1 while it has not come
+  function automatic longint acceptance_after(input longint from, input int count);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = accept_history.size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (accept_history[middle] > from)
+        high = middle;
+      else
+        low = middle + 1;
+    end
+    if (low + count - 1 >= accept_history.size())
+      return -1;
+    return accept_history[low + count - 1];
+  endfunction
+
+  // The check of a due node whose slot the count has left is owed a turn once 15 events have
+  // issued since the last internal operation, which the bench places at the last expiry word.
+  // At most three accepted events wait ahead of issue, so the turn is owed by the 18th
+  // acceptance after that point. Checks without a word (relinks and drops) that may come first
+  // each take a whole owed wait of their own.
+  function automatic void bound_forced_turn(input awaited_t node);
+    longint left;
+    longint from;
+    longint owed;
+    longint word_edge;
+    int chain;
+    int waited;
+    int allowed;
+    if (!step_cycles.exists(node.opened + 1))
+      return;
+    left = step_cycles[node.opened + 1] + 2;
+    word_edge = exp_valid_since;
+    if (word_edge - EXPIRY_NOMINAL <= left)
+      return;
+    from = (internal_issue_edge + 1 > left) ? internal_issue_edge + 1 : left;
+    if (cycle - last_reaper_on <= TAG_WRITE_WINDOW || last_exp_stall >= from - 8 ||
+        accept_history.size() == 0 || accept_history[0] > from) begin
+      forced_skipped++;
+      return;
+    end
+
+    chain = 1;
+    foreach (unseen_checks[i])
+      if (unseen_checks[i].wheel != node.wheel || unseen_checks[i].step <= node.opened)
+        chain++;
+    for (int i = unseen_checks.size() - 1; i >= 0; i--)
+      if (unseen_checks[i].wheel == node.wheel && unseen_checks[i].step < node.opened)
+        unseen_checks.delete(i);
+
+    owed = -1;
+    for (int link = 0; link < chain; link++) begin
+      owed = acceptance_after(from, FORCE_PERIOD - 1 + ISSUE_LAG);
+      if (owed < 0)
+        break;
+      from = owed + OWED_ISSUE + 2 * LINK_ENTRY * steps_between(owed, word_edge) + 1;
+    end
+    if (owed < 0) begin
+      forced_unowed++;
+      return;
+    end
+    forced_bounded++;
+    if (owed >= word_edge - EXPIRY_NOMINAL)
+      return;
+
+    waited = int'(word_edge - owed);
+    allowed = OWED_ISSUE + 2 * LINK_ENTRY * steps_between(owed, word_edge) + EXPIRY_NOMINAL;
+    forced_waited++;
+    if (waited > forced_longest)
+      forced_longest = waited;
+    if (waited > allowed)
+      fail($sformatf("forced turn: expiry of context %0d valid at cycle %0d, %0d cycles after its turn was owed at cycle %0d (count left its slot at cycle %0d, %0d checks in the chain), bound %0d",
+                     node.ctx, word_edge, waited, owed, left - 2, chain, allowed));
+  endfunction
+
+`ifdef PDCT_ISSUE_PROBE
+  // Internal operations seen at the issue register. An event waits for a check of its bucket that
+  // issued ahead of it until that check's window entry is gone, finds the credits that checks hold,
+  // and loses one edge to each forced-turn hold and to each write-back of a check in its bank that
+  // falls in its wait. Each of these can move the issue edge past further checks, so the terms are
+  // found again until the edge stays put.
+  localparam int CHECK_WINDOW = 200;
+  localparam int CHECK_KEEP = 2000;
+  localparam int CHECK_TAG_RETURN = 8;
+
+  longint link_merged;
+  longint link_carry = -1000;
+  longint send_returns[2][$];
+
+  // Pop checks that issued before the edge join the link holders in issue order.
+  function automatic void observed_links(input longint issue);
+    pdct_issue_probe_pkg::issue_t op;
+    if (link_merged < pdct_issue_probe_pkg::dropped)
+      link_merged = pdct_issue_probe_pkg::dropped;
+    while (link_merged - pdct_issue_probe_pkg::dropped < pdct_issue_probe_pkg::issues.size()) begin
+      op = pdct_issue_probe_pkg::issues[link_merged - pdct_issue_probe_pkg::dropped];
+      if (op.issued >= issue)
+        break;
+      if (op.kind != 2'd2)
+        link_holders.push_back('{issue: op.issued, links: !op.written || op.links,
+                                 cost: (!op.written || op.links) ? LINK_STEP_SLOW + 1 : 0});
+      link_merged++;
+    end
+  endfunction
+
+  // The edge by which the sixteenth-latest link credit is back, pop checks up to the edge included.
+  // While a credit is kept for an owed check that has not issued, the event waits for the fifteenth-latest.
+  function automatic longint observed_link_credit(input longint issue, input bit reserve);
+    longint releases[$];
+    int kept;
+    longint merged;
+    kept = link_holders.size();
+    merged = link_merged;
+    observed_links(issue + 1);
+    if (link_holders.size() >= LINK_CREDITS - reserve) begin
+      releases = link_releases();
+      releases.rsort();
+    end
+    while (link_holders.size() > kept)
+      void'(link_holders.pop_back());
+    link_merged = merged;
+    return (releases.size() >= LINK_CREDITS - reserve) ? releases[LINK_CREDITS - 1 - reserve] : -1000;
+  endfunction
+
+  // The edge by which the fifth-latest tag credit of the group is back, checks included. A check
+  // returns its credit when its window entry ends. A teardown write that has not drained yet is
+  // taken as still held. While a credit is kept for an owed check, the fourth-latest counts.
+  function automatic longint observed_tag_credit(input longint issue, input longint arrival, input int group,
+                                                 input bit reserve);
+    pdct_issue_probe_pkg::issue_t op;
+    longint returns[$];
+    foreach (group_tag_writes[group][i])
+      returns.push_back(group_tag_writes[group][i].issue + 13);
+    foreach (send_returns[group][i])
+      returns.push_back(send_returns[group][i]);
+    for (int i = pdct_issue_probe_pkg::issues.size() - 1; i >= 0; i--) begin
+      op = pdct_issue_probe_pkg::issues[i];
+      if (op.issued < arrival - CHECK_WINDOW)
+        break;
+      if (op.group == group[0] && op.issued <= issue)
+        returns.push_back((op.cleared != 0) ? op.cleared + 2 : (op.written && !op.teardown) ? op.issued + CHECK_TAG_RETURN
+                                                                                            : cycle);
+    end
+    if (returns.size() < 5 - reserve)
+      return -1000;
+    returns.rsort();
+    return returns[4 - reserve];
+  endfunction
+
+  // index of the first issue of the context's check at or after the edge, or -1
+  function automatic int first_issue_from(input longint from, input logic [10:0] ctx);
+    int found;
+    found = -1;
+    for (int i = pdct_issue_probe_pkg::issues.size() - 1; i >= 0 && pdct_issue_probe_pkg::issues[i].issued >= from; i--)
+      if (pdct_issue_probe_pkg::issues[i].ctx == ctx)
+        found = i;
+    return found;
+  endfunction
+
+  function automatic void observed_internal(inout longint issue, inout string terms, input result_t item,
+                                            input longint start, input int count);
+    pdct_issue_probe_pkg::issue_t op;
+    bit blocked[longint];
+    logic [8:0] bucket;
+    longint arrival;
+    longint base;
+    longint previous;
+    longint credit;
+    string raised;
+    int held_by;
+    int holds;
+    int conflicts;
+    int owner;
+    pdct_issue_probe_pkg::credit_hold_t kept;
+    bit credit_held[longint];
+    bit reserve_link;
+    bit reserve_tag;
+
+    if (pdct_issue_probe_pkg::edges != cycle)
+      fail($sformatf("issue probe at edge %0d, bench at edge %0d", pdct_issue_probe_pkg::edges, cycle));
+    bucket = key_bucket(item.ev.key);
+    arrival = item.accept_cycle;
+    base = issue - count;
+    held_by = -1;
+    raised = "";
+    do begin
+      previous = issue;
+      for (int i = pdct_issue_probe_pkg::issues.size() - 1; i >= 0; i--) begin
+        op = pdct_issue_probe_pkg::issues[i];
+        if (op.issued < arrival - CHECK_WINDOW)
+          break;
+        if (op.bucket == bucket && op.cleared != 0 && op.issued <= issue && op.cleared + 2 > base) begin
+          base = op.cleared + 2;
+          held_by = i;
+        end
+      end
+      // An event kept off the last credit of an owed check waits until that check has issued and
+      // then for a credit of its own, which the credit rules below find with the check counted.
+      // Until the check issues, its credit stays reserved, so the event needs one more back.
+      reserve_link = 1'b0;
+      reserve_tag = 1'b0;
+      for (int i = pdct_issue_probe_pkg::credit_holds.size() - 1;
+           i >= 0 && pdct_issue_probe_pkg::credit_holds[i].at >= start; i--) begin
+        kept = pdct_issue_probe_pkg::credit_holds[i];
+        if (kept.at > issue)
+          continue;
+        owner = first_issue_from(kept.at, kept.ctx);
+        if (owner < 0 || pdct_issue_probe_pkg::issues[owner].issued > issue) begin
+          reserve_link |= kept.link;
+          reserve_tag |= kept.tag;
+        end else if (pdct_issue_probe_pkg::issues[owner].issued + 1 > base) begin
+          base = pdct_issue_probe_pkg::issues[owner].issued + 1;
+          raised = $sformatf(", credit kept for the check of context %0d issued at edge %0d",
+                             kept.ctx, pdct_issue_probe_pkg::issues[owner].issued);
+        end
+      end
+
+      if (item.ev.opcode == OP_SEND) begin
+        credit = observed_tag_credit(issue, arrival, int'(bucket[8]), reserve_tag);
+        if (credit > base) begin
+          base = credit;
+          raised = reserve_tag ? ", fourth tag credit of its group, one kept for a check"
+                               : ", fifth tag credit of its group with checks";
+        end
+      end
+      if (may_link(item.ev)) begin
+        credit = observed_link_credit(issue, reserve_link);
+        if (credit > base) begin
+          base = credit;
+          raised = reserve_link ? ", fifteenth link credit, one kept for a check" : ", link credit with pop checks";
+        end
+      end
+
+      // holds and bank conflicts from the start on, one edge each
+      blocked.delete();
+      // A credit hold is covered by the wait for the check above, so it adds no edge of its own.
+      credit_held.delete();
+      foreach (pdct_issue_probe_pkg::credit_holds[i])
+        credit_held[pdct_issue_probe_pkg::credit_holds[i].at] = 1'b1;
+      for (int i = pdct_issue_probe_pkg::holds.size() - 1; i >= 0 && pdct_issue_probe_pkg::holds[i] >= start; i--)
+        if (!credit_held.exists(pdct_issue_probe_pkg::holds[i]))
+          blocked[pdct_issue_probe_pkg::holds[i]] = 1'b0;
+      for (int i = pdct_issue_probe_pkg::issues.size() - 1; i >= 0; i--) begin
+        op = pdct_issue_probe_pkg::issues[i];
+        if (op.issued + 4 < start)
+          break;
+        if (op.bank == bucket[2:0])
+          blocked[op.issued + 4] = 1'b1;
+      end
+      issue = base + count;
+      holds = 0;
+      conflicts = 0;
+      foreach (blocked[at]) begin
+        if (at > issue)
+          break;
+        issue++;
+        if (blocked[at])
+          conflicts++;
+        else
+          holds++;
+      end
+    end while (issue != previous);
+
+    if (held_by >= 0) begin
+      op = pdct_issue_probe_pkg::issues[held_by];
+      if (op.cleared + 2 == base)
+        raised = $sformatf(", %s of context %0d issued at edge %0d, window clear at %0d",
+                           op.kind == 2'd2 ? "reap" : "pop check", op.ctx, op.issued, op.cleared);
+    end
+    terms = {terms, raised};
+    if (holds > 0)
+      terms = {terms, $sformatf(", forced turn +%0d", holds)};
+    if (conflicts > 0)
+      terms = {terms, $sformatf(", bank of a check +%0d", conflicts)};
+  endfunction
+
+  // The queue chain goes on through the holders dropped here, so the leave edge of the last link
+  // dropped is kept as the start of the chain. Without it the oldest link kept would count as
+  // leaving 7 edges after its issue, which a full queue does not do.
+  function automatic void observed_prune(input longint arrival);
+    link_edges_t releases;
+    while (link_holders.size() > 3 * LINK_CREDITS - 1) begin
+      releases = link_releases();
+      if (link_holders[0].links)
+        link_carry = releases[0] - 1;
+      void'(link_holders.pop_front());
+    end
+    while (pdct_issue_probe_pkg::holds.size() > 0 && pdct_issue_probe_pkg::holds[0] < arrival - CHECK_WINDOW)
+      void'(pdct_issue_probe_pkg::holds.pop_front());
+    while (pdct_issue_probe_pkg::credit_holds.size() > 0 &&
+           pdct_issue_probe_pkg::credit_holds[0].at < arrival - CHECK_WINDOW)
+      void'(pdct_issue_probe_pkg::credit_holds.pop_front());
+    while (pdct_issue_probe_pkg::issues.size() > 0) begin
+      if (pdct_issue_probe_pkg::issues[0].issued >= arrival - CHECK_WINDOW)
+        break;
+      if (pdct_issue_probe_pkg::issues[0].cleared == 0 && pdct_issue_probe_pkg::issues[0].issued >= arrival - CHECK_KEEP)
+        break;
+      void'(pdct_issue_probe_pkg::issues.pop_front());
+      pdct_issue_probe_pkg::dropped++;
+    end
+  endfunction
+`endif
+
   function automatic void judge_latency(input result_t item);
     bounded_t entry;
     longint issue;
@@ -706,6 +1066,11 @@
       releases.rsort();
       at_least(issue, binding, releases[LINK_CREDITS - 1], 0, "link credit");
     end
+`ifndef PDCT_ISSUE_PROBE
+    if (item.behind && (send && group_in_walk(group) || may_link(item.ev)))
+      at_least(issue, binding, start, OWED_ISSUE + 2 * LINK_ENTRY * steps_between(arrival, item.first_cycle) +
+               EXPIRY_NOMINAL, "credit kept for an owed check");
+`endif
     terms = binding;
 
     // bank
@@ -719,6 +1084,9 @@
     end
 
     // internal operations
+`ifdef PDCT_ISSUE_PROBE
+    observed_internal(issue, terms, item, start, count);
+`else
     if (item.behind && index - forced_index >= FORCE_PERIOD - 1) begin
       while (tag_writes[group].size() > 0 && tag_writes[group][0] < arrival - TAG_WRITE_WINDOW)
         void'(tag_writes[group].pop_front());
@@ -738,6 +1106,7 @@
       issue += HOLD_CYCLES;
       terms = {terms, $sformatf(", check of its bucket +%0d", HOLD_CYCLES)};
     end
+`endif
 
     bound = int'(issue - arrival) + 10;
     if (bounded.size() > 0 && bounded[$].leave_edge + 1 - arrival > bound) begin
@@ -762,6 +1131,11 @@
     if (latency > bound)
       fail($sformatf("latency %0d cycles for op %0d of key %0h (bucket %0d, %s) accepted at cycle %0d, bound %0d: %s",
                      latency, item.ev.opcode, item.ev.key, bucket, status_name(status), arrival, bound, terms));
+`ifdef PDCT_ISSUE_PROBE
+    if (latency > bound)
+      $error("latency %0d cycles for op %0d of key %0h (bucket %0d) accepted at edge %0d, bound %0d: %s",
+             latency, item.ev.opcode, item.ev.key, bucket, arrival, bound, terms);
+`endif
 
     // Later events take this one's issue edge, which was at least six edges before its result.
     if (issue > item.first_cycle - 6)
@@ -786,6 +1160,16 @@
       send_key[bucket] = item.ev.key;
       send_valid[bucket] = 1'b1;
     end
+`ifdef PDCT_ISSUE_PROBE
+    // A SEND that does not create gives its tag credit back once its compare is registered.
+    if (send && !create) begin
+      send_returns[group].push_back(issue + 3);
+      if (send_returns[group].size() > 5)
+        void'(send_returns[group].pop_front());
+    end
+    observed_links(issue);
+    observed_prune(arrival);
+`endif
     if (may_link(item.ev))
       queue_link(item, issue);
     arm_visits(item);
@@ -810,11 +1194,16 @@
       low = item.now_low + ((wheel == 1) ? model.cw_period : model.rto_period);
       high = item.now_high + ((wheel == 1) ? model.cw_period : model.rto_period);
       cost = (low != high || link_slot[wheel] != low || other_wheel_linked(ctx, wheel)) ? LINK_STEP_SLOW : 1;
-      if (item.behind)
+      link_base_sum += cost;
+      if (item.behind) begin
         cost++;
+        link_behind_count++;
+      end
       cost += LINK_ENTRY * int'(step_count - link_step_count);
       link_slot[wheel] = high;
       link_step_count = step_count;
+      link_count++;
+      link_cost_sum += cost;
     end
     link_holders.push_back('{issue: issue_edge, links: links, cost: cost});
     while (link_holders.size() > 3 * LINK_CREDITS)
@@ -825,7 +1214,11 @@
     longint leave;
     longint release_edges[$];
     int later;
+`ifdef PDCT_ISSUE_PROBE
+    leave = link_carry;
+`else
     leave = -1000;
+`endif
     foreach (link_holders[i]) begin
       if (!link_holders[i].links) begin
         release_edges.push_back(link_holders[i].issue + 8);
@@ -919,11 +1312,17 @@
     longint walk_end;
     int nodes;
     step_count++;
+    step_cycles[step_count] = cycle;
+    if (step_cycles.exists(step_count - 4096))
+      step_cycles.delete(step_count - 4096);
     nodes = awaited.size();
     foreach (visits[i])
       if (visit_reached(visits[i], bench_now))
         nodes++;
     walk_end = cycle + pop_window + FORCE_PERIOD * nodes;
+    for (int i = unseen_checks.size() - 1; i >= 0; i--)
+      if (unseen_checks[i].ends < cycle)
+        unseen_checks.delete(i);
     for (int i = awaited.size() - 1; i >= 0; i--)
       if (awaited[i].ends < cycle) begin
         open_hold(9'(awaited[i].ctx / 4), awaited[i].ends);
@@ -937,14 +1336,16 @@
       opened[bucket] = 1'b1;
       if (slot_distance(bench_now, visits[i].high) >= 0) begin
         if (visits[i].serial == arm_serial[2 * visits[i].ctx + visits[i].wheel]) begin
-          awaited.push_back('{ctx: visits[i].ctx, wheel: visits[i].wheel, ends: walk_end});
+          awaited.push_back('{ctx: visits[i].ctx, wheel: visits[i].wheel, ends: walk_end, opened: step_count});
           bucket_open[bucket]++;
         end else begin
           open_hold(bucket, walk_end);
+          unseen_checks.push_back('{ctx: visits[i].ctx, wheel: visits[i].wheel, step: step_count, ends: walk_end});
         end
         visits.delete(i);
       end else begin
         open_hold(bucket, walk_end);
+        unseen_checks.push_back('{ctx: visits[i].ctx, wheel: visits[i].wheel, step: step_count, ends: walk_end});
       end
     end
     foreach (accepted[i]) begin
@@ -982,6 +1383,7 @@
     wheel = int'(word[1:0]);
     foreach (awaited[i])
       if (awaited[i].ctx == ctx && awaited[i].wheel == wheel) begin
+        bound_forced_turn(awaited[i]);
         open_hold(9'(ctx / 4), cycle);
         bucket_open[ctx / 4]--;
         awaited.delete(i);
@@ -1007,9 +1409,17 @@
     forced_index = -1000;
     visits.delete();
     awaited.delete();
+    unseen_checks.delete();
+    internal_issue_edge = -1000;
     behind_until = -1000;
     foreach (arm_serial[i])
       arm_serial[i] = 0;
+`ifdef PDCT_ISSUE_PROBE
+    pdct_issue_probe_pkg::forget();
+    for (int g = 0; g < 2; g++)
+      send_returns[g].delete();
+    link_carry = -1000;
+`endif
   endfunction
 
   // ---------------------------------------------------------------------------------------
@@ -1130,6 +1540,9 @@
         accepted_total++;
         if (log_accepts)
           accept_cycle_log.push_back(cycle + 1);
+        accept_history.push_back(cycle + 1);
+        if (accept_history.size() > 8192)
+          void'(accept_history.pop_front());
         take_event = 1'b1;
         take_entry = stimulus[0];
         void'(stimulus.pop_front());
@@ -1215,6 +1628,7 @@
         last_expiry_word = exp_data;
         bucket_expiry_cycle[expiry_bucket(exp_data)] = cycle;
         expiry_seen(exp_data);
+        internal_issue_edge = exp_valid_since - EXPIRY_NOMINAL;
       end else if (exp_valid !== 1'b0 && exp_valid !== 1'b1) begin
         fail("exp_valid unknown");
       end
@@ -1242,6 +1656,7 @@
       accepted_total--;
       if (log_accepts)
         void'(accept_cycle_log.pop_back());
+      void'(accept_history.pop_back());
       handover_events++;
     end else if (core_reset_acted && !take_event && ev_valid === 1'b1 && ev_ready === 1'b1) begin
       fail("an event was taken at an edge at which the bench did not hand it over");
@@ -1929,6 +2344,10 @@
     quiesce();
     link_loss_check();
     quiesce();
+    owed_tag_check();
+    quiesce();
+    last_tag_credit_check();
+    quiesce();
     check_counters(0);
   endtask
 
@@ -2522,6 +2941,327 @@
     max_expiry_age = saved_age;
   endtask
 
+  // Five creates of one tag group take its five tag credits, and LOOKUPs of that group, in banks
+  // that no create writes back, read the group in every cycle, so no tag write can drain while they
+  // last. A due node of the group waits in the offer register with no tag credit. Its turn is owed
+  // once the count has left the node's slot and 15 events have issued, and from then on the LOOKUPs
+  // must give the tag port to the pending writes so that the check gets its credit and issues.
+  task automatic owed_tag_check();
+    localparam int CREATES = 5;
+    localparam int LEAD = 40;
+    localparam int STREAM = 240;
+    logic [8:0] buckets[$];
+    logic [8:0] home;
+    logic [8:0] bucket;
+    logic [59:0] timer_key;
+    logic [59:0] key;
+    logic [59:0] create_keys[$];
+    logic [59:0] stream_keys[$];
+    bit create_bank[8];
+    int timer_ctx;
+    int next;
+    int left;
+    int bound;
+    int entries;
+    logic [15:0] armed_slot;
+    longint step_cycle;
+    longint owed_cycle;
+    longint expiry_cycle;
+    longint accepted_before;
+    longint stream_accepted;
+    longint seen;
+
+    note("expiry burst: an owed check whose tag group LOOKUPs read in every cycle");
+    stop_ticks();
+    set_config(ADDR_RTO_PERIOD, 1);
+    set_config(ADDR_TICK_DIV, 16);
+    tick_gap = 8;
+    tick_enable = 1'b1;
+
+    // the check's context, creates of its group in five banks, LOOKUPs in the other three
+    for (int b = 0; b < 512; b++)
+      buckets.push_back(9'(b));
+    buckets.shuffle();
+    timer_ctx = -1;
+    foreach (buckets[i])
+      if (timer_ctx < 0 && !bucket_linked(buckets[i]) && model.free_ways(buckets[i]) < 4) begin
+        home = buckets[i];
+        for (int way = 3; way >= 0; way--)
+          if (model.tag[{home, 2'(way)}].valid)
+            timer_ctx = int'({home, 2'(way)});
+      end
+    if (timer_ctx < 0) begin
+      fail("expiry burst: no context for the owed check");
+      return;
+    end
+    timer_key = model.tag[timer_ctx].key;
+    foreach (buckets[i]) begin
+      bucket = buckets[i];
+      if (create_keys.size() < CREATES && bucket[8] == home[8] && bucket != home && !create_bank[bucket[2:0]] &&
+          model.free_ways(bucket) > 0) begin
+        do key = key_for_bucket(bucket); while (context_of(key) >= 0);
+        create_keys.push_back(key);
+        create_bank[bucket[2:0]] = 1'b1;
+      end
+    end
+    for (int ctx = 0; ctx < 2048; ctx++) begin
+      bucket = 9'(ctx / 4);
+      if (model.tag[ctx].valid && bucket[8] == home[8] && bucket != home && !create_bank[bucket[2:0]] &&
+          stream_keys.size() < 64)
+        stream_keys.push_back(model.tag[ctx].key);
+    end
+    if (create_keys.size() < CREATES || stream_keys.size() < 64) begin
+      fail($sformatf("expiry burst: %0d creates and %0d LOOKUP keys for the owed check", create_keys.size(),
+                     stream_keys.size()));
+      return;
+    end
+    stream_keys.shuffle();
+
+    // arm in one slot for the next, LOOKUPs without a gap, the creates shortly before the step
+    forget_checks();
+    wait_slots(1);
+    armed_slot = bench_now;
+    seen = expiries_total;
+    send(make_event(timer_key, OP_SEND, $urandom, 1'b1));
+    next = 0;
+    forever begin
+      left = (int'(core_tick_div) - tick_divide - 1) * tick_gap + tick_gap - tick_wait;
+      if (bench_now == armed_slot + 16'd1 && left <= LEAD || traffic_stuck())
+        break;
+      if (stimulus.size() < 2) begin
+        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
+        next++;
+      end
+      @(negedge clk);
+    end
+    foreach (create_keys[i])
+      send(make_event(create_keys[i], OP_SEND, $urandom));
+
+    // LOOKUPs through the step that leaves the node's slot, and on
+    step_cycle = 0;
+    owed_cycle = 0;
+    expiry_cycle = 0;
+    accepted_before = 0;
+    stream_accepted = 0;
+    while ((step_cycle == 0 || cycle - step_cycle < STREAM) && !traffic_stuck()) begin
+      if (step_cycle == 0 && bench_now == armed_slot + 16'd2) begin
+        step_cycle = last_step_cycle;
+        accepted_before = accepted_total;
+        if (expiries_total != seen)
+          fail("expiry burst: the owed check issued before its slot was left");
+      end
+      if (step_cycle != 0 && owed_cycle == 0 && accepted_total - accepted_before >= FORCE_PERIOD - 1 + ISSUE_LAG)
+        owed_cycle = cycle;
+      if (expiry_cycle == 0 && step_cycle != 0 && bucket_expiry_cycle[home] > step_cycle &&
+          last_expiry_word[16:6] == 11'(timer_ctx))
+        expiry_cycle = exp_valid_since;
+      if (stimulus.size() < 2) begin
+        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
+        next++;
+      end
+      @(negedge clk);
+    end
+    stream_accepted = accepted_total - accepted_before;
+    drain();
+    while (expiry_cycle == 0 && model.record[timer_ctx].rto_armed && cycle - step_cycle < 20000) begin
+      @(negedge clk);
+      drain();
+    end
+    if (expiry_cycle == 0 && !model.record[timer_ctx].rto_armed)
+      expiry_cycle = bucket_expiry_cycle[home];
+
+    // The turn is owed by the 18th acceptance after the step, and an owed check issues within 28
+    // cycles plus 6 for each slot entry of a wheel. Its word is valid on the seventh edge after.
+    entries = (expiry_cycle > owed_cycle) ? 2 * steps_between(owed_cycle, expiry_cycle) : 0;
+    bound = OWED_ISSUE + LINK_ENTRY * entries + EXPIRY_NOMINAL;
+    note($sformatf("owed check: context %0d, %0d LOOKUPs taken in the %0d cycles after the step, expiry %0d cycles after the turn was owed at cycle %0d (bound %0d)",
+                   timer_ctx, stream_accepted, STREAM, (expiry_cycle == 0) ? -1 : expiry_cycle - owed_cycle, owed_cycle,
+                   bound));
+    if (step_cycle == 0 || owed_cycle == 0)
+      fail("expiry burst: the LOOKUPs for the owed check ended before its slot was left");
+    else if (real'(stream_accepted) < 0.9 * real'(STREAM))
+      fail($sformatf("expiry burst: only %0d LOOKUPs in %0d cycles, so the tag group was not read in every cycle",
+                     stream_accepted, STREAM));
+    if (expiry_cycle == 0)
+      fail($sformatf("expiry burst: no expiry of context %0d, owed since cycle %0d behind five pending tag writes",
+                     timer_ctx, owed_cycle));
+    else if (expiry_cycle - owed_cycle > bound)
+      fail($sformatf("expiry burst: the owed check of context %0d came at cycle %0d, %0d cycles after its turn was owed at cycle %0d, bound %0d: its tag group was read in every cycle and the pending writes did not drain",
+                     timer_ctx, expiry_cycle, expiry_cycle - owed_cycle, owed_cycle, bound));
+    if (expiry_cycle != 0)
+      $display("FIGURE owed_check_cycles %0d", expiry_cycle - owed_cycle);
+  endtask
+
+  // A check of one tag group waits in the offer register, and four creates of that group hold four
+  // of its tag credits with their writes pending, read away by LOOKUPs of the group. A SEND of the
+  // group then meets a bank conflict with the last create. The check may take that stall cycle
+  // only if it leaves the SEND the last tag credit, so the SEND must issue right after the conflict.
+  task automatic last_tag_credit_check();
+    localparam int ROUNDS = 3;
+    localparam int CREATES = 4;
+    localparam int SETTLE = 24;
+    logic [8:0] buckets[$];
+    logic [8:0] home;
+    logic [8:0] bucket;
+    logic [59:0] timer_key;
+    logic [59:0] key;
+    logic [59:0] send_key;
+    logic [59:0] last_lookup;
+    logic [59:0] create_keys[$];
+    logic [59:0] stream_keys[$];
+    logic [59:0] send_keys[$];
+    bit used[512];
+    bit create_bank[8];
+    logic [2:0] send_bank;
+    int timer_ctx;
+    int next;
+    int gap;
+    int checked;
+    int longest;
+    logic [15:0] armed_slot;
+    longint entered;
+    longint send_accept;
+    longint send_result;
+    longint lookup_result;
+    longint seen;
+
+    note("expiry burst: a SEND at the last tag credit of its group beside a waiting check");
+    stop_ticks();
+    set_config(ADDR_RTO_PERIOD, 1);
+    set_config(ADDR_TICK_DIV, 16);
+    tick_gap = 8;
+    tick_enable = 1'b1;
+    checked = 0;
+    longest = 0;
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      buckets.delete();
+      create_keys.delete();
+      stream_keys.delete();
+      send_keys.delete();
+      foreach (create_bank[b])
+        create_bank[b] = 1'b0;
+      for (int b = 0; b < 512; b++)
+        buckets.push_back(9'(b));
+      buckets.shuffle();
+
+      // check, creates in four banks, the SEND in the bank of the last create, LOOKUPs elsewhere
+      timer_ctx = -1;
+      foreach (buckets[i])
+        if (timer_ctx < 0 && !used[buckets[i]] && !bucket_linked(buckets[i]) && model.free_ways(buckets[i]) < 4) begin
+          home = buckets[i];
+          for (int way = 3; way >= 0; way--)
+            if (model.tag[{home, 2'(way)}].valid)
+              timer_ctx = int'({home, 2'(way)});
+        end
+      if (timer_ctx < 0) begin
+        fail("expiry burst: no context for the check beside the last tag credit");
+        return;
+      end
+      used[home] = 1'b1;
+      timer_key = model.tag[timer_ctx].key;
+      create_bank[home[2:0]] = 1'b1;
+      foreach (buckets[i]) begin
+        bucket = buckets[i];
+        if (create_keys.size() < CREATES && bucket[8] == home[8] && !used[bucket] && !create_bank[bucket[2:0]] &&
+            model.free_ways(bucket) > 0) begin
+          do key = key_for_bucket(bucket); while (context_of(key) >= 0);
+          create_keys.push_back(key);
+          create_bank[bucket[2:0]] = 1'b1;
+          used[bucket] = 1'b1;
+        end
+      end
+      create_bank[home[2:0]] = 1'b0;
+      if (create_keys.size() == CREATES) begin
+        bucket = key_bucket(create_keys[CREATES - 1]);
+        send_bank = bucket[2:0];
+      end
+      for (int ctx = 0; ctx < 2048; ctx++) begin
+        bucket = 9'(ctx / 4);
+        if (!model.tag[ctx].valid || bucket[8] != home[8] || used[bucket])
+          continue;
+        if (create_keys.size() == CREATES && bucket[2:0] == send_bank && send_keys.size() == 0 &&
+            !bucket_linked(bucket))
+          send_keys.push_back(model.tag[ctx].key);
+        else if (!create_bank[bucket[2:0]] && bucket != home && stream_keys.size() < 64)
+          stream_keys.push_back(model.tag[ctx].key);
+      end
+      if (create_keys.size() < CREATES || send_keys.size() == 0 || stream_keys.size() < 64) begin
+        fail($sformatf("expiry burst: %0d creates, %0d SENDs and %0d LOOKUP keys for the last tag credit",
+                       create_keys.size(), send_keys.size(), stream_keys.size()));
+        return;
+      end
+      send_key = send_keys[0];
+      used[key_bucket(send_key)] = 1'b1;
+      stream_keys.shuffle();
+
+      // arm in one slot for the next, LOOKUPs without a gap until the walker offers the check
+      forget_checks();
+      wait_slots(1);
+      armed_slot = bench_now;
+      seen = expiries_total;
+      send(make_event(timer_key, OP_SEND, $urandom, 1'b1));
+      next = 0;
+      entered = 0;
+      while ((entered == 0 || cycle - entered < SETTLE) && !traffic_stuck()) begin
+        if (entered == 0 && bench_now == armed_slot + 16'd1)
+          entered = cycle;
+        if (stimulus.size() < 2) begin
+          send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
+          next++;
+        end
+        @(negedge clk);
+      end
+
+      // four creates, three LOOKUPs, the SEND four places behind the last create, more LOOKUPs
+      foreach (create_keys[i])
+        send(make_event(create_keys[i], OP_SEND, $urandom));
+      for (int i = 0; i < 3; i++) begin
+        last_lookup = stream_keys[next % stream_keys.size()];
+        send(make_event(last_lookup, OP_LOOKUP));
+        next++;
+      end
+      probes[last_lookup] = '{default: 0};
+      probes[send_key] = '{default: 0};
+      send(make_event(send_key, OP_SEND, $urandom));
+      for (int i = 0; i < 16; i++) begin
+        send(make_event(stream_keys[next % stream_keys.size()], OP_LOOKUP));
+        next++;
+      end
+      while (stimulus.size() > 0 && !traffic_stuck())
+        @(negedge clk);
+      drain();
+      wait_cycles(40);
+      drain();
+
+      // A result is valid six edges after its event issued, and the results come in order.
+      send_accept = probes[send_key].accept_cycle;
+      send_result = send_accept + probes[send_key].latency;
+      lookup_result = probes[last_lookup].accept_cycle + probes[last_lookup].latency;
+      gap = int'(send_result - lookup_result);
+      if (probes[send_key].results != 1 || probes[last_lookup].results != 1) begin
+        fail("expiry burst: the SEND at the last tag credit or the LOOKUP before it had no result");
+      end else begin
+        checked++;
+        if (gap > longest)
+          longest = gap;
+        if (bucket_expiry_cycle[home] > entered && bucket_expiry_cycle[home] < send_accept)
+          fail($sformatf("expiry burst: the check of context %0d issued before the SEND at the last tag credit came", timer_ctx));
+        if (gap > 2)
+          fail($sformatf("expiry burst: SEND of key %0h accepted at cycle %0d had its result %0d cycles after the event before it, at cycle %0d, not 2: it lost a cycle beyond its bank conflict while the check of context %0d waited beside it at the last tag credit of group %0d",
+                         send_key, send_accept, gap, send_result, timer_ctx, home[8]));
+      end
+      note($sformatf("last tag credit: check of context %0d, SEND result %0d cycles after the event before it",
+                     timer_ctx, gap));
+      probes.delete(send_key);
+      probes.delete(last_lookup);
+      if (model.record[timer_ctx].rto_armed)
+        fail($sformatf("expiry burst: the check of context %0d beside the last tag credit never issued", timer_ctx));
+    end
+    $display("FIGURE last_tag_credit_sends %0d", checked);
+    $display("FIGURE last_tag_credit_longest_gap %0d", longest);
+  endtask
+
   // ---------------------------------------------------------------------------------------
   // timers: cancel and re-arm, reuse with a linked node, long periods, both wheels, lateness
 
@@ -2755,7 +3495,16 @@
     longint longest_stop;
     longint first;
     longint last;
+    longint links_before;
+    longint cost_before;
+    longint base_before;
+    longint behind_before;
+    longint steps_before;
+    longint steps;
+    longint links;
     real rate;
+    real legal_bound;
+    real commit_bound;
     int waited;
 
     note($sformatf("timers: fast slots with arms at the port rate, %0d contexts live", model.live_contexts()));
@@ -2779,6 +3528,11 @@
     log_accepts = 1'b1;
     accept_cycle_log.delete();
     longest_stop = 0;
+    links_before = link_count;
+    cost_before = link_cost_sum;
+    base_before = link_base_sum;
+    behind_before = link_behind_count;
+    steps_before = step_count;
     for (int i = 0; i < EVENTS; i++) begin
       send(make_event(random_key(), OP_SEND, $urandom, 1'b1));
       while (stimulus.size() > 32 && !traffic_stuck()) begin
@@ -2802,6 +3556,28 @@
       $display("FIGURE fast_slot_link_event_rate_mps %0d", int'(rate));
       note($sformatf("fast slots: %0d linking events in %0d cycles, %0.2f of the port rate", EVENTS, last - first,
                      real'(EVENTS - 1) / real'(last - first)));
+
+      // Once the link queue is full, an event is taken only when the link 16 places ahead of it
+      // has left, so the accepts span at most the link steps of the phase plus the way from
+      // issue to the queue. The stated steps give a bound that holds in every case. The tighter
+      // bound counts each link at its commit step (1 or 3 cycles) and half a cycle for each slot
+      // step. That share for the walker and the slot entries is what this phase showed on the
+      // 1.2 RTL, not a stated worst case.
+      links = link_count - links_before;
+      steps = step_count - steps_before;
+      legal_bound = rate_mps(EVENTS - 1, link_cost_sum - cost_before + 12);
+      commit_bound = rate_mps(EVENTS - 1, link_base_sum - base_before + (steps + 1) / 2 + 12);
+      note($sformatf("fast slots: %0d links (%0d while a wheel may be behind), %0d slot steps, stated link steps %0d cycles (%0.1f M/s), commit steps %0d cycles and %0d for the slot steps (%0.1f M/s)",
+                     links, link_behind_count - behind_before, steps, link_cost_sum - cost_before, legal_bound,
+                     link_base_sum - base_before, (steps + 1) / 2, commit_bound));
+      $display("FIGURE fast_slot_link_rate_bound_mps %0d", int'(legal_bound));
+      $display("FIGURE fast_slot_commit_rate_bound_mps %0d", int'(commit_bound));
+      if (rate < legal_bound)
+        fail($sformatf("timers: linking events at %0.1f M/s while slots passed fast, below %0.1f M/s from the stated link steps",
+                       rate, legal_bound));
+      if (rate < commit_bound)
+        fail($sformatf("timers: linking events at %0.1f M/s while slots passed fast, below %0.1f M/s from the commit steps of %0d links and %0d slot steps (accepts from cycle %0d to %0d)",
+                       rate, commit_bound, links, steps, first, last));
     end
     $display("FIGURE fast_slot_longest_stop_cycles %0d", longest_stop);
     if (longest_stop > STOP_LIMIT)
