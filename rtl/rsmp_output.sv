// ============================================================================
// rsmp_output.sv
// Output registers and the closing end after reset
// ============================================================================

module rsmp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        y_valid,
  input  logic        y_end,
  input  logic [31:0] y_data,
  output logic        out_valid,
  output logic        out_sweep_end,
  output logic [31:0] out_data,
  output logic        reset_close
);

  logic running;
  logic sweep_open;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      out_valid     <= 1'b0;
      out_sweep_end <= 1'b0;
      out_data      <= '0;
      reset_close   <= 1'b0;
    end else begin
      running       <= 1'b1;
      out_valid     <= y_valid;
      out_sweep_end <= y_end | (sweep_open & ~running);
      out_data      <= y_valid ? y_data : '0;
      reset_close   <= sweep_open & ~running;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep-open flag
  // --------------------------------------------------------------------------

  // Reset only by power-on. The bare end after a core reset clears the flag
  // one cycle later, through out_sweep_end, because running holds the same
  // value during the reset as in the first cycle after it.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      sweep_open <= 1'b0;
    end else if (y_valid & ~y_end) begin
      sweep_open <= 1'b1;
    end else if (y_end | out_sweep_end) begin
      sweep_open <= 1'b0;
    end
  end

endmodule
