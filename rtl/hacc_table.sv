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

  // banks that every probe reads
  localparam int FIRST_BANKS = 5;

  logic                   read_deep;
  logic                   deep_write;
  logic                   deep_value;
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
      deep_write = 1'b0;
      deep_value = 1'b0;
    end else if (drain_active) begin
      read_enable = drain_read_enable;
      read_line = drain_read_line;
      read_banks = '1;
      write_enable = {PROBE_WIDTH{drain_write_enable}};
      write_line = drain_write_line;
      write_data = '0;
      deep_write = drain_write_enable;
      deep_value = 1'b0;
    end else begin
      read_enable = probe_read_enable;
      read_line = probe_read_line;
      for (int bank = 0; bank < PROBE_WIDTH; bank++) begin
        read_banks[bank] = bank < FIRST_BANKS || read_deep;
      end
      write_enable = probe_write_enable;
      write_line = probe_write_line;
      write_data = probe_write_entry;
      deep_write = probe_write_insert && |probe_write_enable[PROBE_WIDTH-1:FIRST_BANKS];
      deep_value = 1'b1;
    end
  end

  // deep lines
  // A probe reads the first five banks, and the last three only for a line
  // that has held an entry there since its last sweep or clear, since most
  // of the banks' power is their read clock. A bank left unread returns its
  // word as empty, and the probe's merge of the writes in flight covers a
  // flag that is read in the cycle of its own update.
  hacc_deep_lines u_deep_lines (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(deep_write),
    .write_line(write_line),
    .write_deep(deep_value),
    .read_line(probe_read_line),
    .read_deep(read_deep)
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
