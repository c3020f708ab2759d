// ============================================================================
// rsmp_search_divider.sv
// Pipelined restoring divider for the crossing fraction
// ============================================================================

module rsmp_search_divider #(
  parameter int ControlWidth = 1,
  parameter int DataWidth    = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [14:0]             numerator,
  input  logic [14:0]             divisor,
  input  logic [ControlWidth-1:0] in_control,
  input  logic [DataWidth-1:0]    in_data,
  output logic [5:0]              quotient,
  output logic [ControlWidth-1:0] out_control,
  output logic [DataWidth-1:0]    out_data
);

  localparam int Steps    = 6;
  localparam int HeldBits = Steps * (Steps - 1) / 2;

  // Index k holds the operands of step k. The remainder never exceeds the
  // divisor, so both stay within 15 bits and the doubled remainder within 16.
  logic [14:0]             remainder [Steps];
  logic [14:0]             divisor_stage [Steps];
  logic [HeldBits-1:0]     quotient_held;
  logic [ControlWidth-1:0] control_stage [Steps];
  logic [DataWidth-1:0]    data_stage [Steps];

  logic [15:0]             doubled [Steps];
  logic [16:0]             difference [Steps];
  logic [Steps-1:0]        fits;

  assign remainder[0]     = numerator;
  assign divisor_stage[0] = divisor;
  assign control_stage[0] = in_control;
  assign data_stage[0]    = in_data;

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  for (genvar step = 0; step < Steps; step++) begin : g_step

    // Step k keeps its k + 1 quotient bits at offset k (k + 1) / 2
    localparam int Base = step * (step + 1) / 2;

    logic [step:0] result;

    // Compare and subtract
    assign doubled[step]    = {remainder[step], 1'b0};
    assign difference[step] = {1'b0, doubled[step]} - {2'b00, divisor_stage[step]};
    assign fits[step]       = ~difference[step][16];

    if (step == 0) begin : g_first
      assign result = fits[step];
    end else begin : g_later
      assign result = {quotient_held[Base-step +: step], fits[step]};
    end

    if (step < Steps - 1) begin : g_inner

      always_ff @(posedge clk) begin
        remainder[step+1]             <= fits[step] ? difference[step][14:0] : doubled[step][14:0];
        divisor_stage[step+1]         <= divisor_stage[step];
        quotient_held[Base +: step+1] <= result;
        data_stage[step+1]            <= data_stage[step];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          control_stage[step+1] <= '0;
        end else begin
          control_stage[step+1] <= control_stage[step];
        end
      end

    end else begin : g_last

      always_ff @(posedge clk) begin
        quotient <= result;
        out_data <= data_stage[step];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_control <= '0;
        end else begin
          out_control <= control_stage[step];
        end
      end

    end

  end

endmodule
