--- a/rtl/galaxite_ice.sv
+++ b/rtl/galaxite_ice.sv
@@ -2,7 +2,7 @@
 // The top holds the units, the two reset synchronizers, the core reset as seen
 // in pclk, and the SA busy vector gathered from the frames in flight.
 module galaxite_ice #(
-  parameter bit LAZY = 1'b0
+  parameter bit LAZY = 1'b1
 ) (
   input  logic        clk,
   input  logic        rst_n,
--- a/tb/galaxite_ice_tb.sv
+++ b/tb/galaxite_ice_tb.sv
@@ -2199,7 +2199,7 @@
     ingress_random = new(longint'(seed) * 1000 + 2);
     egress_random = new(longint'(seed) * 1000 + 3);
     apb_random = new(longint'(seed) * 1000 + 4);
-    model = new(0);
+    model = new(1);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
 
     begin
