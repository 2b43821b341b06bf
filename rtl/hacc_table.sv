// Table banks and their access muxes
module hacc_table
  import hacc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   test_mode,
  input  logic                                   scan_en,

  // probe pipeline
  input  logic                                   probe_read_enable,
  input  logic [LINE_BITS-1:0]                   probe_read_line,
  input  logic [PROBE_WIDTH-1:0]                 probe_write_enable,
  input  logic [LINE_BITS-1:0]                   probe_write_line,
  input  logic [ENTRY_BITS-1:0]                  probe_write_entry,
  input  logic                                   probe_write_insert,

  // sweep and clear
  input  logic                                   drain_active,
  input  logic                                   drain_read_enable,
  input  logic [LINE_BITS-1:0]                   drain_read_line,
  input  logic                                   drain_write_enable,
  input  logic [LINE_BITS-1:0]                   drain_write_line,

  // MBIST
  input  logic                                   mbist_active,
  input  logic                                   mbist_read_enable,
  input  logic [LINE_BITS-1:0]                   mbist_read_line,
  input  logic                                   mbist_write_enable,
  input  logic [LINE_BITS-1:0]                   mbist_write_line,
  input  logic                                   mbist_write_value,

  output logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] read_data
);

  logic                   read_enable;
  logic [LINE_BITS-1:0]   read_line;
  logic [PROBE_WIDTH-1:0] write_enable;
  logic [LINE_BITS-1:0]   write_line;
  logic [ENTRY_BITS-1:0]  write_data;

  localparam int FILL_BITS = $clog2(PROBE_WIDTH);
  localparam logic [FILL_BITS-1:0] FILL_FULL = FILL_BITS'(PROBE_WIDTH - 1);

  logic [FILL_BITS-1:0]   read_fill;
  logic [FILL_BITS-1:0]   insert_fill;
  logic [FILL_BITS-1:0]   fill_value;
  logic                   fill_write;
  logic [PROBE_WIDTH-1:0] read_banks;
  logic [PROBE_WIDTH-1:0] read_banks_q;

  logic [PROBE_WIDTH-1:0][ENTRY_BITS-1:0] bank_data;

  // owner select
  always_comb begin
    if (mbist_active) begin
      read_enable = mbist_read_enable;
      read_line = mbist_read_line;
      read_banks = '1;
      write_enable = {PROBE_WIDTH{mbist_write_enable}};
      write_line = mbist_write_line;
      write_data = {ENTRY_BITS{mbist_write_value}};
      fill_write = 1'b0;
      fill_value = '0;
    end else if (drain_active) begin
      read_enable = drain_read_enable;
      read_line = drain_read_line;
      read_banks = '1;
      write_enable = {PROBE_WIDTH{drain_write_enable}};
      write_line = drain_write_line;
      write_data = '0;
      fill_write = drain_write_enable;
      fill_value = '0;
    end else begin
      read_enable = probe_read_enable;
      read_line = probe_read_line;
      for (int bank = 0; bank < PROBE_WIDTH; bank++) begin
        read_banks[bank] = FILL_BITS'(bank) < read_fill || read_fill == FILL_FULL;
      end
      write_enable = probe_write_enable;
      write_line = probe_write_line;
      write_data = probe_write_entry;
      fill_write = probe_write_insert && |probe_write_enable;
      fill_value = insert_fill;
    end
  end

  // line fill
  // A probe reads only the banks that hold a line's valid entries, since
  // most of the banks' power is their read clock. A bank left unread returns
  // its word as empty, and the probe's merge of the writes in flight covers
  // a count that is read in the cycle of its own update.
  always_comb begin
    insert_fill = '0;
    for (int slot = 0; slot < PROBE_WIDTH; slot++) begin
      if (probe_write_enable[slot]) begin
        insert_fill = slot == PROBE_WIDTH - 1 ? FILL_FULL : FILL_BITS'(slot + 1);
      end
    end
  end

  hacc_line_fill u_fill (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(fill_write),
    .write_line(write_line),
    .write_fill(fill_value),
    .read_line(probe_read_line),
    .read_fill(read_fill)
  );

  // banks read in the cycle before
  always_ff @(posedge clk) begin
    read_banks_q <= read_banks;
  end

  // banks
  // The banks are held idle in test mode, so that shift and capture neither
  // change their contents nor draw their current.
  for (genvar bank = 0; bank < PROBE_WIDTH; bank++) begin : g_bank
    hacc_ram_1r1w_128x64 u_bank (
      .clk(clk),
      .read_enable(read_enable && read_banks[bank] && !test_mode),
      .read_addr(read_line),
      .read_data(bank_data[bank]),
      .write_enable(write_enable[bank] && !test_mode),
      .write_addr(write_line),
      .write_data(write_data)
    );

    assign read_data[bank] = {bank_data[bank][ENTRY_BITS-1] && read_banks_q[bank], bank_data[bank][ENTRY_BITS-2:0]};
  end

endmodule
