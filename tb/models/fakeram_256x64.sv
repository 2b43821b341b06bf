// Behavioural model of the kit's 256x64 single-port RAM. A write cycle
// returns the old word, as the kit's model does.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  string where;

  bit          stuck;
  int unsigned stuck_word;
  int unsigned stuck_bit;
  bit          stuck_value;

  // stuck bit from +ram_fault=PLACE
  initial begin
    string place;
    where = $sformatf("%m");
    stuck = $value$plusargs("ram_fault=%s", place)
            && hacc_bench_pkg::named_fault(place, where, stuck_word, stuck_bit, stuck_value);
  end

  function automatic logic [63:0] with_fault(logic [63:0] word, logic [7:0] addr);
    if (hacc_bench_pkg::fault_on && addr == 8'(hacc_bench_pkg::fault_addr)
        && hacc_bench_pkg::path_has(where, hacc_bench_pkg::fault_where))
      word[hacc_bench_pkg::fault_bit] = hacc_bench_pkg::fault_value;
    if (stuck && addr == 8'(stuck_word))
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= with_fault(mem[addr_in], addr_in);
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
