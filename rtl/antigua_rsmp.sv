// ============================================================================
// antigua_rsmp.sv
// Chirp-linearization resampler, top level
// ============================================================================

module antigua_rsmp #(
  parameter int TAPS = 8
) (
  // ADC interface, west
  input  logic        clk_oct,
  input  logic        clk_lid,
  input  logic [13:0] adc_ref,
  input  logic [13:0] adc_beat0,
  input  logic [13:0] adc_beat1,
  input  logic        adc_sweep_start,

  // Output stream, east
  output logic        out_clk,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_sweep_end,

  // AHB-Lite slave, north
  input  logic        hclk,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Scan and reset, south
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core;
  logic hclk_int;
  logic por_n;
  logic core_rst_n;
  logic core_por_n;
  logic mode_req;
  logic mode_act;

  // Power-on is both resets low together
  assign por_n = rst_n | hresetn;

  rsmp_clkmux u_clkmux (
    .clk_oct   (clk_oct),
    .clk_lid   (clk_lid),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .mode_req  (mode_req),
    .por_n     (por_n),
    .clk_core  (clk_core),
    .mode_act  (mode_act)
  );

  rsmp_clock_mux2 u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (hclk_int)
  );

  rsmp_rstsync u_core_rstsync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rsmp_rstsync u_por_rstsync (
    .clk       (clk_core),
    .rst_n_in  (por_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_por_n)
  );

  assign out_clk = clk_core;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  localparam int PhaseLatency = 36;

  logic [13:0] ref_sample;
  logic [13:0] beat0_sample;
  logic [13:0] beat1_sample;
  logic        sample_start;
  logic [10:0] sample_index;

  rsmp_capture u_capture (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .adc_ref         (adc_ref),
    .adc_beat0       (adc_beat0),
    .adc_beat1       (adc_beat1),
    .adc_sweep_start (adc_sweep_start),
    .ref_sample      (ref_sample),
    .beat0_sample    (beat0_sample),
    .beat1_sample    (beat1_sample),
    .sweep_start     (sample_start),
    .sample_index    (sample_index)
  );

  logic [15:0] analytic_i;
  logic [15:0] analytic_q;
  logic        analytic_start;

  rsmp_hilbert u_hilbert (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_ref    (ref_sample),
    .in_start  (sample_start),
    .out_i     (analytic_i),
    .out_q     (analytic_q),
    .out_start (analytic_start)
  );

  logic [15:0] phase;
  logic        phase_start;
  logic [10:0] phase_index;

  rsmp_cordic u_cordic (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_i      (analytic_i),
    .in_q      (analytic_q),
    .in_start  (analytic_start),
    .out_phase (phase),
    .out_start (phase_start)
  );

  assign phase_index = sample_index - 11'(PhaseLatency);

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  logic        core_en;
  logic        switch_done;
  logic        apply_pending;
  logic [30:0] apply_step;
  logic [30:0] apply_start;
  logic [15:0] apply_points;
  logic [1:0]  apply_set;
  logic        apply_take;
  logic        core_stopped;
  logic        overrun_pulse;
  logic        short_pulse;

  logic        ev_valid;
  logic        ev_end;
  logic [10:0] ev_index;
  logic [5:0]  ev_frac;
  logic [1:0]  ev_set;

  rsmp_search u_search (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .phase         (phase),
    .phase_start   (phase_start),
    .phase_index   (phase_index),
    .core_en       (core_en),
    .switch_done   (switch_done),
    .apply_pending (apply_pending),
    .apply_step    (apply_step),
    .apply_start   (apply_start),
    .apply_points  (apply_points),
    .apply_set     (apply_set),
    .apply_take    (apply_take),
    .ev_valid      (ev_valid),
    .ev_end        (ev_end),
    .ev_index      (ev_index),
    .ev_frac       (ev_frac),
    .ev_set        (ev_set),
    .core_stopped  (core_stopped),
    .overrun_pulse (overrun_pulse),
    .short_pulse   (short_pulse)
  );

  // --------------------------------------------------------------------------
  // History and interpolator
  // --------------------------------------------------------------------------

  logic         hist_rd_valid;
  logic [10:0]  hist_rd_index;
  logic [255:0] bank_rdata;

  rsmp_history u_history (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .wr_index   (sample_index),
    .wr_beat0   (beat0_sample),
    .wr_beat1   (beat1_sample),
    .rd_valid   (hist_rd_valid),
    .rd_index   (hist_rd_index),
    .bank_rdata (bank_rdata)
  );

  logic        host_req;
  logic        host_write;
  logic [8:0]  host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  logic        host_ack;

  logic        y_valid;
  logic        y_end;
  logic [31:0] y_data;

  rsmp_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_end        (ev_end),
    .ev_index      (ev_index),
    .ev_frac       (ev_frac),
    .ev_set        (ev_set),
    .hist_rd_valid (hist_rd_valid),
    .hist_rd_index (hist_rd_index),
    .bank_rdata    (bank_rdata),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_rdata    (host_rdata),
    .host_ack      (host_ack),
    .y_valid       (y_valid),
    .y_end         (y_end),
    .y_data        (y_data)
  );

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic reset_close;
  logic short_any;

  rsmp_output u_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .por_n         (core_por_n),
    .y_valid       (y_valid),
    .y_end         (y_end),
    .y_data        (y_data),
    .out_valid     (out_valid),
    .out_sweep_end (out_sweep_end),
    .out_data      (out_data),
    .reset_close   (reset_close)
  );

  // A sweep closed after a core reset counts as short too
  assign short_any = short_pulse | reset_close;

  // --------------------------------------------------------------------------
  // AHB slave and crossings
  // --------------------------------------------------------------------------

  rsmp_ahb u_ahb (
    .hclk          (hclk_int),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .mode_req      (mode_req),
    .mode_act      (mode_act),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_en       (core_en),
    .switch_done   (switch_done),
    .apply_pending (apply_pending),
    .apply_step    (apply_step),
    .apply_start   (apply_start),
    .apply_points  (apply_points),
    .apply_set     (apply_set),
    .apply_take    (apply_take),
    .core_stopped  (core_stopped),
    .overrun_pulse (overrun_pulse),
    .short_pulse   (short_any),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_rdata    (host_rdata),
    .host_ack      (host_ack)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
