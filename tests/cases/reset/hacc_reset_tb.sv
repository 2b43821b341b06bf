// Four-state reset of hacc_top from an unknown start
`timescale 1ns / 1ps

module hacc_reset_tb;

  localparam int  SLICES = 4;
  localparam real CLK_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;

  int reset_cycles = 8;
  int trst_cycles = 1;
  int trst_wait = 0;
  int check_cycles = 600;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_clk = 1'b0;
  logic tck = 1'b0;
  logic trst_n;

  wire         post_ready;
  wire         cand_valid;
  wire [255:0] cand_data;
  wire [543:0] feat_out;
  wire [39:0]  scan_out;
  wire         tdo;

  hacc_top dut (
    .clk(clk),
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // clocks, scan_clk and tck offset from clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 scan_clk = ~scan_clk;
  end

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // control outputs, the top's and each partition's
  wire [SLICES-1:0] req_ready = {dut.u_slice3.req_ready, dut.u_slice2.req_ready,
                                 dut.u_slice1.req_ready, dut.u_slice0.req_ready};
  wire [SLICES-1:0] drain_valid = {dut.u_slice3.drain_valid, dut.u_slice2.drain_valid,
                                   dut.u_slice1.drain_valid, dut.u_slice0.drain_valid};
  wire [SLICES-1:0] drain_last = {dut.u_slice3.drain_last, dut.u_slice2.drain_last,
                                  dut.u_slice1.drain_last, dut.u_slice0.drain_last};
  wire [SLICES-1:0] spill_valid = {dut.u_slice3.spill_valid, dut.u_slice2.spill_valid,
                                   dut.u_slice1.spill_valid, dut.u_slice0.spill_valid};
  wire [SLICES-1:0] mbist_done = {dut.u_slice3.mbist_done, dut.u_slice2.mbist_done,
                                  dut.u_slice1.mbist_done, dut.u_slice0.mbist_done};
  wire [SLICES-1:0] mbist_fail = {dut.u_slice3.mbist_fail, dut.u_slice2.mbist_fail,
                                  dut.u_slice1.mbist_fail, dut.u_slice0.mbist_fail};
  wire [SLICES-1:0] idle = {dut.u_slice3.idle, dut.u_slice2.idle,
                            dut.u_slice1.idle, dut.u_slice0.idle};

  bit checking = 1'b0;
  bit checking_tap = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int reports = 0;
  int busy_in_reset = 0;

  task automatic report_unknown(string signal, logic [SLICES-1:0] value);
    if ($isunknown(value)) begin
      if (reports < 20)
        $display("unknown at %0.2f ns: %s = %b", $realtime, signal, value);
      reports++;
    end
  endtask

  // no transfer while rst_n is low, from the edge after it fell
  logic rst_n_before;

  always @(negedge clk) begin
    if (rst_n_before === 1'b0 && rst_n === 1'b0
        && (post_ready !== 1'b0 || cand_valid !== 1'b0)) begin
      if (busy_in_reset < 5)
        $display("in reset at %0.2f ns: post_ready %b, cand_valid %b", $realtime, post_ready, cand_valid);
      busy_in_reset++;
    end
    rst_n_before = rst_n;
  end

  // every falling clk edge from the end of reset
  always @(negedge clk) begin
    if (checking_tap || checking)
      checked_cycles++;
    if ((checking_tap && $isunknown(tdo))
        || (checking && $isunknown({post_ready, cand_valid, req_ready, drain_valid, drain_last,
                                    spill_valid, mbist_done, mbist_fail, idle})))
      unknown_cycles++;
    if (checking_tap)
      report_unknown("tdo", SLICES'(tdo));
    if (checking) begin
      report_unknown("post_ready", SLICES'(post_ready));
      report_unknown("cand_valid", SLICES'(cand_valid));
      report_unknown("req_ready", req_ready);
      report_unknown("drain_valid", drain_valid);
      report_unknown("drain_last", drain_last);
      report_unknown("spill_valid", spill_valid);
      report_unknown("mbist_done", mbist_done);
      report_unknown("mbist_fail", mbist_fail);
      report_unknown("idle", idle);
    end
  end

  initial begin
    int      ready_cycle;
    realtime rst_release;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));
    void'($value$plusargs("trst_wait=%d", trst_wait));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Both resets leave X at the first falling clk edge, as at power-up.
    // rst_n is released on a falling clk edge and trst_n on a falling tck
    // edge, each after at least its length. The checks of a domain start at
    // its release.
    fork
      begin
        @(negedge clk);
        if (reset_cycles > 0)
          rst_n = 1'b0;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        rst_release = $realtime;
        checking = 1'b1;
      end
      begin
        @(negedge clk);
        #(trst_wait * TCK_PERIOD);
        if (trst_cycles > 0)
          trst_n = 1'b0;
        #(trst_cycles * TCK_PERIOD);
        @(negedge tck);
        trst_n = 1'b1;
        checking_tap = 1'b1;
      end
    join

    ready_cycle = -1;
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      if (ready_cycle < 0 && post_ready === 1'b1)
        ready_cycle = int'(($realtime - rst_release) / CLK_PERIOD);
    end
    checking = 1'b0;
    checking_tap = 1'b0;

    $display("hacc_top reset: rst_n low %0d clk cycles, trst_n low %0d tck cycles, %0d cycles checked, %0d with an unknown control output",
             reset_cycles, trst_cycles, checked_cycles, unknown_cycles);
    if (ready_cycle >= 0)
      $display("hacc_top reset: post_ready rose %0d clk cycles after rst_n", ready_cycle);
    if (busy_in_reset > 0)
      $fatal(1, "hacc_top reset: post_ready or cand_valid not low in %0d cycles of reset", busy_in_reset);
    if (unknown_cycles > 0)
      $fatal(1, "hacc_top reset: control outputs unknown after reset");
    if (ready_cycle < 0)
      $fatal(1, "hacc_top reset: post_ready did not rise within %0d cycles", check_cycles);
    $display("hacc_top reset: every control output known after reset");
    $finish;
  end

endmodule
