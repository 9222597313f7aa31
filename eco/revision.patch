--- a/constraints/houndfish.sdc
+++ b/constraints/houndfish.sdc
@@ -15,8 +15,8 @@
     set pclk_period 10000.0
     set sclk_period 10000.0
 } else {
-    set rclk_period 925.926
-    set pclk_period 1851.852
+    set rclk_period 892.857
+    set pclk_period 1785.714
     set sclk_period 1017.253
 }
 create_clock -name rclk -period $rclk_period [get_ports rclk]
--- a/design.json
+++ b/design.json
@@ -24,13 +24,13 @@
   "clocks": [
     {
       "port": "rclk",
-      "period_ns": 0.925926,
-      "target_ns": 0.925926
+      "period_ns": 0.892857,
+      "target_ns": 0.892857
     },
     {
       "port": "pclk",
-      "period_ns": 1.851852,
-      "target_ns": 1.851852
+      "period_ns": 1.785714,
+      "target_ns": 1.785714
     },
     {
       "port": "sclk",
