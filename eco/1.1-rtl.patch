diff --git a/rtl/pdct_pipe.sv b/rtl/pdct_pipe.sv
--- a/rtl/pdct_pipe.sv
+++ b/rtl/pdct_pipe.sv
@@ -291,6 +291,7 @@ module pdct_pipe #(
   logic       force_now;
   logic       force_wait;
   logic       force_reserve;
+  logic       force_credit;
 
   assign internal_valid = run & iop_valid;
   assign internal_group = iop_ctx[10];
@@ -307,13 +308,19 @@ module pdct_pipe #(
 
   // While a wheel is behind, every 16th choice goes to the internal op, which the event then waits for.
   // The force needs the op's own credits, so a held expiry port never stops the events. It holds no event
-  // while the op meets a bank conflict or waited on the window in the cycle before. The turn then stays
-  // due. Events of the op's bucket wait for it, so that its window entries drain, and events of its tag
+  // while the op meets a bank conflict or waited on the window in the cycle before. Events of its tag
   // group give way to pending tag writes, which it may be waiting for. Other events go on.
   assign force_due = internal_valid & iop_urgent & internal_credit & (force_count == 4'(FORCE_PERIOD - 1));
   assign force_now = force_due & ~internal_blocked & ~internal_bank;
   assign force_wait = force_due & internal_blocked;
-  assign force_reserve = force_wait & (hs.bucket == internal_cand.bucket);
+
+  // A due turn keeps what it needs until the op issues. Events leave it the last link credit and the last
+  // tag credit of its group, since an event that took either would end the turn, and events of its
+  // bucket wait, so that its window entries drain. Both hold while the op meets a bank conflict too.
+  assign force_reserve = force_due & (hs.bucket == internal_cand.bucket);
+  assign force_credit = force_due & ((hs.may_link & ~iop_kind[1] & ~link_spare)
+                                     | (hs.may_tag & (hs.bucket[8] == internal_group)
+                                        & ~tag_credit_spare[internal_group]));
 
   assign internal_yield = internal_blocked | ~internal_credit | internal_bank | window_full
                         | (~force_now & ~internal_room);
@@ -329,7 +336,7 @@ module pdct_pipe #(
   assign tag_yield = hs_blocked | ~tag_ok | bank_conflict | ~link_ok | window_full
                    | (force_wait & (hs.bucket[8] == internal_group));
   assign link_ok = ~hs.may_link | (link_free > link_pending);
-  assign stall = hazard | window_full | bank_conflict | ~tag_ok | ~link_ok | force_reserve;
+  assign stall = hazard | window_full | bank_conflict | ~tag_ok | ~link_ok | force_reserve | force_credit;
   // The allocation and the issued fields select on issue_event and internal_go, which come one gate
   // earlier than issue_internal.
   assign issue_event = hs_valid & ~force_now & read_grant[0] & ~stall;
