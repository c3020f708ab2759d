// ============================================================================
// scan_shift_tb.sv
// Shift test of the six stitched scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  Chains     = 6;
  localparam int  MaxCycles  = 4096;
  localparam int  Alternate  = 64;
  localparam real HalfPeriod = 20.0;

  logic             scan_clk = 1'b0;
  logic [Chains-1:0] scan_in  = '0;
  wire  [Chains-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // The functional clocks are held low, as a tester does while shifting, and
  // both resets stay deasserted
  antigua_rsmp dut (
    .clk_oct         (1'b0),
    .clk_lid         (1'b0),
    .adc_ref         (14'd0),
    .adc_beat0       (14'd0),
    .adc_beat1       (14'd0),
    .adc_sweep_start (1'b0),
    .out_clk         (),
    .out_data        (),
    .out_valid       (),
    .out_sweep_end   (),
    .hclk            (1'b0),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (),
    .hrdata          (),
    .hresp           (),
    .rst_n           (1'b1),
    .hresetn         (1'b1),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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

  always #(HalfPeriod) scan_clk = ~scan_clk;

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  int lengths [Chains];
  int longest;
  int cycles;
  bit pattern [Chains][MaxCycles];

  initial begin
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N from the chain report)", chain, chain);
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = 2 * longest + Alternate;
    if (cycles > MaxCycles) begin
      $fatal(1, "chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MaxCycles);
    end

    // Alternating bits, in opposite phase on neighbouring chains, then random
    for (int chain = 0; chain < Chains; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = (cycle < Alternate) ? bit'((cycle + chain) % 2) : bit'($urandom_range(1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bit n goes in ahead of rising edge n and must stand on scan_out after
  // edge n + length - 1, so it is read at the next falling edge
  int mismatches   [Chains];
  int unknown      [Chains];
  int unknown_head [Chains];
  int checked      [Chains];

  initial begin
    int passed;
    int failed;

    int sent;

    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        sent = cycle - lengths[chain] + 1;
        if (sent < 0) begin
          unknown_head[chain] += $isunknown(scan_out[chain]);
        end else if ($isunknown(scan_out[chain])) begin
          if (unknown[chain] == 0) begin
            $display("chain %0d: X on scan_out at cycle %0d after the flush", chain, cycle);
          end
          unknown[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][sent]) begin
            if (mismatches[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b, sent %b", chain, sent, scan_out[chain],
                       pattern[chain][sent]);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    passed = 0;
    failed = 0;
    $display("");
    $display("chain  length  checked  mismatches  X after flush  X before flush");
    for (int chain = 0; chain < Chains; chain++) begin
      $display("%5d  %6d  %7d  %10d  %13d  %14d", chain, lengths[chain], checked[chain],
               mismatches[chain], unknown[chain], unknown_head[chain]);
      if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] == cycles - lengths[chain] + 1) begin
        passed++;
      end else begin
        failed++;
        $error("chain %0d does not return its pattern after %0d cycles", chain, lengths[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
