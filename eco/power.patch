diff -ruN a/rtl/antigua_rsmp.sv b/rtl/antigua_rsmp.sv
--- a/rtl/antigua_rsmp.sv
+++ b/rtl/antigua_rsmp.sv
@@ -175,6 +175,7 @@
   rsmp_search u_search (
     .clk           (clk_core),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
     .phase         (phase),
     .phase_start   (phase_start),
     .phase_index   (phase_index),
@@ -207,6 +208,7 @@
   rsmp_history u_history (
     .clk        (clk_core),
     .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
     .wr_index   (sample_index),
     .wr_beat0   (beat0_sample),
     .wr_beat1   (beat1_sample),
diff -ruN a/rtl/rsmp_history.sv b/rtl/rsmp_history.sv
--- a/rtl/rsmp_history.sv
+++ b/rtl/rsmp_history.sv
@@ -6,6 +6,7 @@
 module rsmp_history (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic [10:0]  wr_index,
   input  logic [13:0]  wr_beat0,
   input  logic [13:0]  wr_beat1,
@@ -60,6 +61,7 @@
 
   rsmp_sram u_hist_bank0 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[0]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -72,6 +74,7 @@
 
   rsmp_sram u_hist_bank1 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[1]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -84,6 +87,7 @@
 
   rsmp_sram u_hist_bank2 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[2]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -96,6 +100,7 @@
 
   rsmp_sram u_hist_bank3 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[3]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -108,6 +113,7 @@
 
   rsmp_sram u_hist_bank4 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[4]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -120,6 +126,7 @@
 
   rsmp_sram u_hist_bank5 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[5]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -132,6 +139,7 @@
 
   rsmp_sram u_hist_bank6 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[6]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -144,6 +152,7 @@
 
   rsmp_sram u_hist_bank7 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (write_enable[7]),
     .p0_we    (1'b1),
     .p0_addr  (wr_index[10:3]),
@@ -158,10 +167,37 @@
   // Read registers
   // --------------------------------------------------------------------------
 
+  logic read_valid_last;
+
+  // Read of the cycle before
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_valid_last <= 1'b0;
+    end else begin
+      read_valid_last <= rd_valid;
+    end
+  end
+
   // Each bank's word is captured beside its macro, since read data has only
-  // the half cycle after the falling edge.
-  always_ff @(posedge clk) begin
-    bank_rdata <= read_data;
+  // the half cycle after the falling edge. It is clocked in only in the
+  // cycle after a read. Each bank has its own gate, so that the gated
+  // branch stays beside its macro.
+  for (genvar b = 0; b < 8; b++) begin : g_read
+    logic        read_clk;
+    logic [31:0] read_word;
+
+    rsmp_clkgate u_gate_read (
+      .clk     (clk),
+      .en      (read_valid_last),
+      .test_en (scan_en),
+      .gclk    (read_clk)
+    );
+
+    always_ff @(posedge read_clk) begin
+      read_word <= read_data[b];
+    end
+
+    assign bank_rdata[32*b +: 32] = read_word;
   end
 
 endmodule
diff -ruN a/rtl/rsmp_interp.sv b/rtl/rsmp_interp.sv
--- a/rtl/rsmp_interp.sv
+++ b/rtl/rsmp_interp.sv
@@ -96,6 +96,7 @@
 
   rsmp_sram u_coef_ram0 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (port0_en[0]),
     .p0_we    (port0_we),
     .p0_addr  (port0_addr),
@@ -108,6 +109,7 @@
 
   rsmp_sram u_coef_ram1 (
     .clk      (clk),
+    .test_en  (scan_en),
     .p0_en    (port0_en[1]),
     .p0_we    (port0_we),
     .p0_addr  (port0_addr),
diff -ruN a/rtl/rsmp_search.sv b/rtl/rsmp_search.sv
--- a/rtl/rsmp_search.sv
+++ b/rtl/rsmp_search.sv
@@ -6,6 +6,7 @@
 module rsmp_search (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [15:0] phase,
   input  logic        phase_start,
   input  logic [10:0] phase_index,
@@ -177,17 +178,23 @@
   logic [1:0]  sweep_set;
   logic [30:0] load_step;
   logic [30:0] load_start;
+  logic        settings_clk;
 
   assign load_step  = full_take ? apply_step : sweep_step;
   assign load_start = full_take ? apply_start : sweep_start;
 
-  always_ff @(posedge clk) begin
-    if (full_take) begin
-      sweep_step   <= apply_step;
-      sweep_start  <= apply_start;
-      sweep_points <= apply_points;
-      sweep_set    <= apply_set;
-    end
+  rsmp_clkgate u_gate_settings (
+    .clk     (clk),
+    .en      (full_take),
+    .test_en (scan_en),
+    .gclk    (settings_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
+    sweep_step   <= apply_step;
+    sweep_start  <= apply_start;
+    sweep_points <= apply_points;
+    sweep_set    <= apply_set;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -263,6 +270,7 @@
   logic        last;
   logic        overrun;
   logic        close;
+  logic        count_clk;
 
   assign emit    = sweep_open & test_crossing & ~test_start & ~test_stop;
   assign last    = emit & (remaining == 16'd1);
@@ -283,11 +291,18 @@
     end
   end
 
+  rsmp_clkgate u_gate_count (
+    .clk     (clk),
+    .en      (test_start | emit),
+    .test_en (scan_en),
+    .gclk    (count_clk)
+  );
+
   // Count down from POINTS, where 0 wraps to 65,535 and so stands for 65,536
-  always_ff @(posedge clk) begin
+  always_ff @(posedge count_clk) begin
     if (test_start) begin
       remaining <= sweep_points;
-    end else if (emit) begin
+    end else begin
       remaining <= remaining - 16'd1;
     end
   end
@@ -304,6 +319,7 @@
   ) u_divider (
     .clk         (clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .numerator   (numerator),
     .divisor     (divisor),
     .in_control  ({emit, last | close, close, close_owed}),
diff -ruN a/rtl/rsmp_search_divider.sv b/rtl/rsmp_search_divider.sv
--- a/rtl/rsmp_search_divider.sv
+++ b/rtl/rsmp_search_divider.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst_n,
+  input  logic                    scan_en,
   input  logic [14:0]             numerator,
   input  logic [14:0]             divisor,
   input  logic [ControlWidth-1:0] in_control,
@@ -48,6 +49,7 @@
     localparam int Base = step * (step + 1) / 2;
 
     logic [step:0] result;
+    logic          stage_clk;
 
     // Compare and subtract
     assign doubled[step]    = {remainder[step], 1'b0};
@@ -60,15 +62,31 @@
       assign result = {quotient_held[Base-step +: step], fits[step]};
     end
 
-    if (step < Steps - 1) begin : g_inner
+    // The top control bit marks a valid quotient. Operands and quotient bits
+    // are clocked only behind it and hold their last values between events.
+    rsmp_clkgate u_gate_stage (
+      .clk     (clk),
+      .en      (control_stage[step][ControlWidth-1]),
+      .test_en (scan_en),
+      .gclk    (stage_clk)
+    );
 
-      always_ff @(posedge clk) begin
-        remainder[step+1]             <= fits[step] ? difference[step][14:0] : doubled[step][14:0];
-        divisor_stage[step+1]         <= divisor_stage[step];
+    if (step < Steps - 1) begin : g_inner
+      logic [14:0]          remainder_q;
+      logic [14:0]          divisor_q;
+      logic [DataWidth-1:0] data_q;
+
+      always_ff @(posedge stage_clk) begin
+        remainder_q                   <= fits[step] ? difference[step][14:0] : doubled[step][14:0];
+        divisor_q                     <= divisor_stage[step];
         quotient_held[Base +: step+1] <= result;
-        data_stage[step+1]            <= data_stage[step];
+        data_q                        <= data_stage[step];
       end
 
+      assign remainder[step+1]     = remainder_q;
+      assign divisor_stage[step+1] = divisor_q;
+      assign data_stage[step+1]    = data_q;
+
       always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
           control_stage[step+1] <= '0;
@@ -79,7 +97,7 @@
 
     end else begin : g_last
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge stage_clk) begin
         quotient <= result;
         out_data <= data_stage[step];
       end
diff -ruN a/rtl/rsmp_sram.sv b/rtl/rsmp_sram.sv
--- a/rtl/rsmp_sram.sv
+++ b/rtl/rsmp_sram.sv
@@ -5,6 +5,7 @@
 
 module rsmp_sram (
   input  logic        clk,
+  input  logic        test_en,
   input  logic        p0_en,
   input  logic        p0_we,
   input  logic [7:0]  p0_addr,
@@ -15,17 +16,42 @@
   output logic [31:0] p1_rdata
 );
 
+  // --------------------------------------------------------------------------
+  // Port clock gates
+  // --------------------------------------------------------------------------
+
+  logic port0_clk;
+  logic port1_clk;
+
+  rsmp_clkgate u_gate_clk0 (
+    .clk     (clk),
+    .en      (p0_en),
+    .test_en (test_en),
+    .gclk    (port0_clk)
+  );
+
+  rsmp_clkgate u_gate_clk1 (
+    .clk     (clk),
+    .en      (p1_en),
+    .test_en (test_en),
+    .gclk    (port1_clk)
+  );
+
+  // --------------------------------------------------------------------------
+  // Macro
+  // --------------------------------------------------------------------------
+
   sky130_sram_1kbyte_1rw1r_32x256_8 #(
     .VERBOSE (0)
   ) u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (~p0_en),
     .web0   (~p0_we),
     .wmask0 (4'hF),
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (~p1_en),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
diff -ruN a/tb/antigua_rsmp_tb.sv b/tb/antigua_rsmp_tb.sv
--- a/tb/antigua_rsmp_tb.sv
+++ b/tb/antigua_rsmp_tb.sv
@@ -148,6 +148,20 @@
     join_none
   end
 
+  // --------------------------------------------------------------------------
+  // SRAM port clock check
+  // --------------------------------------------------------------------------
+
+  // The check is armed at the first release of both resets. It rests while
+  // scan_en is high, because the scan enable opens every gate by design.
+  initial begin
+    wait (rst_n && hresetn);
+    forever begin
+      rsmp_tb_gate_pkg::armed = !scan_en;
+      @(scan_en);
+    end
+  end
+
   `include "rsmp_tb_bus.svh"
   `include "rsmp_tb_stream.svh"
   `include "rsmp_tb_tests.svh"
@@ -201,6 +215,11 @@
                    pairs_checked, ends_checked, core_cycle));
     if (pairs_checked == 0)
       fail("no output pair was checked");
+    note(rsmp_tb_gate_pkg::summary());
+    if (rsmp_tb_gate_pkg::edge_total() == 0)
+      fail("no SRAM port edge was counted");
+    if (rsmp_tb_gate_pkg::unselected_total() != 0)
+      fail("SRAM port clocked while not selected");
     if (error_count == 0)
       $display("BENCH PASS");
     else
diff -ruN a/tb/rsmp_tb_gate_pkg.sv b/tb/rsmp_tb_gate_pkg.sv
--- a/tb/rsmp_tb_gate_pkg.sv
+++ b/tb/rsmp_tb_gate_pkg.sv
@@ -0,0 +1,84 @@
+// ============================================================================
+// rsmp_tb_gate_pkg.sv
+// SRAM port clock counts shared by bench and model
+// ============================================================================
+
+package rsmp_tb_gate_pkg;
+
+  // --------------------------------------------------------------------------
+  // Port kinds
+  // --------------------------------------------------------------------------
+
+  localparam int HistPort0  = 0;
+  localparam int HistPort1  = 1;
+  localparam int CoefPort0  = 2;
+  localparam int CoefPort1  = 3;
+  localparam int OtherPort  = 4;
+  localparam int KindCount  = 5;
+
+  localparam string KindName [KindCount] = '{
+    "history port 0", "history port 1", "coefficient port 0", "coefficient port 1", "other port"
+  };
+
+  // --------------------------------------------------------------------------
+  // Check state
+  // --------------------------------------------------------------------------
+
+  // Set by the bench once reset has acted and while scan_en is low
+  bit     armed = 1'b0;
+
+  longint edge_count [KindCount] = '{default: 0};
+  longint unselected_count [KindCount] = '{default: 0};
+
+  // --------------------------------------------------------------------------
+  // Helpers
+  // --------------------------------------------------------------------------
+
+  function automatic bit contains(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Netlists keep the hierarchy in escaped names, so a search suffices
+  function automatic int port_kind(string path, int port);
+    if (contains(path, "u_hist_bank"))
+      return port == 0 ? HistPort0 : HistPort1;
+    if (contains(path, "u_coef_ram"))
+      return port == 0 ? CoefPort0 : CoefPort1;
+    return OtherPort;
+  endfunction
+
+  // Returns 1 for an unselected edge that the check must report
+  function automatic bit take_edge(int kind, logic selected);
+    edge_count[kind]++;
+    if (selected || !armed)
+      return 1'b0;
+    unselected_count[kind]++;
+    return 1'b1;
+  endfunction
+
+  function automatic longint edge_total();
+    longint total = 0;
+    foreach (edge_count[k])
+      total += edge_count[k];
+    return total;
+  endfunction
+
+  function automatic longint unselected_total();
+    longint total = 0;
+    foreach (unselected_count[k])
+      total += unselected_count[k];
+    return total;
+  endfunction
+
+  function automatic string summary();
+    string text = "SRAM port edges:";
+    for (int k = 0; k < KindCount; k++)
+      if (k != OtherPort || edge_count[k] != 0)
+        text = {text, k == 0 ? " " : ", ", $sformatf("%s %0d", KindName[k], edge_count[k])};
+    return {text, $sformatf(", unselected %0d", unselected_total())};
+  endfunction
+
+endpackage
diff -ruN a/tb/rsmp_tb_sram.sv b/tb/rsmp_tb_sram.sv
--- a/tb/rsmp_tb_sram.sv
+++ b/tb/rsmp_tb_sram.sv
@@ -0,0 +1,101 @@
+// ============================================================================
+// rsmp_tb_sram.sv
+// Dual-port SRAM model with port clock check
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module sky130_sram_1kbyte_1rw1r_32x256_8 #(
+  parameter NUM_WMASKS = 4,
+  parameter DATA_WIDTH = 32,
+  parameter ADDR_WIDTH = 8,
+  parameter RAM_DEPTH  = 1 << ADDR_WIDTH,
+  parameter DELAY      = 3,
+  parameter VERBOSE    = 1,
+  parameter T_HOLD     = 1
+) (
+`ifdef USE_POWER_PINS
+  inout                         vccd1,
+  inout                         vssd1,
+`endif
+  input                         clk0,
+  input                         csb0,
+  input                         web0,
+  input        [NUM_WMASKS-1:0] wmask0,
+  input        [ADDR_WIDTH-1:0] addr0,
+  input        [DATA_WIDTH-1:0] din0,
+  output logic [DATA_WIDTH-1:0] dout0,
+  input                         clk1,
+  input                         csb1,
+  input        [ADDR_WIDTH-1:0] addr1,
+  output logic [DATA_WIDTH-1:0] dout1
+);
+
+  import rsmp_tb_gate_pkg::*;
+
+  localparam int ByteWidth = DATA_WIDTH / NUM_WMASKS;
+
+  logic [DATA_WIDTH-1:0] mem [RAM_DEPTH];
+
+  int port0_kind = OtherPort;
+  int port1_kind = OtherPort;
+
+  initial begin
+    port0_kind = port_kind($sformatf("%m"), 0);
+    port1_kind = port_kind($sformatf("%m"), 1);
+  end
+
+  // --------------------------------------------------------------------------
+  // Port 0, read and write
+  // --------------------------------------------------------------------------
+
+  logic                  csb0_q;
+  logic                  web0_q;
+  logic [NUM_WMASKS-1:0] wmask0_q;
+  logic [ADDR_WIDTH-1:0] addr0_q;
+  logic [DATA_WIDTH-1:0] din0_q;
+
+  always @(posedge clk0) begin
+    csb0_q   = csb0;
+    web0_q   = web0;
+    wmask0_q = wmask0;
+    addr0_q  = addr0;
+    din0_q   = din0;
+    dout0   <= #(T_HOLD) 'x;
+    if (take_edge(port0_kind, !csb0_q))
+      $error("%m: port 0 clocked with csb0 high at %t", $realtime);
+  end
+
+  always @(negedge clk0) begin
+    if (!csb0_q && !web0_q)
+      for (int b = 0; b < NUM_WMASKS; b++)
+        if (wmask0_q[b])
+          mem[addr0_q][b * ByteWidth +: ByteWidth] = din0_q[b * ByteWidth +: ByteWidth];
+  end
+
+  always @(negedge clk0) begin
+    if (!csb0_q && web0_q)
+      dout0 <= #(DELAY) mem[addr0_q];
+  end
+
+  // --------------------------------------------------------------------------
+  // Port 1, read only
+  // --------------------------------------------------------------------------
+
+  logic                  csb1_q;
+  logic [ADDR_WIDTH-1:0] addr1_q;
+
+  always @(posedge clk1) begin
+    csb1_q  = csb1;
+    addr1_q = addr1;
+    dout1  <= #(T_HOLD) 'x;
+    if (take_edge(port1_kind, !csb1_q))
+      $error("%m: port 1 clocked with csb1 high at %t", $realtime);
+  end
+
+  always @(negedge clk1) begin
+    if (!csb1_q)
+      dout1 <= #(DELAY) mem[addr1_q];
+  end
+
+endmodule
