diff -ruN a/rtl/rsmp_sram.sv b/rtl/rsmp_sram.sv
--- a/rtl/rsmp_sram.sv
+++ b/rtl/rsmp_sram.sv
@@ -41,9 +41,7 @@
   // Macro
   // --------------------------------------------------------------------------
 
-  sky130_sram_1kbyte_1rw1r_32x256_8 #(
-    .VERBOSE (0)
-  ) u_macro (
+  sram_1rw1r_32_256_8_sky130 u_macro (
     .clk0   (port0_clk),
     .csb0   (~p0_en),
     .web0   (~p0_we),
diff -ruN a/tb/rsmp_tb_gate_pkg.sv b/tb/rsmp_tb_gate_pkg.sv
--- a/tb/rsmp_tb_gate_pkg.sv
+++ b/tb/rsmp_tb_gate_pkg.sv
@@ -31,6 +31,33 @@
   longint unselected_count [KindCount] = '{default: 0};
 
   // --------------------------------------------------------------------------
+  // Edges by port
+  // --------------------------------------------------------------------------
+
+  // Ten macros of two ports each
+  localparam int PortCount = 20;
+
+  string  port_name [$];
+  longint port_edges [$];
+  longint port_mark [$];
+
+  function automatic int add_port(string path, int port);
+    port_name.push_back($sformatf("%s port %0d", path, port));
+    port_edges.push_back(0);
+    port_mark.push_back(0);
+    return port_name.size() - 1;
+  endfunction
+
+  function automatic void mark_ports();
+    foreach (port_edges[i])
+      port_mark[i] = port_edges[i];
+  endfunction
+
+  function automatic longint edges_since_mark(int index);
+    return port_edges[index] - port_mark[index];
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Helpers
   // --------------------------------------------------------------------------
 
@@ -51,8 +78,10 @@
   endfunction
 
   // Returns 1 for an unselected edge that the check must report
-  function automatic bit take_edge(int kind, logic selected);
+  function automatic bit take_edge(int kind, int index, logic selected);
     edge_count[kind]++;
+    if (index >= 0)
+      port_edges[index]++;
     if (selected || !armed)
       return 1'b0;
     unselected_count[kind]++;
diff -ruN a/tb/rsmp_tb_sram.sv b/tb/rsmp_tb_sram.sv
--- a/tb/rsmp_tb_sram.sv
+++ b/tb/rsmp_tb_sram.sv
@@ -5,19 +5,13 @@
 
 `timescale 1ns / 1ps
 
-module sky130_sram_1kbyte_1rw1r_32x256_8 #(
+module sram_1rw1r_32_256_8_sky130 #(
   parameter NUM_WMASKS = 4,
   parameter DATA_WIDTH = 32,
   parameter ADDR_WIDTH = 8,
   parameter RAM_DEPTH  = 1 << ADDR_WIDTH,
-  parameter DELAY      = 3,
-  parameter VERBOSE    = 1,
-  parameter T_HOLD     = 1
+  parameter DELAY      = 3
 ) (
-`ifdef USE_POWER_PINS
-  inout                         vccd1,
-  inout                         vssd1,
-`endif
   input                         clk0,
   input                         csb0,
   input                         web0,
@@ -39,12 +33,20 @@
 
   int port0_kind = OtherPort;
   int port1_kind = OtherPort;
+  int port0_index = -1;
+  int port1_index = -1;
 
   initial begin
-    port0_kind = port_kind($sformatf("%m"), 0);
-    port1_kind = port_kind($sformatf("%m"), 1);
+    port0_kind  = port_kind($sformatf("%m"), 0);
+    port1_kind  = port_kind($sformatf("%m"), 1);
+    port0_index = add_port($sformatf("%m"), 0);
+    port1_index = add_port($sformatf("%m"), 1);
   end
 
+  // The kit's model turns dout to X at the rising edge, in the same time step
+  // in which the design samples the word read in the cycle before. The word
+  // is held here until the falling edge, from which the Liberty times dout.
+
   // --------------------------------------------------------------------------
   // Port 0, read and write
   // --------------------------------------------------------------------------
@@ -61,8 +63,7 @@
     wmask0_q = wmask0;
     addr0_q  = addr0;
     din0_q   = din0;
-    dout0   <= #(T_HOLD) 'x;
-    if (take_edge(port0_kind, !csb0_q))
+    if (take_edge(port0_kind, port0_index, !csb0_q))
       $error("%m: port 0 clocked with csb0 high at %t", $realtime);
   end
 
@@ -74,6 +75,7 @@
   end
 
   always @(negedge clk0) begin
+    dout0 <= 'x;
     if (!csb0_q && web0_q)
       dout0 <= #(DELAY) mem[addr0_q];
   end
@@ -88,12 +90,12 @@
   always @(posedge clk1) begin
     csb1_q  = csb1;
     addr1_q = addr1;
-    dout1  <= #(T_HOLD) 'x;
-    if (take_edge(port1_kind, !csb1_q))
+    if (take_edge(port1_kind, port1_index, !csb1_q))
       $error("%m: port 1 clocked with csb1 high at %t", $realtime);
   end
 
   always @(negedge clk1) begin
+    dout1 <= 'x;
     if (!csb1_q)
       dout1 <= #(DELAY) mem[addr1_q];
   end
diff -ruN a/tb/rsmp_tb_tests.svh b/tb/rsmp_tb_tests.svh
--- a/tb/rsmp_tb_tests.svh
+++ b/tb/rsmp_tb_tests.svh
@@ -1241,6 +1241,55 @@
     // Sweeps go on with the reloaded settings
     wait_sweeps(2);
     final_stop("scan mode");
+    check_port_gates();
+  endtask
+
+  // The port gate check rides on the scan run, because the sign-off allows
+  // twelve runs and all twelve are taken. It must stay last in the run.
+  // The capture writes a history bank every cycle even with the sweeps
+  // stopped, so the core is held in reset to shut every select. The final
+  // netlist shifts its chains while scan_en is high, so outputs, bus and
+  // clock are not judged from the reset to the end of the run.
+  task automatic check_port_gates();
+    int    ports;
+    int    opened;
+    string name;
+
+    ports = rsmp_tb_gate_pkg::port_name.size();
+    if (ports != rsmp_tb_gate_pkg::PortCount)
+      fail($sformatf("bench: %0d SRAM ports found, %0d expected", ports, rsmp_tb_gate_pkg::PortCount));
+
+    // Core in reset, every gate shut
+    judge_outputs = 1'b0;
+    bus_judge = 1'b0;
+    clock_judge = 1'b0;
+    @(posedge scan_clk);
+    #1;
+    rst_n = 1'b0;
+    @(posedge scan_clk);
+    #1;
+    rsmp_tb_gate_pkg::mark_ports();
+    repeat (2) @(posedge scan_clk);
+    #1;
+    for (int i = 0; i < ports; i++)
+      if (rsmp_tb_gate_pkg::edges_since_mark(i) != 0)
+        fail($sformatf("bench: %s clocked with the core in reset", rsmp_tb_gate_pkg::port_name[i]));
+
+    // Every gate opened by scan_en
+    rsmp_tb_gate_pkg::mark_ports();
+    scan_en = 1'b1;
+    repeat (2) @(posedge scan_clk);
+    #1;
+    scan_en = 1'b0;
+    opened = 0;
+    for (int i = 0; i < ports; i++) begin
+      name = rsmp_tb_gate_pkg::port_name[i];
+      if (rsmp_tb_gate_pkg::edges_since_mark(i) == 0)
+        fail($sformatf("port gate passed no edge with scan_en high: %s", name));
+      else
+        opened++;
+    end
+    note($sformatf("port gates opened by scan_en: %0d of %0d", opened, ports));
   endtask
 
   // --------------------------------------------------------------------------
