// ============================================================================
// rsmp_capture.sv
// ADC pin registers and sample counter
// ============================================================================

module rsmp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] adc_ref,
  input  logic [13:0] adc_beat0,
  input  logic [13:0] adc_beat1,
  input  logic        adc_sweep_start,
  output logic [13:0] ref_sample,
  output logic [13:0] beat0_sample,
  output logic [13:0] beat1_sample,
  output logic        sweep_start,
  output logic [10:0] sample_index
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [13:0] ref_pin;
  logic [13:0] beat0_pin;
  logic [13:0] beat1_pin;
  logic        start_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_pin   <= '0;
      beat0_pin <= '0;
      beat1_pin <= '0;
      start_pin <= 1'b0;
    end else begin
      ref_pin   <= adc_ref;
      beat0_pin <= adc_beat0;
      beat1_pin <= adc_beat1;
      start_pin <= adc_sweep_start;
    end
  end

  // --------------------------------------------------------------------------
  // Second stage and index
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample   <= '0;
      beat0_sample <= '0;
      beat1_sample <= '0;
      sweep_start  <= 1'b0;
      sample_index <= '0;
    end else begin
      ref_sample   <= ref_pin;
      beat0_sample <= beat0_pin;
      beat1_sample <= beat1_pin;
      sweep_start  <= start_pin;
      sample_index <= sample_index + 11'd1;
    end
  end

endmodule
