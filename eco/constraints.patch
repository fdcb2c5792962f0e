diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -117,13 +117,15 @@
 
 # Resets
 set reset_inputs [get_ports {rst_ic_n hresetn rst_aon_n}]
-set reset_capture [get_cells {u_rst_ic.* u_rst_h.* u_rst_aon.* u_wake_aon.u_ic_rst_sync.* u_wake_aon.u_por_sync.*}]
+set reset_capture [get_cells {u_rst_ic.* u_rst_h.* u_rst_aon.* u_wake_aon.u_ic_rst_sync.*
+    u_wake_aon.u_ic_sample.meta_q* u_wake_aon.u_h_sample.meta_q* u_wake_aon.u_aon_sample.meta_q*}]
 
-# Each reset asserts asynchronously and reaches only the clear pins of its reset synchronizers.
-# rst_ic_n has a second one in clk_aon, which counts losses, and the three
-# together reach the power-on synchronizer of the loss count.
+# Each reset asserts asynchronously and reaches only the clear pins of its
+# reset synchronizers and the first stage of its power-on sampler in clk_aon.
+# rst_ic_n has a second reset synchronizer in clk_aon, which counts losses.
 set_max_delay 1176 -ignore_clock_latency -from $reset_inputs -to $reset_capture
-# Removal is not checked because the synchronizer retimes the release.
+# Removal is not checked because the synchronizers retime the release, and
+# a sampler has no hold relation to a pin without a clock.
 set_false_path -hold -from $reset_inputs -to $reset_capture
 
 # Into clk_ic
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -81,13 +81,15 @@
 
 # Resets
 set reset_inputs [get_ports {rst_ic_n hresetn rst_aon_n}]
-set reset_capture [get_cells {u_rst_ic.* u_rst_h.* u_rst_aon.* u_wake_aon.u_ic_rst_sync.* u_wake_aon.u_por_sync.*}]
+set reset_capture [get_cells {u_rst_ic.* u_rst_h.* u_rst_aon.* u_wake_aon.u_ic_rst_sync.*
+    u_wake_aon.u_ic_sample.meta_q* u_wake_aon.u_h_sample.meta_q* u_wake_aon.u_aon_sample.meta_q*}]
 
-# Each reset asserts asynchronously and reaches only the clear pins of its reset synchronizers.
-# rst_ic_n has a second one in clk_aon, which counts losses, and the three
-# together reach the power-on synchronizer of the loss count.
+# Each reset asserts asynchronously and reaches only the clear pins of its
+# reset synchronizers and the first stage of its power-on sampler in clk_aon.
+# rst_ic_n has a second reset synchronizer in clk_aon, which counts losses.
 set_max_delay 1176 -ignore_clock_latency -from $reset_inputs -to $reset_capture
-# Removal is not checked because the synchronizer retimes the release.
+# Removal is not checked because the synchronizers retime the release, and
+# a sampler has no hold relation to a pin without a clock.
 set_false_path -hold -from $reset_inputs -to $reset_capture
 
 # Into clk_ic
