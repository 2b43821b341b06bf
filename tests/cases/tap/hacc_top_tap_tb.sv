// IDCODE, BYPASS and MBIST of hacc_top through its test access port
`timescale 1ns / 1ps

module hacc_top_tap_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real TCK_PERIOD = 20.0;
  localparam int  IR_BITS = 4;
  localparam int  STATUS_BITS = 8;
  localparam int  READY_LIMIT = 1000;
  localparam int  STATUS_POLLS = 200;

  localparam logic [3:0]  IR_IDCODE = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [3:0]  IR_UNUSED = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h1ACC_0001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;

  logic         post_valid = 1'b0;
  logic [255:0] post_data = '0;

  wire         post_ready;
  wire         cand_valid;
  wire [255:0] cand_data;
  wire [543:0] feat_out;
  wire [39:0]  scan_out;
  wire         tdo;

  hacc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .cand_valid(cand_valid),
    .cand_ready(1'b1),
    .cand_data(cand_data),
    .feat_in(544'h0),
    .feat_out(feat_out),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // clk and tck unrelated, as on the tester
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  int errors = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      $display("hacc_top tap %s: pass", what);
    end else begin
      errors++;
      $display("hacc_top tap %s: FAIL", what);
    end
  endtask

  // TAP moves
  // TMS and TDI change after the falling edge of tck, and TDO, which the TAP
  // launches on the falling edge, is sampled at the rising edge.
  task automatic tck_cycle(bit mode, bit data, output logic out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    @(negedge tck);
  endtask

  task automatic moves(string modes);
    logic out;
    foreach (modes[i])
      tck_cycle(modes[i] == "1", 1'b0, out);
  endtask

  // from Run-Test/Idle through Shift, back to Run-Test/Idle
  task automatic shift(int length, logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    for (int i = 0; i < length; i++)
      tck_cycle(i == length - 1, data[i], captured[i]);
    moves("10");
  endtask

  task automatic scan_ir(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    moves("1100");
    shift(IR_BITS, 64'(code), out);
    captured = out[IR_BITS-1:0];
  endtask

  task automatic scan_dr(int length, logic [63:0] data, output logic [63:0] captured);
    moves("100");
    shift(length, data, captured);
  endtask

  task automatic read_status(output logic [7:0] status);
    logic [63:0] out;
    scan_dr(STATUS_BITS, '0, out);
    status = out[STATUS_BITS-1:0];
  endtask

  task automatic wait_ready(string when);
    for (int cycle = 0; cycle < READY_LIMIT; cycle++) begin
      if (post_ready === 1'b1)
        return;
      @(negedge clk);
    end
    $fatal(1, "hacc_top tap: post_ready low %0d cycles %s", READY_LIMIT, when);
  endtask

  // post_ready falls while MBIST runs
  bit watch_ready = 1'b0;
  int ready_low = 0;

  always @(negedge clk)
    if (watch_ready && post_ready === 1'b0)
      ready_low++;

  // One MBIST run from the start bit to the cleared result. Returns the
  // status read once done was seen.
  task automatic mbist_run(string name, output logic [7:0] status, output int polls);
    logic [3:0]  ir;
    logic [63:0] out;

    scan_ir(IR_MBIST_CTRL, ir);
    ready_low = 0;
    watch_ready = 1'b1;
    scan_dr(1, 64'h1, out);
    scan_ir(IR_MBIST_STATUS, ir);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > STATUS_POLLS)
        $fatal(1, "hacc_top tap %s: no done in %0d status reads", name, STATUS_POLLS);
    end while (status[0] !== 1'b1);
    watch_ready = 1'b0;
    $display("hacc_top tap %s: MBIST_STATUS %b after %0d reads, post_ready low %0d clk cycles",
             name, status, polls, ready_low);

    // MBIST_CTRL reads back the start bit as it clears it
    scan_ir(IR_MBIST_CTRL, ir);
    scan_dr(1, 64'h0, out);
    check(out[0] === 1'b1, {name, " start bit read back"});
    scan_ir(IR_MBIST_STATUS, ir);
    moves("0000");
    read_status(out[7:0]);
    check(out[7:0] === 8'h00, $sformatf("%s status cleared (%b)", name, out[7:0]));
    wait_ready({"after ", name});
  endtask

  // Interface, Resets: rst_n alone stops a run, and the start bit held high
  // across it starts no new one but is refused once the reset ends. Returns
  // the status, read until done or for at most eight reads.
  task automatic mbist_reset_in_run(output logic [7:0] status, output int polls);
    logic [3:0]  ir;
    logic [63:0] out;

    scan_ir(IR_MBIST_CTRL, ir);
    scan_dr(1, 64'h1, out);
    repeat (1000) @(negedge clk);
    check(post_ready === 1'b0, "MBIST running ahead of rst_n");
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after rst_n in a run");

    ready_low = 0;
    watch_ready = 1'b1;
    scan_ir(IR_MBIST_STATUS, ir);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 8);
    repeat (200) @(negedge clk);
    watch_ready = 1'b0;
    $display("hacc_top tap rst_n in a run: MBIST_STATUS %b after %0d reads, post_ready low %0d clk cycles",
             status, polls, ready_low);
    check(ready_low == 0, $sformatf("no run after rst_n with the start high (post_ready low %0d cycles)", ready_low));

    scan_ir(IR_MBIST_CTRL, ir);
    scan_dr(1, 64'h0, out);
    scan_ir(IR_MBIST_STATUS, ir);
    moves("0000");
    read_status(out[7:0]);
    check(out[7:0] === 8'h00, $sformatf("status cleared after the refusal (%b)", out[7:0]));
    wait_ready("after the refusal");
  endtask

  initial begin
    logic [3:0]  ir;
    logic [63:0] out;
    logic [63:0] pattern;
    logic [3:0]  bypass_codes[2] = '{IR_BYPASS, IR_UNUSED};
    logic [7:0]  status;
    logic [4:0]  expect_fail;
    int          faults;
    int          polls;

    expect_fail = '0;
    faults = 0;
    void'($value$plusargs("expect_fail=%b", expect_fail));
    void'($value$plusargs("faults=%d", faults));

    // both resets, then the TAP to Run-Test/Idle by TMS as well
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    moves("111110");
    wait_ready("after reset");
    if (hacc_bench_pkg::named_faults != faults)
      $fatal(1, "hacc_top tap: %0d macros took a fault, %0d named", hacc_bench_pkg::named_faults, faults);

    // IDCODE, selected by Test-Logic-Reset, then loaded
    scan_dr(32, '0, out);
    check(out[31:0] === IDCODE, $sformatf("IDCODE after reset (%h)", out[31:0]));
    scan_ir(IR_IDCODE, ir);
    check(ir === IR_CAPTURE, $sformatf("instruction capture (%b)", ir));
    pattern = 64'h5a3c_96f0_0f69_c3a5;
    scan_dr(64, pattern, out);
    check(out[31:0] === IDCODE && out[63:32] === pattern[31:0],
          $sformatf("IDCODE loaded, 32 bits long (%h)", out));

    // BYPASS, by its own code and by an unused one
    foreach (bypass_codes[i]) begin
      scan_ir(bypass_codes[i], ir);
      scan_dr(40, pattern, out);
      check(out[0] === 1'b0 && out[39:1] === pattern[38:0],
            $sformatf("BYPASS by %b, one bit long (%h)", bypass_codes[i], out[39:0]));
    end

    // MBIST between queries runs on every macro
    mbist_run("MBIST", status, polls);
    check(status === {1'b0, expect_fail, |expect_fail, 1'b1},
          $sformatf("MBIST result %b, fail bits %b expected", status, expect_fail));
    check(ready_low > 2000, $sformatf("MBIST held post_ready low %0d cycles", ready_low));

    // inside a query the start is refused and nothing runs
    if (faults == 0) begin
      @(negedge clk);
      post_data[63:0] = {32'h0000_1234, 24'd5, 8'h01};
      post_valid = 1'b1;
      while (post_ready !== 1'b1)
        @(negedge clk);
      @(negedge clk);
      post_valid = 1'b0;
      post_data = '0;
      repeat (40) @(negedge clk);
      mbist_run("MBIST in a query", status, polls);
      check(status === 8'b1000_0001, $sformatf("MBIST refused in a query (%b)", status));
      check(ready_low < 100, $sformatf("refused MBIST held post_ready low %0d cycles", ready_low));

      // a run stopped by rst_n alone, the start held high, once a first
      // reset has ended the query above
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      wait_ready("after rst_n in a query");
      mbist_reset_in_run(status, polls);
      check(status === 8'b1000_0001, $sformatf("MBIST refused after rst_n in a run (%b)", status));
    end

    if (errors > 0)
      $fatal(1, "hacc_top tap: %0d checks fail", errors);
    $display("hacc_top tap: IDCODE, BYPASS and MBIST pass%s", faults > 0 ? ", the faults found" : "");
    $finish;
  end

endmodule
