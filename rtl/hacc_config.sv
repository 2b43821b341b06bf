// Configuration registers, query state and response builder. A command from
// the ingress takes effect in the cycle it is offered, and its response waits
// in a one-beat buffer until the candidate register takes it. For END_QUERY
// the response is the end-of-query beat, which is released once the drain has
// sent the last candidate, and the counters clear when it is accepted.
module hacc_config
  import hacc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // commands
  input  logic                              command_valid,
  input  logic [3:0]                        command_opcode,
  input  logic [7:0]                        command_address,
  input  logic [7:0]                        command_sequence,
  input  logic [31:0]                       command_data,
  output logic                              command_ready,

  // events to count, postings as they reach the hash registers
  input  logic [SLOTS-1:0]                  postings_hashed,
  input  logic [1:0]                        spilled,
  input  logic [2:0]                        dropped,
  input  logic [2:0]                        candidates_sent,

  // configuration
  output logic [HASH_ROWS-1:0][ID_BITS-1:0] hash_rows,
  output logic [7:0]                        probe_limit,
  output logic [SCORE_BITS-1:0]             min_score,

  // query state
  output logic                              query_active,
  output logic                              end_query_busy,
  output logic                              query_end,
  input  logic                              drain_finished,
  input  logic                              end_taken,

  // response buffer
  output logic                              response_valid,
  output logic                              response_end,
  output logic [SLOTS*64-1:0]               response_beat,
  input  logic                              response_taken
);

  // a query holds at most 4,096 table entries and 512 spilled postings
  localparam int SPILLED_BITS = $clog2(2 * SPILL_WORDS + 1);
  localparam int CANDIDATE_BITS = $clog2(SLICES * LINES * PROBE_WIDTH + 2 * SPILL_WORDS + 1);

  logic [HASH_ROWS-1:0][ID_BITS-1:0] hash_rows_q;
  logic [7:0]                        probe_limit_q;
  logic [SCORE_BITS-1:0]             min_score_q;
  logic                              query_active_q;
  logic                              end_query_busy_q;
  logic [31:0]                       postings_q;
  logic [SPILLED_BITS-1:0]           spilled_q;
  logic [31:0]                       dropped_q;
  logic [CANDIDATE_BITS-1:0]         candidates_q;
  logic                              response_valid_q;
  logic                              response_end_q;
  logic [3:0]                        response_opcode_q;
  logic [1:0]                        response_status_q;
  logic [7:0]                        response_address_q;
  logic [7:0]                        response_sequence_q;
  logic [31:0]                       response_data_q;

  // address decode
  logic hash_row_address;
  logic probe_limit_address;
  logic min_score_address;
  logic writable;
  logic readable;

  assign hash_row_address = command_address >= REG_HASH_ROW0 && command_address <= REG_HASH_ROW8;
  assign probe_limit_address = command_address == REG_PROBE_LIMIT;
  assign min_score_address = command_address == REG_MIN_SCORE;
  assign writable = hash_row_address || probe_limit_address || min_score_address;
  assign readable = writable || command_address == REG_ID || command_address == REG_STATUS
                    || command_address == REG_POSTINGS || command_address == REG_SPILLED
                    || command_address == REG_DROPPED;

  // status
  logic [3:0] status;

  always_comb begin
    case (command_opcode)
      OP_WRITE: begin
        if (!writable)
          status = STATUS_INVALID;
        else if (probe_limit_address && (command_data == '0 || command_data > 32'(LINES)))
          status = STATUS_INVALID;
        else if (!min_score_address && query_active_q)
          status = STATUS_REFUSED;
        else
          status = STATUS_OK;
      end
      OP_READ: begin
        status = readable ? STATUS_OK : STATUS_INVALID;
      end
      OP_END_QUERY: begin
        status = STATUS_OK;
      end
      default: begin
        status = STATUS_INVALID;
      end
    endcase
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (command_address)
      REG_ID: read_data = BLOCK_ID;
      REG_PROBE_LIMIT: read_data = 32'(probe_limit_q);
      REG_MIN_SCORE: read_data = 32'(min_score_q);
      REG_STATUS: read_data = 32'(query_active_q);
      REG_POSTINGS: read_data = postings_q;
      REG_SPILLED: read_data = 32'(spilled_q);
      REG_DROPPED: read_data = dropped_q;
      default: begin
        for (int r = 0; r < HASH_ROWS; r++) begin
          if (command_address == REG_HASH_ROW0 + 8'(r))
            read_data = hash_rows_q[r];
        end
      end
    endcase
  end

  // register writes
  logic                 write_ok;
  logic [HASH_ROWS-1:0] row_write;

  assign write_ok = command_valid && command_opcode == OP_WRITE && status == STATUS_OK;

  always_comb begin
    for (int r = 0; r < HASH_ROWS; r++)
      row_write[r] = write_ok && command_address == REG_HASH_ROW0 + 8'(r);
  end

  // The gates stay open in reset, because these registers have reset values
  // and a synchronous reset needs the clock.
  for (genvar r = 0; r < HASH_ROWS; r++) begin : gen_row
    logic               row_clk;
    logic [ID_BITS-1:0] row_q;

    hacc_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_write[r] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n)
        row_q <= HASH_ROW_RESET[r];
      else
        row_q <= command_data;
    end

    assign hash_rows_q[r] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_limit_q <= PROBE_LIMIT_RESET;
      min_score_q <= MIN_SCORE_RESET;
    end else if (write_ok && probe_limit_address) begin
      probe_limit_q <= command_data[7:0];
    end else if (write_ok && min_score_address) begin
      min_score_q <= command_data[SCORE_BITS-1:0];
    end
  end

  // query state
  logic [2:0] postings_taken;

  always_comb begin
    postings_taken = '0;
    for (int s = 0; s < SLOTS; s++)
      postings_taken = postings_taken + 3'(postings_hashed[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || end_taken) begin
      query_active_q <= 1'b0;
      end_query_busy_q <= 1'b0;
      postings_q <= '0;
      spilled_q <= '0;
      dropped_q <= '0;
      candidates_q <= '0;
    end else begin
      if (postings_taken != '0)
        query_active_q <= 1'b1;
      if (query_end)
        end_query_busy_q <= 1'b1;
      postings_q <= postings_q + 32'(postings_taken);
      spilled_q <= spilled_q + SPILLED_BITS'(spilled);
      dropped_q <= dropped_q + 32'(dropped);
      candidates_q <= candidates_q + CANDIDATE_BITS'(candidates_sent);
    end
  end

  assign query_end = command_valid && command_opcode == OP_END_QUERY;

  // response buffer
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid_q <= 1'b0;
    else if (command_valid)
      response_valid_q <= !query_end;
    else if (drain_finished)
      response_valid_q <= 1'b1;
    else if (response_taken)
      response_valid_q <= 1'b0;
  end

  hacc_clock_gate u_response_gate (
    .clk(clk),
    .enable(command_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_end_q <= query_end;
    response_opcode_q <= command_opcode;
    response_status_q <= status[1:0];
    response_address_q <= command_address;
    response_sequence_q <= command_sequence;
    response_data_q <= command_opcode == OP_READ ? read_data : '0;
  end

  // response beat
  logic [63:0] header;
  logic [63:0] payload1;
  logic [63:0] payload2;
  logic [63:0] payload3;

  assign header = {response_opcode_q, 2'b0, response_status_q, response_address_q, response_sequence_q,
                   39'b0, 1'b1};
  assign payload1 = {response_end_q ? 32'(candidates_q) : response_data_q, 32'b0};
  assign payload2 = response_end_q ? {postings_q, 32'(spilled_q)} : 64'b0;
  assign payload3 = response_end_q ? {dropped_q, 32'b0} : 64'b0;
  assign response_beat = {payload3, payload2, payload1, header};

  assign command_ready = !response_valid_q && !end_query_busy_q;
  assign response_valid = response_valid_q;
  assign response_end = response_end_q;

  assign hash_rows = hash_rows_q;
  assign probe_limit = probe_limit_q;
  assign min_score = min_score_q;
  assign query_active = query_active_q;
  assign end_query_busy = end_query_busy_q;

endmodule
