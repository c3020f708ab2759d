// ============================================================================
// rsmp_hilbert.sv
// 31-tap Hilbert FIR on the reference channel
// ============================================================================

module rsmp_hilbert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] in_ref,
  input  logic        in_start,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_start
);

  localparam int Length  = 31;
  localparam int Latency = 18;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // The line is one sample longer than the FIR, because the outer taps are
  // differenced one cycle after the newest sample arrives.
  logic signed [13:0] window [Length];
  logic [Latency-1:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < Length; k++)
        window[k] <= '0;
      start_delay <= '0;
    end else begin
      window[0] <= in_ref;
      for (int k = 1; k < Length; k++)
        window[k] <= window[k-1];
      start_delay <= {start_delay[Latency-2:0], in_start};
    end
  end

  // In-phase output and start flag
  assign out_i     = 16'(window[17]);
  assign out_start = start_delay[Latency-1];

  // --------------------------------------------------------------------------
  // Tap differences
  // --------------------------------------------------------------------------

  // Taps 1 to 13 are pre-subtracted when sample s + 13 is in window[0]. Tap 15
  // joins two cycles later, straight from the line.
  logic signed [14:0] difference [7];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 7; n++)
      difference[n] <= window[14 + 2*n] - window[12 - 2*n];
  end

  // --------------------------------------------------------------------------
  // Constant products
  // --------------------------------------------------------------------------

  logic signed [26:0] product_1;
  logic signed [24:0] product_3;
  logic signed [23:0] product_5;
  logic signed [22:0] product_7;
  logic signed [21:0] product_9;
  logic signed [19:0] product_11;
  logic signed [17:0] product_13;

  always_ff @(posedge clk) begin
    // 2567 = 2048 + 512 + 8 - 1
    product_1  <= (difference[0] <<< 11) + (difference[0] <<< 9)
                + (difference[0] <<< 3) - difference[0];
    // 753 = 1024 - 256 - 16 + 1
    product_3  <= (difference[1] <<< 10) - (difference[1] <<< 8)
                - (difference[1] <<< 4) + difference[1];
    // 348 = 256 + 128 - 32 - 4
    product_5  <= (difference[2] <<< 8) + (difference[2] <<< 7)
                - (difference[2] <<< 5) - (difference[2] <<< 2);
    // 165 = 128 + 32 + 4 + 1
    product_7  <= (difference[3] <<< 7) + (difference[3] <<< 5)
                + (difference[3] <<< 2) + difference[3];
    // 72 = 64 + 8
    product_9  <= (difference[4] <<< 6) + (difference[4] <<< 3);
    // 26 = 32 - 8 + 2
    product_11 <= (difference[5] <<< 5) - (difference[5] <<< 3)
                + (difference[5] <<< 1);
    // 7 = 8 - 1
    product_13 <= (difference[6] <<< 3) - difference[6];
  end

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------

  localparam logic signed [20:0] Rounding = 21'sd2048;

  logic signed [26:0] sum_near;
  logic signed [24:0] sum_middle;
  logic signed [20:0] sum_far;

  always_ff @(posedge clk) begin
    sum_near   <= product_1 + product_3;
    sum_middle <= product_5 + product_7 + product_9;
    sum_far    <= product_11 + product_13 + window[30] - window[0] + Rounding;
  end

  // --------------------------------------------------------------------------
  // Final sum
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_q <= 16'((sum_near + sum_middle + sum_far) >>> 12);
  end

endmodule
