// ============================================================================
// rsmp_cordic.sv
// Vectoring CORDIC for the reference phase
// ============================================================================

module rsmp_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_start,
  output logic [15:0] out_phase,
  output logic        out_start
);

  localparam int Iterations = 16;
  localparam int Latency    = 18;

  localparam logic [15:0] Angle [Iterations] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // --------------------------------------------------------------------------
  // Start flag
  // --------------------------------------------------------------------------

  logic [Latency-1:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_delay <= '0;
    else
      start_delay <= {start_delay[Latency-2:0], in_start};
  end

  assign out_start = start_delay[Latency-1];

  // --------------------------------------------------------------------------
  // Pre-rotation
  // --------------------------------------------------------------------------

  // x is never negative after the pre-rotation and grows to about 76,300 at
  // full scale, so it is held unsigned in 17 bits.
  logic        [16:0] x [Iterations-1];
  logic signed [17:0] y [Iterations];
  logic        [15:0] z [Iterations+1];

  logic negative;

  assign negative = in_i[15];

  always_ff @(posedge clk) begin
    x[0] <= negative ? 17'd0 - 17'($signed(in_i)) : 17'($signed(in_i));
    y[0] <= negative ? 18'sd0 - 18'($signed(in_q)) : 18'($signed(in_q));
    z[0] <= {negative, 15'd0};
  end

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  // The loop leaves out x[15], x[16] and y[16], which nothing reads.
  for (genvar i = 0; i < Iterations; i++) begin : g_iteration
    logic below;

    assign below = y[i][17];

    always_ff @(posedge clk) begin
      z[i+1] <= below ? z[i] - Angle[i] : z[i] + Angle[i];
    end

    if (i < Iterations - 1) begin : g_y
      logic signed [17:0] x_shifted;

      assign x_shifted = 18'(x[i] >> i);

      always_ff @(posedge clk) begin
        y[i+1] <= below ? y[i] + x_shifted : y[i] - x_shifted;
      end
    end

    if (i < Iterations - 2) begin : g_x
      logic [16:0] y_shifted;

      assign y_shifted = 17'(y[i] >>> i);

      always_ff @(posedge clk) begin
        x[i+1] <= below ? x[i] - y_shifted : x[i] + y_shifted;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    out_phase <= z[Iterations];
  end

endmodule
