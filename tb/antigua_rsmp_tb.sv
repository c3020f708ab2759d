// ============================================================================
// antigua_rsmp_tb.sv
// Self-checking top-level testbench of antigua_rsmp
// ============================================================================

`timescale 1ns / 1ps

module antigua_rsmp_tb;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk_oct = 1'b0;
  logic        clk_lid = 1'b0;
  logic [13:0] adc_ref = '0;
  logic [13:0] adc_beat0 = '0;
  logic [13:0] adc_beat1 = '0;
  logic        adc_sweep_start = 1'b0;

  logic        out_clk;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_sweep_end;

  logic        hclk = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  antigua_rsmp dut (
    .clk_oct         (clk_oct),
    .clk_lid         (clk_lid),
    .adc_ref         (adc_ref),
    .adc_beat0       (adc_beat0),
    .adc_beat1       (adc_beat1),
    .adc_sweep_start (adc_sweep_start),
    .out_clk         (out_clk),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_sweep_end   (out_sweep_end),
    .hclk            (hclk),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state and reporting
  // --------------------------------------------------------------------------

  localparam real LidPeriod  = 20.0;
  localparam real HclkPeriod = 25.0;
  localparam real ScanPeriod = 40.0;
  localparam real MinPhase   = 6.25;

  real   oct_period = 12.5;
  string test_name = "";
  string case_root = "tests/cases";
  int    error_count = 0;
  int    pairs_checked = 0;
  int    ends_checked = 0;
  real   watchdog_us = 0.0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %t  %s", $realtime, message);
    if (error_count >= 20) begin
      $display("too many failures, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The source clocks start at unrelated offsets, since they are
  // asynchronous to each other. scan_clk runs only in the scan run, and there
  // the hclk pin carries the same wave, so that the bus tasks stay in step
  // with the scan_clk that the slave's registers then run on.
  initial begin
    string run;
    $timeformat(-9, 2, " ns", 12);
    if (!$value$plusargs("period_ns=%f", oct_period))
      oct_period = 12.5;
    void'($value$plusargs("test=%s", run));
    fork
      forever #(oct_period / 2.0) clk_oct = ~clk_oct;
      begin
        #3.3;
        forever #(LidPeriod / 2.0) clk_lid = ~clk_lid;
      end
      begin
        #1.9;
        if (run == "scan") begin
          forever begin
            #(ScanPeriod / 2.0);
            scan_clk = ~scan_clk;
            hclk = scan_clk;
          end
        end else begin
          forever #(HclkPeriod / 2.0) hclk = ~hclk;
        end
      end
    join_none
  end

  `include "rsmp_tb_bus.svh"
  `include "rsmp_tb_stream.svh"
  `include "rsmp_tb_tests.svh"

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    #0.1;
    note($sformatf("test %s, clk_oct period %.3f ns", test_name, oct_period));

    case (test_name)
      "workload":   watchdog_us = 400.0;
      "lidar":      watchdog_us = 400.0;
      default:      watchdog_us = 600.0;
    endcase

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog expired after %.0f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // One fork branch for each test keeps the generated code in pieces
    case (test_name)
      "workload":   fork test_workload();   join
      "lidar":      fork test_lidar();      join
      "switch":     fork test_switch();     join
      "core_reset": fork test_core_reset(); join
      "ahb_reset":  fork test_ahb_reset();  join
      "registers":  fork test_registers();  join
      "overrun":    fork test_overrun();    join
      "apply":      fork test_apply();      join
      "warmup":     fork test_warmup();     join
      "power_on":   fork test_power_on();   join
      "falling":    fork test_falling();    join
      "scan":       fork test_scan();       join
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase

    note($sformatf("pairs checked %0d, ends checked %0d, %0d out_clk cycles",
                   pairs_checked, ends_checked, core_cycle));
    if (pairs_checked == 0)
      fail("no output pair was checked");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
