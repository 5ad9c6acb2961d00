module scan_dut (
  input  logic       clk,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  // functional inputs held quiet, reset asserted
  stager_slice u_slice (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(1'b0),
    .wr_data(64'd0),
    .wr_buffer(1'b0),
    .wr_row(8'd0),
    .wr_bank(2'd0),
    .rd_valid(1'b0),
    .rd_buffer(1'b0),
    .rd_row(8'd0),
    .rd_transposed(1'b0),
    .rd_pass(1'b0),
    .commit_count(),
    .skid_half(),
    .array_valid(),
    .array_data()
  );

endmodule
