// Self-checking testbench of hacc_top
module hacc_tb;

  import hacc_pkg::*;
  import hacc_model::*;
  import hacc_tb_pkg::*;

  // ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic post_valid = 1'b0;
  logic post_ready;
  logic [255:0] post_data = '0;
  logic cand_valid;
  logic cand_ready = 1'b0;
  logic [255:0] cand_data;
  logic [FEAT_BITS-1:0] feat_in = '0;
  logic [FEAT_BITS-1:0] feat_out;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b0;

  hacc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .feat_in(feat_in),
    .feat_out(feat_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // read rule of the table banks
  hacc_read_rule_cycle u_read_rule (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode)
  );

  // clocks
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // scan_clk and tck start at offsets so that their edges never meet those of clk
  initial begin
    #0.37;
    forever #1.0 scan_clk = ~scan_clk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // cycle counts, read by the macro models on rising edges
  longint unsigned tck_cycles = 0;

  always @(negedge clk)
    hacc_bench_pkg::cycle++;

  always @(posedge tck)
    tck_cycles++;

  // run state
  accumulator model = new();
  random_source stimulus = new(1);
  random_source pacing = new(2);
  random_source tap_random = new(3);
  string test_name = "";
  int unsigned seed = 1;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;
  bit used_ids[logic [31:0]];
  logic [7:0] number = 8'd0;
  longint unsigned beats_accepted = 0;
  int ends_seen = 0;
  int responses_seen = 0;
  int candidates_checked = 0;
  int spilled_total = 0;
  int dropped_total = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d beats taken, %0d responses, %0d queries ended, %0d candidate slots checked, %0d spilled, %0d dropped",
             test_name, beats_accepted, responses_seen, ends_seen, candidates_checked, spilled_total, dropped_total);
    $display("FIGURE cycles %0d", hacc_bench_pkg::cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", hacc_bench_pkg::cycle, message);
    if (errors >= 12)
      finish_run();
  endfunction

  // posting driver
  typedef struct {
    logic [255:0] data;
    int gap;
  } beat_t;

  beat_t pending[$];
  bit presenting = 1'b0;
  bit flush_request = 1'b0;
  bit driver_on = 1'b1;
  int valid_percent = 100;
  bit offer_random = 1'b0;
  longint unsigned last_accept_cycle = 0;

  // with the driver off, offer_random presents random beats that no check follows
  always @(posedge clk) begin
    if (post_valid && post_ready && driver_on) begin
      model.take_beat(post_data);
      beats_accepted++;
      last_accept_cycle = hacc_bench_pkg::cycle;
      if (presenting && pending.size() > 0)
        void'(pending.pop_front());
      presenting = 1'b0;
    end

    if (flush_request) begin
      flush_request = 1'b0;
      presenting = 1'b0;
    end

    if (!presenting) begin
      if (driver_on && pending.size() > 0 && pending[0].gap == 0
          && (valid_percent >= 100 || pacing.chance(valid_percent))) begin
        presenting = 1'b1;
        post_valid <= 1'b1;
        post_data <= pending[0].data;
      end else begin
        if (pending.size() > 0 && pending[0].gap > 0)
          pending[0].gap--;
        post_valid <= !driver_on && offer_random;
        post_data <= pacing.wide();
      end
    end
  end

  // candidate monitor
  int ready_percent = 100;
  logic [63:0] candidates[$];
  logic [63:0] query_candidates[$];
  bit beat_had_empty = 1'b0;
  logic [255:0] last_end_beat = '0;
  longint unsigned end_beat_cycle = 0;
  logic [255:0] last_response = '0;
  int query_beats = 0;
  int query_full_beats = 0;
  int last_query_beats = 0;
  int last_query_full_beats = 0;
  longint unsigned ready_high_cycles = 0;
  longint unsigned ready_fall_cycle = 0;
  bit ready_was_high = 1'b0;

  function automatic void take_output(logic [255:0] beat);
    expectation item;
    string faults[$];
    logic [63:0] slot;
    bit empty = 1'b0;

    if (beat[31:1] == '0 && beat[0]) begin
      if (model.expected.size() == 0) begin
        fail($sformatf("response beat %h with no command outstanding", beat));
        return;
      end
      item = model.expected.pop_front();
      responses_seen++;
      if (item.kind == END_OF_QUERY) begin
        candidates_checked += candidates.size();
        accumulator::check_end(item, candidates, beat, faults);
        query_candidates = candidates;
        last_end_beat = beat;
        end_beat_cycle = hacc_bench_pkg::cycle;
        last_query_beats = query_beats;
        last_query_full_beats = query_full_beats;
        query_beats = 0;
        query_full_beats = 0;
        ends_seen++;
        spilled_total += int'(beat[159:128]);
        dropped_total += int'(beat[255:224]);
      end else begin
        if (candidates.size() > 0 || beat_had_empty)
          fail("candidate beats ahead of a response other than end-of-query");
        accumulator::check_response(item, beat, faults);
        last_response = beat;
      end
      foreach (faults[f])
        fail(faults[f]);
      candidates.delete();
      beat_had_empty = 1'b0;
      return;
    end

    if (beat_had_empty)
      fail("candidate beat after a beat with empty slots");
    if (model.expected.size() == 0 || model.expected[0].kind != END_OF_QUERY)
      fail($sformatf("candidate beat %h while no end-of-query is next", beat));
    for (int s = 0; s < 4; s++) begin
      slot = beat[64*s +: 64];
      if (slot[31:1] != '0) begin
        if (empty)
          fail($sformatf("candidate in slot %0d after an empty slot: %h", s, beat));
        candidates.push_back(slot);
      end else if (slot[0]) begin
        fail($sformatf("slot %0d has score 0 and partial 1 in a candidate beat: %h", s, beat));
      end else begin
        // the design sends unused slots as zero, so that none reads as an entry of ID 0
        if (slot != '0)
          fail($sformatf("empty slot %0d is not zero: %h", s, beat));
        empty = 1'b1;
      end
    end
    if (empty)
      beat_had_empty = 1'b1;
    query_beats++;
    if (!empty)
      query_full_beats++;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (!rst_n && (post_ready || cand_valid))
        fail($sformatf("post_ready %b and cand_valid %b while rst_n is low", post_ready, cand_valid));
      if (cand_valid && cand_ready)
        take_output(cand_data);
    end
    if (post_ready)
      ready_high_cycles++;
    else if (ready_was_high)
      ready_fall_cycle = hacc_bench_pkg::cycle;
    ready_was_high = post_ready;
    cand_ready <= ready_percent >= 100 || pacing.chance(ready_percent);
  end

  // through-bus, two stages without reset
  logic [FEAT_BITS-1:0] feat_previous = '0;
  logic [FEAT_BITS-1:0] feat_older = '0;
  bit feat_check = 1'b0;
  bit feat_hold = 1'b0;
  logic [FEAT_BITS-1:0] feat_held = '0;
  int feat_edges = 0;

  always @(posedge clk) begin
    logic [FEAT_BITS-1:0] value;

    if (feat_check && checking) begin
      if (feat_edges >= 2 && feat_out !== feat_older)
        fail("feat_out is not feat_in of two cycles before");
      feat_edges++;
    end else begin
      feat_edges = 0;
    end
    feat_older = feat_previous;
    feat_previous = feat_in;
    for (int w = 0; w < FEAT_BITS / 32; w++)
      value[32*w +: 32] = pacing.next();
    feat_in <= feat_hold ? feat_held : value;
  end

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "crossing_resets" || test_name == "mbist")
      limit_us = 1000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

  // stimulus helpers
  function automatic logic [63:0] command(logic [3:0] opcode, logic [7:0] address, logic [31:0] data = '0);
    number++;
    return command_slot(opcode, address, data, number);
  endfunction

  function automatic logic [63:0] post(logic [31:0] id, logic [23:0] increment);
    return posting_slot(id, increment, 8'(stimulus.range(1, 254)));
  endfunction

  function automatic logic [63:0] empty_slot();
    return {stimulus.next(), stimulus.next() & 32'hFFFF_FF00};
  endfunction

  function automatic void send(logic [255:0] data, int gap = 0);
    beat_t item;
    item.data = data;
    item.gap = gap;
    pending.push_back(item);
  endfunction

  function automatic logic [31:0] fresh_id();
    logic [31:0] id;
    do
      id = stimulus.next();
    while (used_ids.exists(id));
    used_ids[id] = 1'b1;
    return id;
  endfunction

  function automatic logic [31:0] id_at(int slice, int line);
    logic [31:0] id;
    for (int tries = 0; tries < 100000; tries++) begin
      id = stimulus.next();
      if (!used_ids.exists(id) && model.slice_of(id) == slice && model.line_of(id) == line) begin
        used_ids[id] = 1'b1;
        return id;
      end
    end
    fail($sformatf("no ID found for slice %0d line %0d", slice, line));
    return id;
  endfunction

  function automatic logic [23:0] random_increment();
    case (stimulus.below(20))
      0: return 24'(stimulus.range(1, 24'hFF_FFFF));
      1, 2, 3: return 24'(stimulus.range(1, 65535));
      default: return 24'(stimulus.range(1, 255));
    endcase
  endfunction

  // postings of a list of IDs, four to a beat
  function automatic void post_each(logic [31:0] ids[$], int gap = 0);
    logic [63:0] slots[4];
    int filled = 0;
    foreach (ids[i]) begin
      slots[filled] = post(ids[i], random_increment());
      filled++;
      if (filled == 4 || i == ids.size() - 1) begin
        for (int s = filled; s < 4; s++)
          slots[s] = '0;
        send(beat_of(slots[0], slots[1], slots[2], slots[3]), gap);
        filled = 0;
      end
    end
  endfunction

  task automatic wait_sent(int limit = 100000);
    int waited = 0;
    while (pending.size() > 0 || presenting) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d beats not accepted after %0d cycles", pending.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_responses(int limit = 100000);
    int waited = 0;
    wait_sent(limit);
    while (model.expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d responses missing after %0d cycles", model.expected.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic settle(int cycles = 40);
    wait_responses();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ready(int limit, output int waited);
    waited = 0;
    while (!post_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("post_ready still low after %0d cycles", limit));
        finish_run();
      end
    end
  endtask

  // post_ready must stay high while nothing is offered
  task automatic hold_ready(int cycles);
    int low = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (!post_ready)
        low++;
    end
    if (low != 0)
      fail($sformatf("post_ready low in %0d of %0d idle cycles", low, cycles));
  endtask

  // one beat, each watched ID written 1 to 10 edges after acceptance
  task automatic watch_beat(logic [31:0] ids[$], logic [255:0] beat, string what);
    longint unsigned accepted_at;
    longint unsigned latency;

    for (int w = 0; w < hacc_bench_pkg::WATCHES; w++) begin
      hacc_bench_pkg::watch_id[w] = w < ids.size() ? ids[w] : '0;
      hacc_bench_pkg::watch_written[w] = w >= ids.size();
    end
    hacc_bench_pkg::watch_on = 1'b1;
    send(beat);
    wait_sent();
    accepted_at = last_accept_cycle;
    repeat (30) @(posedge clk);
    hacc_bench_pkg::watch_on = 1'b0;

    foreach (ids[w]) begin
      if (!hacc_bench_pkg::watch_written[w]) begin
        fail($sformatf("%s: ID %h was never written to its bank", what, ids[w]));
      end else begin
        latency = hacc_bench_pkg::watch_write_cycle[w] - accepted_at;
        $display("%s: ID %h written %0d edges after acceptance", what, ids[w], latency);
        if (latency > 10 || latency == 0)
          fail($sformatf("%s: ID %h written %0d edges after acceptance, limit 10", what, ids[w], latency));
      end
    end
  endtask

  function automatic void read_register(logic [7:0] address);
    send(beat_of(command(OP_READ, address)));
  endfunction

  function automatic void write_register(logic [7:0] address, logic [31:0] data);
    send(beat_of(command(OP_WRITE, address, data)));
  endfunction

  function automatic void read_all_registers();
    logic [7:0] addresses[$] = '{REG_ID, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09,
                                 REG_PROBE_LIMIT, REG_MIN_SCORE, REG_STATUS, REG_POSTINGS, REG_SPILLED,
                                 REG_DROPPED};
    for (int i = 0; i < addresses.size(); i += 4)
      send(beat_of(command(OP_READ, addresses[i]), command(OP_READ, addresses[i+1]), command(OP_READ, addresses[i+2]),
                   command(OP_READ, addresses[i+3])));
  endfunction

  function automatic void set_hash_rows(logic [31:0] rows[HASH_ROWS]);
    for (int r = 0; r < HASH_ROWS; r++)
      write_register(REG_HASH_ROW0 + 8'(r), rows[r]);
  endfunction

  // row r selects ID bit r, so the slice is id[1:0] and the home line id[8:2]
  function automatic void set_plain_hash();
    logic [31:0] rows[HASH_ROWS];
    for (int r = 0; r < HASH_ROWS; r++)
      rows[r] = 32'd1 << r;
    set_hash_rows(rows);
  endfunction

  function automatic void set_reset_hash();
    set_hash_rows(HASH_ROW_RESET);
  endfunction

  task automatic end_query();
    send(beat_of(command(OP_END_QUERY, 8'h00)));
    wait_responses();
  endtask

  function automatic int end_count(int field);
    case (field)
      0: return int'(last_end_beat[127:96]);
      1: return int'(last_end_beat[191:160]);
      2: return int'(last_end_beat[159:128]);
      default: return int'(last_end_beat[255:224]);
    endcase
  endfunction

  // partial slots of one ID in the last query that ended
  function automatic int partial_slots(logic [31:0] id);
    int count = 0;
    foreach (query_candidates[c])
      if (query_candidates[c][0] && query_candidates[c][63:32] == id)
        count++;
    return count;
  endfunction

  // table score of one ID in the last query that ended, 0 if none
  function automatic int unsigned table_score(logic [31:0] id);
    foreach (query_candidates[c])
      if (!query_candidates[c][0] && query_candidates[c][63:32] == id)
        return query_candidates[c][31:1];
    return 0;
  endfunction

  // placement of entries in the table banks
  function automatic void watch_placement();
    hacc_bench_pkg::placement.delete();
    hacc_bench_pkg::place_on = 1'b1;
  endfunction

  function automatic void expect_place(logic [31:0] id, int line, int slot, string what);
    hacc_bench_pkg::placement_t seen;
    if (!hacc_bench_pkg::placement.exists(id)) begin
      fail($sformatf("%s: ID %h was never written to a bank, expected line %0d slot %0d", what, id, line, slot));
      return;
    end
    seen = hacc_bench_pkg::placement[id];
    if (seen.moved)
      fail($sformatf("%s: ID %h written to more than one place, first slice %0d line %0d slot %0d", what, id,
                     seen.slice, seen.line, seen.slot));
    else if (seen.slice != model.slice_of(id) || seen.line != line || seen.slot != slot)
      fail($sformatf("%s: ID %h written to slice %0d line %0d slot %0d, expected slice %0d line %0d slot %0d",
                     what, id, seen.slice, seen.line, seen.slot, model.slice_of(id), line, slot));
  endfunction

  function automatic int writes_of(logic [31:0] id);
    return hacc_bench_pkg::placement.exists(id) ? hacc_bench_pkg::placement[id].writes : 0;
  endfunction

  // Postings of one ID that follow each other into the slice must be written
  // in consecutive cycles, or the case never reached the compare stage's merge.
  function automatic void expect_back_to_back(logic [31:0] id, int writes, string what);
    hacc_bench_pkg::placement_t seen;
    if (!hacc_bench_pkg::placement.exists(id)) begin
      fail($sformatf("%s: ID %h was never written to a bank", what, id));
      return;
    end
    seen = hacc_bench_pkg::placement[id];
    if (seen.writes != writes || seen.last_cycle - seen.first_cycle != longint'(writes - 1))
      fail($sformatf("%s: ID %h written %0d times over %0d cycles, expected %0d writes in consecutive cycles",
                     what, id, seen.writes, seen.last_cycle - seen.first_cycle + 1, writes));
  endfunction

  task automatic expect_spills(int spilled, int dropped);
    if (end_count(2) != spilled || end_count(3) != dropped)
      fail($sformatf("query ended with %0d spilled and %0d dropped, expected %0d and %0d",
                     end_count(2), end_count(3), spilled, dropped));
  endtask

  // a few IDs, one to three postings each, then end-of-query
  task automatic small_query(int count = 6);
    logic [31:0] ids[$];
    logic [31:0] order[$];
    repeat (count)
      ids.push_back(fresh_id());
    foreach (ids[i])
      repeat (stimulus.range(1, 3))
        order.push_back(ids[i]);
    order.shuffle();
    post_each(order);
    end_query();
  endtask

  // resets
  function automatic void forget_traffic();
    model.reset();
    candidates.delete();
    beat_had_empty = 1'b0;
    query_beats = 0;
    query_full_beats = 0;
    pending.delete();
    flush_request = 1'b1;
  endfunction

  task automatic reset_clk_domain(int cycles = 8);
    @(negedge clk);
    rst_n = 1'b0;
    forget_traffic();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // rst_n low from the last falling clk edge up to fall_ns from now, and
  // high again at release_ns from now, at any phase. The fall keeps to a
  // falling edge, where it cannot race the rising edges at which the bench
  // checks post_ready. fall_ns must be at least a clk period.
  task automatic reset_at(real fall_ns, real release_ns, output real fell_at);
    real called_at;
    called_at = $realtime;
    #(fall_ns - period_ns);
    @(negedge clk);
    rst_n = 1'b0;
    fell_at = $realtime;
    forget_traffic();
    #(called_at + release_ns - $realtime);
    rst_n = 1'b1;
  endtask

  // TMS is low as trst_n rises, so the first TCK edge after it enters Run-Test/Idle
  task automatic pulse_trst();
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  // test access port
  bit tap_abort = 1'b0;
  bit tap_busy = 1'b0;

  task automatic tap_step(bit mode, bit data, output bit out);
    out = 1'b0;
    if (tap_abort)
      return;
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // TMS moves with TDI low, one character a TCK cycle
  task automatic tap_moves(string modes);
    bit out;
    foreach (modes[i])
      tap_step(modes[i] == "1", 1'b0, out);
  endtask

  task automatic tap_idle(int steps);
    bit out;
    repeat (steps) tap_step(1'b0, 1'b0, out);
  endtask

  // from Test-Logic-Reset to Run-Test/Idle by five TMS-high clocks
  task automatic tap_reset_by_tms();
    bit out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // each scan starts and ends in Run-Test/Idle
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    bit out;
    tap_moves("1100");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // ends in Update-DR when stop_in_update is set, for the caller to time the update
  task automatic tap_dr(int length, logic [63:0] data, output logic [63:0] captured, input bit stop_in_update = 1'b0);
    bit out;
    captured = '0;
    tap_moves("100");
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    if (!stop_in_update)
      tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_check_idcode(string when);
    logic [63:0] captured;
    logic [31:0] pattern = tap_random.next();
    tap_dr(32, {32'h0, pattern}, captured);
    if (!tap_abort && captured[31:0] != IDCODE)
      fail($sformatf("IDCODE read %h %s", captured[31:0], when));
  endtask

  task automatic tap_select(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (!tap_abort && captured != 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [63:0] captured;
    logic [63:0] pattern = {32'h0, tap_random.next()};
    tap_select(code);
    tap_dr(12, pattern, captured);
    if (!tap_abort && captured[11:0] != {pattern[10:0], 1'b0})
      fail($sformatf("code %b: shifted %h out for %h, expected the one-bit bypass", code, captured[11:0], pattern[11:0]));
  endtask

  task automatic mbist_start(bit value, bit stop_in_update = 1'b0);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, value}, captured, stop_in_update);
  endtask

  task automatic mbist_status(output logic [7:0] status);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    tap_dr(8, '0, captured);
    status = captured[7:0];
  endtask

  function automatic bit status_in(logic [7:0] status, logic [7:0] list[$]);
    foreach (list[i])
      if (status == list[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // Reads the whole of MBIST_STATUS until it shows wanted, at most polls
  // times. Every read before that must be one of passing.
  task automatic mbist_poll_for(logic [7:0] wanted, int polls, logic [7:0] passing[$], string what,
                                output int reads);
    logic [63:0] captured;
    tap_select(IR_MBIST_STATUS);
    captured = '0;
    for (reads = 1; reads <= polls && !tap_abort; reads++) begin
      tap_dr(8, '0, captured);
      if (captured[7:0] == wanted)
        return;
      if (!status_in(captured[7:0], passing)) begin
        fail($sformatf("%s: MBIST_STATUS %h while waiting for %h", what, captured[7:0], wanted));
        return;
      end
    end
    fail($sformatf("%s: MBIST_STATUS still %h after %0d reads, expected %h", what, captured[7:0], polls, wanted));
  endtask

  // Polls done with MBIST_STATUS selected, five TCK a poll, then reads the
  // whole register. ready_seen counts the cycles with post_ready high from
  // ready_from to two polls before done was first seen, a span in which the
  // run was still going whatever the order of done and the table clear.
  task automatic mbist_wait_done(output logic [7:0] status, output longint unsigned seen_tck,
                                 input longint unsigned ready_from = 0, output longint unsigned ready_seen);
    bit out;
    bit done = 1'b0;
    logic [63:0] captured;
    longint unsigned snapshots[$];
    tap_select(IR_MBIST_STATUS);
    seen_tck = 0;
    for (int poll = 0; poll < 2000 && !done && !tap_abort; poll++) begin
      tap_moves("100");
      seen_tck = tck_cycles;
      snapshots.push_back(ready_high_cycles);
      tap_step(1'b1, 1'b0, done);
      tap_step(1'b1, 1'b0, out);
    end
    ready_seen = 0;
    if (snapshots.size() >= 3)
      ready_seen = snapshots[snapshots.size() - 3] - ready_from;
    tap_step(1'b0, 1'b0, out);
    if (!done)
      fail("MBIST done never rose");
    tap_dr(8, '0, captured);
    status = captured[7:0];
  endtask

  // random TAP traffic, which must not disturb the clk domains
  task automatic tap_background(int operations);
    logic [7:0] status;
    tap_busy = 1'b1;
    for (int n = 0; n < operations && !tap_abort; n++) begin
      case (tap_random.below(4))
        0: begin
          tap_select(IR_IDCODE);
          tap_check_idcode("in background traffic");
        end
        1: tap_check_bypass(4'(tap_random.range(3, 7)));
        2: begin
          mbist_status(status);
          if (!tap_abort && status != 8'h00)
            fail($sformatf("MBIST_STATUS %h with no run", status));
        end
        default: tap_idle(tap_random.range(1, 12));
      endcase
    end
    tap_busy = 1'b0;
  endtask

  // Stops the background thread. Unless trst_n follows, five TMS-high clocks
  // take the TAP out of whatever scan was cut short.
  task automatic tap_stop_background(bit to_idle);
    tap_abort = 1'b1;
    while (tap_busy)
      @(posedge tck);
    tap_abort = 1'b0;
    if (to_idle)
      tap_reset_by_tms();
  endtask

  // random traffic
  function automatic logic [63:0] random_command(bit allow_end);
    logic [7:0] readable[$] = '{REG_ID, 8'h01, 8'h05, 8'h09, REG_PROBE_LIMIT, REG_MIN_SCORE, REG_STATUS,
                                REG_POSTINGS, REG_SPILLED, REG_DROPPED, 8'h0A, 8'h0F, 8'h13, 8'h24, 8'hFF};
    logic [31:0] limits[$] = '{1, 2, 3, 4, 8, 16, 128, 0, 129};
    case (stimulus.below(allow_end ? 12 : 11))
      0, 1, 2, 3: return command(OP_READ, readable[stimulus.below(readable.size())]);
      4: return command(OP_WRITE, REG_MIN_SCORE, stimulus.chance(60) ? 32'(stimulus.range(1, 4)) : stimulus.next() & 32'h8000_0FFF);
      5: return command(OP_WRITE, REG_HASH_ROW0 + 8'(stimulus.below(HASH_ROWS)), stimulus.next());
      6: return command(OP_WRITE, REG_PROBE_LIMIT, limits[stimulus.below(limits.size())]);
      7: return command(OP_WRITE, readable[stimulus.below(readable.size())], stimulus.next());
      8: return command(4'(stimulus.range(4, 15)), 8'(stimulus.next()), stimulus.next());
      9: return command(4'h0, 8'(stimulus.next()));
      10: return command(OP_READ, REG_POSTINGS);
      default: return command(OP_END_QUERY, 8'(stimulus.next()));
    endcase
  endfunction

  function automatic logic [255:0] random_beat(logic [31:0] pool[$], int command_percent, bit allow_end);
    logic [63:0] slots[4];
    for (int s = 0; s < 4; s++) begin
      int pick = stimulus.below(100);
      if (pick < command_percent)
        slots[s] = random_command(allow_end);
      else if (pick < command_percent + 6)
        slots[s] = empty_slot();
      else if (pick < command_percent + 9)
        slots[s] = post(pool[stimulus.below(pool.size())], 24'h0);
      else
        slots[s] = post(pool[stimulus.below(pool.size())], random_increment());
    end
    return beat_of(slots[0], slots[1], slots[2], slots[3]);
  endfunction

  function automatic void random_pool(ref logic [31:0] pool[$], input int size);
    pool.delete();
    repeat (size)
      pool.push_back(fresh_id());
  endfunction

  // runs

  task automatic test_basic();
    logic [31:0] ids[$];
    logic [31:0] saturating;

    // registers after reset, writes and answers
    read_all_registers();
    send(beat_of(command(OP_READ, 8'h0A), command(OP_READ, 8'h12), command(OP_READ, 8'h24), command(OP_READ, 8'hFF)));
    write_register(REG_MIN_SCORE, 32'h8000_0005);
    read_register(REG_MIN_SCORE);
    write_register(REG_MIN_SCORE, 32'd1);
    send(beat_of(command(OP_WRITE, REG_ID, 32'h1234), command(OP_WRITE, REG_STATUS, 1), command(OP_WRITE, REG_POSTINGS, 5),
                 command(OP_WRITE, 8'h30, 7)));
    send(beat_of(command(OP_WRITE, REG_PROBE_LIMIT, 0), command(OP_WRITE, REG_PROBE_LIMIT, 129),
                 command(OP_WRITE, REG_PROBE_LIMIT, 32'h1_0004), command(OP_READ, REG_PROBE_LIMIT)));
    send(beat_of(command(OP_WRITE, REG_PROBE_LIMIT, 128), command(OP_READ, REG_PROBE_LIMIT),
                 command(OP_WRITE, REG_PROBE_LIMIT, 1), command(OP_READ, REG_PROBE_LIMIT)));
    write_register(REG_PROBE_LIMIT, 8);
    write_register(REG_HASH_ROW0 + 8'd4, 32'hDEAD_BEEF);
    read_register(REG_HASH_ROW0 + 8'd4);
    write_register(REG_HASH_ROW0 + 8'd4, HASH_ROW_RESET[4]);
    send(beat_of(command(4'h0, 8'h11), command(4'h4, 8'h00), command(4'hF, 8'h20, 32'hFFFF_FFFF), command(4'h9, 8'h01)));
    settle();

    // zero increments and empty slots start no query
    send(beat_of(post(fresh_id(), 24'h0), empty_slot(), post(fresh_id(), 24'h0), command(OP_READ, REG_STATUS)));
    write_register(REG_HASH_ROW0 + 8'd8, HASH_ROW_RESET[8]);
    read_register(REG_POSTINGS);
    end_query();

    // postings and hits with the reset hash
    repeat (24)
      ids.push_back(fresh_id());
    for (int round = 0; round < 5; round++) begin
      logic [63:0] slots[$];
      foreach (ids[i])
        if (round == 0 || stimulus.chance(70))
          slots.push_back(post(ids[i], random_increment()));
      repeat (4)
        slots.push_back(post(ids[stimulus.below(ids.size())], 24'h0));
      repeat (3)
        slots.push_back(empty_slot());
      slots.shuffle();
      while (slots.size() % 4 != 0)
        slots.push_back('0);
      for (int s = 0; s < slots.size(); s += 4)
        send(beat_of(slots[s], slots[s+1], slots[s+2], slots[s+3]), stimulus.below(3));
      send(beat_of(command(OP_READ, REG_POSTINGS), command(OP_READ, REG_STATUS), command(OP_READ, REG_SPILLED),
                   command(OP_READ, REG_DROPPED)));
    end
    end_query();
    if (end_count(0) != 24)
      fail($sformatf("%0d candidates for 24 IDs", end_count(0)));

    // minimum score
    write_register(REG_MIN_SCORE, 32'd1000);
    ids.delete();
    repeat (6)
      ids.push_back(fresh_id());
    send(beat_of(post(ids[0], 24'd999), post(ids[1], 24'd1000), post(ids[2], 24'd500), post(ids[3], 24'd5)));
    send(beat_of(post(ids[2], 24'd501), post(ids[3], 24'd994), post(ids[4], 24'd20000), post(ids[5], 24'd1)));
    end_query();
    if (end_count(0) != 3)
      fail($sformatf("%0d candidates passed a minimum of 1000, expected 3", end_count(0)));
    write_register(REG_MIN_SCORE, 32'd1);

    // five candidates end on a beat with three empty slots
    ids.delete();
    repeat (5)
      ids.push_back(fresh_id());
    post_each(ids);
    end_query();
    if (end_count(0) != 5)
      fail($sformatf("%0d candidates for 5 IDs", end_count(0)));

    // saturation at 2^31-1
    saturating = fresh_id();
    for (int n = 0; n < 33; n++)
      send(beat_of(post(saturating, 24'hFF_FFFF), post(saturating, 24'hFF_FFFF), post(saturating, 24'hFF_FFFF),
                   post(saturating, 24'hFF_FFFF)));
    ids.delete();
    repeat (4)
      ids.push_back(fresh_id());
    post_each(ids);
    end_query();

    // end-of-query with nothing to send
    end_query();
    read_all_registers();
    settle();
  endtask

  task automatic test_hazards();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] residents[$];
    logic [31:0] racers[$];
    logic [31:0] chain[$];
    logic [31:0] late[$];
    logic [31:0] watched;

    set_plain_hash();
    settle();

    // one ID in every slot, in consecutive beats, and hits on the write of the cycle before
    a = id_at(0, 5);
    b = id_at(0, 5);
    send(beat_of(post(a, 24'd1), post(a, 24'd2), post(a, 24'd3), post(a, 24'd4)));
    send(beat_of(post(a, 24'd5), post(b, 24'd6), post(a, 24'd7), post(b, 24'd8)));
    send(beat_of(post(b, 24'd9), '0, '0, post(a, 24'd10)));
    send(beat_of(post(a, 24'd11), '0, '0, '0));
    for (int n = 0; n < 12; n++)
      send(beat_of(post(a, random_increment()), post(b, random_increment()), '0, '0), n % 3);

    // two and four IDs racing for the last empty slot of a line
    for (int k = 0; k < 7; k++)
      residents.push_back(id_at(1, 20));
    for (int k = 0; k < 7; k++)
      residents.push_back(id_at(2, 30));
    post_each(residents);
    settle();
    racers.push_back(id_at(1, 20));
    racers.push_back(id_at(1, 20));
    send(beat_of(post(racers[0], 24'd100), post(racers[1], 24'd200), '0, '0));
    send(beat_of(post(racers[1], 24'd300), post(racers[0], 24'd400), '0, '0));
    for (int k = 0; k < 4; k++)
      racers.push_back(id_at(2, 30));
    send(beat_of(post(racers[2], 24'd1), post(racers[3], 24'd2), post(racers[4], 24'd3), post(racers[5], 24'd4)));
    send(beat_of(post(racers[5], 24'd5), post(racers[4], 24'd6), post(racers[3], 24'd7), post(racers[2], 24'd8)));
    post_each(racers);

    // re-probe chains: 24 IDs homed on line 40 fill lines 40 to 42, then more on 40 and 41
    for (int k = 0; k < 24; k++)
      chain.push_back(id_at(3, 40));
    post_each(chain);
    for (int k = 0; k < 4; k++)
      late.push_back(id_at(3, 40));
    for (int k = 0; k < 4; k++)
      late.push_back(id_at(3, 41));
    post_each(late);
    for (int n = 0; n < 10; n++)
      send(beat_of(post(chain[stimulus.below(24)], random_increment()), post(late[stimulus.below(8)], random_increment()),
                   post(chain[stimulus.below(24)], random_increment()), post(late[stimulus.below(8)], random_increment())));
    settle();

    // latency of a first-probe hit with nothing else in flight
    watched = id_at(2, 77);
    send(beat_of(post(watched, 24'd10)));
    settle(60);
    watch_beat('{watched}, beat_of(post(watched, 24'd20)), "first-probe hit");

    // one first-probe hit in each slice from a single beat
    late.delete();
    for (int s = 0; s < 4; s++)
      late.push_back(id_at(s, 90));
    post_each(late);
    settle(60);
    watch_beat(late, beat_of(post(late[2], 24'd3), post(late[0], 24'd1), post(late[3], 24'd4), post(late[1], 24'd2)),
               "first-probe hits in four slices");

    end_query();

    // the same hazards under back-pressure on both streams
    valid_percent = 60;
    ready_percent = 40;
    residents.delete();
    for (int k = 0; k < 7; k++)
      residents.push_back(id_at(0, 99));
    post_each(residents);
    racers.delete();
    for (int k = 0; k < 3; k++)
      racers.push_back(id_at(0, 99));
    for (int n = 0; n < 20; n++)
      send(beat_of(post(racers[n % 3], random_increment()), post(residents[n % 7], random_increment()),
                   post(racers[(n + 1) % 3], random_increment()), post(a, random_increment())));
    end_query();
    valid_percent = 100;
    ready_percent = 100;

    late_slots();
    end_query();
    set_reset_hash();
    settle();
  endtask

  // Hits on slots 5 to 7 in the cycle after the entry was written, which
  // only the compare stage's merge can give them. Line 50 of slice 1 holds
  // five IDs, a sixth lands in slot 5 and is hit at once, and hits on slots
  // 0 to 5 then run while 6 and 7 are empty, until the next two IDs land in
  // 6 and 7, each hit in the cycles right after.
  task automatic late_slots();
    logic [31:0] resident[$];

    watch_placement();
    for (int k = 0; k < 8; k++)
      resident.push_back(id_at(1, 50));
    post_each(resident[0:4]);
    settle();

    send(beat_of(post(resident[5], 24'd1), post(resident[5], 24'd2), post(resident[5], 24'd3), post(resident[5], 24'd4)));
    settle();
    expect_back_to_back(resident[5], 4, "slot 5 hit after its insert");

    send(beat_of(post(resident[0], random_increment()), post(resident[1], random_increment()),
                 post(resident[2], random_increment()), post(resident[3], random_increment())));
    send(beat_of(post(resident[4], random_increment()), post(resident[5], random_increment()),
                 post(resident[6], 24'd6), post(resident[6], 24'd7)));
    settle();
    expect_back_to_back(resident[6], 2, "slot 6 hit after its insert");

    send(beat_of(post(resident[6], 24'd8), post(resident[7], 24'd9), post(resident[7], 24'd10), post(resident[7], 24'd11)));
    settle();
    expect_back_to_back(resident[7], 3, "slot 7 hit after its insert");

    // hits two cycles after the last write
    send(beat_of(post(resident[7], 24'd12), post(resident[5], 24'd13), post(resident[7], 24'd14), post(resident[6], 24'd15)));
    settle();
    foreach (resident[k])
      expect_place(resident[k], 50, k, "late slots");
    $display("late slots: slots 5, 6 and 7 hit in the cycles after their inserts, %0d writes to slot 7",
             writes_of(resident[7]));
    hacc_bench_pkg::place_on = 1'b0;
  endtask

  task automatic test_spill();
    logic [31:0] filler[4][$];
    logic [31:0] spiller[4];
    logic [31:0] other[4];
    logic [31:0] window[$];
    logic [31:0] beyond;
    logic [31:0] next_line;
    int expected;

    set_plain_hash();
    write_register(REG_PROBE_LIMIT, 1);
    settle();

    // line 10 of every slice full, then spills from two and from four slices
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        filler[s].push_back(id_at(s, 10));
    for (int s = 0; s < 4; s++)
      post_each(filler[s]);
    settle();
    for (int s = 0; s < 4; s++) begin
      spiller[s] = id_at(s, 10);
      other[s] = id_at(s, 10);
    end
    send(beat_of(post(spiller[0], 24'd11), post(spiller[1], 24'd12), '0, '0));
    send(beat_of(post(spiller[2], 24'd13), '0, '0, post(spiller[3], 24'd14)));
    settle();
    send(beat_of(post(other[0], 24'd21), post(other[1], 24'd22), post(other[2], 24'd23), post(other[3], 24'd24)));
    settle();
    expected = 8;

    // Hits on one entry while the spill banks hold the slices back. Slices 0
    // and 1 offer two spills a cycle to bank 0, which writes one.
    for (int n = 0; n < 40; n++)
      send(beat_of(post(spiller[0], 24'(100 + n)), post(spiller[1], 24'(200 + n)), post(filler[0][3], 24'(n + 1)),
                   post(filler[0][3], 24'(n + 2))));
    for (int n = 0; n < 40; n++)
      send(beat_of(post(spiller[2], 24'(300 + n)), post(filler[2][5], 24'(n + 3)), post(spiller[3], 24'(400 + n)),
                   post(filler[2][5], 24'(n + 4))));
    for (int n = 0; n < 20; n++)
      send(beat_of(post(spiller[n % 4], 24'(500 + n)), post(filler[n % 4][n % 8], 24'(n + 5)),
                   post(spiller[(n + 1) % 4], 24'(600 + n)), post(filler[n % 4][n % 8], 24'(n + 6))));
    expected += 200;
    send(beat_of(command(OP_READ, REG_SPILLED), command(OP_READ, REG_DROPPED), command(OP_READ, REG_POSTINGS), '0));
    ready_percent = 50;
    end_query();
    expect_spills(expected, 0);

    // Bank 0 fills first, so slices 0 to 3 then share bank 1 while slice 2
    // takes three postings a beat and its queue runs full. Then both banks
    // are full: of 1,000 spills 512 are kept and 488 dropped.
    for (int s = 0; s < 4; s++) begin
      filler[s].delete();
      for (int k = 0; k < 8; k++)
        filler[s].push_back(id_at(s, 10));
      post_each(filler[s]);
      spiller[s] = id_at(s, 10);
    end
    settle();
    for (int n = 0; n < 70; n++)
      send(beat_of(post(spiller[0], 24'(2000 + 4 * n)), post(spiller[1], 24'(2001 + 4 * n)),
                   post(spiller[0], 24'(2002 + 4 * n)), post(spiller[1], 24'(2003 + 4 * n))));
    for (int n = 0; n < 60; n++)
      send(beat_of(post(spiller[0], 24'(3000 + 2 * n)), post(spiller[2], 24'(3001 + 2 * n)),
                   post(filler[2][n % 8], 24'(n + 1)), post(filler[2][(n + 3) % 8], 24'(n + 2))));
    for (int n = 0; n < 150; n++) begin
      send(beat_of(post(spiller[0], 24'(1000 + 4 * n)), post(spiller[1], 24'(1001 + 4 * n)),
                   post(spiller[2], 24'(1002 + 4 * n)), post(spiller[3], 24'(1003 + 4 * n))));
      if (n % 10 == 0)
        send(beat_of(post(filler[n % 4][n % 8], 24'd7), '0, '0, '0));
    end
    send(beat_of(command(OP_READ, REG_SPILLED), command(OP_READ, REG_DROPPED), '0, '0));
    ready_percent = 30;
    end_query();
    expect_spills(512, 488);
    ready_percent = 100;

    // the buffer is empty again in the next query
    filler[3].delete();
    for (int k = 0; k < 8; k++)
      filler[3].push_back(id_at(3, 10));
    post_each(filler[3]);
    settle();
    beyond = id_at(3, 10);
    send(beat_of(post(beyond, 24'd5), post(beyond, 24'd6), post(beyond, 24'd7), '0));
    end_query();
    expect_spills(3, 0);

    // a window of two lines: sixteen IDs on line 20 fill lines 20 and 21
    write_register(REG_PROBE_LIMIT, 2);
    for (int k = 0; k < 16; k++)
      window.push_back(id_at(1, 20));
    post_each(window);
    settle();
    beyond = id_at(1, 20);
    next_line = id_at(1, 21);
    send(beat_of(post(beyond, 24'd31), post(next_line, 24'd32), post(beyond, 24'd33), post(next_line, 24'd34)));
    end_query();
    expect_spills(2, 0);

    // four slices sharing the last words of either bank
    overflow_turns(0);
    overflow_turns(1);

    // queue credits at their edge, in every slice
    for (int k = 0; k < 4; k++)
      queue_edge(k);

    full_line();

    write_register(REG_PROBE_LIMIT, 8);
    set_reset_hash();
    settle();
  endtask

  // Eight IDs homed on line 60 of slice 2 take its slots in arrival order,
  // and hits on slots 5 to 7 between inserts into other lines stay where
  // they are. The next ID homed there goes on to line 61, and once lines 61
  // and 62 are full as well one more spills at a limit of three lines. In the
  // next query the swept line takes former residents again from slot 0 up,
  // each with its new increment alone.
  task automatic full_line();
    logic [31:0] resident[$];
    logic [31:0] elsewhere[$];
    logic [31:0] neighbour[$];
    logic [31:0] prober;
    logic [31:0] walker;
    logic [31:0] newcomer;

    write_register(REG_PROBE_LIMIT, 3);
    settle();
    watch_placement();

    for (int k = 0; k < 8; k++)
      resident.push_back(id_at(2, 60));
    post_each(resident);
    settle();
    foreach (resident[k])
      expect_place(resident[k], 60, k, "full line");

    // four hits on each of slots 5 to 7, between inserts into lines 64 to 69
    // of the same slice and into line 60 of slice 1
    for (int n = 0; n < 6; n++) begin
      elsewhere.push_back(id_at(2, 64 + n));
      elsewhere.push_back(id_at(1, 60));
      send(beat_of(post(resident[5 + n % 3], random_increment()), post(elsewhere[2 * n], random_increment()),
                   post(resident[7 - n % 3], random_increment()), post(elsewhere[2 * n + 1], random_increment())));
    end
    settle();
    for (int k = 5; k < 8; k++) begin
      expect_place(resident[k], 60, k, "hits on a full line");
      if (writes_of(resident[k]) != 5)
        fail($sformatf("hits on a full line: slot %0d written %0d times for 5 postings", k, writes_of(resident[k])));
    end
    foreach (elsewhere[i])
      expect_place(elsewhere[i], i % 2 ? 60 : 64 + i / 2, i % 2 ? i / 2 : 0, "inserts between hits");

    prober = id_at(2, 60);
    send(beat_of(post(prober, 24'd40)));
    settle();
    expect_place(prober, 61, 0, "probe past a full line");

    // window full, so the walker spills
    for (int k = 0; k < 7; k++)
      neighbour.push_back(id_at(2, 61));
    for (int k = 0; k < 8; k++)
      neighbour.push_back(id_at(2, 62));
    post_each(neighbour);
    settle();
    foreach (neighbour[k])
      expect_place(neighbour[k], k < 7 ? 61 : 62, k < 7 ? k + 1 : k - 7, "lines after a full line");
    walker = id_at(2, 60);
    send(beat_of(post(walker, 24'd11), post(walker, 24'd12), '0, command(OP_READ, REG_SPILLED)));
    settle();
    if (last_response[127:96] != 32'd2)
      fail($sformatf("SPILLED read %0d after two postings of an ID whose window is full", last_response[127:96]));
    if (hacc_bench_pkg::placement.exists(walker))
      fail($sformatf("ID %h written to line %0d slot %0d although its window is full", walker,
                     hacc_bench_pkg::placement[walker].line, hacc_bench_pkg::placement[walker].slot));
    end_query();
    expect_spills(2, 0);
    if (partial_slots(walker) != 2)
      fail($sformatf("%0d partial slots for two spilled postings of ID %h", partial_slots(walker), walker));
    $display("full line: slots 0 to 7 of line 60 in arrival order, the next ID in line 61 slot %0d, %0d spilled",
             hacc_bench_pkg::placement[prober].slot, end_count(2));

    // the next query, on the swept line
    watch_placement();
    newcomer = id_at(2, 60);
    send(beat_of(post(newcomer, 24'd5), post(resident[6], 24'd66), post(resident[5], 24'd55), post(resident[7], 24'd77)));
    settle();
    expect_place(newcomer, 60, 0, "swept line");
    expect_place(resident[6], 60, 1, "former slot 6 on a swept line");
    expect_place(resident[5], 60, 2, "former slot 5 on a swept line");
    expect_place(resident[7], 60, 3, "former slot 7 on a swept line");
    end_query();
    if (table_score(resident[6]) != 66)
      fail($sformatf("former slot 6 ID %h scored %0d in the next query, expected its increment of 66", resident[6],
                     table_score(resident[6])));
    $display("swept line: former slot 6 ID in slot %0d with score %0d", hacc_bench_pkg::placement[resident[6]].slot,
             table_score(resident[6]));
    hacc_bench_pkg::place_on = 1'b0;
  endtask

  // One bank is filled from one of its slices and the other bank up to its
  // last 16 words. Then all four slices spill together, one walker each, into
  // the bank with room, which must take them in turn. A waiting slice then
  // gets one grant in four, so each keeps at least two of the 16 words and
  // the rest are dropped.
  task automatic overflow_turns(int full_bank);
    logic [31:0] filler[4][$];
    logic [31:0] fill_walker[2];
    logic [31:0] walker[4];
    int fill_slice[2];
    int kept;

    write_register(REG_PROBE_LIMIT, 1);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 8; k++)
        filler[s].push_back(id_at(s, 10));
      post_each(filler[s]);
      walker[s] = id_at(s, 10);
    end
    fill_slice[0] = 2 * full_bank;
    fill_slice[1] = 3 - 2 * full_bank;
    for (int b = 0; b < 2; b++)
      fill_walker[b] = id_at(fill_slice[b], 10);
    settle();

    for (int n = 0; n < 64; n++)
      send(beat_of(post(fill_walker[0], 24'(4 * n + 1)), post(fill_walker[0], 24'(4 * n + 2)),
                   post(fill_walker[0], 24'(4 * n + 3)), post(fill_walker[0], 24'(4 * n + 4))));
    settle();
    for (int n = 0; n < 60; n++)
      send(beat_of(post(fill_walker[1], 24'(4 * n + 1)), post(fill_walker[1], 24'(4 * n + 2)),
                   post(fill_walker[1], 24'(4 * n + 3)), post(fill_walker[1], 24'(4 * n + 4))));
    settle();

    for (int n = 0; n < 24; n++)
      send(beat_of(post(walker[0], 24'(n + 1)), post(walker[1], 24'(n + 1)), post(walker[2], 24'(n + 1)),
                   post(walker[3], 24'(n + 1))));
    end_query();
    expect_spills(512, 80);
    for (int s = 0; s < 4; s++) begin
      kept = partial_slots(walker[s]);
      $display("overflow into bank %0d: slice %0d kept %0d of the last 16 words", 1 - full_bank, s, kept);
      if (kept < 2)
        fail($sformatf("overflow into bank %0d: slice %0d kept %0d of the last 16 words while all four spilled",
                       1 - full_bank, s, kept));
    end
  endtask

  // Walkers keep the slice stalled with its queue full, so that it hands
  // back credits one at a time (two for beats of three, where walkers and
  // hits alternate) while a beat with n postings for it waits. A walker is an
  // ID homed on line 20 whose window of four lines is full, so every posting
  // of it probes four lines and spills.
  task automatic queue_edge(int slice);
    logic [31:0] filler[$];
    logic [31:0] walker;
    logic [31:0] stream[$];
    logic [63:0] slots[4];

    write_register(REG_PROBE_LIMIT, 4);
    for (int k = 0; k < 32; k++)
      filler.push_back(id_at(slice, 20));
    post_each(filler);
    settle();
    walker = id_at(slice, 20);

    for (int n = 1; n <= 4; n++) begin
      stream.delete();
      for (int i = 0; i < 12 * n; i++)
        stream.push_back((n == 3 && i % 2 == 1) ? filler[i % 8] : walker);
      for (int i = 0; i < stream.size(); i += n) begin
        for (int s = 0; s < 4; s++)
          slots[s] = s < n ? post(stream[i + s], 24'(stimulus.range(1, 99))) : '0;
        send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      end
    end
    end_query();
  endtask

  task automatic test_queries();
    logic [31:0] ids[$];
    logic [31:0] rows[HASH_ROWS];

    // end-of-query followed at once by postings and a register read
    repeat (4)
      ids.push_back(fresh_id());
    send(beat_of(post(ids[0], 24'd5), post(ids[1], 24'd6), command(OP_END_QUERY, 8'h00), post(ids[2], 24'd7)));
    send(beat_of(post(ids[3], 24'd8), command(OP_READ, REG_POSTINGS), command(OP_READ, REG_STATUS), post(ids[0], 24'd9)));
    send(beat_of(post(ids[2], 24'd1), command(OP_END_QUERY, 8'h00), command(OP_END_QUERY, 8'h00), command(OP_READ, REG_STATUS)));
    send(beat_of(post(ids[1], 24'd3), post(ids[1], 24'd4), '0, '0));
    end_query();

    // a command in each slot position
    for (int p = 0; p < 4; p++) begin
      logic [63:0] slots[4];
      logic [31:0] x = fresh_id();
      logic [31:0] y = fresh_id();
      logic [31:0] z = fresh_id();

      // between queries the hash write is taken, and the slots behind it use the new mask
      for (int s = 0; s < 4; s++)
        slots[s] = (s < p) ? (stimulus.chance(50) ? post(fresh_id(), 24'h0) : empty_slot())
                           : (s == p ? command(OP_WRITE, REG_HASH_ROW0 + 8'(stimulus.below(HASH_ROWS)), stimulus.next())
                                     : post(s % 2 ? x : y, random_increment()));
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      send(beat_of(post(x, 24'd1), post(y, 24'd2), post(z, 24'd3), post(x, 24'd4)));

      // a read in mid-query sees the postings ahead of it only
      for (int s = 0; s < 4; s++)
        slots[s] = (s == p) ? command(OP_READ, REG_POSTINGS) : post(s % 2 ? y : z, random_increment());
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      for (int s = 0; s < 4; s++)
        slots[s] = (s == p) ? command(OP_WRITE, REG_MIN_SCORE, 32'(p + 1)) : post(s % 2 ? x : z, random_increment());
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      for (int s = 0; s < 4; s++)
        slots[s] = (s == p) ? command(OP_END_QUERY, 8'(p)) : post(s % 2 ? x : y, random_increment());
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      end_query();
    end
    write_register(REG_MIN_SCORE, 32'd1);

    // writes of the hash and the probe limit are refused in mid-query
    for (int r = 0; r < HASH_ROWS; r++)
      rows[r] = stimulus.next();
    set_hash_rows(rows);
    ids.delete();
    repeat (30)
      ids.push_back(fresh_id());
    post_each(ids);
    send(beat_of(command(OP_WRITE, REG_HASH_ROW0 + 8'd3, 32'h0), command(OP_WRITE, REG_PROBE_LIMIT, 2),
                 command(OP_WRITE, REG_PROBE_LIMIT, 0), command(OP_WRITE, REG_HASH_ROW0, 32'hFFFF_FFFF)));
    send(beat_of(command(OP_READ, REG_HASH_ROW0 + 8'd3), command(OP_READ, REG_PROBE_LIMIT), command(OP_READ, REG_HASH_ROW0),
                 command(OP_READ, REG_STATUS)));
    post_each(ids);
    send(beat_of(post(ids[0], 24'd1), command(OP_WRITE, REG_HASH_ROW0 + 8'd8, 32'h1), post(ids[0], 24'd2),
                 command(OP_WRITE, REG_PROBE_LIMIT, 128)));
    end_query();

    // back-to-back queries under back-pressure
    valid_percent = 50;
    ready_percent = 30;
    for (int q = 0; q < 4; q++) begin
      ids.delete();
      repeat (stimulus.range(3, 40))
        ids.push_back(fresh_id());
      post_each(ids);
      post_each(ids);
      send(beat_of(command(OP_READ, REG_POSTINGS), command(OP_END_QUERY, 8'h00), post(ids[0], 24'd77), command(OP_READ, REG_POSTINGS)));
    end
    end_query();
    valid_percent = 100;
    ready_percent = 100;

    full_table_drain();
    first_deep_entry();
    set_reset_hash();
    settle();
  endtask

  // Drain time of a full table, from the edge that accepts END_QUERY to the
  // edge that takes the end-of-query beat, with cand_ready high throughout.
  // The slices are taken one after another at two entries a beat, which
  // takes 4,610 cycles. A single slice that needs a fifth beat for each full
  // line adds 256, so the limit lies halfway between.
  localparam int FULL_DRAIN_CYCLES = 4740;

  // All 4,096 slots filled, eight IDs homed on every line under the plain
  // hash, and every entry a candidate at a minimum score of 0
  task automatic full_table_drain();
    longint unsigned accepted_at;
    longint unsigned took;

    set_plain_hash();
    write_register(REG_MIN_SCORE, 32'd0);
    settle();

    for (int line = 0; line < LINES; line++)
      for (int k = 0; k < PROBE_WIDTH; k++) begin
        logic [63:0] slots[SLICES];
        for (int slice = 0; slice < SLICES; slice++) begin
          logic [31:0] id;
          do
            id = (stimulus.next() & 32'hFFFF_FE00) | 32'(line << 2) | 32'(slice);
          while (used_ids.exists(id));
          used_ids[id] = 1'b1;
          slots[slice] = post(id, random_increment());
        end
        send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      end
    settle();

    send(beat_of(command(OP_END_QUERY, 8'h00)));
    wait_sent();
    accepted_at = last_accept_cycle;
    wait_responses();
    took = end_beat_cycle - accepted_at;
    $display("full table drained in %0d cycles", took);
    if (end_count(0) != LINES * PROBE_WIDTH * SLICES)
      fail($sformatf("full table: %0d candidate slots sent, expected %0d", end_count(0), LINES * PROBE_WIDTH * SLICES));
    if (last_query_beats != LINES * PROBE_WIDTH || last_query_full_beats != LINES * PROBE_WIDTH)
      fail($sformatf("full table: %0d candidate beats, %0d of them full, expected %0d full beats", last_query_beats,
                     last_query_full_beats, LINES * PROBE_WIDTH));
    if (took > FULL_DRAIN_CYCLES)
      fail($sformatf("full table drained in %0d cycles, limit %0d", took, FULL_DRAIN_CYCLES));
    write_register(REG_MIN_SCORE, 32'd1);
  endtask

  // Slot 5 of every line, hit from the banks. Each line is filled in a query
  // of its own, so that its slot 5 is the first of slots 5 to 7 taken in the
  // slice since the sweep. The hits follow once the slices have idled, so
  // that they read the line from the banks and not from the compare stage's
  // merge of recent writes.
  task automatic first_deep_entry();
    logic [31:0] resident[SLICES][$];
    logic [63:0] slots[SLICES];
    longint unsigned started;

    started = hacc_bench_pkg::cycle;
    for (int line = 0; line < LINES; line++) begin
      watch_placement();

      // slots 0 to 5 of the line in each slice
      for (int slice = 0; slice < SLICES; slice++) begin
        resident[slice].delete();
        repeat (6)
          resident[slice].push_back(id_at(slice, line));
      end
      for (int k = 0; k < 6; k++) begin
        for (int slice = 0; slice < SLICES; slice++)
          slots[slice] = post(resident[slice][k], random_increment());
        send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      end
      settle();

      // hits on slots 5 and 0
      for (int slice = 0; slice < SLICES; slice++)
        slots[slice] = post(resident[slice][5], random_increment());
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      for (int slice = 0; slice < SLICES; slice++)
        slots[slice] = post(resident[slice][0], random_increment());
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
      settle();

      // places and writes
      for (int slice = 0; slice < SLICES; slice++)
        foreach (resident[slice][k]) begin
          expect_place(resident[slice][k], line, k, $sformatf("line %0d of slice %0d", line, slice));
          if ((k == 0 || k == 5) && writes_of(resident[slice][k]) != 2)
            fail($sformatf("line %0d of slice %0d: slot %0d written %0d times for 2 postings", line, slice, k,
                           writes_of(resident[slice][k])));
        end
      end_query();
    end
    hacc_bench_pkg::place_on = 1'b0;
    $display("first deep entry: slots 5 and 0 of %0d lines in %0d slices hit from the banks, %0d queries in %0d cycles",
             LINES, SLICES, LINES, hacc_bench_pkg::cycle - started);
  endtask

  // random register writes and traffic with TAP traffic beside them
  task automatic random_start_state();
    logic [31:0] pool[$];
    random_pool(pool, stimulus.range(20, 400));
    if (!model.query_active) begin
      write_register(REG_MIN_SCORE, 32'(stimulus.range(1, 50)));
      write_register(REG_HASH_ROW0 + 8'(stimulus.below(HASH_ROWS)), stimulus.next());
      write_register(REG_PROBE_LIMIT, 32'(stimulus.range(1, 16)));
    end
    repeat (stimulus.range(20, 200))
      send(random_beat(pool, 4, 1'b1), stimulus.below(2));
    tap_abort = 1'b0;
    fork
      tap_background(1000);
    join_none
    repeat (stimulus.range(30, 600)) @(posedge clk);
  endtask

  // post_ready must stay low while the slices clear after rst_n
  task automatic access_after_reset(longint unsigned released);
    wait_sent();
    if (last_accept_cycle - released < 128)
      fail($sformatf("beat accepted %0d cycles after rst_n rose, before the slices can be clear",
                     last_accept_cycle - released));
    if (last_accept_cycle - released > 1000)
      fail($sformatf("first beat accepted %0d cycles after rst_n rose", last_accept_cycle - released));
  endtask

  task automatic test_resets();
    longint unsigned released;
    logic [31:0] ids[$];

    for (int round = 0; round < 6; round++) begin
      random_start_state();

      case (round % 3)
        0: begin
          // rst_n alone in mid-traffic, a beat offered from its first cycle on
          reset_clk_domain(8);
          released = hacc_bench_pkg::cycle;
          ids.delete();
          repeat (3)
            ids.push_back(fresh_id());
          pending.delete();
          send(beat_of(post(ids[0], 24'd3), command(OP_READ, REG_ID), post(ids[1], 24'd4), post(ids[2], 24'd5)));
          access_after_reset(released);
          read_all_registers();
          post_each(ids);
          end_query();
        end
        1: begin
          // trst_n alone, IDCODE read in the first TCK cycle after it
          tap_stop_background(1'b0);
          pulse_trst();
          tap_abort = 1'b0;
          tap_check_idcode("right after trst_n");
          send(beat_of(command(OP_READ, REG_POSTINGS)));
          end_query();
        end
        default: begin
          // both together, each at its minimum length
          tap_stop_background(1'b0);
          @(negedge tck);
          fork
            begin
              trst_n = 1'b0;
              @(negedge tck);
              trst_n = 1'b1;
              tms = 1'b0;
            end
            begin
              reset_clk_domain(8);
              released = hacc_bench_pkg::cycle;
              send(beat_of(command(OP_READ, REG_STATUS), post(fresh_id(), 24'd1), '0, '0));
            end
          join
          tap_abort = 1'b0;
          tap_check_idcode("right after trst_n and rst_n");
          access_after_reset(released);
          read_all_registers();
          end_query();
        end
      endcase

      tap_stop_background(1'b1);
      settle();
    end
    small_query(10);
  endtask

  // MBIST start crossing into clk, and done crossing into tck, each hit by a reset
  task automatic test_crossing_resets();
    logic [7:0] status;
    longint unsigned update_tck;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    int span;
    int waited;
    bit out;

    tap_reset_by_tms();

    // rst_n at each clk cycle around the start update, which falls 8 or 9 clk edges after
    // the TCK edge that enters Update-DR. Whether the start lands in the reset or in a run
    // that the reset stops, it is high as the reset ends and must be refused (Interface,
    // Resets and Test access port).
    for (int offset = 2; offset <= 16; offset++) begin
      longint unsigned released;
      mbist_start(1'b1, 1'b1);
      fork
        tap_step(1'b0, 1'b0, out);
      join_none
      repeat (offset) @(negedge clk);
      rst_n = 1'b0;
      model.reset();
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      released = hacc_bench_pkg::cycle;
      wait_ready(400, waited);
      hold_ready(150);
      small_query(4);
      mbist_status(status);
      if (status != 8'h81)
        fail($sformatf("offset %0d: MBIST_STATUS %h after rst_n with start held high, expected 81", offset, status));
      mbist_start(1'b0);
    end

    // a clean run gives the time from the start update to done seen in tck
    mbist_start(1'b1, 1'b1);
    update_tck = tck_cycles;
    tap_step(1'b0, 1'b0, out);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != 8'h01)
      fail($sformatf("MBIST_STATUS %h after a clean run", status));
    mbist_start(1'b0);
    span = int'(seen_tck - update_tck);
    $display("MBIST done seen %0d TCK cycles after the start update", span);
    wait_ready(600, waited);

    // trst_n in each tck cycle around done and its synchronizer
    for (int offset = span - 7; offset <= span + 1; offset++) begin
      logic [3:0] captured;
      mbist_start(1'b1, 1'b1);
      update_tck = tck_cycles;
      tap_step(1'b0, 1'b0, out);
      tap_ir(IR_MBIST_STATUS, captured);
      while (tck_cycles < update_tck + longint'(offset) - 1)
        tap_step(1'b0, 1'b0, out);
      pulse_trst();
      tap_check_idcode("after trst_n in the done crossing");
      mbist_status(status);
      if (status != 8'h00)
        fail($sformatf("offset %0d: MBIST_STATUS %h after trst_n", offset, status));
      wait_ready(600, waited);
      hold_ready(100);
      small_query(4);
    end

    // a full run still passes afterwards
    mbist_clean_run("on the last run");
    small_query(8);
  endtask

  task automatic mbist_fault_run(string where, int address, int bit_number, logic [7:0] expected);
    logic [7:0] status;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    int waited;
    hacc_bench_pkg::fault_where = where;
    hacc_bench_pkg::fault_addr = address;
    hacc_bench_pkg::fault_bit = bit_number;
    hacc_bench_pkg::fault_value = 1'b1;
    hacc_bench_pkg::fault_on = 1'b1;
    mbist_start(1'b1);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    hacc_bench_pkg::fault_on = 1'b0;
    if (status != expected)
      fail($sformatf("fault in %s at %0d: MBIST_STATUS %h, expected %h", where, address, status, expected));
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("MBIST_STATUS %h after start was cleared", status));
    wait_ready(600, waited);
  endtask

  // a run on clean macros, then the start cleared
  task automatic mbist_clean_run(string when);
    logic [7:0] status;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    int waited;
    mbist_start(1'b1);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != 8'h01)
      fail($sformatf("MBIST_STATUS %h %s", status, when));
    mbist_start(1'b0);
    wait_ready(600, waited);
  endtask

  // sets the start bit and waits for the run to take post_ready low
  task automatic mbist_start_run(output longint unsigned started);
    longint unsigned asked = hacc_bench_pkg::cycle;
    mbist_start(1'b1);
    while (ready_fall_cycle <= asked) begin
      @(posedge clk);
      if (hacc_bench_pkg::cycle > asked + 2000) begin
        fail("post_ready never fell for the MBIST run");
        finish_run();
      end
    end
    started = ready_fall_cycle;
  endtask

  // A stuck-at-1 bit at one address, present only in a window of cycles from
  // the start of the run (post_ready falling), so that only the reads in that
  // window of the March C- sequence can find it.
  task automatic mbist_window_run(string where, int address, int from, int to, logic [7:0] expected);
    logic [7:0] status;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    longint unsigned started;
    int waited;

    hacc_bench_pkg::fault_where = where;
    hacc_bench_pkg::fault_addr = address;
    hacc_bench_pkg::fault_bit = 9;
    hacc_bench_pkg::fault_value = 1'b1;
    mbist_start_run(started);
    while (hacc_bench_pkg::cycle < started + longint'(from))
      @(posedge clk);
    hacc_bench_pkg::fault_on = 1'b1;
    while (hacc_bench_pkg::cycle < started + longint'(to))
      @(posedge clk);
    hacc_bench_pkg::fault_on = 1'b0;
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != expected)
      fail($sformatf("fault in %s at %0d in cycles %0d to %0d of the run: MBIST_STATUS %h, expected %h",
                     where, address, from, to, status, expected));
    mbist_start(1'b0);
    wait_ready(600, waited);
  endtask

  // Interface, Resets: rst_n alone stops a run, and the start held high
  // across it starts no new one but is refused once the reset ends.
  task automatic mbist_reset_in_run(int into_run, int length);
    logic [7:0] status;
    longint unsigned started;
    int reads;
    int waited;
    string what;

    what = $sformatf("rst_n for %0d cycles, %0d cycles into a run", length, into_run);
    mbist_start_run(started);
    while (hacc_bench_pkg::cycle < started + longint'(into_run))
      @(posedge clk);
    if (post_ready)
      fail($sformatf("%s: post_ready high before the reset, so the run had ended", what));

    reset_clk_domain(length);
    wait_ready(400, waited);
    hold_ready(200);
    mbist_poll_for(8'h81, 1, '{8'h00}, what, reads);
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("%s: MBIST_STATUS %h after start was cleared", what, status));
  endtask

  // Interface, Resets and Test access port: a start set while rst_n is low,
  // or as it rises, runs nothing and is refused once the reset ends. One set
  // while the slices clear after the reset is refused too, since the block
  // is not idle yet, and one set after the clear runs. lead is the time in
  // clk cycles from the start update to the release of rst_n, negative when
  // the update comes later, and the reset lasts 80 cycles.
  task automatic mbist_start_across_reset(real lead, logic [7:0] expected);
    bit out;
    bit ready_at_update;
    real release_ns;
    real fell_at;
    int pauses;
    int reads;
    int waited;
    string what;

    what = $sformatf("start updated %0.2f cycles ahead of the release of rst_n", lead);
    tap_select(IR_MBIST_CTRL);

    // 1 shifted in and held in Pause-DR
    tap_moves("100");
    tap_step(1'b1, 1'b1, out);
    tap_step(1'b0, 1'b0, out);

    // The start bit rises on the falling TCK edge in Update-DR, 20 ns times
    // pauses + 3 after the edge below, and rst_n falls about 80 cycles before
    // its release. Enough pauses keep the fall a cycle or more after that edge.
    release_ns = 0.0;
    pauses = -1;
    while (release_ns - 80.0 * period_ns < 2.0 * period_ns) begin
      pauses++;
      release_ns = 20.0 * (pauses + 3) + period_ns * lead;
    end
    @(negedge tck);
    fork
      begin
        repeat (pauses) tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        tap_step(1'b1, 1'b0, out);
        @(negedge tck);
        ready_at_update = post_ready;
        tms = 1'b0;
        @(posedge tck);
      end
      reset_at(release_ns - 80.0 * period_ns, release_ns, fell_at);
    join

    if (expected == 8'h01 && !ready_at_update)
      fail($sformatf("%s: post_ready low at the update, so the start did not follow the clear", what));
    if (expected == 8'h81 && lead < 0.0 && ready_at_update)
      fail($sformatf("%s: post_ready high at the update, so the start did not fall in the clear", what));

    if (expected == 8'h81) begin
      mbist_poll_for(8'h81, 4, '{8'h00}, what, reads);
      wait_ready(400, waited);
      hold_ready(40);
    end else begin
      mbist_poll_for(8'h01, 30, '{8'h00}, what, reads);
    end
    mbist_start(1'b0);
    wait_ready(600, waited);
  endtask

  task automatic test_mbist();
    logic [7:0] status;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    longint unsigned started;
    logic [31:0] ids[$];
    int waited;
    int into_run[5] = '{100, 100, 1200, 2300, 2300};
    int reset_length[5] = '{8, 48, 24, 8, 48};
    real leads[$];
    string fault_where[4] = '{"slice2", "spill", "slice", "spill"};
    int fault_address[4] = '{127, 255, 77, 100};
    int fault_bit[4] = '{37, 5, 50, 63};
    logic [7:0] fault_status[4] = '{8'h13, 8'h43, 8'h3F, 8'h43};
    string window_where[4] = '{"slice", "spill", "slice", "spill"};
    int window_address[4] = '{0, 255, 1, 1};
    int window_from[4] = '{0, 1100, 0, 0};
    int window_to[4] = '{320, 1500, 320, 1000};
    logic [7:0] window_status[4] = '{8'h3F, 8'h43, 8'h3F, 8'h43};

    tap_reset_by_tms();
    small_query(6);

    // a clean run on all macros, with post_ready low throughout
    mbist_start(1'b1);
    started = hacc_bench_pkg::cycle;
    repeat (20) @(posedge clk);
    mbist_wait_done(status, seen_tck, ready_high_cycles, ready_seen);
    if (status != 8'h01)
      fail($sformatf("MBIST_STATUS %h after a clean run, expected 01", status));
    if (ready_seen != 0)
      fail($sformatf("post_ready high in %0d cycles while MBIST ran", ready_seen));
    wait_ready(600, waited);
    $display("MBIST run and clear took %0d cycles", hacc_bench_pkg::cycle - started);
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("MBIST_STATUS %h after start was cleared", status));
    small_query(6);

    // faults at the last address of a slice bank and of a spill bank
    foreach (fault_where[i])
      mbist_fault_run(fault_where[i], fault_address[i], fault_bit[i], fault_status[i]);

    // Address order: every slice reads line 0 expecting 0 right after the
    // first element, and the spill banks read word 255 expecting 0 first in
    // the fourth element (5 x 256 cycles in), later reads of these words
    // falling outside the windows. Word 1 is read by the ascending elements
    // in the first 320 cycles of the slices' run and the first 1,000 of the
    // spill banks' run, and by the descending ones only after that, so a
    // walk that skips it is caught.
    foreach (window_where[i])
      mbist_window_run(window_where[i], window_address[i], window_from[i], window_to[i], window_status[i]);
    small_query(6);

    // trst_n alone in mid-run stops it, and the slices clear before traffic
    mbist_start(1'b1);
    repeat (1000) @(posedge clk);
    pulse_trst();
    tap_check_idcode("after trst_n in mid-MBIST");
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("MBIST_STATUS %h after trst_n in mid-run", status));
    wait_ready(600, waited);
    small_query(8);

    // rst_n alone in mid-run, with start held high across it: no new run,
    // and the start is refused (Interface, Resets)
    mbist_start(1'b1);
    repeat (1000) @(posedge clk);
    reset_clk_domain(8);
    wait_ready(400, waited);
    hold_ready(200);
    small_query(8);
    mbist_status(status);
    if (status != 8'h81)
      fail($sformatf("MBIST_STATUS %h after rst_n in mid-run, expected 81", status));
    mbist_start(1'b0);
    mbist_start(1'b1);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != 8'h01)
      fail($sformatf("MBIST_STATUS %h on the run after rst_n", status));
    mbist_start(1'b0);
    wait_ready(600, waited);

    // rst_n early, midway and late in a run, short and long
    foreach (into_run[i])
      mbist_reset_in_run(into_run[i], reset_length[i]);
    small_query(6);

    // Start set 40 cycles before rst_n ends, then cleared and set again.
    // Then the start update swept across the release in quarter cycles,
    // then into the clear and past it.
    leads.push_back(40.0);
    for (int quarter = 20; quarter >= -20; quarter--)
      leads.push_back(quarter / 4.0);
    leads = {leads, -20.0, -60.0, -100.0, -200.0};
    foreach (leads[i]) begin
      mbist_start_across_reset(leads[i], leads[i] > -200.0 ? 8'h81 : 8'h01);
      if (i == 0) begin
        if (hacc_bench_pkg::done_probe_on && hacc_bench_pkg::done_after_release >= 0)
          $display("FIGURE mbist_reset_refusal_cycles %0d", hacc_bench_pkg::done_after_release);
        mbist_clean_run("on the run after a start refused at reset");
      end
    end
    small_query(6);

    // a start in mid-query is refused and changes nothing
    repeat (20)
      ids.push_back(fresh_id());
    post_each(ids);
    settle();
    mbist_start(1'b1);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != 8'h81)
      fail($sformatf("MBIST_STATUS %h for a start in mid-query, expected 81", status));
    post_each(ids);
    end_query();
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("MBIST_STATUS %h after a refused start was cleared", status));
    small_query(12);
  endtask

  // scans that pause, and that leave Capture or Exit2 straight for Update
  task automatic tap_pause_scans();
    bit out;
    logic [3:0] captured_ir;
    logic [31:0] captured;
    logic [31:0] pattern = tap_random.next();
    logic [63:0] data;
    logic [63:0] bypass_in;

    // IDCODE loaded in two halves around Pause-IR
    tap_moves("1100");
    tap_step(1'b0, IR_IDCODE[0], captured_ir[0]);
    tap_step(1'b1, IR_IDCODE[1], captured_ir[1]);
    tap_moves("0010");
    tap_step(1'b0, IR_IDCODE[2], captured_ir[2]);
    tap_step(1'b1, IR_IDCODE[3], captured_ir[3]);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured_ir != 4'b0001)
      fail($sformatf("instruction register captured %b in a paused scan", captured_ir));

    // IDCODE read in two halves around Pause-DR
    tap_moves("100");
    for (int i = 0; i < 16; i++)
      tap_step(i == 15, pattern[i], captured[i]);
    tap_moves("00010");
    for (int i = 16; i < 32; i++)
      tap_step(i == 31, pattern[i], captured[i]);
    tap_moves("0110");
    if (captured != IDCODE)
      fail($sformatf("IDCODE read %h in a paused scan", captured));

    // Capture-DR straight to Exit1-DR, then a pause: the captured IDCODE
    // must still be whole when shifting starts from Exit2-DR
    tap_moves("101010");
    for (int i = 0; i < 32; i++)
      tap_step(i == 31, 1'b0, captured[i]);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured != IDCODE)
      fail($sformatf("IDCODE read %h after Capture-DR went straight to Exit1-DR", captured));

    // MBIST_STATUS shifted in, then Exit2-IR straight to Update-IR
    tap_moves("1100");
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, IR_MBIST_STATUS[i], out);
    tap_moves("0110");
    tap_dr(8, 64'hFF, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("MBIST_STATUS %h at rest after a paused instruction scan", data[7:0]));

    // Capture-IR straight to Exit1-IR, a pause and Update-IR: the captured
    // 0001 is loaded, which selects the bypass register
    tap_moves("11010110");
    bypass_in = {32'h0, tap_random.next()};
    tap_dr(12, bypass_in, data);
    if (data[11:0] != {bypass_in[10:0], 1'b0})
      fail($sformatf("shifted %h out for %h after loading the captured instruction", data[11:0], bypass_in[11:0]));
  endtask

  // TCK cycles from Update-DR of the scan that sets the start bit to the
  // first Capture-DR of MBIST_STATUS whose value has done, for a start
  // refused in mid-query. The polls are the shortest DR scans that shift
  // bit 0 out, five cycles apart, so 0 to 4 cycles in Run-Test/Idle ahead of
  // the first one move them over every phase.
  task automatic tap_refusal_figure();
    logic [31:0] ids[$];
    logic [63:0] captured;
    longint unsigned update_tck;
    longint unsigned capture_tck;
    int shortest;
    int polls;
    bit done;
    bit out;

    shortest = -1;
    for (int idle = 0; idle < 5; idle++) begin
      ids.delete();
      repeat (4)
        ids.push_back(fresh_id());
      post_each(ids);
      settle();
      mbist_start(1'b1, 1'b1);
      update_tck = tck_cycles;

      // MBIST_STATUS loaded straight from Update-DR
      tap_moves("1100");
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, IR_MBIST_STATUS[i], out);
      tap_step(1'b1, 1'b0, out);
      repeat (idle)
        tap_step(1'b0, 1'b0, out);
      tap_moves("10");

      done = 1'b0;
      for (polls = 0; polls < 20 && !done; polls++) begin
        capture_tck = tck_cycles;
        tap_step(1'b0, 1'b0, out);
        tap_step(1'b1, 1'b0, done);
        tap_step(1'b1, 1'b0, out);
        if (!done)
          tap_moves("10");
      end
      tap_step(1'b0, 1'b0, out);
      if (!done)
        fail($sformatf("start in mid-query: done not read in %0d polls", polls));
      else if (shortest < 0 || int'(capture_tck - update_tck) < shortest)
        shortest = int'(capture_tck - update_tck);

      tap_dr(8, '0, captured);
      if (captured[7:0] != 8'h81)
        fail($sformatf("MBIST_STATUS %h for a start in mid-query, expected 81", captured[7:0]));
      end_query();
      mbist_start(1'b0);

      // no later phase can see done sooner
      if (done && polls == 1)
        break;
    end
    $display("FIGURE mbist_refused_done_tck %0d", shortest);
  endtask

  // Interface, Test access port: fail and refused are read only once done
  // reads 1, so a status that shows done must carry the result of its own
  // start. rst_n alone falls ahead_ns before the TCK edge that leaves
  // Capture-DR and clears the sequencer's result around the capture, which
  // must read that result or 00. With exact set, the fall lies well inside a
  // TCK cycle and only one of the two is right. With the start still high the
  // reset turns the result into a refusal (Interface, Resets), which stands
  // until the start is cleared.
  task automatic tap_capture_reset(logic [7:0] result, real ahead_ns, int length, bit exact = 1'b0);
    logic [31:0] ids[$];
    logic [63:0] captured;
    logic [7:0] status;
    logic [7:0] expected;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    real capture_at;
    real fell_at;
    real lead;
    int idle;
    int capture_edge;
    int reads;
    int waited;
    string what;

    what = $sformatf("status %h ahead of a reset", result);

    // a refusal in mid-query, or a run that fails in slice 2
    if (result == 8'h81) begin
      repeat (4)
        ids.push_back(fresh_id());
      post_each(ids);
      settle();
      mbist_start(1'b1);
      mbist_poll_for(8'h81, 4, '{8'h00}, what, reads);
    end else begin
      hacc_bench_pkg::fault_where = "slice2";
      hacc_bench_pkg::fault_addr = 127;
      hacc_bench_pkg::fault_bit = 37;
      hacc_bench_pkg::fault_value = 1'b1;
      hacc_bench_pkg::fault_on = 1'b1;
      mbist_start(1'b1);
      mbist_wait_done(status, seen_tck, 0, ready_seen);
      hacc_bench_pkg::fault_on = 1'b0;
      if (status != result)
        fail($sformatf("%s: MBIST_STATUS %h before the reset", what, status));
      wait_ready(600, waited);
    end

    // Select-DR, Capture-DR and Shift-DR on the TCK edges 30, 50 and 70 ns
    // after this one. Leads past 60 ns take idle steps first, because the
    // fall must come at least a clk period after reset_at is called.
    idle = ahead_ns > 60.0 ? int'($ceil((ahead_ns - 60.0) / 20.0)) : 0;
    lead = 70.0 + 20.0 * idle;
    @(negedge tck);
    capture_at = $realtime + lead;
    fork
      begin
        tap_idle(idle);
        tap_dr(8, '0, captured);
      end
      reset_at(lead - ahead_ns, lead - ahead_ns + period_ns * length, fell_at);
    join
    what = $sformatf("status %h, rst_n %0.2f ns ahead of Capture-DR's edge for %0d cycles", result,
                     capture_at - fell_at, length);

    // The reset clears done at the next clk edge and the synchronizer's
    // first stage takes the low at the first TCK edge after the fall. The
    // status keeps done until the newest of its three samples is low, which
    // is after the third edge (Specification, Scan, MBIST and the TAP). A
    // capture on edges 1 to 3 reads the result, and one on edge 4 or later
    // reads 00.
    capture_edge = int'($floor((capture_at - fell_at) / 20.0)) + 1;
    expected = capture_edge <= 3 ? result : 8'h00;
    if (exact) begin
      if (captured[7:0] != expected)
        fail($sformatf("%s: captured %h on the TCK edge %0d after the fall, expected %h", what, captured[7:0],
                       capture_edge, expected));
    end else if (captured[7:0] != result && captured[7:0] != 8'h00) begin
      fail($sformatf("%s: captured %h, expected %h or 00", what, captured[7:0], result));
    end

    mbist_poll_for(8'h81, 4, '{8'h00}, what, reads);
    wait_ready(600, waited);
    hold_ready(40);
    mbist_status(status);
    if (status != 8'h81)
      fail($sformatf("%s: MBIST_STATUS %h after the clear, expected 81 until start is cleared", what, status));
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("%s: MBIST_STATUS %h after start was cleared", what, status));
  endtask

  // Interface, Test access port and Resets: after a clean run with the start
  // still high, 8 cycles of rst_n turn the result into a refusal. Done is
  // low only briefly, and the TAP must still see it fall, or the old 01
  // stands. Reads in between show the run's 01 or 00.
  task automatic tap_short_reset_after_run(int phase);
    logic [7:0] status;
    longint unsigned seen_tck;
    longint unsigned ready_seen;
    int reads;
    int waited;
    string what;

    what = $sformatf("rst_n for 8 cycles after a clean run, %0d cycles after a falling TCK edge", phase);
    mbist_start(1'b1);
    mbist_wait_done(status, seen_tck, 0, ready_seen);
    if (status != 8'h01)
      fail($sformatf("%s: MBIST_STATUS %h after the run", what, status));
    wait_ready(600, waited);

    @(negedge tck);
    repeat (phase) @(negedge clk);
    reset_clk_domain(8);
    mbist_poll_for(8'h81, 4, '{8'h01, 8'h00}, what, reads);
    wait_ready(600, waited);
    mbist_start(1'b0);
    mbist_status(status);
    if (status != 8'h00)
      fail($sformatf("%s: MBIST_STATUS %h after start was cleared", what, status));
  endtask

  // cases of tap_capture_reset, run from one call site
  logic [7:0] capture_results[$];
  real capture_leads[$];
  int capture_lengths[$];
  bit capture_exact[$];

  function automatic void add_capture_case(logic [7:0] result, real ahead_ns, int length, bit exact);
    capture_results.push_back(result);
    capture_leads.push_back(ahead_ns);
    capture_lengths.push_back(length);
    capture_exact.push_back(exact);
  endfunction

  task automatic test_tap();
    logic [3:0] captured;
    logic [63:0] data;
    logic [3:0] codes[$] = '{4'b0010, 4'b1000, 4'b1001, 4'b1111, 4'b0000, 4'b0101, 4'b1110, 4'b0011};

    // after trst_n, IDCODE is selected
    pulse_trst();
    tap_check_idcode("after trst_n");
    tap_pause_scans();

    // the instruction register captures 0001 whatever is loaded
    foreach (codes[c]) begin
      tap_ir(codes[c], captured);
      if (captured != 4'b0001)
        fail($sformatf("instruction register captured %b loading %b", captured, codes[c]));
    end

    // bypass for BYPASS and every unused code
    foreach (codes[c])
      if (codes[c] != IR_IDCODE && codes[c] != IR_MBIST_CTRL && codes[c] != IR_MBIST_STATUS)
        tap_check_bypass(codes[c]);

    // IDCODE by its code, and after five TMS-high clocks
    tap_select(IR_IDCODE);
    tap_check_idcode("with IDCODE loaded");
    tap_select(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode("after five TMS-high clocks");

    // MBIST registers read zero at rest
    tap_select(IR_MBIST_STATUS);
    tap_dr(8, 64'hA5, data);
    if (data[7:0] != 8'h00)
      fail($sformatf("MBIST_STATUS %h at rest", data[7:0]));
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, data);
    if (data[0] != 1'b0)
      fail("MBIST_CTRL captured 1 at rest");

    // trst_n in the middle of an instruction scan
    fork
      begin
        tap_ir(IR_BYPASS, captured);
      end
      begin
        repeat (6) @(posedge tck);
        tap_abort = 1'b1;
        pulse_trst();
      end
    join
    tap_abort = 1'b0;
    tap_check_idcode("after trst_n in an instruction scan");

    tap_refusal_figure();

    // rst_n around the capture of a refusal and of a failing run's result,
    // then the same mid-cycle on the third, fourth and fifth TCK edges after
    // the fall, where the captured value is exact
    for (int step = 0; step < 20; step++)
      add_capture_case(8'h81, 1.0 + 3.0 * step, 8 + 16 * (step % 3), 1'b0);
    for (int step = 0; step < 12; step++)
      add_capture_case(8'h13, 1.0 + 5.0 * step, 8 + 16 * (step % 3), 1'b0);
    for (int step = 0; step < 3; step++) begin
      add_capture_case(8'h81, 50.0 + 20.0 * step, 8 + 16 * step, 1'b1);
      add_capture_case(8'h13, 50.0 + 20.0 * step, 8 + 16 * step, 1'b1);
    end
    foreach (capture_results[i])
      tap_capture_reset(capture_results[i], capture_leads[i], capture_lengths[i], capture_exact[i]);

    // short rst_n after clean runs, at four phases of TCK
    for (int phase = 0; phase < 16; phase += 5)
      tap_short_reset_after_run(phase);
    small_query(6);
  endtask

  task automatic test_workload();
    logic [31:0] ids[$];
    int per_slice[4];
    int fill_beats;
    int window = 3000;
    longint unsigned start_beats;
    longint unsigned start_cycle;
    real rate;

    // 512 distinct IDs in every slice
    per_slice = '{0, 0, 0, 0};
    while (ids.size() < 4 * 512) begin
      logic [31:0] id = stimulus.next();
      int s = model.slice_of(id);
      if (used_ids.exists(id) || per_slice[s] == 512)
        continue;
      used_ids[id] = 1'b1;
      per_slice[s]++;
      ids.push_back(id);
    end
    ids.shuffle();
    post_each(ids);
    fill_beats = pending.size();

    // then four postings a cycle, mostly hits, with a few new IDs
    for (int n = 0; n < window + 800; n++) begin
      logic [63:0] slots[4];
      for (int s = 0; s < 4; s++) begin
        logic [31:0] id;
        if (stimulus.chance(2)) begin
          id = fresh_id();
          ids.push_back(id);
        end else begin
          id = ids[stimulus.below(ids.size())];
        end
        slots[s] = post(id, 24'(stimulus.range(1, 1000)));
      end
      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
    end

    while (beats_accepted < longint'(fill_beats) + 200)
      @(posedge clk);
    start_beats = beats_accepted;
    start_cycle = hacc_bench_pkg::cycle;
    repeat (window) @(posedge clk);
    rate = 4.0 * real'(beats_accepted - start_beats) / real'(hacc_bench_pkg::cycle - start_cycle);
    $display("FIGURE sustained_rate %0.3f", rate);
    if (pending.size() == 0)
      fail("the offered stream ran dry inside the measurement window");

    end_query();
    $display("workload: %0d IDs, %0d candidates", ids.size(), end_count(0));
  endtask

  task automatic test_random();
    logic [31:0] pool[$];
    int sizes[$] = '{6, 40, 200, 700, 1800};

    int crowded = stimulus.below(10);

    for (int q = 0; q < 10; q++) begin
      int beats = stimulus.range(20, 160);
      random_pool(pool, sizes[stimulus.below(sizes.size())]);
      valid_percent = stimulus.chance(50) ? 100 : stimulus.range(20, 90);
      ready_percent = stimulus.chance(40) ? 100 : stimulus.range(10, 90);

      // one query on one line per slice, which fills both spill banks
      if (q == crowded) begin
        for (int r = 2; r < HASH_ROWS; r++)
          write_register(REG_HASH_ROW0 + 8'(r), 32'd0);
        write_register(REG_PROBE_LIMIT, 32'(stimulus.range(1, 2)));
        random_pool(pool, stimulus.range(150, 300));
        beats = 300;
      end

      repeat (beats)
        send(random_beat(pool, q == crowded ? 2 : 4, q != crowded), stimulus.chance(85) ? 0 : stimulus.range(1, 8));
      end_query();
      // configuration between queries; narrow masks crowd the IDs onto a few lines
      case (stimulus.below(4))
        0: set_reset_hash();
        1: for (int r = 0; r < HASH_ROWS; r++)
             write_register(REG_HASH_ROW0 + 8'(r), stimulus.next());
        2: for (int r = 0; r < HASH_ROWS; r++)
             write_register(REG_HASH_ROW0 + 8'(r), (r < 2 || stimulus.chance(25)) ? 32'd1 << stimulus.below(32) : 32'd0);
        default: ;
      endcase
      write_register(REG_PROBE_LIMIT, 32'(stimulus.chance(40) ? 8 : (stimulus.chance(50) ? stimulus.range(1, 3) : stimulus.range(1, 128))));
      write_register(REG_MIN_SCORE, 32'(stimulus.chance(60) ? 1 : stimulus.range(1, 3000)));
    end
    valid_percent = 100;
    ready_percent = 100;
    settle();
  endtask

  task automatic test_test_mode();
    int waited;

    small_query(6);
    settle();

    // test mode on: the clk domains run on the phases, so nothing is checked
    @(negedge clk);
    checking = 1'b0;
    feat_check = 1'b0;
    driver_on = 1'b0;
    ready_percent = 0;
    test_mode = 1'b1;
    #20.0;
    hacc_bench_pkg::held_bank_edges = 0;
    hacc_bench_pkg::banks_held = 1'b1;

    // beats offered in capture reach the probes, whose banks stay unclocked
    offer_random = 1'b1;
    #400.0;
    offer_random = 1'b0;

    // the through-bus runs on the top's phase, so a held input reaches feat_out
    feat_hold = 1'b1;
    for (int n = 0; n < 8; n++) begin
      for (int w = 0; w < FEAT_BITS / 32; w++)
        feat_held[32*w +: 32] = stimulus.next();
      #40.0;
      if (feat_out !== feat_held)
        fail("feat_out does not follow a held feat_in in test mode");
    end
    feat_hold = 1'b0;

    scan_en = 1'b1;
    for (int n = 0; n < 20; n++) begin
      scan_in = {8'(stimulus.next()), stimulus.next()};
      #10.0;
    end
    scan_en = 1'b0;
    #40.0;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    #100.0;
    scan_en = 1'b1;
    #60.0;
    scan_en = 1'b0;
    scan_in = '0;
    #30.0;
    hacc_bench_pkg::banks_held = 1'b0;
    test_mode = 1'b0;
    if (hacc_bench_pkg::held_bank_edges != 0)
      fail($sformatf("%0d clock edges reached the table banks in test mode", hacc_bench_pkg::held_bank_edges));

    // back in functional mode, a full reset
    repeat (10) @(negedge clk);
    driver_on = 1'b1;
    ready_percent = 100;
    reset_clk_domain(8);
    checking = 1'b1;
    feat_check = 1'b1;
    wait_ready(1000, waited);
    read_all_registers();
    small_query(10);

    // Test mode begins while the slices clear after rst_n, and a reset of
    // the minimum 20 ns follows. Every domain must take it, so the slices
    // clear again on their phases and post_ready rises.
    reset_clk_domain(8);
    repeat (20) @(negedge clk);
    checking = 1'b0;
    feat_check = 1'b0;
    driver_on = 1'b0;
    ready_percent = 0;
    test_mode = 1'b1;
    #20.0;
    hacc_bench_pkg::held_bank_edges = 0;
    hacc_bench_pkg::banks_held = 1'b1;
    #80.0;
    rst_n = 1'b0;
    model.reset();
    #20.0;
    rst_n = 1'b1;
    waited = 0;
    while (!post_ready && waited < 400) begin
      #10.0;
      waited++;
    end
    if (!post_ready)
      fail("post_ready still low 4 us after a reset in test mode");
    else
      $display("post_ready rose %0d ns after a reset in test mode", 10 * waited);
    hacc_bench_pkg::banks_held = 1'b0;
    test_mode = 1'b0;
    if (hacc_bench_pkg::held_bank_edges != 0)
      fail($sformatf("%0d clock edges reached the table banks in test mode", hacc_bench_pkg::held_bank_edges));

    repeat (10) @(negedge clk);
    driver_on = 1'b1;
    ready_percent = 100;
    reset_clk_domain(8);
    checking = 1'b1;
    feat_check = 1'b1;
    wait_ready(1000, waited);
    small_query(6);
  endtask

  // start-up: both resets, then the run named by +test
  initial begin
    int waited;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(seed);
    pacing = new(seed + 1000);
    tap_random = new(seed + 2000);

    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(negedge clk);
    checking = 1'b1;
    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    feat_check = 1'b1;
    tap_idle(1);
    wait_ready(1000, waited);

    case (test_name)
      "basic": test_basic();
      "hazards": test_hazards();
      "spill": test_spill();
      "queries": test_queries();
      "resets": test_resets();
      "crossing_resets": test_crossing_resets();
      "mbist": test_mbist();
      "tap": test_tap();
      "workload": test_workload();
      "random": test_random();
      "test_mode": test_test_mode();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    settle(20);
    if (pending.size() != 0 || model.expected.size() != 0)
      fail("beats or responses outstanding at the end");
    finish_run();
  end

endmodule
