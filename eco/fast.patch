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
