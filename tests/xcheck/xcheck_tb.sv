// ============================================================================
// xcheck_tb.sv
// Unknown outputs after power-on reset, on a netlist
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real OctHalf     = 6.25;
  localparam real LidHalf     = 10.0;
  localparam real HclkHalf    = 12.5;
  localparam int  ResetCycles = 8;
  localparam real InputDelay  = 5.0;
  localparam real IdleTime    = 400.0;
  localparam int  ReadTimeout = 16;

  // Outputs are judged from the release itself, with no settling time. The
  // 200 ns power-on already gives the clock mux its three clk_lid and three
  // clk_oct edges, and the output stage stays in reset until the core
  // synchronizer lets go two clk_core edges after the release. A later start
  // would miss the first core cycle, which carries the bare out_sweep_end
  // after a reset.
  //
  // Power-on must not be cut below four hclk cycles. At three, clk_core is
  // still unknown when rst_n rises, and the core synchronizer spreads X
  // through the core for about 300 ns.

  // --------------------------------------------------------------------------
  // Stimulus and design
  // --------------------------------------------------------------------------

  logic        clk_oct = 1'b0;
  logic        clk_lid = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel    = 1'b0;
  logic [11:0] haddr   = '0;
  logic [1:0]  htrans  = '0;

  wire         out_clk;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_sweep_end;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;

  always #(OctHalf) clk_oct = ~clk_oct;
  always #(LidHalf) clk_lid = ~clk_lid;
  always #(HclkHalf) hclk = ~hclk;

  antigua_rsmp dut (
    .clk_oct         (clk_oct),
    .clk_lid         (clk_lid),
    .adc_ref         (14'd0),
    .adc_beat0       (14'd0),
    .adc_beat1       (14'd0),
    .adc_sweep_start (1'b0),
    .out_clk         (out_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_sweep_end   (out_sweep_end),
    .hclk            (hclk),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (6'd0),
    .scan_out        ()
  );

  defparam dut.\u_history.u_hist_bank0.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank1.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank2.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank3.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank4.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank5.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank6.u_macro .VERBOSE = 0;
  defparam dut.\u_history.u_hist_bank7.u_macro .VERBOSE = 0;
  defparam dut.\u_interp.u_coef_ram0.u_macro .VERBOSE = 0;
  defparam dut.\u_interp.u_coef_ram1.u_macro .VERBOSE = 0;

  // --------------------------------------------------------------------------
  // Sample records
  // --------------------------------------------------------------------------

  localparam int OutClk      = 0;
  localparam int OutValid    = 1;
  localparam int OutSweepEnd = 2;
  localparam int OutData     = 3;
  localparam int HReadyOut   = 4;
  localparam int HResp       = 5;
  localparam int StatusRead  = 6;
  localparam int Rows        = 7;

  string names   [Rows] = '{"out_clk", "out_valid", "out_sweep_end", "out_data", "hreadyout", "hresp",
                            "status read"};
  string sampled [Rows] = '{"clk_oct edge + 3 ns", "out_clk fall", "out_clk fall", "out_clk fall",
                            "hclk rise", "hclk rise", "end of data phase"};

  int  checked      [Rows];
  int  unknown      [Rows];
  int  wrong        [Rows];
  bit  failing      [Rows];
  real last_unknown [Rows] = '{default: -1.0};

  real release_time = 1.0e9;
  bit  judging      = 1'b0;
  int  clock_edges  = 0;

  // Samples before the judged window only update the time of the last X
  function automatic void sample(int row, bit is_unknown);
    if (is_unknown) begin
      last_unknown[row] = $realtime;
    end
    if (!judging) begin
      return;
    end
    checked[row]++;
    if (is_unknown) begin
      if (unknown[row] == 0) begin
        $display("%s: unknown at %0.2f ns", names[row], $realtime);
      end
      unknown[row]++;
    end
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // out_clk follows clk_oct through the gate and OR with no delay in the
  // cell models, so it is read in the middle of each phase
  always @(clk_oct) begin
    #3;
    sample(OutClk, $isunknown(out_clk));
  end

  always @(posedge out_clk) begin
    if (judging) begin
      clock_edges++;
    end
  end

  // The FFT engine captures the stream on the falling edge of out_clk
  always @(negedge out_clk) begin
    sample(OutValid, $isunknown(out_valid));
    sample(OutSweepEnd, $isunknown(out_sweep_end));
    sample(OutData, $isunknown(out_data));
    if (judging && out_valid === 1'b0 && out_data !== '0) begin
      if (wrong[OutData] == 0) begin
        $display("out_data: %h without a pair at %0.2f ns", out_data, $realtime);
      end
      wrong[OutData]++;
    end
  end

  always @(posedge hclk) begin
    sample(HReadyOut, $isunknown(hreadyout));
    sample(HResp, $isunknown(hresp));
  end

  // --------------------------------------------------------------------------
  // Reset, idle and STATUS read
  // --------------------------------------------------------------------------

  initial begin
    int waited;
    int passed;
    int failed;

    // Power-on: both resets low, released together just after an hclk edge
    repeat (ResetCycles) @(posedge hclk);
    #(InputDelay);
    rst_n        = 1'b1;
    hresetn      = 1'b1;
    release_time = $realtime;
    judging      = 1'b1;

    #(IdleTime);
    @(posedge hclk);
    #(InputDelay);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = 12'h004;
    @(posedge hclk);
    #(InputDelay);
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 12'h000;

    // Data phase ends on the first rising edge with hreadyout high
    waited = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout !== 1'b0 || waited == ReadTimeout) begin
        break;
      end
      waited++;
    end
    sample(StatusRead, $isunknown({hreadyout, hresp, hrdata}));
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("status read: hreadyout %b, hresp %b after %0d wait states", hreadyout, hresp, waited);
      wrong[StatusRead]++;
    end
    $display("status read: STATUS = %h, %0d wait states", hrdata, waited);

    repeat (4) @(posedge hclk);

    // Report
    passed = 0;
    failed = 0;
    $display("");
    $display("released at %0.2f ns, %0d out_clk edges since", release_time, clock_edges);
    $display("output         sampled at            checked  unknown  wrong  last X after release");
    for (int row = 0; row < Rows; row++) begin
      $display("%s  %s  %7d  %7d  %5d  %s", pad(names[row], 13), pad(sampled[row], 20), checked[row],
               unknown[row], wrong[row], (last_unknown[row] < 0.0) ? "none" :
               $sformatf("%0.2f ns", last_unknown[row] - release_time));
      failing[row] = checked[row] == 0 || unknown[row] > 0 || wrong[row] > 0;
    end
    failing[OutClk] |= clock_edges == 0;
    for (int row = 0; row < Rows; row++) begin
      if (failing[row]) begin
        failed++;
        $error("%s is unknown, wrong or never sampled after reset", names[row]);
      end else begin
        passed++;
      end
    end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
