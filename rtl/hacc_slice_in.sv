// Partition input register
module hacc_slice_in
  import hacc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // ports
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [ID_BITS-1:0]   req_id,
  input  logic [INCR_BITS-1:0] req_incr,
  input  logic [LINE_BITS-1:0] req_line,
  input  logic [7:0]           cfg_probe_limit,
  input  logic                 cfg_drain_start,
  input  logic                 drain_ready,
  input  logic                 spill_ready,
  input  logic                 mbist_start,

  // slice side
  input  logic                 take,
  input  logic                 hold,
  output logic                 in_valid,
  output logic [ID_BITS-1:0]   in_id,
  output logic [INCR_BITS-1:0] in_incr,
  output logic [LINE_BITS-1:0] in_line,
  output logic [7:0]           probe_limit,
  output logic                 drain_start_last,
  output logic                 drain_ready_last,
  output logic                 spill_ready_last,
  output logic                 mbist_start_last
);

  logic accept;
  logic request_clk;

  // request
  assign req_ready = rst_n && !hold && (!in_valid || take);
  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept || (in_valid && !take);
    end
  end

  hacc_clock_gate u_request_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    in_id <= req_id;
    in_incr <= req_incr;
    in_line <= req_line;
  end

  // configuration, handshakes and test
  always_ff @(posedge clk) begin
    probe_limit <= cfg_probe_limit;
    drain_start_last <= cfg_drain_start;
    drain_ready_last <= drain_ready;
    spill_ready_last <= spill_ready;
    mbist_start_last <= mbist_start;
  end

endmodule
