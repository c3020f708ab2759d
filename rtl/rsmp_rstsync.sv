// ============================================================================
// rsmp_rstsync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module rsmp_rstsync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic rst_n_sync;

  rsmp_sync2 u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_sync)
  );

  // The bypass follows the flops, so a shift through the second stage never
  // resets the domain.
  assign rst_n_out = scan_mode ? rst_n_in : rst_n_sync;

endmodule
