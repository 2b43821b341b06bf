// Probe pipeline of the table slice.
// A posting reads its line from the banks that hold its entries. In the next
// cycle its ID is compared with the eight slots while its increment is added
// to every slot score, and the hit, or else an insert into the first empty
// slot, is registered for the write. The bank data is first merged with the
// two writes that the read can miss. A posting that finds neither its ID nor
// an empty slot goes back to read the next line, and after its last line it
// spills.
module hacc_probe
  import hacc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // input register
  input  logic                                   in_valid,
  input  logic [ID_BITS-1:0]                     in_id,
  input  logic [INCR_BITS-1:0]                   in_incr,
  input  logic [LINE_BITS-1:0]                   in_line,
  input  logic [7:0]                             probe_limit,
  output logic                                   in_take,

  // banks
  input  logic                                   bank_busy,
  output logic                                   read_enable,
  output logic [LINE_BITS-1:0]                   read_line,
  input  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data,
  output logic [PROBE_WIDTH-1:0]                 write_enable,
  output logic [LINE_BITS-1:0]                   write_line,
  output logic [ENTRY_BITS-1:0]                  write_entry,
  output logic                                   write_insert,

  // spill output
  output logic                                   spill_valid,
  input  logic                                   spill_ready_last,
  output logic [ID_BITS-1:0]                     spill_id,
  output logic [INCR_BITS-1:0]                   spill_incr,

  output logic                                   busy
);

  localparam int SUM_BITS = SCORE_BITS + 1;

  // retry register
  logic                   retry_valid_q;
  logic [ID_BITS-1:0]     retry_id_q;
  logic [INCR_BITS-1:0]   retry_incr_q;
  logic [LINE_BITS-1:0]   retry_line_q;
  logic [7:0]             retry_lines_left_q;

  // compare stage
  logic                   compare_valid_q;
  logic [ID_BITS-1:0]     compare_id_q;
  logic [INCR_BITS-1:0]   compare_incr_q;
  logic [LINE_BITS-1:0]   compare_line_q;
  logic [7:0]             compare_lines_left_q;
  logic                   bypass_write_q;
  logic [PROBE_WIDTH-1:0] bypass_sampled_q;

  // write register and the write the banks sampled last
  logic [PROBE_WIDTH-1:0] write_slot_q;
  logic [LINE_BITS-1:0]   write_line_q;
  logic [SCORE_BITS-1:0]  write_score_q;
  logic [ID_BITS-1:0]     write_id_q;
  logic                   write_insert_q;
  logic [SCORE_BITS-1:0]  sampled_score_q;
  logic [ID_BITS-1:0]     sampled_id_q;

  // spill register
  logic                   spill_full_q;
  logic                   spill_valid_last_q;
  logic [ID_BITS-1:0]     spill_id_q;
  logic [INCR_BITS-1:0]   spill_incr_q;

  logic [ID_BITS-1:0]     read_id;
  logic [INCR_BITS-1:0]   read_incr;
  logic [7:0]             read_lines_left;

  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] line_entry;
  logic [PROBE_WIDTH-1:0]                 slot_valid;
  logic [PROBE_WIDTH-1:0]                 slot_match;
  logic [PROBE_WIDTH-1:0][SUM_BITS-1:0]   slot_sum;
  logic [PROBE_WIDTH-1:0][SCORE_BITS-1:0] slot_score;
  logic [PROBE_WIDTH-1:0]                 hit_slot;
  logic [PROBE_WIDTH-1:0]                 empty_slot;
  logic                                   any_match;
  logic                                   any_empty;
  logic [SCORE_BITS-1:0]                  hit_score;
  logic [SCORE_BITS-1:0]                  insert_score;
  logic [SCORE_BITS-1:0]                  result_score;
  logic [PROBE_WIDTH-1:0]                 result_slot;

  logic line_miss;
  logic last_line;
  logic spill_taken;
  logic spill_load;
  logic retry_load;
  logic write_pending;

  logic compare_clk;
  logic write_clk;
  logic sampled_clk;
  logic retry_clk;
  logic spill_clk;

  // read select
  // A retry always takes the read slot, and a pass round the loop takes two
  // cycles. Postings of one ID thus read each line in arrival order and at
  // least a cycle apart, and a later one sees the write of an earlier one
  // through the bypass. Lines only fill up within a query, so a line that
  // sends one posting of an ID on sends the later ones on too. They all meet
  // the same entry or all spill.
  assign in_take = in_valid && !retry_valid_q && !bank_busy;
  assign read_enable = retry_valid_q || in_take;

  always_comb begin
    if (retry_valid_q) begin
      read_line = retry_line_q;
      read_id = retry_id_q;
      read_incr = retry_incr_q;
      read_lines_left = retry_lines_left_q;
    end else begin
      read_line = in_line;
      read_id = in_id;
      read_incr = in_incr;
      read_lines_left = probe_limit;
    end
  end

  // compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= read_enable;
    end
  end

  hacc_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_id_q <= read_id;
    compare_incr_q <= read_incr;
    compare_line_q <= read_line;
    compare_lines_left_q <= read_lines_left;
  end

  // bypass flags
  // Both line compares are made in the read cycle. The posting now in compare
  // will own the write register next cycle, and the write register now is
  // sampled by the banks at the same edge as the read.
  always_ff @(posedge clk) begin
    bypass_write_q <= read_line == compare_line_q;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      bypass_sampled_q[slot] <= write_slot_q[slot] && read_line == write_line_q;
    end
  end

  // merge, newest write first
  always_comb begin
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      if (bypass_write_q && write_slot_q[slot]) begin
        line_entry[slot] = {1'b1, write_score_q, write_id_q};
      end else if (bypass_sampled_q[slot]) begin
        line_entry[slot] = {1'b1, sampled_score_q, sampled_id_q};
      end else begin
        line_entry[slot] = read_data[slot];
      end
    end
  end

  // compare and add
  always_comb begin
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      slot_valid[slot] = line_entry[slot][ENTRY_BITS-1];
      slot_match[slot] = slot_valid[slot] && line_entry[slot][ID_BITS-1:0] == compare_id_q;
      slot_sum[slot] = {1'b0, line_entry[slot][ENTRY_BITS-2:ID_BITS]} + SUM_BITS'(compare_incr_q);
      slot_score[slot] = slot_sum[slot][SCORE_BITS] ? {SCORE_BITS{1'b1}} : slot_sum[slot][SCORE_BITS-1:0];
    end
  end

  // select
  always_comb begin
    logic [PROBE_WIDTH-1:0] lower_slots;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      lower_slots = PROBE_WIDTH'((1 << slot) - 1);
      hit_slot[slot] = slot_match[slot] && (slot_match & lower_slots) == '0;
      empty_slot[slot] = !slot_valid[slot] && (~slot_valid & lower_slots) == '0;
    end
  end

  assign any_match = |slot_match;
  assign any_empty = !(&slot_valid);

  always_comb begin
    hit_score = '0;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      hit_score = hit_score | ({SCORE_BITS{hit_slot[slot]}} & slot_score[slot]);
    end
  end

  assign insert_score = SCORE_BITS'(compare_incr_q);
  assign result_score = any_match ? hit_score : insert_score;
  assign result_slot = any_match ? hit_slot : empty_slot;

  // outcome
  // A count of 0 also ends the probe, so that a limit of 0 cannot send a
  // posting round the whole table.
  assign line_miss = compare_valid_q && !any_match && !any_empty;
  assign last_line = compare_lines_left_q[7:1] == '0;
  assign spill_load = line_miss && last_line && !spill_valid;
  assign retry_load = line_miss && !spill_load;

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
    end else if (compare_valid_q) begin
      write_slot_q <= result_slot;
    end else begin
      write_slot_q <= '0;
    end
  end

  hacc_clock_gate u_write_gate (
    .clk(clk),
    .enable(compare_valid_q),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_line_q <= compare_line_q;
    write_score_q <= result_score;
    write_id_q <= compare_id_q;
    write_insert_q <= !any_match;
  end

  assign write_pending = |write_slot_q;

  hacc_clock_gate u_sampled_gate (
    .clk(clk),
    .enable(write_pending),
    .test_enable(scan_en),
    .gated_clk(sampled_clk)
  );

  always_ff @(posedge sampled_clk) begin
    sampled_score_q <= write_score_q;
    sampled_id_q <= write_id_q;
  end

  assign write_enable = write_slot_q;
  assign write_line = write_line_q;
  assign write_entry = {1'b1, write_score_q, write_id_q};
  assign write_insert = write_insert_q;

  // retry register
  // A miss on the last line with the spill register still full is replayed
  // on the same line with its count unchanged, because a posting never waits
  // in the compare stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= 1'b0;
    end else begin
      retry_valid_q <= retry_load;
    end
  end

  hacc_clock_gate u_retry_gate (
    .clk(clk),
    .enable(retry_load),
    .test_enable(scan_en),
    .gated_clk(retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_id_q <= compare_id_q;
    retry_incr_q <= compare_incr_q;
    if (last_line) begin
      retry_line_q <= compare_line_q;
      retry_lines_left_q <= compare_lines_left_q;
    end else begin
      retry_line_q <= compare_line_q + 1'b1;
      retry_lines_left_q <= compare_lines_left_q - 1'b1;
    end
  end

  // spill register
  // spill_ready arrives registered, so a transfer is seen one cycle late and
  // spill_valid drops in that cycle.
  assign spill_taken = spill_valid_last_q && spill_ready_last;
  assign spill_valid = spill_full_q && !spill_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_full_q <= 1'b0;
      spill_valid_last_q <= 1'b0;
    end else begin
      spill_full_q <= spill_load || spill_valid;
      spill_valid_last_q <= spill_valid;
    end
  end

  hacc_clock_gate u_spill_gate (
    .clk(clk),
    .enable(spill_load),
    .test_enable(scan_en),
    .gated_clk(spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_id_q <= compare_id_q;
    spill_incr_q <= compare_incr_q;
  end

  assign spill_id = spill_id_q;
  assign spill_incr = spill_incr_q;

  assign busy = compare_valid_q || write_pending || retry_valid_q || spill_valid;

endmodule
