// Scan controls of the bench over the shift window of the power configurations
`timescale 1ns / 1ps

module shift_window_probe;

  localparam real FRAME_NS = 10.0;

  hacc_tb bench ();

  real from_ns;
  real to_ns;
  bit  watching = 1'b0;
  int  faults = 0;

  task automatic expect_shift(string when);
    if (bench.test_mode !== 1'b1 || bench.scan_en !== 1'b1 || bench.rst_n !== 1'b1) begin
      $display("shift window: FAIL at %0.3f ns (%s), test_mode %b, scan_en %b, rst_n %b",
               $realtime, when, bench.test_mode, bench.scan_en, bench.rst_n);
      faults++;
    end
  endtask

  always @(bench.test_mode or bench.scan_en or bench.rst_n)
    if (watching)
      expect_shift("a change inside the window");

  // The window must hold whole frames, so that every phase rises equally
  // often in it.
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns))
      $fatal(1, "shift window: give +window_from_ns and +window_to_ns");
    if (to_ns <= from_ns || $rtoi((to_ns - from_ns) / FRAME_NS) * FRAME_NS != to_ns - from_ns)
      $fatal(1, "shift window: %0.3f to %0.3f ns is no whole number of %0.1f ns frames", from_ns, to_ns, FRAME_NS);
    #(from_ns);
    expect_shift("the start");
    watching = 1'b1;
    #(to_ns - from_ns);
    watching = 1'b0;
    expect_shift("the end");
    if (faults == 0)
      $display("shift window: scan shift in test mode from %0.3f to %0.3f ns, %0d frames",
               from_ns, to_ns, $rtoi((to_ns - from_ns) / FRAME_NS));
  end

endmodule
