diff -ruN a/tb/antigua_rsmp_tb.sv b/tb/antigua_rsmp_tb.sv
--- a/tb/antigua_rsmp_tb.sv
+++ b/tb/antigua_rsmp_tb.sv
@@ -88,9 +88,9 @@
   localparam real LidPeriod  = 20.0;
   localparam real HclkPeriod = 25.0;
   localparam real ScanPeriod = 40.0;
-  localparam real MinPhase   = 6.25;
 
   real   oct_period = 12.5;
+  real   min_phase = 6.25;
   string test_name = "";
   string case_root = "tests/cases";
   int    error_count = 0;
@@ -125,6 +125,7 @@
     $timeformat(-9, 2, " ns", 12);
     if (!$value$plusargs("period_ns=%f", oct_period))
       oct_period = 12.5;
+    min_phase = oct_period / 2.0;
     void'($value$plusargs("test=%s", run));
     fork
       forever #(oct_period / 2.0) clk_oct = ~clk_oct;
diff -ruN a/tb/rsmp_tb_stream.svh b/tb/rsmp_tb_stream.svh
--- a/tb/rsmp_tb_stream.svh
+++ b/tb/rsmp_tb_stream.svh
@@ -520,7 +520,7 @@
       if (clock_judge) begin
         if (phase < shortest_phase)
           shortest_phase = phase;
-        if (phase < MinPhase - 0.001)
+        if (phase < min_phase - 0.001)
           fail($sformatf("out_clk %s phase of %.3f ns", out_clk ? "low" : "high", phase));
       end
       if (out_clk === 1'b1) begin
diff -ruN a/tb/rsmp_tb_tests.svh b/tb/rsmp_tb_tests.svh
--- a/tb/rsmp_tb_tests.svh
+++ b/tb/rsmp_tb_tests.svh
@@ -883,14 +883,23 @@
 
   localparam int TrainLength = 24;
 
+  // Accepted train writes, with the hclk cycle after the start's capture in
+  // which the accepted write's address phase went out
+  realtime train_start [$];
+  int      train_pass [$];
+  int      train_cycle [$];
+
   // Back-to-back CTRL writes with APPLY, from the capture of the sweep start
   // at index on. The transfer pending at that start refuses them until the
   // core takes it, and the one accepted then refuses the rest.
-  task automatic apply_train(input int index, input int delay);
-    int accepted = 0;
-    int first = -1;
+  task automatic apply_train(input int index, input int delay, input int pass);
+    int      accepted = 0;
+    int      first = -1;
+    int      cycle = -1;
+    realtime start;
 
     wait_index(index);
+    start = $realtime;
     bus_lock();
     repeat (delay + 1) @(posedge hclk);
     #1;
@@ -913,23 +922,25 @@
       fail($sformatf("APPLY train at %0d: %0d writes accepted, expected one", index, accepted));
     reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending,
                $sformatf("APPLY_PENDING after the train at %0d", index));
-    note($sformatf("APPLY train at %0d: write %0d of %0d accepted", index, first, TrainLength));
+
+    if (first > 0) begin
+      cycle = $rtoi((bus_time_q[first - 1] - start) / HclkPeriod);
+      train_start.push_back(start);
+      train_pass.push_back(pass);
+      train_cycle.push_back(cycle);
+    end
+    note($sformatf("APPLY train at %0d: write %0d of %0d accepted, address in cycle %0d after the start",
+                   index, first, TrainLength, cycle));
   endtask
 
-  task automatic test_apply();
+  // One pass of the stream. Its first sweep start takes the transfer that
+  // is already pending.
+  task automatic apply_pass(input int pass);
     logic [31:0] value;
     int          first;
     int          previous;
     int          delay;
 
-    start_up();
-    load_case(CaseApply);
-    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
-    coef_load(sets_used);
-    write_settings(0, 1'b1);
-    reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending, "APPLY_PENDING after APPLY");
-    begin_sweeps();
-
     for (int r = 1; r < settings_total; r++) begin
       first = int'(setting(r, 0));
       previous = start_before(first);
@@ -967,17 +978,82 @@
     // The same settings again, from a train across each later sweep start.
     // The trains start one hclk cycle apart in phase, so that one of them
     // lands its APPLY while the handshake of the last transfer still returns
-    // to idle.
+    // to idle. The last train applies record 0 instead, for the first sweep
+    // of the next pass, so that a lost or merged APPLY shows in the output.
     delay = 0;
     foreach (group_start[g]) begin
       if (group_start[g] >= first) begin
-        apply_train(group_start[g], delay);
+        if (g == group_total - 1)
+          write_settings(0, 1'b0);
+        apply_train(group_start[g], delay, pass);
         delay++;
       end
     end
     finish_stream();
   endtask
 
+  // Train coverage of one pass. The trains' accepted writes must fill three
+  // neighbouring cycles, so that one of them was accepted in the first cycle
+  // in which APPLY_PENDING read clear.
+  function automatic void check_train_cycles(int pass);
+    int    cycles[$];
+    string list = "";
+    foreach (train_pass[i])
+      if (train_pass[i] == pass)
+        cycles.push_back(train_cycle[i]);
+    cycles = cycles.unique();
+    cycles.sort();
+    foreach (cycles[i])
+      list = {list, $sformatf(" %0d", cycles[i])};
+    if (cycles.size() < 3 || cycles[2] - cycles[0] != 2)
+      fail($sformatf("APPLY trains of pass %0d accepted in cycles%s after their starts, not in three neighbours",
+                     pass, list));
+  endfunction
+
+  task automatic test_apply();
+    realtime enable_edge;
+    realtime second_start;
+    int      apart;
+
+    start_up();
+    load_case(CaseApply);
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
+    coef_load(sets_used);
+    write_settings(0, 1'b1);
+    reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending, "APPLY_PENDING after APPLY");
+    enable_edge = bus_last_edge;
+    begin_sweeps();
+    apply_pass(1);
+
+    // Second pass, enabled an odd number of hclk cycles after the first, so
+    // that its sweep starts sit at the other phase of clk_oct against hclk.
+    // The old acknowledge stays up on hclk one cycle longer at one of the two
+    // phases, and at 10 ns only that phase keeps it up while a request raised
+    // at once for the train's APPLY would be high.
+    stop_sweeps();
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop after the first pass");
+    reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending, "APPLY_PENDING from the last train");
+    do
+      @(posedge hclk);
+    while (int'(($realtime - enable_edge) / HclkPeriod) % 2 == 0);
+    #1;
+    begin_sweeps();
+    apply_pass(2);
+
+    // Train coverage
+    check_train_cycles(1);
+    check_train_cycles(2);
+    second_start = -1.0;
+    foreach (train_pass[i])
+      if (train_pass[i] == 2 && second_start < 0.0)
+        second_start = train_start[i];
+    if (second_start >= 0.0) begin
+      apart = int'((second_start - train_start[0]) / HclkPeriod);
+      if (apart % 2 == 0)
+        fail($sformatf("sweep starts of the two passes lie %0d hclk cycles apart, not an odd number", apart));
+    end
+  endtask
+
   // --------------------------------------------------------------------------
   // warmup
   // --------------------------------------------------------------------------
