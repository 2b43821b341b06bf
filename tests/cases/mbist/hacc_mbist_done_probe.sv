// Edges of clk from the release of rst_n to MBIST done, for hacc_tb's figure
//
// The design's bench may not reach inside hacc_top, so this probe stands
// outside its file list. Compile it after the bench's files to have hacc_tb
// print FIGURE mbist_reset_refusal_cycles.
module hacc_mbist_done_probe (
  input logic clk,
  input logic rst_n,
  input logic done
);

  bit counting = 1'b0;
  int edges = 0;

  initial hacc_bench_pkg::done_probe_on = 1'b1;

  always @(posedge rst_n) begin
    counting = 1'b1;
    edges = 0;
    hacc_bench_pkg::done_after_release = -1;
  end

  always @(posedge clk)
    if (counting)
      edges++;

  // done rises in the update of the edge that was counted last
  always @(posedge done) begin
    if (counting) begin
      hacc_bench_pkg::done_after_release = edges;
      counting = 1'b0;
    end
  end

endmodule

bind hacc_test hacc_mbist_done_probe u_done_probe (
  .clk(clk_top),
  .rst_n(rst_n),
  .done(mbist_done)
);
