// Table slice partition.
// Probe requests pass the input register into the probe pipeline, which reads
// a line of the eight banks, adds to the matching entry or inserts the ID,
// and retries or spills on a full line. The sweep and clear unit and the
// MBIST engine take the banks over while no posting is inside the slice.
module hacc_slice
  import hacc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out,

  // probe requests
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [ID_BITS-1:0]      req_id,
  input  logic [INCR_BITS-1:0]    req_incr,
  input  logic [LINE_BITS-1:0]    req_line,

  // table entries out
  output logic                    drain_valid,
  input  logic                    drain_ready,
  output logic [2*ENTRY_BITS-1:0] drain_data,
  output logic                    drain_last,

  // spilled postings
  output logic                    spill_valid,
  input  logic                    spill_ready,
  output logic [ID_BITS-1:0]      spill_id,
  output logic [INCR_BITS-1:0]    spill_incr,

  // configuration
  input  logic [7:0]              cfg_probe_limit,
  input  logic                    cfg_drain_start,

  // MBIST
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic                    mbist_fail,

  output logic                    idle
);

  logic                   in_valid;
  logic [ID_BITS-1:0]     in_id;
  logic [INCR_BITS-1:0]   in_incr;
  logic [LINE_BITS-1:0]   in_line;
  logic [7:0]             probe_limit;
  logic                   in_take;
  logic                   drain_start_last;
  logic                   drain_ready_last;
  logic                   spill_ready_last;
  logic                   mbist_start_last;

  logic                   probe_read_enable;
  logic [LINE_BITS-1:0]   probe_read_line;
  logic [PROBE_WIDTH-1:0] probe_write_enable;
  logic [LINE_BITS-1:0]   probe_write_line;
  logic [ENTRY_BITS-1:0]  probe_write_entry;
  logic                   probe_write_insert;
  logic                   probe_busy;

  logic                   drain_hold;
  logic                   drain_busy;
  logic                   drain_active;
  logic                   drain_read_enable;
  logic [LINE_BITS-1:0]   drain_read_line;
  logic                   drain_write_enable;
  logic [LINE_BITS-1:0]   drain_write_line;

  logic                   mbist_active;
  logic                   mbist_read_enable;
  logic [LINE_BITS-1:0]   mbist_read_line;
  logic                   mbist_write_enable;
  logic [LINE_BITS-1:0]   mbist_write_line;
  logic                   mbist_write_value;

  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data;

  // scan chains are stitched in layout
  assign scan_out = '0;

  hacc_slice_in u_in (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_id(req_id),
    .req_incr(req_incr),
    .req_line(req_line),
    .cfg_probe_limit(cfg_probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .drain_ready(drain_ready),
    .spill_ready(spill_ready),
    .mbist_start(mbist_start),
    .take(in_take),
    .hold(drain_hold || mbist_active),
    .in_valid(in_valid),
    .in_id(in_id),
    .in_incr(in_incr),
    .in_line(in_line),
    .probe_limit(probe_limit),
    .drain_start_last(drain_start_last),
    .drain_ready_last(drain_ready_last),
    .spill_ready_last(spill_ready_last),
    .mbist_start_last(mbist_start_last)
  );

  hacc_probe u_probe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_id(in_id),
    .in_incr(in_incr),
    .in_line(in_line),
    .probe_limit(probe_limit),
    .in_take(in_take),
    .bank_busy(drain_active || mbist_active),
    .read_enable(probe_read_enable),
    .read_line(probe_read_line),
    .read_data(read_data),
    .write_enable(probe_write_enable),
    .write_line(probe_write_line),
    .write_entry(probe_write_entry),
    .write_insert(probe_write_insert),
    .spill_valid(spill_valid),
    .spill_ready_last(spill_ready_last),
    .spill_id(spill_id),
    .spill_incr(spill_incr),
    .busy(probe_busy)
  );

  hacc_table u_table (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .probe_read_enable(probe_read_enable),
    .probe_read_line(probe_read_line),
    .probe_write_enable(probe_write_enable),
    .probe_write_line(probe_write_line),
    .probe_write_entry(probe_write_entry),
    .probe_write_insert(probe_write_insert),
    .drain_active(drain_active),
    .drain_read_enable(drain_read_enable),
    .drain_read_line(drain_read_line),
    .drain_write_enable(drain_write_enable),
    .drain_write_line(drain_write_line),
    .mbist_active(mbist_active),
    .mbist_read_enable(mbist_read_enable),
    .mbist_read_line(mbist_read_line),
    .mbist_write_enable(mbist_write_enable),
    .mbist_write_line(mbist_write_line),
    .mbist_write_value(mbist_write_value),
    .read_data(read_data)
  );

  hacc_slice_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .drain_start_last(drain_start_last),
    .quiet(!in_valid && !probe_busy),
    .mbist_active(mbist_active),
    .hold(drain_hold),
    .busy(drain_busy),
    .bank_active(drain_active),
    .read_enable(drain_read_enable),
    .read_line(drain_read_line),
    .read_data(read_data),
    .write_enable(drain_write_enable),
    .write_line(drain_write_line),
    .drain_valid(drain_valid),
    .drain_ready_last(drain_ready_last),
    .drain_data(drain_data),
    .drain_last(drain_last)
  );

  hacc_slice_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start(mbist_start_last),
    .active(mbist_active),
    .read_enable(mbist_read_enable),
    .read_line(mbist_read_line),
    .read_data(read_data),
    .write_enable(mbist_write_enable),
    .write_line(mbist_write_line),
    .write_value(mbist_write_value),
    .done(mbist_done),
    .fail(mbist_fail)
  );

  // idle is read in the same cycle by the top, so it is built from state
  // alone and is low in the first cycle after a request is taken
  assign idle = rst_n && !in_valid && !probe_busy && !drain_busy && !mbist_active;

endmodule
