// Drain sweep and table clear.
// A sweep reads lines 0 to 127 in turn, sends the valid entries of each line
// two to a beat, and writes the line back as empty once its last beat is
// loaded. The read runs one line ahead, so empty lines pass at one a cycle.
// A line that needs another cycle is read again, and the line read ahead of
// it is dropped. A clear writes all lines as empty, after reset and after
// every MBIST run.
module hacc_slice_drain
  import hacc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   drain_start_last,
  input  logic                                   quiet,
  input  logic                                   mbist_active,
  output logic                                   hold,
  output logic                                   busy,

  // banks
  output logic                                   bank_active,
  output logic                                   read_enable,
  output logic [LINE_BITS-1:0]                   read_line,
  input  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data,
  output logic                                   write_enable,
  output logic [LINE_BITS-1:0]                   write_line,

  // drain output
  output logic                                   drain_valid,
  input  logic                                   drain_ready_last,
  output logic [2*ENTRY_BITS-1:0]                drain_data,
  output logic                                   drain_last
);

  logic                   drain_start_before_q;
  logic                   sweep_request_q;
  logic                   sweeping_q;
  logic                   clear_needed_q;
  logic                   arrived_q;
  logic                   fresh_q;
  logic [LINE_BITS-1:0]   line_q;
  logic [LINE_BITS-1:0]   read_line_q;
  logic                   write_pending_q;
  logic [LINE_BITS-1:0]   write_line_q;
  logic [PROBE_WIDTH-1:0] pending_q;
  logic                   drain_full_q;
  logic                   drain_valid_last_q;
  logic                   drain_last_q;
  logic [ENTRY_BITS-1:0]  beat_first_q;
  logic [ENTRY_BITS-1:0]  beat_second_q;

  logic                   sweep_begin;
  logic                   clearing;
  logic                   processing;
  logic                   final_line;
  logic [PROBE_WIDTH-1:0] line_valid;
  logic [PROBE_WIDTH-1:0] pending;
  logic [PROBE_WIDTH-1:0] first_slot;
  logic [PROBE_WIDTH-1:0] second_slot;
  logic [PROBE_WIDTH-1:0] pending_rest;
  logic                   beat_needed;
  logic                   beat_load;
  logic                   line_done;
  logic                   arrives_next;
  logic                   drain_taken;
  logic [ENTRY_BITS-1:0]  entry_first;
  logic [ENTRY_BITS-1:0]  entry_second;
  logic                   beat_clk;

  // sweep request
  // The start level is taken as high before reset, so that a level held
  // across reset starts no sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start_before_q <= 1'b1;
      sweep_request_q <= 1'b0;
    end else begin
      drain_start_before_q <= drain_start_last;
      sweep_request_q <= (drain_start_last && !drain_start_before_q) || (sweep_request_q && !sweep_begin);
    end
  end

  assign sweep_begin = sweep_request_q && quiet && !sweeping_q && !clear_needed_q && !mbist_active;

  // sweep and clear state
  // The line counter is back at 0 whenever no sweep or clear runs, because
  // both end by stepping past line 127 and MBIST resets it.
  assign clearing = clear_needed_q && !mbist_active;
  assign processing = sweeping_q && arrived_q;
  assign final_line = &line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_needed_q <= 1'b1;
      sweeping_q <= 1'b0;
      line_q <= '0;
    end else if (mbist_active) begin
      clear_needed_q <= 1'b1;
      sweeping_q <= 1'b0;
      line_q <= '0;
    end else begin
      if (clearing && final_line) begin
        clear_needed_q <= 1'b0;
      end
      if (sweep_begin) begin
        sweeping_q <= 1'b1;
      end else if (line_done && final_line) begin
        sweeping_q <= 1'b0;
      end
      if (clearing || line_done) begin
        line_q <= line_q + 1'b1;
      end
    end
  end

  // read ahead
  // The data now at the banks is the current line when arrived_q is set, and
  // the read address is then the line after it.
  assign arrives_next = line_done || !arrived_q;

  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      arrived_q <= 1'b0;
      fresh_q <= 1'b1;
      read_line_q <= '0;
    end else begin
      arrived_q <= arrives_next;
      if (line_done) begin
        fresh_q <= 1'b1;
        read_line_q <= line_q + LINE_BITS'(2);
      end else begin
        if (processing) begin
          fresh_q <= 1'b0;
        end
        read_line_q <= line_q + LINE_BITS'(arrives_next);
      end
    end
  end

  // line data
  always_comb begin
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      line_valid[slot] = read_data[slot][ENTRY_BITS-1];
    end
  end

  assign pending = fresh_q ? line_valid : pending_q;

  always_comb begin
    logic [PROBE_WIDTH-1:0] lower_slots;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      lower_slots = PROBE_WIDTH'((1 << slot) - 1);
      first_slot[slot] = pending[slot] && (pending & lower_slots) == '0;
    end
  end

  always_comb begin
    logic [PROBE_WIDTH-1:0] lower_slots;
    logic [PROBE_WIDTH-1:0] rest;
    rest = pending & ~first_slot;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      lower_slots = PROBE_WIDTH'((1 << slot) - 1);
      second_slot[slot] = rest[slot] && (rest & lower_slots) == '0;
    end
  end

  assign pending_rest = pending & ~first_slot & ~second_slot;

  // beat and line decisions
  // The last line always sends a beat, even an empty one, to carry drain_last.
  assign beat_needed = pending != '0 || final_line;
  assign beat_load = processing && beat_needed && !drain_valid;
  assign line_done = processing && (!beat_needed || (beat_load && pending_rest == '0));

  always_ff @(posedge clk) begin
    if (beat_load) begin
      pending_q <= pending_rest;
    end else if (processing) begin
      pending_q <= pending;
    end
  end

  // write-back
  // A line is written back one cycle after it is done, from registers, so
  // that no bank pin waits on bank data. It is not read again in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
    end else begin
      write_pending_q <= !mbist_active && (clearing || line_done);
    end
  end

  always_ff @(posedge clk) begin
    write_line_q <= line_q;
  end

  // bank access
  assign hold = clear_needed_q || sweep_request_q || sweeping_q || write_pending_q;
  assign bank_active = clear_needed_q || sweeping_q || write_pending_q;
  assign read_enable = sweeping_q;
  assign read_line = read_line_q;
  assign write_enable = write_pending_q;
  assign write_line = write_line_q;

  // beat
  always_comb begin
    entry_first = '0;
    entry_second = '0;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      entry_first = entry_first | ({ENTRY_BITS{first_slot[slot]}} & read_data[slot]);
      entry_second = entry_second | ({ENTRY_BITS{second_slot[slot]}} & read_data[slot]);
    end
  end

  hacc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first_q <= entry_first;
    beat_second_q <= entry_second;
  end

  // drain output
  // drain_ready arrives registered, so a transfer is seen one cycle late and
  // drain_valid drops in that cycle.
  assign drain_taken = drain_valid_last_q && drain_ready_last;
  assign drain_valid = drain_full_q && !drain_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_full_q <= 1'b0;
      drain_valid_last_q <= 1'b0;
      drain_last_q <= 1'b0;
    end else begin
      drain_full_q <= beat_load || drain_valid;
      drain_valid_last_q <= drain_valid;
      if (beat_load) begin
        drain_last_q <= final_line && pending_rest == '0;
      end
    end
  end

  assign drain_data = {beat_second_q, beat_first_q};
  assign drain_last = drain_last_q;

  assign busy = hold || drain_valid;

endmodule
