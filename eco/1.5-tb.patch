diff --git a/tb/pdct_tb.sv b/tb/pdct_tb.sv
--- a/tb/pdct_tb.sv
+++ b/tb/pdct_tb.sv
@@ -4637,6 +4637,45 @@
     fabric_store(address, value);
   endtask
 
+  function automatic string register_name(input logic [11:0] address);
+    case (address)
+      ADDR_CTRL: return "CTRL";
+      ADDR_STATUS: return "STATUS";
+      ADDR_TICK_DIV: return "TICK_DIV";
+      ADDR_RTO_PERIOD: return "RTO_PERIOD";
+      ADDR_CW_PERIOD: return "CW_PERIOD";
+      ADDR_IDLE_TIMEOUT: return "IDLE_TIMEOUT";
+      ADDR_MAX_RETRY: return "MAX_RETRY";
+      default: return $sformatf("%0h", address);
+    endcase
+  endfunction
+
+  // STATUS read behind a write
+  task automatic status_behind_write(input logic [11:0] address, input logic [31:0] value);
+    string name = "";
+    name = register_name(address);
+    @(negedge hclk);
+    hsel = 1'b1;
+    haddr = address;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    hsize = 3'd2;
+    @(negedge hclk);
+    hwdata = value;
+    haddr = ADDR_STATUS;
+    hwrite = 1'b0;
+    if (hreadyout !== 1'b1 || hresp !== 1'b0)
+      fail($sformatf("registers: write to %s was not a zero-wait OKAY", name));
+    @(negedge hclk);
+    ahb_idle();
+    if (hreadyout !== 1'b1 || hresp !== 1'b0)
+      fail($sformatf("registers: STATUS read in the data phase of a write to %s was not a zero-wait OKAY", name));
+    else if (hrdata !== 32'h3)
+      fail($sformatf("registers: STATUS read in the data phase of a write to %s reads %0h, expected 3 with config_pending set",
+                     name, hrdata));
+    fabric_store(address, value);
+  endtask
+
   task automatic test_registers();
     logic [11:0] writable[6] = '{default: 0};
     logic [31:0] value = '0;
@@ -4657,9 +4696,19 @@
     for (int i = 0; i < 11; i++)
       expect_reg(ADDR_COUNT + 12'(4 * i), 32'h0);
 
-    note("registers: fields and masks");
+    // Each write flips every field bit, so the core copy differs from the fabric register
+    // until the write has crossed.
+    note("registers: config_pending behind a write");
     writable = '{ADDR_CTRL, ADDR_TICK_DIV, ADDR_RTO_PERIOD, ADDR_CW_PERIOD, ADDR_IDLE_TIMEOUT, ADDR_MAX_RETRY};
     foreach (writable[i]) begin
+      value = fabric_value(writable[i]);
+      status_behind_write(writable[i], value ^ register_mask(writable[i]));
+      sync_config();
+      set_config(writable[i], value);
+    end
+
+    note("registers: fields and masks");
+    foreach (writable[i]) begin
       write_reg(writable[i], 32'hFFFF_FFFF);
       expect_reg(writable[i], register_mask(writable[i]));
       write_reg(writable[i], 32'h5A5A_A5A5);
