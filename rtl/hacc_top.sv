// Sparse hash score accumulator: the top level's own units around four table
// slices, with the test controllers and the through-bus stages
module hacc_top
  import hacc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // fabric
  input  logic                 post_valid,
  output logic                 post_ready,
  input  logic [255:0]         post_data,
  output logic                 cand_valid,
  input  logic                 cand_ready,
  output logic [255:0]         cand_data,

  // through-bus
  input  logic [FEAT_BITS-1:0] feat_in,
  output logic [FEAT_BITS-1:0] feat_out,

  // scan
  input  logic                 scan_clk,
  input  logic                 test_mode,
  input  logic                 scan_en,
  // chains 0 to 7 are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [39:0]          scan_out,

  // test access port
  input  logic                 tck,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  input  logic                 trst_n
);

  // clocks and resets
  logic              clk_top;
  logic [SLICES-1:0] clk_slice;
  logic              rst_top_n;
  logic [SLICES-1:0] rst_slice_n;

  // MBIST
  logic              mbist_allowed;
  logic              mbist_busy;
  logic              mbist_slice_start;
  logic [SLICES-1:0] slice_mbist_done;
  logic [SLICES-1:0] slice_mbist_fail;
  logic              spill_test_active;
  logic [1:0]        spill_test_enable;
  logic              spill_test_write;
  logic [7:0]        spill_test_addr;
  logic [63:0]       spill_test_wdata;
  logic [127:0]      spill_test_rdata;

  // ingress and hash
  logic [SLOTS-1:0][ID_BITS-1:0]   slot_id;
  logic [SLOTS-1:0][INCR_BITS-1:0] slot_incr;
  logic [SLOTS-1:0][1:0]           slot_slice;
  logic [SLOTS-1:0][1:0]           early_slice;
  logic                            rehash;
  logic [SLOTS-1:0]                hash_load;
  logic                            ingress_empty;
  logic                            quiet;
  logic                            downstream_empty;
  logic [SLOTS-1:0]                hash_valid;
  logic [SLOTS-1:0][ID_BITS-1:0]   hash_id;
  logic [SLOTS-1:0][INCR_BITS-1:0] hash_incr;
  logic [SLOTS-1:0][1:0]           hash_slice;
  logic [SLOTS-1:0][LINE_BITS-1:0] hash_line;

  // commands and configuration
  logic                              command_valid;
  logic [3:0]                        command_opcode;
  logic [7:0]                        command_address;
  logic [7:0]                        command_sequence;
  logic [31:0]                       command_data;
  logic                              command_ready;
  logic [HASH_ROWS-1:0][ID_BITS-1:0] hash_rows;
  logic [7:0]                        probe_limit;
  logic [SCORE_BITS-1:0]             min_score;
  logic                              query_active;
  logic                              end_query_busy;
  logic                              query_end;
  logic                              drain_finished;
  logic                              end_taken;
  logic                              response_valid;
  logic                              response_end;
  logic [255:0]                      response_beat;
  logic                              response_taken;
  logic [2:0]                        candidates_sent;

  // partition ports
  logic [SLICES-1:0]                   req_valid;
  logic [SLICES-1:0]                   req_ready;
  logic [SLICES-1:0][ID_BITS-1:0]      req_id;
  logic [SLICES-1:0][INCR_BITS-1:0]    req_incr;
  logic [SLICES-1:0][LINE_BITS-1:0]    req_line;
  logic [SLICES-1:0]                   request_taken;
  logic                                crossbar_empty;
  logic [SLICES-1:0]                   drain_valid;
  logic [SLICES-1:0]                   drain_ready;
  logic [SLICES-1:0][127:0]            drain_data;
  logic [SLICES-1:0]                   drain_last;
  logic [SLICES-1:0]                   spill_valid;
  logic [SLICES-1:0]                   spill_ready;
  logic [SLICES-1:0][ID_BITS-1:0]      spill_id;
  logic [SLICES-1:0][INCR_BITS-1:0]    spill_incr;
  logic                                cfg_drain_start;
  logic [SLICES-1:0]                   slice_idle;

  // spill buffer
  logic [1:0]                 spilled;
  logic [2:0]                 dropped;
  logic                       spill_drained;
  logic                       spill_buffer_empty;
  logic                       readout_active;
  logic                       readout_ready;
  logic                       readout_valid;
  logic                       readout_last;
  logic [1:0]                 readout_entry_valid;
  logic [1:0][ENTRY_BITS-1:0] readout_entry;

  hacc_test u_test (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_top(clk_top),
    .clk_slice(clk_slice),
    .rst_top_n(rst_top_n),
    .rst_slice_n(rst_slice_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .mbist_allowed(mbist_allowed),
    .mbist_busy(mbist_busy),
    .mbist_slice_start(mbist_slice_start),
    .slice_mbist_done(slice_mbist_done),
    .slice_mbist_fail(slice_mbist_fail),
    .spill_test_active(spill_test_active),
    .spill_test_enable(spill_test_enable),
    .spill_test_write(spill_test_write),
    .spill_test_addr(spill_test_addr),
    .spill_test_wdata(spill_test_wdata),
    .spill_test_rdata(spill_test_rdata)
  );

  hacc_ingress u_ingress (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_data(post_data),
    .early_slice(early_slice),
    .rehash(rehash),
    .slot_id(slot_id),
    .slot_incr(slot_incr),
    .slot_slice(slot_slice),
    .hash_load(hash_load),
    .request_taken(request_taken),
    .command_valid(command_valid),
    .command_opcode(command_opcode),
    .command_address(command_address),
    .command_sequence(command_sequence),
    .command_data(command_data),
    .command_ready(command_ready),
    .end_query_busy(end_query_busy),
    .downstream_empty(downstream_empty),
    .slice_idle(slice_idle),
    .mbist_busy(mbist_busy),
    .ingress_empty(ingress_empty),
    .quiet(quiet)
  );

  hacc_hash u_hash0 (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .hash_rows(hash_rows),
    .rehash(rehash),
    .arriving_id(post_data[63:32]),
    .early_slice(early_slice[0]),
    .load(hash_load[0]),
    .in_id(slot_id[0]),
    .in_incr(slot_incr[0]),
    .in_slice(slot_slice[0]),
    .out_valid(hash_valid[0]),
    .out_id(hash_id[0]),
    .out_incr(hash_incr[0]),
    .out_slice(hash_slice[0]),
    .out_line(hash_line[0])
  );

  hacc_hash u_hash1 (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .hash_rows(hash_rows),
    .rehash(rehash),
    .arriving_id(post_data[127:96]),
    .early_slice(early_slice[1]),
    .load(hash_load[1]),
    .in_id(slot_id[1]),
    .in_incr(slot_incr[1]),
    .in_slice(slot_slice[1]),
    .out_valid(hash_valid[1]),
    .out_id(hash_id[1]),
    .out_incr(hash_incr[1]),
    .out_slice(hash_slice[1]),
    .out_line(hash_line[1])
  );

  hacc_hash u_hash2 (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .hash_rows(hash_rows),
    .rehash(rehash),
    .arriving_id(post_data[191:160]),
    .early_slice(early_slice[2]),
    .load(hash_load[2]),
    .in_id(slot_id[2]),
    .in_incr(slot_incr[2]),
    .in_slice(slot_slice[2]),
    .out_valid(hash_valid[2]),
    .out_id(hash_id[2]),
    .out_incr(hash_incr[2]),
    .out_slice(hash_slice[2]),
    .out_line(hash_line[2])
  );

  hacc_hash u_hash3 (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .hash_rows(hash_rows),
    .rehash(rehash),
    .arriving_id(post_data[255:224]),
    .early_slice(early_slice[3]),
    .load(hash_load[3]),
    .in_id(slot_id[3]),
    .in_incr(slot_incr[3]),
    .in_slice(slot_slice[3]),
    .out_valid(hash_valid[3]),
    .out_id(hash_id[3]),
    .out_incr(hash_incr[3]),
    .out_slice(hash_slice[3]),
    .out_line(hash_line[3])
  );

  hacc_crossbar u_crossbar (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .in_valid(hash_valid),
    .in_id(hash_id),
    .in_incr(hash_incr),
    .in_slice(hash_slice),
    .in_line(hash_line),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_id(req_id),
    .req_incr(req_incr),
    .req_line(req_line),
    .request_taken(request_taken),
    .empty(crossbar_empty)
  );

  hacc_spill u_spill (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_id(spill_id),
    .spill_incr(spill_incr),
    .spilled(spilled),
    .dropped(dropped),
    .drained(spill_drained),
    .buffer_empty(spill_buffer_empty),
    .readout_active(readout_active),
    .readout_ready(readout_ready),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_entry_valid(readout_entry_valid),
    .readout_entry(readout_entry),
    .spill_test_active(spill_test_active),
    .spill_test_enable(spill_test_enable),
    .spill_test_write(spill_test_write),
    .spill_test_addr(spill_test_addr),
    .spill_test_wdata(spill_test_wdata),
    .spill_test_rdata(spill_test_rdata)
  );

  hacc_drain u_drain (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .query_end(query_end),
    .min_score(min_score),
    .finished(drain_finished),
    .cfg_drain_start(cfg_drain_start),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .readout_active(readout_active),
    .readout_ready(readout_ready),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_entry_valid(readout_entry_valid),
    .readout_entry(readout_entry),
    .response_valid(response_valid),
    .response_end(response_end),
    .response_beat(response_beat),
    .response_taken(response_taken),
    .end_taken(end_taken),
    .candidates_sent(candidates_sent),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data)
  );

  hacc_config u_config (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_opcode(command_opcode),
    .command_address(command_address),
    .command_sequence(command_sequence),
    .command_data(command_data),
    .command_ready(command_ready),
    .postings_hashed(hash_valid),
    .spilled(spilled),
    .dropped(dropped),
    .candidates_sent(candidates_sent),
    .hash_rows(hash_rows),
    .probe_limit(probe_limit),
    .min_score(min_score),
    .query_active(query_active),
    .end_query_busy(end_query_busy),
    .query_end(query_end),
    .drain_finished(drain_finished),
    .end_taken(end_taken),
    .response_valid(response_valid),
    .response_end(response_end),
    .response_beat(response_beat),
    .response_taken(response_taken)
  );

  hacc_feat_pipe u_feat_pipe (
    .clk(clk_top),
    .feat_in(feat_in),
    .feat_out(feat_out)
  );

  // Every posting ahead of a command has been written once the hash, crossbar
  // and queues are empty, the spill staging registers have reached their
  // banks and the slices are idle.
  assign downstream_empty = hash_valid == '0 && crossbar_empty && spill_drained;

  assign mbist_allowed = quiet && ingress_empty && !query_active && !end_query_busy
                         && !response_valid && !cand_valid && spill_buffer_empty;

  // table slices
  hacc_slice u_slice0 (
    .clk(clk_slice[0]),
    .rst_n(rst_slice_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_id(req_id[0]),
    .req_incr(req_incr[0]),
    .req_line(req_line[0]),
    .drain_valid(drain_valid[0]),
    .drain_ready(drain_ready[0]),
    .drain_data(drain_data[0]),
    .drain_last(drain_last[0]),
    .spill_valid(spill_valid[0]),
    .spill_ready(spill_ready[0]),
    .spill_id(spill_id[0]),
    .spill_incr(spill_incr[0]),
    .cfg_probe_limit(probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_slice_start),
    .mbist_done(slice_mbist_done[0]),
    .mbist_fail(slice_mbist_fail[0]),
    .idle(slice_idle[0])
  );

  hacc_slice u_slice1 (
    .clk(clk_slice[1]),
    .rst_n(rst_slice_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_id(req_id[1]),
    .req_incr(req_incr[1]),
    .req_line(req_line[1]),
    .drain_valid(drain_valid[1]),
    .drain_ready(drain_ready[1]),
    .drain_data(drain_data[1]),
    .drain_last(drain_last[1]),
    .spill_valid(spill_valid[1]),
    .spill_ready(spill_ready[1]),
    .spill_id(spill_id[1]),
    .spill_incr(spill_incr[1]),
    .cfg_probe_limit(probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_slice_start),
    .mbist_done(slice_mbist_done[1]),
    .mbist_fail(slice_mbist_fail[1]),
    .idle(slice_idle[1])
  );

  hacc_slice u_slice2 (
    .clk(clk_slice[2]),
    .rst_n(rst_slice_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_id(req_id[2]),
    .req_incr(req_incr[2]),
    .req_line(req_line[2]),
    .drain_valid(drain_valid[2]),
    .drain_ready(drain_ready[2]),
    .drain_data(drain_data[2]),
    .drain_last(drain_last[2]),
    .spill_valid(spill_valid[2]),
    .spill_ready(spill_ready[2]),
    .spill_id(spill_id[2]),
    .spill_incr(spill_incr[2]),
    .cfg_probe_limit(probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_slice_start),
    .mbist_done(slice_mbist_done[2]),
    .mbist_fail(slice_mbist_fail[2]),
    .idle(slice_idle[2])
  );

  hacc_slice u_slice3 (
    .clk(clk_slice[3]),
    .rst_n(rst_slice_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_id(req_id[3]),
    .req_incr(req_incr[3]),
    .req_line(req_line[3]),
    .drain_valid(drain_valid[3]),
    .drain_ready(drain_ready[3]),
    .drain_data(drain_data[3]),
    .drain_last(drain_last[3]),
    .spill_valid(spill_valid[3]),
    .spill_ready(spill_ready[3]),
    .spill_id(spill_id[3]),
    .spill_incr(spill_incr[3]),
    .cfg_probe_limit(probe_limit),
    .cfg_drain_start(cfg_drain_start),
    .mbist_start(mbist_slice_start),
    .mbist_done(slice_mbist_done[3]),
    .mbist_fail(slice_mbist_fail[3]),
    .idle(slice_idle[3])
  );

  assign scan_out[7:0] = '0;

endmodule
