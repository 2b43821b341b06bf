// Count of valid entries in each table line.
// Entries are added only within a query, each at the first empty slot, and a
// sweep or clear empties whole lines, so the valid entries of a line are
// always its first slots. The count saturates at the last slot. It is
// written in the cycle that the banks sample the write, so a count read in
// that cycle is stale exactly as the banks' data is.
module hacc_line_fill
  import hacc_pkg::*;
#(
  parameter int FILL_BITS = $clog2(PROBE_WIDTH)
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 write_enable,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic [FILL_BITS-1:0] write_fill,

  input  logic [LINE_BITS-1:0] read_line,
  output logic [FILL_BITS-1:0] read_fill
);

  logic [LINES-1:0][FILL_BITS-1:0] fill_q;
  logic                            fill_clk;

  hacc_clock_gate u_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (write_line == LINE_BITS'(line)) begin
        fill_q[line] <= write_fill;
      end
    end
  end

  assign read_fill = fill_q[read_line];

endmodule
