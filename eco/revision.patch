diff -ruN a/rtl/rsmp_ahb.sv b/rtl/rsmp_ahb.sv
--- a/rtl/rsmp_ahb.sv
+++ b/rtl/rsmp_ahb.sv
@@ -415,6 +415,22 @@
     end
   end
 
+  // REVISION select (from release 5.1). It loads, clears and holds under
+  // exactly the conditions of data_sel, which keeps RegNone for 0x014, so
+  // that spare cells can build it beside the released decode.
+  logic revision_addr;
+  logic revision_sel;
+
+  assign revision_addr = ~haddr[11] & (haddr[10:2] == 9'd5);
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      revision_sel <= 1'b0;
+    end else if ((state == BusIdle || state == Error2) && hready) begin
+      revision_sel <= transfer & revision_addr;
+    end
+  end
+
   // Coefficient data, held while the request is up
   logic [31:0] coef_rdata;
 
@@ -442,17 +458,22 @@
   assign hreadyout = (state == BusIdle) || (state == Error2);
   assign hresp     = (state == Error1) || (state == Error2);
 
+  logic [31:0] register_rdata;
+
   always_comb begin
     case (data_sel)
-      RegCtrl:   hrdata = {28'd0, ctrl_set, ctrl_mode, ctrl_en};
-      RegStatus: hrdata = {21'd0, status_switched, status_short, status_overrun, 3'd0, core_reset_seen,
-                           apply_busy, mode_act_seen, ctrl_mode, stopped_seen};
-      RegStep:   hrdata = {1'b0, step};
-      RegStart:  hrdata = {1'b0, start};
-      RegPoints: hrdata = {16'd0, points};
-      RegCoef:   hrdata = coef_rdata;
-      default:   hrdata = '0;
+      RegCtrl:   register_rdata = {28'd0, ctrl_set, ctrl_mode, ctrl_en};
+      RegStatus: register_rdata = {21'd0, status_switched, status_short, status_overrun, 3'd0, core_reset_seen,
+                                   apply_busy, mode_act_seen, ctrl_mode, stopped_seen};
+      RegStep:   register_rdata = {1'b0, step};
+      RegStart:  register_rdata = {1'b0, start};
+      RegPoints: register_rdata = {16'd0, points};
+      RegCoef:   register_rdata = coef_rdata;
+      default:   register_rdata = '0;
     endcase
   end
 
+  // REVISION reads 0x0000_0501, release 5.1
+  assign hrdata = register_rdata | {21'd0, revision_sel, 1'b0, revision_sel, 7'd0, revision_sel};
+
 endmodule
diff -ruN a/tb/rsmp_tb_bus.svh b/tb/rsmp_tb_bus.svh
--- a/tb/rsmp_tb_bus.svh
+++ b/tb/rsmp_tb_bus.svh
@@ -7,12 +7,16 @@
   // Register map
   // --------------------------------------------------------------------------
 
-  localparam logic [11:0] AddrCtrl   = 12'h000;
-  localparam logic [11:0] AddrStatus = 12'h004;
-  localparam logic [11:0] AddrStep   = 12'h008;
-  localparam logic [11:0] AddrStart  = 12'h00C;
-  localparam logic [11:0] AddrPoints = 12'h010;
-  localparam logic [11:0] AddrCoef   = 12'h800;
+  localparam logic [11:0] AddrCtrl     = 12'h000;
+  localparam logic [11:0] AddrStatus   = 12'h004;
+  localparam logic [11:0] AddrStep     = 12'h008;
+  localparam logic [11:0] AddrStart    = 12'h00C;
+  localparam logic [11:0] AddrPoints   = 12'h010;
+  localparam logic [11:0] AddrRevision = 12'h014;
+  localparam logic [11:0] AddrCoef     = 12'h800;
+
+  // MAJOR 5, MINOR 1
+  localparam logic [31:0] RevisionValue = 32'h0000_0501;
 
   localparam int CtrlEn    = 0;
   localparam int CtrlMode  = 1;
@@ -228,6 +232,27 @@
                      what, data, addr, value, mask));
   endtask
 
+  // Read of REVISION, which must take no wait state
+  task automatic revision_expect(input string what);
+    logic [31:0] data;
+    int          waits;
+    waits = bus_wait_count;
+    reg_read(AddrRevision, data);
+    if (data !== RevisionValue)
+      fail($sformatf("%s: REVISION read 0x%08h, expected 0x%08h", what, data, RevisionValue));
+    if (bus_wait_count != waits)
+      fail($sformatf("%s: REVISION read took %0d wait states, expected none", what, bus_wait_count - waits));
+  endtask
+
+  // Judges read i of the last transfer list
+  function automatic void bus_expect(int i, logic [31:0] value, string what);
+    if (bus_error_q[i])
+      fail($sformatf("%s: read of 0x%03h got ERROR", what, bus_addr_q[i]));
+    else if (bus_rdata_q[i] !== value)
+      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, bus_rdata_q[i], bus_addr_q[i],
+                     value));
+  endfunction
+
   task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [2:0] size, input string what);
     logic [31:0] rdata;
diff -ruN a/tb/rsmp_tb_tests.svh b/tb/rsmp_tb_tests.svh
--- a/tb/rsmp_tb_tests.svh
+++ b/tb/rsmp_tb_tests.svh
@@ -257,6 +257,7 @@
     finish_stream();
     reg_expect(AddrStatus, (1 << StatusModeReq) | (1 << StatusModeAct),
                (1 << StatusModeReq) | (1 << StatusModeAct), "lidar mode at the end");
+    revision_expect("REVISION in lidar mode");
   endtask
 
   // --------------------------------------------------------------------------
@@ -291,6 +292,41 @@
     note($sformatf("switched to %s mid-sweep", mode ? "lidar" : "OCT"));
   endtask
 
+  // CTRL.MODE written, then REVISION and STATUS read in turn while the
+  // switch runs and after it ends (release 5.1)
+  task automatic revision_switch(input bit mode);
+    string       what;
+    logic [31:0] value;
+    int          during = 0;
+    bit          ended = 1'b0;
+    what = $sformatf("switch to %s", mode ? "lidar" : "OCT");
+    clock_expect = 0.0;
+    value = ctrl_value;
+    value[CtrlMode] = mode;
+    bus_lock();
+    bus_count = 17;
+    bus_put(0, 1'b1, AddrCtrl, value);
+    for (int i = 1; i < bus_count; i++)
+      bus_put(i, 1'b0, i % 2 ? AddrRevision : AddrStatus);
+    bus_run();
+    bus_unlock();
+    ctrl_value = value;
+    if (bus_error_q[0])
+      fail($sformatf("%s: CTRL write got ERROR", what));
+    for (int i = 1; i < bus_count; i += 2) begin
+      bus_expect(i, RevisionValue, $sformatf("%s, REVISION in slot %0d", what, i));
+      if (!bus_error_q[i + 1] && bus_rdata_q[i + 1][StatusModeAct] == mode)
+        ended = 1'b1;
+      else if (!ended)
+        during++;
+    end
+    if (!ended)
+      fail($sformatf("%s: MODE_ACT still read the old mode after %0d cycles", what, bus_count));
+    else if (during == 0)
+      fail($sformatf("%s: no REVISION read fell inside the switch", what));
+    settle_mode(mode, what);
+  endtask
+
   task automatic test_switch();
     int      lidar_before;
     int      oct_before;
@@ -406,6 +442,10 @@
       fail($sformatf("%0d requests for OCT mode counted on out_clk, expected 6", oct_requests_checked));
     note($sformatf("%0d switches seen on out_clk, shortest phase %.3f ns, at most %0d lidar edges after a request",
                    mode_changes, shortest_phase, oct_request_most));
+
+    // REVISION during a switch each way
+    revision_switch(1'b1);
+    revision_switch(1'b0);
   endtask
 
   // --------------------------------------------------------------------------
@@ -549,6 +589,26 @@
     if (data !== coef_mem[loaded_word(8)])
       fail($sformatf("coefficient write during core reset reached the RAM (0x%08h)", data));
 
+    // REVISION during rst_n and in the first cycle after it (release 5.1)
+    rst_n = 1'b0;
+    mark_reset(stream_pos, 1'b0, "core reset");
+    wait_status(1 << StatusCoreReset, 1 << StatusCoreReset, 500.0, "CORE_RESET before the REVISION reads");
+    revision_expect("REVISION during core reset");
+    bus_lock();
+    @(posedge hclk);
+    #1;
+    rst_n = 1'b1;
+    mark_reset_release(stream_pos, "core reset");
+    bus_count = 2;
+    bus_put(0, 1'b0, AddrRevision);
+    bus_put(1, 1'b0, AddrRevision);
+    bus_run(1'b1);
+    bus_unlock();
+    bus_expect(0, RevisionValue, "REVISION in the first cycle after rst_n");
+    bus_expect(1, RevisionValue, "REVISION in the second cycle after rst_n");
+    wait_status(1 << StatusCoreReset, '0, 1000.0, "CORE_RESET after the REVISION reads");
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after the REVISION reads");
+
     // Later sweeps run on the reloaded settings without a new APPLY
     resume_sweeps();
     wait_sweeps(2);
@@ -595,7 +655,7 @@
     @(posedge hclk);
     #1;
     hresetn = 1'b1;
-    bus_count = 4;
+    bus_count = 5;
     bus_write_q[0] = 1'b1;
     bus_addr_q[0]  = AddrStart;
     bus_wdata_q[0] = 32'hC3C3_1234;
@@ -609,6 +669,7 @@
     bus_write_q[3] = 1'b0;
     bus_addr_q[3]  = AddrStep;
     bus_size_q[3]  = 3'd2;
+    bus_put(4, 1'b0, AddrRevision);
     bus_run(1'b1);
     bus_unlock();
     for (int i = 0; i < 4; i++)
@@ -618,6 +679,7 @@
       fail($sformatf("START read 0x%08h right after hresetn", bus_rdata_q[1]));
     if (bus_rdata_q[2] !== '0 || bus_rdata_q[3] !== '0)
       fail($sformatf("CTRL 0x%08h and STEP 0x%08h after hresetn", bus_rdata_q[2], bus_rdata_q[3]));
+    bus_expect(4, RevisionValue, "REVISION right after hresetn");
 
     // Core stops after a bare end, and the mux returns to OCT
     wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after hresetn");
@@ -655,6 +717,42 @@
     if (data !== coef_mem[word])
       fail($sformatf("coefficient word %0d read 0x%08h after rewriting it", word, data));
 
+    // REVISION read cut by hresetn in its data phase (release 5.1)
+    fork_done = 1'b0;
+    fork
+      begin
+        bus_access(1'b0, AddrRevision, '0, 3'd2, fork_rdata, fork_error);
+        fork_done = 1'b1;
+      end
+    join_none
+    wait (htrans == 2'b10 && haddr == AddrRevision);
+    @(posedge hclk);
+    #3;
+    hresetn = 1'b0;
+    for (int i = 0; i < 6; i++) begin
+      @(hclk);
+      if (hrdata !== '0)
+        fail($sformatf("hrdata 0x%08h on hclk edge %0d of the hresetn that cut a REVISION read, expected 0",
+                       hrdata, i));
+    end
+    wait (fork_done);
+    if (fork_rdata !== '0 || fork_error)
+      fail("bench: the REVISION read was not cut by hresetn");
+
+    // REVISION in the first cycle after the release
+    bus_lock();
+    @(posedge hclk);
+    #1;
+    hresetn = 1'b1;
+    bus_count = 2;
+    bus_put(0, 1'b0, AddrRevision);
+    bus_put(1, 1'b0, AddrRevision);
+    bus_run(1'b1);
+    bus_unlock();
+    bus_expect(0, RevisionValue, "REVISION in the first cycle after hresetn");
+    bus_expect(1, RevisionValue, "REVISION in the second cycle after hresetn");
+    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after the third hresetn");
+
     // Settings were reset, so the sweeps start over in OCT mode
     write_settings(0, 1'b1);
     resume_sweeps();
@@ -672,6 +770,7 @@
     logic [11:0] holes [5];
     realtime     stop_time;
     int          probe;
+    int          waits;
 
     start_up();
     load_case(CaseShort);
@@ -682,6 +781,7 @@
     reg_expect(AddrStep, '1, '0, "STEP reset value");
     reg_expect(AddrStart, '1, '0, "START reset value");
     reg_expect(AddrPoints, '1, '0, "POINTS reset value");
+    revision_expect("REVISION reset value");
 
     // Read-back
     patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
@@ -698,7 +798,7 @@
     reg_write(AddrCtrl, '0);
 
     // RAZ/WI hole
-    holes = '{12'h014, 12'h018, 12'h100, 12'h400, 12'h7FC};
+    holes = '{12'h018, 12'h01C, 12'h100, 12'h400, 12'h7FC};
     reg_write(AddrStep, 32'h0000_1111);
     foreach (holes[i]) begin
       reg_write(holes[i], 32'hFFFF_FFFF);
@@ -708,6 +808,74 @@
     reg_expect(AddrCtrl, '1, '0, "CTRL after writes to the hole");
     reg_expect(AddrStatus, '1, 1 << StatusStopped, "STATUS after writes to the hole");
 
+    // REVISION (release 5.1)
+    waits = bus_wait_count;
+    bus_lock();
+    bus_count = 2;
+    bus_put(0, 1'b1, AddrRevision, 32'hFFFF_FFFF);
+    bus_put(1, 1'b0, AddrRevision);
+    bus_run();
+    bus_unlock();
+    if (bus_error_q[0])
+      fail("write of 0xffffffff to REVISION got ERROR");
+    bus_expect(1, RevisionValue, "REVISION after a write of ones");
+    if (bus_wait_count != waits)
+      fail($sformatf("write and read of REVISION took %0d wait states, expected none", bus_wait_count - waits));
+    reg_expect(AddrStep, '1, 32'h0000_1111, "STEP after a write to REVISION");
+
+    // REVISION between its neighbours, back to back
+    reg_write(AddrPoints, 32'h0000_2468);
+    waits = bus_wait_count;
+    bus_lock();
+    bus_count = 5;
+    bus_put(0, 1'b0, AddrPoints);
+    bus_put(1, 1'b0, AddrRevision);
+    bus_put(2, 1'b0, AddrStatus);
+    bus_put(3, 1'b0, AddrRevision);
+    bus_put(4, 1'b0, 12'h018);
+    bus_run();
+    bus_unlock();
+    bus_expect(0, 32'h0000_2468, "POINTS before REVISION");
+    bus_expect(1, RevisionValue, "REVISION before STATUS");
+    bus_expect(2, 1 << StatusStopped, "STATUS between REVISION reads");
+    bus_expect(3, RevisionValue, "REVISION after STATUS");
+    bus_expect(4, '0, "RAZ/WI hole after REVISION");
+    if (bus_wait_count != waits)
+      fail($sformatf("register reads back to back took %0d wait states, expected none", bus_wait_count - waits));
+
+    // Coefficient word 5 (0x814) between REVISION reads. The word holds the
+    // complement of REVISION, so that any REVISION bit mixed in shows.
+    reg_write(coef_addr(5), ~RevisionValue);
+    reg_expect(coef_addr(5), '1, ~RevisionValue, "coefficient word 5");
+    waits = bus_wait_count;
+    bus_lock();
+    bus_count = 3;
+    bus_put(0, 1'b0, AddrRevision);
+    bus_put(1, 1'b0, coef_addr(5));
+    bus_put(2, 1'b0, AddrRevision);
+    bus_run();
+    bus_unlock();
+    bus_expect(0, RevisionValue, "REVISION before a coefficient read");
+    bus_expect(1, ~RevisionValue, "coefficient word 5 between REVISION reads");
+    bus_expect(2, RevisionValue, "REVISION after a coefficient read");
+    if (bus_wait_count == waits)
+      fail("coefficient read between REVISION reads took no wait state");
+    reg_write(coef_addr(5), coef_mem[5]);
+
+    // REVISION refuses other sizes
+    expect_error(1'b0, AddrRevision, '0, 3'd0, "byte read of REVISION");
+    expect_error(1'b1, AddrRevision, 32'hFFFF_FFFF, 3'd1, "halfword write to REVISION");
+    bus_lock();
+    bus_count = 2;
+    bus_put(0, 1'b0, AddrRevision, '0, 3'd1);
+    bus_put(1, 1'b0, AddrRevision);
+    bus_run();
+    bus_unlock();
+    if (!bus_error_q[0])
+      fail("halfword read of REVISION completed with OKAY, expected ERROR");
+    bus_expect(1, RevisionValue, "REVISION read behind a halfword ERROR");
+    revision_expect("REVISION after the refused sizes");
+
     // Transfers narrower or wider than a word
     expect_error(1'b1, AddrStep, 32'h0000_2222, 3'd0, "byte write");
     expect_error(1'b1, AddrStep, 32'h0000_2222, 3'd1, "halfword write");
