diff -ruN -x __pycache__ -x '*.pyc' a/rtl/sb_pkg.sv b/rtl/sb_pkg.sv
--- a/rtl/sb_pkg.sv
+++ b/rtl/sb_pkg.sv
@@ -64,7 +64,7 @@
   localparam logic [5:0] ADDR_REFUSED      = 6'h16;
 
   // Register reset values
-  localparam logic [23:0] VERSION_VALUE    = 24'h5B0104;
+  localparam logic [23:0] VERSION_VALUE    = 24'h5B0105;
   localparam logic [15:0] RESET_DRAIN_TIME = 16'd4096;
 
   localparam settings_t RESET_SETTINGS = '{
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/sb_tap.sv b/rtl/sb_tap.sv
--- a/rtl/sb_tap.sv
+++ b/rtl/sb_tap.sv
@@ -39,7 +39,7 @@
   localparam logic [3:0] IDCODE = 4'b0001;
   localparam logic [3:0] MBIST_CTRL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h25B0_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h35B0_1001;
 
   logic [3:0]  state;
   logic [3:0]  state_next;
