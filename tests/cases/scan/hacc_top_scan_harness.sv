// hacc_top netlist with its partitions, held for the scan tests, and its
// five domain clocks taken at the clock selects
`timescale 1ns / 1ps

module hacc_top_scan_harness #(
  parameter int CHAINS = 40,
  parameter int DOMAINS = 5
) (
  input  logic               rst_n,
  input  logic               scan_clk,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [CHAINS-1:0]  scan_in,
  output logic [CHAINS-1:0]  scan_out,
  output logic [DOMAINS-1:0] domain_clk
);

  wire         post_ready;
  wire         cand_valid;
  wire [255:0] cand_data;
  wire [543:0] feat_out;
  wire         tdo;

  hacc_top dut (
    .clk(1'b0),
    .rst_n(rst_n),
    .post_valid(1'b0),
    .post_ready(post_ready),
    .post_data(256'h0),
    .cand_valid(cand_valid),
    .cand_ready(1'b0),
    .cand_data(cand_data),
    .feat_in(544'h0),
    .feat_out(feat_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0)
  );

  // the top's own domain, then slices 0 to 3
  assign domain_clk = {
    dut.\u_test/u_clk_mux_slice3/u_mux .Y,
    dut.\u_test/u_clk_mux_slice2/u_mux .Y,
    dut.\u_test/u_clk_mux_slice1/u_mux .Y,
    dut.\u_test/u_clk_mux_slice0/u_mux .Y,
    dut.\u_test/u_clk_mux_top/u_mux .Y
  };

endmodule
