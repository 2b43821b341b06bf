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

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len())
      return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
