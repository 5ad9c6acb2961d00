module scan_dut (
  input  logic        clk,
  input  logic [53:0] scan_in,
  output logic [53:0] scan_out
);

  // No chain mixes clocks, so both clocks shift on the same edges.
  stager u_stager (
    .clk(clk),
    .rst_n(1'b0),
    .reg_clk(clk),
    .reg_rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_valid(1'b0),
    .ring_header(32'd0),
    .ring_data(512'd0),
    .credit_return(),
    .credit_release(),
    .credit_release_tag(),
    .desc_valid(1'b0),
    .desc_data(64'd0),
    .desc_ready(),
    .array_valid(),
    .array_data(),
    .cfg_in_valid(1'b0),
    .cfg_in(16'd0),
    .cfg_out_valid(),
    .cfg_out()
  );

endmodule
