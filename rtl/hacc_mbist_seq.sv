// MBIST sequencer in the clk_top domain.
//
// The start bit from the TAP is synchronized and a run is launched on its
// rising edge, once it has been seen low since reset or since the last run.
// A launch that mbist_allowed does not permit ends at once as refused, and so
// does a start that is already high when reset ends, which never runs.
// Otherwise the slices and the spill engine run until every one reports
// done, their fail bits are held, and done rises once every engine has
// stopped. Start falling at any time stops the engines and clears the result.
// Done rises only once the TAP has seen it low (tap_seen, synchronized here),
// so that every rise of done reaches the TAP and the TAP takes fail and
// refused afresh for each result.
module hacc_mbist_seq (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tap_start,
  input  logic       tap_seen,
  output logic       done,
  output logic [4:0] fail,
  output logic       refused,

  input  logic       allowed,
  output logic       busy,

  output logic       slice_start,
  input  logic [3:0] slice_done,
  input  logic [3:0] slice_fail,

  output logic       spill_start,
  input  logic       spill_active,
  input  logic       spill_done,
  input  logic [1:0] spill_fail
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    STOP,
    RESULT
  } seq_state_t;

  seq_state_t state_q;
  logic       start;
  logic       seen;
  logic       armed_q;
  logic       launch;
  logic       complete_q;
  logic [1:0] stop_count_q;
  logic       stopped;
  logic       engines_done;
  logic       run_q;
  logic       done_q;
  logic [4:0] fail_q;
  logic       refused_q;

  hacc_sync u_start_sync (
    .clk(clk),
    .async_in(tap_start),
    .sync_out(start)
  );

  hacc_sync u_seen_sync (
    .clk(clk),
    .async_in(tap_seen),
    .sync_out(seen)
  );

  // Arm only on a low start, so that a start held high across rst_n never
  // launches a run; IDLE refuses such a start instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!start) begin
      armed_q <= 1'b1;
    end else if (launch) begin
      armed_q <= 1'b0;
    end
  end

  assign launch = armed_q & start & (state_q == IDLE);

  assign engines_done = (&slice_done) & spill_done;

  // A slice sees its start through an input register, so its engine and its
  // done lag the start. We wait at least four cycles after dropping the start,
  // then for every done low and the spill port released.
  assign stopped = (stop_count_q == 2'd3) & (slice_done == 4'b0) & !spill_done & !spill_active;

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      complete_q <= 1'b0;
      stop_count_q <= 2'd0;
      run_q <= 1'b0;
      fail_q <= 5'b0;
      refused_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          fail_q <= 5'b0;
          refused_q <= 1'b0;
          if (launch && allowed) begin
            state_q <= RUN;
            run_q <= 1'b1;
          end else if (start) begin
            // a launch that is not allowed, or a start high since reset
            state_q <= RESULT;
            refused_q <= 1'b1;
          end
        end

        RUN: begin
          if (!start || engines_done) begin
            state_q <= STOP;
            complete_q <= start;
            stop_count_q <= 2'd0;
            run_q <= 1'b0;
            fail_q <= start ? {|spill_fail, slice_fail} : 5'b0;
          end
        end

        STOP: begin
          if (stop_count_q != 2'd3) begin
            stop_count_q <= stop_count_q + 2'd1;
          end
          if (stopped && complete_q && start) begin
            state_q <= RESULT;
          end else if (stopped) begin
            state_q <= IDLE;
          end
        end

        RESULT: begin
          if (!start) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // done trails fail and refused by a cycle or more, and rises only while
  // the TAP's view of it is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (state_q == RESULT) && (done_q || !seen);
    end
  end

  assign busy = (state_q == RUN) | (state_q == STOP);
  assign slice_start = run_q;
  assign spill_start = run_q;
  assign done = done_q;
  assign fail = fail_q;
  assign refused = refused_q;

endmodule
