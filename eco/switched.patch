diff -ruN a/rtl/rsmp_ahb.sv b/rtl/rsmp_ahb.sv
--- a/rtl/rsmp_ahb.sv
+++ b/rtl/rsmp_ahb.sv
@@ -262,6 +262,42 @@
     end
   end
 
+  // Switch completion (STATUS.SWITCHED, from release 1.1). The flag is set
+  // in the cycle after the synchronized MODE_ACT changes to CTRL.MODE. The
+  // synchronizer reads zero in the first two cycles after hresetn rises, so
+  // the MODE_ACT history counts only from the third: switch_arm counts 0, 1,
+  // 2 and then stays at 3.
+  logic [1:0] switch_arm;
+  logic       mode_act_prev_n;
+  logic       status_switched;
+  logic       switch_seen;
+  logic       clear_switched;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      switch_arm <= 2'd0;
+    end else begin
+      switch_arm <= {switch_arm[1] | switch_arm[0], switch_arm[1] | ~switch_arm[0]};
+    end
+  end
+
+  // The history is kept inverted and needs no reset, since it is not read
+  // until switch_arm is 3
+  always_ff @(posedge hclk) begin
+    mode_act_prev_n <= ~mode_act_seen;
+  end
+
+  assign switch_seen    = (&switch_arm) & (mode_act_seen == mode_act_prev_n) & (mode_act_seen == ctrl_mode);
+  assign clear_switched = write_now & (data_sel == RegStatus) & hwdata[10];
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      status_switched <= 1'b0;
+    end else begin
+      status_switched <= switch_seen | (status_switched & ~clear_switched);
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Settings transfer
   // --------------------------------------------------------------------------
@@ -409,7 +445,7 @@
   always_comb begin
     case (data_sel)
       RegCtrl:   hrdata = {28'd0, ctrl_set, ctrl_mode, ctrl_en};
-      RegStatus: hrdata = {22'd0, status_short, status_overrun, 3'd0, core_reset_seen,
+      RegStatus: hrdata = {21'd0, status_switched, status_short, status_overrun, 3'd0, core_reset_seen,
                            apply_busy, mode_act_seen, ctrl_mode, stopped_seen};
       RegStep:   hrdata = {1'b0, step};
       RegStart:  hrdata = {1'b0, start};
