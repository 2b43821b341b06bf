// Table bank: one 128x64 register file, one read and one write port
//
// The register file draws its clock pins' energy on every rising edge,
// whether it reads or writes or not, so each port is clocked only in the
// cycles that use it. A probe reads the banks that hold its line's entries
// and writes one of them. The test enable is tied low: the banks are idle in
// test mode (their enables are held low there), so shift and capture leave
// them unclocked.
module hacc_ram_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  hacc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  hacc_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
