// XOR-matrix hash of one slot, with the slot's hash register. The slice bits
// are hashed ahead of the input register, from the arriving slot or, after a
// command, from the held one, and the line bits behind it.
module hacc_hash
  import hacc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [HASH_ROWS-1:0][ID_BITS-1:0] hash_rows,

  // slice bits for the input register
  input  logic                              rehash,
  input  logic [ID_BITS-1:0]                arriving_id,
  output logic [1:0]                        early_slice,

  // slot from the input register
  input  logic                              load,
  input  logic [ID_BITS-1:0]                in_id,
  input  logic [INCR_BITS-1:0]              in_incr,
  input  logic [1:0]                        in_slice,

  // hash register
  output logic                              out_valid,
  output logic [ID_BITS-1:0]                out_id,
  output logic [INCR_BITS-1:0]              out_incr,
  output logic [1:0]                        out_slice,
  output logic [LINE_BITS-1:0]              out_line
);

  logic [ID_BITS-1:0]   slice_id;
  logic [HASH_ROWS-1:0] hash;
  logic                 valid_q;
  logic [ID_BITS-1:0]   id_q;
  logic [INCR_BITS-1:0] incr_q;
  logic [HASH_ROWS-1:0] hash_q;
  logic                 data_clk;

  assign slice_id = rehash ? in_id : arriving_id;

  always_comb begin
    for (int r = 0; r < 2; r++)
      hash[r] = ^(slice_id & hash_rows[r]);
    for (int r = 2; r < HASH_ROWS; r++)
      hash[r] = ^(in_id & hash_rows[r]);
  end

  assign early_slice = hash[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= load;
  end

  hacc_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    id_q <= in_id;
    incr_q <= in_incr;
    hash_q <= {hash[HASH_ROWS-1:2], in_slice};
  end

  assign out_valid = valid_q;
  assign out_id = id_q;
  assign out_incr = incr_q;
  assign out_slice = hash_q[1:0];
  assign out_line = hash_q[HASH_ROWS-1:2];

endmodule
