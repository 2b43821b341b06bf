// Scan shift through every chain of the hacc_slice netlist
`timescale 1ns / 1ps

module hacc_slice_scan_tb;

  import scan_chain_pkg::*;

  localparam int CHAINS = 8;
  localparam int PATTERNS = 2;
  localparam int EXTRA_SHIFTS = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         req_ready;
  wire         drain_valid;
  wire [127:0] drain_data;
  wire         drain_last;
  wire         spill_valid;
  wire [31:0]  spill_id;
  wire [23:0]  spill_incr;
  wire         mbist_done;
  wire         mbist_fail;
  wire         idle;

  hacc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_id(32'h0),
    .req_incr(24'h0),
    .req_line(7'h0),
    .drain_valid(drain_valid),
    .drain_ready(1'b0),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .spill_valid(spill_valid),
    .spill_ready(1'b0),
    .spill_id(spill_id),
    .spill_incr(spill_incr),
    .cfg_probe_limit(8'd8),
    .cfg_drain_start(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .idle(idle)
  );

  // 10 ns a shift, the rate of one scan phase
  always #5.0 clk = ~clk;

  // Bits change on the falling edge, and scan_out is read at the next
  // falling edge, after exactly one rising edge has shifted the chains.
  initial begin
    string     table_file;
    chain_set  chains;
    int        failed;
    int        shifts;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no chain table given (+chains=FILE)");
    chains = new("hacc_slice", table_file);
    if (chains.count != CHAINS)
      $fatal(1, "hacc_slice: %0d chains in the table, the partition has %0d", chains.count, CHAINS);
    shifts = chains.longest() + EXTRA_SHIFTS;
    failed = 0;

    for (int pattern = 1; pattern <= PATTERNS; pattern++) begin
      chains.start_pattern(pattern);
      @(negedge clk);
      for (int step = 0; step < shifts; step++) begin
        scan_in = chains.next_bits();
        @(negedge clk);
        chains.take(scan_out);
      end
      failed += chains.check_pattern();
    end

    if (failed > 0)
      $fatal(1, "hacc_slice shift: %0d failing chain checks in %0d patterns", failed, PATTERNS);
    $display("hacc_slice shift: all %0d chains pass in %0d patterns", CHAINS, PATTERNS);
    $finish;
  end

endmodule
