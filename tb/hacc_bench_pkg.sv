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

endpackage
