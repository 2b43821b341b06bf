// One capture cycle of the hacc_slice netlist against its RTL
`timescale 1ns / 1ps

module hacc_slice_capture_tb;

  import capture_pkg::*;

  localparam int CHAINS = 8;
  localparam int MACRO_WORDS = 8;

  int patterns = 6;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  // functional inputs, the same to both sides
  logic        req_valid = 1'b0;
  logic [31:0] req_id = '0;
  logic [23:0] req_incr = '0;
  logic [6:0]  req_line = '0;
  logic        drain_ready = 1'b0;
  logic        spill_ready = 1'b0;
  logic [7:0]  cfg_probe_limit = 8'd8;
  logic        cfg_drain_start = 1'b0;
  logic        mbist_start = 1'b0;

  typedef struct packed {
    logic         req_ready;
    logic         drain_valid;
    logic [127:0] drain_data;
    logic         drain_last;
    logic         spill_valid;
    logic [31:0]  spill_id;
    logic [23:0]  spill_incr;
    logic         mbist_done;
    logic         mbist_fail;
    logic         idle;
  } slice_outputs_t;

  slice_outputs_t    rtl_out;
  slice_outputs_t    netlist_out;
  wire  [CHAINS-1:0] rtl_scan_out;
  wire  [CHAINS-1:0] scan_out;

  hacc_slice rtl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out),
    .req_valid(req_valid),
    .req_ready(rtl_out.req_ready),
    .req_id(req_id),
    .req_incr(req_incr),
    .req_line(req_line),
    .drain_valid(rtl_out.drain_valid),
    .drain_ready(drain_ready),
    .drain_data(rtl_out.drain_data),
    .drain_last(rtl_out.drain_last),
    .spill_valid(rtl_out.spill_valid),
    .spill_ready(spill_ready),
    .spill_id(rtl_out.spill_id),
    .spill_incr(rtl_out.spill_incr),
    .cfg_probe_limit(cfg_probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_start),
    .mbist_done(rtl_out.mbist_done),
    .mbist_fail(rtl_out.mbist_fail),
    .idle(rtl_out.idle)
  );

  hacc_slice_netlist netlist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(netlist_out.req_ready),
    .req_id(req_id),
    .req_incr(req_incr),
    .req_line(req_line),
    .drain_valid(netlist_out.drain_valid),
    .drain_ready(drain_ready),
    .drain_data(netlist_out.drain_data),
    .drain_last(netlist_out.drain_last),
    .spill_valid(netlist_out.spill_valid),
    .spill_ready(spill_ready),
    .spill_id(netlist_out.spill_id),
    .spill_incr(netlist_out.spill_incr),
    .cfg_probe_limit(cfg_probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_start),
    .mbist_done(netlist_out.mbist_done),
    .mbist_fail(netlist_out.mbist_fail),
    .idle(netlist_out.idle)
  );

  `include "capture_map.svh"

  // 10 ns a cycle, the capture rate
  always #5.0 clk = ~clk;

  // Bits change on the falling edge and scan_out is read at the next one.
  task automatic shift(capture_set set, bit unloading);
    for (int step = 0; step < set.longest; step++) begin
      scan_in = CHAINS'(set.load_bits(step));
      @(negedge clk);
      if (unloading)
        set.unload(step, MAX_CHAINS'(scan_out));
    end
  endtask

  task automatic random_inputs(int pattern, int patterns);
    logic [31:0] word;
    word = mix(pattern, 32'hffff_0000);
    rst_n = pattern != patterns;
    req_valid = word[0];
    drain_ready = word[1];
    spill_ready = word[2];
    cfg_drain_start = word[3];
    mbist_start = word[4];
    req_line = word[11:5];
    cfg_probe_limit = word[19:12];
    req_id = mix(pattern, 32'hffff_0001);
    req_incr = 24'(mix(pattern, 32'hffff_0002));
  endtask

  // The RTL takes the loaded state at the falling edge before the capture,
  // so both sides see the same state, inputs and bank outputs at its rising edge.
  task automatic capture(capture_set set, int pattern, int patterns, ref int output_errors);
    logic [63:0] words[CAPTURE_MACROS];
    logic        state[CAPTURE_FLOPS];

    foreach (words[m])
      words[m] = {mix(pattern, 32'hfffe_0000 + 2 * m), mix(pattern, 32'hfffe_0001 + 2 * m)};
    state = set.loaded;
    rtl_load(state);
    macro_outputs(words);
    random_inputs(pattern, patterns);
    scan_en = 1'b0;

    #1;
    if (netlist_out !== rtl_out) begin
      output_errors++;
      $display("%s pattern %0d outputs: FAIL, RTL %h, netlist %h",
               set.name, pattern, rtl_out, netlist_out);
    end

    @(negedge clk);
    rtl_read(state);
    set.predicted = state;
    set.count_changes();
    set.start_unload();
    set.unload(-1, MAX_CHAINS'(scan_out));
    scan_en = 1'b1;
    rst_n = 1'b1;
  endtask

  initial begin
    capture_set set;
    int         failed;
    int         output_errors;

    // The RTL's assertions are turned off, because a random state need not
    // be one that the design can reach.
    void'($value$plusargs("patterns=%d", patterns));
    $assertoff(0, rtl);
    set = new("hacc_slice", FLOP_CHAIN, FLOP_POSITION, FLOP_NAME);
    if (set.chains != CHAINS || CAPTURE_MACROS != MACRO_WORDS)
      $fatal(1, "hacc_slice: %0d chains and %0d banks in the map, the partition has %0d and %0d",
             set.chains, CAPTURE_MACROS, CHAINS, MACRO_WORDS);
    failed = 0;
    output_errors = 0;

    @(negedge clk);
    set.random_state(1);
    shift(set, 1'b0);
    for (int pattern = 1; pattern <= patterns; pattern++) begin
      capture(set, pattern, patterns, output_errors);
      if (set.changes(0, CHAINS - 1) == 0)
        $fatal(1, "hacc_slice pattern %0d: the capture changed no flop", pattern);
      if (pattern < patterns)
        set.random_state(pattern + 1);
      else
        set.zero_state();
      shift(set, 1'b1);
      failed += set.compare(pattern);
    end

    if (failed > 0 || output_errors > 0)
      $fatal(1, "hacc_slice capture: %0d failing chain checks and %0d output mismatches in %0d patterns",
             failed, output_errors, patterns);
    $display("hacc_slice capture: all %0d chains and the outputs match the RTL in %0d patterns",
             CHAINS, patterns);
    $finish;
  end

endmodule
