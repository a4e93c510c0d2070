diff --git a/rtl/pdct_ahb.sv b/rtl/pdct_ahb.sv
--- a/rtl/pdct_ahb.sv
+++ b/rtl/pdct_ahb.sv
@@ -146,7 +146,9 @@
     endcase
   end
 
-  assign status_read = {30'd0, config_pending, core_ready};
+  // A write in its data phase is pending already: the crossing takes it from write_pending only at
+  // the edge that also registers a STATUS read issued behind it.
+  assign status_read = {30'd0, config_pending | write_pending, core_ready};
 
   // Transfer control
   always_ff @(posedge hclk) begin
