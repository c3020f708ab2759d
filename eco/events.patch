diff -ruN a/rtl/antigua_rsmp.sv b/rtl/antigua_rsmp.sv
--- a/rtl/antigua_rsmp.sv	2026-12-22 14:58:44.161244514 +0000
+++ b/rtl/antigua_rsmp.sv	2026-12-22 14:58:56.645765835 +0000
@@ -297,6 +297,7 @@
     .mode_act      (mode_act),
     .clk_core      (clk_core),
     .core_rst_n    (core_rst_n),
+    .core_por_n    (core_por_n),
     .core_en       (core_en),
     .switch_done   (switch_done),
     .apply_pending (apply_pending),
diff -ruN a/rtl/rsmp_ahb.sv b/rtl/rsmp_ahb.sv
--- a/rtl/rsmp_ahb.sv	2026-12-22 14:58:44.161321638 +0000
+++ b/rtl/rsmp_ahb.sv	2026-12-22 14:58:56.645565911 +0000
@@ -25,6 +25,7 @@
   // Core
   input  logic        clk_core,
   input  logic        core_rst_n,
+  input  logic        core_por_n,
   output logic        core_en,
   output logic        switch_done,
   output logic        apply_pending,
@@ -73,8 +74,10 @@
   logic        core_free;
   logic        coef_ack;
   logic [31:0] core_rdata;
-  logic        overrun_toggle;
-  logic        short_toggle;
+  logic        event_req;
+  logic        event_overrun;
+  logic        event_short;
+  logic        event_ack;
   logic        apply_req;
   logic        coef_req;
   logic        ctrl_en;
@@ -82,16 +85,19 @@
   rsmp_ahb_core u_core (
     .clk_core       (clk_core),
     .core_rst_n     (core_rst_n),
+    .core_por_n     (core_por_n),
     .ctrl_en        (ctrl_en),
     .apply_req      (apply_req),
     .coef_req       (coef_req),
     .mode_act       (mode_act),
+    .event_ack      (event_ack),
     .apply_ack      (apply_ack),
     .core_free      (core_free),
     .coef_ack       (coef_ack),
     .core_rdata     (core_rdata),
-    .overrun_toggle (overrun_toggle),
-    .short_toggle   (short_toggle),
+    .event_req      (event_req),
+    .event_overrun  (event_overrun),
+    .event_short    (event_short),
     .core_en        (core_en),
     .switch_done    (switch_done),
     .apply_pending  (apply_pending),
@@ -130,32 +136,29 @@
     .q     ({core_free_seen, coef_ack_seen, apply_ack_seen})
   );
 
-  // The event path is reset with the core, whose toggles it follows, and not
-  // with hresetn. Neither reset alone can then fake an event.
-  logic overrun_seen;
-  logic short_seen;
-  logic overrun_prev;
-  logic short_prev;
+  // Close events arrive by a four-phase handshake. Only hresetn resets this
+  // side, so a core reset neither drops a close that is crossing nor sets a
+  // flag. The OVERRUN and SHORT bits stay stable while the request is seen.
+  logic event_req_seen;
+  logic event_new;
 
-  rsmp_sync2 #(
-    .WIDTH (2)
-  ) u_event_sync (
+  rsmp_sync2 u_event_sync (
     .clk   (hclk),
-    .rst_n (core_rst_n),
-    .d     ({overrun_toggle, short_toggle}),
-    .q     ({overrun_seen, short_seen})
+    .rst_n (hresetn),
+    .d     (event_req),
+    .q     (event_req_seen)
   );
 
-  always_ff @(posedge hclk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      overrun_prev <= 1'b0;
-      short_prev   <= 1'b0;
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      event_ack <= 1'b0;
     end else begin
-      overrun_prev <= overrun_seen;
-      short_prev   <= short_seen;
+      event_ack <= event_req_seen;
     end
   end
 
+  assign event_new = event_req_seen & ~event_ack;
+
   // --------------------------------------------------------------------------
   // Address phase
   // --------------------------------------------------------------------------
@@ -257,8 +260,8 @@
       status_overrun <= 1'b0;
       status_short   <= 1'b0;
     end else begin
-      status_overrun <= (overrun_seen ^ overrun_prev) | (status_overrun & ~clear_overrun);
-      status_short   <= (short_seen ^ short_prev) | (status_short & ~clear_short);
+      status_overrun <= (event_new & event_overrun) | (status_overrun & ~clear_overrun);
+      status_short   <= (event_new & event_short) | (status_short & ~clear_short);
     end
   end
 
@@ -473,7 +476,7 @@
     endcase
   end
 
-  // REVISION reads 0x0000_0501, release 5.1
-  assign hrdata = register_rdata | {21'd0, revision_sel, 1'b0, revision_sel, 7'd0, revision_sel};
+  // REVISION reads 0x0000_0502, release 5.2
+  assign hrdata = register_rdata | {21'd0, revision_sel, 1'b0, revision_sel, 6'd0, revision_sel, 1'b0};
 
 endmodule
diff -ruN a/rtl/rsmp_ahb_core.sv b/rtl/rsmp_ahb_core.sv
--- a/rtl/rsmp_ahb_core.sv	2026-12-22 14:58:44.160543421 +0000
+++ b/rtl/rsmp_ahb_core.sv	2026-12-22 14:58:50.674121722 +0000
@@ -6,20 +6,23 @@
 module rsmp_ahb_core (
   input  logic        clk_core,
   input  logic        core_rst_n,
+  input  logic        core_por_n,
 
   // From the hclk side
   input  logic        ctrl_en,
   input  logic        apply_req,
   input  logic        coef_req,
   input  logic        mode_act,
+  input  logic        event_ack,
 
   // To the hclk side
   output logic        apply_ack,
   output logic        core_free,
   output logic        coef_ack,
   output logic [31:0] core_rdata,
-  output logic        overrun_toggle,
-  output logic        short_toggle,
+  output logic        event_req,
+  output logic        event_overrun,
+  output logic        event_short,
 
   // Core
   output logic        core_en,
@@ -122,16 +125,59 @@
   end
 
   // --------------------------------------------------------------------------
-  // Event toggles
+  // Close events
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      overrun_toggle <= 1'b0;
-      short_toggle   <= 1'b0;
+  // Closes wait here and cross to hclk by a four-phase handshake, which
+  // carries one OVERRUN and one SHORT bit held stable while the request is
+  // up. Closes that come while a handshake is under way are collected for
+  // the next one, so none is lost however close together they come. Only
+  // power-on resets this side, because the hclk side takes no core reset
+  // and a close still crossing must survive one.
+  logic event_ack_seen;
+  logic overrun_pending;
+  logic short_pending;
+  logic event_launch;
+
+  rsmp_sync2 u_event_ack_sync (
+    .clk   (clk_core),
+    .rst_n (core_por_n),
+    .d     (event_ack),
+    .q     (event_ack_seen)
+  );
+
+  assign event_launch = ~event_req & ~event_ack_seen & (overrun_pending | short_pending | overrun_pulse | short_pulse);
+
+  always_ff @(posedge clk_core or negedge core_por_n) begin
+    if (!core_por_n) begin
+      event_req <= 1'b0;
+    end else if (event_launch) begin
+      event_req <= 1'b1;
+    end else if (event_ack_seen) begin
+      event_req <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge core_por_n) begin
+    if (!core_por_n) begin
+      event_overrun <= 1'b0;
+      event_short   <= 1'b0;
+    end else if (event_launch) begin
+      event_overrun <= overrun_pending | overrun_pulse;
+      event_short   <= short_pending | short_pulse;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge core_por_n) begin
+    if (!core_por_n) begin
+      overrun_pending <= 1'b0;
+      short_pending   <= 1'b0;
+    end else if (event_launch) begin
+      overrun_pending <= 1'b0;
+      short_pending   <= 1'b0;
     end else begin
-      overrun_toggle <= overrun_toggle ^ overrun_pulse;
-      short_toggle   <= short_toggle ^ short_pulse;
+      overrun_pending <= overrun_pending | overrun_pulse;
+      short_pending   <= short_pending | short_pulse;
     end
   end
 
diff -ruN a/rtl/rsmp_output.sv b/rtl/rsmp_output.sv
--- a/rtl/rsmp_output.sv	2026-12-22 14:58:44.160981552 +0000
+++ b/rtl/rsmp_output.sv	2026-12-22 14:59:09.267519756 +0000
@@ -23,8 +23,17 @@
   // Output registers
   // --------------------------------------------------------------------------
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The core reset is taken at a clock edge, so that the FFT engine, which
+  // captures on the falling edge, always sees a cycle whole. Power-on alone
+  // clears the registers at once.
+  always_ff @(posedge clk or negedge por_n) begin
+    if (!por_n) begin
+      running       <= 1'b0;
+      out_valid     <= 1'b0;
+      out_sweep_end <= 1'b0;
+      out_data      <= '0;
+      reset_close   <= 1'b0;
+    end else if (!rst_n) begin
       running       <= 1'b0;
       out_valid     <= 1'b0;
       out_sweep_end <= 1'b0;
@@ -43,15 +52,17 @@
   // Sweep-open flag
   // --------------------------------------------------------------------------
 
-  // Reset only by power-on. The bare end after a core reset clears the flag
-  // one cycle later, through out_sweep_end, because running holds the same
-  // value during the reset as in the first cycle after it.
+  // Reset only by power-on, and taken from the output registers one edge
+  // later, so that it counts exactly the cycles that left the block. The
+  // core reset holds the registers for two edges or more, so the flag has
+  // taken the last cycle before the reset when the first cycle after it
+  // reads the flag.
   always_ff @(posedge clk or negedge por_n) begin
     if (!por_n) begin
       sweep_open <= 1'b0;
-    end else if (y_valid & ~y_end) begin
+    end else if (out_valid & ~out_sweep_end) begin
       sweep_open <= 1'b1;
-    end else if (y_end | out_sweep_end) begin
+    end else if (out_sweep_end) begin
       sweep_open <= 1'b0;
     end
   end
diff -ruN a/tb/rsmp_tb_bus.svh b/tb/rsmp_tb_bus.svh
--- a/tb/rsmp_tb_bus.svh	2026-12-22 14:58:44.161414372 +0000
+++ b/tb/rsmp_tb_bus.svh	2026-12-22 14:59:12.537998628 +0000
@@ -16,7 +16,7 @@
   localparam logic [11:0] AddrCoef     = 12'h800;
 
   // MAJOR 5, MINOR 1
-  localparam logic [31:0] RevisionValue = 32'h0000_0501;
+  localparam logic [31:0] RevisionValue = 32'h0000_0502;
 
   localparam int CtrlEn    = 0;
   localparam int CtrlMode  = 1;
