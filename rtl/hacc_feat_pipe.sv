// Feature-fetch through-bus, two register stages
module hacc_feat_pipe
  import hacc_pkg::*;
(
  input  logic                 clk,
  input  logic [FEAT_BITS-1:0] feat_in,
  output logic [FEAT_BITS-1:0] feat_out
);

  // stage 1 is placed on the west edge and stage 2 on the east edge, so the
  // bus crosses the die in the cycle between them
  logic [FEAT_BITS-1:0] west_q;
  logic [FEAT_BITS-1:0] east_q;

  always_ff @(posedge clk) begin
    west_q <= feat_in;
  end

  always_ff @(posedge clk) begin
    east_q <= west_q;
  end

  assign feat_out = east_q;

endmodule
