// Behavioural model of the kit's 128x64 register file, written from its LEF
// and Liberty pins. A read of the word being written in the same cycle
// returns random data, so that no result can depend on it.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];
  string where;

  bit          stuck;
  int unsigned stuck_word;
  int unsigned stuck_bit;
  bit          stuck_value;

  // stuck bit from +regfile_fault=PLACE
  initial begin
    string place;
    where = $sformatf("%m");
    stuck = $value$plusargs("regfile_fault=%s", place)
            && hacc_bench_pkg::named_fault(place, where, stuck_word, stuck_bit, stuck_value);
  end

  function automatic logic [63:0] with_fault(logic [63:0] word, logic [6:0] addr);
    if (hacc_bench_pkg::fault_on && addr == 7'(hacc_bench_pkg::fault_addr)
        && hacc_bench_pkg::path_has(where, hacc_bench_pkg::fault_where))
      word[hacc_bench_pkg::fault_bit] = hacc_bench_pkg::fault_value;
    if (stuck && addr == 7'(stuck_word))
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= {$urandom, $urandom};
      else
        rdata_out <= with_fault(mem[raddr_in], raddr_in);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always_ff @(posedge wclk) begin
    for (int w = 0; w < hacc_bench_pkg::WATCHES; w++)
      if (wen_in && hacc_bench_pkg::watch_on && !hacc_bench_pkg::watch_written[w]
          && wdata_in[63] && wdata_in[31:0] == hacc_bench_pkg::watch_id[w]) begin
        hacc_bench_pkg::watch_write_cycle[w] = hacc_bench_pkg::cycle;
        hacc_bench_pkg::watch_written[w] = 1'b1;
      end
  end

endmodule
