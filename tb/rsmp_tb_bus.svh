// ============================================================================
// rsmp_tb_bus.svh
// AHB-Lite master and register access helpers
// ============================================================================

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] AddrCtrl   = 12'h000;
  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrStep   = 12'h008;
  localparam logic [11:0] AddrStart  = 12'h00C;
  localparam logic [11:0] AddrPoints = 12'h010;
  localparam logic [11:0] AddrCoef   = 12'h800;

  localparam int CtrlEn    = 0;
  localparam int CtrlMode  = 1;
  localparam int CtrlApply = 8;

  localparam int StatusStopped      = 0;
  localparam int StatusModeReq      = 1;
  localparam int StatusModeAct      = 2;
  localparam int StatusApplyPending = 3;
  localparam int StatusCoreReset    = 4;
  localparam int StatusOverrun      = 8;
  localparam int StatusShort        = 9;

  localparam int BusWaitLimit = 400;

  // --------------------------------------------------------------------------
  // Transfer list
  // --------------------------------------------------------------------------

  localparam int BusListSize = 32;

  bit          bus_busy = 1'b0;
  bit          bus_judge = 1'b0;
  int          bus_count = 0;
  bit          bus_write_q [BusListSize];
  logic [11:0] bus_addr_q  [BusListSize];
  logic [31:0] bus_wdata_q [BusListSize];
  logic [2:0]  bus_size_q  [BusListSize];
  logic [31:0] bus_rdata_q [BusListSize];
  bit          bus_error_q [BusListSize];
  int          bus_wait_count = 0;

  // CTRL as last written, without APPLY
  logic [31:0] ctrl_value = '0;

  function automatic void bus_put(int i, bit write, logic [11:0] addr,
                                  logic [31:0] wdata = '0, logic [2:0] size = 3'd2);
    bus_write_q[i] = write;
    bus_addr_q[i]  = addr;
    bus_wdata_q[i] = wdata;
    bus_size_q[i]  = size;
    bus_rdata_q[i] = '0;
    bus_error_q[i] = 1'b0;
  endfunction

  task automatic bus_lock();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_busy = 1'b0;
  endtask

  // Time of the hclk edge that ended the last data phase
  realtime bus_last_edge = 0;

  task automatic bus_edge();
    @(posedge hclk);
    bus_last_edge = $realtime;
    #1;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // Runs bus_count transfers back to back. Address and write data change 1 ns
  // after the hclk edge and the slave's outputs are sampled at the falling
  // edge, where they hold the values of the coming rising edge. With aligned
  // set the caller is already 1 ns past an edge, so the first address phase
  // goes out in this cycle.
  task automatic bus_serve(input bit aligned);
    int  next = 0;
    int  active = -1;
    int  waits = 0;
    bit  error_started = 1'b0;
    bit  ready;
    bit  resp;
    logic [31:0] rdata;

    if (!aligned)
      bus_edge();
    while (next < bus_count || active >= 0) begin
      if (next < bus_count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = bus_addr_q[next];
        hwrite = bus_write_q[next];
        hsize  = bus_size_q[next];
      end else begin
        bus_idle();
      end
      if (active >= 0 && bus_write_q[active])
        hwdata = bus_wdata_q[active];

      @(negedge hclk);
      ready = hreadyout;
      resp  = hresp;
      rdata = hrdata;

      // AHB reset drops whatever is in flight
      if (!hresetn) begin
        bus_idle();
        return;
      end

      if (active >= 0) begin
        if (!ready) begin
          waits++;
          bus_wait_count++;
          if (error_started)
            fail($sformatf("ERROR response at 0x%03h held longer than two cycles", bus_addr_q[active]));
          error_started = resp;
          if (waits > BusWaitLimit) begin
            fail($sformatf("bus blocked by the transfer at 0x%03h", bus_addr_q[active]));
            bus_idle();
            return;
          end
        end else begin
          if (resp && !error_started)
            fail($sformatf("ERROR response at 0x%03h lasted one cycle", bus_addr_q[active]));
          if (!resp && error_started)
            fail($sformatf("first ERROR cycle at 0x%03h ended with OKAY", bus_addr_q[active]));
          bus_rdata_q[active] = rdata;
          bus_error_q[active] = resp;
        end
      end else if (bus_judge && (!ready || resp)) begin
        fail("slave not ready with OKAY while no transfer was in its data phase");
      end

      bus_edge();
      if (ready) begin
        active = next < bus_count ? next : -1;
        if (next < bus_count)
          next++;
        waits = 0;
        error_started = 1'b0;
      end
    end
    bus_idle();
  endtask

  // One process drives the bus, so the transfer code exists only once
  bit bus_request = 1'b0;
  bit bus_aligned = 1'b0;

  initial begin
    forever begin
      wait (bus_request);
      bus_serve(bus_aligned);
      bus_request = 1'b0;
    end
  end

  task automatic bus_run(input bit aligned = 1'b0);
    bus_aligned = aligned;
    bus_request = 1'b1;
    wait (!bus_request);
  endtask

  // --------------------------------------------------------------------------
  // Single accesses
  // --------------------------------------------------------------------------

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    bus_lock();
    bus_count = 1;
    bus_write_q[0] = write;
    bus_addr_q[0]  = addr;
    bus_wdata_q[0] = wdata;
    bus_size_q[0]  = size;
    bus_error_q[0] = 1'b0;
    bus_rdata_q[0] = '0;
    bus_run();
    rdata = bus_rdata_q[0];
    error = bus_error_q[0];
    bus_unlock();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bus_access(1'b1, addr, data, 3'd2, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bus_access(1'b0, addr, '0, 3'd2, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                     what, data, addr, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bus_access(write, addr, wdata, size, rdata, error);
    if (!error)
      fail($sformatf("%s: access to 0x%03h completed with OKAY, expected ERROR", what, addr));
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    ctrl_value = value & 32'h0000_000F;
    reg_write(AddrCtrl, value);
  endtask

  task automatic set_enable(input bit enable);
    logic [31:0] value;
    value = ctrl_value;
    value[CtrlEn] = enable;
    ctrl_write(value);
  endtask

  task automatic set_mode(input bit mode);
    logic [31:0] value;
    value = ctrl_value;
    value[CtrlMode] = mode;
    ctrl_write(value);
  endtask

  // Polls STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input real timeout_ns, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(AddrStatus, data);
      if ((data & mask) == (value & mask))
        return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS 0x%08h after %.0f ns", what, data, timeout_ns));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Coefficient window
  // --------------------------------------------------------------------------

  logic [31:0] coef_mem [0:511];

  function automatic logic [11:0] coef_addr(int word);
    return AddrCoef + 12'(4 * word);
  endfunction

  // Loads the words of the given sets, or all 512 words for a mask of 4'hF
  task automatic coef_load(input logic [3:0] set_mask);
    for (int word = 0; word < 512; word++) begin
      if (set_mask[(word % 256) / 64])
        reg_write(coef_addr(word), coef_mem[word]);
    end
  endtask

  task automatic coef_verify(input logic [3:0] set_mask);
    logic [31:0] data;
    int mismatches = 0;
    for (int word = 0; word < 512; word++) begin
      if (set_mask[(word % 256) / 64]) begin
        reg_read(coef_addr(word), data);
        if (data !== coef_mem[word]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("coefficient word %0d read 0x%08h, expected 0x%08h", word, data, coef_mem[word]));
        end
      end
    end
  endtask
