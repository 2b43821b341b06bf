// March C- engine for the table banks.
// The eight banks are tested in parallel, at speed, with the elements
// up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) on words of
// all zeros or all ones. Each word is written one cycle after it is read, in
// the same cycle as the read of the next word, and each element ends with a
// gap cycle for its last write and check. A run starts on a rising edge of
// start and stops early when start falls.
module hacc_slice_mbist
  import hacc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   start,

  // banks
  output logic                                   active,
  output logic                                   read_enable,
  output logic [LINE_BITS-1:0]                   read_line,
  input  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data,
  output logic                                   write_enable,
  output logic [LINE_BITS-1:0]                   write_line,
  output logic                                   write_value,

  output logic                                   done,
  output logic                                   fail
);

  localparam int ELEMENTS = 6;
  localparam logic [2:0] LAST_ELEMENT = 3'(ELEMENTS - 1);

  logic                 start_before_q;
  logic                 running_q;
  logic [2:0]           element_q;
  logic [LINE_BITS-1:0] address_q;
  logic                 gap_q;
  logic                 write_pending_q;
  logic [LINE_BITS-1:0] write_line_q;
  logic                 check_pending_q;
  logic                 done_q;
  logic                 fail_q;

  logic                 start_rise;
  logic                 element_reads;
  logic                 element_writes;
  logic                 element_down;
  logic                 expected;
  logic                 element_end;
  logic [LINE_BITS-1:0] next_first;
  logic [2:0]           next_element;
  logic                 mismatch;

  // element table
  always_comb begin
    element_reads = element_q != 3'd0;
    element_writes = element_q != LAST_ELEMENT;
    element_down = element_q == 3'd3 || element_q == 3'd4;
    expected = element_q == 3'd2 || element_q == 3'd4;
    element_end = element_down ? address_q == '0 : &address_q;
  end

  assign next_element = element_q + 1'b1;
  assign next_first = (next_element == 3'd3 || next_element == 3'd4) ? '1 : '0;

  // start, abort and sequence
  // Start is taken as high before reset, so that a start held high across
  // reset does not begin a run.
  assign start_rise = start && !start_before_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_before_q <= 1'b1;
      running_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      start_before_q <= start;
      if (!start) begin
        running_q <= 1'b0;
        done_q <= 1'b0;
      end else if (start_rise) begin
        running_q <= 1'b1;
      end else if (running_q && gap_q && element_q == LAST_ELEMENT) begin
        running_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_rise) begin
      element_q <= '0;
      address_q <= '0;
      gap_q <= 1'b0;
    end else if (running_q) begin
      if (gap_q) begin
        element_q <= next_element;
        address_q <= next_first;
        gap_q <= 1'b0;
      end else if (element_end) begin
        gap_q <= 1'b1;
      end else if (element_down) begin
        address_q <= address_q - 1'b1;
      end else begin
        address_q <= address_q + 1'b1;
      end
    end
  end

  // delayed write and check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending_q <= 1'b0;
      check_pending_q <= 1'b0;
    end else begin
      write_pending_q <= running_q && !gap_q && element_writes;
      check_pending_q <= running_q && !gap_q && element_reads;
    end
  end

  always_ff @(posedge clk) begin
    write_line_q <= address_q;
  end

  always_comb begin
    mismatch = 1'b0;
    for (int bank = 0; bank < PROBE_WIDTH; bank++) begin
      mismatch = mismatch || read_data[bank] != {ENTRY_BITS{expected}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (!start || start_rise) begin
      fail_q <= 1'b0;
    end else if (check_pending_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  // bank access
  assign active = running_q;
  assign read_enable = !gap_q && element_reads;
  assign read_line = address_q;
  assign write_enable = write_pending_q;
  assign write_line = write_line_q;
  assign write_value = element_q != 3'd0 && !expected;

  assign done = done_q;
  assign fail = fail_q;

endmodule
