// Drain merge at end of query. The slices sweep together and we take their
// streams one slice after another, drop table entries below MIN_SCORE and
// pack the rest into a buffer of six, from which full beats of four go to the
// candidate register. The spill buffer follows as partial candidates, and a
// last beat with empty slots flushes the buffer. The candidate register also
// carries the responses, with the end-of-query beat last of all.
module hacc_drain
  import hacc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // query end
  input  logic                                 query_end,
  input  logic [SCORE_BITS-1:0]                min_score,
  output logic                                 finished,

  // partition drain ports
  output logic                                 cfg_drain_start,
  input  logic [SLICES-1:0]                    drain_valid,
  output logic [SLICES-1:0]                    drain_ready,
  input  logic [SLICES-1:0][2*ENTRY_BITS-1:0]  drain_data,
  input  logic [SLICES-1:0]                    drain_last,

  // spill readout
  output logic                                 readout_active,
  output logic                                 readout_ready,
  input  logic                                 readout_valid,
  input  logic                                 readout_last,
  input  logic [1:0]                           readout_entry_valid,
  input  logic [1:0][ENTRY_BITS-1:0]           readout_entry,

  // responses
  input  logic                                 response_valid,
  input  logic                                 response_end,
  input  logic [SLOTS*64-1:0]                  response_beat,
  output logic                                 response_taken,
  output logic                                 end_taken,
  output logic [2:0]                           candidates_sent,

  // candidates and responses
  output logic                                 cand_valid,
  input  logic                                 cand_ready,
  output logic [SLOTS*64-1:0]                  cand_data
);

  localparam int PACK_SLOTS = 6;
  localparam int PACK_BITS = $clog2(PACK_SLOTS + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TABLE,
    PHASE_SPILL,
    PHASE_FLUSH
  } phase_t;

  phase_t                                 phase_q;
  logic [1:0]                             current_q;
  logic [SLICES-1:0]                      drain_ready_q;
  logic [PACK_BITS-1:0]                   pack_count_q;
  logic [PACK_SLOTS-1:0][ENTRY_BITS-1:0]  pack_q;
  logic                                   cand_valid_q;
  logic                                   cand_end_q;
  logic [SLOTS*64-1:0]                    cand_q;

  // table entries of the current slice
  logic [2*ENTRY_BITS-1:0]         table_beat;
  logic                            table_take;
  logic [1:0]                      table_keep;
  logic [1:0][ENTRY_BITS-1:0]      table_candidate;

  assign table_beat = drain_data[current_q];
  assign table_take = |(drain_valid & drain_ready_q);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = table_beat[ENTRY_BITS*i +: ENTRY_BITS];
      table_keep[i] = entry[63] && entry[62:32] >= min_score;
      table_candidate[i] = {entry[31:0], entry[62:32], 1'b0};
    end
  end

  // spill entries
  logic spill_take;

  assign readout_active = phase_q == PHASE_SPILL;
  assign readout_ready = phase_q == PHASE_SPILL && pack_count_q <= PACK_BITS'(4);
  assign spill_take = readout_valid && readout_ready;

  // candidates arriving this cycle
  logic                       take;
  logic [1:0]                 keep;
  logic [1:0][ENTRY_BITS-1:0] candidate;

  assign take = table_take || spill_take;
  assign keep = table_take ? table_keep : (readout_entry_valid & {2{spill_take}});
  assign candidate = phase_q == PHASE_SPILL ? readout_entry : table_candidate;

  // packing
  logic                 full_move;
  logic                 last_move;
  logic                 load_candidates;
  logic [PACK_BITS-1:0] kept;
  logic [PACK_BITS-1:0] pack_count_next;

  // A beat moves out only into an empty candidate register, which keeps
  // cand_ready off the buffer. A beat every other cycle still carries the
  // two entries a cycle that come in.
  assign full_move = pack_count_q >= PACK_BITS'(4) && !cand_valid_q;
  assign last_move = phase_q == PHASE_FLUSH && pack_count_q != '0 && pack_count_q < PACK_BITS'(4)
                     && !cand_valid_q;
  assign load_candidates = full_move || last_move;

  always_comb begin
    if (last_move)
      kept = '0;
    else if (full_move)
      kept = pack_count_q - PACK_BITS'(4);
    else
      kept = pack_count_q;
    pack_count_next = kept + PACK_BITS'(keep[0]) + PACK_BITS'(keep[1]);
  end

  // The two places behind the kept candidates are written on every take,
  // whether or not the entries pass the filter, so that the clock gates do
  // not wait for the compare.
  for (genvar i = 0; i < PACK_SLOTS; i++) begin : gen_pack
    logic                  first;
    logic                  second;
    logic                  shift;
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] word;
    logic [ENTRY_BITS-1:0] word_q;

    assign first = kept == PACK_BITS'(i);
    assign second = kept + 1'b1 == PACK_BITS'(i);

    if (i + 4 < PACK_SLOTS) begin : gen_shift
      assign shift = full_move && PACK_BITS'(i) < kept;
      assign word = first ? (keep[0] ? candidate[0] : candidate[1])
                          : (second ? candidate[1] : pack_q[i+4]);
    end else begin : gen_fill
      assign shift = 1'b0;
      assign word = first && keep[0] ? candidate[0] : candidate[1];
    end

    hacc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(((first || second) && take) || shift),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= word;
    end

    assign pack_q[i] = word_q;
  end

  // phases
  phase_t     phase_next;
  logic [1:0] current_next;

  always_comb begin
    phase_next = phase_q;
    current_next = current_q;
    case (phase_q)
      PHASE_IDLE: begin
        if (query_end) begin
          phase_next = PHASE_TABLE;
          current_next = '0;
        end
      end
      PHASE_TABLE: begin
        if (table_take && drain_last[current_q]) begin
          if (current_q == 2'(SLICES - 1))
            phase_next = PHASE_SPILL;
          else
            current_next = current_q + 1'b1;
        end
      end
      PHASE_SPILL: begin
        if (spill_take && readout_last)
          phase_next = PHASE_FLUSH;
      end
      PHASE_FLUSH: begin
        if (pack_count_q == '0)
          phase_next = PHASE_IDLE;
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      current_q <= '0;
      drain_ready_q <= '0;
      pack_count_q <= '0;
    end else begin
      phase_q <= phase_next;
      current_q <= current_next;
      for (int k = 0; k < SLICES; k++)
        drain_ready_q[k] <= phase_next == PHASE_TABLE && current_next == 2'(k)
                            && pack_count_next <= PACK_BITS'(4);
      pack_count_q <= pack_count_next;
    end
  end

  assign cfg_drain_start = phase_q == PHASE_TABLE;
  assign drain_ready = drain_ready_q;
  assign finished = phase_q == PHASE_FLUSH && pack_count_q == '0;

  // candidate register
  logic                load_response;
  logic                cand_clk;
  logic [SLOTS*64-1:0] candidate_beat;

  assign load_response = !load_candidates && response_valid && !cand_valid_q;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      if (PACK_BITS'(j) < pack_count_q)
        candidate_beat[64*j +: 64] = pack_q[j];
      else
        candidate_beat[64*j +: 64] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_end_q <= 1'b0;
    end else begin
      cand_valid_q <= load_candidates || load_response || (cand_valid_q && !cand_ready);
      if (load_candidates || load_response)
        cand_end_q <= load_response && response_end;
    end
  end

  hacc_clock_gate u_cand_gate (
    .clk(clk),
    .enable(load_candidates || load_response),
    .test_enable(scan_en),
    .gated_clk(cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_q <= response_valid ? response_beat : candidate_beat;
  end

  assign cand_valid = cand_valid_q && rst_n;
  assign cand_data = cand_q;

  assign response_taken = load_response;
  assign end_taken = cand_valid_q && cand_ready && cand_end_q;
  assign candidates_sent = load_candidates ? (full_move ? 3'd4 : 3'(pack_count_q)) : 3'd0;

endmodule
