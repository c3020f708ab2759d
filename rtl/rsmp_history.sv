// ============================================================================
// rsmp_history.sv
// Beat history banks and their addressing
// ============================================================================

module rsmp_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [10:0]  wr_index,
  input  logic [13:0]  wr_beat0,
  input  logic [13:0]  wr_beat1,
  input  logic         rd_valid,
  input  logic [10:0]  rd_index,
  output logic [255:0] bank_rdata
);

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  logic [7:0]  write_enable;
  logic [31:0] write_word;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_enable[b] = rst_n && (wr_index[2:0] == 3'(b));
    end
  end

  assign write_word = {{2{wr_beat1[13]}}, wr_beat1, {2{wr_beat0[13]}}, wr_beat0};

  // --------------------------------------------------------------------------
  // Read addressing
  // --------------------------------------------------------------------------

  // The window s - 3 to s + 4 starts in bank (s - 3) mod 8. Banks below that
  // one hold the later samples, which sit one row further on.
  logic [10:0]     window_first;
  logic [7:0]      wrap_row;
  logic [7:0][7:0] read_address;

  assign window_first = rd_index - 11'd3;
  assign wrap_row     = 8'((rd_index + 11'd5) >> 3);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (3'(b) < window_first[2:0]) begin
        read_address[b] = wrap_row;
      end else begin
        read_address[b] = window_first[10:3];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0][31:0] read_data;

  rsmp_sram u_hist_bank0 (
    .clk      (clk),
    .p0_en    (write_enable[0]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[0]),
    .p1_rdata (read_data[0])
  );

  rsmp_sram u_hist_bank1 (
    .clk      (clk),
    .p0_en    (write_enable[1]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[1]),
    .p1_rdata (read_data[1])
  );

  rsmp_sram u_hist_bank2 (
    .clk      (clk),
    .p0_en    (write_enable[2]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[2]),
    .p1_rdata (read_data[2])
  );

  rsmp_sram u_hist_bank3 (
    .clk      (clk),
    .p0_en    (write_enable[3]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[3]),
    .p1_rdata (read_data[3])
  );

  rsmp_sram u_hist_bank4 (
    .clk      (clk),
    .p0_en    (write_enable[4]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[4]),
    .p1_rdata (read_data[4])
  );

  rsmp_sram u_hist_bank5 (
    .clk      (clk),
    .p0_en    (write_enable[5]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[5]),
    .p1_rdata (read_data[5])
  );

  rsmp_sram u_hist_bank6 (
    .clk      (clk),
    .p0_en    (write_enable[6]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[6]),
    .p1_rdata (read_data[6])
  );

  rsmp_sram u_hist_bank7 (
    .clk      (clk),
    .p0_en    (write_enable[7]),
    .p0_we    (1'b1),
    .p0_addr  (wr_index[10:3]),
    .p0_wdata (write_word),
    .p0_rdata (),
    .p1_en    (rd_valid),
    .p1_addr  (read_address[7]),
    .p1_rdata (read_data[7])
  );

  // --------------------------------------------------------------------------
  // Read registers
  // --------------------------------------------------------------------------

  // Each bank's word is captured beside its macro, since read data has only
  // the half cycle after the falling edge.
  always_ff @(posedge clk) begin
    bank_rdata <= read_data;
  end

endmodule
