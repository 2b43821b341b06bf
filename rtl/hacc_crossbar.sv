// Crossbar to the four slice queues. Every slot of the hash registers is
// offered to all four queues with its target slice, each queue registers the
// slots that target it in its own copy of the source register, and writes
// them in slot order in the next cycle.
module hacc_crossbar
  import hacc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // from the hash registers
  input  logic [SLOTS-1:0]                     in_valid,
  input  logic [SLOTS-1:0][ID_BITS-1:0]        in_id,
  input  logic [SLOTS-1:0][INCR_BITS-1:0]      in_incr,
  input  logic [SLOTS-1:0][1:0]                in_slice,
  input  logic [SLOTS-1:0][LINE_BITS-1:0]      in_line,

  // partition request ports
  output logic [SLICES-1:0]                    req_valid,
  input  logic [SLICES-1:0]                    req_ready,
  output logic [SLICES-1:0][ID_BITS-1:0]       req_id,
  output logic [SLICES-1:0][INCR_BITS-1:0]     req_incr,
  output logic [SLICES-1:0][LINE_BITS-1:0]     req_line,

  output logic [SLICES-1:0]                    request_taken,
  output logic                                 empty
);

  localparam int WORD_BITS = ID_BITS + INCR_BITS + LINE_BITS;

  // target slice
  logic [SLOTS-1:0][SLICES-1:0] target;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < SLICES; k++)
        target[s][k] = in_valid[s] && in_slice[s] == 2'(k);
    end
  end

  // slot words
  logic [SLOTS-1:0][WORD_BITS-1:0] word;
  logic [SLICES-1:0][SLOTS-1:0]    queue_target;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      word[s] = {in_id[s], in_incr[s], in_line[s]};
      for (int k = 0; k < SLICES; k++)
        queue_target[k][s] = target[s][k];
    end
  end

  // slice queues
  logic [SLICES-1:0] queue_empty;

  hacc_slice_queue u_queue0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_target(queue_target[0]),
    .in_word(word),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_id(req_id[0]),
    .req_incr(req_incr[0]),
    .req_line(req_line[0]),
    .empty(queue_empty[0])
  );

  hacc_slice_queue u_queue1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_target(queue_target[1]),
    .in_word(word),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_id(req_id[1]),
    .req_incr(req_incr[1]),
    .req_line(req_line[1]),
    .empty(queue_empty[1])
  );

  hacc_slice_queue u_queue2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_target(queue_target[2]),
    .in_word(word),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_id(req_id[2]),
    .req_incr(req_incr[2]),
    .req_line(req_line[2]),
    .empty(queue_empty[2])
  );

  hacc_slice_queue u_queue3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_target(queue_target[3]),
    .in_word(word),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_id(req_id[3]),
    .req_incr(req_incr[3]),
    .req_line(req_line[3]),
    .empty(queue_empty[3])
  );

  assign request_taken = req_valid & req_ready;
  assign empty = &queue_empty;

endmodule
