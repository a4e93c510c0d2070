diff --git a/rtl/pdct_pipe.sv b/rtl/pdct_pipe.sv
--- a/rtl/pdct_pipe.sv
+++ b/rtl/pdct_pipe.sv
@@ -287,6 +287,7 @@
   logic       internal_room;
   logic       internal_yield;
   logic       internal_stall;
+  logic       force_owed;
   logic       force_due;
   logic       force_now;
   logic       force_wait;
@@ -314,13 +315,16 @@
   assign force_now = force_due & ~internal_blocked & ~internal_bank;
   assign force_wait = force_due & internal_blocked;
 
-  // A due turn keeps what it needs until the op issues. Events leave it the last link credit and the last
-  // tag credit of its group, since an event that took either would end the turn, and events of its
-  // bucket wait, so that its window entries drain. Both hold while the op meets a bank conflict too.
+  // The turn is owed from its 16th choice on, once the op has its expiry credit, and due once it also has
+  // its tag and link credits. From then on neither count goes down until the op issues: events leave it
+  // the last link credit and the last tag credit of its group, and while it has no tag credit the events
+  // of its group give way to each pending write of that group, whose drain returns one. Events of its
+  // bucket wait while the turn is due, so that its window entries drain, also through bank conflicts.
+  assign force_owed = internal_valid & iop_urgent & (expiry_credit != '0) & (force_count == 4'(FORCE_PERIOD - 1));
   assign force_reserve = force_due & (hs.bucket == internal_cand.bucket);
-  assign force_credit = force_due & ((hs.may_link & ~iop_kind[1] & ~link_spare)
-                                     | (hs.may_tag & (hs.bucket[8] == internal_group)
-                                        & ~tag_credit_spare[internal_group]));
+  assign force_credit = force_owed & ((hs.may_link & ~iop_kind[1] & ~link_spare)
+                                      | (hs.may_tag & (hs.bucket[8] == internal_group)
+                                         & ~tag_credit_spare[internal_group]));
 
   assign internal_yield = internal_blocked | ~internal_credit | internal_bank | window_full
                         | (~force_now & ~internal_room);
@@ -334,7 +338,7 @@
   // cycle on the window (which a pending tag write may hold), or a cheap check already stalls it. The
   // window compare itself is left out to keep the tag address path short.
   assign tag_yield = hs_blocked | ~tag_ok | bank_conflict | ~link_ok | window_full
-                   | (force_wait & (hs.bucket[8] == internal_group));
+                   | ((force_wait | (force_owed & ~tag_credit_ok[internal_group])) & (hs.bucket[8] == internal_group));
   assign link_ok = ~hs.may_link | (link_free > link_pending);
   assign stall = hazard | window_full | bank_conflict | ~tag_ok | ~link_ok | force_reserve | force_credit;
   // The allocation and the issued fields select on issue_event and internal_go, which come one gate
