// ============================================================================
// rsmp_interp.sv
// Polyphase interpolator with coefficient RAMs and host port
// ============================================================================

module rsmp_interp #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ev_valid,
  input  logic         ev_end,
  input  logic [10:0]  ev_index,
  input  logic [5:0]   ev_frac,
  input  logic [1:0]   ev_set,
  output logic         hist_rd_valid,
  output logic [10:0]  hist_rd_index,
  input  logic [255:0] bank_rdata,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [8:0]   host_addr,
  input  logic [31:0]  host_wdata,
  output logic [31:0]  host_rdata,
  output logic         host_ack,
  output logic         y_valid,
  output logic         y_end,
  output logic [31:0]  y_data
);

  localparam int FirstTap = 4 - (TAPS + 1) / 2;

  // --------------------------------------------------------------------------
  // Event pipeline
  // --------------------------------------------------------------------------

  // Valid and end bits by stage
  logic [9:1] stage_valid;
  logic [9:1] stage_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], ev_valid};
      stage_end   <= {stage_end[8:1], ev_end};
    end
  end

  assign y_valid = stage_valid[9];
  assign y_end   = stage_end[9];

  // --------------------------------------------------------------------------
  // Host port
  // --------------------------------------------------------------------------

  logic host_access;
  logic host_capture;
  logic host_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_access  <= 1'b0;
      host_capture <= 1'b0;
      host_load    <= 1'b0;
      host_ack     <= 1'b0;
    end else begin
      host_access  <= host_req;
      host_capture <= host_access;
      host_load    <= host_capture;
      host_ack     <= host_load;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient RAMs
  // --------------------------------------------------------------------------

  logic [1:0]       port0_en;
  logic             port0_we;
  logic [7:0]       port0_addr;
  logic [7:0]       port1_addr;
  logic [1:0][31:0] port0_rdata;
  logic [1:0][31:0] port1_rdata;

  // The host is served only while the core is stopped, so port 0 needs no
  // arbitration against events.
  assign port0_en[0] = ev_valid | (host_access & ~host_addr[8]);
  assign port0_en[1] = ev_valid | (host_access & host_addr[8]);
  assign port0_we    = host_access & host_write;
  assign port0_addr  = host_access ? host_addr[7:0] : {ev_set, ev_frac};

  // Mirror phase 63 - f
  assign port1_addr = {ev_set, ~ev_frac};

  rsmp_sram u_coef_ram0 (
    .clk      (clk),
    .p0_en    (port0_en[0]),
    .p0_we    (port0_we),
    .p0_addr  (port0_addr),
    .p0_wdata (host_wdata),
    .p0_rdata (port0_rdata[0]),
    .p1_en    (ev_valid),
    .p1_addr  (port1_addr),
    .p1_rdata (port1_rdata[0])
  );

  rsmp_sram u_coef_ram1 (
    .clk      (clk),
    .p0_en    (port0_en[1]),
    .p0_we    (port0_we),
    .p0_addr  (port0_addr),
    .p0_wdata (host_wdata),
    .p0_rdata (port0_rdata[1]),
    .p1_en    (ev_valid),
    .p1_addr  (port1_addr),
    .p1_rdata (port1_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Coefficient registers
  // --------------------------------------------------------------------------

  // Read registers beside the RAMs
  logic [1:0][31:0] port0_coef;
  logic [1:0][31:0] port1_coef;

  for (genvar r = 0; r < 2; r++) begin : g_coef
    logic        port0_load;
    logic        port0_clk;
    logic        port1_clk;
    logic [31:0] port0_q;
    logic [31:0] port1_q;

    assign port0_load = stage_valid[1] | (host_capture & ~host_write & (host_addr[8] == 1'(r)));

    rsmp_clkgate u_gate_port0 (
      .clk     (clk),
      .en      (port0_load),
      .test_en (scan_en),
      .gclk    (port0_clk)
    );

    rsmp_clkgate u_gate_port1 (
      .clk     (clk),
      .en      (stage_valid[1]),
      .test_en (scan_en),
      .gclk    (port1_clk)
    );

    always_ff @(posedge port0_clk) begin
      port0_q <= port0_rdata[r];
    end

    always_ff @(posedge port1_clk) begin
      port1_q <= port1_rdata[r];
    end

    assign port0_coef[r] = port0_q;
    assign port1_coef[r] = port1_q;
  end

  // Taps 7 to 4 from the mirror phase
  logic [7:0][15:0] tap;

  assign tap[0] = port0_coef[0][15:0];
  assign tap[1] = port0_coef[0][31:16];
  assign tap[2] = port0_coef[1][15:0];
  assign tap[3] = port0_coef[1][31:16];
  assign tap[4] = port1_coef[1][31:16];
  assign tap[5] = port1_coef[1][15:0];
  assign tap[6] = port1_coef[0][31:16];
  assign tap[7] = port1_coef[0][15:0];

  // Host read data
  logic host_clk;

  rsmp_clkgate u_gate_host (
    .clk     (clk),
    .en      (host_load & ~host_write),
    .test_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_rdata <= port0_coef[host_addr[8]];
  end

  // --------------------------------------------------------------------------
  // Multiplier pairs
  // --------------------------------------------------------------------------

  logic [2:0]         window_offset;
  logic signed [14:0] product_high [2][8];
  logic        [15:0] product_low  [2][8];

  if (TAPS == 8) begin : g_banked
    logic [10:0] read_index;

    always_ff @(posedge clk) begin
      read_index    <= ev_index;
      window_offset <= read_index[2:0];
    end

    assign hist_rd_valid = stage_valid[1];
    assign hist_rd_index = read_index;

    for (genvar b = 0; b < 8; b++) begin : g_bank
      logic [2:0]       tap_select;
      logic             broadcast_clk;
      logic [15:0]      coefficient;
      logic [1:0][14:0] high;
      logic [1:0][15:0] low;

      // Bank b holds tap (b - s + 3) mod 8
      assign tap_select = 3'(b + 3) - window_offset;

      rsmp_clkgate u_gate_broadcast (
        .clk     (clk),
        .en      (stage_valid[2]),
        .test_en (scan_en),
        .gclk    (broadcast_clk)
      );

      always_ff @(posedge broadcast_clk) begin
        coefficient <= tap[tap_select];
      end

      rsmp_interp_multiply #(
        .ROUND (b == 0)
      ) u_multiply (
        .clk           (clk),
        .scan_en       (scan_en),
        .partial_valid (stage_valid[3]),
        .product_valid (stage_valid[4]),
        .coefficient   (coefficient),
        .sample        ({bank_rdata[32 * b + 16 +: 14], bank_rdata[32 * b +: 14]}),
        .product_high  (high),
        .product_low   (low)
      );

      for (genvar c = 0; c < 2; c++) begin : g_channel
        assign product_high[c][b] = high[c];
        assign product_low[c][b]  = low[c];
      end
    end
  end else begin : g_gathered
    logic [2:0] read_offset;

    always_ff @(posedge clk) begin
      read_offset   <= ev_index[2:0];
      window_offset <= read_offset;
    end

    // The gather register costs a cycle, so the window is read as the event
    // arrives and the data meets the coefficients in the same stage.
    assign hist_rd_valid = ev_valid;
    assign hist_rd_index = ev_index;

    for (genvar i = 0; i < 8; i++) begin : g_tap
      if (i < TAPS) begin : g_used
        logic [2:0]       bank_select;
        logic [31:0]      bank_word;
        logic             gather_clk;
        logic [15:0]      coefficient;
        logic [1:0][13:0] sample;
        logic [1:0][14:0] high;
        logic [1:0][15:0] low;

        // Tap FirstTap + i is sample s - 3 + FirstTap + i
        assign bank_select = window_offset + 3'(FirstTap + i - 3);
        assign bank_word   = bank_rdata[32 * bank_select +: 32];

        rsmp_clkgate u_gate_gather (
          .clk     (clk),
          .en      (stage_valid[2]),
          .test_en (scan_en),
          .gclk    (gather_clk)
        );

        always_ff @(posedge gather_clk) begin
          coefficient <= tap[FirstTap + i];
          sample      <= {bank_word[29:16], bank_word[13:0]};
        end

        rsmp_interp_multiply #(
          .ROUND (i == 0)
        ) u_multiply (
          .clk           (clk),
          .scan_en       (scan_en),
          .partial_valid (stage_valid[3]),
          .product_valid (stage_valid[4]),
          .coefficient   (coefficient),
          .sample        (sample),
          .product_high  (high),
          .product_low   (low)
        );

        for (genvar c = 0; c < 2; c++) begin : g_channel
          assign product_high[c][i] = high[c];
          assign product_low[c][i]  = low[c];
        end
      end else begin : g_unused
        for (genvar c = 0; c < 2; c++) begin : g_channel
          assign product_high[c][i] = '0;
          assign product_low[c][i]  = '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  // Sums are kept as high * 2^15 + low until the last stage, so that no stage
  // has a carry chain longer than 20 bits. Neighbouring banks are added first,
  // and partial sums rather than products cross the macro field.
  logic signed [15:0] pair_high  [2][4];
  logic        [16:0] pair_low   [2][4];
  logic signed [16:0] row_high   [2][2];
  logic        [17:0] row_low    [2][2];
  logic signed [17:0] total_high [2];
  logic        [18:0] total_low  [2];

  // Bank pairs
  for (genvar p = 0; p < 4; p++) begin : g_pair
    if (2 * p < TAPS) begin : g_used
      logic pair_clk;

      rsmp_clkgate u_gate_pair (
        .clk     (clk),
        .en      (stage_valid[5]),
        .test_en (scan_en),
        .gclk    (pair_clk)
      );

      for (genvar c = 0; c < 2; c++) begin : g_channel
        logic signed [15:0] high_q;
        logic        [16:0] low_q;

        always_ff @(posedge pair_clk) begin
          high_q <= product_high[c][2 * p] + product_high[c][2 * p + 1];
          low_q  <= product_low[c][2 * p] + product_low[c][2 * p + 1];
        end

        assign pair_high[c][p] = high_q;
        assign pair_low[c][p]  = low_q;
      end
    end else begin : g_unused
      for (genvar c = 0; c < 2; c++) begin : g_channel
        assign pair_high[c][p] = '0;
        assign pair_low[c][p]  = '0;
      end
    end
  end

  // North and south rows
  for (genvar r = 0; r < 2; r++) begin : g_row
    logic row_clk;

    rsmp_clkgate u_gate_row (
      .clk     (clk),
      .en      (stage_valid[6]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic signed [16:0] high_q;
      logic        [17:0] low_q;

      always_ff @(posedge row_clk) begin
        high_q <= pair_high[c][2 * r] + pair_high[c][2 * r + 1];
        low_q  <= pair_low[c][2 * r] + pair_low[c][2 * r + 1];
      end

      assign row_high[c][r] = high_q;
      assign row_low[c][r]  = low_q;
    end
  end

  // Whole window
  logic total_clk;

  rsmp_clkgate u_gate_total (
    .clk     (clk),
    .en      (stage_valid[7]),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_total
    always_ff @(posedge total_clk) begin
      total_high[c] <= row_high[c][0] + row_high[c][1];
      total_low[c]  <= row_low[c][0] + row_low[c][1];
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------

  // The offset of 8192 is already in the sum, so floor((acc + 8192) / 16384)
  // is 2 * high + low / 16384.
  logic output_clk;

  rsmp_clkgate u_gate_output (
    .clk     (clk),
    .en      (stage_valid[8]),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  for (genvar c = 0; c < 2; c++) begin : g_output
    logic [19:0] rounded;
    logic        overflow;
    logic [15:0] limited;

    assign rounded  = (20'(total_high[c]) << 1) + 20'(total_low[c][18:14]);
    assign overflow = rounded[19:15] != {5{rounded[19]}};
    assign limited  = overflow ? {rounded[19], {15{~rounded[19]}}} : rounded[15:0];

    always_ff @(posedge output_clk) begin
      y_data[16 * c +: 16] <= limited;
    end
  end

endmodule
