// ============================================================================
// rsmp_ahb.sv
// AHB-Lite slave, registers and coefficient port
// ============================================================================

module rsmp_ahb (
  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Clock mux
  output logic        mode_req,
  input  logic        mode_act,

  // Core
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        core_en,
  output logic        switch_done,
  output logic        apply_pending,
  output logic [30:0] apply_step,
  output logic [30:0] apply_start,
  output logic [15:0] apply_points,
  output logic [1:0]  apply_set,
  input  logic        apply_take,
  input  logic        core_stopped,
  input  logic        overrun_pulse,
  input  logic        short_pulse,

  // Coefficient port
  output logic        host_req,
  output logic        host_write,
  output logic [8:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata,
  input  logic        host_ack
);

  typedef enum logic [2:0] {
    BusIdle,
    CtrlCheck,
    CoefWait,
    CoefBusy,
    Error1,
    Error2
  } bus_state_t;

  typedef enum logic [2:0] {
    RegNone,
    RegCtrl,
    RegStatus,
    RegStep,
    RegStart,
    RegPoints,
    RegCoef
  } reg_sel_t;

  // --------------------------------------------------------------------------
  // Crossings from clk_core
  // --------------------------------------------------------------------------

  logic        apply_ack;
  logic        core_free;
  logic        coef_ack;
  logic [31:0] core_rdata;
  logic        overrun_toggle;
  logic        short_toggle;
  logic        apply_req;
  logic        coef_req;
  logic        ctrl_en;

  rsmp_ahb_core u_core (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .ctrl_en        (ctrl_en),
    .apply_req      (apply_req),
    .coef_req       (coef_req),
    .mode_act       (mode_act),
    .apply_ack      (apply_ack),
    .core_free      (core_free),
    .coef_ack       (coef_ack),
    .core_rdata     (core_rdata),
    .overrun_toggle (overrun_toggle),
    .short_toggle   (short_toggle),
    .core_en        (core_en),
    .switch_done    (switch_done),
    .apply_pending  (apply_pending),
    .apply_take     (apply_take),
    .overrun_pulse  (overrun_pulse),
    .short_pulse    (short_pulse),
    .host_req       (host_req),
    .host_rdata     (host_rdata),
    .host_ack       (host_ack)
  );

  logic stopped_seen;
  logic core_reset_seen;
  logic mode_act_seen;
  logic core_free_seen;
  logic coef_ack_seen;
  logic apply_ack_seen;

  rsmp_sync2 #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({core_stopped, ~core_rst_n, mode_act}),
    .q     ({stopped_seen, core_reset_seen, mode_act_seen})
  );

  // core_free resets to busy on this side, so the first coefficient access
  // after hresetn waits until the core side is seen idle.
  rsmp_sync2 #(
    .WIDTH (3)
  ) u_handshake_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({core_free, coef_ack, apply_ack}),
    .q     ({core_free_seen, coef_ack_seen, apply_ack_seen})
  );

  // The event path is reset with the core, whose toggles it follows, and not
  // with hresetn. Neither reset alone can then fake an event.
  logic overrun_seen;
  logic short_seen;
  logic overrun_prev;
  logic short_prev;

  rsmp_sync2 #(
    .WIDTH (2)
  ) u_event_sync (
    .clk   (hclk),
    .rst_n (core_rst_n),
    .d     ({overrun_toggle, short_toggle}),
    .q     ({overrun_seen, short_seen})
  );

  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_prev <= 1'b0;
      short_prev   <= 1'b0;
    end else begin
      overrun_prev <= overrun_seen;
      short_prev   <= short_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  bus_state_t state;
  reg_sel_t   data_sel;
  logic       reg_write_q;
  logic [8:0] coef_addr_q;
  logic       coef_write_q;

  logic       transfer;
  logic       size_ok;
  reg_sel_t   addr_sel;

  assign transfer = hsel & htrans[1] & hready;
  assign size_ok  = hsize == 3'b010;

  always_comb begin
    if (haddr[11]) begin
      addr_sel = RegCoef;
    end else begin
      case (haddr[10:2])
        9'd0:    addr_sel = RegCtrl;
        9'd1:    addr_sel = RegStatus;
        9'd2:    addr_sel = RegStep;
        9'd3:    addr_sel = RegStart;
        9'd4:    addr_sel = RegPoints;
        default: addr_sel = RegNone;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  logic        ctrl_mode;
  logic [1:0]  ctrl_set;
  logic [30:0] step;
  logic [30:0] start;
  logic [15:0] points;
  logic        status_overrun;
  logic        status_short;

  logic        apply_queued;
  logic        applied_valid;
  logic        apply_busy;
  logic        apply_refused;
  logic        write_now;
  logic        ctrl_write;
  logic        apply_load;
  logic        apply_raise;
  logic        reload;

  assign apply_busy    = apply_req | apply_queued;
  assign apply_refused = hwdata[8] & apply_busy;

  // A CTRL write is checked for APPLY in a wait state when it could meet a
  // pending transfer, because hwdata is too late to decide hresp in the same
  // data phase.
  assign write_now  = (state == BusIdle && reg_write_q) || (state == CtrlCheck && !apply_refused);
  assign ctrl_write = write_now & (data_sel == RegCtrl);
  assign apply_load = ctrl_write & hwdata[8];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_en   <= 1'b0;
      ctrl_mode <= 1'b0;
      ctrl_set  <= 2'd0;
      step      <= '0;
      start     <= '0;
      points    <= '0;
    end else if (write_now) begin
      case (data_sel)
        RegCtrl: begin
          ctrl_en   <= hwdata[0];
          ctrl_mode <= hwdata[1];
          ctrl_set  <= hwdata[3:2];
        end
        RegStep:   step   <= hwdata[30:0];
        RegStart:  start  <= hwdata[30:0];
        RegPoints: points <= hwdata[15:0];
        default:   ;
      endcase
    end
  end

  assign mode_req = ctrl_mode;

  // Sticky flags
  logic clear_overrun;
  logic clear_short;

  assign clear_overrun = write_now & (data_sel == RegStatus) & hwdata[8];
  assign clear_short   = write_now & (data_sel == RegStatus) & hwdata[9];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_overrun <= 1'b0;
      status_short   <= 1'b0;
    end else begin
      status_overrun <= (overrun_seen ^ overrun_prev) | (status_overrun & ~clear_overrun);
      status_short   <= (short_seen ^ short_prev) | (status_short & ~clear_short);
    end
  end

  // --------------------------------------------------------------------------
  // Settings transfer
  // --------------------------------------------------------------------------

  // A core reset queues the applied set again, so the core reloads it
  assign reload      = core_reset_seen & applied_valid & ~apply_busy;
  assign apply_raise = apply_queued & ~apply_req & ~apply_ack_seen & ~apply_load;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      apply_req     <= 1'b0;
      apply_queued  <= 1'b0;
      applied_valid <= 1'b0;
    end else begin
      if (apply_req && apply_ack_seen) begin
        apply_req <= 1'b0;
      end else if (apply_raise) begin
        apply_req <= 1'b1;
      end

      if (apply_load || reload) begin
        apply_queued <= 1'b1;
      end else if (apply_raise) begin
        apply_queued <= 1'b0;
      end

      if (apply_load) begin
        applied_valid <= 1'b1;
      end
    end
  end

  // The applied set only changes while the core cannot sample it
  always_ff @(posedge hclk) begin
    if (apply_load) begin
      apply_step   <= step;
      apply_start  <= start;
      apply_points <= points;
      apply_set    <= hwdata[3:2];
    end
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  logic coef_idle;
  logic coef_refused;

  assign coef_idle    = core_free_seen & ~coef_ack_seen;
  assign coef_refused = ~stopped_seen | core_reset_seen;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state       <= BusIdle;
      data_sel    <= RegNone;
      reg_write_q <= 1'b0;
      coef_req    <= 1'b0;
    end else begin
      reg_write_q <= 1'b0;

      case (state)
        BusIdle, Error2: begin
          if (transfer) begin
            data_sel <= addr_sel;
            if (!size_ok) begin
              state <= Error1;
            end else if (addr_sel == RegCoef) begin
              state <= CoefWait;
            end else if (hwrite && addr_sel == RegCtrl && (apply_busy || apply_load)) begin
              state <= CtrlCheck;
            end else begin
              state       <= BusIdle;
              reg_write_q <= hwrite;
            end
          end else if (hready) begin
            state    <= BusIdle;
            data_sel <= RegNone;
          end
        end

        CtrlCheck: begin
          state <= apply_refused ? Error1 : BusIdle;
        end

        CoefWait: begin
          if (coef_idle) begin
            if (coef_refused) begin
              state <= Error1;
            end else begin
              state    <= CoefBusy;
              coef_req <= 1'b1;
            end
          end
        end

        CoefBusy: begin
          if (core_reset_seen) begin
            state    <= Error1;
            coef_req <= 1'b0;
          end else if (coef_ack_seen) begin
            state    <= BusIdle;
            coef_req <= 1'b0;
          end
        end

        Error1: begin
          state <= Error2;
        end

        default: begin
          state <= BusIdle;
        end
      endcase
    end
  end

  // Coefficient data, held while the request is up
  logic [31:0] coef_rdata;

  always_ff @(posedge hclk) begin
    if (transfer && (state == BusIdle || state == Error2)) begin
      coef_addr_q  <= haddr[10:2];
      coef_write_q <= hwrite;
    end

    if (state == CoefWait && coef_idle && !coef_refused) begin
      host_addr  <= coef_addr_q;
      host_write <= coef_write_q;
      host_wdata <= hwdata;
    end

    if (state == CoefBusy && coef_ack_seen) begin
      coef_rdata <= core_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response and read data
  // --------------------------------------------------------------------------

  assign hreadyout = (state == BusIdle) || (state == Error2);
  assign hresp     = (state == Error1) || (state == Error2);

  always_comb begin
    case (data_sel)
      RegCtrl:   hrdata = {28'd0, ctrl_set, ctrl_mode, ctrl_en};
      RegStatus: hrdata = {22'd0, status_short, status_overrun, 3'd0, core_reset_seen,
                           apply_busy, mode_act_seen, ctrl_mode, stopped_seen};
      RegStep:   hrdata = {1'b0, step};
      RegStart:  hrdata = {1'b0, start};
      RegPoints: hrdata = {16'd0, points};
      RegCoef:   hrdata = coef_rdata;
      default:   hrdata = '0;
    endcase
  end

endmodule
