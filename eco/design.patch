--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "merano_snp",
   "files": [
-    "rtl/snp_sync.sv",
-    "rtl/snp_rst_sync.sv",
-    "rtl/snp_icg.sv",
-    "rtl/snp_sram.sv",
-    "rtl/snp_ecc_enc.sv",
-    "rtl/snp_ecc_dec.sv",
-    "rtl/snp_ingress.sv",
-    "rtl/upd_ingress.sv",
-    "rtl/snp_sched.sv",
-    "rtl/snp_bank.sv",
-    "rtl/snp_replay.sv",
-    "rtl/snp_resp.sv",
-    "rtl/snp_wake_ic.sv",
-    "rtl/snp_wake_aon.sv",
-    "rtl/snp_status.sv",
-    "rtl/snp_regs.sv",
-    "rtl/merano_snp.sv"
+    "build/eco/src/rtl/snp_sync.sv",
+    "build/eco/src/rtl/snp_rst_sync.sv",
+    "build/eco/src/rtl/snp_icg.sv",
+    "build/eco/src/rtl/snp_sram.sv",
+    "build/eco/src/rtl/snp_ecc_enc.sv",
+    "build/eco/src/rtl/snp_ecc_dec.sv",
+    "build/eco/src/rtl/snp_ingress.sv",
+    "build/eco/src/rtl/upd_ingress.sv",
+    "build/eco/src/rtl/snp_sched.sv",
+    "build/eco/src/rtl/snp_bank.sv",
+    "build/eco/src/rtl/snp_replay.sv",
+    "build/eco/src/rtl/snp_resp.sv",
+    "build/eco/src/rtl/snp_wake_ic.sv",
+    "build/eco/src/rtl/snp_wake_aon.sv",
+    "build/eco/src/rtl/snp_status.sv",
+    "build/eco/src/rtl/snp_regs.sv",
+    "build/eco/src/rtl/merano_snp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,8 +32,8 @@
   ],
   "bench": {
     "top": "merano_snp_tb",
-    "files": ["tb/merano_snp_tb.sv"],
-    "inc": ["tb"],
+    "files": ["build/eco/src/tb/merano_snp_tb.sv"],
+    "inc": ["build/eco/src/tb"],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -56,7 +56,7 @@
   "model": "model/snp_ref.py",
   "macros": ["fakeram_256x128"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
+  "flow": {"config": "flow/config.mk", "sdc": ["build/eco/src/constraints/func.sdc"]},
   "goal": {"figure": null, "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
