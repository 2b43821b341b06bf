// One capture frame of the hacc_top netlist with its partitions against the RTL
`timescale 1ns / 1ps

module hacc_top_capture_tb;

  import capture_pkg::*;

  localparam int  CHAINS = 40;
  localparam int  DOMAINS = 5;
  localparam int  MACRO_WORDS = 34;
  localparam real SCAN_PERIOD = 2.0;

  int patterns = 4;

  logic              rst_n = 1'b1;
  logic              scan_clk = 1'b0;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  // functional inputs, the same to both sides
  logic         post_valid = 1'b0;
  logic [255:0] post_data = '0;
  logic         cand_ready = 1'b0;
  logic [543:0] feat_in = '0;

  typedef struct packed {
    logic         post_ready;
    logic         cand_valid;
    logic [255:0] cand_data;
    logic [543:0] feat_out;
    logic         tdo;
  } top_outputs_t;

  top_outputs_t      rtl_out;
  top_outputs_t      netlist_out;
  wire  [CHAINS-1:0] rtl_scan_out;
  wire  [CHAINS-1:0] scan_out;

  // The functional clock is held low, and the TAP is held in reset.
  hacc_top rtl (
    .clk(1'b0),
    .rst_n(rst_n),
    .post_valid(post_valid),
    .post_ready(rtl_out.post_ready),
    .post_data(post_data),
    .cand_valid(rtl_out.cand_valid),
    .cand_ready(cand_ready),
    .cand_data(rtl_out.cand_data),
    .feat_in(feat_in),
    .feat_out(rtl_out.feat_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(rtl_scan_out),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(rtl_out.tdo),
    .trst_n(1'b0)
  );

  hacc_top_netlist netlist (
    .clk(1'b0),
    .rst_n(rst_n),
    .post_valid(post_valid),
    .post_ready(netlist_out.post_ready),
    .post_data(post_data),
    .cand_valid(netlist_out.cand_valid),
    .cand_ready(cand_ready),
    .cand_data(netlist_out.cand_data),
    .feat_in(feat_in),
    .feat_out(netlist_out.feat_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(netlist_out.tdo),
    .trst_n(1'b0)
  );

  `include "capture_map.svh"

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // domain clocks, the top's own and then slices 0 to 3
  wire [DOMAINS-1:0] netlist_domains = {
    netlist.\u_test/u_clk_mux_slice3/u_mux .Y,
    netlist.\u_test/u_clk_mux_slice2/u_mux .Y,
    netlist.\u_test/u_clk_mux_slice1/u_mux .Y,
    netlist.\u_test/u_clk_mux_slice0/u_mux .Y,
    netlist.\u_test/u_clk_mux_top/u_mux .Y
  };
  wire [DOMAINS-1:0] rtl_domains = {rtl.u_test.clk_slice, rtl.u_test.clk_top};

  // Both phase generators run from the same scan_clk and test_mode, so the
  // two sides must show the same domain clock at every falling edge.
  bit watching = 1'b0;
  int clock_errors = 0;

  always @(negedge scan_clk) begin
    if (watching && (netlist_domains !== rtl_domains || !$onehot(netlist_domains))) begin
      clock_errors++;
      if (clock_errors <= 5)
        $display("domain clocks at %0.2f ns: RTL %b, netlist %b", $realtime, rtl_domains, netlist_domains);
    end
  end

  // order of the domain edges in the capture frame
  bit    capturing = 1'b0;
  string capture_order;
  int    capture_edges[DOMAINS];

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    always @(posedge netlist_domains[d]) begin
      if (capturing) begin
        capture_edges[d]++;
        capture_order = {capture_order, capture_order.len() > 0 ? ", " : "",
                         d == 0 ? "top" : $sformatf("slice %0d", d - 1)};
      end
    end
  end

  // A frame is five scan_clk periods between falling edges, in which every
  // domain clock rises exactly once.
  task automatic frame();
    repeat (DOMAINS) @(negedge scan_clk);
  endtask

  task automatic shift(capture_set set, bit unloading);
    for (int step = 0; step < set.longest; step++) begin
      scan_in = CHAINS'(set.load_bits(step));
      frame();
      if (unloading)
        set.unload(step, MAX_CHAINS'(scan_out));
    end
  endtask

  task automatic random_inputs(int pattern, int patterns);
    logic [31:0] word;
    word = mix(pattern, 32'hffff_0000);
    rst_n = pattern != patterns;
    post_valid = word[0];
    cand_ready = word[1];
    for (int w = 0; w < 8; w++)
      post_data[32 * w +: 32] = mix(pattern, 32'hffff_0100 + w);
    for (int w = 0; w < 17; w++)
      feat_in[32 * w +: 32] = mix(pattern, 32'hffff_0200 + w);
  endtask

  // The RTL takes the loaded state at the start of the capture frame, after
  // the last shift edge of every domain and before the first capture edge.
  // Each domain then captures once, in the order of the phases, so a domain
  // late in the frame sees what the earlier ones captured.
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

    #0.1;
    if (netlist_out !== rtl_out) begin
      output_errors++;
      $display("%s pattern %0d outputs: FAIL, RTL %h, netlist %h",
               set.name, pattern, rtl_out, netlist_out);
    end

    capture_order = "";
    capture_edges = '{default: 0};
    capturing = 1'b1;
    frame();
    capturing = 1'b0;
    rtl_read(state);
    set.predicted = state;
    set.count_changes();
    set.start_unload();
    set.unload(-1, MAX_CHAINS'(scan_out));
    scan_en = 1'b1;
    rst_n = 1'b1;
    $display("%s pattern %0d: capture edges in the order %s", set.name, pattern, capture_order);
  endtask

  initial begin
    capture_set set;
    int         failed;
    int         output_errors;

    // The RTL's assertions are turned off, because a random state need not
    // be one that the design can reach.
    void'($value$plusargs("patterns=%d", patterns));
    $assertoff(0, rtl);
    set = new("hacc_top", FLOP_CHAIN, FLOP_POSITION, FLOP_NAME);
    if (set.chains != CHAINS || CAPTURE_MACROS != MACRO_WORDS)
      $fatal(1, "hacc_top: %0d chains and %0d macros in the map, the top has %0d and %0d",
             set.chains, CAPTURE_MACROS, CHAINS, MACRO_WORDS);
    failed = 0;
    output_errors = 0;

    // rings held at phase 0, then released by test_mode
    repeat (4) @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (4) frame();
    watching = 1'b1;

    set.random_state(1);
    shift(set, 1'b0);
    for (int pattern = 1; pattern <= patterns; pattern++) begin
      capture(set, pattern, patterns, output_errors);
      for (int d = 0; d < DOMAINS; d++) begin
        if (capture_edges[d] != 1)
          $fatal(1, "hacc_top pattern %0d: domain %0d has %0d edges in the capture frame",
                 pattern, d, capture_edges[d]);
        if (set.changes(8 * d, 8 * d + 7) == 0)
          $fatal(1, "hacc_top pattern %0d: the capture changed no flop of domain %0d", pattern, d);
      end
      if (pattern < patterns)
        set.random_state(pattern + 1);
      else
        set.zero_state();
      shift(set, 1'b1);
      failed += set.compare(pattern);
    end

    if (failed > 0 || output_errors > 0 || clock_errors > 0)
      $fatal(1, "hacc_top capture: %0d failing chain checks, %0d output mismatches and %0d domain clock errors in %0d patterns",
             failed, output_errors, clock_errors, patterns);
    $display("hacc_top capture: all %0d chains and the outputs match the RTL in %0d patterns, five phases",
             CHAINS, patterns);
    $finish;
  end

endmodule
