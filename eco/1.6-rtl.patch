Release 1.6 of all three parts: an owed pop check's own link credit test in the issue stage
counts a link that entered the queue in the cycle before once, so that an owed forced turn, once
due, stays due until the check issues. Outside its turn the check counts that link as the events do.

diff --git a/rtl/pdct_pipe.sv b/rtl/pdct_pipe.sv
--- a/rtl/pdct_pipe.sv
+++ b/rtl/pdct_pipe.sv
@@ -254,6 +254,7 @@ module pdct_pipe #(
   logic [1:0]       tag_credit_ok;
   logic [1:0]       tag_credit_spare;
   logic [4:0]       link_pending;
+  logic             link_sent;
   logic             link_spare;
   op_t              cr;
   logic             cr_valid;
@@ -297,8 +298,12 @@ module pdct_pipe #(
   assign internal_valid = run & iop_valid;
   assign internal_group = iop_ctx[10];
   assign internal_bank = cd_valid & cd.may_write & (cd.bucket[2:0] == iop_ctx[4:2]);
+  // In the cycle after a link entered the queue, link_free has taken it and link_pending still holds
+  // it. An owed op counts it once, so that a link credit it holds stays with it in that cycle. Outside
+  // its turn it counts the link twice, as the events do, so it takes no credit earlier than they could.
   assign internal_credit = (expiry_credit != '0) & tag_credit_ok[internal_group]
-                         & (iop_kind[1] | (link_free > link_pending));
+                         & (iop_kind[1]
+                            | ({1'b0, link_free} + {5'd0, link_sent & force_owed} > {1'b0, link_pending}));
 
   // Outside a forced turn the internal op must leave the waiting event everything it needs: its bank (so
   // no bank or bucket wait follows), the last tag credit of its group and the last link credit.
@@ -316,10 +321,11 @@ module pdct_pipe #(
   assign force_wait = force_due & internal_blocked;
 
   // The turn is owed from its 16th choice on, once the op has its expiry credit, and due once it also has
-  // its tag and link credits. From then on neither count goes down until the op issues: events leave it
-  // the last link credit and the last tag credit of its group, and while it has no tag credit the events
-  // of its group give way to each pending write of that group, whose drain returns one. Events of its
-  // bucket wait while the turn is due, so that its window entries drain, also through bank conflicts.
+  // its tag and link credits. From then on it stays due until the op issues: events leave it the last
+  // link credit and the last tag credit of its group, its own link test counts an entering link once
+  // while it is owed, and while it has no tag credit the events of its group give way to each pending
+  // write of that group, whose drain returns one. Events of its bucket wait while the turn is due, so that its window
+  // entries drain, also through bank conflicts.
   assign force_owed = internal_valid & iop_urgent & (expiry_credit != '0) & (force_count == 4'(FORCE_PERIOD - 1));
   assign force_reserve = force_due & (hs.bucket == internal_cand.bucket);
   assign force_credit = force_owed & ((hs.may_link & ~iop_kind[1] & ~link_spare)
@@ -731,8 +737,6 @@ module pdct_pipe #(
   );
 
   // credits
-  logic link_sent;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       up1_may_link <= 1'b0;
