// ============================================================================
// rsmp_clkmux.sv
// Three-leg glitch-free clock mux
// ============================================================================

module rsmp_clkmux (
  input  logic clk_oct,
  input  logic clk_lid,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic mode_req,
  input  logic por_n,
  output logic clk_core,
  output logic mode_act
);

  // The mux flops carry no reset, so that no enable ever changes outside its
  // own clock. Power-on reaches them only through the synchronizers and sets
  // every flop within a few cycles, also in a four-state simulation.

  // mux_oct_pass is set while the oct leg has handed the clock to lidar, and
  // mux_lid_pass while the lidar leg has handed it back. Each leg opens only
  // when the other side's flag has reached its synchronizer.
  logic mux_oct_pass;
  logic mux_lid_pass;
  logic mux_lid_parked;

  // --------------------------------------------------------------------------
  // OCT leg
  // --------------------------------------------------------------------------

  logic oct_por_n;
  logic oct_mode_req;
  logic lid_pass_seen;
  logic lid_parked_seen;

  rsmp_sync2 #(
    .WIDTH (4)
  ) mux_oct_sync (
    .clk   (clk_oct),
    .rst_n (1'b1),
    .d     ({por_n, mode_req, mux_lid_pass, mux_lid_parked}),
    .q     ({oct_por_n, oct_mode_req, lid_pass_seen, lid_parked_seen})
  );

  logic       oct_open;
  logic [1:0] mux_oct_count;
  logic       oct_handover;

  assign oct_open = ~mux_oct_pass;

  // A leg that has just opened stays open for four edges, so the core sees
  // every switch
  assign oct_handover = oct_open & (mux_oct_count == 2'd3) & oct_por_n & oct_mode_req
                        & ~lid_pass_seen & ~lid_parked_seen;

  always_ff @(posedge clk_oct) begin
    if (lid_pass_seen || lid_parked_seen) begin
      mux_oct_pass <= 1'b0;
    end else if (oct_handover) begin
      mux_oct_pass <= 1'b1;
    end
  end

  always_ff @(posedge clk_oct) begin
    if (!oct_open || !oct_por_n) begin
      mux_oct_count <= 2'd0;
    end else if (mux_oct_count != 2'd3) begin
      mux_oct_count <= mux_oct_count + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lidar leg
  // --------------------------------------------------------------------------

  logic lid_por_n;
  logic lid_mode_req;
  logic oct_pass_seen;

  rsmp_sync2 #(
    .WIDTH (3)
  ) mux_lid_sync (
    .clk   (clk_lid),
    .rst_n (1'b1),
    .d     ({por_n, mode_req, mux_oct_pass}),
    .q     ({lid_por_n, lid_mode_req, oct_pass_seen})
  );

  logic       lid_open;
  logic [1:0] mux_lid_count;
  logic       lid_handover;

  assign lid_open     = oct_pass_seen & ~mux_lid_pass & ~mux_lid_parked & lid_por_n;
  assign lid_handover = lid_open & (mux_lid_count == 2'd3) & ~lid_mode_req;

  always_ff @(posedge clk_lid) begin
    if (!lid_por_n) begin
      mux_lid_pass <= 1'b0;
    end else if (mux_lid_pass && !oct_pass_seen) begin
      mux_lid_pass <= 1'b0;
    end else if (lid_handover) begin
      mux_lid_pass <= 1'b1;
    end
  end

  // Power-on parks the lidar leg closed, which lets the oct leg reopen. The
  // leg stays parked until that reopening has come back, even when power-on
  // was short.
  always_ff @(posedge clk_lid) begin
    if (!lid_por_n) begin
      mux_lid_parked <= 1'b1;
    end else if (!oct_pass_seen) begin
      mux_lid_parked <= 1'b0;
    end
  end

  always_ff @(posedge clk_lid) begin
    if (!lid_open) begin
      mux_lid_count <= 2'd0;
    end else if (mux_lid_count != 2'd3) begin
      mux_lid_count <= mux_lid_count + 2'd1;
    end
  end

  // The active mode rises with the first lidar edge after the leg opens and
  // falls when the oct leg reopens. Only one input of the gate changes at a
  // time, so it feeds the synchronizers without glitches.
  logic mux_lid_active;

  always_ff @(posedge clk_lid) begin
    if (!oct_pass_seen) begin
      mux_lid_active <= 1'b0;
    end else if (lid_open) begin
      mux_lid_active <= 1'b1;
    end
  end

  assign mode_act = mux_oct_pass & mux_lid_active;

  // --------------------------------------------------------------------------
  // Gates and output
  // --------------------------------------------------------------------------

  logic oct_gclk;
  logic lid_gclk;
  logic scan_gclk;

  sky130_fd_sc_hd__dlclkp_2 u_oct_gate (
    .CLK  (clk_oct),
    .GATE (oct_open & ~scan_mode),
    .GCLK (oct_gclk)
  );

  sky130_fd_sc_hd__dlclkp_2 u_lid_gate (
    .CLK  (clk_lid),
    .GATE (lid_open & ~scan_mode),
    .GCLK (lid_gclk)
  );

  sky130_fd_sc_hd__dlclkp_2 u_scan_gate (
    .CLK  (scan_clk),
    .GATE (scan_mode),
    .GCLK (scan_gclk)
  );

  sky130_fd_sc_hd__or3_4 u_clock_or (
    .A (oct_gclk),
    .B (lid_gclk),
    .C (scan_gclk),
    .X (clk_core)
  );

endmodule
