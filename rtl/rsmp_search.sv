// ============================================================================
// rsmp_search.sv
// Phase unwrap, target search and sweep control
// ============================================================================

module rsmp_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] phase,
  input  logic        phase_start,
  input  logic [10:0] phase_index,
  input  logic        core_en,
  input  logic        switch_done,
  input  logic        apply_pending,
  input  logic [30:0] apply_step,
  input  logic [30:0] apply_start,
  input  logic [15:0] apply_points,
  input  logic [1:0]  apply_set,
  output logic        apply_take,
  output logic        ev_valid,
  output logic        ev_end,
  output logic [10:0] ev_index,
  output logic [5:0]  ev_frac,
  output logic [1:0]  ev_set,
  output logic        core_stopped,
  output logic        overrun_pulse,
  output logic        short_pulse
);

  localparam int SettleCycles = 70;
  localparam int EventLatency = 10;
  localparam int DrainCycles  = EventLatency + 4;

  // --------------------------------------------------------------------------
  // Sweep start acceptance
  // --------------------------------------------------------------------------

  logic       enable_last;
  logic       restart;
  logic [6:0] settle_count;
  logic       settled;
  logic       settings_held;
  logic       apply_taken;
  logic       apply_ready;
  logic       accept;
  logic       take;

  assign restart     = switch_done | (core_en & ~enable_last);
  assign settled     = (settle_count == '0) & ~restart;
  assign apply_ready = apply_pending & ~apply_taken;
  assign accept      = phase_start & core_en & settled & (settings_held | apply_ready);
  assign take        = accept & apply_ready;

  // A restart loads one less than the reset because its own cycle is the
  // first of the 70. Settings are copied three cycles after the start is
  // accepted and apply_pending stays up until then, so a taken transfer is
  // masked until apply_pending falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last   <= 1'b0;
      settle_count  <= 7'(SettleCycles);
      settings_held <= 1'b0;
      apply_taken   <= 1'b0;
    end else begin
      enable_last   <= core_en;
      settings_held <= settings_held | take;
      apply_taken   <= apply_pending & (apply_taken | take);
      if (restart) begin
        settle_count <= 7'(SettleCycles - 1);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unwrap
  // --------------------------------------------------------------------------

  logic [15:0] phase_last;
  logic [15:0] delta;
  logic        delta_start;
  logic        delta_take;
  logic        delta_stop;

  // Phase difference
  always_ff @(posedge clk) begin
    phase_last <= phase;
    delta      <= phase - phase_last;
  end

  // Starts, stops and switches are marked on the entering sample, so the
  // sweep boundaries keep their order with the samples down the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_start <= 1'b0;
      delta_take  <= 1'b0;
      delta_stop  <= 1'b0;
    end else begin
      delta_start <= accept;
      delta_take  <= take;
      delta_stop  <= ~core_en | switch_done;
    end
  end

  // Low half of p(n)
  logic [15:0] low_sum;
  logic        low_increment;
  logic        low_decrement;
  logic        low_start;
  logic        low_take;
  logic        low_stop;
  logic [16:0] low_next;

  assign low_next = {1'b0, low_sum} + {1'b0, delta};

  always_ff @(posedge clk) begin
    if (delta_start) begin
      low_sum <= '0;
    end else begin
      low_sum <= low_next[15:0];
    end
    low_increment <= low_next[16] & ~delta[15];
    low_decrement <= ~low_next[16] & delta[15];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_start <= 1'b0;
      low_take  <= 1'b0;
      low_stop  <= 1'b0;
    end else begin
      low_start <= delta_start;
      low_take  <= delta_take;
      low_stop  <= delta_stop;
    end
  end

  // High half of p(n)
  logic [31:0] unwrapped;
  logic [14:0] unwrapped_last;
  logic        full_start;
  logic        full_take;
  logic        full_stop;

  always_ff @(posedge clk) begin
    if (low_start) begin
      unwrapped[31:16] <= '0;
    end else begin
      unwrapped[31:16] <= unwrapped[31:16] + {{15{low_decrement}}, low_decrement | low_increment};
    end
    unwrapped[15:0] <= low_sum;
    unwrapped_last  <= unwrapped[14:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_start <= 1'b0;
      full_take  <= 1'b0;
      full_stop  <= 1'b0;
    end else begin
      full_start <= low_start;
      full_take  <= low_take;
      full_stop  <= low_stop;
    end
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Copied when the accepted start reaches the target loop, so the sweep
  // still in the pipeline ahead of it keeps its own settings.
  logic [30:0] sweep_step;
  logic [30:0] sweep_start;
  logic [15:0] sweep_points;
  logic [1:0]  sweep_set;
  logic [30:0] load_step;
  logic [30:0] load_start;

  assign load_step  = full_take ? apply_step : sweep_step;
  assign load_start = full_take ? apply_start : sweep_start;

  always_ff @(posedge clk) begin
    if (full_take) begin
      sweep_step   <= apply_step;
      sweep_start  <= apply_start;
      sweep_points <= apply_points;
      sweep_set    <= apply_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_take <= 1'b0;
    end else begin
      apply_take <= full_take;
    end
  end

  // --------------------------------------------------------------------------
  // Target loop
  // --------------------------------------------------------------------------

  // The loop through the compare holds only the compare and the select.
  // The sum for the target after next is formed from target_next alone,
  // beside the compare.
  logic [31:0] target;
  logic [31:0] target_next;
  logic        crossing;
  logic        beyond;

  assign crossing = $signed(unwrapped) >= $signed(target);
  assign beyond   = $signed(unwrapped) >= $signed(target_next);

  always_ff @(posedge clk) begin
    if (full_start) begin
      target      <= {1'b0, load_start};
      target_next <= {1'b0, load_start} + {1'b0, load_step};
    end else if (crossing) begin
      target      <= target_next;
      target_next <= target_next + {1'b0, sweep_step};
    end
  end

  // Divider operands, exact in the low bits on a crossing
  logic [14:0] numerator;
  logic [14:0] divisor;

  always_ff @(posedge clk) begin
    numerator <= target[14:0] - unwrapped_last;
    divisor   <= unwrapped[14:0] - unwrapped_last;
  end

  // Compare results
  logic test_crossing;
  logic test_beyond;
  logic test_start;
  logic test_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_crossing <= 1'b0;
      test_beyond   <= 1'b0;
      test_start    <= 1'b0;
      test_stop     <= 1'b0;
    end else begin
      test_crossing <= crossing;
      test_beyond   <= beyond;
      test_start    <= full_start;
      test_stop     <= full_stop;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep state
  // --------------------------------------------------------------------------

  logic        sweep_open;
  logic        close_owed;
  logic [15:0] remaining;
  logic        emit;
  logic        last;
  logic        overrun;
  logic        close;

  assign emit    = sweep_open & test_crossing & ~test_start & ~test_stop;
  assign last    = emit & (remaining == 16'd1);
  assign overrun = emit & test_beyond & ~last;
  assign close   = close_owed | (sweep_open & (test_start | test_stop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open <= 1'b0;
      close_owed <= 1'b0;
    end else begin
      close_owed <= overrun;
      if (test_start) begin
        sweep_open <= 1'b1;
      end else if (test_stop | last | overrun) begin
        sweep_open <= 1'b0;
      end
    end
  end

  // Count down from POINTS, where 0 wraps to 65,535 and so stands for 65,536
  always_ff @(posedge clk) begin
    if (test_start) begin
      remaining <= sweep_points;
    end else if (emit) begin
      remaining <= remaining - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Fraction and events
  // --------------------------------------------------------------------------

  logic [3:0] event_control;

  rsmp_search_divider #(
    .ControlWidth (4),
    .DataWidth    (2)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .numerator   (numerator),
    .divisor     (divisor),
    .in_control  ({emit, last | close, close, close_owed}),
    .in_data     (sweep_set),
    .quotient    (ev_frac),
    .out_control (event_control),
    .out_data    (ev_set)
  );

  assign ev_valid      = event_control[3];
  assign ev_end        = event_control[2];
  assign short_pulse   = event_control[1];
  assign overrun_pulse = event_control[0];

  // Every cycle carries one sample, so the index of the interval's first
  // sample is recovered from the input instead of being piped along.
  always_ff @(posedge clk) begin
    ev_index <= phase_index - 11'(EventLatency);
  end

  // --------------------------------------------------------------------------
  // Stop
  // --------------------------------------------------------------------------

  // Port 0 of the coefficient RAMs is read up to four cycles after an event
  // leaves, so STOPPED waits that long after the last possible close.
  logic [3:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count  <= '0;
      core_stopped <= 1'b0;
    end else begin
      core_stopped <= ~core_en & (drain_count == 4'(DrainCycles - 1));
      if (core_en) begin
        drain_count <= '0;
      end else if (drain_count != 4'(DrainCycles - 1)) begin
        drain_count <= drain_count + 4'd1;
      end
    end
  end

endmodule
