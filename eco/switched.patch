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
diff -ruN a/tb/antigua_rsmp_tb.sv b/tb/antigua_rsmp_tb.sv
--- a/tb/antigua_rsmp_tb.sv
+++ b/tb/antigua_rsmp_tb.sv
@@ -180,7 +180,10 @@
     case (test_name)
       "workload":   fork test_workload();   join
       "lidar":      fork test_lidar();      join
-      "switch":     fork test_switch();     join
+      "switch": begin
+        fork test_switch();   join
+        fork test_switched(); join
+      end
       "core_reset": fork test_core_reset(); join
       "ahb_reset":  fork test_ahb_reset();  join
       "registers":  fork test_registers();  join
diff -ruN a/tb/rsmp_tb_bus.svh b/tb/rsmp_tb_bus.svh
--- a/tb/rsmp_tb_bus.svh
+++ b/tb/rsmp_tb_bus.svh
@@ -25,6 +25,7 @@
   localparam int StatusCoreReset    = 4;
   localparam int StatusOverrun      = 8;
   localparam int StatusShort        = 9;
+  localparam int StatusSwitched     = 10;
 
   localparam int BusWaitLimit = 400;
 
@@ -32,7 +33,8 @@
   // Transfer list
   // --------------------------------------------------------------------------
 
-  localparam int BusListSize = 32;
+  // Room for the longest STATUS poll of the SWITCHED cases
+  localparam int BusListSize = 160;
 
   bit          bus_busy = 1'b0;
   bit          bus_judge = 1'b0;
@@ -43,6 +45,8 @@
   logic [2:0]  bus_size_q  [BusListSize];
   logic [31:0] bus_rdata_q [BusListSize];
   bit          bus_error_q [BusListSize];
+  // Falling hclk edge that sampled the response, -1 if none did
+  realtime     bus_time_q  [BusListSize];
   int          bus_wait_count = 0;
 
   // CTRL as last written, without APPLY
@@ -56,6 +60,7 @@
     bus_size_q[i]  = size;
     bus_rdata_q[i] = '0;
     bus_error_q[i] = 1'b0;
+    bus_time_q[i]  = -1.0;
   endfunction
 
   task automatic bus_lock();
@@ -143,6 +148,7 @@
             fail($sformatf("first ERROR cycle at 0x%03h ended with OKAY", bus_addr_q[active]));
           bus_rdata_q[active] = rdata;
           bus_error_q[active] = resp;
+          bus_time_q[active]  = $realtime;
         end
       end else if (bus_judge && (!ready || resp)) begin
         fail("slave not ready with OKAY while no transfer was in its data phase");
diff -ruN a/tb/rsmp_tb_tests.svh b/tb/rsmp_tb_tests.svh
--- a/tb/rsmp_tb_tests.svh
+++ b/tb/rsmp_tb_tests.svh
@@ -1166,3 +1166,791 @@
     wait_sweeps(2);
     final_stop("scan mode");
   endtask
+
+  // --------------------------------------------------------------------------
+  // SWITCHED scoreboard (release 1.1)
+  // --------------------------------------------------------------------------
+
+  // SWITCHED is judged cycle by cycle. STATUS is polled back to back, and
+  // register reads take no wait state, so every hclk cycle of a poll holds
+  // either a STATUS read or one of the poll's own writes. With F, MA and REQ
+  // for SWITCHED, MODE_ACT and MODE_REQ as STATUS reads them in cycle k,
+  // counted from the cycle in which hresetn rose:
+  //
+  //   set(k)  = k >= 3 && MA(k) != MA(k-1) && MA(k) == REQ(k)
+  //   F(k+1)  = set(k) || (F(k) && !clear(k))
+  //
+  // clear(k) is a write of 1 to bit 10 with its data phase in cycle k. After
+  // hresetn, F and REQ start at 0 and MA reads 0 in cycles 0 and 1. REQ
+  // follows the poll's CTRL writes from the cycle after their data phase.
+  //
+  // MA is unknown in a cycle taken by a write. Where it differs on the two
+  // sides of such a gap, every placement of the change in the gap is tried,
+  // and the poll passes if one of them explains every read. The cases then
+  // check counts and order, which all placements share. A gap of one or two
+  // cycles with the same MA on both sides is taken to hold no change,
+  // because a new leg stays open for four edges and MA crosses two
+  // synchronizers.
+  //
+  // The core stays stopped and nothing is applied until the last step, so
+  // that no CTRL write takes a wait state and each poll keeps its cycles.
+
+  localparam logic [31:0] StatusZeroBits = 32'hFFFF_F8E0;
+  localparam logic [31:0] SwitchedBit    = 32'h0000_0400;
+  localparam int          PlacementLimit = 4096;
+
+  // clk_oct, clk_lid and hclk repeat together every four hclk cycles
+  // (100 ns) at the default clk_oct period of 12.5 ns
+  localparam int PatternCycles = 4;
+
+  // Poll being built
+  int poll_length = 0;
+  int poll_ctrl_slot = -1;
+  bit poll_from_reset = 1'b0;
+
+  // Rising hclk edge of cycle 0. Only polls that start at hresetn record it.
+  // Every other poll starts well over three cycles after the last reset, so
+  // the k >= 3 term holds for it whatever edge is recorded.
+  realtime reset_rise_edge = 0.0;
+
+  // Results of the last poll
+  bit          poll_fits;
+  int          poll_fit_count;
+  int          slot_cycle [BusListSize];
+  int          poll_changes;
+  int          poll_change_cycle [$];
+  int          poll_sets;              // fewest over the placements that fit
+  int          poll_sets_most;
+  int          poll_set_cycle [$];     // of the first placement that fits
+  int          poll_kept_sets;         // sets kept by a clear in their cycle
+  int          poll_early_mode_act;    // MA in cycle 2 after hresetn, or -1
+  logic [31:0] poll_last_status;
+  bit          poll_end_valid = 1'b0;
+  bit          poll_end_flag;
+  bit          poll_end_mode_act;
+
+  // Coverage of the cases whose timing comes from the mux
+  int kept_sets_lidar = 0;
+  int kept_sets_oct = 0;
+  int rewrite_round_trips = 0;
+  int return_by_cycle_2 = 0;
+  int return_at_cycle_3 = 0;
+  int return_after_cycle_3 = 0;
+
+  function automatic int cycle_of(realtime t);
+    return int'($floor((t - reset_rise_edge) / HclkPeriod));
+  endfunction
+
+  // First hclk edge, the origin of the clock pattern
+  realtime hclk_origin = 0.0;
+
+  initial begin
+    @(posedge hclk);
+    hclk_origin = $realtime;
+  end
+
+  // Every poll starts at the same place in the clock pattern, so that a poll
+  // repeated from one steady state sees the mux take the same cycles. The
+  // task returns 1 ns after the edge, as bus_run(1) expects.
+  task automatic poll_align();
+    forever begin
+      @(posedge hclk);
+      if (int'(($realtime - hclk_origin) / HclkPeriod) % PatternCycles == 0)
+        break;
+    end
+    #1;
+  endtask
+
+  // Poll building
+  task automatic poll_begin(input int length);
+    if (length > BusListSize)
+      fail($sformatf("bench: poll of %0d slots is longer than the list", length));
+    bus_lock();
+    poll_length = length;
+    bus_count = length;
+    poll_ctrl_slot = -1;
+    for (int i = 0; i < length; i++)
+      bus_put(i, 1'b0, AddrStatus);
+  endtask
+
+  function automatic void poll_mode(int slot, bit mode);
+    logic [31:0] value;
+    value = ctrl_value;
+    value[CtrlMode] = mode;
+    bus_put(slot, 1'b1, AddrCtrl, value);
+    if (slot > poll_ctrl_slot)
+      poll_ctrl_slot = slot;
+  endfunction
+
+  function automatic void poll_status_write(int slot, logic [31:0] value);
+    bus_put(slot, 1'b1, AddrStatus, value);
+  endfunction
+
+  function automatic void poll_clear(int slot);
+    poll_status_write(slot, SwitchedBit);
+  endfunction
+
+  task automatic poll_run(input string what, input bit align = 1'b1);
+    if (align && !poll_from_reset)
+      poll_align();
+    bus_run(1'b1);
+    bus_unlock();
+    if (poll_ctrl_slot >= 0)
+      ctrl_value = bus_wdata_q[poll_ctrl_slot] & 32'h0000_000F;
+    poll_check(what);
+    poll_from_reset = 1'b0;
+  endtask
+
+  // Poll judging
+  function automatic void poll_trace(int first_cycle, int from, int to, int kind[], logic [31:0] word[],
+                                     int mode_act[], bit request[], int flag[]);
+    string line;
+    for (int c = (from < first_cycle ? first_cycle : from); c <= to && c - first_cycle < kind.size(); c++) begin
+      case (kind[c - first_cycle])
+        1: line = $sformatf("read STATUS 0x%03h", word[c - first_cycle]);
+        2: line = $sformatf("write CTRL 0x%03h", word[c - first_cycle]);
+        3: line = $sformatf("write STATUS 0x%08h", word[c - first_cycle]);
+        4: line = "other transfer";
+        default: line = "no data phase";
+      endcase
+      note($sformatf("  cycle %0d: %s; MA %0d REQ %0b, rule gives SWITCHED %0d", c, line,
+                     mode_act[c - first_cycle], request[c - first_cycle], flag[c - first_cycle]));
+    end
+  endfunction
+
+  // Fills in MA for one placement of the changes in the gaps
+  function automatic void place_changes(int placement, int mode_act[], int gap_start[$], int gap_span[$],
+                                        ref int placed[]);
+    int rest;
+    int position;
+    rest = placement;
+    foreach (mode_act[c])
+      placed[c] = mode_act[c];
+    foreach (gap_start[g]) begin
+      position = rest % gap_span[g];
+      rest = rest / gap_span[g];
+      for (int k = 0; k < gap_span[g] - 1; k++)
+        placed[gap_start[g] + k] = k < position ? placed[gap_start[g] - 1] : placed[gap_start[g] + gap_span[g] - 1];
+    end
+  endfunction
+
+  task automatic poll_check(input string what);
+    int          first_cycle;
+    int          last_cycle;
+    int          length;
+    int          last_read;
+    int          kind[];
+    logic [31:0] word[];
+    bit          request[];
+    int          mode_act[];
+    int          placed[];
+    int          flag[];
+    int          gap_start[$];
+    int          gap_span[$];
+    int          placements;
+    bit          current;
+    int          furthest_bad;
+    int          chosen;
+    int          flag_now;
+    int          sets;
+    int          bad_cycle;
+    int          set_cycles[$];
+    bit          set_now;
+    bit          clear_now;
+
+    poll_fits = 1'b0;
+    poll_fit_count = 0;
+    poll_changes = 0;
+    poll_change_cycle.delete();
+    poll_set_cycle.delete();
+    poll_sets = 0;
+    poll_sets_most = 0;
+    poll_kept_sets = 0;
+    poll_early_mode_act = -1;
+
+    // Transfers by cycle
+    last_read = -1;
+    for (int i = 0; i < poll_length; i++) begin
+      if (bus_time_q[i] < 0.0) begin
+        fail($sformatf("%s: poll transfer %0d did not complete", what, i));
+        return;
+      end
+      if (bus_error_q[i])
+        fail($sformatf("%s: poll transfer %0d to 0x%03h got ERROR", what, i, bus_addr_q[i]));
+      slot_cycle[i] = cycle_of(bus_time_q[i]);
+      if (i > 0 && slot_cycle[i] != slot_cycle[i - 1] + 1)
+        note($sformatf("%s: poll transfer %0d took %0d cycles", what, i, slot_cycle[i] - slot_cycle[i - 1]));
+      if (!bus_write_q[i] && bus_addr_q[i] == AddrStatus)
+        last_read = i;
+    end
+    if (last_read < 0 || (!poll_from_reset && (bus_write_q[0] || bus_addr_q[0] != AddrStatus))) begin
+      fail($sformatf("bench: poll %s must start with a STATUS read", what));
+      return;
+    end
+    if (poll_from_reset && slot_cycle[0] < 1) begin
+      fail($sformatf("bench: poll %s has a data phase before cycle 1", what));
+      return;
+    end
+    first_cycle = poll_from_reset ? 0 : slot_cycle[0];
+    last_cycle = slot_cycle[last_read];
+    length = last_cycle - first_cycle + 1;
+    kind = new[length];
+    word = new[length];
+    request = new[length];
+    mode_act = new[length];
+    placed = new[length];
+    flag = new[length];
+    foreach (kind[c]) begin
+      kind[c] = 0;
+      word[c] = '0;
+      mode_act[c] = -1;
+      flag[c] = -1;
+    end
+    for (int i = 0; i <= last_read; i++) begin
+      int c;
+      c = slot_cycle[i] - first_cycle;
+      if (bus_addr_q[i] == AddrStatus && !bus_write_q[i]) begin
+        kind[c] = 1;
+        word[c] = bus_rdata_q[i];
+      end else if (bus_addr_q[i] == AddrCtrl && bus_write_q[i]) begin
+        kind[c] = 2;
+        word[c] = bus_wdata_q[i];
+      end else if (bus_addr_q[i] == AddrStatus && bus_write_q[i]) begin
+        kind[c] = 3;
+        word[c] = bus_wdata_q[i];
+      end else begin
+        kind[c] = 4;
+      end
+    end
+    poll_last_status = word[length - 1];
+
+    // Flag held between polls while MA stayed
+    if (!poll_from_reset && poll_end_valid && word[0][StatusModeAct] == poll_end_mode_act &&
+        word[0][StatusSwitched] != poll_end_flag)
+      fail($sformatf("%s: SWITCHED read %0b at the start of the poll, %0b at the end of the last, with MODE_ACT %0b in both",
+                     what, word[0][StatusSwitched], poll_end_flag, poll_end_mode_act));
+
+    // MODE_REQ from the poll's own CTRL writes
+    current = poll_from_reset ? 1'b0 : word[0][StatusModeReq];
+    for (int c = 0; c < length; c++) begin
+      request[c] = current;
+      if (kind[c] == 2)
+        current = word[c][CtrlMode];
+      if (kind[c] == 1) begin
+        if (word[c][StatusModeReq] !== request[c])
+          fail($sformatf("%s: MODE_REQ read %0b in cycle %0d, CTRL.MODE is %0b", what,
+                         word[c][StatusModeReq], c + first_cycle, request[c]));
+        if ((word[c] & StatusZeroBits) !== '0)
+          fail($sformatf("%s: STATUS 0x%08h in cycle %0d sets bits that read zero", what, word[c],
+                         c + first_cycle));
+        mode_act[c] = int'(word[c][StatusModeAct]);
+      end
+    end
+
+    // MODE_ACT in cycles 0 and 1 after hresetn
+    if (poll_from_reset) begin
+      for (int c = 0; c < 2 && c < length; c++) begin
+        if (mode_act[c] == 1)
+          fail($sformatf("%s: MODE_ACT read 1 in cycle %0d after hresetn", what, c));
+        mode_act[c] = 0;
+      end
+      if (length > 2)
+        poll_early_mode_act = mode_act[2];
+    end
+
+    // Gaps in MA
+    for (int c = 1; c < length; c++) begin
+      if (mode_act[c] < 0) begin
+        int gap_end;
+        gap_end = c;
+        while (mode_act[gap_end] < 0)
+          gap_end++;
+        if (mode_act[c - 1] == mode_act[gap_end]) begin
+          for (int g = c; g < gap_end; g++)
+            mode_act[g] = mode_act[gap_end];
+        end else begin
+          gap_start.push_back(c);
+          gap_span.push_back(gap_end - c + 1);
+        end
+        c = gap_end;
+      end
+    end
+    placements = 1;
+    foreach (gap_span[g]) begin
+      placements *= gap_span[g];
+      if (placements > PlacementLimit) begin
+        fail($sformatf("bench: poll %s has too many unknown cycles", what));
+        return;
+      end
+    end
+
+    // Every placement through the rule
+    furthest_bad = -1;
+    chosen = 0;
+    for (int p = 0; p < placements; p++) begin
+      place_changes(p, mode_act, gap_start, gap_span, placed);
+      flag_now = poll_from_reset ? 0 : int'(word[0][StatusSwitched]);
+      sets = 0;
+      bad_cycle = -1;
+      set_cycles.delete();
+      for (int c = 0; c < length; c++) begin
+        if (kind[c] == 1 && int'(word[c][StatusSwitched]) != flag_now) begin
+          bad_cycle = c;
+          break;
+        end
+        set_now = (c + first_cycle >= 3) && c > 0 && placed[c] != placed[c - 1] && placed[c] == int'(request[c]);
+        clear_now = kind[c] == 3 && word[c][StatusSwitched];
+        if (set_now) begin
+          sets++;
+          set_cycles.push_back(c + first_cycle);
+        end
+        flag_now = int'(set_now) | (flag_now & int'(!clear_now));
+      end
+      if (bad_cycle < 0) begin
+        if (poll_fit_count == 0) begin
+          poll_sets = sets;
+          poll_set_cycle = set_cycles;
+          chosen = p;
+        end
+        if (sets > poll_sets_most)
+          poll_sets_most = sets;
+        if (sets < poll_sets)
+          poll_sets = sets;
+        poll_fit_count++;
+      end else if (poll_fit_count == 0 && bad_cycle > furthest_bad) begin
+        furthest_bad = bad_cycle;
+        chosen = p;
+      end
+    end
+
+    // Placement to report: the first that fits, or the one that fits longest
+    place_changes(chosen, mode_act, gap_start, gap_span, placed);
+    flag_now = poll_from_reset ? 0 : int'(word[0][StatusSwitched]);
+    for (int c = 0; c < length; c++) begin
+      flag[c] = flag_now;
+      set_now = (c + first_cycle >= 3) && c > 0 && placed[c] != placed[c - 1] && placed[c] == int'(request[c]);
+      clear_now = kind[c] == 3 && word[c][StatusSwitched];
+      flag_now = int'(set_now) | (flag_now & int'(!clear_now));
+    end
+    if (poll_fit_count == 0) begin
+      note($sformatf("%s: cycles up to the first read that no placement fits:", what));
+      poll_trace(first_cycle, furthest_bad + first_cycle - 12, furthest_bad + first_cycle, kind, word, placed,
+                 request, flag);
+      fail($sformatf("%s: SWITCHED read %0b in cycle %0d, the rule gives %0b (%0d placements tried)",
+                     what, word[furthest_bad][StatusSwitched], furthest_bad + first_cycle, flag[furthest_bad],
+                     placements));
+    end else begin
+      poll_fits = 1'b1;
+      if ($test$plusargs("poll_trace")) begin
+        note($sformatf("%s: %0d placements, %0d fit", what, placements, poll_fit_count));
+        poll_trace(first_cycle, first_cycle, last_cycle, kind, word, placed, request, flag);
+      end
+    end
+
+    // Changes of MA from cycle 3 on
+    for (int c = 1; c < length; c++) begin
+      if (c + first_cycle >= 3 && placed[c] != placed[c - 1]) begin
+        poll_changes++;
+        poll_change_cycle.push_back(c + first_cycle);
+      end
+    end
+
+    // A set kept by a clear in its own cycle, from the reads alone. The flag
+    // must read 0 before the clear and 1 after it, with the same MA in the
+    // two cycles before, so that no earlier set explains the 1.
+    for (int c = 2; c + 1 < length; c++)
+      if (kind[c] == 3 && word[c][StatusSwitched] && kind[c - 1] == 1 && kind[c - 2] == 1 &&
+          kind[c + 1] == 1 && !word[c - 1][StatusSwitched] && word[c + 1][StatusSwitched] &&
+          word[c - 1][StatusModeAct] == word[c - 2][StatusModeAct])
+        poll_kept_sets++;
+
+    poll_end_valid = 1'b1;
+    poll_end_flag = word[length - 1][StatusSwitched];
+    poll_end_mode_act = word[length - 1][StatusModeAct];
+  endtask
+
+  // Counts and order that a case expects beyond the rule. Every placement
+  // that fits must give the same number of sets.
+  task automatic poll_expect(input string what, input int changes, input int sets, input bit end_flag);
+    if (!poll_fits)
+      return;
+    if (poll_changes != changes)
+      fail($sformatf("%s: MODE_ACT changed %0d times in the poll, the case needs %0d", what, poll_changes, changes));
+    else if (poll_sets != sets || poll_sets_most != sets)
+      fail($sformatf("%s: SWITCHED set %0d to %0d times, expected %0d", what, poll_sets, poll_sets_most, sets));
+    else if (sets > 0 && poll_set_cycle[poll_set_cycle.size() - 1] != poll_change_cycle[changes - 1])
+      fail($sformatf("%s: the last set, in cycle %0d, is not at the end of the last switch, in cycle %0d",
+                     what, poll_set_cycle[poll_set_cycle.size() - 1], poll_change_cycle[changes - 1]));
+    if (poll_last_status[StatusSwitched] !== end_flag)
+      fail($sformatf("%s: SWITCHED read %0b at the end of the poll, expected %0b", what,
+                     poll_last_status[StatusSwitched], end_flag));
+    if (poll_last_status[StatusModeAct] !== poll_last_status[StatusModeReq])
+      fail($sformatf("%s: switch not over at the end of the poll, STATUS 0x%08h", what, poll_last_status));
+  endtask
+
+  // Cycles from the data phase of a slot to a cycle
+  function automatic int cycles_after(int slot, int cycle);
+    return cycle - slot_cycle[slot];
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // SWITCHED cases
+  // --------------------------------------------------------------------------
+
+  localparam int SwitchPollLength = 56;
+  localparam int RequestSlot      = 4;
+
+  // Cycles from a CTRL write to the change of MA, by new mode
+  int switch_latency [2];
+
+  task automatic switch_polled(input bit mode, input string what, input bit measure = 1'b0);
+    clock_expect = 0.0;
+    poll_begin(SwitchPollLength);
+    poll_mode(RequestSlot, mode);
+    poll_run(what);
+    poll_expect(what, 1, 1, 1'b1);
+    if (measure && poll_changes == 1) begin
+      switch_latency[mode] = cycles_after(RequestSlot, poll_change_cycle[0]);
+      note($sformatf("%s: MODE_ACT read the new mode %0d cycles after the CTRL write, SWITCHED one later",
+                     what, switch_latency[mode]));
+    end
+    settle_mode(mode, what);
+  endtask
+
+  task automatic clear_polled(input string what);
+    poll_begin(8);
+    poll_clear(2);
+    poll_run(what);
+    poll_expect(what, 0, 0, 1'b0);
+  endtask
+
+  // Switch with a clear offset cycles after the request
+  task automatic clear_near_set(input bit mode, input int offset, input string what);
+    int distance;
+    clock_expect = 0.0;
+    poll_begin(SwitchPollLength);
+    poll_clear(1);
+    poll_mode(RequestSlot, mode);
+    poll_clear(RequestSlot + offset);
+    poll_run(what);
+    if (poll_fits && poll_changes == 1) begin
+      // Clear before the set, in its cycle, or after it
+      distance = cycles_after(RequestSlot + offset, poll_change_cycle[0]);
+      if (distance > 0)
+        poll_expect(what, 1, 1, 1'b1);
+      else if (distance == 0)
+        poll_expect(what, 1, 1, poll_last_status[StatusSwitched]);
+      else
+        poll_expect(what, 1, 1, 1'b0);
+    end else begin
+      poll_expect(what, 1, 1, 1'b1);
+    end
+    if (poll_kept_sets > 0) begin
+      note($sformatf("%s: set and clear in one cycle, flag stayed set", what));
+      if (mode)
+        kept_sets_lidar++;
+      else
+        kept_sets_oct++;
+    end
+    settle_mode(mode, what);
+  endtask
+
+  // Written and written back one cycle later from a steady mode. A nonzero
+  // again repeats the pair that many slots later, and again taken from
+  // return_latency of a first run places it just after the return.
+  int return_latency;
+
+  task automatic write_back_polled(input bit mode, input int again, input string what);
+    clock_expect = 0.0;
+    poll_begin(again > 0 ? 96 : 64);
+    poll_clear(1);
+    poll_mode(RequestSlot, !mode);
+    poll_mode(RequestSlot + 1, mode);
+    if (again > 0) begin
+      poll_mode(RequestSlot + again, !mode);
+      poll_mode(RequestSlot + again + 1, mode);
+    end
+    poll_run(what);
+    if (again > 0) begin
+      poll_expect(what, 4, 2, 1'b1);
+      if (poll_fits && poll_changes == 4) begin
+        if (cycles_after(RequestSlot + again, poll_change_cycle[1]) > 0)
+          fail($sformatf("%s: second request written before the return it should follow", what));
+        else
+          note($sformatf("%s: second request written %0d cycles after MODE_ACT read the return", what,
+                         -cycles_after(RequestSlot + again, poll_change_cycle[1])));
+      end
+    end else begin
+      poll_expect(what, 2, 1, 1'b1);
+      if (poll_fits && poll_changes == 2)
+        return_latency = cycles_after(RequestSlot, poll_change_cycle[1]);
+    end
+    settle_mode(mode, what);
+  endtask
+
+  // Reversed offset cycles after the request. Mid-switch, the switch ends at
+  // the old request with no set and the switch back sets once. Near the end
+  // of the switch the rule alone decides, so only the order is checked.
+  task automatic reversal_polled(input bit mode, input int offset, input string what, input bit mid = 1'b1);
+    clock_expect = 0.0;
+    poll_begin(80);
+    poll_clear(1);
+    poll_mode(RequestSlot, !mode);
+    poll_mode(RequestSlot + offset, mode);
+    poll_run(what);
+    if (mid) begin
+      poll_expect(what, 2, 1, 1'b1);
+      if (poll_fits && poll_changes == 2 && cycles_after(RequestSlot + offset, poll_change_cycle[0]) <= 0)
+        fail($sformatf("%s: reversal written after the switch ended, not during it", what));
+    end else if (poll_fits) begin
+      if (poll_changes != 2)
+        fail($sformatf("%s: MODE_ACT changed %0d times in the poll, the case needs 2", what, poll_changes));
+      else if (poll_sets_most < 1 || poll_set_cycle[poll_set_cycle.size() - 1] != poll_change_cycle[1])
+        fail($sformatf("%s: the switch back did not set SWITCHED at its end", what));
+      note($sformatf("%s: reversal %0d cycles after the request, %0d sets", what, offset, poll_sets));
+    end
+    settle_mode(mode, what);
+  endtask
+
+  // rst_n alone in a steady mode, in the middle of a poll
+  task automatic core_reset_polled(input string what, input bit end_flag);
+    bit mode;
+    mode = ctrl_value[CtrlMode];
+    poll_begin(48);
+    fork
+      begin
+        repeat (8) @(posedge hclk);
+        #3;
+        rst_n = 1'b0;
+        mark_reset(stream_pos, 1'b0, "core reset");
+        repeat (4) @(posedge hclk);
+        #1;
+        rst_n = 1'b1;
+        mark_reset_release(stream_pos, "core reset");
+      end
+    join_none
+    poll_run(what);
+    poll_expect(what, 0, 0, end_flag);
+    reg_expect(AddrStatus, 1 << StatusCoreReset, '0, {what, ", CORE_RESET after the poll"});
+    if (mode_seen != int'(mode))
+      fail($sformatf("%s: out_clk left mode %0d", what, mode));
+  endtask
+
+  // hresetn low for hold cycles, with a poll built between the two calls
+  // that starts as it rises. The fall is aligned like a poll, so that a
+  // longer hold moves the release and nothing else.
+  task automatic ahb_reset_low();
+    poll_align();
+    hresetn = 1'b0;
+    bench_enabled = 1'b0;
+    ctrl_value = '0;
+    clock_expect = 0.0;
+    poll_end_valid = 1'b0;
+  endtask
+
+  task automatic ahb_reset_release(input int hold, input string what);
+    repeat (hold) @(posedge hclk);
+    reset_rise_edge = $realtime;
+    #1;
+    hresetn = 1'b1;
+    poll_from_reset = 1'b1;
+    poll_run(what, 1'b0);
+  endtask
+
+  // hresetn in lidar, then the return to OCT. The return sets only if MA
+  // still read lidar in cycle 2.
+  task automatic ahb_reset_return(input int hold);
+    string what;
+    what = $sformatf("hresetn of %0d cycles in lidar", hold);
+    ahb_reset_low();
+    poll_begin(40);
+    ahb_reset_release(hold, what);
+    if (poll_early_mode_act == 1) begin
+      poll_expect(what, 1, 1, 1'b1);
+      if (poll_changes == 1 && poll_change_cycle[0] == 3)
+        return_at_cycle_3++;
+      else
+        return_after_cycle_3++;
+    end else begin
+      poll_expect(what, 0, 0, 1'b0);
+      return_by_cycle_2++;
+    end
+    note($sformatf("%s: MA read %0d in cycle 2, %0d set", what, poll_early_mode_act, poll_sets));
+    settle_mode(1'b0, what);
+  endtask
+
+  // hresetn in lidar with CTRL.MODE = 1 written in the first cycle after it
+  // rises. The zero reads of MA set nothing, the way back to lidar sets once.
+  task automatic ahb_reset_rewrite(input int hold);
+    string what;
+    int    changes;
+    what = $sformatf("hresetn of %0d cycles in lidar, MODE = 1 written at once", hold);
+    ahb_reset_low();
+    poll_begin(80);
+    poll_mode(0, 1'b1);
+    ahb_reset_release(hold, what);
+    changes = poll_early_mode_act == 1 ? 2 : 1;
+    poll_expect(what, changes, 1, 1'b1);
+    if (poll_early_mode_act == 1)
+      rewrite_round_trips++;
+    note($sformatf("%s: MA read %0d in cycle 2, %0d changes, %0d set", what, poll_early_mode_act, poll_changes,
+                   poll_sets));
+    settle_mode(1'b1, what);
+  endtask
+
+  // Second part of the switch run
+
+  task automatic test_switched();
+    logic [31:0] data;
+    bit          found;
+    int          latency;
+
+    // Power-on from the stopped OCT state that test_switch leaves. The case
+    // and coefficients stay loaded.
+    power_on_reset(200.0);
+
+    // Steady OCT after power-on
+    poll_begin(8);
+    poll_run("steady OCT after power-on");
+    poll_expect("steady OCT after power-on", 0, 0, 1'b0);
+
+    // Switch each way, then clear
+    switch_polled(1'b1, "switch OCT to lidar", 1'b1);
+    clear_polled("clear after the switch to lidar");
+    switch_polled(1'b0, "switch lidar to OCT", 1'b1);
+    clear_polled("clear after the switch to OCT");
+
+    // Clear around the set. With the same phase and state the mux takes the
+    // same cycles, so the measured latency places a clear in the set cycle
+    // and the offsets either side cover the others. Only the reads can show
+    // the clear in the set cycle, so offsets are tried until one shows it.
+    for (int direction = 0; direction < 2; direction++) begin
+      bit mode;
+      mode = direction == 0;
+      found = 1'b0;
+      for (int k = 0; k < 7 && !(found && k >= 3); k++) begin
+        int offset;
+        offset = switch_latency[mode] + (k == 0 ? 0 : (k % 2 ? (k + 1) / 2 : -(k / 2)));
+        if (offset < 1)
+          continue;
+        if (ctrl_value[CtrlMode] == mode)
+          switch_polled(!mode, $sformatf("switch back before the clear at offset %0d", offset));
+        clear_near_set(mode, offset, $sformatf("clear %0d cycles after the request for %s", offset,
+                                               mode ? "lidar" : "OCT"));
+        found = mode ? kept_sets_lidar > 0 : kept_sets_oct > 0;
+      end
+      if (!found)
+        fail($sformatf("no offset showed SWITCHED kept by a clear in the cycle of its set (switch to %s)",
+                       mode ? "lidar" : "OCT"));
+    end
+
+    // Writes that do not clear: 0 to STATUS, the other STATUS bits, and bit
+    // 10 to other registers. STEP is rewritten before the sweeps.
+    if (poll_end_flag == 1'b0)
+      switch_polled(!ctrl_value[CtrlMode], "switch before the writes of 0");
+    poll_begin(16);
+    poll_status_write(2, '0);
+    poll_status_write(5, ~SwitchedBit);
+    poll_status_write(6, 32'h0000_001F);
+    bus_put(7, 1'b1, AddrStep, SwitchedBit);
+    bus_put(8, 1'b1, AddrCtrl, ctrl_value | SwitchedBit);
+    poll_clear(11);
+    poll_clear(13);
+    poll_run("writes of 0 to bit 10, then clears");
+    poll_expect("writes of 0 to bit 10, then clears", 0, 0, 1'b0);
+    if (poll_fits && (!bus_rdata_q[10][StatusSwitched] || bus_rdata_q[12][StatusSwitched]))
+      fail($sformatf("writes of 0 to bit 10: SWITCHED read %0b before the clear and %0b after it",
+                     bus_rdata_q[10][StatusSwitched], bus_rdata_q[12][StatusSwitched]));
+
+    // Write-back in steady state and just after a return
+    if (ctrl_value[CtrlMode] != 1'b0)
+      switch_polled(1'b0, "switch to OCT before the write-backs");
+    write_back_polled(1'b0, 0, "write-back from OCT");
+    latency = return_latency;
+    write_back_polled(1'b0, latency + 1, "write-back from OCT just after its return");
+    write_back_polled(1'b0, latency + 2, "write-back from OCT a cycle later after its return");
+    switch_polled(1'b1, "switch to lidar before the write-backs");
+    write_back_polled(1'b1, 0, "write-back from lidar");
+    latency = return_latency;
+    write_back_polled(1'b1, latency + 1, "write-back from lidar just after its return");
+
+    // Reversal mid-switch and at its end
+    reversal_polled(1'b1, switch_latency[0] / 2, "reversal mid-switch from lidar");
+    switch_polled(1'b0, "switch to OCT before the reversal");
+    reversal_polled(1'b0, switch_latency[1] / 2, "reversal mid-switch from OCT");
+    for (int delta = -1; delta <= 0; delta++)
+      reversal_polled(1'b0, switch_latency[1] + delta,
+                      $sformatf("reversal at the end of the switch, offset %0d", switch_latency[1] + delta), 1'b0);
+
+    // rst_n alone in each mode
+    clear_polled("clear before rst_n in OCT");
+    core_reset_polled("rst_n alone in OCT", 1'b0);
+    switch_polled(1'b1, "switch to lidar before rst_n");
+    core_reset_polled("rst_n alone in lidar, SWITCHED set", 1'b1);
+    clear_polled("clear before rst_n in lidar");
+    core_reset_polled("rst_n alone in lidar", 1'b0);
+    write_back_polled(1'b1, 0, "write-back from lidar before hresetn");
+
+    // Short hresetn in lidar with MODE = 1 written at once. The flag is set
+    // before each reset, so the first reads also show the clear.
+    for (int hold = 1; hold <= 3; hold++) begin
+      reg_read(AddrStatus, data);
+      if (!data[StatusSwitched])
+        fail($sformatf("SWITCHED read 0 before the hresetn of %0d cycles", hold));
+      ahb_reset_rewrite(hold);
+    end
+    if (rewrite_round_trips == 0)
+      fail("MODE_ACT never read lidar in cycle 2 after hresetn with CTRL.MODE = 1, so the zero reads were not tried");
+
+    // First cycle after hresetn: a STEP write, STATUS in cycle 2, where
+    // SWITCHED must read 0 (it was set before), then STEP and CTRL
+    reg_read(AddrStatus, data);
+    if (!data[StatusSwitched])
+      fail("first-cycle access: SWITCHED read 0 before hresetn");
+    ahb_reset_low();
+    poll_begin(40);
+    bus_put(0, 1'b1, AddrStep, 32'h8123_4567);
+    bus_put(2, 1'b0, AddrStep);
+    bus_put(3, 1'b0, AddrCtrl);
+    ahb_reset_release(1, "first-cycle access after hresetn");
+    if (bus_rdata_q[2] !== 32'h0123_4567 || bus_rdata_q[3] !== '0)
+      fail($sformatf("first-cycle access after hresetn: STEP read 0x%08h, CTRL 0x%08h",
+                     bus_rdata_q[2], bus_rdata_q[3]));
+    if (bus_rdata_q[1][StatusSwitched] !== 1'b0)
+      fail($sformatf("first-cycle access after hresetn: STATUS 0x%08h in cycle 2, SWITCHED not cleared",
+                     bus_rdata_q[1]));
+    settle_mode(1'b0, "first-cycle access after hresetn");
+
+    // hresetn in lidar of growing length, return to OCT
+    for (int hold = 1; hold <= 10; hold++) begin
+      switch_polled(1'b1, $sformatf("switch to lidar before hresetn of %0d cycles", hold));
+      ahb_reset_return(hold);
+    end
+    if (return_by_cycle_2 == 0 || return_at_cycle_3 == 0 || return_after_cycle_3 == 0)
+      fail($sformatf("hresetn lengths gave %0d returns by cycle 2, %0d at cycle 3 and %0d later, need each",
+                     return_by_cycle_2, return_at_cycle_3, return_after_cycle_3));
+
+    // Long hresetn in lidar, return over inside it
+    switch_polled(1'b1, "switch to lidar before the long hresetn");
+    ahb_reset_low();
+    poll_begin(40);
+    poll_clear(6);
+    repeat (19) @(posedge hclk);
+    if (mode_seen != 0 || $realtime - mode_change_time < 150.0)
+      fail("out_clk had not returned to OCT well inside the long hresetn");
+    ahb_reset_release(1, "long hresetn in lidar");
+    poll_expect("long hresetn in lidar", 0, 0, 1'b0);
+    if (poll_early_mode_act != 0)
+      fail("long hresetn in lidar: MODE_ACT read lidar in cycle 2");
+    settle_mode(1'b0, "long hresetn in lidar");
+
+    note($sformatf("sets kept by a clear in their cycle: %0d to lidar, %0d to OCT", kept_sets_lidar, kept_sets_oct));
+    note($sformatf("after hresetn in lidar: %0d round trips, returns %0d by cycle 2, %0d at cycle 3, %0d later",
+                   rewrite_round_trips, return_by_cycle_2, return_at_cycle_3, return_after_cycle_3));
+
+    // Sweeps on settings applied after the last hresetn
+    write_settings(0, 1'b1);
+    begin_sweeps();
+    wait_sweeps(2);
+    final_stop("after the SWITCHED cases");
+  endtask
