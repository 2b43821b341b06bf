// Deep-line flags of the table, one a line.
// Entries are added only within a query, each at the first empty slot, and a
// sweep or clear empties whole lines, so the valid entries of a line are
// always its first slots. A line's flag is set by an insert into one of its
// last slots and cleared with the line. It is written in the cycle that the
// banks sample the write, so a flag read in that cycle is stale exactly as
// the banks' data is.
module hacc_deep_lines
  import hacc_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic                 write_enable,
  input  logic [LINE_BITS-1:0] write_line,
  input  logic                 write_deep,

  input  logic [LINE_BITS-1:0] read_line,
  output logic                 read_deep
);

  logic [LINES-1:0] deep_q;
  logic             deep_clk;

  hacc_clock_gate u_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(deep_clk)
  );

  always_ff @(posedge deep_clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (write_line == LINE_BITS'(line)) begin
        deep_q[line] <= write_deep;
      end
    end
  end

  assign read_deep = deep_q[read_line];

endmodule
