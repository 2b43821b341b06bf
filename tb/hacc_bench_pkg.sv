// Hooks into the macro models, set by the bench
package hacc_bench_pkg;

  // a model whose instance path contains fault_where forces fault_bit of
  // the word at fault_addr to fault_value on every read
  bit          fault_on = 1'b0;
  string       fault_where = "";
  int unsigned fault_addr = 0;
  int unsigned fault_bit = 0;
  bit          fault_value = 1'b0;

  // latency watch: the bench counts clk edges in cycle and names up to four
  // IDs in watch_id; the register-file model records the cycle of the first
  // write of a valid entry with each of them
  localparam int WATCHES = 4;

  longint unsigned cycle = 0;
  bit              watch_on = 1'b0;
  logic [31:0]     watch_id[WATCHES] = '{default: '0};
  longint unsigned watch_write_cycle[WATCHES] = '{default: 0};
  bit              watch_written[WATCHES] = '{default: 1'b1};

  // a netlist instance path as the RTL names it, with '.' for '/' and no
  // escapes
  function automatic string plain_path(string path);
    string plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/")
        plain = {plain, "."};
      else if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    end
    return plain;
  endfunction

  // models that took a fault from the command line
  int named_faults = 0;

  // A fault named on the command line, for runs without this bench: a
  // model whose plain path contains PLACE, the value of its own plusarg,
  // reads bit +fault_bit of word +fault_word as +fault_value.
  function automatic bit named_fault(string place, string where, output int unsigned word,
                                   output int unsigned bit_number, output bit value);
    if (!path_has(plain_path(where), place))
      return 1'b0;
    named_faults++;
    if (!$value$plusargs("fault_word=%d", word) || !$value$plusargs("fault_bit=%d", bit_number)
        || !$value$plusargs("fault_value=%d", value))
      $fatal(1, "%s: a fault needs +fault_word, +fault_bit and +fault_value", where);
    $display("%s: bit %0d of word %0d reads %0d", plain_path(where), bit_number, word, value);
    return 1'b1;
  endfunction

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The bench sets banks_held while test_mode has settled high, and the
  // register-file model counts every clock edge that reaches it meanwhile.
  bit          banks_held = 1'b0;
  int unsigned held_bank_edges = 0;

  // Placement watch: while place_on is set, the register-file model notes
  // each write of a valid entry under its ID, with the slice, the slot (the
  // bank index) and the line it went to. An entry written to a second place
  // within one watch is marked as moved.
  typedef struct {
    int              slice;
    int              slot;
    int              line;
    int              writes;
    bit              moved;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
  } placement_t;

  bit         place_on = 1'b0;
  placement_t placement[logic [31:0]];

  function automatic void note_placement(logic [31:0] id, int slice, int slot, int line);
    placement_t seen;
    if (placement.exists(id)) begin
      seen = placement[id];
      if (seen.slice != slice || seen.slot != slot || seen.line != line)
        seen.moved = 1'b1;
    end else begin
      seen.slice = slice;
      seen.slot = slot;
      seen.line = line;
      seen.writes = 0;
      seen.moved = 1'b0;
      seen.first_cycle = cycle;
    end
    seen.writes++;
    seen.last_cycle = cycle;
    placement[id] = seen;
  endfunction

  // The number right after MARK in a plain path, or -1. Slices and banks are
  // found as "slice<k>" and "g_bank[<k>]", which RTL names, flattened
  // netlists (u_u_slice0, u_u_table.g_bank[3]) and hierarchical ones all
  // keep.
  function automatic int number_after(string path, string mark);
    int value = -1;
    for (int i = 0; i + mark.len() <= path.len(); i++) begin
      if (path.substr(i, i + mark.len() - 1) != mark)
        continue;
      for (int j = i + mark.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
        value = (value < 0 ? 0 : 10 * value) + int'(path[j] - "0");
      if (value >= 0)
        return value;
    end
    return value;
  endfunction

  // MBIST done probe. Where it is compiled in, it sets done_probe_on and
  // counts the clk edges from each release of rst_n to the first rise of
  // the sequencer's done after it (-1 until done rises).
  bit done_probe_on = 1'b0;
  int done_after_release = -1;

  // Bank notes for the read-rule check. Every register-file model adds its
  // slice and bank once at start, and while bank_notes_on is set it notes
  // each read and write here, where the check takes them once a cycle. The
  // check sets bank_notes_on, so benches without it keep no notes.
  typedef struct {
    int    slice;
    int    bank;
    string path;
  } bank_place_t;

  typedef struct {
    bit  write;
    int  slice;
    int  bank;
    int  line;
    bit  valid;
    real at;
  } bank_note_t;

  bank_place_t bank_places[$];
  bit          bank_notes_on = 1'b0;
  bank_note_t  bank_notes[$];

  function automatic void add_bank(int slice, int bank, string path);
    bank_place_t place;
    place.slice = slice;
    place.bank = bank;
    place.path = path;
    bank_places.push_back(place);
  endfunction

  function automatic void note_bank_read(int slice, int bank, int line, real at);
    bank_note_t note;
    note.write = 1'b0;
    note.slice = slice;
    note.bank = bank;
    note.line = line;
    note.valid = 1'b0;
    note.at = at;
    bank_notes.push_back(note);
  endfunction

  function automatic void note_bank_write(int slice, int bank, int line, bit valid);
    bank_note_t note;
    note.write = 1'b1;
    note.slice = slice;
    note.bank = bank;
    note.line = line;
    note.valid = valid;
    note.at = 0.0;
    bank_notes.push_back(note);
  endfunction

endpackage
