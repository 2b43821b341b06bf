// Test controllers: clock selection, reset synchronizers, shift phase
// generator, TAP, MBIST sequencer and the spill banks' MBIST engine.
module hacc_test (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         clk_top,
  output logic [3:0]   clk_slice,
  output logic         rst_top_n,
  output logic [3:0]   rst_slice_n,

  // test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // MBIST, in the clk_top domain
  input  logic         mbist_allowed,
  output logic         mbist_busy,
  output logic         mbist_slice_start,
  input  logic [3:0]   slice_mbist_done,
  input  logic [3:0]   slice_mbist_fail,

  // spill bank test port
  output logic         spill_test_active,
  output logic [1:0]   spill_test_enable,
  output logic         spill_test_write,
  output logic [7:0]   spill_test_addr,
  output logic [63:0]  spill_test_wdata,
  input  logic [127:0] spill_test_rdata
);

  logic [4:0] scan_phase;
  logic       tap_start;
  logic       tap_seen;
  logic       mbist_done;
  logic [4:0] mbist_fail;
  logic       mbist_refused;
  logic       spill_start;
  logic       spill_done;
  logic [1:0] spill_fail;

  // shift and capture phases
  hacc_phase_gen u_phase_gen (
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .phase(scan_phase)
  );

  // domain clocks
  hacc_clock_mux u_clk_mux_top (
    .clk_func(clk),
    .clk_test(scan_phase[0]),
    .select_test(test_mode),
    .clk_out(clk_top)
  );

  hacc_clock_mux u_clk_mux_slice0 (
    .clk_func(clk),
    .clk_test(scan_phase[1]),
    .select_test(test_mode),
    .clk_out(clk_slice[0])
  );

  hacc_clock_mux u_clk_mux_slice1 (
    .clk_func(clk),
    .clk_test(scan_phase[2]),
    .select_test(test_mode),
    .clk_out(clk_slice[1])
  );

  hacc_clock_mux u_clk_mux_slice2 (
    .clk_func(clk),
    .clk_test(scan_phase[3]),
    .select_test(test_mode),
    .clk_out(clk_slice[2])
  );

  hacc_clock_mux u_clk_mux_slice3 (
    .clk_func(clk),
    .clk_test(scan_phase[4]),
    .select_test(test_mode),
    .clk_out(clk_slice[3])
  );

  // domain resets
  hacc_reset_sync u_rst_sync_top (
    .clk(clk_top),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_top_n)
  );

  hacc_reset_sync u_rst_sync_slice0 (
    .clk(clk_slice[0]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_slice_n[0])
  );

  hacc_reset_sync u_rst_sync_slice1 (
    .clk(clk_slice[1]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_slice_n[1])
  );

  hacc_reset_sync u_rst_sync_slice2 (
    .clk(clk_slice[2]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_slice_n[2])
  );

  hacc_reset_sync u_rst_sync_slice3 (
    .clk(clk_slice[3]),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_slice_n[3])
  );

  // test access port
  hacc_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_start(tap_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_refused(mbist_refused),
    .mbist_seen(tap_seen)
  );

  // MBIST
  hacc_mbist_seq u_mbist_seq (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .tap_start(tap_start),
    .tap_seen(tap_seen),
    .done(mbist_done),
    .fail(mbist_fail),
    .refused(mbist_refused),
    .allowed(mbist_allowed),
    .busy(mbist_busy),
    .slice_start(mbist_slice_start),
    .slice_done(slice_mbist_done),
    .slice_fail(slice_mbist_fail),
    .spill_start(spill_start),
    .spill_active(spill_test_active),
    .spill_done(spill_done),
    .spill_fail(spill_fail)
  );

  hacc_spill_mbist u_spill_mbist (
    .clk(clk_top),
    .rst_n(rst_top_n),
    .start(spill_start),
    .done(spill_done),
    .fail(spill_fail),
    .test_active(spill_test_active),
    .test_enable(spill_test_enable),
    .test_write(spill_test_write),
    .test_addr(spill_test_addr),
    .test_wdata(spill_test_wdata),
    .test_rdata(spill_test_rdata)
  );

endmodule
