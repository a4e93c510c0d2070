Release 1.6 testbench: the full link queue phase of +test=expiry_burst runs a second time with
SENDs that arm (L) and LOOKUPs of the check's bucket (B) in the order LLBLB, judged by the
forced-turn bound and by the phase's own bound.

diff --git a/tb/pdct_tb.sv b/tb/pdct_tb.sv
--- a/tb/pdct_tb.sv
+++ b/tb/pdct_tb.sv
@@ -2559,6 +2559,8 @@ module pdct_tb;
     quiesce();
     link_loss_check();
     quiesce();
+    link_loss_check("LLBLB", 240, 400);
+    quiesce();
     owed_tag_check();
     quiesce();
     last_tag_credit_check();
@@ -2994,11 +2996,12 @@ module pdct_tb;
   // context whose close-wait node is linked, so every link is a read-modify-write of three
   // cycles and the queue fills. The SENDs are of the other tag group and of other banks, and a
   // LOOKUP of the check's bucket follows each one, so a SEND that took the check's credit would
-  // let a LOOKUP put the check back behind the window, again and again.
-  task automatic link_loss_check();
-    localparam int CLOSED = 120;
+  // let a LOOKUP put the check back behind the window, again and again. The order of SENDs (L) and
+  // LOOKUPs (B) repeats; in the order LLBLB the check's credit is often the last free one just as a
+  // link enters the queue, so a turn that lapsed in that cycle would let a LOOKUP of its bucket
+  // issue ahead of it, again and again.
+  task automatic link_loss_check(string order = "LB", int CLOSED = 120, int STREAM = 240);
     localparam int LEAD = 64;
-    localparam int STREAM = 240;
     localparam int LINK_WAIT = LINK_STEP_SLOW + 1;
     logic [8:0] buckets[$];
     logic [8:0] home = '0;
@@ -3023,8 +3026,10 @@ module pdct_tb;
     longint accepted_before = '0;
     longint arms_after = '0;
     longint seen = '0;
+    int place = '0;
+    int lookups = '0;
 
-    note("expiry burst: a forced check with a full link queue");
+    note({"expiry burst: a forced check with a full link queue", (order == "LB") ? "" : {", order ", order}});
     stop_ticks();
     set_config(ADDR_CW_PERIOD, 200);
     set_config(ADDR_RTO_PERIOD, 1);
@@ -3122,11 +3127,17 @@ module pdct_tb;
       if (expiry_cycle == 0 && bucket_expiry_cycle[home] > step_cycle && step_cycle != 0 &&
           last_expiry_word[16:6] == 11'(timer_ctx))
         expiry_cycle = bucket_expiry_cycle[home];
-      if (stimulus.size() < 2) begin
-        send(make_event(arm_keys[next], OP_SEND, stim_word(), 1'b1));
-        send(make_event(lookup_keys[next % lookup_keys.size()], OP_LOOKUP));
-        next++;
-      end
+      if (stimulus.size() < 2)
+        for (int i = 0; i < 2 && next < arm_keys.size(); i++) begin
+          if (order[place % order.len()] == "L") begin
+            send(make_event(arm_keys[next], OP_SEND, stim_word(), 1'b1));
+            next++;
+          end else begin
+            send(make_event(lookup_keys[lookups % lookup_keys.size()], OP_LOOKUP));
+            lookups++;
+          end
+          place++;
+        end
       @(negedge clk);
     end
     arms_after = next - arms_after;
@@ -3144,8 +3155,8 @@ module pdct_tb;
     // link credit, which comes back within one link step. A due check issues within 20 cycles,
     // and its expiry word is valid on the seventh edge after issue.
     bound = int'(count_cycle - step_cycle) + LINK_WAIT + 20 + 7;
-    note($sformatf("full link queue: check of context %0d, %0d SENDs with arm_rto in %0d cycles after the step, expiry %0d cycles after the step that left its slot (bound %0d)",
-                   timer_ctx, arms_after, STREAM, (expiry_cycle == 0) ? -1 : expiry_cycle - step_cycle, bound));
+    note($sformatf("full link queue, order %s: check of context %0d, %0d SENDs with arm_rto in %0d cycles after the step, expiry %0d cycles after the step that left its slot (bound %0d)",
+                   order, timer_ctx, arms_after, STREAM, (expiry_cycle == 0) ? -1 : expiry_cycle - step_cycle, bound));
     if (step_cycle == 0 || count_cycle == 0)
       fail("expiry burst: the stream for the full link queue ended before the check's slot was left");
     else if (real'(arms_after) > 0.5 * real'(STREAM))
@@ -3157,7 +3168,7 @@ module pdct_tb;
       fail($sformatf("expiry burst: the check of context %0d with the link queue full came %0d cycles after the step that left its slot, at cycle %0d, bound %0d",
                      timer_ctx, expiry_cycle - step_cycle, expiry_cycle, bound));
     if (expiry_cycle != 0)
-      $display("FIGURE link_loss_check_cycles %0d", expiry_cycle - step_cycle);
+      $display("FIGURE link_loss_%s_cycles %0d", (order == "LB") ? "check" : order.tolower(), expiry_cycle - step_cycle);
     max_expiry_age = saved_age;
   endtask
 
