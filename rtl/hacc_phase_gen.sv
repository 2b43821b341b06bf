// Shift and capture phases for the five scan domains.
//
// A one-hot ring of five flops on scan_clk gives five 100 MHz phases, each
// high for one scan_clk period and each rising one period after the one
// before. The ring is held at phase 0 while test_mode is low and starts once
// test_mode has passed its synchronizer. Only test_mode controls it, so a
// pattern that pulses rst_n never moves the phases.
module hacc_phase_gen (
  input  logic       scan_clk,
  input  logic       test_mode,
  output logic [4:0] phase
);

  logic       running;
  logic [4:0] phase_q;

  hacc_sync u_run_sync (
    .clk(scan_clk),
    .async_in(test_mode),
    .sync_out(running)
  );

  // Phase 0 is refilled only when phases 0 to 3 are all low. A ring that
  // powers up with test_mode already high, and so is never held, then still
  // settles to one-hot within four cycles.
  always_ff @(posedge scan_clk) begin
    if (!running) begin
      phase_q <= 5'b00001;
    end else begin
      phase_q <= {phase_q[3:0], ~|phase_q[3:0]};
    end
  end

  assign phase = phase_q;

  // exactly one phase high once settled
  assert property (@(posedge scan_clk)
    $past(running, 1) && $past(running, 2) && $past(running, 3) && $past(running, 4) |-> $onehot(phase_q))
    else $error("scan phase ring is not one-hot: %b", phase_q);

endmodule
