// MBIST of the eight table banks through the ports of the hacc_slice netlist
`timescale 1ns / 1ps

module hacc_slice_mbist_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam int  CLEAR_LIMIT = 400;
  localparam int  RUN_LIMIT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_start = 1'b0;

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
  wire [7:0]   scan_out;

  hacc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_id(32'h0),
    .req_incr(24'h0),
    .req_line(7'h0),
    .drain_valid(drain_valid),
    .drain_ready(1'b1),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .spill_valid(spill_valid),
    .spill_ready(1'b1),
    .spill_id(spill_id),
    .spill_incr(spill_incr),
    .cfg_probe_limit(8'd8),
    .cfg_drain_start(1'b0),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .idle(idle)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  task automatic wait_idle(string when);
    for (int cycle = 0; cycle < CLEAR_LIMIT; cycle++) begin
      if (idle === 1'b1 && req_ready === 1'b1)
        return;
      @(negedge clk);
    end
    $fatal(1, "hacc_slice mbist: not idle %0d cycles %s", CLEAR_LIMIT, when);
  endtask

  initial begin
    int expect_fail = 0;
    int faults = 0;
    int cycles;
    int busy_cycles;

    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("faults=%d", faults));

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_idle("after reset");
    if (hacc_bench_pkg::named_faults != faults)
      $fatal(1, "hacc_slice mbist: %0d banks took a fault, %0d named", hacc_bench_pkg::named_faults, faults);

    // run, with the slice closed to requests from its input register on
    mbist_start = 1'b1;
    cycles = 0;
    busy_cycles = 0;
    while (mbist_done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4 && (req_ready !== 1'b0 || idle !== 1'b0))
        busy_cycles++;
      if (cycles > RUN_LIMIT)
        $fatal(1, "hacc_slice mbist: no done within %0d cycles", RUN_LIMIT);
    end
    $display("hacc_slice mbist: done %0d cycles after start, fail %b, %0d faults named",
             cycles, mbist_fail, faults);
    if (busy_cycles > 0)
      $fatal(1, "hacc_slice mbist: the slice took requests or reported idle in %0d cycles of the run",
             busy_cycles);

    // the result holds until start falls, then the table is cleared
    repeat (20) @(negedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'(expect_fail))
      $fatal(1, "hacc_slice mbist: FAIL, done %b and fail %b 20 cycles on, fail %0d expected",
             mbist_done, mbist_fail, expect_fail);
    mbist_start = 1'b0;
    repeat (4) @(negedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      $fatal(1, "hacc_slice mbist: done %b and fail %b after start fell", mbist_done, mbist_fail);
    wait_idle("after the run");

    $display("hacc_slice mbist: pass, fail %0d as expected", expect_fail);
    $finish;
  end

endmodule
