// ============================================================================
// rsmp_interp_multiply.sv
// Two-stage multiplier pair for both beat channels
// ============================================================================

module rsmp_interp_multiply #(
  parameter bit ROUND = 1'b0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             partial_valid,
  input  logic             product_valid,
  input  logic [15:0]      coefficient,
  input  logic [1:0][13:0] sample,
  output logic [1:0][14:0] product_high,
  output logic [1:0][15:0] product_low
);

  localparam int Rows   = 17;
  localparam int Levels = 6;

  // Baugh-Wooley correction for the inverted sign terms. The multiplier that
  // carries ROUND also adds the rounding offset of 8192 here, where it costs
  // no adder.
  localparam logic [29:0] Correction = 30'h2000_A000 + (ROUND ? 30'h2000 : 30'h0);

  function automatic int rows_after(input int level);
    int count;
    count = Rows;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [29:0] sum3(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [29:0] carry3(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic partial_clk;
  logic product_clk;

  rsmp_clkgate u_gate_partial (
    .clk     (clk),
    .en      (partial_valid),
    .test_en (scan_en),
    .gclk    (partial_clk)
  );

  rsmp_clkgate u_gate_product (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [Rows-1:0][29:0]           partial;
    logic [Levels:0][Rows-1:0][29:0] tree;
    logic [29:0]                     sum_q;
    logic [29:0]                     carry_q;
    logic [14:0]                     high_q;
    logic [15:0]                     low_q;

    // Partial products, sign terms inverted
    for (genvar i = 0; i < 15; i++) begin : g_row
      assign partial[i] = 30'({~(coefficient[i] & sample[c][13]), sample[c][12:0] & {13{coefficient[i]}}}) << i;
    end

    assign partial[15] = 30'({coefficient[15] & sample[c][13], ~(sample[c][12:0] & {13{coefficient[15]}})}) << 15;
    assign partial[16] = Correction;

    // Carry-save reduction, 17 rows to 2
    always_comb begin
      tree    = '0;
      tree[0] = partial;
      for (int l = 0; l < Levels; l++) begin
        for (int g = 0; g < rows_after(l) / 3; g++) begin
          tree[l + 1][2 * g]     = sum3(tree[l][3 * g], tree[l][3 * g + 1], tree[l][3 * g + 2]);
          tree[l + 1][2 * g + 1] = carry3(tree[l][3 * g], tree[l][3 * g + 1], tree[l][3 * g + 2]);
        end
        for (int r = 3 * (rows_after(l) / 3); r < rows_after(l); r++) begin
          tree[l + 1][r - rows_after(l) / 3] = tree[l][r];
        end
      end
    end

    always_ff @(posedge partial_clk) begin
      sum_q   <= tree[Levels][0];
      carry_q <= tree[Levels][1];
    end

    // The two halves are added separately, so that no carry chain is longer
    // than 15 bits. The product leaves as high * 2^15 + low, with the carry
    // between the halves kept in bit 15 of low.
    always_ff @(posedge product_clk) begin
      low_q  <= {1'b0, sum_q[14:0]} + {1'b0, carry_q[14:0]};
      high_q <= sum_q[29:15] + carry_q[29:15];
    end

    assign product_high[c] = high_q;
    assign product_low[c]  = low_q;
  end

endmodule
