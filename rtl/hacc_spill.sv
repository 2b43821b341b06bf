// Spill buffer: two single-port banks of 256 words, each fed through a
// one-entry staging register. Slices 0 and 1 spill into bank 0 and slices 2
// and 3 into bank 1, granted round-robin a cycle ahead so that spill_ready
// comes from registers, and a slice whose bank is spoken for goes to the
// other one or, with both full, has its posting taken and dropped. Words are
// kept as the partial candidates they become, and at end of query both banks
// are read out side by side, after which they count as empty.
module hacc_spill
  import hacc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // spilled postings
  input  logic [SLICES-1:0]                  spill_valid,
  output logic [SLICES-1:0]                  spill_ready,
  input  logic [SLICES-1:0][ID_BITS-1:0]     spill_id,
  input  logic [SLICES-1:0][INCR_BITS-1:0]   spill_incr,
  output logic [1:0]                         spilled,
  output logic [2:0]                         dropped,
  output logic                               drained,
  output logic                               buffer_empty,

  // readout at end of query
  input  logic                               readout_active,
  input  logic                               readout_ready,
  output logic                               readout_valid,
  output logic                               readout_last,
  output logic [1:0]                         readout_entry_valid,
  output logic [1:0][ENTRY_BITS-1:0]         readout_entry,

  // MBIST port
  input  logic                               spill_test_active,
  input  logic [1:0]                         spill_test_enable,
  input  logic                               spill_test_write,
  input  logic [7:0]                         spill_test_addr,
  input  logic [ENTRY_BITS-1:0]              spill_test_wdata,
  output logic [2*ENTRY_BITS-1:0]            spill_test_rdata
);

  localparam int BANKS = 2;
  localparam int ADDRESS_BITS = $clog2(SPILL_WORDS);
  localparam int COUNT_BITS = ADDRESS_BITS + 1;

  logic [BANKS-1:0][COUNT_BITS-1:0] reserved_q;
  logic [BANKS-1:0][COUNT_BITS-1:0] written_q;
  logic [BANKS-1:0][SLICES-1:0]     source_q;
  logic [SLICES-1:0]                drop_q;
  logic [BANKS-1:0][1:0]            last_grant_q;
  logic [BANKS-1:0]                 staged_q;
  logic [BANKS-1:0][ID_BITS-1:0]    staged_id_q;
  logic [BANKS-1:0][INCR_BITS-1:0]  staged_incr_q;
  logic [COUNT_BITS-1:0]            read_address_q;
  logic [COUNT_BITS-1:0]            most_written_q;
  logic                             read_data_valid_q;

  // routing
  logic [BANKS-1:0]             bank_full;
  logic [BANKS-1:0][SLICES-1:0] routed;
  logic [SLICES-1:0]            drop_route;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_full[b] = reserved_q[b] == COUNT_BITS'(SPILL_WORDS);
    for (int k = 0; k < SLICES; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (b == k / 2)
          routed[b][k] = !bank_full[b];
        else
          routed[b][k] = bank_full[k / 2] && !bank_full[b];
      end
      drop_route[k] = &bank_full;
    end
  end

  // A slice that holds ready this cycle is handing over its posting, and
  // whether it has another one behind is not known yet, so it is left out of
  // the next grant.
  logic [SLICES-1:0] request;

  assign spill_ready = source_q[0] | source_q[1] | drop_q;
  assign request = spill_valid & ~spill_ready & {SLICES{!spill_test_active}};

  // round-robin grants, starting after the last slice served
  logic [BANKS-1:0][SLICES-1:0] grant;
  logic [BANKS-1:0][1:0]        grant_index;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic       found;
      logic [1:0] candidate;
      grant[b] = '0;
      grant_index[b] = last_grant_q[b];
      found = 1'b0;
      for (int step = 1; step <= SLICES; step++) begin
        candidate = last_grant_q[b] + 2'(step);
        if (!found && request[candidate] && routed[b][candidate]) begin
          grant[b][candidate] = 1'b1;
          grant_index[b] = candidate;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_q <= '0;
      drop_q <= '0;
      last_grant_q <= '0;
      staged_q <= '0;
    end else begin
      source_q <= grant;
      drop_q <= request & drop_route;
      last_grant_q <= grant_index;
      for (int b = 0; b < BANKS; b++)
        staged_q[b] <= |source_q[b];
    end
  end

  // staging registers
  for (genvar b = 0; b < BANKS; b++) begin : gen_stage
    logic                 stage_clk;
    logic [ID_BITS-1:0]   id;
    logic [INCR_BITS-1:0] incr;
    logic [ID_BITS-1:0]   id_q;
    logic [INCR_BITS-1:0] incr_q;

    always_comb begin
      id = '0;
      incr = '0;
      for (int k = 0; k < SLICES; k++) begin
        id = id | (spill_id[k] & {ID_BITS{source_q[b][k]}});
        incr = incr | (spill_incr[k] & {INCR_BITS{source_q[b][k]}});
      end
    end

    hacc_clock_gate u_stage_gate (
      .clk(clk),
      .enable(|source_q[b]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      id_q <= id;
      incr_q <= incr;
    end

    assign staged_id_q[b] = id_q;
    assign staged_incr_q[b] = incr_q;
  end

  // readout
  logic read_issue;
  logic readout_done;

  // The banks are filled long before a readout starts, so the larger fill
  // can be taken a cycle late.
  always_ff @(posedge clk) begin
    most_written_q <= written_q[0] > written_q[1] ? written_q[0] : written_q[1];
  end

  assign read_issue = readout_active && read_address_q != most_written_q
                      && (!read_data_valid_q || readout_ready);
  assign readout_valid = readout_active && (read_data_valid_q || most_written_q == '0);
  assign readout_last = read_address_q == most_written_q;
  assign readout_done = readout_valid && readout_ready && readout_last;

  always_ff @(posedge clk) begin
    if (!rst_n || !readout_active) begin
      read_address_q <= '0;
      read_data_valid_q <= 1'b0;
    end else if (read_issue) begin
      read_address_q <= read_address_q + 1'b1;
      read_data_valid_q <= 1'b1;
    end else if (readout_ready) begin
      read_data_valid_q <= 1'b0;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_entry
    assign readout_entry_valid[b] = read_data_valid_q && read_address_q <= written_q[b];
  end

  // fill pointers
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || spill_test_active || readout_done) begin
        reserved_q[b] <= '0;
        written_q[b] <= '0;
      end else begin
        reserved_q[b] <= reserved_q[b] + COUNT_BITS'(|grant[b]);
        written_q[b] <= written_q[b] + COUNT_BITS'(staged_q[b]);
      end
    end
  end

  // banks
  logic [BANKS-1:0]                   bank_enable;
  logic [BANKS-1:0]                   bank_write;
  logic [BANKS-1:0][ADDRESS_BITS-1:0] bank_address;
  logic [BANKS-1:0][ENTRY_BITS-1:0]   bank_write_data;
  logic [BANKS-1:0][ENTRY_BITS-1:0]   bank_read_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (spill_test_active) begin
        bank_enable[b] = spill_test_enable[b];
        bank_write[b] = spill_test_write;
        bank_address[b] = spill_test_addr;
        bank_write_data[b] = spill_test_wdata;
      end else begin
        bank_enable[b] = read_issue || staged_q[b];
        bank_write[b] = staged_q[b];
        bank_address[b] = readout_active ? read_address_q[ADDRESS_BITS-1:0]
                                         : written_q[b][ADDRESS_BITS-1:0];
        bank_write_data[b] = {staged_id_q[b], 7'b0, staged_incr_q[b], 1'b1};
      end
    end
  end

  hacc_ram_sp_256x64 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .addr(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  hacc_ram_sp_256x64 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .addr(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  assign readout_entry = bank_read_data;
  assign spill_test_rdata = bank_read_data;

  // counts for this cycle's handovers
  assign spilled = 2'(|source_q[0]) + 2'(|source_q[1]);

  always_comb begin
    dropped = '0;
    for (int k = 0; k < SLICES; k++)
      dropped = dropped + 3'(drop_q[k]);
  end

  assign drained = staged_q == '0;
  assign buffer_empty = reserved_q == '0;

endmodule
