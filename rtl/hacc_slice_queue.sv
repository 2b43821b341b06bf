// Queue of one slice. The queue keeps its own copy of the crossbar's source
// register, a word and a target bit for each slot, and up to four postings a
// cycle are written from it in slot order, each at the write pointer plus the
// number of earlier slots written with it. The oldest one moves to the output
// register that drives the partition's request port. The entries are interleaved over four banks by
// the low bits of their index, so the writes of one cycle always land in
// different banks and a bank needs one write multiplexer for all its entries.
module hacc_slice_queue
  import hacc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // from the hash registers, with this slice's target bits
  input  logic [SLOTS-1:0]                in_target,
  input  logic [SLOTS-1:0][ID_BITS+INCR_BITS+LINE_BITS-1:0] in_word,

  // partition request port
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [ID_BITS-1:0]              req_id,
  output logic [INCR_BITS-1:0]            req_incr,
  output logic [LINE_BITS-1:0]            req_line,

  output logic                            empty
);

  localparam int WORD_BITS = ID_BITS + INCR_BITS + LINE_BITS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int BANKS = SLOTS;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    out_valid_q;
  logic [WORD_BITS-1:0]    out_word_q;

  // source register copy
  // Each slot word is taken only by the queue that it targets, so the long
  // wires from the hash registers end at four flops and the word's fanout
  // to the entries stays inside this queue.
  logic [SLOTS-1:0]                write_enable;
  logic [SLOTS-1:0][WORD_BITS-1:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= in_target;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_source
    logic                 source_clk;
    logic [WORD_BITS-1:0] slot_word_q;

    hacc_clock_gate u_source_gate (
      .clk(clk),
      .enable(in_target[s]),
      .test_enable(scan_en),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      slot_word_q <= in_word[s];
    end

    assign write_word[s] = slot_word_q;
  end

  // write positions
  logic [SLOTS-1:0][POINTER_BITS-1:0] position;
  logic [POINTER_BITS:0]              write_count;

  always_comb begin
    write_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      position[s] = write_pointer_q + write_count[POINTER_BITS-1:0];
      write_count = write_count + (POINTER_BITS+1)'(write_enable[s]);
    end
  end

  // bank multiplexers
  logic [BANKS-1:0][SLOTS-1:0]     bank_select;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_word[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bank_select[b][s] = write_enable[s] && position[s][1:0] == 2'(b);
        bank_word[b] = bank_word[b] | (write_word[s] & {WORD_BITS{bank_select[b][s]}});
      end
    end
  end

  // entries
  logic [QUEUE_DEPTH-1:0]                entry_write;
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] entry_word;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      entry_write[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        entry_write[e] = entry_write[e] || (write_enable[s] && position[s] == POINTER_BITS'(e));
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word_q;

    hacc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= bank_word[e % BANKS];
    end

    assign entry_word[e] = word_q;
  end

  // output register
  logic pop;
  logic out_clk;

  assign pop = count_q != '0 && (!out_valid_q || req_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + write_count[POINTER_BITS-1:0];
      read_pointer_q <= read_pointer_q + POINTER_BITS'(pop);
      count_q <= count_q + write_count - (POINTER_BITS+1)'(pop);
      out_valid_q <= pop || (out_valid_q && !req_ready);
    end
  end

  hacc_clock_gate u_out_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word_q <= entry_word[read_pointer_q];
  end

  assign req_valid = out_valid_q;
  assign req_id = out_word_q[WORD_BITS-1 -: ID_BITS];
  assign req_incr = out_word_q[LINE_BITS +: INCR_BITS];
  assign req_line = out_word_q[LINE_BITS-1:0];

  assign empty = write_enable == '0 && count_q == '0 && !out_valid_q;

endmodule
