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
diff -ruN a/tb/antigua_rsmp_tb.sv b/tb/antigua_rsmp_tb.sv
--- a/tb/antigua_rsmp_tb.sv	2026-12-22 14:58:44.161607734 +0000
+++ b/tb/antigua_rsmp_tb.sv	2026-12-22 15:54:02.531603657 +0000
@@ -90,6 +90,7 @@
   localparam real ScanPeriod = 40.0;
 
   real   oct_period = 12.5;
+  real   oct_shift = 0.0;
   real   min_phase = 6.25;
   string test_name = "";
   string case_root = "tests/cases";
@@ -119,7 +120,9 @@
   // The source clocks start at unrelated offsets, since they are
   // asynchronous to each other. scan_clk runs only in the scan run, and there
   // the hclk pin carries the same wave, so that the bus tasks stay in step
-  // with the scan_clk that the slave's registers then run on.
+  // with the scan_clk that the slave's registers then run on. A nonzero
+  // oct_shift lengthens the next clk_oct phase once, to move clk_oct against
+  // hclk.
   initial begin
     string run;
     $timeformat(-9, 2, " ns", 12);
@@ -128,7 +131,12 @@
     min_phase = oct_period / 2.0;
     void'($value$plusargs("test=%s", run));
     fork
-      forever #(oct_period / 2.0) clk_oct = ~clk_oct;
+      forever begin
+        real half;
+        half = oct_period / 2.0 + oct_shift;
+        oct_shift = 0.0;
+        #(half) clk_oct = ~clk_oct;
+      end
       begin
         #3.3;
         forever #(LidPeriod / 2.0) clk_lid = ~clk_lid;
diff -ruN a/tb/rsmp_tb_bus.svh b/tb/rsmp_tb_bus.svh
--- a/tb/rsmp_tb_bus.svh	2026-12-22 14:58:44.161414372 +0000
+++ b/tb/rsmp_tb_bus.svh	2026-12-22 15:54:02.532487672 +0000
@@ -15,8 +15,8 @@
   localparam logic [11:0] AddrRevision = 12'h014;
   localparam logic [11:0] AddrCoef     = 12'h800;
 
-  // MAJOR 5, MINOR 1
-  localparam logic [31:0] RevisionValue = 32'h0000_0501;
+  // MAJOR 5, MINOR 2
+  localparam logic [31:0] RevisionValue = 32'h0000_0502;
 
   localparam int CtrlEn    = 0;
   localparam int CtrlMode  = 1;
diff -ruN a/tb/rsmp_tb_stream.svh b/tb/rsmp_tb_stream.svh
--- a/tb/rsmp_tb_stream.svh	2026-12-22 14:58:44.161734722 +0000
+++ b/tb/rsmp_tb_stream.svh	2026-12-22 15:54:02.532786061 +0000
@@ -145,8 +145,36 @@
   bit     extra_flag [int];
   longint capture_cycle [0:StreamWords - 1];
 
+  // --------------------------------------------------------------------------
+  // Tone source
+  // --------------------------------------------------------------------------
+
+  // In place of a case, the ADC pins can carry a steady reference fringe of a
+  // quarter turn a sample (a phase step of ToneStep) and two beat tones, with
+  // sweep starts set by hand. tone_pos counts samples like stream_pos.
+  localparam int ToneStep = 16384;
+
+  bit tone_on = 1'b0;
+  int tone_pos = 0;
+  bit tone_flag [int];
+
+  function automatic logic [13:0] tone_word(real turns, real amplitude);
+    return 14'($rtoi($floor(amplitude * $cos(2.0 * 3.141592653589793 * turns) + 0.5)));
+  endfunction
+
+  function automatic void drive_tone();
+    adc_sweep_start = tone_flag.exists(tone_pos);
+    adc_ref         = tone_word(0.25 * (tone_pos % 4) + 0.1, 6000.0);
+    adc_beat0       = tone_word(0.11 * real'(tone_pos % 100), 2500.0);
+    adc_beat1       = tone_word(0.23 * real'(tone_pos % 100) + 0.3, 1800.0);
+  endfunction
+
   function automatic void drive_sample();
     logic [42:0] word;
+    if (tone_on) begin
+      drive_tone();
+      return;
+    end
     word = '0;
     if (stream_on && stream_pos < stream_length)
       word = stream_mem[1 + stream_pos];
@@ -175,6 +203,8 @@
       end else if (stream_on) begin
         stream_pos++;
       end
+      if (tone_on)
+        tone_pos++;
       drive_sample();
     end
   end
@@ -395,6 +425,82 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Frame monitor
+  // --------------------------------------------------------------------------
+
+  // Takes the outputs as the FFT engine does, at the falling out_clk edge,
+  // and keeps the pairs of the open frame and a log of the ends. Every sample
+  // is kept by out_clk cycle, the cycle being core_cycle after its rising
+  // edge. Outputs must be low from the first rising edge after rst_n falls
+  // until rst_n rises.
+  bit         frame_watch = 1'b0;
+  int         frame_pairs = 0;
+  int         frame_faults = 0;
+  longint     frame_end_cycle [$];
+  int         frame_end_pairs [$];
+  bit         frame_end_bare [$];
+  logic [1:0] frame_sample [longint];
+  longint     reset_fall_cycle = 0;
+
+  function automatic void frame_clear();
+    frame_pairs = 0;
+    frame_end_cycle.delete();
+    frame_end_pairs.delete();
+    frame_end_bare.delete();
+    frame_sample.delete();
+  endfunction
+
+  function automatic int bare_ends_after(longint cycle);
+    int count = 0;
+    foreach (frame_end_cycle[i])
+      if (frame_end_cycle[i] > cycle && frame_end_bare[i])
+        count++;
+    return count;
+  endfunction
+
+  function automatic int ends_after(longint cycle);
+    int count = 0;
+    foreach (frame_end_cycle[i])
+      if (frame_end_cycle[i] > cycle)
+        count++;
+    return count;
+  endfunction
+
+  initial begin
+    forever begin
+      @(negedge rst_n);
+      reset_fall_cycle = core_cycle;
+    end
+  end
+
+  initial begin
+    forever begin
+      @(negedge out_clk);
+      if (frame_watch) begin
+        frame_sample[core_cycle] = {out_valid, out_sweep_end};
+        if (frame_faults < 4) begin
+          if (!rst_n && core_cycle > reset_fall_cycle && (out_valid !== 1'b0 || out_sweep_end !== 1'b0)) begin
+            frame_faults++;
+            fail($sformatf("output during core reset: %s", describe(out_valid, out_sweep_end, out_data)));
+          end
+          if (out_valid !== 1'b1 && out_data !== '0) begin
+            frame_faults++;
+            fail($sformatf("out_data 0x%08h without out_valid", out_data));
+          end
+        end
+        if (out_valid === 1'b1)
+          frame_pairs++;
+        if (out_sweep_end === 1'b1) begin
+          frame_end_cycle.push_back(core_cycle);
+          frame_end_pairs.push_back(frame_pairs);
+          frame_end_bare.push_back(out_valid !== 1'b1);
+          frame_pairs = 0;
+        end
+      end
+    end
+  end
+
   // Every expected sweep up to the present has been seen in full
   function automatic void check_complete(string where);
     skip_groups();
diff -ruN a/tb/rsmp_tb_tests.svh b/tb/rsmp_tb_tests.svh
--- a/tb/rsmp_tb_tests.svh	2026-12-22 14:58:44.161804723 +0000
+++ b/tb/rsmp_tb_tests.svh	2026-12-22 15:54:11.539126595 +0000
@@ -228,6 +228,161 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Tone sweeps
+  // --------------------------------------------------------------------------
+
+  // Settings in phase steps of the tone. STEP 1.5 and START 0.5 give two
+  // pairs in every three samples, and STEP 0.5 with START 0.25 overruns in
+  // the first interval, so that such a sweep sends one pair and is closed in
+  // the next cycle.
+  localparam int SpacedStep   = 3 * ToneStep / 2;
+  localparam int SpacedStart  = ToneStep / 2;
+  localparam int OverrunStep  = ToneStep / 2;
+  localparam int OverrunStart = ToneStep / 4;
+  localparam int LateStart    = 13 * ToneStep / 4;
+  localparam int LongPoints   = 40;
+  localparam int ToneLead     = 64;
+  localparam real ResetHold   = 2.0 * HclkPeriod + 1.0;
+
+  // Frame of a sweep that runs to its end under the applied settings
+  int tone_sweep_pairs = 0;
+  bit tone_sweep_bare = 1'b0;
+
+  // Only the first two failures of a check are printed and the rest are
+  // counted, so that the bench's limit of 20 leaves room for every check
+  string check_name = "";
+  int    check_faults = 0;
+
+  function automatic void check_begin(string name);
+    check_name = name;
+    check_faults = 0;
+  endfunction
+
+  function automatic void check_fail(string message);
+    check_faults++;
+    if (check_faults <= 2)
+      fail(message);
+  endfunction
+
+  function automatic void check_end();
+    if (check_faults > 2)
+      fail($sformatf("%s: %0d failures in all", check_name, check_faults));
+  endfunction
+
+  function automatic string pattern_name(logic [1:0] pattern);
+    case (pattern)
+      2'b11:   return "last pair";
+      2'b10:   return "pair";
+      2'b01:   return "bare end";
+      2'b00:   return "no output";
+      default: return $sformatf("valid %b end %b", pattern[1], pattern[0]);
+    endcase
+  endfunction
+
+  // The stream checker rests while the tone is on, and the frame monitor
+  // judges instead
+  task automatic tone_begin();
+    judge_outputs = 1'b0;
+    bench_enabled = 1'b0;
+    stream_on = 1'b0;
+    tone_flag.delete();
+    tone_on = 1'b1;
+    frame_clear();
+    frame_faults = 0;
+    frame_watch = 1'b1;
+  endtask
+
+  task automatic tone_end();
+    frame_watch = 1'b0;
+    tone_on = 1'b0;
+    tone_flag.delete();
+  endtask
+
+  function automatic void tone_start(int lead);
+    tone_flag[tone_pos + lead] = 1'b1;
+  endfunction
+
+  task automatic wait_ends(input int count, input string what);
+    int target;
+    int cycles = 0;
+    target = frame_end_cycle.size() + count;
+    while (frame_end_cycle.size() < target) begin
+      @(posedge out_clk);
+      cycles++;
+      if (cycles > 600) begin
+        check_fail($sformatf("%s: %0d of %0d ends came", what, count - target + frame_end_cycle.size(), count));
+        return;
+      end
+    end
+  endtask
+
+  task automatic tone_sweep(input string what);
+    tone_start(ToneLead);
+    wait_ends(1, what);
+  endtask
+
+  // A sweep that has sent pairs and stays open for a while
+  task automatic tone_open(input int pairs, input string what);
+    int cycles = 0;
+    tone_start(ToneLead);
+    while (frame_pairs < pairs) begin
+      @(posedge out_clk);
+      cycles++;
+      if (cycles > 600) begin
+        check_fail($sformatf("%s: the sweep sent %0d pairs", what, frame_pairs));
+        return;
+      end
+    end
+  endtask
+
+  // Spaced settings, or the overrun settings with overrun set. A transfer
+  // still pending, as after a core reset, would make APPLY get ERROR, so a
+  // sweep takes it first.
+  task automatic tone_apply(input bit overrun, input int points, input int start = -1);
+    logic [31:0] status;
+    reg_read(AddrStatus, status);
+    if (status[StatusApplyPending]) begin
+      if (!ctrl_value[CtrlEn])
+        set_enable(1'b1);
+      tone_sweep("sweep ahead of new settings");
+      wait_status(1 << StatusApplyPending, '0, 3000.0, "settings taken by a tone sweep");
+    end
+    reg_write(AddrStep, overrun ? OverrunStep : SpacedStep);
+    reg_write(AddrStart, start >= 0 ? start : overrun ? OverrunStart : SpacedStart);
+    reg_write(AddrPoints, points);
+    reg_write(AddrCtrl, ctrl_value | (1 << CtrlApply));
+    tone_sweep_bare = overrun;
+    tone_sweep_pairs = overrun ? 1 : points;
+  endtask
+
+  // Waits for the rising out_clk edge that loads pattern on the east outputs,
+  // looked at 0.05 of a cycle after the edge. With first set, only a pair that
+  // opens a frame counts.
+  task automatic wait_load(input logic [1:0] pattern, input bit first, input string what,
+                           output longint cycle, output bit found);
+    found = 1'b0;
+    cycle = 0;
+    for (int i = 0; i < 600 && !found; i++) begin
+      @(posedge out_clk);
+      #(0.05 * oct_period);
+      if ({out_valid, out_sweep_end} === pattern && (!first || frame_pairs == 0)) begin
+        cycle = core_cycle;
+        found = 1'b1;
+      end
+    end
+    if (!found)
+      check_fail($sformatf("%s: no %s came", what, pattern_name(pattern)));
+  endtask
+
+  // rst_n falls fraction of a cycle after the edge that wait_load found
+  task automatic reset_after_load(input real fraction, input real hold_ns);
+    #((fraction - 0.05) * oct_period);
+    rst_n = 1'b0;
+    #(hold_ns);
+    rst_n = 1'b1;
+  endtask
+
+  // --------------------------------------------------------------------------
   // workload
   // --------------------------------------------------------------------------
 
@@ -519,6 +674,191 @@
     note($sformatf("core reset in %s mode done", mode ? "lidar" : "OCT"));
   endtask
 
+  // --------------------------------------------------------------------------
+  // Core resets against closes, on the tone
+  // --------------------------------------------------------------------------
+
+  // A close that is on the pins when rst_n falls must still set its flags.
+  // The close is the bare end after a core reset (kind 0), the close of
+  // CTRL.EN = 0 (kind 1) or an overrun's close (kind 2), and rst_n falls
+  // fraction of a cycle after the edge that loads it.
+  task automatic close_then_reset(input int kind, input real fraction);
+    string       what;
+    logic [31:0] status;
+    logic [31:0] expected;
+    longint      cycle;
+    bit          found;
+
+    case (kind)
+      0:       what = "the bare end after a core reset";
+      1:       what = "the close of EN = 0";
+      default: what = "an overrun's close";
+    endcase
+    what = $sformatf("core reset %.1f cycles after %s", fraction, what);
+    frame_clear();
+    if (kind == 2) begin
+      reg_write(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort));
+      tone_start(ToneLead);
+    end else begin
+      tone_open(5, what);
+      reg_write(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort));
+      if (kind == 0) begin
+        rst_n = 1'b0;
+        #(2.0 * HclkPeriod + 5.0);
+        rst_n = 1'b1;
+      end else begin
+        set_enable(1'b0);
+      end
+    end
+    wait_load(2'b01, 1'b0, what, cycle, found);
+    if (!found)
+      return;
+    reset_after_load(fraction, ResetHold);
+
+    // Flags once the reset has passed to hclk and back
+    wait_status(1 << StatusCoreReset, '0, 1000.0, what);
+    repeat (16) @(posedge hclk);
+    reg_read(AddrStatus, status);
+    expected = kind == 2 ? (1 << StatusOverrun) | (1 << StatusShort) : 1 << StatusShort;
+    if ((status & 32'h300) !== expected)
+      check_fail($sformatf("%s: STATUS 0x%08h once settled, expected OVERRUN %0b and SHORT 1", what, status,
+                           kind == 2));
+    if (kind == 1)
+      set_enable(1'b1);
+  endtask
+
+  task automatic closes_across_resets();
+    real after_end [6] = '{0.6, 0.9, 1.3, 1.8, 2.3, 2.8};
+    real after_close [4] = '{0.3, 0.8, 1.6, 2.7};
+
+    check_begin("flags of a close followed by a core reset");
+    foreach (after_end[i])
+      close_then_reset(0, after_end[i]);
+    foreach (after_close[i])
+      close_then_reset(1, after_close[i]);
+    tone_apply(1'b1, 4);
+    foreach (after_close[i])
+      close_then_reset(2, after_close[i]);
+    tone_apply(1'b0, LongPoints);
+    check_end();
+    note("closes followed by core resets done");
+  endtask
+
+  // A core reset that falls in the cycle of the bare end after a core reset,
+  // before or after the falling out_clk edge. The FFT engine must take one
+  // bare end for the two resets.
+  task automatic reset_in_bare_end(input real fraction);
+    string  what;
+    longint start;
+    longint cycle;
+    bit     found;
+    int     bare;
+
+    what = $sformatf("core reset %.2f of a cycle into the bare end after a core reset", fraction);
+    frame_clear();
+    tone_open(5, what);
+    start = core_cycle;
+    rst_n = 1'b0;
+    #(2.0 * HclkPeriod);
+    rst_n = 1'b1;
+    wait_load(2'b01, 1'b0, what, cycle, found);
+    if (!found)
+      return;
+    reset_after_load(fraction, ResetHold);
+    wait_cycles(20);
+    bare = bare_ends_after(start);
+    if (bare != 1)
+      check_fail($sformatf("%s: the FFT engine took %0d bare ends for the two resets, expected 1", what, bare));
+  endtask
+
+  task automatic resets_in_bare_end();
+    real into [4] = '{0.25, 0.45, 0.55, 0.8};
+    check_begin("core reset in the bare end after a core reset");
+    foreach (into[i])
+      reset_in_bare_end(into[i]);
+    check_end();
+    note("core resets in the bare end done");
+  endtask
+
+  // rst_n falls fraction of a cycle after the edge that loads the last pair
+  // (kind 0), the close of CTRL.EN = 0 (kind 1), an overrun's close (kind 2)
+  // or a sweep's first pair (kind 3). The FFT engine must take that cycle
+  // whole, then a bare end after the reset only for the first pair, and the
+  // next sweep must start a frame of its own.
+  task automatic reset_after_edge(input int kind, input real fraction);
+    string      what;
+    logic [1:0] pattern;
+    longint     cycle;
+    bit         found;
+    int         last;
+    int         ends;
+    int         pairs;
+
+    case (kind)
+      0:       what = "the last pair";
+      1:       what = "the close of EN = 0";
+      2:       what = "an overrun's close";
+      default: what = "a first pair";
+    endcase
+    what = $sformatf("core reset %.2f of a cycle after the edge of %s", fraction, what);
+    pattern = kind == 0 ? 2'b11 : kind == 3 ? 2'b10 : 2'b01;
+    frame_clear();
+    if (kind == 1) begin
+      tone_open(5, what);
+      set_enable(1'b0);
+    end else begin
+      tone_start(ToneLead);
+    end
+    wait_load(pattern, kind == 3, what, cycle, found);
+    if (!found)
+      return;
+    reset_after_load(fraction, ResetHold);
+    wait_cycles(12);
+
+    // The cycle itself, then what follows the reset
+    if (!frame_sample.exists(cycle) || frame_sample[cycle] !== pattern)
+      check_fail($sformatf("%s: the FFT engine took %s in that cycle, expected the %s", what,
+                           frame_sample.exists(cycle) ? pattern_name(frame_sample[cycle]) : "nothing",
+                           pattern_name(pattern)));
+    ends = ends_after(cycle);
+    pairs = 0;
+    foreach (frame_sample[c])
+      if (c > cycle && frame_sample[c][1])
+        pairs++;
+    last = frame_end_cycle.size() - 1;
+    if (kind == 3) begin
+      if (ends != 1 || pairs != 0 || !frame_end_bare[last] || frame_end_pairs[last] != 1)
+        check_fail($sformatf("%s: %0d ends and %0d pairs after the reset, expected one bare end closing 1 pair",
+                             what, ends, pairs));
+    end else if (ends != 0 || pairs != 0) begin
+      check_fail($sformatf("%s: %0d ends and %0d pairs after the reset, expected none", what, ends, pairs));
+    end
+
+    // Next sweep in a frame of its own
+    if (kind == 1)
+      set_enable(1'b1);
+    tone_sweep(what);
+    last = frame_end_cycle.size() - 1;
+    if (last >= 0 && (frame_end_pairs[last] != tone_sweep_pairs || frame_end_bare[last] != tone_sweep_bare))
+      check_fail($sformatf("%s: the next sweep's frame closed %0d pairs, expected %0d", what,
+                           frame_end_pairs[last], tone_sweep_pairs));
+  endtask
+
+  task automatic resets_after_edges();
+    real after_edge [2] = '{0.15, 0.4};
+    check_begin("core reset just after an out_clk edge");
+    foreach (after_edge[i]) begin
+      reset_after_edge(0, after_edge[i]);
+      reset_after_edge(3, after_edge[i]);
+      reset_after_edge(1, after_edge[i]);
+    end
+    tone_apply(1'b1, 4);
+    foreach (after_edge[i])
+      reset_after_edge(2, after_edge[i]);
+    check_end();
+    note("core resets after out_clk edges done");
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] data;
     int          start_count;
@@ -613,6 +953,17 @@
     resume_sweeps();
     wait_sweeps(2);
     final_stop("after the core resets");
+
+    // Closes and core resets on the tone
+    tone_begin();
+    tone_apply(1'b0, LongPoints);
+    set_enable(1'b1);
+    resets_in_bare_end();
+    closes_across_resets();
+    resets_after_edges();
+    set_enable(1'b0);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop after the tone");
+    tone_end();
   endtask
 
   // --------------------------------------------------------------------------
@@ -1016,6 +1367,153 @@
     end
   endtask
 
+  // Closes in neighbouring cycles, each of which must set its flags. With
+  // overrun clear, starts on samples s0, s0 + 1 and s0 + 2 give two bare ends
+  // in a row and then the four pairs of the last sweep. With overrun set,
+  // starts on s0 and s0 + 2 give two overrun closes two cycles apart, the
+  // second start falling on the first close. The core is stopped while
+  // clk_oct is moved by shift against hclk, and s0 is placed offset samples
+  // later than usual, so that a set of trials covers every phase of the
+  // closes against hclk.
+  // Kinds of close pair: 0 short closes in consecutive cycles, 1 overrun
+  // closes two cycles apart, 2 a short close with an overrun close four
+  // cycles behind it, while the first still crosses to hclk
+  localparam int PairConsecutive = 0;
+  localparam int PairOverruns    = 1;
+  localparam int PairLate        = 2;
+
+  task automatic close_pair_trial(input int kind, input int trial, input real shift, input int offset,
+                                  inout int wrong);
+    string       what;
+    logic [31:0] status;
+    logic [31:0] expected;
+    string       frames;
+    string       expected_frames;
+
+    case (kind)
+      PairOverruns: what = "overrun closes two cycles apart";
+      PairLate:     what = "overrun close behind a short close";
+      default:      what = "closes in consecutive cycles";
+    endcase
+    what = $sformatf("%s, trial %0d at clk_oct %.1f ns", what, trial, oct_period);
+    if (ctrl_value[CtrlEn]) begin
+      set_enable(1'b0);
+      wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, what);
+    end
+    oct_shift = shift;
+    wait (oct_shift == 0.0);
+
+    reg_write(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort));
+    frame_clear();
+    set_enable(1'b1);
+    tone_start(ToneLead + offset);
+    if (kind != PairOverruns)
+      tone_start(ToneLead + offset + 1);
+    if (kind != PairLate)
+      tone_start(ToneLead + offset + 2);
+    wait_ends(kind == PairConsecutive ? 3 : 2, what);
+    repeat (16) @(posedge hclk);
+
+    // Flags
+    reg_read(AddrStatus, status);
+    expected = kind == PairConsecutive ? 1 << StatusShort : (1 << StatusOverrun) | (1 << StatusShort);
+    if ((status & 32'h300) !== expected) begin
+      wrong++;
+      check_fail($sformatf("%s: STATUS 0x%08h once the closes had settled, expected OVERRUN %0b and SHORT 1",
+                           what, status, expected[StatusOverrun]));
+    end
+
+    // Frames as the FFT engine took them, as pairs per frame with a b for a
+    // bare end and the cycle of each end
+    frames = "";
+    foreach (frame_end_cycle[i]) begin
+      frames = {frames, $sformatf(" %0d", frame_end_pairs[i])};
+      if (frame_end_bare[i])
+        frames = {frames, "b"};
+      frames = {frames, $sformatf("@%0d", frame_end_cycle[i] - frame_end_cycle[0])};
+    end
+    case (kind)
+      PairOverruns: expected_frames = " 1b@0 1b@2";
+      PairLate:     expected_frames = $sformatf(" 0b@0 1b@%0d", frame_end_cycle.size() > 1 ?
+                                      frame_end_cycle[1] - frame_end_cycle[0] : 0);
+      default:      expected_frames = $sformatf(" 0b@0 0b@1 4@%0d", frame_end_cycle.size() > 2 ?
+                                      frame_end_cycle[2] - frame_end_cycle[0] : 0);
+    endcase
+    if (frames != expected_frames)
+      check_fail($sformatf("%s: frames%s, expected%s", what, frames, expected_frames));
+  endtask
+
+  // Largest step that divides both the clk_oct and the hclk period, to 0.1 ns
+  function automatic real common_step(real period);
+    int a;
+    int b;
+    int r;
+    a = $rtoi($floor(period * 10.0 + 0.5));
+    b = $rtoi(HclkPeriod * 10.0);
+    while (b != 0) begin
+      r = a % b;
+      a = b;
+      b = r;
+    end
+    return a / 10.0;
+  endfunction
+
+  task automatic close_pairs();
+    real run_period;
+    int  wrong;
+
+    run_period = oct_period;
+    tone_begin();
+    set_enable(1'b0);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop before the close pairs");
+    clock_expect = 0.0;
+
+    // Consecutive closes at 12.5 ns. clk_oct moves a sixth of its period
+    // every two trials, and s0 takes both phases of hclk at each step.
+    check_begin("closes in consecutive cycles");
+    tone_apply(1'b0, 4);
+    oct_period = 12.5;
+    wrong = 0;
+    for (int trial = 0; trial < 12; trial++)
+      close_pair_trial(PairConsecutive, trial, trial % 2 ? 0.0 : 12.5 / 6.0, trial % 2, wrong);
+    if (check_faults > 0)
+      fail($sformatf("%s: flags wrong in %0d of 12 trials, %0d failures in all", check_name, wrong, check_faults));
+
+    // Overrun closes at the run's period. clk_oct moves by a sixth of the
+    // common step of clk_oct and hclk every six trials, and s0 takes six
+    // neighbouring samples at each step.
+    set_enable(1'b0);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop before the overrun closes");
+    oct_period = run_period;
+    check_begin("overrun closes two cycles apart");
+    tone_apply(1'b1, 4);
+    wrong = 0;
+    for (int trial = 0; trial < 36; trial++)
+      close_pair_trial(PairOverruns, trial, trial % 6 ? 0.0 : common_step(oct_period) / 6.0, trial % 6, wrong);
+    if (check_faults > 0)
+      fail($sformatf("%s: flags wrong in %0d of 36 trials, %0d failures in all", check_name, wrong, check_faults));
+
+    // An overrun close while a short close crosses to hclk. The first sweep
+    // reaches no target before the second start closes it, and the second
+    // finds its first two targets in one interval three samples later.
+    set_enable(1'b0);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop before the late overrun closes");
+    check_begin("overrun close behind a short close");
+    tone_apply(1'b1, 4, LateStart);
+    wrong = 0;
+    for (int trial = 0; trial < 12; trial++)
+      close_pair_trial(PairLate, trial, trial % 6 ? 0.0 : common_step(oct_period) / 6.0, trial % 6, wrong);
+    if (check_faults > 0)
+      fail($sformatf("%s: flags wrong in %0d of 12 trials, %0d failures in all", check_name, wrong, check_faults));
+
+    set_enable(1'b0);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop after the close pairs");
+    tone_end();
+    wait_cycles(4);
+    clock_expect = oct_period;
+    note("close pairs done");
+  endtask
+
   task automatic test_overrun();
     bring_up(CaseOverrun, 1'b0);
     fork
@@ -1043,6 +1541,8 @@
                "STATUS after clearing OVERRUN");
     reg_write(AddrStatus, 1 << StatusShort);
     reg_expect(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort), '0, "STATUS after clearing SHORT");
+
+    close_pairs();
   endtask
 
   // --------------------------------------------------------------------------
