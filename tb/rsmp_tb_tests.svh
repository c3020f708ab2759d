// ============================================================================
// rsmp_tb_tests.svh
// Test sequences of the antigua_rsmp testbench
// ============================================================================

  localparam string CaseWorkload  = "workload";
  localparam string CaseShort     = "short";
  localparam string CaseOverrun   = "overrun";
  localparam string CaseApply     = "apply";
  localparam string CaseStart     = "start0";
  localparam string CaseFalling   = "falling";
  localparam string CaseAmplitude = "amplitude";

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------

  // Word n of the first set in use, counted over both RAMs
  function automatic int loaded_word(int n);
    return (n / 64) * 256 + 64 * int'(setting(0, 4) & 3) + n % 64;
  endfunction

  function automatic real mode_period(bit mode);
    return mode ? LidPeriod : oct_period;
  endfunction

  task automatic wait_clock_mode(input bit mode, input string what);
    realtime limit;
    limit = $realtime + 3000.0;
    while (mode_seen != int'(mode)) begin
      #5;
      if ($realtime > limit) begin
        fail($sformatf("%s: out_clk never ran at the %s period", what, mode ? "lidar" : "OCT"));
        return;
      end
    end
  endtask

  // Waits until STATUS and out_clk agree on the mode and no switch has
  // happened for a while, then judges every out_clk period again
  task automatic settle_mode(input bit mode, input string what);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + 5000.0;
    forever begin
      reg_read(AddrStatus, status);
      if (status[StatusModeReq] == mode && status[StatusModeAct] == mode && mode_seen == int'(mode) &&
          $realtime - mode_change_time > 400.0 && $realtime - clock_last_rise < 2.0 * LidPeriod)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: mode %0d not settled, STATUS 0x%08h", what, mode, status));
        break;
      end
    end
    clock_expect = mode_period(mode);
  endtask

  // Power-on at time zero. Output judging starts once rst_n has had time to
  // act, because the gate-level runs start from random flop states.
  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    #60;
    judge_outputs = 1'b1;
    #140;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    bus_judge = 1'b1;
    wait_clock_mode(1'b0, "power-on");
    wait_cycles(4);
    clock_expect = oct_period;
    clock_judge = 1'b1;
  endtask

  // Both resets together, at whatever phase the caller has reached
  task automatic power_on_reset(input real hold_ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    bench_enabled = 1'b0;
    clock_expect = 0.0;
    mark_reset(stream_pos, 1'b1, "power-on");
    ctrl_value = '0;
    #(hold_ns);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    mark_reset_release(stream_pos, "power-on");
    settle_mode(1'b0, "power-on");
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
    reg_expect(AddrCtrl, '1, '0, "CTRL after power-on");
  endtask

  task automatic write_settings(input int record, input bit apply);
    logic [31:0] value;
    reg_write(AddrStep, setting(record, 1));
    reg_write(AddrStart, setting(record, 2));
    reg_write(AddrPoints, setting(record, 3));
    value = ctrl_value;
    value[3:2] = setting(record, 4)[1:0];
    ctrl_write(value);
    if (apply)
      reg_write(AddrCtrl, ctrl_value | (1 << CtrlApply));
  endtask

  task automatic switch_mode(input bit mode);
    clock_expect = 0.0;
    set_mode(mode);
    settle_mode(mode, "mode switch");
  endtask

  // CTRL.MODE = 0 from a settled lidar mode, with its lidar edges counted
  task automatic request_oct();
    set_mode(1'b0);
    watch_oct_request(bus_last_edge);
  endtask

  // Enable with the stream restarted, so that sample 0 is the first one
  // counted after the rising enable
  task automatic begin_sweeps();
    set_enable(1'b1);
    bench_enabled = 1'b1;
    stream_restart = 1'b1;
    wait (!stream_restart);
    checker_restart();
    mark_resume(0, "enable");
  endtask

  // Enable in mid-stream at a point where the warm-up ends clear of any flag
  task automatic enable_when_quiet();
    int count = 0;
    while (!quiet(stream_pos + 16, stream_pos + 60)) begin
      @(posedge out_clk);
      #2;
      count++;
      if (count > 20000) begin
        fail("no quiet point to enable at");
        return;
      end
    end
    set_enable(1'b1);
    bench_enabled = 1'b1;
    mark_resume(stream_pos, "enable");
  endtask

  // Enables again, from a new pass of the stream when too little is left
  task automatic resume_sweeps();
    if (stream_pos + 1500 > stream_length)
      begin_sweeps();
    else
      enable_when_quiet();
  endtask

  task automatic stop_sweeps();
    set_enable(1'b0);
    bench_enabled = 1'b0;
    mark_stop(stream_pos, "stop");
  endtask

  task automatic bring_up(input string name, input bit lidar);
    start_up();
    load_case(name);
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
    coef_load(sets_used);
    write_settings(0, 1'b1);
    if (lidar)
      switch_mode(1'b1);
    begin_sweeps();
  endtask

  // Waits until a compared sweep has sent some pairs and no flag lies
  // within lead samples before or trail samples after the present index
  task automatic wait_mid_sweep(input int lead, input int trail, input int min_pairs);
    int count = 0;
    forever begin
      @(posedge out_clk);
      #2;
      if (out_open && check_pairs >= min_pairs && quiet(stream_pos - lead, stream_pos + trail))
        return;
      count++;
      if (count > 30000 || stream_pos > stream_length) begin
        fail("stream ran out before a quiet point in a sweep");
        $display("BENCH FAIL");
        $finish;
        return;
      end
    end
  endtask

  task automatic wait_sweeps(input int count);
    int target;
    int cycles = 0;
    target = sweeps_completed + count;
    while (sweeps_completed < target) begin
      @(posedge out_clk);
      cycles++;
      if (cycles > 4000 * count || stream_pos > stream_length) begin
        fail($sformatf("%0d of %0d sweeps completed", count - (target - sweeps_completed), count));
        return;
      end
    end
  endtask

  // Stop, and check that every sweep due so far has been seen
  task automatic final_stop(input string what);
    stop_sweeps();
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, what);
    wait_cycles(100);
    check_complete(what);
  endtask

  task automatic finish_stream();
    wait_index(stream_length + 150);
    check_complete("end of stream");
  endtask

  task automatic expect_short_flag(input string what);
    logic expected;
    expected = 1'b0;
    for (int r = 0; r < record_total; r++)
      if (record_flags(r) == 2'b01)
        expected = 1'b1;
    reg_expect(AddrStatus, 1 << StatusShort, int'(expected) << StatusShort, what);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    longint cycles;
    int     sets;

    bring_up(CaseWorkload, 1'b0);
    finish_stream();
    expect_short_flag("STATUS.SHORT after the workload");

    // Input sets up to the first sweep that failed reached the output
    cycles = lap_last_cycle - lap_first_cycle + 1;
    sets = stream_length;
    if (first_failed_group >= 0)
      sets = group_start[first_failed_group];
    $display("FIGURE samples_per_cycle %.4f", real'(sets) / real'(cycles));
    $display("FIGURE cycles %0d", cycles);
  endtask

  // --------------------------------------------------------------------------
  // lidar
  // --------------------------------------------------------------------------

  task automatic test_lidar();
    bring_up(CaseWorkload, 1'b1);
    finish_stream();
    reg_expect(AddrStatus, (1 << StatusModeReq) | (1 << StatusModeAct),
               (1 << StatusModeReq) | (1 << StatusModeAct), "lidar mode at the end");
  endtask

  // --------------------------------------------------------------------------
  // switch
  // --------------------------------------------------------------------------

  // A switch is taken to be under way once out_clk has missed an edge
  task automatic wait_switch_started(input real period, input string what);
    realtime limit;
    limit = $realtime + 2000.0;
    while ($realtime - clock_last_rise < period + 1.0) begin
      #1;
      if ($realtime > limit) begin
        fail($sformatf("%s: out_clk never paused", what));
        return;
      end
    end
  endtask

  task automatic switch_mid_sweep(input bit mode);
    logic [31:0] status;
    wait_mid_sweep(60, 100, 5);
    clock_expect = 0.0;
    if (mode)
      set_mode(1'b1);
    else
      request_oct();
    reg_read(AddrStatus, status);
    if (status[StatusModeReq] !== mode || status[StatusModeAct] !== !mode)
      fail($sformatf("STATUS 0x%08h just after the request for mode %0d", status, mode));
    settle_mode(mode, "mode switch");
    note($sformatf("switched to %s mid-sweep", mode ? "lidar" : "OCT"));
  endtask

  task automatic test_switch();
    int      lidar_before;
    int      oct_before;
    int      changes_before;
    realtime reversal_time;

    bring_up(CaseShort, 1'b0);

    // Both ways mid-sweep
    switch_mid_sweep(1'b1);
    switch_mid_sweep(1'b0);

    // Reversal by two writes one hclk cycle apart
    wait_mid_sweep(60, 140, 5);
    clock_expect = 0.0;
    bus_lock();
    bus_count = 2;
    bus_write_q[0] = 1'b1;
    bus_addr_q[0]  = AddrCtrl;
    bus_wdata_q[0] = ctrl_value | (1 << CtrlMode);
    bus_size_q[0]  = 3'd2;
    bus_write_q[1] = 1'b1;
    bus_addr_q[1]  = AddrCtrl;
    bus_wdata_q[1] = ctrl_value;
    bus_size_q[1]  = 3'd2;
    bus_run();
    bus_unlock();
    if (bus_error_q[0] || bus_error_q[1])
      fail("CTRL writes of the quick reversal got ERROR");
    #1000;
    settle_mode(1'b0, "quick reversal");
    note("quick reversal done");

    // Reversal by a write once the OCT leg has closed
    wait_mid_sweep(60, 140, 5);
    clock_expect = 0.0;
    lidar_before = lid_cycles;
    set_mode(1'b1);
    wait_switch_started(oct_period, "reversal by CTRL.MODE");
    set_mode(1'b0);
    reg_expect(AddrStatus, 1 << StatusModeReq, '0, "MODE_REQ after the reversal");
    #500;
    settle_mode(1'b0, "reversal by CTRL.MODE");
    if (lid_cycles == lidar_before)
      fail("the reversal did not let the switch to lidar finish first");
    note($sformatf("reversal by CTRL.MODE done, %0d lidar cycles between", lid_cycles - lidar_before));

    // Reversal by hresetn, which also clears EN
    wait_mid_sweep(60, 140, 5);
    clock_expect = 0.0;
    lidar_before = lid_cycles;
    set_mode(1'b1);
    wait_switch_started(oct_period, "reversal by hresetn");
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    bench_enabled = 1'b0;
    ctrl_value = '0;
    mark_stop(stream_pos, "AHB reset");
    reversal_time = $realtime;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    reg_expect(AddrCtrl, '1, '0, "CTRL after hresetn");
    #500;
    settle_mode(1'b0, "reversal by hresetn");
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after hresetn");
    if (lid_cycles == lidar_before)
      fail("the reversal by hresetn did not let the switch to lidar finish first");
    if (last_bare_end_time < reversal_time)
      fail("the sweep cut by hresetn was not closed");

    // Settings were reset with the registers
    write_settings(0, 1'b1);
    resume_sweeps();
    wait_sweeps(2);

    // Reversal from lidar, written while the OCT leg opens
    switch_mid_sweep(1'b1);
    wait_mid_sweep(60, 140, 5);
    clock_expect = 0.0;
    oct_before = oct_cycles;
    changes_before = mode_changes;
    reversal_time = $realtime;
    request_oct();
    wait_switch_started(LidPeriod, "reversal from lidar");
    set_mode(1'b1);
    #500;
    settle_mode(1'b1, "reversal from lidar");
    if (last_bare_end_time < reversal_time)
      fail("the sweep open at the reversal from lidar was not closed");
    if (mode_changes - changes_before != 2)
      fail($sformatf("%0d mode changes on out_clk for the reversal from lidar, expected 2",
                     mode_changes - changes_before));
    if (oct_cycles - oct_before < 3)
      fail($sformatf("%0d OCT periods on out_clk between the two switches, expected at least 3",
                     oct_cycles - oct_before));
    note($sformatf("reversal from lidar done, %0d OCT periods between", oct_cycles - oct_before));

    wait_sweeps(1);
    final_stop("after the switches");

    // Requests for OCT mode at four hclk offsets from the lidar leg's
    // opening, each long after its first four edges
    for (int offset = 0; offset < 4; offset++) begin
      switch_mode(1'b1);
      repeat (offset) @(posedge hclk);
      clock_expect = 0.0;
      request_oct();
      settle_mode(1'b0, "request for OCT mode");
    end
    if (oct_requests_checked != 6)
      fail($sformatf("%0d requests for OCT mode counted on out_clk, expected 6", oct_requests_checked));
    note($sformatf("%0d switches seen on out_clk, shortest phase %.3f ns, at most %0d lidar edges after a request",
                   mode_changes, shortest_phase, oct_request_most));
  endtask

  // --------------------------------------------------------------------------
  // core_reset
  // --------------------------------------------------------------------------

  logic [31:0] fork_rdata;
  bit          fork_error;
  bit          fork_done;

  // rst_n alone mid-sweep, with register accesses in the first hclk cycle
  // after it rises
  task automatic core_reset_mid_sweep(input bit mode);
    logic [31:0] status;
    logic [31:0] step;
    int          count;

    reg_write(AddrStatus, 1 << StatusShort);
    wait_mid_sweep(60, 80, 5);
    rst_n = 1'b0;
    mark_reset(stream_pos, 1'b0, "core reset");
    if (!reset_end_pending)
      fail("bench: core reset was not taken with a sweep open");

    // CORE_RESET seen, coefficients refused, mux untouched
    wait_status(1 << StatusCoreReset, 1 << StatusCoreReset, 500.0, "CORE_RESET during rst_n");
    expect_error(1'b0, coef_addr(loaded_word(5)), '0, 3'd2, "coefficient read during core reset");
    reg_expect(AddrStatus, (1 << StatusModeAct) | (1 << StatusModeReq),
               (int'(mode) << StatusModeAct) | (int'(mode) << StatusModeReq), "mode during core reset");

    // Release where the warm-up ends clear of any flag
    count = 0;
    while (!quiet(stream_pos + 20, stream_pos + 60) && count < 5000) begin
      @(posedge out_clk);
      #2;
      count++;
    end
    step = setting(0, 1);
    bus_lock();
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    mark_reset_release(stream_pos, "core reset");
    bus_count = 3;
    bus_write_q[0] = 1'b1;
    bus_addr_q[0]  = AddrStep;
    bus_wdata_q[0] = step ^ 32'h0000_5A5A;
    bus_size_q[0]  = 3'd2;
    bus_write_q[1] = 1'b0;
    bus_addr_q[1]  = AddrStep;
    bus_size_q[1]  = 3'd2;
    bus_write_q[2] = 1'b1;
    bus_addr_q[2]  = AddrStep;
    bus_wdata_q[2] = step;
    bus_size_q[2]  = 3'd2;
    bus_run(1'b1);
    bus_unlock();
    if (bus_error_q[0] || bus_error_q[1] || bus_error_q[2])
      fail("register access right after rst_n got ERROR");
    if (bus_rdata_q[1] !== ((step ^ 32'h0000_5A5A) & 32'h7FFF_FFFF))
      fail($sformatf("STEP read 0x%08h right after rst_n", bus_rdata_q[1]));

    // Applied settings go back to the core
    wait_status(1 << StatusCoreReset, '0, 500.0, "CORE_RESET after rst_n");
    reg_read(AddrStatus, status);
    if (!status[StatusApplyPending])
      fail($sformatf("STATUS 0x%08h: no settings transfer after the core reset", status));
    wait_status(1 << StatusShort, 1 << StatusShort, 1000.0, "SHORT after a sweep was cut by rst_n");
    reg_write(AddrStatus, 1 << StatusShort);
    wait_status(1 << StatusApplyPending, '0, 30000.0, "settings taken after the core reset");
    note($sformatf("core reset in %s mode done", mode ? "lidar" : "OCT"));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int          start_count;
    realtime     rise_time;

    bring_up(CaseShort, 1'b1);
    core_reset_mid_sweep(1'b1);
    switch_mid_sweep(1'b0);
    core_reset_mid_sweep(1'b0);

    // Coefficient read cut by rst_n while it waits
    wait_mid_sweep(60, 100, 3);
    stop_sweeps();
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop before the coefficient read");
    start_count = bus_wait_count;
    fork_done = 1'b0;
    fork
      begin
        bus_access(1'b0, coef_addr(loaded_word(7)), '0, 3'd2, fork_rdata, fork_error);
        fork_done = 1'b1;
      end
    join_none
    while (bus_wait_count == start_count && !fork_done)
      #1;
    if (fork_done) begin
      fail("coefficient read took no wait state");
    end else begin
      rst_n = 1'b0;
      mark_reset(stream_pos, 1'b0, "core reset");
    end
    wait (fork_done);
    if (!fork_error)
      fail("coefficient read waiting when rst_n fell ended with OKAY");
    expect_error(1'b0, coef_addr(loaded_word(8)), '0, 3'd2, "coefficient read during core reset");
    expect_error(1'b1, coef_addr(loaded_word(8)), 32'h1234_5678, 3'd2, "coefficient write during core reset");
    reg_expect(AddrCtrl, '1, ctrl_value, "CTRL during core reset");

    // First cycle after rst_n rises: registers work, coefficients do not yet
    bus_lock();
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    rise_time = $realtime;
    mark_reset_release(stream_pos, "core reset");
    bus_count = 2;
    bus_write_q[0] = 1'b0;
    bus_addr_q[0]  = AddrCtrl;
    bus_size_q[0]  = 3'd2;
    bus_write_q[1] = 1'b0;
    bus_addr_q[1]  = coef_addr(loaded_word(7));
    bus_size_q[1]  = 3'd2;
    bus_run(1'b1);
    bus_unlock();
    if (bus_error_q[0] || bus_rdata_q[0] !== ctrl_value)
      fail($sformatf("CTRL read right after rst_n: 0x%08h, error %0b", bus_rdata_q[0], bus_error_q[0]));
    if (!bus_error_q[1])
      fail("coefficient read right after rst_n completed with OKAY");

    // CORE_RESET falls within two clk_core and three hclk cycles of the release
    wait_status(1 << StatusCoreReset, '0, 1000.0, "CORE_RESET after rst_n");
    if ($realtime - rise_time > 4 * LidPeriod + 5 * HclkPeriod)
      fail($sformatf("CORE_RESET read 0 only %.1f ns after rst_n rose", $realtime - rise_time));
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after the core reset");
    reg_read(coef_addr(loaded_word(7)), data);
    if (data !== coef_mem[loaded_word(7)])
      fail($sformatf("coefficient word %0d read 0x%08h after the core reset", loaded_word(7), data));
    reg_read(coef_addr(loaded_word(8)), data);
    if (data !== coef_mem[loaded_word(8)])
      fail($sformatf("coefficient write during core reset reached the RAM (0x%08h)", data));

    // Later sweeps run on the reloaded settings without a new APPLY
    resume_sweeps();
    wait_sweeps(2);
    final_stop("after the core resets");
  endtask

  // --------------------------------------------------------------------------
  // ahb_reset
  // --------------------------------------------------------------------------

  bit traffic_stop;

  task automatic test_ahb_reset();
    logic [31:0] data;
    realtime     reset_time;
    int          start_count;
    int          word;

    bring_up(CaseShort, 1'b1);

    // Status reads in the background, cut by hresetn in a data phase
    wait_mid_sweep(60, 140, 5);
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop)
          reg_read(AddrStatus, data);
      end
    join_none
    repeat (5) @(posedge hclk);
    #5;
    hresetn = 1'b0;
    traffic_stop = 1'b1;
    reset_time = $realtime;
    bench_enabled = 1'b0;
    ctrl_value = '0;
    clock_expect = 0.0;
    mark_stop(stream_pos, "AHB reset");
    repeat (3) @(posedge hclk);
    wait (!bus_busy);

    // Write and read in the first cycle after the release
    bus_lock();
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    bus_count = 4;
    bus_write_q[0] = 1'b1;
    bus_addr_q[0]  = AddrStart;
    bus_wdata_q[0] = 32'hC3C3_1234;
    bus_size_q[0]  = 3'd2;
    bus_write_q[1] = 1'b0;
    bus_addr_q[1]  = AddrStart;
    bus_size_q[1]  = 3'd2;
    bus_write_q[2] = 1'b0;
    bus_addr_q[2]  = AddrCtrl;
    bus_size_q[2]  = 3'd2;
    bus_write_q[3] = 1'b0;
    bus_addr_q[3]  = AddrStep;
    bus_size_q[3]  = 3'd2;
    bus_run(1'b1);
    bus_unlock();
    for (int i = 0; i < 4; i++)
      if (bus_error_q[i])
        fail($sformatf("transfer %0d right after hresetn got ERROR", i));
    if (bus_rdata_q[1] !== 32'h43C3_1234)
      fail($sformatf("START read 0x%08h right after hresetn", bus_rdata_q[1]));
    if (bus_rdata_q[2] !== '0 || bus_rdata_q[3] !== '0)
      fail($sformatf("CTRL 0x%08h and STEP 0x%08h after hresetn", bus_rdata_q[2], bus_rdata_q[3]));

    // Core stops after a bare end, and the mux returns to OCT
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after hresetn");
    settle_mode(1'b0, "after hresetn");
    if (last_bare_end_time < reset_time || last_bare_end_time > $realtime)
      fail("the sweep stopped by hresetn was not closed before STOPPED");

    // Coefficient write dropped by hresetn while it waits
    word = loaded_word(100);
    start_count = bus_wait_count;
    fork_done = 1'b0;
    fork
      begin
        bus_access(1'b1, coef_addr(word), ~coef_mem[word], 3'd2, fork_rdata, fork_error);
        fork_done = 1'b1;
      end
    join_none
    while (bus_wait_count == start_count && !fork_done)
      #1;
    if (fork_done)
      fail("coefficient write took no wait state");
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    wait (fork_done);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after the second hresetn");
    reg_read(coef_addr(word), data);
    if (data !== coef_mem[word] && data !== ~coef_mem[word])
      fail($sformatf("coefficient word %0d read 0x%08h after a dropped write", word, data));
    reg_write(coef_addr(word), coef_mem[word]);
    reg_read(coef_addr(word), data);
    if (data !== coef_mem[word])
      fail($sformatf("coefficient word %0d read 0x%08h after rewriting it", word, data));

    // Settings were reset, so the sweeps start over in OCT mode
    write_settings(0, 1'b1);
    resume_sweeps();
    wait_sweeps(2);
    final_stop("after the AHB resets");
  endtask

  // --------------------------------------------------------------------------
  // registers
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [11:0] holes [5];
    realtime     stop_time;
    int          probe;

    start_up();
    load_case(CaseShort);

    // Reset values
    wait_status('1, 1 << StatusStopped, 3000.0, "STATUS reset value");
    reg_expect(AddrCtrl, '1, '0, "CTRL reset value");
    reg_expect(AddrStep, '1, '0, "STEP reset value");
    reg_expect(AddrStart, '1, '0, "START reset value");
    reg_expect(AddrPoints, '1, '0, "POINTS reset value");

    // Read-back
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(AddrStep, patterns[i]);
      reg_write(AddrStart, ~patterns[i]);
      reg_write(AddrPoints, patterns[i] ^ 32'h0F0F_0F0F);
      reg_write(AddrCtrl, patterns[i] & 32'hFFFF_FEFC);
      reg_expect(AddrStep, '1, patterns[i] & 32'h7FFF_FFFF, "STEP read-back");
      reg_expect(AddrStart, '1, ~patterns[i] & 32'h7FFF_FFFF, "START read-back");
      reg_expect(AddrPoints, '1, (patterns[i] ^ 32'h0F0F_0F0F) & 32'h0000_FFFF, "POINTS read-back");
      reg_expect(AddrCtrl, '1, patterns[i] & 32'h0000_000C, "CTRL read-back");
    end
    reg_write(AddrCtrl, '0);

    // RAZ/WI hole
    holes = '{12'h014, 12'h018, 12'h100, 12'h400, 12'h7FC};
    reg_write(AddrStep, 32'h0000_1111);
    foreach (holes[i]) begin
      reg_write(holes[i], 32'hFFFF_FFFF);
      reg_expect(holes[i], '1, '0, "RAZ/WI hole");
    end
    reg_expect(AddrStep, '1, 32'h0000_1111, "STEP after writes to the hole");
    reg_expect(AddrCtrl, '1, '0, "CTRL after writes to the hole");
    reg_expect(AddrStatus, '1, 1 << StatusStopped, "STATUS after writes to the hole");

    // Transfers narrower or wider than a word
    expect_error(1'b1, AddrStep, 32'h0000_2222, 3'd0, "byte write");
    expect_error(1'b1, AddrStep, 32'h0000_2222, 3'd1, "halfword write");
    expect_error(1'b1, AddrStep, 32'h0000_2222, 3'd3, "doubleword write");
    expect_error(1'b0, AddrStep, '0, 3'd0, "byte read");
    expect_error(1'b0, AddrStatus, '0, 3'd1, "halfword read");
    expect_error(1'b0, coef_addr(3), '0, 3'd0, "byte coefficient read");
    reg_expect(AddrStep, '1, 32'h0000_1111, "STEP after refused writes");

    // STATUS ignores writes to its read-only bits
    reg_write(AddrStatus, 32'h0000_001F);
    reg_expect(AddrStatus, '1, 1 << StatusStopped, "STATUS after a write of ones");

    // APPLY, and APPLY refused while pending
    coef_load(sets_used);
    write_settings(0, 1'b1);
    reg_expect(AddrCtrl, '1, ctrl_value, "CTRL after APPLY");
    reg_expect(AddrStatus, '1, (1 << StatusStopped) | (1 << StatusApplyPending), "STATUS after APPLY");
    expect_error(1'b1, AddrCtrl, ctrl_value ^ 32'h0000_010C, 3'd2, "APPLY while APPLY_PENDING");
    reg_expect(AddrCtrl, '1, ctrl_value, "CTRL after a refused APPLY");
    reg_expect(AddrStep, '1, setting(0, 1), "STEP after a refused APPLY");

    // Running: coefficient access refused
    begin_sweeps();
    wait_status(1 << StatusStopped, '0, 3000.0, "STOPPED clear while running");
    probe = 256 + 64 * int'(setting(0, 4) & 3) + 2;
    expect_error(1'b0, coef_addr(probe), '0, 3'd2, "coefficient read while running");
    expect_error(1'b1, coef_addr(probe), ~coef_mem[probe], 3'd2, "coefficient write while running");
    wait_status(1 << StatusApplyPending, '0, 30000.0, "settings taken at the first sweep");

    // Stop mid-sweep: a bare end, then STOPPED
    wait_mid_sweep(60, 30, 10);
    stop_time = $realtime;
    stop_sweeps();
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "STOPPED after EN = 0");
    if (last_bare_end_time < stop_time)
      fail("no bare out_sweep_end before STOPPED was set");
    reg_expect(AddrStatus, (1 << StatusShort) | (1 << StatusOverrun), 1 << StatusShort,
               "STATUS after the stop");

    // W1C
    reg_write(AddrStatus, '0);
    reg_expect(AddrStatus, 1 << StatusShort, 1 << StatusShort, "SHORT after writing 0");
    reg_write(AddrStatus, 1 << StatusShort);
    reg_expect(AddrStatus, '1, 1 << StatusStopped, "STATUS after clearing SHORT");

    // Whole coefficient window while stopped
    reg_read(coef_addr(probe), data);
    if (data !== coef_mem[probe])
      fail($sformatf("coefficient write while running reached the RAM (0x%08h)", data));

    // Coefficient accesses taken in the last cycle of an ERROR response
    bus_lock();
    bus_count = 4;
    bus_write_q[0] = 1'b0;
    bus_addr_q[0]  = AddrStep;
    bus_size_q[0]  = 3'd0;
    bus_write_q[1] = 1'b0;
    bus_addr_q[1]  = coef_addr(probe);
    bus_size_q[1]  = 3'd2;
    bus_write_q[2] = 1'b1;
    bus_addr_q[2]  = AddrStep;
    bus_wdata_q[2] = '0;
    bus_size_q[2]  = 3'd1;
    bus_write_q[3] = 1'b1;
    bus_addr_q[3]  = coef_addr(probe);
    bus_wdata_q[3] = ~coef_mem[probe];
    bus_size_q[3]  = 3'd2;
    bus_run();
    bus_unlock();
    if (!bus_error_q[0] || bus_error_q[1] || !bus_error_q[2] || bus_error_q[3])
      fail($sformatf("responses %0b%0b%0b%0b to ERROR, OKAY, ERROR, OKAY transfers",
                     bus_error_q[0], bus_error_q[1], bus_error_q[2], bus_error_q[3]));
    if (bus_rdata_q[1] !== coef_mem[probe])
      fail($sformatf("coefficient read behind an ERROR returned 0x%08h", bus_rdata_q[1]));
    reg_read(coef_addr(probe), data);
    if (data !== ~coef_mem[probe])
      fail($sformatf("coefficient write behind an ERROR left 0x%08h", data));

    // Coefficient accesses back to back, so that each one waits for the
    // handshake of the one before to return to idle
    bus_lock();
    bus_count = 4;
    bus_put(0, 1'b0, coef_addr(probe + 1));
    bus_put(1, 1'b1, coef_addr(probe + 2), ~coef_mem[probe + 2]);
    bus_put(2, 1'b1, coef_addr(probe - 256), ~coef_mem[probe - 256]);
    bus_put(3, 1'b0, coef_addr(probe + 2));
    bus_run();
    bus_unlock();
    if (bus_error_q[0] || bus_error_q[1] || bus_error_q[2] || bus_error_q[3])
      fail("coefficient accesses back to back got ERROR");
    if (bus_rdata_q[0] !== coef_mem[probe + 1])
      fail($sformatf("coefficient read back to back returned 0x%08h", bus_rdata_q[0]));
    if (bus_rdata_q[3] !== ~coef_mem[probe + 2])
      fail($sformatf("coefficient write back to back left 0x%08h", bus_rdata_q[3]));
    reg_read(coef_addr(probe - 256), data);
    if (data !== ~coef_mem[probe - 256])
      fail($sformatf("coefficient write back to back left 0x%08h in RAM 0", data));
    coef_load(4'hF);
    coef_verify(4'hF);

    // Sweeps run again on the reloaded window
    wait_cycles(100);
    check_complete("after the stop");
    resume_sweeps();
    wait_sweeps(2);
    final_stop("after the restart");
  endtask

  // --------------------------------------------------------------------------
  // overrun
  // --------------------------------------------------------------------------

  function automatic int start_before(int index);
    int found = -1;
    for (int g = 0; g < group_total; g++)
      if (group_start[g] < index)
        found = group_start[g];
    return found;
  endfunction

  // Applies each later settings record after the sweep start ahead of its
  // first_start has been taken, so that its first_start takes it
  task automatic follow_schedule();
    int first;
    int previous;
    for (int r = 1; r < settings_total; r++) begin
      first = int'(setting(r, 0));
      previous = start_before(first);
      if (previous < 0 || first - previous < 100) begin
        fail($sformatf("settings record %0d starts at %0d, too near sweep %0d", r, first, previous));
        return;
      end
      wait_index(previous + 50);
      write_settings(r, 1'b1);
      if (stream_pos > first + SearchLag - Margin)
        fail($sformatf("APPLY for settings record %0d landed too late", r));
    end
  endtask

  task automatic test_overrun();
    bring_up(CaseOverrun, 1'b0);
    fork
      follow_schedule();
    join_none
    reg_expect(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort), '0, "STATUS before the overrun");
    finish_stream();
    note($sformatf("longest close after a sweep start: %0d cycles", longest_close));

    // A close earlier than a start's own slot must come from an overrun, in
    // the cycle after the overrun's pair
    foreach (close_sweep[i]) begin
      if (close_latency[i] < 0)
        note($sformatf("sweep %0d closed before the next start was captured", close_sweep[i]));
      else
        note($sformatf("sweep %0d closed %0d cycles after the next start was captured", close_sweep[i],
                       close_latency[i]));
      if (close_latency[i] < longest_close && !close_after_pair[i])
        fail($sformatf("sweep %0d closed early, but not in the cycle after its last pair", close_sweep[i]));
    end
    reg_expect(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort),
               (1 << StatusOverrun) | (1 << StatusShort), "STATUS after the overrun");
    reg_write(AddrStatus, 1 << StatusOverrun);
    reg_expect(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort), 1 << StatusShort,
               "STATUS after clearing OVERRUN");
    reg_write(AddrStatus, 1 << StatusShort);
    reg_expect(AddrStatus, (1 << StatusOverrun) | (1 << StatusShort), '0, "STATUS after clearing SHORT");
  endtask

  // --------------------------------------------------------------------------
  // apply
  // --------------------------------------------------------------------------

  localparam int TrainLength = 24;

  // Back-to-back CTRL writes with APPLY, from the capture of the sweep start
  // at index on. The transfer pending at that start refuses them until the
  // core takes it, and the one accepted then refuses the rest.
  task automatic apply_train(input int index, input int delay);
    int accepted = 0;
    int first = -1;

    wait_index(index);
    bus_lock();
    repeat (delay + 1) @(posedge hclk);
    #1;
    bus_count = TrainLength;
    for (int i = 0; i < TrainLength; i++)
      bus_put(i, 1'b1, AddrCtrl, ctrl_value | (1 << CtrlApply));
    bus_run(1'b1);
    bus_unlock();

    for (int i = 0; i < TrainLength; i++) begin
      if (!bus_error_q[i]) begin
        accepted++;
        if (first < 0)
          first = i;
      end
    end
    if (first == 0)
      fail($sformatf("APPLY train at %0d: the first write was accepted, so nothing was pending", index));
    if (accepted != 1)
      fail($sformatf("APPLY train at %0d: %0d writes accepted, expected one", index, accepted));
    reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending,
               $sformatf("APPLY_PENDING after the train at %0d", index));
    note($sformatf("APPLY train at %0d: write %0d of %0d accepted", index, first, TrainLength));
  endtask

  task automatic test_apply();
    logic [31:0] value;
    int          first;
    int          previous;
    int          delay;

    start_up();
    load_case(CaseApply);
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
    coef_load(sets_used);
    write_settings(0, 1'b1);
    reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending, "APPLY_PENDING after APPLY");
    begin_sweeps();

    for (int r = 1; r < settings_total; r++) begin
      first = int'(setting(r, 0));
      previous = start_before(first);
      if (previous < 0 || first - previous < 100) begin
        fail($sformatf("apply case: record %0d starts at %0d, too near sweep %0d", r, first, previous));
        break;
      end

      // STEP ahead of the sweep start at previous, the rest after it
      wait_index(previous - 20);
      reg_write(AddrStep, setting(r, 1));
      wait_index(previous + 50);
      reg_write(AddrStart, setting(r, 2));
      reg_write(AddrPoints, setting(r, 3));
      value = ctrl_value;
      value[3:2] = setting(r, 4)[1:0];
      ctrl_write(value);
      reg_write(AddrCtrl, ctrl_value | (1 << CtrlApply));

      // Pending set keeps the values of its APPLY write
      reg_expect(AddrStatus, 1 << StatusApplyPending, 1 << StatusApplyPending, "APPLY_PENDING after APPLY");
      expect_error(1'b1, AddrCtrl, ctrl_value | (1 << CtrlApply), 3'd2, "APPLY while APPLY_PENDING");
      reg_write(AddrStep, setting(r, 1) ^ 32'h0000_4000);
      reg_write(AddrPoints, setting(r, 3) ^ 32'h0000_0007);
      if (stream_pos > first + SearchLag - Margin)
        fail($sformatf("apply case: APPLY for record %0d landed too late", r));

      reg_write(AddrStep, setting(r, 1));
      reg_write(AddrPoints, setting(r, 3));
      if (r < settings_total - 1)
        wait_status(1 << StatusApplyPending, '0, 30000.0, "APPLY_PENDING after the sweep start");
      note($sformatf("settings record %0d applied for sweep %0d", r, first));
    end

    // The same settings again, from a train across each later sweep start.
    // The trains start one hclk cycle apart in phase, so that one of them
    // lands its APPLY while the handshake of the last transfer still returns
    // to idle.
    delay = 0;
    foreach (group_start[g]) begin
      if (group_start[g] >= first) begin
        apply_train(group_start[g], delay);
        delay++;
      end
    end
    finish_stream();
  endtask

  // --------------------------------------------------------------------------
  // warmup
  // --------------------------------------------------------------------------

  // Starts placed early in the warm-up, clear of the boundary
  task automatic add_early_flags();
    extra_flag.delete();
    extra_flag[1] = 1'b1;
    extra_flag[2] = 1'b1;
    extra_flag[4] = 1'b1;
    extra_flag[7] = 1'b1;
    extra_flag[11] = 1'b1;
    extra_flag[16] = 1'b1;
    extra_flag[21] = 1'b1;
  endtask

  task automatic restart_lap(input int offset, input string what);
    stream_restart = 1'b1;
    wait (!stream_restart);
    checker_restart();
    mark_resume(offset, what);
  endtask

  task automatic test_warmup();
    int checked;

    start_up();
    load_case(CaseStart);
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped after power-on");
    coef_load(sets_used);
    write_settings(0, 1'b1);
    add_early_flags();

    // After a rising enable
    begin_sweeps();
    finish_stream();
    checked = pairs_checked;
    note("warm-up after enable checked");

    // After a core reset
    rst_n = 1'b0;
    mark_reset(stream_pos, 1'b0, "core reset");
    #100;
    @(posedge out_clk);
    #1;
    rst_n = 1'b1;
    mark_reset_release(stream_pos, "core reset");
    restart_lap(2, "core reset");
    finish_stream();
    note("warm-up after core reset checked");

    // After a mode switch
    clock_expect = 0.0;
    set_mode(1'b1);
    wait_clock_mode(1'b1, "mode switch");
    restart_lap(0, "mode switch");
    settle_mode(1'b1, "mode switch");
    finish_stream();
    note("warm-up after mode switch checked");

    // After a rising enable that follows a stop
    stop_sweeps();
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stop");
    begin_sweeps();
    finish_stream();
    note("warm-up after a new enable checked");

    if (pairs_checked == checked)
      fail("no pair checked after the first pass");
  endtask

  // --------------------------------------------------------------------------
  // power_on
  // --------------------------------------------------------------------------

  task automatic test_power_on();
    int ends_before;

    bring_up(CaseShort, 1'b1);

    // Mid-sweep with clk_lid high. Power-on clears the sweep-open flag, so no
    // end follows.
    wait_mid_sweep(60, 100, 5);
    @(posedge clk_lid);
    #3;
    ends_before = bare_ends_seen;
    power_on_reset(150.0);
    wait_cycles(20);
    if (bare_ends_seen != ends_before)
      fail("bare out_sweep_end after power-on");

    // Other phases, without traffic
    for (int i = 0; i < 3; i++) begin
      switch_mode(1'b1);
      case (i)
        0: begin @(negedge clk_lid); #4; end
        1: begin @(posedge clk_oct); #0.5; end
        default: begin @(posedge clk_lid); #9.5; end
      endcase
      power_on_reset(100.0 + 40.0 * i);
    end

    // Sweeps after the last power-on
    write_settings(0, 1'b1);
    begin_sweeps();
    wait_sweeps(2);
    final_stop("after power-on");
    note($sformatf("shortest out_clk phase %.3f ns", shortest_phase));
  endtask

  // --------------------------------------------------------------------------
  // falling
  // --------------------------------------------------------------------------

  task automatic test_falling();
    bring_up(CaseFalling, 1'b0);
    finish_stream();
    expect_short_flag("STATUS.SHORT after the falling phase");

    // Reference amplitude where the CORDIC's x crosses 2^13
    final_stop("after the falling phase");
    load_case(CaseAmplitude);
    coef_load(sets_used);
    write_settings(0, 1'b1);
    begin_sweeps();
    finish_stream();
    expect_short_flag("STATUS.SHORT after the amplitude case");
  endtask

  // --------------------------------------------------------------------------
  // scan
  // --------------------------------------------------------------------------

  // Scan mode with scan_en low runs the function on scan_clk, with both
  // resets taken straight from their pins
  task automatic test_scan();
    int count;

    scan_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_in_reset = 1'b1;
    #60;
    judge_outputs = 1'b1;
    #140;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    bus_judge = 1'b1;
    wait_cycles(4);
    clock_expect = ScanPeriod;
    clock_judge = 1'b1;

    load_case(CaseShort);
    wait_status(1 << StatusStopped, 1 << StatusStopped, 3000.0, "stopped in scan mode");
    coef_load(sets_used);
    write_settings(0, 1'b1);
    begin_sweeps();
    wait_sweeps(1);

    // rst_n alone mid-sweep, closed by one bare end
    reg_write(AddrStatus, 1 << StatusShort);
    wait_mid_sweep(60, 80, 5);
    rst_n = 1'b0;
    mark_reset(stream_pos, 1'b0, "core reset in scan mode");
    if (!reset_end_pending)
      fail("bench: core reset was not taken with a sweep open");
    wait_status(1 << StatusCoreReset, 1 << StatusCoreReset, 500.0, "CORE_RESET in scan mode");
    count = 0;
    while (!quiet(stream_pos + 20, stream_pos + 60) && count < 5000) begin
      @(posedge out_clk);
      #2;
      count++;
    end
    @(posedge hclk);
    #1;
    rst_n = 1'b1;
    mark_reset_release(stream_pos, "core reset in scan mode");
    wait_status(1 << StatusCoreReset, '0, 500.0, "CORE_RESET after rst_n in scan mode");
    wait_status(1 << StatusShort, 1 << StatusShort, 1000.0, "SHORT after the core reset in scan mode");

    // Sweeps go on with the reloaded settings
    wait_sweeps(2);
    final_stop("scan mode");
  endtask
