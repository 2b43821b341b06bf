// March C- engine for the two spill banks.
//
// Both banks run in parallel through the spill test port, with the elements
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0) on solid
// backgrounds. The banks are single-port, so each read and each write takes a
// cycle of its own, 2,560 cycles in all. Read data returns a cycle after the
// read and is compared one cycle later, and done rises once the last compare
// has reached the fail bits and holds with them until start falls.
module hacc_spill_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         done,
  output logic [1:0]   fail,

  output logic         test_active,
  output logic [1:0]   test_enable,
  output logic         test_write,
  output logic [7:0]   test_addr,
  output logic [63:0]  test_wdata,
  input  logic [127:0] test_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    FLUSH,
    DONE
  } engine_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  engine_state_t state_q;
  logic [2:0]    element_q;
  logic [7:0]    step_q;
  logic          second_q;

  logic          two_operations;
  logic          descending;
  logic          read_value;
  logic          write_value;
  logic          operation_write;
  logic          operation_value;
  logic          address_last;

  logic          active_q;
  logic          enable_q;
  logic          write_q;
  logic [7:0]    addr_q;
  logic          data_q;

  logic          check_q;
  logic          expect_q;
  logic [1:0]    mismatch_q;
  logic [1:0]    fail_q;

  // March C- elements
  assign two_operations = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign read_value = (element_q == 3'd2) | (element_q == 3'd4);
  assign write_value = (element_q == 3'd1) | (element_q == 3'd3);

  assign operation_write = (element_q == 3'd0) | second_q;
  assign operation_value = operation_write ? write_value : read_value;
  assign address_last = !two_operations | second_q;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= 3'd0;
      step_q <= 8'd0;
      second_q <= 1'b0;
    end else if (!start) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          state_q <= RUN;
          element_q <= 3'd0;
          step_q <= 8'd0;
          second_q <= 1'b0;
        end

        RUN: begin
          if (!address_last) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            step_q <= step_q + 8'd1;
            if (step_q == 8'hFF && element_q == LAST_ELEMENT) begin
              state_q <= FLUSH;
            end else if (step_q == 8'hFF) begin
              element_q <= element_q + 3'd1;
            end
          end
        end

        // the last read needs three more edges to reach the fail bits
        FLUSH: begin
          step_q <= step_q + 8'd1;
          if (step_q == 8'd2) begin
            state_q <= DONE;
          end
        end

        // held until start falls
        DONE: begin
          state_q <= DONE;
        end
      endcase
    end
  end

  // test port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
      data_q <= 1'b0;
    end else begin
      active_q <= start & ((state_q == RUN) | (state_q == FLUSH));
      enable_q <= start & (state_q == RUN);
      write_q <= start & (state_q == RUN) & operation_write;
      addr_q <= descending ? ~step_q : step_q;
      data_q <= operation_value;
    end
  end

  assign test_active = active_q;
  assign test_enable = {2{enable_q}};
  assign test_write = write_q;
  assign test_addr = addr_q;
  assign test_wdata = {64{data_q}};

  // compare, with data_q holding the expected word of a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
      mismatch_q <= 2'b0;
      fail_q <= 2'b0;
    end else begin
      check_q <= enable_q & !write_q;
      expect_q <= data_q;
      mismatch_q[0] <= check_q & (test_rdata[63:0] != {64{expect_q}});
      mismatch_q[1] <= check_q & (test_rdata[127:64] != {64{expect_q}});
      if (state_q == IDLE) begin
        fail_q <= 2'b0;
      end else begin
        fail_q <= fail_q | mismatch_q;
      end
    end
  end

  assign done = (state_q == DONE);
  assign fail = fail_q;

endmodule
