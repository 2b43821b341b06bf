// Shift activity of the hacc_top netlist with its partitions, for static IR
`timescale 1ns / 1ps

module hacc_top_shift_activity_tb;

  import scan_chain_pkg::*;

  localparam int  CHAINS = 40;
  localparam int  DOMAINS = 5;
  localparam real SCAN_PERIOD = 2.0;

  logic               rst_n = 1'b1;
  logic               scan_clk = 1'b0;
  logic               test_mode = 1'b0;
  logic               scan_en = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [DOMAINS-1:0] domain_clk;

  hacc_top_scan_harness #(
    .CHAINS(CHAINS),
    .DOMAINS(DOMAINS)
  ) harness (
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .domain_clk(domain_clk)
  );

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // phase count in the dumped window
  bit dumping = 1'b0;
  int phase_rises[DOMAINS];

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge domain_clk[d])
      if (dumping)
        phase_rises[d]++;
  end

  // Every domain clock rises exactly once in a frame of five scan_clk
  // periods, whatever the ring's position.
  task automatic frame();
    repeat (DOMAINS) @(negedge scan_clk);
  endtask

  task automatic shift(chain_set chains, int frames);
    for (int step = 0; step < frames; step++) begin
      scan_in = chains.next_bits();
      frame();
      chains.take(scan_out);
    end
  endtask

  initial begin
    string    table_file;
    string    dump_file;
    chain_set chains;
    int       frames;
    int       failed;
    realtime  dump_start;
    realtime  dump_end;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no chain table given (+chains=FILE)");
    if (!$value$plusargs("vcd=%s", dump_file))
      $fatal(1, "no activity file given (+vcd=FILE)");
    if (!$value$plusargs("frames=%d", frames))
      frames = 20;
    if (frames < 16)
      $fatal(1, "hacc_top activity: %0d frames are too few to check the chains", frames);
    chains = new("hacc_top", table_file);
    if (chains.count != CHAINS)
      $fatal(1, "hacc_top: %0d chains in the table, the top has %0d", chains.count, CHAINS);

    // ring held at phase 0, then released by test_mode
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) frame();

    // Random data fills every chain before the window opens, so each flop
    // toggles about every other shift inside it, as on the tester.
    chains.start_pattern(1);
    shift(chains, chains.longest());

    $dumpfile(dump_file);
    $dumpvars(0, harness.dut);
    dumping = 1'b1;
    dump_start = $realtime;
    shift(chains, frames);
    dump_end = $realtime;
    dumping = 1'b0;
    $dumpflush;

    // the stream must be a working shift, or its power means nothing
    failed = chains.check_pattern();
    foreach (phase_rises[d])
      if (phase_rises[d] != frames)
        $fatal(1, "hacc_top activity: domain %0d rose %0d times in %0d frames", d, phase_rises[d], frames);
    if (failed > 0)
      $fatal(1, "hacc_top activity: %0d chains fail the shift", failed);
    $display("hacc_top activity: %0d frames from %0.1f to %0.1f ns in %s, all %0d chains shift",
             frames, dump_start, dump_end, dump_file, CHAINS);
    $finish;
  end

endmodule
