// ============================================================================
// equal_trace_tb.sv
// Port traces of the design and a mutant under one stimulus
// ============================================================================

`timescale 1ns / 1ps

module equal_trace_tb;

  localparam real OctHalf   = 6.25;
  localparam real LidHalf   = 10.0;
  localparam real HclkHalf  = 12.5;
  localparam real ScanHalf  = 20.0;
  localparam int  WaitLimit = 400;

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------

  logic        clk_oct = 1'b0;
  logic        clk_lid = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic [13:0] adc_ref = '0;
  logic [13:0] adc_beat0 = '0;
  logic [13:0] adc_beat1 = '0;
  logic        adc_sweep_start = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;

  // --------------------------------------------------------------------------
  // Design and mutant
  // --------------------------------------------------------------------------

  wire        design_out_clk, mutant_out_clk;
  wire [31:0] design_out_data, mutant_out_data;
  wire        design_out_valid, mutant_out_valid;
  wire        design_out_end, mutant_out_end;
  wire        design_hreadyout, mutant_hreadyout;
  wire [31:0] design_hrdata, mutant_hrdata;
  wire        design_hresp, mutant_hresp;
  wire [5:0]  design_scan_out, mutant_scan_out;

  // The bus follows the design's handshake. A mutant that answers otherwise
  // has already differed at its own hreadyout.
  antigua_rsmp u_design (
    .clk_oct (clk_oct), .clk_lid (clk_lid),
    .adc_ref (adc_ref), .adc_beat0 (adc_beat0), .adc_beat1 (adc_beat1),
    .adc_sweep_start (adc_sweep_start),
    .out_clk (design_out_clk), .out_data (design_out_data),
    .out_valid (design_out_valid), .out_sweep_end (design_out_end),
    .hclk (hclk), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hburst (3'd0), .hprot (4'b0011), .hwdata (hwdata),
    .hready (design_hreadyout), .hreadyout (design_hreadyout),
    .hrdata (design_hrdata), .hresp (design_hresp),
    .rst_n (rst_n), .hresetn (hresetn), .scan_clk (scan_clk), .scan_mode (scan_mode),
    .scan_en (scan_en), .scan_in (6'd0), .scan_out (design_scan_out)
  );

  mut_antigua_rsmp u_mutant (
    .clk_oct (clk_oct), .clk_lid (clk_lid),
    .adc_ref (adc_ref), .adc_beat0 (adc_beat0), .adc_beat1 (adc_beat1),
    .adc_sweep_start (adc_sweep_start),
    .out_clk (mutant_out_clk), .out_data (mutant_out_data),
    .out_valid (mutant_out_valid), .out_sweep_end (mutant_out_end),
    .hclk (hclk), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hburst (3'd0), .hprot (4'b0011), .hwdata (hwdata),
    .hready (design_hreadyout), .hreadyout (mutant_hreadyout),
    .hrdata (mutant_hrdata), .hresp (mutant_hresp),
    .rst_n (rst_n), .hresetn (hresetn), .scan_clk (scan_clk), .scan_mode (scan_mode),
    .scan_en (scan_en), .scan_in (6'd0), .scan_out (mutant_scan_out)
  );

  // --------------------------------------------------------------------------
  // Trace comparison
  // --------------------------------------------------------------------------

  wire [74:0] design_ports = {design_out_clk, design_out_data, design_out_valid, design_out_end,
                              design_hreadyout, design_hrdata, design_hresp, design_scan_out};
  wire [74:0] mutant_ports = {mutant_out_clk, mutant_out_data, mutant_out_valid, mutant_out_end,
                              mutant_hreadyout, mutant_hrdata, mutant_hresp, mutant_scan_out};

  bit     judging = 1'b0;
  longint port_changes = 0;
  longint mismatches = 0;
  longint data_mismatches = 0;

  function automatic string port_names(logic [74:0] diff);
    string names = "";
    if (diff[74])     names = {names, " out_clk"};
    if (|diff[73:42]) names = {names, " out_data"};
    if (diff[41])     names = {names, " out_valid"};
    if (diff[40])     names = {names, " out_sweep_end"};
    if (diff[39])     names = {names, " hreadyout"};
    if (|diff[38:7])  names = {names, " hrdata"};
    if (diff[6])      names = {names, " hresp"};
    if (|diff[5:0])   names = {names, " scan_out"};
    return names;
  endfunction

  // Judged 1 ps after every change, once both sides have settled. A
  // difference in hreadyout alone, or in hrdata while either side holds a
  // wait state, is counted apart, since it changes no data that AHB defines.
  localparam logic [74:0] HandshakeMask = 75'h000_0000_00ff_ffff_ff80;

  always @(design_ports or mutant_ports) begin
    #0.001;
    if (judging) begin
      port_changes++;
      if (design_ports !== mutant_ports) begin
        mismatches++;
        if (((design_ports ^ mutant_ports) & ~HandshakeMask) != '0 ||
            (design_hreadyout && mutant_hreadyout && design_hrdata !== mutant_hrdata))
          data_mismatches++;
        if (mismatches <= 10)
          $display("%t  mismatch at%s: design %h, mutant %h", $realtime,
                   port_names(design_ports ^ mutant_ports), design_ports, mutant_ports);
      end
    end
  end

  // The mutated register, to show that the mutation acts at all
`ifdef PROBE
  wire [63:0] design_probe = 64'(u_design.`PROBE);
  wire [63:0] mutant_probe = 64'(u_mutant.`PROBE);
`else
  wire [63:0] design_probe = '0;
  wire [63:0] mutant_probe = '0;
`endif
  longint probe_differences = 0;

  always @(design_probe or mutant_probe) begin
    #0.001;
    if (judging && design_probe !== mutant_probe)
      probe_differences++;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int unsigned seed = 1;
  bit          capture = 1'b0;
  bit          test_pin = 1'b0;
  bit          trace = 1'b0;

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + $urandom % (high - low + 1);
  endfunction

  function automatic real offset_ns(real period);
    return real'($urandom % int'(period * 100.0)) / 100.0;
  endfunction

  // Each source starts at its own offset. In capture mode the hclk pin
  // carries scan_clk, so that the bus steps with the registers behind it.
  initial begin
    real oct_start, lid_start, hclk_start, scan_start;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("capture=%d", capture));
    void'($value$plusargs("test_pin=%d", test_pin));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));
    oct_start  = offset_ns(2.0 * OctHalf);
    lid_start  = offset_ns(2.0 * LidHalf);
    hclk_start = offset_ns(2.0 * HclkHalf);
    scan_start = offset_ns(2.0 * ScanHalf);
    scan_mode  = capture;
    fork
      begin #(oct_start);  forever #(OctHalf) clk_oct = ~clk_oct; end
      begin #(lid_start);  forever #(LidHalf) clk_lid = ~clk_lid; end
      begin
        #(scan_start);
        forever begin
          #(ScanHalf);
          scan_clk = ~scan_clk;
          if (capture)
            hclk = scan_clk;
        end
      end
      begin
        #(hclk_start);
        if (!capture)
          forever #(HclkHalf) hclk = ~hclk;
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // ADC stream
  // --------------------------------------------------------------------------

  // A chirped reference, two beat tones and sweep starts every few hundred
  // samples, with a stray start now and then
  real    ref_amplitude = 6000.0;
  real    ref_turns = 0.0;
  int     chirp_length = 400;
  int     sample_count = 0;
  int     next_start = 100;
  longint pairs = 0;
  longint ends = 0;

  initial begin
    real step;
    real beat;
    forever begin
      @(posedge design_out_clk);
      #1;
      step = 0.25 - 0.11 * $cos(6.283185307 * real'(sample_count % chirp_length) / real'(chirp_length));
      ref_turns = ref_turns + step;
      if (ref_turns > 1.0e6)
        ref_turns = ref_turns - 1.0e6;
      beat = 3000.0 * $cos(6.283185307 * (0.17 * ref_turns + 0.05))
           + 1500.0 * $cos(6.283185307 * (0.41 * ref_turns + 0.3));
      adc_ref   = 14'($rtoi(ref_amplitude * $cos(6.283185307 * ref_turns)) + int'($urandom % 5) - 2);
      adc_beat0 = 14'($rtoi(beat) + int'($urandom % 9) - 4);
      adc_beat1 = 14'($rtoi(-0.7 * beat) + int'($urandom % 9) - 4);
      adc_sweep_start = 1'b0;
      if (sample_count == next_start) begin
        adc_sweep_start = 1'b1;
        next_start = sample_count + int'(pick(120, 600));
      end else if ($urandom % 500 == 0) begin
        adc_sweep_start = 1'b1;
      end
      sample_count++;
    end
  end

  always @(posedge design_out_clk) begin
    if (judging) begin
      pairs += longint'(design_out_valid);
      ends  += longint'(design_out_end);
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------

  localparam logic [11:0] AddrCtrl   = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrStep   = 12'h008;
  localparam logic [11:0] AddrStart  = 12'h00C;
  localparam logic [11:0] AddrPoints = 12'h010;
  localparam logic [11:0] AddrCoef   = 12'h800;

  localparam int ListSize = 16;

  int          list_count = 0;
  bit          list_write [ListSize];
  logic [11:0] list_addr  [ListSize];
  logic [31:0] list_wdata [ListSize];
  logic [2:0]  list_size  [ListSize];
  logic [31:0] list_rdata [ListSize];
  bit          list_error [ListSize];
  bit          list_done  [ListSize];

  longint transfers = 0;
  longint coef_reads = 0;
  longint coef_writes = 0;
  longint errors = 0;
  longint dropped = 0;

  function automatic void put(bit write, logic [11:0] addr, logic [31:0] wdata = '0,
                              logic [2:0] size = 3'd2);
    if (list_count < ListSize) begin
      list_write[list_count] = write;
      list_addr[list_count]  = addr;
      list_wdata[list_count] = wdata;
      list_size[list_count]  = size;
      list_rdata[list_count] = '0;
      list_error[list_count] = 1'b0;
      list_done[list_count]  = 1'b0;
      list_count++;
    end
  endfunction

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // The list goes out back to back. Address and data change 1 ns after the
  // hclk edge and the response is taken at the falling edge. An AHB reset
  // drops what is left.
  task automatic bus_run();
    int next = 0;
    int active = -1;
    int waits = 0;
    bit ready;
    @(posedge hclk);
    #1;
    while (next < list_count || active >= 0) begin
      if (next < list_count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = list_addr[next];
        hwrite = list_write[next];
        hsize  = list_size[next];
      end else begin
        bus_idle();
      end
      if (active >= 0 && list_write[active])
        hwdata = list_wdata[active];
      @(negedge hclk);
      ready = design_hreadyout;
      if (!hresetn) begin
        dropped++;
        bus_idle();
        break;
      end
      if (active >= 0) begin
        if (ready) begin
          list_rdata[active] = design_hrdata;
          list_error[active] = design_hresp;
          list_done[active]  = 1'b1;
          transfers++;
          if (trace)
            $display("%t  %s 0x%03h size %0d: data 0x%08h, %s", $realtime, list_write[active] ? "write" : "read ",
                     list_addr[active], list_size[active],
                     list_write[active] ? list_wdata[active] : design_hrdata, design_hresp ? "ERROR" : "OKAY");
          errors += longint'(design_hresp);
          if (!design_hresp && list_addr[active][11]) begin
            coef_reads  += longint'(!list_write[active]);
            coef_writes += longint'(list_write[active]);
          end
        end else if (++waits > WaitLimit) begin
          $display("%t  bus blocked at 0x%03h", $realtime, list_addr[active]);
          bus_idle();
          break;
        end
      end
      @(posedge hclk);
      #1;
      if (ready) begin
        active = next < list_count ? next : -1;
        if (next < list_count)
          next++;
        waits = 0;
      end
    end
    bus_idle();
    list_count = 0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    put(1'b1, addr, data);
    bus_run();
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    put(1'b0, addr);
    bus_run();
    data = list_rdata[0];
  endtask

  // --------------------------------------------------------------------------
  // Control steps
  // --------------------------------------------------------------------------

  logic [31:0] ctrl = '0;
  longint core_resets = 0;
  longint short_resets = 0;
  longint ahb_resets = 0;
  longint power_ons = 0;
  longint switches = 0;

  function automatic logic [31:0] coef_word();
    logic [15:0] low;
    logic [15:0] high;
    low  = 16'($signed(14'($urandom)));
    high = 16'($signed(14'($urandom)));
    return {high, low};
  endfunction

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_reg(AddrStatus, status);
      if (status[0] && !status[4])
        return;
    end
  endtask

  task automatic apply_settings();
    write_reg(AddrStep, pick(26000, 60000));
    write_reg(AddrStart, pick(0, 120000));
    write_reg(AddrPoints, pick(8, 300));
    ctrl[3:2] = 2'(pick(0, 3));
    write_reg(AddrCtrl, ctrl);
    write_reg(AddrCtrl, ctrl | 32'h100);
  endtask

  task automatic coef_traffic(int count);
    for (int i = 0; i < count; i++) begin
      if ($urandom % 2 == 0)
        put(1'b1, AddrCoef + 12'(4 * pick(0, 511)), coef_word());
      else
        put(1'b0, AddrCoef + 12'(4 * pick(0, 511)));
      if ($urandom % 3 == 0) begin
        put(1'b0, AddrStatus);
      end
      if (list_count >= ListSize - 2) begin
        bus_run();
      end
    end
    bus_run();
  endtask

  task automatic power_on(real hold_ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    ctrl = '0;
    power_ons++;
    wait_ns(hold_ns);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // rst_n alone, at least two hclk cycles, released at any phase
  task automatic core_reset();
    rst_n = 1'b0;
    core_resets++;
    repeat (pick(2, 6)) @(posedge hclk);
    wait_ns(real'(pick(0, 2400)) / 100.0);
    rst_n = 1'b1;
  endtask

  // Shorter than the interface allows, so that no clock edge may fall
  // inside it
  task automatic short_reset();
    wait_ns(real'(pick(0, 4000)) / 100.0);
    rst_n = 1'b0;
    short_resets++;
    wait_ns(real'(pick(20, 1500)) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset();
    @(posedge hclk);
    #(real'(pick(100, 2000)) / 100.0);
    hresetn = 1'b0;
    ahb_resets++;
    ctrl = '0;
    repeat (pick(1, 3)) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic switch_mode(bit quick);
    ctrl[1] = ~ctrl[1];
    switches++;
    if (quick) begin
      put(1'b1, AddrCtrl, ctrl);
      ctrl[1] = ~ctrl[1];
      put(1'b1, AddrCtrl, ctrl);
      bus_run();
    end else begin
      write_reg(AddrCtrl, ctrl);
    end
  endtask

  task automatic start_sweeps();
    apply_settings();
    ctrl[0] = 1'b1;
    write_reg(AddrCtrl, ctrl);
  endtask

  // A coefficient access cut by a reset while it waits
  task automatic access_cut(bit by_core);
    int delay;
    delay = int'(pick(1, 8));
    put($urandom % 2 == 1, AddrCoef + 12'(4 * pick(0, 511)), coef_word());
    fork
      bus_run();
      begin
        repeat (delay) @(posedge hclk);
        #(real'(pick(100, 2000)) / 100.0);
        if (by_core) begin
          rst_n = 1'b0;
          core_resets++;
        end else begin
          hresetn = 1'b0;
          ahb_resets++;
          ctrl = '0;
        end
      end
    join
    repeat (pick(2, 4)) @(posedge hclk);
    #1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    coef_traffic(int'(pick(1, 4)));
  endtask

  // scan_en raised while a RAM 1 write that follows a RAM 0 read waits,
  // which opens every clock gate for a few cycles
  task automatic test_pin_write();
    write_reg(AddrCtrl, ctrl & ~32'h1);
    ctrl[0] = 1'b0;
    wait_stopped();
    put(1'b0, AddrCoef + 12'(4 * pick(0, 255)));
    bus_run();
    put(1'b1, AddrCoef + 12'(4 * pick(256, 511)), coef_word());
    fork
      bus_run();
      begin
        repeat (pick(2, 6)) @(posedge hclk);
        scan_en = 1'b1;
        repeat (pick(1, 3)) @(posedge hclk);
        scan_en = 1'b0;
      end
    join
    ctrl[0] = 1'b1;
    write_reg(AddrCtrl, ctrl);
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  int unsigned steps = 60;

  initial begin
    logic [31:0] data;
    int unsigned action;
    #0.1;
    void'($value$plusargs("steps=%d", steps));
    ref_amplitude = real'(pick(2500, 7800));
    chirp_length  = int'(pick(250, 700));

    fork
      begin
        #(60.0);
        judging = 1'b1;
      end
    join_none
    power_on(real'(pick(200, 400)));
    wait_stopped();

    // Every word once, then sweeps
    for (int word = 0; word < 512; word++) begin
      put(1'b1, AddrCoef + 12'(4 * word), coef_word());
      if (list_count == ListSize)
        bus_run();
    end
    bus_run();
    coef_traffic(16);
    start_sweeps();

    for (int step = 0; step < int'(steps); step++) begin
      action = $urandom % 16;
      if (trace)
        $display("%t  step %0d, action %0d", $realtime, step, action);
      case (action)
        0, 1, 2: wait_ns(real'(pick(1000, 8000)));
        3:       switch_mode(1'b0);
        4:       switch_mode(1'b1);
        5:       if (capture) short_reset(); else core_reset();
        6:       core_reset();
        7: begin
          ahb_reset();
          start_sweeps();
        end
        8: begin
          write_reg(AddrCtrl, ctrl & ~32'h1);
          ctrl[0] = 1'b0;
          wait_stopped();
          coef_traffic(int'(pick(4, 16)));
          ctrl[0] = 1'b1;
          write_reg(AddrCtrl, ctrl);
        end
        9: begin
          write_reg(AddrCtrl, ctrl & ~32'h1);
          ctrl[0] = 1'b0;
          wait_stopped();
          access_cut($urandom % 2 == 1);
          start_sweeps();
        end
        10: apply_settings();
        11: begin
          read_reg(AddrStatus, data);
          write_reg(AddrStatus, 32'h300);
          coef_traffic(2);
        end
        12: begin
          power_on(real'(pick(100, 300)));
          wait_stopped();
          start_sweeps();
        end
        13: begin
          put(1'b1, AddrStep, $urandom, 3'(pick(0, 3)));
          put(1'b0, 12'(4 * pick(5, 511)));
          put(1'b1, AddrCtrl, ctrl | 32'h100);
          put(1'b0, AddrPoints);
          bus_run();
        end
        14: if (test_pin) test_pin_write(); else wait_ns(real'(pick(500, 3000)));
        default: if (capture) short_reset(); else wait_ns(real'(pick(500, 3000)));
      endcase
    end

    wait_ns(3000.0);
    judging = 1'b0;
    $display("equal_trace: seed %0d, capture %0d, test pin %0d, %0.0f ns", seed, capture, test_pin,
             $realtime);
    $display("equal_trace: %0d port changes, %0d pairs, %0d ends, %0d transfers, %0d ERROR",
             port_changes, pairs, ends, transfers, errors);
    $display("equal_trace: %0d coefficient reads, %0d coefficient writes, %0d dropped transfers",
             coef_reads, coef_writes, dropped);
    $display("equal_trace: %0d power-ons, %0d core resets, %0d short core resets, %0d AHB resets, %0d switches",
             power_ons, core_resets, short_resets, ahb_resets, switches);
    $display("equal_trace: probe differed %0d times", probe_differences);
    $display("equal_trace: %0d mismatches outside wait states", data_mismatches);
    $display("equal_trace: %0d mismatches", mismatches);
    $finish;
  end

  initial begin
    #(20.0e6);
    $display("equal_trace: watchdog expired");
    $finish;
  end

endmodule
