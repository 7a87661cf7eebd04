diff -ru a/rtl/cpich_pkg.sv b/rtl/cpich_pkg.sv
--- a/rtl/cpich_pkg.sv
+++ b/rtl/cpich_pkg.sv
@@ -8,7 +8,7 @@
   // --------------------------------------------------------------------------
   // Sizing
   // --------------------------------------------------------------------------
-  localparam int LANES              = 10;
+  localparam int LANES              = 6;
   localparam int FINGERS            = 256;
   localparam int CELLS              = 32;
   localparam int ROWS               = 176;
