// Crossbar source register and the four slice queues. Every slot of the
// source register is offered to all four queues with its target slice, and
// each queue writes its own postings of the beat in slot order in one cycle.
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

  // source register
  logic [SLOTS-1:0][SLICES-1:0]    target_q;
  logic [SLOTS-1:0][WORD_BITS-1:0] word_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      target_q <= '0;
    else
      target_q <= target;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_source
    logic                 source_clk;
    logic [WORD_BITS-1:0] slot_word_q;

    hacc_clock_gate u_source_gate (
      .clk(clk),
      .enable(in_valid[s]),
      .test_enable(scan_en),
      .gated_clk(source_clk)
    );

    always_ff @(posedge source_clk) begin
      slot_word_q <= {in_id[s], in_incr[s], in_line[s]};
    end

    assign word_q[s] = slot_word_q;
  end

  // write enables by slice
  logic [SLICES-1:0][SLOTS-1:0] write_enable;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < SLOTS; s++)
        write_enable[k][s] = target_q[s][k];
    end
  end

  // slice queues
  logic [SLICES-1:0] queue_empty;

  hacc_slice_queue u_queue0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(write_enable[0]),
    .write_word(word_q),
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
    .write_enable(write_enable[1]),
    .write_word(word_q),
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
    .write_enable(write_enable[2]),
    .write_word(word_q),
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
    .write_enable(write_enable[3]),
    .write_word(word_q),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_id(req_id[3]),
    .req_incr(req_incr[3]),
    .req_line(req_line[3]),
    .empty(queue_empty[3])
  );

  assign request_taken = req_valid & req_ready;
  assign empty = target_q == '0 && &queue_empty;

endmodule
