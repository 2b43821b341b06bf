// IEEE 1149.1 test access port with the MBIST control and status registers.
//
// The 16-state controller runs on tck and is reset by trst_n or by five tck
// edges with tms high. One 32-bit shift register serves every data register,
// with tdi entering at the top of the selected length, and tdo is launched on
// the falling edge. Done from the MBIST sequencer is synchronized here, and
// fail and refused, which hold still from before done rises, are taken into
// registers of this domain on the first synchronized sample of done. The
// status shows done only after three samples in a row, so the one taken
// holds the result of that done (done and its bits clear together), and it
// keeps that result until done is seen low, even where rst_n has cleared the
// sequencer's bits. mbist_seen, the latest sample, goes back to the
// sequencer, which raises done again only after this side has seen it low.
module hacc_tap
  import hacc_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  output logic       mbist_start,
  input  logic       mbist_done,
  input  logic [4:0] mbist_fail,
  input  logic       mbist_refused,
  output logic       mbist_seen
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [IR_BITS-1:0] IR_CAPTURE = 4'b0001;

  tap_state_t         state_q;
  tap_state_t         state_next;
  logic [IR_BITS-1:0] ir_shift_q;
  logic [IR_BITS-1:0] instruction_q;
  logic [31:0]        dr_q;
  logic [31:0]        dr_capture;
  logic [31:0]        dr_shifted;
  logic               start_q;
  logic               tdo_q;
  logic               done_sync;
  logic [2:0]         done_seen_q;
  logic [5:0]         result_q;
  logic [7:0]         status;

  // controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[IR_BITS-1:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // MBIST status
  hacc_sync u_done_sync (
    .clk(tck),
    .async_in(mbist_done),
    .sync_out(done_sync)
  );

  // the last three samples of done, newest first
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen_q <= 3'b0;
    end else begin
      done_seen_q <= {done_seen_q[1:0], done_sync};
    end
  end

  // refused and fail, taken on the first sample of done high
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_q <= 6'b0;
    end else if (done_sync && !done_seen_q[0]) begin
      result_q <= {mbist_refused, mbist_fail};
    end
  end

  assign status = (&done_seen_q) ? {result_q[5], result_q[4:0], |result_q[4:0], 1'b1} : 8'b0;
  assign mbist_seen = done_seen_q[0];

  // data registers
  always_comb begin
    case (instruction_q)
      IR_IDCODE:       dr_capture = IDCODE;
      IR_MBIST_CTRL:   dr_capture = {31'b0, start_q};
      IR_MBIST_STATUS: dr_capture = {24'b0, status};
      default:         dr_capture = 32'b0;
    endcase
  end

  always_comb begin
    case (instruction_q)
      IR_IDCODE:       dr_shifted = {tdi, dr_q[31:1]};
      IR_MBIST_STATUS: dr_shifted = {24'b0, tdi, dr_q[7:1]};
      default:         dr_shifted = {31'b0, tdi};
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 32'b0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // MBIST start bit
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == IR_MBIST_CTRL) begin
      start_q <= dr_q[0];
    end
  end

  assign mbist_start = start_q;

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
