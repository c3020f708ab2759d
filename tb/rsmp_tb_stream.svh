// ============================================================================
// rsmp_tb_stream.svh
// Test cases, ADC stream, output checker and clock monitor
// ============================================================================

  // --------------------------------------------------------------------------
  // Test case storage
  // --------------------------------------------------------------------------

  localparam int StreamWords   = 65537;
  localparam int SettingsWords = 81;
  localparam int ExpectWords   = 3 * 32768 + 1;

  logic [42:0] stream_mem   [0:StreamWords - 1];
  logic [31:0] settings_mem [0:SettingsWords - 1];
  logic [31:0] expect_mem   [0:ExpectWords - 1];

  int    stream_length = 0;
  int    settings_total = 0;
  int    record_total = 0;
  int    flag_index[$];
  logic [3:0] sets_used = '0;

  // Records grouped by sweep, in output order
  int    group_total = 0;
  int    group_start[$];
  int    group_first[$];
  int    group_size[$];

  function automatic logic [31:0] record_sweep(int record);
    return expect_mem[1 + 3 * record];
  endfunction

  function automatic logic [1:0] record_flags(int record);
    return expect_mem[2 + 3 * record][1:0];
  endfunction

  function automatic logic [31:0] record_data(int record);
    return expect_mem[3 + 3 * record];
  endfunction

  function automatic logic [31:0] setting(int record, int field);
    return settings_mem[1 + 5 * record + field];
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    previous;
    dir = {case_root, "/", name, "/"};

    foreach (stream_mem[i])
      stream_mem[i] = '0;
    foreach (settings_mem[i])
      settings_mem[i] = '0;
    foreach (expect_mem[i])
      expect_mem[i] = '0;
    foreach (coef_mem[i])
      coef_mem[i] = '0;

    if (!file_exists({dir, "stream.hex"}) || !file_exists({dir, "settings.hex"}) ||
        !file_exists({dir, "expect.hex"}) || !file_exists({dir, "coef.hex"})) begin
      fail($sformatf("test case %s is incomplete or missing", dir));
      $display("BENCH FAIL");
      $finish;
      return;
    end

    $readmemh({dir, "stream.hex"}, stream_mem);
    $readmemh({dir, "settings.hex"}, settings_mem);
    $readmemh({dir, "expect.hex"}, expect_mem);
    $readmemh({dir, "coef.hex"}, coef_mem);

    stream_length  = int'(stream_mem[0]);
    settings_total = int'(settings_mem[0]);
    record_total   = int'(expect_mem[0]);
    if (stream_length < 1 || stream_length > StreamWords - 1 ||
        settings_total < 1 || 5 * settings_total > SettingsWords - 1 ||
        record_total < 1 || 3 * record_total > ExpectWords - 1 ||
        setting(0, 0) != 0) begin
      fail($sformatf("test case %s has counts out of range", name));
      $display("BENCH FAIL");
      $finish;
      return;
    end

    // Sweep-start flags of the stream
    flag_index.delete();
    for (int i = 0; i < stream_length; i++)
      if (stream_mem[1 + i][42])
        flag_index.push_back(i);

    sets_used = '0;
    for (int r = 0; r < settings_total; r++)
      sets_used[setting(r, 4) & 3] = 1'b1;

    // Groups of records, one for each sweep
    group_start.delete();
    group_first.delete();
    group_size.delete();
    previous = -1;
    for (int r = 0; r < record_total; r++) begin
      if (int'(record_sweep(r)) != previous) begin
        if (previous >= 0 && int'(record_sweep(r)) < previous)
          fail($sformatf("test case %s: records out of sweep order at record %0d", name, r));
        if (previous >= 0 && record_flags(r - 1)[0] !== 1'b1)
          fail($sformatf("test case %s: sweep %0d has no end record", name, previous));
        previous = int'(record_sweep(r));
        group_start.push_back(previous);
        group_first.push_back(r);
        group_size.push_back(0);
      end else if (record_flags(r - 1)[0]) begin
        fail($sformatf("test case %s: sweep %0d ends twice", name, previous));
      end
      if (record_flags(r) == 2'b00)
        fail($sformatf("test case %s: record %0d has no flag", name, r));
      group_size[group_size.size() - 1]++;
    end
    if (record_flags(record_total - 1)[0] !== 1'b1)
      fail($sformatf("test case %s: last sweep has no end record", name));
    group_total = group_start.size();

    note($sformatf("case %s: %0d samples, %0d sweeps, %0d records, %0d settings",
                   name, stream_length, group_total, record_total, settings_total));
  endtask

  // --------------------------------------------------------------------------
  // ADC stream
  // --------------------------------------------------------------------------

  int     stream_pos = 0;
  bit     stream_on = 1'b0;
  bit     stream_restart = 1'b0;
  longint core_cycle = 0;
  longint lap_first_cycle = 0;
  longint lap_last_cycle = 0;
  bit     extra_flag [int];
  longint capture_cycle [0:StreamWords - 1];

  function automatic void drive_sample();
    logic [42:0] word;
    word = '0;
    if (stream_on && stream_pos < stream_length)
      word = stream_mem[1 + stream_pos];
    adc_sweep_start = word[42] | (stream_on && extra_flag.exists(stream_pos));
    adc_ref         = word[41:28];
    adc_beat0       = word[27:14];
    adc_beat1       = word[13:0];
  endfunction

  // stream_pos is the index on the pins, captured at the next rising edge
  initial begin
    forever begin
      @(posedge out_clk);
      core_cycle++;
      if (stream_on && stream_pos < StreamWords)
        capture_cycle[stream_pos] = core_cycle;
      if (stream_on && stream_pos == 0)
        lap_first_cycle = core_cycle;
      if (stream_on && stream_pos == stream_length - 1)
        lap_last_cycle = core_cycle;
      #1;
      if (stream_restart) begin
        stream_restart = 1'b0;
        stream_on = 1'b1;
        stream_pos = 0;
      end else if (stream_on) begin
        stream_pos++;
      end
      drive_sample();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge out_clk);
  endtask

  task automatic wait_index(input int index);
    while (stream_pos < index)
      @(posedge out_clk);
  endtask

  function automatic bit quiet(int low, int high);
    foreach (flag_index[i])
      if (flag_index[i] >= low && flag_index[i] <= high)
        return 1'b0;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Windows of ignored sweep starts
  // --------------------------------------------------------------------------

  // A sample reaches the search about SearchLag cycles after it is captured,
  // and the hardware's own boundary for an event may sit a few samples either
  // side of the bench's estimate. Sweep starts within Margin of either edge
  // of a window cannot be judged, so the tests place events away from them.
  localparam int SearchLag  = 38;
  localparam int Guard      = 32;
  localparam int Margin     = 12;
  localparam int WindowOpen = 32'h7FFF_FFFF;

  int window_low[$];
  int window_high[$];

  function automatic bit group_skipped(int group);
    foreach (window_low[i])
      if (window_high[i] != WindowOpen && group_start[group] >= window_low[i] &&
          group_start[group] < window_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit group_pending(int group);
    foreach (window_low[i])
      if (window_high[i] == WindowOpen && group_start[group] >= window_low[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit window_is_open();
    return window_high.size() > 0 && window_high[window_high.size() - 1] == WindowOpen;
  endfunction

  // --------------------------------------------------------------------------
  // Output checker
  // --------------------------------------------------------------------------

  bit      judge_outputs = 1'b0;
  bit      core_in_reset = 1'b0;
  bit      out_open = 1'b0;
  int      check_group = 0;
  int      check_record = 0;
  bit      check_started = 1'b0;
  int      check_pairs = 0;
  int      check_trunc = -1;
  bit      reset_end_pending = 1'b0;
  bit      reset_end_due = 1'b0;
  longint  reset_release_cycle = 0;
  int      first_failed_group = -1;
  realtime last_bare_end_time = 0;
  int      bare_ends_seen = 0;
  int      sweeps_completed = 0;
  longint  longest_close = 0;
  longint  last_pair_cycle = 0;
  int      close_sweep[$];
  longint  close_latency[$];
  bit      close_after_pair[$];

  function automatic void group_done();
    check_group++;
    check_started = 1'b0;
    check_pairs = 0;
    if (check_group < group_total)
      check_record = group_first[check_group];
  endfunction

  function automatic void skip_groups();
    while (!check_started && check_group < group_total && group_skipped(check_group))
      group_done();
  endfunction

  function automatic void group_failed();
    if (first_failed_group < 0)
      first_failed_group = check_group;
  endfunction

  function automatic string describe(logic valid, logic sweep_end, logic [31:0] data);
    return $sformatf("valid %0b end %0b data 0x%08h", valid, sweep_end, data);
  endfunction

  function automatic void check_output(logic valid, logic sweep_end, logic [31:0] data);
    logic [1:0]  flags;
    logic [31:0] expected;

    if (!valid && data !== '0)
      fail($sformatf("out_data 0x%08h without out_valid", data));

    if (core_in_reset) begin
      if (valid || sweep_end)
        fail($sformatf("output during core reset: %s", describe(valid, sweep_end, data)));
      return;
    end

    if (reset_end_due && core_cycle > reset_release_cycle + 5) begin
      fail("no bare out_sweep_end in the first cycles after the core reset");
      reset_end_due = 1'b0;
      out_open = 1'b0;
    end

    if (!valid && !sweep_end)
      return;
    if (!valid)
      bare_ends_seen++;

    // Close of a sweep cut by a core reset
    if (reset_end_due) begin
      reset_end_due = 1'b0;
      out_open = 1'b0;
      if (valid || !sweep_end) begin
        fail($sformatf("expected a bare out_sweep_end after the core reset, got %s",
                       describe(valid, sweep_end, data)));
      end else begin
        ends_checked++;
        last_bare_end_time = $realtime;
      end
      return;
    end

    skip_groups();
    if (check_group >= group_total || (!check_started && group_pending(check_group))) begin
      fail($sformatf("unexpected output with no sweep due: %s", describe(valid, sweep_end, data)));
      return;
    end

    flags    = record_flags(check_record);
    expected = record_data(check_record);

    if ({valid, sweep_end} == flags && (!valid || data === expected)) begin
      if (valid) begin
        pairs_checked++;
        last_pair_cycle = core_cycle;
      end
      if (sweep_end)
        ends_checked++;
      if (!valid) begin
        last_bare_end_time = $realtime;
        check_close_latency();
      end
      check_pairs += valid;
      check_started = 1'b1;
      check_record++;
      out_open = valid && !sweep_end;
      if (sweep_end) begin
        sweeps_completed++;
        group_done();
      end
    end else if (check_group == check_trunc && !valid && sweep_end) begin
      // Sweep closed short by a stop or a mode switch
      ends_checked++;
      last_bare_end_time = $realtime;
      out_open = 1'b0;
      group_done();
    end else begin
      group_failed();
      fail($sformatf("sweep %0d record %0d of %0d: got %s, expected %s",
                     group_start[check_group], check_record - group_first[check_group],
                     group_size[check_group], describe(valid, sweep_end, data),
                     describe(flags[1], flags[0], expected)));
      // Step on by one record so that one slip does not hide the rest
      if (valid == flags[1]) begin
        check_started = 1'b1;
        check_record++;
        out_open = valid && !sweep_end;
        if (flags[0] || sweep_end)
          group_done();
      end
    end
  endfunction

  // A sweep closed by the next start, or earlier by an overrun, must close
  // within the latency limit of 64 cycles after that start sample is captured
  function automatic void check_close_latency();
    int     next_start;
    longint latency;
    if (check_group + 1 >= group_total)
      return;
    next_start = group_start[check_group + 1];
    latency = -1;
    if (next_start < stream_pos)
      latency = core_cycle - capture_cycle[next_start];
    if (latency > longest_close)
      longest_close = latency;
    close_sweep.push_back(group_start[check_group]);
    close_latency.push_back(latency);
    close_after_pair.push_back(check_pairs > 0 && last_pair_cycle == core_cycle - 1);
    if (latency > 64)
      fail($sformatf("sweep %0d closed %0d cycles after the start at %0d was captured", group_start[check_group],
                     latency, next_start));
  endfunction

  initial begin
    forever begin
      @(negedge out_clk);
      if (judge_outputs)
        check_output(out_valid, out_sweep_end, out_data);
    end
  end

  // Every expected sweep up to the present has been seen in full
  function automatic void check_complete(string where);
    skip_groups();
    if (check_group < group_total && !group_pending(check_group) &&
        group_start[check_group] < stream_pos - 200) begin
      group_failed();
      fail($sformatf("%s: sweep %0d sent %0d of its %0d records", where,
                     group_start[check_group], check_record - group_first[check_group],
                     group_size[check_group]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Interruptions
  // --------------------------------------------------------------------------

  bit bench_enabled = 1'b0;

  // Restart the checker for a new pass of the stream, with every start
  // ignored until mark_resume.
  function automatic void checker_restart();
    if (check_started)
      fail("stream restarted while a sweep was still being sent");
    window_low.delete();
    window_high.delete();
    window_low.push_back(-WindowOpen);
    window_high.push_back(WindowOpen);
    check_group = 0;
    check_record = 0;
    check_started = 1'b0;
    check_pairs = 0;
    check_trunc = -1;
  endfunction

  // The core stops taking sweep starts once sample index reaches the search
  function automatic void mark_stop(int index, string what);
    int low;
    if (!stream_on || window_is_open())
      return;
    low = index - SearchLag - Margin;
    if (!quiet(low, index - SearchLag + Margin))
      fail($sformatf("%s at sample %0d: a sweep start lies too near the search to be judged", what, index));
    window_low.push_back(low);
    window_high.push_back(WindowOpen);
    check_trunc = -1;
    for (int g = 0; g < group_total; g++)
      if (group_start[g] < low)
        check_trunc = g;
  endfunction

  // The core counts its 32 samples from index on
  function automatic void mark_resume(int index, string what);
    int last;
    if (!stream_on || !window_is_open())
      return;
    last = window_high.size() - 1;
    window_high[last] = index + Guard + Margin / 2 + 2;
    if (!quiet(index + Guard - Margin / 2, window_high[last] - 1))
      fail($sformatf("%s at sample %0d: a sweep start lies too near the end of the warm-up to be judged",
                     what, index));
  endfunction

  // A core reset loses every output in flight
  function automatic void mark_reset(int index, bit power_on, string what);
    int low;
    core_in_reset = 1'b1;
    reset_end_pending = out_open && !power_on;
    reset_end_due = 1'b0;
    out_open = 1'b0;
    if (!stream_on)
      return;
    mark_stop(index, what);
    low = window_low[window_low.size() - 1];
    if (check_started)
      group_done();
    while (check_group < group_total && group_start[check_group] < low)
      group_done();
    check_trunc = -1;
  endfunction

  function automatic void mark_reset_release(int index, string what);
    core_in_reset = 1'b0;
    reset_end_due = reset_end_pending;
    reset_end_pending = 1'b0;
    reset_release_cycle = core_cycle;
    if (bench_enabled)
      mark_resume(index + 2, what);
  endfunction

  // --------------------------------------------------------------------------
  // out_clk monitor
  // --------------------------------------------------------------------------

  bit      clock_judge = 1'b0;
  real     clock_expect = 0.0;
  int      mode_seen = 0;
  int      mode_changes = 0;
  int      oct_cycles = 0;
  int      lid_cycles = 0;
  realtime clock_last_edge = 0;
  realtime clock_last_rise = 0;
  realtime mode_change_time = 0;
  real     shortest_phase = 1.0e9;

  // Lidar edges on out_clk after a request for OCT mode
  realtime lid_rise_times[$];
  bit      oct_request_open = 1'b0;
  int      oct_request_edges = 0;
  int      oct_requests_checked = 0;
  int      oct_request_most = 0;

  function automatic bit near(real value, real target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  initial begin
    real phase;
    real period;
    forever begin
      @(out_clk);
      phase = $realtime - clock_last_edge;
      clock_last_edge = $realtime;
      if (clock_judge) begin
        if (phase < shortest_phase)
          shortest_phase = phase;
        if (phase < MinPhase - 0.001)
          fail($sformatf("out_clk %s phase of %.3f ns", out_clk ? "low" : "high", phase));
      end
      if (out_clk === 1'b1) begin
        period = $realtime - clock_last_rise;
        clock_last_rise = $realtime;
        if (oct_request_open) begin
          if (near(period, LidPeriod)) begin
            oct_request_edges++;
          end else begin
            oct_request_open = 1'b0;
            oct_requests_checked++;
            if (oct_request_edges > oct_request_most)
              oct_request_most = oct_request_edges;
            if (oct_request_edges > 3)
              fail($sformatf("%0d clk_lid edges on out_clk after the request for OCT mode, expected 3 at most",
                             oct_request_edges));
          end
        end
        if (near(period, LidPeriod)) begin
          lid_rise_times.push_back($realtime);
          if (lid_rise_times.size() > 8)
            void'(lid_rise_times.pop_front());
        end
        if (near(period, oct_period)) begin
          oct_cycles++;
          if (mode_seen != 0) begin
            mode_seen = 0;
            mode_changes++;
            mode_change_time = $realtime;
            if (bench_enabled)
              mark_switch(stream_pos);
          end
        end else if (near(period, LidPeriod)) begin
          lid_cycles++;
          if (mode_seen != 1) begin
            mode_seen = 1;
            mode_changes++;
            mode_change_time = $realtime;
            if (bench_enabled)
              mark_switch(stream_pos);
          end
        end
        if (clock_judge && clock_expect > 0.0 && !near(period, clock_expect))
          fail($sformatf("out_clk period of %.3f ns, expected %.3f ns", period, clock_expect));
      end
    end
  end

  // A lidar leg open for more than four edges takes a request for OCT mode
  // through its two-stage synchronizer and then closes, so at most three
  // clk_lid edges may reach out_clk after the hclk edge that wrote the
  // request: two while it crosses the synchronizer and one while the enable
  // falls. The count ends at the first rise after another period.
  function automatic void watch_oct_request(realtime request_time);
    if (mode_seen != 1 || $realtime - mode_change_time < 4.0 * LidPeriod) begin
      fail("bench: request for OCT mode watched while the lidar leg was not settled");
      return;
    end
    oct_request_edges = 0;
    foreach (lid_rise_times[i])
      if (lid_rise_times[i] > request_time)
        oct_request_edges++;
    oct_request_open = 1'b1;
  endfunction

  // A completed switch closes the open sweep and restarts the warm-up count
  function automatic void mark_switch(int index);
    mark_stop(index, "mode switch");
    mark_resume(index, "mode switch");
  endfunction
