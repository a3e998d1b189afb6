diff --git a/rtl/venc.sv b/rtl/venc.sv
index ffc2554..0e43fe5 100644
--- a/rtl/venc.sv
+++ b/rtl/venc.sv
@@ -340,6 +340,7 @@ module venc
     .rst_n             (rst_n),
     .core_rst_n        (rst_core_n),
     .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .sts_sof_error     (sof_error),
     .sts_busy          (linestore_busy),
     .sts_frame_done    (frame_done),
diff --git a/rtl/venc_apb.sv b/rtl/venc_apb.sv
index 42dfc14..495b986 100644
--- a/rtl/venc_apb.sv
+++ b/rtl/venc_apb.sv
@@ -18,6 +18,7 @@ module venc_apb (
   input  logic        rst_n,             // core reset port, before its synchronizer
   input  logic        core_rst_n,        // synchronized reset of the core units
   input  logic        test_mode,
+  input  logic        scan_en,           // test enable of the configuration clock gates
 
   // STATUS FROM THE CORE
   input  logic        sts_sof_error,
@@ -411,6 +412,7 @@ module venc_apb (
     .apb_presetn       (apb_presetn),
     .core_rst_n        (core_rst_n),
     .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .config_req        (config_req),
     .config_data       ({frame_stripes, near_base, scale_base, force_near, force_scale, rate_drain, rate_target, scale_step}),
     .config_ack        (config_ack_raw),
diff --git a/rtl/venc_apb_core.sv b/rtl/venc_apb_core.sv
index 0831315..6b9e2a9 100644
--- a/rtl/venc_apb_core.sv
+++ b/rtl/venc_apb_core.sv
@@ -6,6 +6,7 @@ module venc_apb_core (
   input  logic        apb_presetn,       // APB reset port, before its synchronizer
   input  logic        core_rst_n,        // synchronized reset of the core units
   input  logic        test_mode,
+  input  logic        scan_en,           // test enable of the configuration clock gates
 
   // FROM THE APB CLOCK
   input  logic        config_req,
@@ -95,17 +96,39 @@ module venc_apb_core (
       confirm <= confirm + 2'd1;
   end
 
-  always_ff @(posedge unit_clk or negedge joint_rst_n) begin
+  // The staged and current copies are clocked through gates that open on
+  // capture and on commit, and stay open in reset like every other gate, so
+  // that the copies see clock edges only when they load.
+  logic staged_clk;
+  logic current_clk;
+
+  venc_clock_gate u_staged_gate (
+    .clk     (unit_clk),
+    .rst_n   (joint_rst_n),
+    .enable  (capture),
+    .scan_en (scan_en),
+    .gclk    (staged_clk)
+  );
+
+  venc_clock_gate u_current_gate (
+    .clk     (unit_clk),
+    .rst_n   (joint_rst_n),
+    .enable  (commit),
+    .scan_en (scan_en),
+    .gclk    (current_clk)
+  );
+
+  always_ff @(posedge staged_clk or negedge joint_rst_n) begin
     if (!joint_rst_n)
       config_staged <= CONFIG_RESET;
-    else if (capture)
+    else
       config_staged <= config_data;
   end
 
-  always_ff @(posedge unit_clk or negedge joint_rst_n) begin
+  always_ff @(posedge current_clk or negedge joint_rst_n) begin
     if (!joint_rst_n)
       config_current <= CONFIG_RESET;
-    else if (commit)
+    else
       config_current <= config_staged;
   end
 
