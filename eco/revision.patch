Metal revision: the REVISION register at ring address 0x09, applied by make
to a copy of the frozen RTL.

REVISION is read-only. Bits 3:0 are STEPPING and the other bits read 0. The
production revision reads 0 there, as any unused address does; the metal
revision reads STEPPING 1. In the layout each STEPPING bit takes its value
from a tie cell of a spare cluster (eco/revision_change.tcl), so a later
metal stepping sets another value by moving those connections alone.

--- a/rtl/ring_regs.sv
+++ b/rtl/ring_regs.sv
@@ -1,4 +1,4 @@
-// Ring register file: CTRL and SCRATCH, and the read mux over every register.
+// Ring register file: CTRL and SCRATCH, the REVISION register, and the read mux over every register.
 module ring_regs (
   input  logic         ring_clk,
   input  logic         ring_rst_n,
@@ -15,6 +15,11 @@
 
   localparam logic [31:0] ID_VALUE = 32'h48444543;
 
+  // Stepping of the metal masks, read in REVISION. Each bit is set by a tie
+  // connection in the layout, so that a later metal stepping can give it
+  // another value without a change of the base layers.
+  localparam logic [3:0] STEPPING = 4'h1;
+
   logic [31:0] scratch;
 
   // WRITES
@@ -48,6 +53,7 @@
       6'h06:   read_data = {20'h0, status_copy[43:32]};
       6'h07:   read_data = status_copy[31:0];
       6'h08:   read_data = scratch;
+      6'h09:   read_data = {28'h0, STEPPING};
       default: read_data = 32'h0;
     endcase
   end
