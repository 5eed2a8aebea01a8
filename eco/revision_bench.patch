Metal revision: the testbench and the ring node model with the REVISION
register, applied by make to copies of the locked files.

Every node of the chain, the device and the models, reads STEPPING 1 at
0x09. The ring run reads REVISION and the first unused address after it
(0x0A, still 0) before the whole map, reads REVISION at every hop count,
and checks that writes to 0x09 (all ones with the other read-only
addresses, then 0000000e) leave it at 1.

--- a/tb/hawaiite_dec_tb.sv
+++ b/tb/hawaiite_dec_tb.sv
@@ -12,8 +12,10 @@
   localparam logic [5:0]  ADDR_XFORM_MAX     = 6'h06;
   localparam logic [5:0]  ADDR_TILES         = 6'h07;
   localparam logic [5:0]  ADDR_SCRATCH       = 6'h08;
+  localparam logic [5:0]  ADDR_REVISION      = 6'h09;
   localparam logic [31:0] BLOCK_ID           = 32'h48444543;
   localparam logic [31:0] STATUS_IDLE        = 32'h00000002;
+  localparam logic [31:0] REVISION_METAL     = 32'h00000001;   // STEPPING 1
 
   // SIZES
   localparam int  NODES          = 4;
@@ -612,6 +614,7 @@
       ADDR_ID:      return BLOCK_ID;
       ADDR_CTRL:    return ctrl;
       ADDR_SCRATCH: return scratch;
+      ADDR_REVISION: return REVISION_METAL;
       default: begin
         if (address > ADDR_SCRATCH || position != dut_position)
           return 32'h0;
@@ -964,6 +967,7 @@
         ADDR_CTRL:    ring_expect(6'(address), dut_ctrl, label);
         ADDR_STATUS:  ring_expect(6'(address), STATUS_IDLE, label);
         ADDR_SCRATCH: ring_expect(6'(address), dut_scratch, label);
+        ADDR_REVISION: ring_expect(6'(address), REVISION_METAL, label);
         default:      ring_expect(6'(address), 32'h0, label);
       endcase
     end
@@ -986,6 +990,8 @@
       ring_access(hops[i], 1'b0, ADDR_SCRATCH, 32'h0f1e2d3c, value);
     foreach (hops[i])
       ring_access(hops[i], 1'b0, ADDR_ID, 32'h0, value);
+    foreach (hops[i])
+      ring_access(hops[i], 1'b0, ADDR_REVISION, 32'h0, value);
     check_models($sformatf("position %0d, hop counts", position));
 
     // writes that pass the end of the chain, and frames already done
@@ -1125,7 +1131,9 @@
     power_on();
     wait_ready("ring run after power-on");
 
-    // reset values and the whole map
+    // REVISION first, then the reset values and the whole map
+    ring_expect(ADDR_REVISION, REVISION_METAL, "REVISION of the metal revision");
+    ring_expect(ADDR_REVISION + 6'h1, 32'h0, "first unused address after REVISION");
     check_register_map("reset value");
 
     // CTRL keeps bit 0 only, SCRATCH keeps every bit
@@ -1148,6 +1156,8 @@
         ring_write(6'(address), 32'hffffffff);
     end
     check_register_map("after writes to read-only addresses");
+    ring_write(ADDR_REVISION, 32'h0000000e);
+    ring_expect(ADDR_REVISION, REVISION_METAL, "REVISION after a write of 0000000e");
 
     // every chain position
     for (int position = 0; position < NODES; position++)
--- a/tb/ring_node_model.sv
+++ b/tb/ring_node_model.sv
@@ -19,11 +19,15 @@
   logic [5:0]  address;
   logic [31:0] value;
 
+  // Every node of the chain is taken to be of the metal revision
+  localparam logic [3:0] STEPPING = 4'h1;
+
   function automatic logic [31:0] read_register(input logic [5:0] select);
     case (select)
       6'h00:   return 32'h48444543;
       6'h01:   return ctrl;
       6'h08:   return scratch;
+      6'h09:   return {28'h0, STEPPING};
       default: return 32'h0;
     endcase
   endfunction
