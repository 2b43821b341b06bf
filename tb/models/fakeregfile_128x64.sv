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
  int          slice_number;
  int          slot_number;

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

  // clocks while the banks are held idle
  always @(posedge rclk or posedge wclk)
    if (hacc_bench_pkg::banks_held)
      hacc_bench_pkg::held_bank_edges++;

  always_ff @(posedge wclk) begin
    for (int w = 0; w < hacc_bench_pkg::WATCHES; w++)
      if (wen_in && hacc_bench_pkg::watch_on && !hacc_bench_pkg::watch_written[w]
          && wdata_in[63] && wdata_in[31:0] == hacc_bench_pkg::watch_id[w]) begin
        hacc_bench_pkg::watch_write_cycle[w] = hacc_bench_pkg::cycle;
        hacc_bench_pkg::watch_written[w] = 1'b1;
      end
  end

  // placement watch, with the slot taken from the bank's index
  initial begin
    slice_number = hacc_bench_pkg::number_after(hacc_bench_pkg::plain_path($sformatf("%m")), "slice");
    slot_number = hacc_bench_pkg::number_after(hacc_bench_pkg::plain_path($sformatf("%m")), "g_bank[");
    hacc_bench_pkg::add_bank(slice_number, slot_number, hacc_bench_pkg::plain_path($sformatf("%m")));
  end

  always_ff @(posedge wclk)
    if (wen_in && hacc_bench_pkg::place_on && wdata_in[63])
      hacc_bench_pkg::note_placement(wdata_in[31:0], slice_number, slot_number, int'(waddr_in));

  // bank notes for the read-rule check
  always @(posedge rclk)
    if (ren_in && hacc_bench_pkg::bank_notes_on)
      hacc_bench_pkg::note_bank_read(slice_number, slot_number, int'(raddr_in), $realtime);

  always @(posedge wclk)
    if (wen_in && hacc_bench_pkg::bank_notes_on)
      hacc_bench_pkg::note_bank_write(slice_number, slot_number, int'(waddr_in), wdata_in[63]);

endmodule
