// Reference model of the score accumulator as seen at its ports
package hacc_model;

  import hacc_pkg::*;

  localparam logic [30:0] SCORE_MAX = 31'h7FFF_FFFF;
  localparam int SPILL_CAPACITY = 2 * SPILL_WORDS;

  typedef enum int {RESPONSE, END_OF_QUERY} expect_kind_t;

  // one ID within a query
  class id_record;
    logic [31:0] id;
    int slice;
    int line;
    int postings;
    longint unsigned sum;
    int unsigned increments[$];

    function logic [30:0] score();
      if (sum > longint'(SCORE_MAX))
        return SCORE_MAX;
      return 31'(sum);
    endfunction
  endclass

  class query_record;
    id_record ids[logic [31:0]];
    int postings;
    int probe_limit;

    // SPILLED and DROPPED read in mid-query, held to the final counts
    int unsigned spilled_reads[$];
    int unsigned dropped_reads[$];

    function new(int limit);
      postings = 0;
      probe_limit = limit;
    endfunction
  endclass

  // one response beat on cand_*, with the candidates ahead of it for END_QUERY
  class expectation;
    expect_kind_t kind;
    logic [255:0] beat;
    logic [3:0] other_status;
    bit loose_spilled;
    bit loose_dropped;
    int unsigned read_bound;
    query_record query;
    logic [30:0] min_score;

    function new(query_record owner);
      kind = RESPONSE;
      beat = '0;
      other_status = 4'hF;
      loose_spilled = 1'b0;
      loose_dropped = 1'b0;
      read_bound = 0;
      query = owner;
      min_score = '0;
    endfunction
  endclass

  class accumulator;
    logic [31:0] hash_row[HASH_ROWS];
    int probe_limit;
    logic [30:0] min_score;
    bit query_active;
    query_record query;
    expectation expected[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < HASH_ROWS; r++)
        hash_row[r] = HASH_ROW_RESET[r];
      probe_limit = int'(PROBE_LIMIT_RESET);
      min_score = MIN_SCORE_RESET;
      query_active = 1'b0;
      query = new(probe_limit);
      expected.delete();
    endfunction

    function logic [8:0] hash(logic [31:0] id);
      logic [8:0] bits;
      for (int r = 0; r < HASH_ROWS; r++)
        bits[r] = ^(id & hash_row[r]);
      return bits;
    endfunction

    function int slice_of(logic [31:0] id);
      logic [8:0] bits = hash(id);
      return int'(bits[1:0]);
    endfunction

    function int line_of(logic [31:0] id);
      logic [8:0] bits = hash(id);
      return int'(bits[8:2]);
    endfunction

    // slots of one accepted beat, in slot order
    function void take_beat(logic [255:0] beat);
      for (int s = 0; s < 4; s++)
        take_slot(beat[64*s +: 64]);
    endfunction

    function void take_slot(logic [63:0] slot);
      if (slot[7:0] == TAG_EMPTY)
        return;
      if (slot[7:0] == TAG_COMMAND)
        command(slot);
      else
        posting(slot[63:32], slot[31:8]);
    endfunction

    function void posting(logic [31:0] id, logic [23:0] increment);
      id_record entry;
      logic [8:0] bits;

      if (increment == 0)
        return;

      if (!query_active) begin
        query_active = 1'b1;
        query.probe_limit = probe_limit;
      end

      if (!query.ids.exists(id)) begin
        entry = new();
        entry.id = id;
        bits = hash(id);
        entry.slice = int'(bits[1:0]);
        entry.line = int'(bits[8:2]);
        entry.postings = 0;
        entry.sum = 0;
        query.ids[id] = entry;
      end

      entry = query.ids[id];
      entry.postings++;
      entry.sum += longint'(increment);
      entry.increments.push_back(int'(increment));
      query.postings++;
    endfunction

    function void command(logic [63:0] slot);
      logic [31:0] data = slot[63:32];
      logic [3:0] opcode = slot[31:28];
      logic [7:0] address = slot[23:16];
      logic [7:0] number = slot[15:8];
      logic [3:0] status = STATUS_OK;
      logic [31:0] read_data = '0;
      expectation item = new(query);

      case (opcode)
        OP_WRITE: status = write_register(address, data, item);
        OP_READ: status = read_register(address, read_data, item);
        OP_END_QUERY: begin
          item.kind = END_OF_QUERY;
          item.min_score = min_score;
          query_active = 1'b0;
          query = new(probe_limit);
        end
        default: status = STATUS_INVALID;
      endcase

      if (item.other_status == 4'hF)
        item.other_status = status;
      item.beat = '0;
      item.beat[63:0] = {opcode, status, address, number, 39'b0, 1'b1};
      if (opcode == OP_READ)
        item.beat[127:96] = read_data;
      expected.push_back(item);
    endfunction

    function logic [3:0] write_register(logic [7:0] address, logic [31:0] data, expectation item);
      bit in_range;

      if (address >= REG_HASH_ROW0 && address <= REG_HASH_ROW8) begin
        if (query_active)
          return STATUS_REFUSED;
        hash_row[address - REG_HASH_ROW0] = data;
        return STATUS_OK;
      end

      // A write of an out-of-range limit in mid-query breaks both rules, and
      // either answer is taken.
      if (address == REG_PROBE_LIMIT) begin
        in_range = data >= 1 && data <= 128;
        if (query_active) begin
          if (!in_range)
            item.other_status = STATUS_INVALID;
          return STATUS_REFUSED;
        end
        if (!in_range)
          return STATUS_INVALID;
        probe_limit = int'(data);
        return STATUS_OK;
      end

      if (address == REG_MIN_SCORE) begin
        min_score = data[30:0];
        return STATUS_OK;
      end

      return STATUS_INVALID;
    endfunction

    function logic [3:0] read_register(logic [7:0] address, output logic [31:0] data, input expectation item);
      data = '0;
      item.read_bound = query.postings;
      if (address >= REG_HASH_ROW0 && address <= REG_HASH_ROW8) begin
        data = hash_row[address - REG_HASH_ROW0];
        return STATUS_OK;
      end
      case (address)
        REG_ID: data = BLOCK_ID;
        REG_PROBE_LIMIT: data = probe_limit;
        REG_MIN_SCORE: data = {1'b0, min_score};
        REG_STATUS: data = {31'b0, query_active};
        REG_POSTINGS: data = query.postings;
        REG_SPILLED: item.loose_spilled = any_may_spill(query);
        REG_DROPPED: item.loose_dropped = query.postings > SPILL_CAPACITY && any_may_spill(query);
        default: return STATUS_INVALID;
      endcase
      return STATUS_OK;
    endfunction

    // Table entries are never removed within a query, so an ID can spill only
    // when its probe window holds PROBE_WIDTH * limit other IDs that stay in
    // the table. Those IDs have their home lines within limit - 1 lines of its
    // own, on either side.
    static function void count_homes(query_record record, bit occupant[logic [31:0]], ref int homes[4][LINES]);
      foreach (homes[s, l])
        homes[s][l] = 0;
      foreach (occupant[id])
        homes[record.ids[id].slice][record.ids[id].line]++;
    endfunction

    static function bit window_can_fill(query_record record, id_record entry, bit self_counted, ref int homes[4][LINES]);
      int reach = record.probe_limit - 1;
      int others = 0;

      if (reach >= LINES / 2) begin
        for (int l = 0; l < LINES; l++)
          others += homes[entry.slice][l];
      end else begin
        for (int d = -reach; d <= reach; d++)
          others += homes[entry.slice][(entry.line + d + LINES) % LINES];
      end
      if (self_counted)
        others--;
      return others >= PROBE_WIDTH * record.probe_limit;
    endfunction

    static function bit any_may_spill(query_record record);
      bit everyone[logic [31:0]];
      int homes[4][LINES];

      foreach (record.ids[id])
        everyone[id] = 1'b1;
      count_homes(record, everyone, homes);
      foreach (record.ids[id])
        if (window_can_fill(record, record.ids[id], 1'b1, homes))
          return 1'b1;
      return 1'b0;
    endfunction

    // Checks the candidates of one query and its end-of-query beat. Which IDs
    // spill can depend on timing, so every outcome that the rules allow is
    // taken and the faults found are appended.
    static function void check_end(expectation item, logic [63:0] candidates[$], logic [255:0] beat,
                                   ref string faults[$]);
      query_record record;
      int unsigned sent;
      int unsigned accepted;
      int unsigned spilled;
      int unsigned dropped_count;
      logic [30:0] table_score[logic [31:0]];
      int partial_count[logic [31:0]];
      int partial_total;
      bit occupant[logic [31:0]];
      int homes[4][LINES];
      // fewest and most postings that the candidates leave as dropped; an
      // array, because Verilator 5.046 folded scalars written only inside a
      // foreach over an associative array to their value before the loop
      int dropped[2];
      logic [31:0] id;
      id_record entry;
      bit in_table;
      bit has_partial;
      bit spilled_here;

      record = item.query;
      sent = beat[127:96];
      accepted = beat[191:160];
      spilled = beat[159:128];
      dropped_count = beat[255:224];
      partial_total = 0;
      dropped = '{0, 0};

      if (beat[63:0] !== item.beat[63:0])
        faults.push_back($sformatf("end-of-query slot 0 %h, expected %h", beat[63:0], item.beat[63:0]));
      if (beat[95:64] != 0 || beat[223:192] != 0)
        faults.push_back($sformatf("end-of-query beat has nonzero reserved bits: %h", beat));
      if (sent != candidates.size())
        faults.push_back($sformatf("end-of-query counts %0d candidate slots, %0d were received", sent, candidates.size()));
      if (accepted != record.postings)
        faults.push_back($sformatf("end-of-query counts %0d postings, the query had %0d", accepted, record.postings));

      // sort the candidates by ID
      foreach (candidates[c]) begin
        id = candidates[c][63:32];
        if (!record.ids.exists(id)) begin
          faults.push_back($sformatf("candidate %h for ID %h, which had no posting in the query", candidates[c], id));
          continue;
        end
        if (!candidates[c][0]) begin
          if (table_score.exists(id))
            faults.push_back($sformatf("ID %h sent twice from the table", id));
          table_score[id] = candidates[c][31:1];
        end else begin
          if (!partial_count.exists(id))
            partial_count[id] = 0;
          partial_count[id] = partial_count[id] + 1;
          partial_total++;
        end
      end

      // partial slots of one ID must be a part of its increments, value by value
      foreach (partial_count[spilled_id]) begin
        int unsigned remaining[int unsigned];
        int unsigned value;
        entry = record.ids[spilled_id];
        foreach (entry.increments[i])
          if (remaining.exists(entry.increments[i]))
            remaining[entry.increments[i]] = remaining[entry.increments[i]] + 1;
          else
            remaining[entry.increments[i]] = 1;
        foreach (candidates[c]) begin
          if (!candidates[c][0] || candidates[c][63:32] != spilled_id)
            continue;
          value = int'(candidates[c][31:1]);
          if (remaining.exists(value) && remaining[value] > 0)
            remaining[value] = remaining[value] - 1;
          else
            faults.push_back($sformatf("partial slot of ID %h with score %0d, which matches no posting of it", spilled_id, value));
        end
        if (partial_count[spilled_id] > entry.postings)
          faults.push_back($sformatf("ID %h has %0d partial slots for %0d postings", spilled_id, partial_count[spilled_id], entry.postings));
      end

      // each ID lands in the table or spills, never both
      foreach (record.ids[entry_id]) begin
        entry = record.ids[entry_id];
        in_table = table_score.exists(entry_id);
        has_partial = partial_count.exists(entry_id);

        if (in_table && has_partial)
          faults.push_back($sformatf("ID %h has a table candidate and %0d partial slots", entry_id, partial_count[entry_id]));
        if (in_table) begin
          if (table_score[entry_id] != entry.score())
            faults.push_back($sformatf("ID %h scored %0d, expected %0d from %0d postings", entry_id, table_score[entry_id],
                                       entry.score(), entry.postings));
          if (entry.score() < item.min_score)
            faults.push_back($sformatf("ID %h sent with score %0d below the minimum %0d", entry_id, entry.score(), item.min_score));
        end

        if (has_partial)
          dropped[0] = dropped[0] + entry.postings - partial_count[entry_id];
        else if (!in_table && entry.score() >= item.min_score)
          dropped[0] = dropped[0] + entry.postings;
        else if (!in_table)
          dropped[1] = dropped[1] + entry.postings;

        if (in_table || (!has_partial && entry.score() < item.min_score))
          occupant[entry_id] = 1'b1;
      end
      dropped[1] = dropped[1] + dropped[0];

      // spilled IDs need a window that could be full
      count_homes(record, occupant, homes);
      foreach (record.ids[entry_id]) begin
        spilled_here = partial_count.exists(entry_id) || (!table_score.exists(entry_id) && record.ids[entry_id].score() >= item.min_score);
        if (spilled_here && !window_can_fill(record, record.ids[entry_id], 1'b0, homes))
          faults.push_back($sformatf("ID %h (slice %0d, line %0d) spilled although its window of %0d lines cannot be full",
                                     entry_id, record.ids[entry_id].slice, record.ids[entry_id].line, record.probe_limit));
      end

      // counts
      if (spilled != partial_total)
        faults.push_back($sformatf("end-of-query counts %0d spilled, %0d partial slots were sent", spilled, partial_total));
      if (spilled > SPILL_CAPACITY)
        faults.push_back($sformatf("end-of-query counts %0d spilled, more than the buffer holds", spilled));
      if (dropped_count > 0 && spilled != SPILL_CAPACITY)
        faults.push_back($sformatf("%0d postings dropped while the spill buffer held only %0d", dropped_count, spilled));
      if (int'(dropped_count) < dropped[0] || int'(dropped_count) > dropped[1])
        faults.push_back($sformatf("end-of-query counts %0d dropped, the candidates allow %0d to %0d",
                                   dropped_count, dropped[0], dropped[1]));

      // mid-query reads rise and stay within the final counts
      foreach (record.spilled_reads[r])
        if (record.spilled_reads[r] > spilled || (r > 0 && record.spilled_reads[r] < record.spilled_reads[r-1]))
          faults.push_back($sformatf("SPILLED read %0d in mid-query, final count %0d", record.spilled_reads[r], spilled));
      foreach (record.dropped_reads[r])
        if (record.dropped_reads[r] > dropped_count || (r > 0 && record.dropped_reads[r] < record.dropped_reads[r-1]))
          faults.push_back($sformatf("DROPPED read %0d in mid-query, final count %0d", record.dropped_reads[r], dropped_count));
    endfunction

    // Checks a response beat other than end-of-query
    static function void check_response(expectation item, logic [255:0] beat, ref string faults[$]);
      logic [255:0] expected = item.beat;
      logic [255:0] seen = beat;
      int unsigned data = beat[127:96];

      if (item.loose_spilled || item.loose_dropped) begin
        if (data > item.read_bound)
          faults.push_back($sformatf("spill count read %0d with only %0d postings in the query", data, item.read_bound));
        if (item.loose_spilled)
          item.query.spilled_reads.push_back(data);
        else
          item.query.dropped_reads.push_back(data);
        expected[127:96] = '0;
        seen[127:96] = '0;
      end
      if (seen[59:56] == item.other_status)
        seen[59:56] = expected[59:56];
      if (seen !== expected)
        faults.push_back($sformatf("response %h, expected %h", beat, item.beat));
    endfunction
  endclass

endpackage
