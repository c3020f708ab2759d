// ============================================================================
// rsmp_ahb_core.sv
// clk_core side of the AHB crossings
// ============================================================================

module rsmp_ahb_core (
  input  logic        clk_core,
  input  logic        core_rst_n,

  // From the hclk side
  input  logic        ctrl_en,
  input  logic        apply_req,
  input  logic        coef_req,
  input  logic        mode_act,

  // To the hclk side
  output logic        apply_ack,
  output logic        core_free,
  output logic        coef_ack,
  output logic [31:0] core_rdata,
  output logic        overrun_toggle,
  output logic        short_toggle,

  // Core
  output logic        core_en,
  output logic        switch_done,
  output logic        apply_pending,
  input  logic        apply_take,
  input  logic        overrun_pulse,
  input  logic        short_pulse,
  output logic        host_req,
  input  logic [31:0] host_rdata,
  input  logic        host_ack
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic apply_req_seen;
  logic coef_req_seen;

  rsmp_sync2 #(
    .WIDTH (3)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({ctrl_en, apply_req, coef_req}),
    .q     ({core_en, apply_req_seen, coef_req_seen})
  );

  // The mode follower carries no reset, so a core reset alone cannot look
  // like a completed switch.
  logic mode_seen;
  logic mode_prev;

  rsmp_sync2 u_mode_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mode_act),
    .q     (mode_seen)
  );

  always_ff @(posedge clk_core) begin
    mode_prev <= mode_seen;
  end

  assign switch_done = mode_seen ^ mode_prev;

  // --------------------------------------------------------------------------
  // Settings transfer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apply_ack <= 1'b0;
    end else if (!apply_req_seen) begin
      apply_ack <= 1'b0;
    end else if (apply_take) begin
      apply_ack <= 1'b1;
    end
  end

  assign apply_pending = apply_req_seen & ~apply_ack;

  // --------------------------------------------------------------------------
  // Coefficient access
  // --------------------------------------------------------------------------

  logic coef_start;
  logic coef_done;

  assign coef_start = core_free & coef_req_seen;
  assign coef_done  = ~core_free & ~coef_ack & host_ack;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_free <= 1'b1;
      coef_ack  <= 1'b0;
      host_req  <= 1'b0;
    end else begin
      host_req <= coef_start;

      if (coef_start) begin
        core_free <= 1'b0;
      end else if (coef_ack && !coef_req_seen) begin
        core_free <= 1'b1;
      end

      if (coef_done) begin
        coef_ack <= 1'b1;
      end else if (!coef_req_seen) begin
        coef_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (coef_done) begin
      core_rdata <= host_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Event toggles
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_toggle <= 1'b0;
      short_toggle   <= 1'b0;
    end else begin
      overrun_toggle <= overrun_toggle ^ overrun_pulse;
      short_toggle   <= short_toggle ^ short_pulse;
    end
  end

endmodule
