// Scan shift through all 40 chains of the hacc_top netlist with its partitions
`timescale 1ns / 1ps

module hacc_top_scan_tb;

  import scan_chain_pkg::*;

  localparam int  CHAINS = 40;
  localparam int  DOMAINS = 5;
  localparam real SCAN_PERIOD = 2.0;
  localparam int  EXTRA_SHIFTS = 64;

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

  // phase order
  // Once the ring runs, domain d must rise exactly one scan_clk period after
  // domain d-1 (modulo five), and one domain clock alone may be high.
  bit      watching = 1'b0;
  int      phase_rises = 0;
  int      phase_errors = 0;
  int      last_domain = -1;
  realtime last_rise;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge domain_clk[d]) begin
      if (watching) begin
        phase_rises++;
        if (last_domain >= 0 && (d != (last_domain + 1) % DOMAINS
                                 || $realtime - last_rise != SCAN_PERIOD)) begin
          phase_errors++;
          if (phase_errors <= 10)
            $display("phase order: domain %0d rose at %0.2f ns, %0.2f ns after domain %0d",
                     d, $realtime, $realtime - last_rise, last_domain);
        end
        last_domain = d;
        last_rise = $realtime;
      end
    end
  end

  always @(negedge scan_clk) begin
    if (watching && ($isunknown(domain_clk) || !$onehot(domain_clk))) begin
      phase_errors++;
      if (phase_errors <= 10)
        $display("phase order: domain clocks %b at %0.2f ns", domain_clk, $realtime);
    end
  end

  // chain outputs against their domains
  // Chains 0 to 7 shift on the top's clock and chains 8k+8 to 8k+15 on slice
  // k's, so a chain output may move only in the time step of its own clock.
  logic [CHAINS-1:0] last_out;
  int                output_moves = 0;
  int                domain_errors = 0;

  function automatic int domain_of(int chain);
    return chain < 8 ? 0 : (chain - 8) / 8 + 1;
  endfunction

  always @(scan_out) begin
    if (watching) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== last_out[c]) begin
          output_moves++;
          if (last_domain != domain_of(c) || $realtime != last_rise) begin
            domain_errors++;
            if (domain_errors <= 10)
              $display("chain %0d moved at %0.2f ns, not with domain %0d", c, $realtime, domain_of(c));
          end
        end
      end
    end
    last_out = scan_out;
  end

  // frames
  // A frame is five scan_clk periods between falling edges, so every domain
  // clock rises exactly once in it, whatever the ring's position. Inputs
  // change at the start of a frame and scan_out is read at its end.
  task automatic frame();
    repeat (DOMAINS) @(negedge scan_clk);
  endtask

  task automatic shift_pattern(chain_set chains, int number, int shifts);
    chains.start_pattern(number);
    for (int step = 0; step < shifts; step++) begin
      scan_in = chains.next_bits();
      frame();
      chains.take(scan_out);
    end
  endtask

  initial begin
    string    table_file;
    chain_set chains;
    int       failed;
    int       shifts;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no chain table given (+chains=FILE)");
    chains = new("hacc_top", table_file);
    if (chains.count != CHAINS)
      $fatal(1, "hacc_top: %0d chains in the table, the top has %0d", chains.count, CHAINS);
    shifts = chains.longest() + EXTRA_SHIFTS;
    failed = 0;

    // ring held at phase 0, then released by test_mode
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) frame();
    watching = 1'b1;

    shift_pattern(chains, 1, shifts);
    failed += chains.check_pattern();

    // rst_n pulse of two phase periods while shifting, then one capture
    scan_in = '0;
    rst_n = 1'b0;
    repeat (2) frame();
    rst_n = 1'b1;
    scan_en = 1'b0;
    frame();
    scan_en = 1'b1;

    shift_pattern(chains, 2, shifts);
    failed += chains.check_pattern();

    $display("hacc_top capture: %0d of %0d unloaded bits unknown", chains.unloaded_unknown(), chains.unloaded());
    $display("hacc_top phases: %0d domain clock edges, %0d out of order", phase_rises, phase_errors);
    $display("hacc_top domains: %0d chain output moves, %0d on another domain's clock", output_moves, domain_errors);
    if (phase_rises < 2 * shifts * DOMAINS || output_moves == 0)
      $fatal(1, "hacc_top phases: too few domain clock edges or chain output moves");
    if (failed > 0 || phase_errors > 0 || domain_errors > 0)
      $fatal(1, "hacc_top shift: %0d failing chain checks, %0d phase errors, %0d domain errors",
             failed, phase_errors, domain_errors);
    $display("hacc_top shift: all %0d chains pass in 2 patterns, phases in order", CHAINS);
    $finish;
  end

endmodule
