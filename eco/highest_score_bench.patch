diff --git a/tb/hacc_bench_pkg.sv b/tb/hacc_bench_pkg.sv
index 3109ab1..837fded 100644
--- a/tb/hacc_bench_pkg.sv
+++ b/tb/hacc_bench_pkg.sv
@@ -160,8 +160,23 @@ package hacc_bench_pkg;
     bank_notes.push_back(note);
   endfunction
 
+  // Sweep ends: the cycle of the edge that writes line 127 of each slice,
+  // the last line of a sweep or a clear. A slice loads its final beat on the
+  // edge before, so the drain merge takes that beat on this edge at the
+  // earliest. We take it from the bank-write notes, which the read-rule
+  // check turns on in every run, and not from a hook of its own in the
+  // register-file model, because gate-level simulation takes the model from
+  // the macro settings of the sign-off configuration, and that copy can be
+  // older than the bench.
+  localparam int SWEEP_SLICES = 4;
+  localparam int SWEEP_LAST_LINE = 127;
+
+  longint unsigned last_line_write[SWEEP_SLICES] = '{default: 0};
+
   function automatic void note_bank_write(int slice, int bank, int line, bit valid);
     bank_note_t note;
+    if (line == SWEEP_LAST_LINE && slice >= 0 && slice < SWEEP_SLICES)
+      last_line_write[slice] = cycle;
     note.write = 1'b1;
     note.slice = slice;
     note.bank = bank;
diff --git a/tb/hacc_tb.sv b/tb/hacc_tb.sv
index b8e509b..4e52b89 100644
--- a/tb/hacc_tb.sv
+++ b/tb/hacc_tb.sv
@@ -104,6 +104,7 @@ module hacc_tb;
   int candidates_checked = 0;
   int spilled_total = 0;
   int dropped_total = 0;
+  longint shortest_end_distance = -1;
 
   function automatic void finish_run();
     if (finished)
@@ -111,6 +112,9 @@ module hacc_tb;
     finished = 1'b1;
     $display("%s: %0d beats taken, %0d responses, %0d queries ended, %0d candidate slots checked, %0d spilled, %0d dropped",
              test_name, beats_accepted, responses_seen, ends_seen, candidates_checked, spilled_total, dropped_total);
+    if (ends_seen > 0)
+      $display("%s: end-of-query beats loaded %0d edges after the last table take at the least", test_name,
+               shortest_end_distance);
     $display("FIGURE cycles %0d", hacc_bench_pkg::cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -188,6 +192,40 @@ module hacc_tb;
   longint unsigned ready_fall_cycle = 0;
   bit ready_was_high = 1'b0;
 
+  // highest scores of the end-of-query beats, for the cases that know theirs
+  logic [30:0] highest_history[$];
+
+  // Distance from the last table take to the edge that loads the end-of-query
+  // beat, whose maximum must be final by then. The bench cannot see the
+  // take, so it bounds it from below: the merge takes a slice's final beat
+  // no earlier than the edge that writes its line 127 back, and each slice's
+  // no earlier than an edge after the slice before. When the merge is
+  // already waiting for the last slice with room in its buffer, as in the
+  // tap run's last-beat cases, the bound is the take itself.
+  localparam int TAKE_TO_END_EDGES = 3;
+
+  longint unsigned cand_load_cycle = 0;
+  bit cand_held = 1'b0;
+  longint unsigned previous_end_load = 0;
+  longint end_distance = 0;
+
+  function automatic void check_end_distance();
+    longint take_bound = 0;
+    for (int k = 0; k < SLICES; k++) begin
+      if (hacc_bench_pkg::last_line_write[k] <= previous_end_load)
+        fail($sformatf("slice %0d wrote no line 127 back before the end-of-query beat", k));
+      if (longint'(hacc_bench_pkg::last_line_write[k]) + SLICES - 1 - k > take_bound)
+        take_bound = longint'(hacc_bench_pkg::last_line_write[k]) + SLICES - 1 - k;
+    end
+    end_distance = longint'(cand_load_cycle) - take_bound;
+    if (end_distance < TAKE_TO_END_EDGES)
+      fail($sformatf("end-of-query beat loaded %0d edges after the last table take, at least %0d expected",
+                     end_distance, TAKE_TO_END_EDGES));
+    if (shortest_end_distance < 0 || end_distance < shortest_end_distance)
+      shortest_end_distance = end_distance;
+    previous_end_load = cand_load_cycle;
+  endfunction
+
   function automatic void take_output(logic [255:0] beat);
     expectation item;
     string faults[$];
@@ -204,6 +242,8 @@ module hacc_tb;
       if (item.kind == END_OF_QUERY) begin
         candidates_checked += candidates.size();
         accumulator::check_end(item, candidates, beat, faults);
+        highest_history.push_back(beat[94:64]);
+        check_end_distance();
         query_candidates = candidates;
         last_end_beat = beat;
         end_beat_cycle = hacc_bench_pkg::cycle;
@@ -254,6 +294,9 @@ module hacc_tb;
   endfunction
 
   always @(posedge clk) begin
+    if (cand_valid && !cand_held)
+      cand_load_cycle = hacc_bench_pkg::cycle - 1;
+    cand_held = cand_valid && !cand_ready;
     if (checking) begin
       if (!rst_n && (post_ready || cand_valid))
         fail($sformatf("post_ready %b and cand_valid %b while rst_n is low", post_ready, cand_valid));
@@ -1911,10 +1954,196 @@ module hacc_tb;
     end
   endtask
 
+  // Highest-score cases. They run on the clk side while the tap run's first
+  // scans take their course, draw from a random source of their own without
+  // touching used_ids, and leave the registers at their reset values, so
+  // that the rest of the run posts the same IDs on the same cycles.
+  random_source case_random;
+  bit case_ids[logic [31:0]];
+  bit highest_cases_done = 1'b0;
+  longint unsigned highest_cases_end = 0;
+
+  // an ID on a line under the plain hash
+  function automatic logic [31:0] case_id(int slice, int line);
+    logic [31:0] id;
+    do
+      id = (case_random.next() & 32'hFFFF_FE00) | 32'(line << 2) | 32'(slice);
+    while (case_ids.exists(id) || used_ids.exists(id));
+    case_ids[id] = 1'b1;
+    return id;
+  endfunction
+
+  function automatic logic [63:0] case_post(logic [31:0] id, logic [23:0] increment);
+    return posting_slot(id, increment, 8'(case_random.range(1, 254)));
+  endfunction
+
+  // postings in slot order, four to a beat
+  function automatic void case_posts(logic [31:0] ids[$], int unsigned increments[$]);
+    logic [63:0] slots[4];
+    for (int i = 0; i < ids.size(); i += 4) begin
+      for (int s = 0; s < 4; s++)
+        slots[s] = i + s < ids.size() ? case_post(ids[i + s], 24'(increments[i + s])) : '0;
+      send(beat_of(slots[0], slots[1], slots[2], slots[3]));
+    end
+  endfunction
+
+  function automatic void expect_highest(logic [30:0] score, string what, int back = 0);
+    logic [30:0] seen;
+    if (highest_history.size() <= back) begin
+      fail($sformatf("%s: no end-of-query beat", what));
+      return;
+    end
+    seen = highest_history[highest_history.size() - 1 - back];
+    if (seen != score)
+      fail($sformatf("%s: highest score %0d in the end-of-query beat, expected %0d", what, seen, score));
+  endfunction
+
+  // Line 127 of slice 3 holds the last beat of the sweep. The other slices
+  // hold lower scores, and the line's first six slots lower still, so that
+  // both entries of the last beat beat the maximum before it.
+  function automatic void last_beat_line(int entries, int unsigned last_scores[2], int unsigned below);
+    logic [31:0] ids[$];
+    int unsigned increments[$];
+    for (int slice = 0; slice < SLICES - 1; slice++) begin
+      ids.push_back(case_id(slice, 64 + slice));
+      increments.push_back(below - 1 - slice);
+    end
+    for (int k = 0; k < entries; k++) begin
+      ids.push_back(case_id(SLICES - 1, LINES - 1));
+      increments.push_back(k < 6 ? 10 * (k + 1) : last_scores[k - 6]);
+    end
+    case_posts(ids, increments);
+  endfunction
+
+  task automatic highest_score_cases();
+    logic [31:0] ids[$];
+    int unsigned increments[$];
+    logic [31:0] saturating;
+    logic [31:0] spiller;
+    int waited;
+
+    case_random = new(seed + 4000);
+
+    // first query after reset, reset hash: a sum beats a larger posting
+    ids = '{case_id(0, 0), case_id(0, 0), case_id(0, 0)};
+    send(beat_of(case_post(ids[0], 24'd700), case_post(ids[1], 24'd900), case_post(ids[0], 24'd250),
+                 case_post(ids[2], 24'd30)));
+    end_query();
+    expect_highest(950, "first query after reset");
+
+    // no table entry: zero increments only, then nothing at all
+    send(beat_of(case_post(case_id(1, 1), 24'd0), '0, case_post(case_id(2, 2), 24'd0), '0));
+    end_query();
+    expect_highest(0, "query of zero increments");
+    end_query();
+    expect_highest(0, "empty query");
+
+    // every entry below MIN_SCORE, one just below
+    set_plain_hash();
+    write_register(REG_MIN_SCORE, 32'd5000);
+    ids.delete();
+    increments.delete();
+    for (int k = 0; k < 12; k++) begin
+      ids.push_back(case_id(k % SLICES, case_random.below(LINES)));
+      increments.push_back(k == 7 ? 4999 : case_random.range(1, 4000));
+    end
+    case_posts(ids, increments);
+    end_query();
+    expect_highest(4999, "every entry below MIN_SCORE");
+    if (end_count(0) != 0)
+      fail($sformatf("every entry below MIN_SCORE: %0d candidates sent", end_count(0)));
+
+    // Highest score in the last beat of the last slice, its first entry the
+    // larger, above MIN_SCORE. A spilled posting of the line carries a larger
+    // increment, which must not count.
+    write_register(REG_MIN_SCORE, 32'd1);
+    write_register(REG_PROBE_LIMIT, 32'd1);
+    last_beat_line(8, '{2000, 1500}, 600);
+    spiller = case_id(SLICES - 1, LINES - 1);
+    send(beat_of(case_post(spiller, 24'hFF_FFFF), '0, '0, '0));
+    end_query();
+    expect_highest(2000, "last beat of the last slice, with a spill");
+    expect_spills(1, 0);
+
+    // The same with an empty spill buffer and the last beat below MIN_SCORE,
+    // which is the shortest way from the last take to the end-of-query beat:
+    // its second entry the larger, its first the larger, and a beat of one
+    // entry. Each is followed by a query with a lower maximum.
+    write_register(REG_PROBE_LIMIT, 32'd8);
+    write_register(REG_MIN_SCORE, 32'd100000);
+    for (int variant = 0; variant < 3; variant++) begin
+      int unsigned last_scores[2];
+      last_scores = variant == 0 ? '{500, 700} : '{800, 650};
+      last_beat_line(variant == 2 ? 7 : 8, last_scores, 450);
+      end_query();
+      expect_highest(variant == 0 ? 700 : 800, $sformatf("last beat below MIN_SCORE, variant %0d", variant));
+      if (end_distance != TAKE_TO_END_EDGES)
+        fail($sformatf("last beat below MIN_SCORE, variant %0d: end-of-query beat %0d edges after the last take, expected %0d",
+                       variant, end_distance, TAKE_TO_END_EDGES));
+      if (end_count(0) != 0)
+        fail($sformatf("last beat below MIN_SCORE, variant %0d: %0d candidates sent", variant, end_count(0)));
+      send(beat_of(case_post(case_id(0, 3), 24'd90), case_post(case_id(3, 126), 24'd40), '0, '0));
+      end_query();
+      expect_highest(90, $sformatf("query after the last-beat variant %0d", variant));
+    end
+    write_register(REG_MIN_SCORE, 32'd1);
+
+    // a saturated entry, with a lower one in the last slice's last line
+    saturating = case_id(1, 40);
+    for (int n = 0; n < 33; n++)
+      send(beat_of(case_post(saturating, 24'hFF_FFFF), case_post(saturating, 24'hFF_FFFF),
+                   case_post(saturating, 24'hFF_FFFF), case_post(saturating, 24'hFF_FFFF)));
+    send(beat_of(case_post(case_id(SLICES - 1, LINES - 1), 24'hFF_FFFF), '0, '0, '0));
+    end_query();
+    expect_highest(31'h7FFF_FFFF, "saturated entry");
+
+    // Reset in mid-drain, once slice 0's high scores have been taken. The
+    // query right after it has a lower maximum.
+    ids.delete();
+    increments.delete();
+    for (int k = 0; k < 64; k++) begin
+      ids.push_back(case_id(k % SLICES, k / SLICES));
+      increments.push_back(k % SLICES == 0 ? 60000 + k : case_random.range(1000, 5000));
+    end
+    case_posts(ids, increments);
+    send(beat_of(command(OP_END_QUERY, 8'h00)));
+    while (candidates.size() < 8)
+      @(posedge clk);
+    repeat (3) @(posedge clk);
+    reset_clk_domain(8);
+    wait_ready(1000, waited);
+    ids = '{case_id(2, 0), case_id(0, 0)};
+    send(beat_of(case_post(ids[0], 24'd300), case_post(ids[1], 24'd200), case_post(ids[0], 24'd5), '0));
+    end_query();
+    expect_highest(305, "query after a reset in mid-drain");
+
+    // two queries in a row, the second behind END_QUERY in one beat
+    ids = '{case_id(0, 0), case_id(1, 0), case_id(2, 0), case_id(3, 0)};
+    send(beat_of(case_post(ids[0], 24'd900), case_post(ids[1], 24'd400), command(OP_END_QUERY, 8'h00),
+                 case_post(ids[2], 24'd50)));
+    send(beat_of(case_post(ids[3], 24'd60), '0, '0, '0));
+    end_query();
+    expect_highest(900, "first of two queries in a row", 1);
+    expect_highest(60, "second of two queries in a row");
+
+    highest_cases_done = 1'b1;
+    highest_cases_end = hacc_bench_pkg::cycle;
+  endtask
+
   task automatic test_tap();
     logic [3:0] captured;
     logic [63:0] data;
     logic [3:0] codes[$] = '{4'b0010, 4'b1000, 4'b1001, 4'b1111, 4'b0000, 4'b0101, 4'b1110, 4'b0011};
+    string random_state;
+
+    // The register-file model takes the data of a read that meets a write
+    // from the simulator's random generator, which shuffle() also draws from.
+    // We put the generator back after the cases, so that their traffic leaves
+    // the order of the last query as it was.
+    random_state = process::self().get_randstate();
+    fork
+      highest_score_cases();
+    join_none
 
     // after trst_n, IDCODE is selected
     pulse_trst();
@@ -1964,6 +2193,12 @@ module hacc_tb;
     tap_abort = 1'b0;
     tap_check_idcode("after trst_n in an instruction scan");
 
+    if (!highest_cases_done)
+      fail("the highest-score cases outlasted the TAP scans, which moves the tap run's cycle count");
+    wait (highest_cases_done);
+    process::self().set_randstate(random_state);
+    $display("tap: highest-score cases done in cycle %0d, TAP scans in cycle %0d", highest_cases_end,
+             hacc_bench_pkg::cycle);
     tap_capture_edge();
     small_query(6);
   endtask
