// Read rule of the table banks, checked at every bank read of every run
package hacc_read_rule_pkg;

  import hacc_pkg::*;

  localparam int FIRST_BANKS = 5;
  localparam logic [PROBE_WIDTH-1:0] SHALLOW_READ = PROBE_WIDTH'((1 << FIRST_BANKS) - 1);
  localparam logic [PROBE_WIDTH-1:0] WHOLE_LINE = '1;

  // line states, as the bank writes since reset give them
  localparam byte UNKNOWN = 0;
  localparam byte SHALLOW = 1;
  localparam byte DEEP = 2;

  byte lines[SLICES][LINES] = '{default: '{default: UNKNOWN}};

  // bank edges of the current cycle
  logic [PROBE_WIDTH-1:0] read_banks[SLICES] = '{default: '0};
  int                     read_line[SLICES][PROBE_WIDTH] = '{default: '{default: 0}};
  real                    read_time[SLICES] = '{default: 0.0};
  logic [PROBE_WIDTH-1:0] write_banks[SLICES] = '{default: '0};
  logic [PROBE_WIDTH-1:0] write_valid[SLICES] = '{default: '0};
  int                     write_line[SLICES][PROBE_WIDTH] = '{default: '{default: 0}};

  // Whole-line reads not told apart yet, counted by line. Every write
  // settles them first, so a line's state stays as it was at their reads.
  int  pending_count[SLICES] = '{default: 0};
  int  pending_line[SLICES][LINES] = '{default: '{default: 0}};
  int  pending_reads[SLICES][LINES] = '{default: '{default: 0}};
  real pending_time[SLICES][LINES] = '{default: '{default: 0.0}};

  // banks found
  bit banks_seen[SLICES][PROBE_WIDTH] = '{default: '{default: 1'b0}};
  int banks_found = 0;

  // tallies
  longint unsigned shallow_probes = 0;
  longint unsigned deep_probes = 0;
  longint unsigned owner_reads = 0;
  longint unsigned open_reads = 0;
  longint unsigned probe_writes = 0;
  bit              was_running = 1'b0;

  function automatic void add_bank(hacc_bench_pkg::bank_place_t place);
    if (place.slice < 0 || place.slice >= SLICES || place.bank < 0 || place.bank >= PROBE_WIDTH) begin
      $error("read rule: no slice and bank number in %s", place.path);
      return;
    end
    if (banks_seen[place.slice][place.bank]) begin
      $error("read rule: slice %0d bank %0d found twice, again at %s", place.slice, place.bank, place.path);
      return;
    end
    banks_seen[place.slice][place.bank] = 1'b1;
    banks_found++;
  endfunction

  function automatic void note_read(int slice, int bank, int line, real at);
    if (read_banks[slice] == '0)
      read_time[slice] = at;
    read_banks[slice][bank] = 1'b1;
    read_line[slice][bank] = line;
  endfunction

  function automatic void note_write(int slice, int bank, int line, bit valid);
    write_banks[slice][bank] = 1'b1;
    write_valid[slice][bank] = valid;
    write_line[slice][bank] = line;
  endfunction

  function automatic string bank_list(logic [PROBE_WIDTH-1:0] banks);
    string list = "";
    for (int bank = 0; bank < PROBE_WIDTH; bank++)
      if (banks[bank])
        list = {list, list.len() > 0 ? " " : "", $sformatf("%0d", bank)};
    return list;
  endfunction

  function automatic int first_bank(logic [PROBE_WIDTH-1:0] banks);
    for (int bank = 0; bank < PROBE_WIDTH; bank++)
      if (banks[bank])
        return bank;
    return -1;
  endfunction

  function automatic void judge_probe(int slice, int line, byte state, logic [PROBE_WIDTH-1:0] banks, real at,
                                      int reads = 1);
    logic [PROBE_WIDTH-1:0] needed;
    if (state == SHALLOW)
      needed = SHALLOW_READ;
    else if (state == DEEP)
      needed = WHOLE_LINE;
    else begin
      $error("read rule: slice %0d line %0d bank %0d at %0.3f ns: probe read of a line that no sweep or clear has written empty since reset",
             slice, line, first_bank(banks), at);
      return;
    end
    if (banks & ~needed)
      $error("read rule: slice %0d line %0d bank %0d at %0.3f ns: probe reads banks %s, but the line has held nothing in slots 5 to 7 since its last sweep or clear",
             slice, line, first_bank(banks & ~needed), at, bank_list(banks & ~needed));
    if (needed & ~banks)
      $error("read rule: slice %0d line %0d bank %0d at %0.3f ns: probe leaves banks %s unread, which the line needs",
             slice, line, first_bank(needed & ~banks), at, bank_list(needed & ~banks));
    if (state == DEEP)
      deep_probes += reads;
    else
      shallow_probes += reads;
  endfunction

  // The drain sweep, the table clear and MBIST read all eight banks, as
  // does a probe of a deep line, so a whole-line read waits until the next
  // cycle that writes the slice's banks. A probe writes one bank, while the
  // sweep writes every line it read, the clear every line and MBIST all
  // eight banks at once, and none of them overlaps probes. A whole-line
  // write therefore marks the reads before it as the sweep's, the clear's
  // or MBIST's, and any other write marks them as probes.
  function automatic void settle(int slice, bit by_owner);
    int line;
    for (int entry = 0; entry < pending_count[slice]; entry++) begin
      line = pending_line[slice][entry];
      if (by_owner)
        owner_reads += pending_reads[slice][line];
      else
        judge_probe(slice, line, lines[slice][line], WHOLE_LINE, pending_time[slice][line],
                    pending_reads[slice][line]);
      pending_reads[slice][line] = 0;
    end
    pending_count[slice] = 0;
  endfunction

  function automatic void hold_read(int slice, int line, real at);
    if (pending_reads[slice][line] == 0) begin
      pending_line[slice][pending_count[slice]] = line;
      pending_time[slice][line] = at;
      pending_count[slice]++;
    end
    pending_reads[slice][line]++;
  endfunction

  function automatic void drop_pending(int slice);
    int line;
    for (int entry = 0; entry < pending_count[slice]; entry++) begin
      line = pending_line[slice][entry];
      open_reads += pending_reads[slice][line];
      pending_reads[slice][line] = 0;
    end
    pending_count[slice] = 0;
  endfunction

  function automatic void close_slice(int slice);
    int line;
    logic [PROBE_WIDTH-1:0] banks;

    // reads before this cycle's writes
    if (write_banks[slice] != '0)
      settle(slice, write_banks[slice] == WHOLE_LINE);

    // this cycle's reads
    banks = read_banks[slice];
    if (banks != '0) begin
      line = read_line[slice][first_bank(banks)];
      for (int bank = 0; bank < PROBE_WIDTH; bank++)
        if (banks[bank] && read_line[slice][bank] != line)
          $error("read rule: slice %0d line %0d bank %0d at %0.3f ns: bank reads line %0d in the same cycle",
                 slice, line, bank, read_time[slice], read_line[slice][bank]);
      if (banks == SHALLOW_READ)
        judge_probe(slice, line, lines[slice][line], banks, read_time[slice]);
      else if (banks == WHOLE_LINE)
        hold_read(slice, line, read_time[slice]);
      else
        $error("read rule: slice %0d line %0d bank %0d at %0.3f ns: banks %s read together, neither banks 0 to 4 nor all eight",
               slice, line, first_bank(banks), read_time[slice], bank_list(banks));
    end

    // flags as the writes leave them
    banks = write_banks[slice];
    if (banks == WHOLE_LINE) begin
      if (write_valid[slice] == '0)
        lines[slice][write_line[slice][0]] = SHALLOW;
    end else if (banks != '0) begin
      for (int bank = 0; bank < PROBE_WIDTH; bank++) begin
        if (!banks[bank] || !write_valid[slice][bank])
          continue;
        probe_writes++;
        line = write_line[slice][bank];
        if (bank >= FIRST_BANKS && lines[slice][line] == SHALLOW)
          lines[slice][line] = DEEP;
      end
    end

    read_banks[slice] = '0;
    write_banks[slice] = '0;
    write_valid[slice] = '0;
  endfunction

  // Banks added and bank edges noted since the last call. The notes of a
  // model with no slice and bank number are dropped, since add_bank has
  // already failed the run for it.
  int banks_taken = 0;

  function automatic void take_notes();
    hacc_bench_pkg::bank_note_t note;
    while (banks_taken < hacc_bench_pkg::bank_places.size()) begin
      add_bank(hacc_bench_pkg::bank_places[banks_taken]);
      banks_taken++;
    end
    while (hacc_bench_pkg::bank_notes.size() > 0) begin
      note = hacc_bench_pkg::bank_notes.pop_front();
      if (note.slice < 0 || note.slice >= SLICES || note.bank < 0 || note.bank >= PROBE_WIDTH)
        continue;
      if (note.write)
        note_write(note.slice, note.bank, note.line, note.valid);
      else
        note_read(note.slice, note.bank, note.line, note.at);
    end
  endfunction

  // Called once a cycle, after every bank edge of the cycle. Reset and test
  // mode leave the flags unknown until the clear that follows them.
  function automatic void close_cycle(bit running);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (running) begin
        if (read_banks[slice] != '0 || write_banks[slice] != '0)
          close_slice(slice);
        continue;
      end
      drop_pending(slice);
      read_banks[slice] = '0;
      write_banks[slice] = '0;
      write_valid[slice] = '0;
      if (was_running)
        for (int line = 0; line < LINES; line++)
          lines[slice][line] = UNKNOWN;
    end
    was_running = running;
  endfunction

  function automatic void report();
    for (int slice = 0; slice < SLICES; slice++)
      drop_pending(slice);
    $display("read rule: %0d probe reads judged (%0d of lines with slots 5 to 7 in use), %0d sweep, clear and MBIST reads, %0d whole-line reads left undecided, %0d banks",
             shallow_probes + deep_probes, deep_probes, owner_reads, open_reads, banks_found);
    if (banks_found != SLICES * PROBE_WIDTH)
      $error("read rule: %0d table banks found, not %0d", banks_found, SLICES * PROBE_WIDTH);
    if (probe_writes > 0 && shallow_probes + deep_probes == 0)
      $error("read rule: %0d probe writes, but no probe read was judged", probe_writes);
  endfunction

endpackage

// cycle close and end of run, one instance in the bench
module hacc_read_rule_cycle (
  input logic clk,
  input logic rst_n,
  input logic test_mode
);

  initial
    hacc_bench_pkg::bank_notes_on = 1'b1;

  // the banks clock on rising edges
  always @(negedge clk) begin
    hacc_read_rule_pkg::take_notes();
    hacc_read_rule_pkg::close_cycle(rst_n && !test_mode);
  end

  final
    hacc_read_rule_pkg::report();

endmodule
