diff --git a/model/hacc_model.sv b/model/hacc_model.sv
index 13d93c9..1bb0f0d 100644
--- a/model/hacc_model.sv
+++ b/model/hacc_model.sv
@@ -293,6 +293,13 @@ package hacc_model;
       bit in_table;
       bit has_partial;
       bit spilled_here;
+      // scores of IDs that are in the table, and of IDs below the minimum
+      // that are in the table unless all their postings were dropped
+      logic [30:0] table_held[$];
+      logic [30:0] table_maybe[$];
+      logic [30:0] highest;
+      logic [30:0] highest_floor;
+      bit highest_found;
 
       record = item.query;
       sent = beat[127:96];
@@ -304,7 +311,8 @@ package hacc_model;
 
       if (beat[63:0] !== item.beat[63:0])
         faults.push_back($sformatf("end-of-query slot 0 %h, expected %h", beat[63:0], item.beat[63:0]));
-      if (beat[95:64] != 0 || beat[223:192] != 0)
+      highest = beat[94:64];
+      if (beat[95] || beat[223:192] != 0)
         faults.push_back($sformatf("end-of-query beat has nonzero reserved bits: %h", beat));
       if (sent != candidates.size())
         faults.push_back($sformatf("end-of-query counts %0d candidate slots, %0d were received", sent, candidates.size()));
@@ -378,9 +386,28 @@ package hacc_model;
 
         if (in_table || (!has_partial && entry.score() < item.min_score))
           occupant[entry_id] = 1'b1;
+
+        if (in_table || (!has_partial && entry.score() < item.min_score && entry.postings > int'(dropped_count)))
+          table_held.push_back(entry.score());
+        else if (!has_partial && entry.score() < item.min_score)
+          table_maybe.push_back(entry.score());
       end
       dropped[1] = dropped[1] + dropped[0];
 
+      // highest table score, from the entries that must be in the table or
+      // from one that may be
+      highest_floor = '0;
+      foreach (table_held[h])
+        if (table_held[h] > highest_floor)
+          highest_floor = table_held[h];
+      highest_found = highest == highest_floor;
+      foreach (table_maybe[m])
+        if (highest > highest_floor && highest == table_maybe[m])
+          highest_found = 1'b1;
+      if (!highest_found)
+        faults.push_back($sformatf("end-of-query highest table score %0d, expected %0d%s", highest, highest_floor,
+                                   table_maybe.size() > 0 ? " or the score of an ID that may have been dropped" : ""));
+
       // spilled IDs need a window that could be full
       count_homes(record, occupant, homes);
       foreach (record.ids[entry_id]) begin
diff --git a/rtl/hacc_drain.sv b/rtl/hacc_drain.sv
index cf2ed14..5e17bd5 100644
--- a/rtl/hacc_drain.sv
+++ b/rtl/hacc_drain.sv
@@ -3,7 +3,8 @@
 // pack the rest into a buffer of six, from which full beats of four go to the
 // candidate register. The spill buffer follows as partial candidates, and a
 // last beat with empty slots flushes the buffer. The candidate register also
-// carries the responses, with the end-of-query beat last of all.
+// carries the responses, with the end-of-query beat last of all, which gets
+// the highest table score of the query on its way in.
 module hacc_drain
   import hacc_pkg::*;
 (
@@ -82,6 +83,55 @@ module hacc_drain
     end
   end
 
+  // highest table score, filtered or not
+  logic [1:0]                  entry_valid;
+  logic [1:0][SCORE_BITS-1:0]  entry_score;
+  logic                        first_larger;
+  logic [SCORE_BITS-1:0]       larger_score;
+  logic                        clear_highest;
+  logic                        raise_highest;
+  logic                        larger_valid_q;
+  logic [SCORE_BITS-1:0]       larger_q;
+  logic [SCORE_BITS-1:0]       highest_q;
+
+  always_comb begin
+    for (int i = 0; i < 2; i++) begin
+      entry_valid[i] = table_beat[ENTRY_BITS*i + 63];
+      entry_score[i] = table_beat[ENTRY_BITS*i + 32 +: SCORE_BITS];
+    end
+  end
+
+  assign first_larger = entry_valid[0] && (!entry_valid[1] || entry_score[0] >= entry_score[1]);
+  assign larger_score = first_larger ? entry_score[0] : entry_score[1];
+  assign clear_highest = !rst_n || end_taken;
+
+  // The larger score of a beat is registered on the take and joins the
+  // maximum one edge later, so that neither edge sees two compares in a row.
+  // These registers hold by their enables and not by clock gates, so that
+  // they clock with the drain's other registers.
+  always_ff @(posedge clk) begin
+    if (clear_highest)
+      larger_q <= '0;
+    else if (table_take)
+      larger_q <= larger_score;
+  end
+
+  assign raise_highest = larger_valid_q && larger_q > highest_q;
+
+  always_ff @(posedge clk) begin
+    if (clear_highest)
+      highest_q <= '0;
+    else if (raise_highest)
+      highest_q <= larger_q;
+  end
+
+  always_ff @(posedge clk) begin
+    if (clear_highest)
+      larger_valid_q <= 1'b0;
+    else
+      larger_valid_q <= table_take && entry_valid != '0;
+  end
+
   // spill entries
   logic spill_take;
 
@@ -220,7 +270,15 @@ module hacc_drain
   logic                load_response;
   logic                cand_clk;
   logic [SLOTS*64-1:0] candidate_beat;
-
+  logic [SLOTS*64-1:0] response_word;
+
+  // The end-of-query beat is loaded three edges after the last table take
+  // at the earliest, when the spill buffer is empty and nothing is left to
+  // pack: the readout ends at the first edge, the flush ends and the
+  // response buffer fills at the second, and the candidate register loads
+  // the beat at the third. The larger score has joined highest_q at the
+  // first, so the beat needs no wait of its own; the bench asserts the
+  // distance.
   assign load_response = !load_candidates && response_valid && !cand_valid_q;
 
   always_comb begin
@@ -250,8 +308,14 @@ module hacc_drain
     .gated_clk(cand_clk)
   );
 
+  always_comb begin
+    response_word = response_beat;
+    if (response_end)
+      response_word[64 +: SCORE_BITS] = highest_q;
+  end
+
   always_ff @(posedge cand_clk) begin
-    cand_q <= response_valid ? response_beat : candidate_beat;
+    cand_q <= response_valid ? response_word : candidate_beat;
   end
 
   assign cand_valid = cand_valid_q && rst_n;
